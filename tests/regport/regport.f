rtl/hy_pkg.sv
tb/hy_bench_pkg.sv
tb/ICGx1_ASAP7_75t_R.sv
tb/fakeram7_64x28.sv
rtl/hy_sync.sv
rtl/hy_reset_sync.sv
rtl/hy_clock_gate.sv
rtl/hy_sram_64x28.sv
rtl/hy_cdc_config.sv
rtl/hy_bist.sv
rtl/hy_regport.sv
tests/regport/regport_tb.sv
