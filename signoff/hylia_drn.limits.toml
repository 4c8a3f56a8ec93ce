# Hylia-DRN sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.851

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# Register-port clock
[[timing.clock]]
name = ["rp_clk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = ["clk", "rp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# North: fetch group
[[timing.port]]
name = ["fe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# South: micro-ops and credits
[[timing.port]]
name = ["disp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# South: freed tags from commit
[[timing.port]]
name = ["cmt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.465]

# East: redirect
[[timing.port]]
name = ["rdr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.425]

# West: register port and BIST status
[[timing.port]]
name = ["rp_*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# West: scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Scan shift: every port against the 10 ns test clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x28 = 1.0 }

# Sustained throughput equals the rename width
[[goal]]
figure = "throughput_per_lane"
value = "bench_uops_per_cycle / bench_rename_width"
min = 1.0

# March test of every macro
[[goal]]
figure = "bench_max_march_cycles"
max = 1000

# Outline fixed at RTL freeze: 62% utilization at 3:2, core 200.502 x 133.650 um with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
min = 28250
max = 28265

# Long edges north and south, 3:2
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.49
max = 1.51
