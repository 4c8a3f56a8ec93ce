# Hylia-DRN sign-off configuration
include = "signoff/hylia_drn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hylia_drn/synth/hylia_drn.v"
def = "build/hylia_drn/results/6_place.def"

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
