# Power grid

source flow/kit.tcl
read_db $results/3_pins.odb

source flow/grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
