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
reason = "the reset synchronizers are scan flops, so in test modes the reset pins reach them through the same two stages; reset is held inactive while shifting and during BIST"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q", "u_bist.response_q", "u_cdc_control.valid_q", "u_cdc_control.u_sync_valid.second_q", "u_reset_core.second_q"]
reason = "BIST start and result toggles, the CONTROL handshake and its acknowledge, and the core reset seen by the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_control.hold_q", "u_bist.refused_q", "g_ckpt_ram*.u_ram.fail_q", "g_log_ram*.u_ram.fail_q"]
reason = "held data, sampled only after the synchronized toggle that follows it"

# Power window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points under the bumps of each rail, 50 um apart, on the M9 straps. Written by flow/final.tcl into
# reports/power_sources.toml for the outline at RTL freeze and copied here.
sources.VDD = [["M9", 7.360, 10.985], ["M9", 7.360, 12.985], ["M9", 7.360, 14.985], ["M9", 7.360, 16.985], ["M9", 7.360, 18.985], ["M9", 7.360, 20.985], ["M9", 7.360, 22.985], ["M9", 7.360, 24.985], ["M9", 7.360, 26.985], ["M9", 7.360, 60.985], ["M9", 7.360, 62.985], ["M9", 7.360, 64.985], ["M9", 7.360, 66.985], ["M9", 7.360, 68.985], ["M9", 7.360, 70.985], ["M9", 7.360, 72.985], ["M9", 7.360, 74.985], ["M9", 7.360, 76.985], ["M9", 7.360, 110.985], ["M9", 7.360, 112.985], ["M9", 7.360, 114.985], ["M9", 7.360, 116.985], ["M9", 7.360, 118.985], ["M9", 7.360, 120.985], ["M9", 7.360, 122.985], ["M9", 7.360, 124.985], ["M9", 7.360, 126.985], ["M9", 50.560, 10.985], ["M9", 50.560, 12.985], ["M9", 50.560, 14.985], ["M9", 50.560, 16.985], ["M9", 50.560, 18.985], ["M9", 50.560, 20.985], ["M9", 50.560, 22.985], ["M9", 50.560, 24.985], ["M9", 50.560, 26.985], ["M9", 50.560, 60.985], ["M9", 50.560, 62.985], ["M9", 50.560, 64.985], ["M9", 50.560, 66.985], ["M9", 50.560, 68.985], ["M9", 50.560, 70.985], ["M9", 50.560, 72.985], ["M9", 50.560, 74.985], ["M9", 50.560, 76.985], ["M9", 50.560, 110.985], ["M9", 50.560, 112.985], ["M9", 50.560, 114.985], ["M9", 50.560, 116.985], ["M9", 50.560, 118.985], ["M9", 50.560, 120.985], ["M9", 50.560, 122.985], ["M9", 50.560, 124.985], ["M9", 50.560, 126.985], ["M9", 93.760, 10.985], ["M9", 93.760, 12.985], ["M9", 93.760, 14.985], ["M9", 93.760, 16.985], ["M9", 93.760, 18.985], ["M9", 93.760, 20.985], ["M9", 93.760, 22.985], ["M9", 93.760, 24.985], ["M9", 93.760, 26.985], ["M9", 93.760, 60.985], ["M9", 93.760, 62.985], ["M9", 93.760, 64.985], ["M9", 93.760, 66.985], ["M9", 93.760, 68.985], ["M9", 93.760, 70.985], ["M9", 93.760, 72.985], ["M9", 93.760, 74.985], ["M9", 93.760, 76.985], ["M9", 93.760, 110.985], ["M9", 93.760, 112.985], ["M9", 93.760, 114.985], ["M9", 93.760, 116.985], ["M9", 93.760, 118.985], ["M9", 93.760, 120.985], ["M9", 93.760, 122.985], ["M9", 93.760, 124.985], ["M9", 93.760, 126.985], ["M9", 158.560, 10.985], ["M9", 158.560, 12.985], ["M9", 158.560, 14.985], ["M9", 158.560, 16.985], ["M9", 158.560, 18.985], ["M9", 158.560, 20.985], ["M9", 158.560, 22.985], ["M9", 158.560, 24.985], ["M9", 158.560, 26.985], ["M9", 158.560, 60.985], ["M9", 158.560, 62.985], ["M9", 158.560, 64.985], ["M9", 158.560, 66.985], ["M9", 158.560, 68.985], ["M9", 158.560, 70.985], ["M9", 158.560, 72.985], ["M9", 158.560, 74.985], ["M9", 158.560, 76.985], ["M9", 158.560, 110.985], ["M9", 158.560, 112.985], ["M9", 158.560, 114.985], ["M9", 158.560, 116.985], ["M9", 158.560, 118.985], ["M9", 158.560, 120.985], ["M9", 158.560, 122.985], ["M9", 158.560, 124.985], ["M9", 158.560, 126.985], ["M9", 201.760, 10.985], ["M9", 201.760, 12.985], ["M9", 201.760, 14.985], ["M9", 201.760, 16.985], ["M9", 201.760, 18.985], ["M9", 201.760, 20.985], ["M9", 201.760, 22.985], ["M9", 201.760, 24.985], ["M9", 201.760, 26.985], ["M9", 201.760, 60.985], ["M9", 201.760, 62.985], ["M9", 201.760, 64.985], ["M9", 201.760, 66.985], ["M9", 201.760, 68.985], ["M9", 201.760, 70.985], ["M9", 201.760, 72.985], ["M9", 201.760, 74.985], ["M9", 201.760, 76.985], ["M9", 201.760, 110.985], ["M9", 201.760, 112.985], ["M9", 201.760, 114.985], ["M9", 201.760, 116.985], ["M9", 201.760, 118.985], ["M9", 201.760, 120.985], ["M9", 201.760, 122.985], ["M9", 201.760, 124.985], ["M9", 201.760, 126.985]]
sources.VSS = [["M9", 25.760, 35.985], ["M9", 25.760, 37.985], ["M9", 25.760, 39.985], ["M9", 25.760, 41.985], ["M9", 25.760, 43.985], ["M9", 25.760, 45.985], ["M9", 25.760, 47.985], ["M9", 25.760, 49.985], ["M9", 25.760, 51.985], ["M9", 25.760, 85.985], ["M9", 25.760, 87.985], ["M9", 25.760, 89.985], ["M9", 25.760, 91.985], ["M9", 25.760, 93.985], ["M9", 25.760, 95.985], ["M9", 25.760, 97.985], ["M9", 25.760, 99.985], ["M9", 25.760, 101.985], ["M9", 68.960, 35.985], ["M9", 68.960, 37.985], ["M9", 68.960, 39.985], ["M9", 68.960, 41.985], ["M9", 68.960, 43.985], ["M9", 68.960, 45.985], ["M9", 68.960, 47.985], ["M9", 68.960, 49.985], ["M9", 68.960, 51.985], ["M9", 68.960, 85.985], ["M9", 68.960, 87.985], ["M9", 68.960, 89.985], ["M9", 68.960, 91.985], ["M9", 68.960, 93.985], ["M9", 68.960, 95.985], ["M9", 68.960, 97.985], ["M9", 68.960, 99.985], ["M9", 68.960, 101.985], ["M9", 133.760, 35.985], ["M9", 133.760, 37.985], ["M9", 133.760, 39.985], ["M9", 133.760, 41.985], ["M9", 133.760, 43.985], ["M9", 133.760, 45.985], ["M9", 133.760, 47.985], ["M9", 133.760, 49.985], ["M9", 133.760, 51.985], ["M9", 133.760, 85.985], ["M9", 133.760, 87.985], ["M9", 133.760, 89.985], ["M9", 133.760, 91.985], ["M9", 133.760, 93.985], ["M9", 133.760, 95.985], ["M9", 133.760, 97.985], ["M9", 133.760, 99.985], ["M9", 133.760, 101.985], ["M9", 176.960, 35.985], ["M9", 176.960, 37.985], ["M9", 176.960, 39.985], ["M9", 176.960, 41.985], ["M9", 176.960, 43.985], ["M9", 176.960, 45.985], ["M9", 176.960, 47.985], ["M9", 176.960, 49.985], ["M9", 176.960, 51.985], ["M9", 176.960, 85.985], ["M9", 176.960, 87.985], ["M9", 176.960, 89.985], ["M9", 176.960, 91.985], ["M9", 176.960, 93.985], ["M9", 176.960, 95.985], ["M9", 176.960, 97.985], ["M9", 176.960, 99.985], ["M9", 176.960, 101.985]]
