# Fill and final layout

source flow/kit.tcl
read_db $results/9_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
check_placement

# Join every supply pin, fill included, and see that none is left open
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[$iterm getNet] eq "NULL"} { incr open }
  }
}
puts "final: $supplies supply pins, $open open"
if {$open > 0} { error "final: $open supply pins are not connected" }
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/10_final.odb
write_def $results/10_final.def

source flow/bumps.tcl
