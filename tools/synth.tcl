# Synthesis of hylia_drn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting DESIGN_TOP]
set out [setting SYNTH_DIR]
set sdc [setting SYNTH_SDC]
set rtl [setting SYNTH_RTL]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count [setting THREADS 4]
puts "synth: $top from [llength $rtl] files into $out"

# Read SS libraries, RVT first so that it sets the units and the default flavour
set flavours [setting SYNTH_VT "RVT LVT SLVT"]
set libs {}
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the macro last, since its Liberty is in ns and pF
lappend libs $lib_dir/fakeram7_64x28.lib
read_liberty {*}$libs

# Bar flops without an SDFH scan twin, latches, scan flops and the kit's weakest cells.
# Every flop is then DFFHQNx1 to x3, which the scan step swaps one for one.
set barred {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $barred
puts "synth: barred cells $barred"

# Keep registers by name and polarity, so that the equivalence and RTL checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells into their modules for the count by unit only, since a module that is built once for all its
# places is slower than the flat build
set count_units [expr {[setting SYNTH_UNITS 0] == 1}]
if {$count_units} { set_keep_hierarchy -all -across }

# Read the design
read_rtl -top $top -ignore_assertions {*}$rtl
link_design $top

# Keep the instantiated clock gates, including those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

# Constrain for func and bist together
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
report_results > $out/results.rpt
puts "synth: worst slack [format %.1f [worst_slack -max]] ps by ideal clocks and wires by fan-out"
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 40 > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_cell_usage > $out/cell_usage_by_module.rpt
write_netlist -flat -paths $out/$top.v
puts "synth: netlist $out/$top.v"

# Count cells by flavour, and by unit (the first level of the instance name) in the grouped build
set units {}
set flavours {R 0 L 0 SL 0 macro 0}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set path [split $name ./]
  set unit [expr {[llength $path] == 1 ? "top" : [regsub {\[.*$} [lindex $path 0] ""]}]
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr flavours $vt
  } else {
    dict incr flavours macro
  }
}
set total 0
foreach count [dict values $units] { incr total $count }
set report [open $out/cells.rpt w]
puts $report [format "%-24s %8s %7s" group cells share]
if {$count_units} {
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-24s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
  }
}
puts $report [format "%-24s %8d" total $total]
set logic [expr {$total - [dict get $flavours macro]}]
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts $report [format "%-24s %8d %6.1f%%" $label [dict get $flavours $vt] [expr {100.0 * [dict get $flavours $vt] / $logic}]]
}
puts $report [format "%-24s %8d" macros [dict get $flavours macro]]
close $report
puts "synth: $total cells, [dict get $flavours SL] SLVT, in $out/cells.rpt"
