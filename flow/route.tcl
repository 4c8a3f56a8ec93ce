# Global and detailed routing

source flow/corners.tcl
read_db $results/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/hylia_drn_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]

# Route signals on M2 to M7 and clocks on M4 to M7, and keep M8 and M9 for the grid
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Count the gcells over the adjusted capacity from a congestion report. Any over the real capacity stops
# global routing with an error, so these still have free tracks.
proc congestion {report} {
  set cells 0
  set tracks 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr cells
      incr tracks $over
    }
  }
  close $file
  return "$cells gcells over the adjusted capacity by $tracks tracks"
}

# Route globally, and stop on any overflow
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100
puts "route: global, [congestion $reports/route_congestion.rpt]"
write_db $results/8_global.odb

# Repair timing on the global routes, then route the changed nets again
estimate_parasitics -global_routing
puts "route: global, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
puts "route: incremental, [congestion $reports/route_congestion_incremental.rpt]"
estimate_parasitics -global_routing
puts "route: repaired, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair antennas on the global routes. The kit has no diode cell, so only metal bridges can mend a violation.
repair_antennas -jumper_only
set antennas [check_antennas -report_file $reports/route_antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes after repair"
if {$antennas > 0} { error "route: antenna violations that bridges do not mend" }

# Route in detail
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -or_seed $::env(ROUTE_SEED) -verbose 1

# Count the router's violations from its report, one marker per "violation type" line
if {![file exists $reports/route_drc.rpt]} { error "route: the router wrote no violation report" }
set markers 0
set report [open $reports/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
}
close $report
puts "route: $markers router violations"
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antennas antenna violations on the detailed routes"

# Write the database before extraction, which drops the router's patches
if {$markers > 0 || $antennas > 0} {
  write_db $results/8_route_failed.odb
  error "route: $markers router violations and $antennas antenna violations left"
}
write_db $results/8_route.odb
write_def $results/8_route.def

# Extract and report timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef

# Time both corners on the extracted parasitics, read for each, since one read leaves the fast corner off
read_spef -corner ss $results/8_route.spef
read_spef -corner ff $results/8_route.spef
source flow/report.tcl
report_stage route
