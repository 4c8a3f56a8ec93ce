# Timing ECO on the routed design

source flow/corners.tcl
read_db $results/8_route.odb
set ::clock_tree_built 1
read_sdc constraints/hylia_drn_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
read_spef -corner ss $results/8_route.spef
read_spef -corner ff $results/8_route.spef
source flow/report.tcl

set block [ord::get_db_block]

# Note each net's pins and their places, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set kept([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the violations that are left, moving only new and resized cells
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed, worst setup %.1f ps, hold %.1f ps" $setup $hold]
global_route -start_incremental
foreach step $::env(ECO_REPAIR) {
  switch $step {
    hold { if {$hold < 0} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) } }
    setup {
      if {$setup < -$::env(ECO_SETUP_REACH)} {
        puts [format "eco: setup misses by %.1f ps, beyond the reach of an ECO, so it is left to the RTL" [expr {-$setup}]]
      } elseif {$setup < 0} {
        repair_timing -setup
      }
    }
    default { error "eco: no repair step $step" }
  }
}
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists kept($name)]} continue
  if {$kept($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved, and route those nets again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets changed"
if {$touched == 0} {
  puts "eco: nothing to repair, the routed database stands"
  report_stage eco
  foreach suffix {odb spef} {
    file copy -force $results/8_route.$suffix $results/9_eco.$suffix
    file mtime $results/9_eco.$suffix [clock seconds]
  }
  exit
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
file delete -force $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -or_seed $::env(ROUTE_SEED) -verbose 1

# Count the router's violations
if {![file exists $reports/eco_drc.rpt]} { error "eco: the router wrote no violation report" }
set markers 0
set report [open $reports/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
}
close $report
puts "eco: $markers router violations"
if {$markers > 0} {
  write_db $results/9_eco_failed.odb
  error "eco: $markers router violations left"
}
write_db $results/9_eco.odb

# Extract and report timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_eco.spef
read_spef -corner ss $results/9_eco.spef
read_spef -corner ff $results/9_eco.spef
report_stage eco
