# Clocks

# Set periods by mode
if {$hy_mode eq "shift"} {
  set core_period 10000.0
  set port_period 10000.0
} else {
  set core_period 851.0
  set port_period 5000.0
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register-port clock
create_clock -name rp_clk -period $port_period [get_ports rp_clk]

# Uncertainty
set_clock_uncertainty -setup 25.0 [get_clocks {clk rp_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk rp_clk}]
