# Crossings and asynchronous resets

# Bound core-to-port crossings to one core period, because each lands in a two-flop synchronizer or is held behind one
set_max_delay 851.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]

# Bound port-to-core crossings the same way, for the same reason
set_max_delay 851.0 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]

# Skip hold between clk and rp_clk, because the two clocks are asynchronous outside shift. The layout keeps
# these checks, because in shift the clocks share their edges while the two trees differ in latency by about
# 90 ps, and only the layout's hold repair can pad the crossings for that.
if {$hy_mode ne "flow"} {

  # Skip hold from clk to rp_clk, because the two clocks are asynchronous outside shift
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

  # Skip hold from rp_clk to clk, because the two clocks are asynchronous outside shift
  set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
}

# Bound the resets to one core period, because each enters only its own two-flop synchronizer
set_max_delay 851.0 -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]

# Skip hold on the resets, because they are asynchronous to both clocks outside shift. The layout keeps
# the check, because shift times the resets against the clock trees and only hold repair can pad them.
if {$hy_mode ne "flow"} {
  set_false_path -hold -from [get_ports {rst_n rp_rst_n}]
}
