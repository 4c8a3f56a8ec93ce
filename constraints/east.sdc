# East edge: redirect

# Budget
if {$hy_mode eq "shift"} {
  set east_budget 2000.0
} else {
  set east_budget 425.0
}

# Redirect in
set east_inputs [get_ports {rdr_valid rdr_target[*]}]
set_input_delay {*}$core_arrival -max $east_budget $east_inputs
set_input_delay {*}$core_arrival -min 0.0 $east_inputs
