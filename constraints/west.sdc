# West edge: register port, BIST status, scan and resets

# Register port and BIST status
set port_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set port_outputs [get_ports {rp_ack rp_rdata[*] bist_done bist_fail}]
set_input_delay {*}$port_arrival -max 2000.0 $port_inputs
set_input_delay {*}$port_arrival -min 0.0 $port_inputs
set_output_delay {*}$port_arrival -max 2000.0 $port_outputs
set_output_delay {*}$port_arrival -min 0.0 $port_outputs

# Scan ports, at a fifth of the core period outside shift
if {$hy_mode eq "shift"} {
  set scan_budget 2000.0
} else {
  set scan_budget [expr {0.2 * $core_period}]
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# Resets, synchronous to their clocks in shift only
if {$hy_mode eq "shift"} {
  set_input_delay {*}$core_arrival -max 2000.0 [get_ports rst_n]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
  set_input_delay {*}$port_arrival -max 2000.0 [get_ports rp_rst_n]
  set_input_delay {*}$port_arrival -min 0.0 [get_ports rp_rst_n]
}

# Give the layout the resets' early arrival, so that hold repair pads them for shift, where they are timed
# against the clock trees. Setup stays bounded by the crossing limit alone.
if {$hy_mode eq "flow"} {
  set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
  set_input_delay {*}$port_arrival -min 0.0 [get_ports rp_rst_n]
}
