# Hylia-DRN sign-off configuration
include = "signoff/hylia_drn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hylia_drn/synth/hylia_drn.v"
def = "build/hylia_drn/results/10_final.def"
gds = "build/hylia_drn/results/10_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hylia_drn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hylia_drn_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hylia_drn_bist.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties scan_out low"

# Registers that synthesis rebuilt from their equal copies
[[retimed]]
registers = ["u_frontend.u_iq.*", "u_frontend.u_fetch_in.ready_q"]
reason = "the instruction queue keeps its occupancy, read position and counts in several equal codes (binary, one-hot and thermometer, and a window copy of the counts), and synthesis forms each register's next state from whichever copy is nearer; they agree only from reset, which the equivalence check of the netlist against the RTL proves (make equiv) and a comparison from arbitrary start states cannot"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rp_rst_n"]
modes = ["shift", "bist"]
reason = "the reset pins feed the same two-flop synchronizers in every mode, and func mode checks those paths with the reset scheme; either reset may be asserted while shifting and during a memory test, as the same asynchronous inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q", "u_bist.response_q", "u_cdc_control.valid_q", "u_cdc_control.fresh_q", "u_cdc_control.u_sync_valid.second_q", "u_reset_core.second_q"]
reason = "BIST start and result toggles, the CONTROL handshake, its acknowledge and its flag of a register port reset, and the core reset seen by the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_control.hold_q", "u_bist.refused_q", "g_ckpt_ram*.u_ram.fail_q", "g_log_ram*.u_ram.fail_q"]
reason = "held data, sampled only after the synchronized toggle that follows it"

# Power at TT over the workload window with the macros' clocks gated, at most 135 mW as since release 1.1 (176.3
# mW at release 1.0, whose macro clocks ran free)
[[goal]]
figure = "power_mw"
max = 135.0

# Predicate bank stress loop at least 3.2 micro-ops per cycle (2.235 at release 1.1, 3.330 at release 1.2), and
# the loops of 1 to 5 predicate writers per group at least their release 1.1 rates
[[goal]]
figure = "bench_flag_loop_uops_per_cycle"
min = 3.2

[[goal]]
figure = "bench_pred_loop_1_uops_per_cycle"
min = 5.0

[[goal]]
figure = "bench_pred_loop_2_uops_per_cycle"
min = 5.0

[[goal]]
figure = "bench_pred_loop_3_uops_per_cycle"
min = 5.0

[[goal]]
figure = "bench_pred_loop_4_uops_per_cycle"
min = 2.912

[[goal]]
figure = "bench_pred_loop_5_uops_per_cycle"
min = 3.597

# Power window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points under the bumps of each rail (35 um pitch, VSS shifted by half a pitch, 16 um pads) on the M9
# straps. Written by flow/bumps.tcl into reports/power_sources.toml and copied here by make power-sources.
sources.VDD = [["M9", 15.660, 17.235], ["M9", 15.660, 19.235], ["M9", 15.660, 21.235], ["M9", 15.660, 23.235], ["M9", 15.660, 25.235], ["M9", 15.660, 27.235], ["M9", 15.660, 29.235], ["M9", 15.660, 31.235], ["M9", 15.660, 33.235], ["M9", 20.860, 17.235], ["M9", 20.860, 19.235], ["M9", 20.860, 21.235], ["M9", 20.860, 23.235], ["M9", 20.860, 25.235], ["M9", 20.860, 27.235], ["M9", 20.860, 29.235], ["M9", 20.860, 31.235], ["M9", 20.860, 33.235], ["M9", 26.060, 17.235], ["M9", 26.060, 19.235], ["M9", 26.060, 21.235], ["M9", 26.060, 23.235], ["M9", 26.060, 25.235], ["M9", 26.060, 27.235], ["M9", 26.060, 29.235], ["M9", 26.060, 31.235], ["M9", 26.060, 33.235], ["M9", 31.260, 17.235], ["M9", 31.260, 19.235], ["M9", 31.260, 21.235], ["M9", 31.260, 23.235], ["M9", 31.260, 25.235], ["M9", 31.260, 27.235], ["M9", 31.260, 29.235], ["M9", 31.260, 31.235], ["M9", 31.260, 33.235], ["M9", 15.660, 52.235], ["M9", 15.660, 54.235], ["M9", 15.660, 56.235], ["M9", 15.660, 58.235], ["M9", 15.660, 60.235], ["M9", 15.660, 62.235], ["M9", 15.660, 64.235], ["M9", 15.660, 66.235], ["M9", 15.660, 68.235], ["M9", 20.860, 52.235], ["M9", 20.860, 54.235], ["M9", 20.860, 56.235], ["M9", 20.860, 58.235], ["M9", 20.860, 60.235], ["M9", 20.860, 62.235], ["M9", 20.860, 64.235], ["M9", 20.860, 66.235], ["M9", 20.860, 68.235], ["M9", 26.060, 52.235], ["M9", 26.060, 54.235], ["M9", 26.060, 56.235], ["M9", 26.060, 58.235], ["M9", 26.060, 60.235], ["M9", 26.060, 62.235], ["M9", 26.060, 64.235], ["M9", 26.060, 66.235], ["M9", 26.060, 68.235], ["M9", 31.260, 52.235], ["M9", 31.260, 54.235], ["M9", 31.260, 56.235], ["M9", 31.260, 58.235], ["M9", 31.260, 60.235], ["M9", 31.260, 62.235], ["M9", 31.260, 64.235], ["M9", 31.260, 66.235], ["M9", 31.260, 68.235], ["M9", 15.660, 87.235], ["M9", 15.660, 89.235], ["M9", 15.660, 91.235], ["M9", 15.660, 93.235], ["M9", 15.660, 95.235], ["M9", 15.660, 97.235], ["M9", 15.660, 99.235], ["M9", 15.660, 101.235], ["M9", 15.660, 103.235], ["M9", 20.860, 87.235], ["M9", 20.860, 89.235], ["M9", 20.860, 91.235], ["M9", 20.860, 93.235], ["M9", 20.860, 95.235], ["M9", 20.860, 97.235], ["M9", 20.860, 99.235], ["M9", 20.860, 101.235], ["M9", 20.860, 103.235], ["M9", 26.060, 87.235], ["M9", 26.060, 89.235], ["M9", 26.060, 91.235], ["M9", 26.060, 93.235], ["M9", 26.060, 95.235], ["M9", 26.060, 97.235], ["M9", 26.060, 99.235], ["M9", 26.060, 101.235], ["M9", 26.060, 103.235], ["M9", 31.260, 87.235], ["M9", 31.260, 89.235], ["M9", 31.260, 91.235], ["M9", 31.260, 93.235], ["M9", 31.260, 95.235], ["M9", 31.260, 97.235], ["M9", 31.260, 99.235], ["M9", 31.260, 101.235], ["M9", 31.260, 103.235], ["M9", 15.660, 122.235], ["M9", 15.660, 124.235], ["M9", 15.660, 126.235], ["M9", 15.660, 128.235], ["M9", 15.660, 130.235], ["M9", 15.660, 132.235], ["M9", 20.860, 122.235], ["M9", 20.860, 124.235], ["M9", 20.860, 126.235], ["M9", 20.860, 128.235], ["M9", 20.860, 130.235], ["M9", 20.860, 132.235], ["M9", 26.060, 122.235], ["M9", 26.060, 124.235], ["M9", 26.060, 126.235], ["M9", 26.060, 128.235], ["M9", 26.060, 130.235], ["M9", 26.060, 132.235], ["M9", 31.260, 122.235], ["M9", 31.260, 124.235], ["M9", 31.260, 126.235], ["M9", 31.260, 128.235], ["M9", 31.260, 130.235], ["M9", 31.260, 132.235], ["M9", 52.060, 17.235], ["M9", 52.060, 19.235], ["M9", 52.060, 21.235], ["M9", 52.060, 23.235], ["M9", 52.060, 25.235], ["M9", 52.060, 27.235], ["M9", 52.060, 29.235], ["M9", 52.060, 31.235], ["M9", 52.060, 33.235], ["M9", 57.260, 17.235], ["M9", 57.260, 19.235], ["M9", 57.260, 21.235], ["M9", 57.260, 23.235], ["M9", 57.260, 25.235], ["M9", 57.260, 27.235], ["M9", 57.260, 29.235], ["M9", 57.260, 31.235], ["M9", 57.260, 33.235], ["M9", 62.460, 17.235], ["M9", 62.460, 19.235], ["M9", 62.460, 21.235], ["M9", 62.460, 23.235], ["M9", 62.460, 25.235], ["M9", 62.460, 27.235], ["M9", 62.460, 29.235], ["M9", 62.460, 31.235], ["M9", 62.460, 33.235], ["M9", 52.060, 52.235], ["M9", 52.060, 54.235], ["M9", 52.060, 56.235], ["M9", 52.060, 58.235], ["M9", 52.060, 60.235], ["M9", 52.060, 62.235], ["M9", 52.060, 64.235], ["M9", 52.060, 66.235], ["M9", 52.060, 68.235], ["M9", 57.260, 52.235], ["M9", 57.260, 54.235], ["M9", 57.260, 56.235], ["M9", 57.260, 58.235], ["M9", 57.260, 60.235], ["M9", 57.260, 62.235], ["M9", 57.260, 64.235], ["M9", 57.260, 66.235], ["M9", 57.260, 68.235], ["M9", 62.460, 52.235], ["M9", 62.460, 54.235], ["M9", 62.460, 56.235], ["M9", 62.460, 58.235], ["M9", 62.460, 60.235], ["M9", 62.460, 62.235], ["M9", 62.460, 64.235], ["M9", 62.460, 66.235], ["M9", 62.460, 68.235], ["M9", 52.060, 87.235], ["M9", 52.060, 89.235], ["M9", 52.060, 91.235], ["M9", 52.060, 93.235], ["M9", 52.060, 95.235], ["M9", 52.060, 97.235], ["M9", 52.060, 99.235], ["M9", 52.060, 101.235], ["M9", 52.060, 103.235], ["M9", 57.260, 87.235], ["M9", 57.260, 89.235], ["M9", 57.260, 91.235], ["M9", 57.260, 93.235], ["M9", 57.260, 95.235], ["M9", 57.260, 97.235], ["M9", 57.260, 99.235], ["M9", 57.260, 101.235], ["M9", 57.260, 103.235], ["M9", 62.460, 87.235], ["M9", 62.460, 89.235], ["M9", 62.460, 91.235], ["M9", 62.460, 93.235], ["M9", 62.460, 95.235], ["M9", 62.460, 97.235], ["M9", 62.460, 99.235], ["M9", 62.460, 101.235], ["M9", 62.460, 103.235], ["M9", 52.060, 122.235], ["M9", 52.060, 124.235], ["M9", 52.060, 126.235], ["M9", 52.060, 128.235], ["M9", 52.060, 130.235], ["M9", 52.060, 132.235], ["M9", 57.260, 122.235], ["M9", 57.260, 124.235], ["M9", 57.260, 126.235], ["M9", 57.260, 128.235], ["M9", 57.260, 130.235], ["M9", 57.260, 132.235], ["M9", 62.460, 122.235], ["M9", 62.460, 124.235], ["M9", 62.460, 126.235], ["M9", 62.460, 128.235], ["M9", 62.460, 130.235], ["M9", 62.460, 132.235], ["M9", 88.460, 17.235], ["M9", 88.460, 19.235], ["M9", 88.460, 21.235], ["M9", 88.460, 23.235], ["M9", 88.460, 25.235], ["M9", 88.460, 27.235], ["M9", 88.460, 29.235], ["M9", 88.460, 31.235], ["M9", 88.460, 33.235], ["M9", 93.660, 17.235], ["M9", 93.660, 19.235], ["M9", 93.660, 21.235], ["M9", 93.660, 23.235], ["M9", 93.660, 25.235], ["M9", 93.660, 27.235], ["M9", 93.660, 29.235], ["M9", 93.660, 31.235], ["M9", 93.660, 33.235], ["M9", 98.860, 17.235], ["M9", 98.860, 19.235], ["M9", 98.860, 21.235], ["M9", 98.860, 23.235], ["M9", 98.860, 25.235], ["M9", 98.860, 27.235], ["M9", 98.860, 29.235], ["M9", 98.860, 31.235], ["M9", 98.860, 33.235], ["M9", 88.460, 52.235], ["M9", 88.460, 54.235], ["M9", 88.460, 56.235], ["M9", 88.460, 58.235], ["M9", 88.460, 60.235], ["M9", 88.460, 62.235], ["M9", 88.460, 64.235], ["M9", 88.460, 66.235], ["M9", 88.460, 68.235], ["M9", 93.660, 52.235], ["M9", 93.660, 54.235], ["M9", 93.660, 56.235], ["M9", 93.660, 58.235], ["M9", 93.660, 60.235], ["M9", 93.660, 62.235], ["M9", 93.660, 64.235], ["M9", 93.660, 66.235], ["M9", 93.660, 68.235], ["M9", 98.860, 52.235], ["M9", 98.860, 54.235], ["M9", 98.860, 56.235], ["M9", 98.860, 58.235], ["M9", 98.860, 60.235], ["M9", 98.860, 62.235], ["M9", 98.860, 64.235], ["M9", 98.860, 66.235], ["M9", 98.860, 68.235], ["M9", 88.460, 87.235], ["M9", 88.460, 89.235], ["M9", 88.460, 91.235], ["M9", 88.460, 93.235], ["M9", 88.460, 95.235], ["M9", 88.460, 97.235], ["M9", 88.460, 99.235], ["M9", 88.460, 101.235], ["M9", 88.460, 103.235], ["M9", 93.660, 87.235], ["M9", 93.660, 89.235], ["M9", 93.660, 91.235], ["M9", 93.660, 93.235], ["M9", 93.660, 95.235], ["M9", 93.660, 97.235], ["M9", 93.660, 99.235], ["M9", 93.660, 101.235], ["M9", 93.660, 103.235], ["M9", 98.860, 87.235], ["M9", 98.860, 89.235], ["M9", 98.860, 91.235], ["M9", 98.860, 93.235], ["M9", 98.860, 95.235], ["M9", 98.860, 97.235], ["M9", 98.860, 99.235], ["M9", 98.860, 101.235], ["M9", 98.860, 103.235], ["M9", 88.460, 122.235], ["M9", 88.460, 124.235], ["M9", 88.460, 126.235], ["M9", 88.460, 128.235], ["M9", 88.460, 130.235], ["M9", 88.460, 132.235], ["M9", 93.660, 122.235], ["M9", 93.660, 124.235], ["M9", 93.660, 126.235], ["M9", 93.660, 128.235], ["M9", 93.660, 130.235], ["M9", 93.660, 132.235], ["M9", 98.860, 122.235], ["M9", 98.860, 124.235], ["M9", 98.860, 126.235], ["M9", 98.860, 128.235], ["M9", 98.860, 130.235], ["M9", 98.860, 132.235], ["M9", 124.860, 17.235], ["M9", 124.860, 19.235], ["M9", 124.860, 21.235], ["M9", 124.860, 23.235], ["M9", 124.860, 25.235], ["M9", 124.860, 27.235], ["M9", 124.860, 29.235], ["M9", 124.860, 31.235], ["M9", 124.860, 33.235], ["M9", 130.060, 17.235], ["M9", 130.060, 19.235], ["M9", 130.060, 21.235], ["M9", 130.060, 23.235], ["M9", 130.060, 25.235], ["M9", 130.060, 27.235], ["M9", 130.060, 29.235], ["M9", 130.060, 31.235], ["M9", 130.060, 33.235], ["M9", 135.260, 17.235], ["M9", 135.260, 19.235], ["M9", 135.260, 21.235], ["M9", 135.260, 23.235], ["M9", 135.260, 25.235], ["M9", 135.260, 27.235], ["M9", 135.260, 29.235], ["M9", 135.260, 31.235], ["M9", 135.260, 33.235], ["M9", 124.860, 52.235], ["M9", 124.860, 54.235], ["M9", 124.860, 56.235], ["M9", 124.860, 58.235], ["M9", 124.860, 60.235], ["M9", 124.860, 62.235], ["M9", 124.860, 64.235], ["M9", 124.860, 66.235], ["M9", 124.860, 68.235], ["M9", 130.060, 52.235], ["M9", 130.060, 54.235], ["M9", 130.060, 56.235], ["M9", 130.060, 58.235], ["M9", 130.060, 60.235], ["M9", 130.060, 62.235], ["M9", 130.060, 64.235], ["M9", 130.060, 66.235], ["M9", 130.060, 68.235], ["M9", 135.260, 52.235], ["M9", 135.260, 54.235], ["M9", 135.260, 56.235], ["M9", 135.260, 58.235], ["M9", 135.260, 60.235], ["M9", 135.260, 62.235], ["M9", 135.260, 64.235], ["M9", 135.260, 66.235], ["M9", 135.260, 68.235], ["M9", 124.860, 87.235], ["M9", 124.860, 89.235], ["M9", 124.860, 91.235], ["M9", 124.860, 93.235], ["M9", 124.860, 95.235], ["M9", 124.860, 97.235], ["M9", 124.860, 99.235], ["M9", 124.860, 101.235], ["M9", 124.860, 103.235], ["M9", 130.060, 87.235], ["M9", 130.060, 89.235], ["M9", 130.060, 91.235], ["M9", 130.060, 93.235], ["M9", 130.060, 95.235], ["M9", 130.060, 97.235], ["M9", 130.060, 99.235], ["M9", 130.060, 101.235], ["M9", 130.060, 103.235], ["M9", 135.260, 87.235], ["M9", 135.260, 89.235], ["M9", 135.260, 91.235], ["M9", 135.260, 93.235], ["M9", 135.260, 95.235], ["M9", 135.260, 97.235], ["M9", 135.260, 99.235], ["M9", 135.260, 101.235], ["M9", 135.260, 103.235], ["M9", 124.860, 122.235], ["M9", 124.860, 124.235], ["M9", 124.860, 126.235], ["M9", 124.860, 128.235], ["M9", 124.860, 130.235], ["M9", 124.860, 132.235], ["M9", 130.060, 122.235], ["M9", 130.060, 124.235], ["M9", 130.060, 126.235], ["M9", 130.060, 128.235], ["M9", 130.060, 130.235], ["M9", 130.060, 132.235], ["M9", 135.260, 122.235], ["M9", 135.260, 124.235], ["M9", 135.260, 126.235], ["M9", 135.260, 128.235], ["M9", 135.260, 130.235], ["M9", 135.260, 132.235], ["M9", 156.060, 17.235], ["M9", 156.060, 19.235], ["M9", 156.060, 21.235], ["M9", 156.060, 23.235], ["M9", 156.060, 25.235], ["M9", 156.060, 27.235], ["M9", 156.060, 29.235], ["M9", 156.060, 31.235], ["M9", 156.060, 33.235], ["M9", 161.260, 17.235], ["M9", 161.260, 19.235], ["M9", 161.260, 21.235], ["M9", 161.260, 23.235], ["M9", 161.260, 25.235], ["M9", 161.260, 27.235], ["M9", 161.260, 29.235], ["M9", 161.260, 31.235], ["M9", 161.260, 33.235], ["M9", 166.460, 17.235], ["M9", 166.460, 19.235], ["M9", 166.460, 21.235], ["M9", 166.460, 23.235], ["M9", 166.460, 25.235], ["M9", 166.460, 27.235], ["M9", 166.460, 29.235], ["M9", 166.460, 31.235], ["M9", 166.460, 33.235], ["M9", 171.660, 17.235], ["M9", 171.660, 19.235], ["M9", 171.660, 21.235], ["M9", 171.660, 23.235], ["M9", 171.660, 25.235], ["M9", 171.660, 27.235], ["M9", 171.660, 29.235], ["M9", 171.660, 31.235], ["M9", 171.660, 33.235], ["M9", 156.060, 52.235], ["M9", 156.060, 54.235], ["M9", 156.060, 56.235], ["M9", 156.060, 58.235], ["M9", 156.060, 60.235], ["M9", 156.060, 62.235], ["M9", 156.060, 64.235], ["M9", 156.060, 66.235], ["M9", 156.060, 68.235], ["M9", 161.260, 52.235], ["M9", 161.260, 54.235], ["M9", 161.260, 56.235], ["M9", 161.260, 58.235], ["M9", 161.260, 60.235], ["M9", 161.260, 62.235], ["M9", 161.260, 64.235], ["M9", 161.260, 66.235], ["M9", 161.260, 68.235], ["M9", 166.460, 52.235], ["M9", 166.460, 54.235], ["M9", 166.460, 56.235], ["M9", 166.460, 58.235], ["M9", 166.460, 60.235], ["M9", 166.460, 62.235], ["M9", 166.460, 64.235], ["M9", 166.460, 66.235], ["M9", 166.460, 68.235], ["M9", 171.660, 52.235], ["M9", 171.660, 54.235], ["M9", 171.660, 56.235], ["M9", 171.660, 58.235], ["M9", 171.660, 60.235], ["M9", 171.660, 62.235], ["M9", 171.660, 64.235], ["M9", 171.660, 66.235], ["M9", 171.660, 68.235], ["M9", 156.060, 87.235], ["M9", 156.060, 89.235], ["M9", 156.060, 91.235], ["M9", 156.060, 93.235], ["M9", 156.060, 95.235], ["M9", 156.060, 97.235], ["M9", 156.060, 99.235], ["M9", 156.060, 101.235], ["M9", 156.060, 103.235], ["M9", 161.260, 87.235], ["M9", 161.260, 89.235], ["M9", 161.260, 91.235], ["M9", 161.260, 93.235], ["M9", 161.260, 95.235], ["M9", 161.260, 97.235], ["M9", 161.260, 99.235], ["M9", 161.260, 101.235], ["M9", 161.260, 103.235], ["M9", 166.460, 87.235], ["M9", 166.460, 89.235], ["M9", 166.460, 91.235], ["M9", 166.460, 93.235], ["M9", 166.460, 95.235], ["M9", 166.460, 97.235], ["M9", 166.460, 99.235], ["M9", 166.460, 101.235], ["M9", 166.460, 103.235], ["M9", 171.660, 87.235], ["M9", 171.660, 89.235], ["M9", 171.660, 91.235], ["M9", 171.660, 93.235], ["M9", 171.660, 95.235], ["M9", 171.660, 97.235], ["M9", 171.660, 99.235], ["M9", 171.660, 101.235], ["M9", 171.660, 103.235], ["M9", 156.060, 122.235], ["M9", 156.060, 124.235], ["M9", 156.060, 126.235], ["M9", 156.060, 128.235], ["M9", 156.060, 130.235], ["M9", 156.060, 132.235], ["M9", 161.260, 122.235], ["M9", 161.260, 124.235], ["M9", 161.260, 126.235], ["M9", 161.260, 128.235], ["M9", 161.260, 130.235], ["M9", 161.260, 132.235], ["M9", 166.460, 122.235], ["M9", 166.460, 124.235], ["M9", 166.460, 126.235], ["M9", 166.460, 128.235], ["M9", 166.460, 130.235], ["M9", 166.460, 132.235], ["M9", 171.660, 122.235], ["M9", 171.660, 124.235], ["M9", 171.660, 126.235], ["M9", 171.660, 128.235], ["M9", 171.660, 130.235], ["M9", 171.660, 132.235], ["M9", 192.460, 17.235], ["M9", 192.460, 19.235], ["M9", 192.460, 21.235], ["M9", 192.460, 23.235], ["M9", 192.460, 25.235], ["M9", 192.460, 27.235], ["M9", 192.460, 29.235], ["M9", 192.460, 31.235], ["M9", 192.460, 33.235], ["M9", 197.660, 17.235], ["M9", 197.660, 19.235], ["M9", 197.660, 21.235], ["M9", 197.660, 23.235], ["M9", 197.660, 25.235], ["M9", 197.660, 27.235], ["M9", 197.660, 29.235], ["M9", 197.660, 31.235], ["M9", 197.660, 33.235], ["M9", 192.460, 52.235], ["M9", 192.460, 54.235], ["M9", 192.460, 56.235], ["M9", 192.460, 58.235], ["M9", 192.460, 60.235], ["M9", 192.460, 62.235], ["M9", 192.460, 64.235], ["M9", 192.460, 66.235], ["M9", 192.460, 68.235], ["M9", 197.660, 52.235], ["M9", 197.660, 54.235], ["M9", 197.660, 56.235], ["M9", 197.660, 58.235], ["M9", 197.660, 60.235], ["M9", 197.660, 62.235], ["M9", 197.660, 64.235], ["M9", 197.660, 66.235], ["M9", 197.660, 68.235], ["M9", 192.460, 87.235], ["M9", 192.460, 89.235], ["M9", 192.460, 91.235], ["M9", 192.460, 93.235], ["M9", 192.460, 95.235], ["M9", 192.460, 97.235], ["M9", 192.460, 99.235], ["M9", 192.460, 101.235], ["M9", 192.460, 103.235], ["M9", 197.660, 87.235], ["M9", 197.660, 89.235], ["M9", 197.660, 91.235], ["M9", 197.660, 93.235], ["M9", 197.660, 95.235], ["M9", 197.660, 97.235], ["M9", 197.660, 99.235], ["M9", 197.660, 101.235], ["M9", 197.660, 103.235], ["M9", 192.460, 122.235], ["M9", 192.460, 124.235], ["M9", 192.460, 126.235], ["M9", 192.460, 128.235], ["M9", 192.460, 130.235], ["M9", 192.460, 132.235], ["M9", 197.660, 122.235], ["M9", 197.660, 124.235], ["M9", 197.660, 126.235], ["M9", 197.660, 128.235], ["M9", 197.660, 130.235], ["M9", 197.660, 132.235]]
sources.VSS = [["M9", 2.660, 3.751], ["M9", 2.660, 5.751], ["M9", 2.660, 7.751], ["M9", 2.660, 9.751], ["M9", 2.660, 11.751], ["M9", 2.660, 13.751], ["M9", 7.860, 3.751], ["M9", 7.860, 5.751], ["M9", 7.860, 7.751], ["M9", 7.860, 9.751], ["M9", 7.860, 11.751], ["M9", 7.860, 13.751], ["M9", 13.060, 3.751], ["M9", 13.060, 5.751], ["M9", 13.060, 7.751], ["M9", 13.060, 9.751], ["M9", 13.060, 11.751], ["M9", 13.060, 13.751], ["M9", 2.660, 34.735], ["M9", 2.660, 36.735], ["M9", 2.660, 38.735], ["M9", 2.660, 40.735], ["M9", 2.660, 42.735], ["M9", 2.660, 44.735], ["M9", 2.660, 46.735], ["M9", 2.660, 48.735], ["M9", 2.660, 50.735], ["M9", 7.860, 34.735], ["M9", 7.860, 36.735], ["M9", 7.860, 38.735], ["M9", 7.860, 40.735], ["M9", 7.860, 42.735], ["M9", 7.860, 44.735], ["M9", 7.860, 46.735], ["M9", 7.860, 48.735], ["M9", 7.860, 50.735], ["M9", 13.060, 34.735], ["M9", 13.060, 36.735], ["M9", 13.060, 38.735], ["M9", 13.060, 40.735], ["M9", 13.060, 42.735], ["M9", 13.060, 44.735], ["M9", 13.060, 46.735], ["M9", 13.060, 48.735], ["M9", 13.060, 50.735], ["M9", 2.660, 69.735], ["M9", 2.660, 71.735], ["M9", 2.660, 73.735], ["M9", 2.660, 75.735], ["M9", 2.660, 77.735], ["M9", 2.660, 79.735], ["M9", 2.660, 81.735], ["M9", 2.660, 83.735], ["M9", 2.660, 85.735], ["M9", 7.860, 69.735], ["M9", 7.860, 71.735], ["M9", 7.860, 73.735], ["M9", 7.860, 75.735], ["M9", 7.860, 77.735], ["M9", 7.860, 79.735], ["M9", 7.860, 81.735], ["M9", 7.860, 83.735], ["M9", 7.860, 85.735], ["M9", 13.060, 69.735], ["M9", 13.060, 71.735], ["M9", 13.060, 73.735], ["M9", 13.060, 75.735], ["M9", 13.060, 77.735], ["M9", 13.060, 79.735], ["M9", 13.060, 81.735], ["M9", 13.060, 83.735], ["M9", 13.060, 85.735], ["M9", 2.660, 104.735], ["M9", 2.660, 106.735], ["M9", 2.660, 108.735], ["M9", 2.660, 110.735], ["M9", 2.660, 112.735], ["M9", 2.660, 114.735], ["M9", 2.660, 116.735], ["M9", 2.660, 118.735], ["M9", 2.660, 120.735], ["M9", 7.860, 104.735], ["M9", 7.860, 106.735], ["M9", 7.860, 108.735], ["M9", 7.860, 110.735], ["M9", 7.860, 112.735], ["M9", 7.860, 114.735], ["M9", 7.860, 116.735], ["M9", 7.860, 118.735], ["M9", 7.860, 120.735], ["M9", 13.060, 104.735], ["M9", 13.060, 106.735], ["M9", 13.060, 108.735], ["M9", 13.060, 110.735], ["M9", 13.060, 112.735], ["M9", 13.060, 114.735], ["M9", 13.060, 116.735], ["M9", 13.060, 118.735], ["M9", 13.060, 120.735], ["M9", 33.860, 3.751], ["M9", 33.860, 5.751], ["M9", 33.860, 7.751], ["M9", 33.860, 9.751], ["M9", 33.860, 11.751], ["M9", 33.860, 13.751], ["M9", 39.060, 3.751], ["M9", 39.060, 5.751], ["M9", 39.060, 7.751], ["M9", 39.060, 9.751], ["M9", 39.060, 11.751], ["M9", 39.060, 13.751], ["M9", 44.260, 3.751], ["M9", 44.260, 5.751], ["M9", 44.260, 7.751], ["M9", 44.260, 9.751], ["M9", 44.260, 11.751], ["M9", 44.260, 13.751], ["M9", 49.460, 3.751], ["M9", 49.460, 5.751], ["M9", 49.460, 7.751], ["M9", 49.460, 9.751], ["M9", 49.460, 11.751], ["M9", 49.460, 13.751], ["M9", 33.860, 34.735], ["M9", 33.860, 36.735], ["M9", 33.860, 38.735], ["M9", 33.860, 40.735], ["M9", 33.860, 42.735], ["M9", 33.860, 44.735], ["M9", 33.860, 46.735], ["M9", 33.860, 48.735], ["M9", 33.860, 50.735], ["M9", 39.060, 34.735], ["M9", 39.060, 36.735], ["M9", 39.060, 38.735], ["M9", 39.060, 40.735], ["M9", 39.060, 42.735], ["M9", 39.060, 44.735], ["M9", 39.060, 46.735], ["M9", 39.060, 48.735], ["M9", 39.060, 50.735], ["M9", 44.260, 34.735], ["M9", 44.260, 36.735], ["M9", 44.260, 38.735], ["M9", 44.260, 40.735], ["M9", 44.260, 42.735], ["M9", 44.260, 44.735], ["M9", 44.260, 46.735], ["M9", 44.260, 48.735], ["M9", 44.260, 50.735], ["M9", 49.460, 34.735], ["M9", 49.460, 36.735], ["M9", 49.460, 38.735], ["M9", 49.460, 40.735], ["M9", 49.460, 42.735], ["M9", 49.460, 44.735], ["M9", 49.460, 46.735], ["M9", 49.460, 48.735], ["M9", 49.460, 50.735], ["M9", 33.860, 69.735], ["M9", 33.860, 71.735], ["M9", 33.860, 73.735], ["M9", 33.860, 75.735], ["M9", 33.860, 77.735], ["M9", 33.860, 79.735], ["M9", 33.860, 81.735], ["M9", 33.860, 83.735], ["M9", 33.860, 85.735], ["M9", 39.060, 69.735], ["M9", 39.060, 71.735], ["M9", 39.060, 73.735], ["M9", 39.060, 75.735], ["M9", 39.060, 77.735], ["M9", 39.060, 79.735], ["M9", 39.060, 81.735], ["M9", 39.060, 83.735], ["M9", 39.060, 85.735], ["M9", 44.260, 69.735], ["M9", 44.260, 71.735], ["M9", 44.260, 73.735], ["M9", 44.260, 75.735], ["M9", 44.260, 77.735], ["M9", 44.260, 79.735], ["M9", 44.260, 81.735], ["M9", 44.260, 83.735], ["M9", 44.260, 85.735], ["M9", 49.460, 69.735], ["M9", 49.460, 71.735], ["M9", 49.460, 73.735], ["M9", 49.460, 75.735], ["M9", 49.460, 77.735], ["M9", 49.460, 79.735], ["M9", 49.460, 81.735], ["M9", 49.460, 83.735], ["M9", 49.460, 85.735], ["M9", 33.860, 104.735], ["M9", 33.860, 106.735], ["M9", 33.860, 108.735], ["M9", 33.860, 110.735], ["M9", 33.860, 112.735], ["M9", 33.860, 114.735], ["M9", 33.860, 116.735], ["M9", 33.860, 118.735], ["M9", 33.860, 120.735], ["M9", 39.060, 104.735], ["M9", 39.060, 106.735], ["M9", 39.060, 108.735], ["M9", 39.060, 110.735], ["M9", 39.060, 112.735], ["M9", 39.060, 114.735], ["M9", 39.060, 116.735], ["M9", 39.060, 118.735], ["M9", 39.060, 120.735], ["M9", 44.260, 104.735], ["M9", 44.260, 106.735], ["M9", 44.260, 108.735], ["M9", 44.260, 110.735], ["M9", 44.260, 112.735], ["M9", 44.260, 114.735], ["M9", 44.260, 116.735], ["M9", 44.260, 118.735], ["M9", 44.260, 120.735], ["M9", 49.460, 104.735], ["M9", 49.460, 106.735], ["M9", 49.460, 108.735], ["M9", 49.460, 110.735], ["M9", 49.460, 112.735], ["M9", 49.460, 114.735], ["M9", 49.460, 116.735], ["M9", 49.460, 118.735], ["M9", 49.460, 120.735], ["M9", 70.260, 3.751], ["M9", 70.260, 5.751], ["M9", 70.260, 7.751], ["M9", 70.260, 9.751], ["M9", 70.260, 11.751], ["M9", 70.260, 13.751], ["M9", 75.460, 3.751], ["M9", 75.460, 5.751], ["M9", 75.460, 7.751], ["M9", 75.460, 9.751], ["M9", 75.460, 11.751], ["M9", 75.460, 13.751], ["M9", 80.660, 3.751], ["M9", 80.660, 5.751], ["M9", 80.660, 7.751], ["M9", 80.660, 9.751], ["M9", 80.660, 11.751], ["M9", 80.660, 13.751], ["M9", 70.260, 34.735], ["M9", 70.260, 36.735], ["M9", 70.260, 38.735], ["M9", 70.260, 40.735], ["M9", 70.260, 42.735], ["M9", 70.260, 44.735], ["M9", 70.260, 46.735], ["M9", 70.260, 48.735], ["M9", 70.260, 50.735], ["M9", 75.460, 34.735], ["M9", 75.460, 36.735], ["M9", 75.460, 38.735], ["M9", 75.460, 40.735], ["M9", 75.460, 42.735], ["M9", 75.460, 44.735], ["M9", 75.460, 46.735], ["M9", 75.460, 48.735], ["M9", 75.460, 50.735], ["M9", 80.660, 34.735], ["M9", 80.660, 36.735], ["M9", 80.660, 38.735], ["M9", 80.660, 40.735], ["M9", 80.660, 42.735], ["M9", 80.660, 44.735], ["M9", 80.660, 46.735], ["M9", 80.660, 48.735], ["M9", 80.660, 50.735], ["M9", 70.260, 69.735], ["M9", 70.260, 71.735], ["M9", 70.260, 73.735], ["M9", 70.260, 75.735], ["M9", 70.260, 77.735], ["M9", 70.260, 79.735], ["M9", 70.260, 81.735], ["M9", 70.260, 83.735], ["M9", 70.260, 85.735], ["M9", 75.460, 69.735], ["M9", 75.460, 71.735], ["M9", 75.460, 73.735], ["M9", 75.460, 75.735], ["M9", 75.460, 77.735], ["M9", 75.460, 79.735], ["M9", 75.460, 81.735], ["M9", 75.460, 83.735], ["M9", 75.460, 85.735], ["M9", 80.660, 69.735], ["M9", 80.660, 71.735], ["M9", 80.660, 73.735], ["M9", 80.660, 75.735], ["M9", 80.660, 77.735], ["M9", 80.660, 79.735], ["M9", 80.660, 81.735], ["M9", 80.660, 83.735], ["M9", 80.660, 85.735], ["M9", 70.260, 104.735], ["M9", 70.260, 106.735], ["M9", 70.260, 108.735], ["M9", 70.260, 110.735], ["M9", 70.260, 112.735], ["M9", 70.260, 114.735], ["M9", 70.260, 116.735], ["M9", 70.260, 118.735], ["M9", 70.260, 120.735], ["M9", 75.460, 104.735], ["M9", 75.460, 106.735], ["M9", 75.460, 108.735], ["M9", 75.460, 110.735], ["M9", 75.460, 112.735], ["M9", 75.460, 114.735], ["M9", 75.460, 116.735], ["M9", 75.460, 118.735], ["M9", 75.460, 120.735], ["M9", 80.660, 104.735], ["M9", 80.660, 106.735], ["M9", 80.660, 108.735], ["M9", 80.660, 110.735], ["M9", 80.660, 112.735], ["M9", 80.660, 114.735], ["M9", 80.660, 116.735], ["M9", 80.660, 118.735], ["M9", 80.660, 120.735], ["M9", 106.660, 3.751], ["M9", 106.660, 5.751], ["M9", 106.660, 7.751], ["M9", 106.660, 9.751], ["M9", 106.660, 11.751], ["M9", 106.660, 13.751], ["M9", 111.860, 3.751], ["M9", 111.860, 5.751], ["M9", 111.860, 7.751], ["M9", 111.860, 9.751], ["M9", 111.860, 11.751], ["M9", 111.860, 13.751], ["M9", 117.060, 3.751], ["M9", 117.060, 5.751], ["M9", 117.060, 7.751], ["M9", 117.060, 9.751], ["M9", 117.060, 11.751], ["M9", 117.060, 13.751], ["M9", 106.660, 34.735], ["M9", 106.660, 36.735], ["M9", 106.660, 38.735], ["M9", 106.660, 40.735], ["M9", 106.660, 42.735], ["M9", 106.660, 44.735], ["M9", 106.660, 46.735], ["M9", 106.660, 48.735], ["M9", 106.660, 50.735], ["M9", 111.860, 34.735], ["M9", 111.860, 36.735], ["M9", 111.860, 38.735], ["M9", 111.860, 40.735], ["M9", 111.860, 42.735], ["M9", 111.860, 44.735], ["M9", 111.860, 46.735], ["M9", 111.860, 48.735], ["M9", 111.860, 50.735], ["M9", 117.060, 34.735], ["M9", 117.060, 36.735], ["M9", 117.060, 38.735], ["M9", 117.060, 40.735], ["M9", 117.060, 42.735], ["M9", 117.060, 44.735], ["M9", 117.060, 46.735], ["M9", 117.060, 48.735], ["M9", 117.060, 50.735], ["M9", 106.660, 69.735], ["M9", 106.660, 71.735], ["M9", 106.660, 73.735], ["M9", 106.660, 75.735], ["M9", 106.660, 77.735], ["M9", 106.660, 79.735], ["M9", 106.660, 81.735], ["M9", 106.660, 83.735], ["M9", 106.660, 85.735], ["M9", 111.860, 69.735], ["M9", 111.860, 71.735], ["M9", 111.860, 73.735], ["M9", 111.860, 75.735], ["M9", 111.860, 77.735], ["M9", 111.860, 79.735], ["M9", 111.860, 81.735], ["M9", 111.860, 83.735], ["M9", 111.860, 85.735], ["M9", 117.060, 69.735], ["M9", 117.060, 71.735], ["M9", 117.060, 73.735], ["M9", 117.060, 75.735], ["M9", 117.060, 77.735], ["M9", 117.060, 79.735], ["M9", 117.060, 81.735], ["M9", 117.060, 83.735], ["M9", 117.060, 85.735], ["M9", 106.660, 104.735], ["M9", 106.660, 106.735], ["M9", 106.660, 108.735], ["M9", 106.660, 110.735], ["M9", 106.660, 112.735], ["M9", 106.660, 114.735], ["M9", 106.660, 116.735], ["M9", 106.660, 118.735], ["M9", 106.660, 120.735], ["M9", 111.860, 104.735], ["M9", 111.860, 106.735], ["M9", 111.860, 108.735], ["M9", 111.860, 110.735], ["M9", 111.860, 112.735], ["M9", 111.860, 114.735], ["M9", 111.860, 116.735], ["M9", 111.860, 118.735], ["M9", 111.860, 120.735], ["M9", 117.060, 104.735], ["M9", 117.060, 106.735], ["M9", 117.060, 108.735], ["M9", 117.060, 110.735], ["M9", 117.060, 112.735], ["M9", 117.060, 114.735], ["M9", 117.060, 116.735], ["M9", 117.060, 118.735], ["M9", 117.060, 120.735], ["M9", 137.860, 3.751], ["M9", 137.860, 5.751], ["M9", 137.860, 7.751], ["M9", 137.860, 9.751], ["M9", 137.860, 11.751], ["M9", 137.860, 13.751], ["M9", 143.060, 3.751], ["M9", 143.060, 5.751], ["M9", 143.060, 7.751], ["M9", 143.060, 9.751], ["M9", 143.060, 11.751], ["M9", 143.060, 13.751], ["M9", 148.260, 3.751], ["M9", 148.260, 5.751], ["M9", 148.260, 7.751], ["M9", 148.260, 9.751], ["M9", 148.260, 11.751], ["M9", 148.260, 13.751], ["M9", 153.460, 3.751], ["M9", 153.460, 5.751], ["M9", 153.460, 7.751], ["M9", 153.460, 9.751], ["M9", 153.460, 11.751], ["M9", 153.460, 13.751], ["M9", 137.860, 34.735], ["M9", 137.860, 36.735], ["M9", 137.860, 38.735], ["M9", 137.860, 40.735], ["M9", 137.860, 42.735], ["M9", 137.860, 44.735], ["M9", 137.860, 46.735], ["M9", 137.860, 48.735], ["M9", 137.860, 50.735], ["M9", 143.060, 34.735], ["M9", 143.060, 36.735], ["M9", 143.060, 38.735], ["M9", 143.060, 40.735], ["M9", 143.060, 42.735], ["M9", 143.060, 44.735], ["M9", 143.060, 46.735], ["M9", 143.060, 48.735], ["M9", 143.060, 50.735], ["M9", 148.260, 34.735], ["M9", 148.260, 36.735], ["M9", 148.260, 38.735], ["M9", 148.260, 40.735], ["M9", 148.260, 42.735], ["M9", 148.260, 44.735], ["M9", 148.260, 46.735], ["M9", 148.260, 48.735], ["M9", 148.260, 50.735], ["M9", 153.460, 34.735], ["M9", 153.460, 36.735], ["M9", 153.460, 38.735], ["M9", 153.460, 40.735], ["M9", 153.460, 42.735], ["M9", 153.460, 44.735], ["M9", 153.460, 46.735], ["M9", 153.460, 48.735], ["M9", 153.460, 50.735], ["M9", 137.860, 69.735], ["M9", 137.860, 71.735], ["M9", 137.860, 73.735], ["M9", 137.860, 75.735], ["M9", 137.860, 77.735], ["M9", 137.860, 79.735], ["M9", 137.860, 81.735], ["M9", 137.860, 83.735], ["M9", 137.860, 85.735], ["M9", 143.060, 69.735], ["M9", 143.060, 71.735], ["M9", 143.060, 73.735], ["M9", 143.060, 75.735], ["M9", 143.060, 77.735], ["M9", 143.060, 79.735], ["M9", 143.060, 81.735], ["M9", 143.060, 83.735], ["M9", 143.060, 85.735], ["M9", 148.260, 69.735], ["M9", 148.260, 71.735], ["M9", 148.260, 73.735], ["M9", 148.260, 75.735], ["M9", 148.260, 77.735], ["M9", 148.260, 79.735], ["M9", 148.260, 81.735], ["M9", 148.260, 83.735], ["M9", 148.260, 85.735], ["M9", 153.460, 69.735], ["M9", 153.460, 71.735], ["M9", 153.460, 73.735], ["M9", 153.460, 75.735], ["M9", 153.460, 77.735], ["M9", 153.460, 79.735], ["M9", 153.460, 81.735], ["M9", 153.460, 83.735], ["M9", 153.460, 85.735], ["M9", 137.860, 104.735], ["M9", 137.860, 106.735], ["M9", 137.860, 108.735], ["M9", 137.860, 110.735], ["M9", 137.860, 112.735], ["M9", 137.860, 114.735], ["M9", 137.860, 116.735], ["M9", 137.860, 118.735], ["M9", 137.860, 120.735], ["M9", 143.060, 104.735], ["M9", 143.060, 106.735], ["M9", 143.060, 108.735], ["M9", 143.060, 110.735], ["M9", 143.060, 112.735], ["M9", 143.060, 114.735], ["M9", 143.060, 116.735], ["M9", 143.060, 118.735], ["M9", 143.060, 120.735], ["M9", 148.260, 104.735], ["M9", 148.260, 106.735], ["M9", 148.260, 108.735], ["M9", 148.260, 110.735], ["M9", 148.260, 112.735], ["M9", 148.260, 114.735], ["M9", 148.260, 116.735], ["M9", 148.260, 118.735], ["M9", 148.260, 120.735], ["M9", 153.460, 104.735], ["M9", 153.460, 106.735], ["M9", 153.460, 108.735], ["M9", 153.460, 110.735], ["M9", 153.460, 112.735], ["M9", 153.460, 114.735], ["M9", 153.460, 116.735], ["M9", 153.460, 118.735], ["M9", 153.460, 120.735], ["M9", 174.260, 3.751], ["M9", 174.260, 5.751], ["M9", 174.260, 7.751], ["M9", 174.260, 9.751], ["M9", 174.260, 11.751], ["M9", 174.260, 13.751], ["M9", 179.460, 3.751], ["M9", 179.460, 5.751], ["M9", 179.460, 7.751], ["M9", 179.460, 9.751], ["M9", 179.460, 11.751], ["M9", 179.460, 13.751], ["M9", 184.660, 3.751], ["M9", 184.660, 5.751], ["M9", 184.660, 7.751], ["M9", 184.660, 9.751], ["M9", 184.660, 11.751], ["M9", 184.660, 13.751], ["M9", 189.860, 3.751], ["M9", 189.860, 5.751], ["M9", 189.860, 7.751], ["M9", 189.860, 9.751], ["M9", 189.860, 11.751], ["M9", 189.860, 13.751], ["M9", 174.260, 34.735], ["M9", 174.260, 36.735], ["M9", 174.260, 38.735], ["M9", 174.260, 40.735], ["M9", 174.260, 42.735], ["M9", 174.260, 44.735], ["M9", 174.260, 46.735], ["M9", 174.260, 48.735], ["M9", 174.260, 50.735], ["M9", 179.460, 34.735], ["M9", 179.460, 36.735], ["M9", 179.460, 38.735], ["M9", 179.460, 40.735], ["M9", 179.460, 42.735], ["M9", 179.460, 44.735], ["M9", 179.460, 46.735], ["M9", 179.460, 48.735], ["M9", 179.460, 50.735], ["M9", 184.660, 34.735], ["M9", 184.660, 36.735], ["M9", 184.660, 38.735], ["M9", 184.660, 40.735], ["M9", 184.660, 42.735], ["M9", 184.660, 44.735], ["M9", 184.660, 46.735], ["M9", 184.660, 48.735], ["M9", 184.660, 50.735], ["M9", 189.860, 34.735], ["M9", 189.860, 36.735], ["M9", 189.860, 38.735], ["M9", 189.860, 40.735], ["M9", 189.860, 42.735], ["M9", 189.860, 44.735], ["M9", 189.860, 46.735], ["M9", 189.860, 48.735], ["M9", 189.860, 50.735], ["M9", 174.260, 69.735], ["M9", 174.260, 71.735], ["M9", 174.260, 73.735], ["M9", 174.260, 75.735], ["M9", 174.260, 77.735], ["M9", 174.260, 79.735], ["M9", 174.260, 81.735], ["M9", 174.260, 83.735], ["M9", 174.260, 85.735], ["M9", 179.460, 69.735], ["M9", 179.460, 71.735], ["M9", 179.460, 73.735], ["M9", 179.460, 75.735], ["M9", 179.460, 77.735], ["M9", 179.460, 79.735], ["M9", 179.460, 81.735], ["M9", 179.460, 83.735], ["M9", 179.460, 85.735], ["M9", 184.660, 69.735], ["M9", 184.660, 71.735], ["M9", 184.660, 73.735], ["M9", 184.660, 75.735], ["M9", 184.660, 77.735], ["M9", 184.660, 79.735], ["M9", 184.660, 81.735], ["M9", 184.660, 83.735], ["M9", 184.660, 85.735], ["M9", 189.860, 69.735], ["M9", 189.860, 71.735], ["M9", 189.860, 73.735], ["M9", 189.860, 75.735], ["M9", 189.860, 77.735], ["M9", 189.860, 79.735], ["M9", 189.860, 81.735], ["M9", 189.860, 83.735], ["M9", 189.860, 85.735], ["M9", 174.260, 104.735], ["M9", 174.260, 106.735], ["M9", 174.260, 108.735], ["M9", 174.260, 110.735], ["M9", 174.260, 112.735], ["M9", 174.260, 114.735], ["M9", 174.260, 116.735], ["M9", 174.260, 118.735], ["M9", 174.260, 120.735], ["M9", 179.460, 104.735], ["M9", 179.460, 106.735], ["M9", 179.460, 108.735], ["M9", 179.460, 110.735], ["M9", 179.460, 112.735], ["M9", 179.460, 114.735], ["M9", 179.460, 116.735], ["M9", 179.460, 118.735], ["M9", 179.460, 120.735], ["M9", 184.660, 104.735], ["M9", 184.660, 106.735], ["M9", 184.660, 108.735], ["M9", 184.660, 110.735], ["M9", 184.660, 112.735], ["M9", 184.660, 114.735], ["M9", 184.660, 116.735], ["M9", 184.660, 118.735], ["M9", 184.660, 120.735], ["M9", 189.860, 104.735], ["M9", 189.860, 106.735], ["M9", 189.860, 108.735], ["M9", 189.860, 110.735], ["M9", 189.860, 112.735], ["M9", 189.860, 114.735], ["M9", 189.860, 116.735], ["M9", 189.860, 118.735], ["M9", 189.860, 120.735]]
