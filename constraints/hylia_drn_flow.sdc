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

# Early arrival at the core-clock inputs for hold repair
# The layout repairs these paths as if their data came 10 ps early. Their hold at FF then stays above the block's
# own bar of +10 ps at sign-off and through the FF timing view, which read about 7 ps less than the layout's
# repair on the global routes (release 1.3: +4.80 ps at sign-off against a repair margin of 10 ps).
set hold_inputs [get_ports {fe_valid fe_group[*] disp_credit[*] cmt_free[*] rdr_valid rdr_target[*] scan_in[*]}]
set_input_delay {*}$core_arrival -min -10.0 $hold_inputs
