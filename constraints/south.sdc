# South edge: dispatch and commit

# Budgets
if {$hy_mode eq "shift"} {
  set dispatch_budget 2000.0
  set commit_budget 2000.0
} else {
  set dispatch_budget 380.0
  set commit_budget 465.0
}

# Micro-ops out
set dispatch_outputs [get_ports {disp_valid[*] disp_uop[*]}]
set_output_delay {*}$core_arrival -max $dispatch_budget $dispatch_outputs
set_output_delay {*}$core_arrival -min 0.0 $dispatch_outputs

# Credits in
set_input_delay {*}$core_arrival -max $dispatch_budget [get_ports {disp_credit[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {disp_credit[*]}]

# Freed tags in
set_input_delay {*}$core_arrival -max $commit_budget [get_ports {cmt_free[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {cmt_free[*]}]
