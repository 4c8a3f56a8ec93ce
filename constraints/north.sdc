# North edge: fetch group

# Budget
if {$hy_mode eq "shift"} {
  set north_budget 2000.0
} else {
  set north_budget 340.0
}

# Group in
set north_inputs [get_ports {fe_valid fe_group[*]}]
set_input_delay {*}$core_arrival -max $north_budget $north_inputs
set_input_delay {*}$core_arrival -min 0.0 $north_inputs

# Ready out
set_output_delay {*}$core_arrival -max $north_budget [get_ports fe_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports fe_ready]
