rtl/hy_pkg.sv
rtl/hy_recovery_pkg.sv
tb/hy_bench_pkg.sv
tb/ICGx1_ASAP7_75t_R.sv
tb/fakeram7_64x28.sv
rtl/hy_clock_gate.sv
rtl/hy_rename_log.sv
rtl/hy_checkpoint.sv
rtl/hy_recovery.sv
rtl/hy_recovery_core.sv
tests/restore/restore_tb.sv
