# Hylia-DRN synthesis and layout constraints

# The layout is timed for func and bist together, with scan_en free, so that shift paths get hold repair.
set hy_mode flow

# Clocks and environment
source constraints/clocks.sdc
source constraints/environment.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival rp_clk]
source constraints/north.sdc
source constraints/south.sdc
source constraints/east.sdc
source constraints/west.sdc
source constraints/exceptions.sdc
