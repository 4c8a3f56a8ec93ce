# Hylia-DRN func mode

set hy_mode func

# Clocks and environment
source constraints/clocks.sdc
source constraints/environment.sdc
source constraints/test_modes.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival rp_clk]
source constraints/north.sdc
source constraints/south.sdc
source constraints/east.sdc
source constraints/west.sdc
source constraints/exceptions.sdc
