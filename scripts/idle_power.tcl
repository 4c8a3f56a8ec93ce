# Standard-cell power of the idle and workload windows

set platform $::env(FLOW_HOME)/platforms/asap7
set limit_pct 15.0
set block_limit_pct 15.0
set least_annotated_pct 95.0
set out $::env(POWER_REPORTS)
file mkdir $out

# Fail with a reason, so that make stops
proc fail {text} {
  puts "idle_power: FAIL, $text"
  exit 1
}

foreach name {CHECK_DEF POWER_WORKLOAD_SAIF POWER_IDLE_SAIF} {
  if {![file exists $::env($name)]} { fail "no $name file $::env($name)" }
}

# Read the typical views, RVT first, which is the corner the block's power is quoted at
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# Read the layout and its parasitics, or estimate them from placement where no SPEF is given
puts "idle_power: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {$::env(CHECK_SPEF) ne ""} {
  puts "idle_power: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
  set_propagated_clock [all_clocks]
} else {
  puts "idle_power: parasitics estimated from placement, clocks ideal"
  estimate_parasitics -placement
}

# Take a group's total from the power report, in W
proc group_power {report group} {
  foreach line [split $report "\n"] {
    if {[lindex $line 0] eq $group && [llength $line] >= 5 && [string is double -strict [lindex $line 4]]} {
      return [lindex $line 4]
    }
  }
  fail "no $group row in the power report"
}

# Macros' clock gates and the buffers between them and the macros' clock pins
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {([string match ICG* $master] && [string match *u_ram.u_clock_gate* $name]) || [string match clkmacro_buffer_* $name]} {
    lappend macro_gates [get_cells $name]
  }
}
puts "idle_power: [llength $macro_gates] macro clock gates and buffers"

# Annotate each window and report its power
set cells {}
set blocks {}
foreach window {workload idle} {
  set saif $::env(POWER_[string toupper $window]_SAIF)
  puts "idle_power: $window activity from $saif"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $out/${window}_annotation.txt
  report_power -digits 6 > $out/${window}_power.txt

  # Check that the simulation covers the netlist
  set file [open $out/${window}_annotation.txt]
  set annotation [read $file]
  close $file
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    fail "no activity annotation in $out/${window}_annotation.txt"
  }
  set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  puts [format "idle_power: %-8s %d pins annotated, %d not (%.1f%%)" $window $annotated $missing $annotated_pct]
  if {$annotated_pct < $least_annotated_pct} {
    fail [format "%.1f%% of the pins annotated in the %s window, below %.0f%%" $annotated_pct $window $least_annotated_pct]
  }

  # Leave the macros out of the standard cells
  set file [open $out/${window}_power.txt]
  set report [read $file]
  close $file
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set power($group) [group_power $report $group]
  }
  set standard [expr {$power(Total) - $power(Macro) - $power(Pad)}]
  puts [format "idle_power: %-8s sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW" \
    $window [expr {1e3 * $power(Sequential)}] [expr {1e3 * $power(Combinational)}] [expr {1e3 * $power(Clock)}] \
    [expr {1e3 * $power(Macro)}]]

  # Count the macros' clock gates and the buffers behind them apart, as part of the standard cells
  set gates 0.0
  if {[llength $macro_gates]} {
    report_power -instances $macro_gates -digits 6 > $out/${window}_gates.txt
    set file [open $out/${window}_gates.txt]
    set rows 0
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        set gates [expr {$gates + [lindex $line 3]}]
        incr rows
      }
    }
    close $file
    if {$rows != [llength $macro_gates]} { fail "$rows of [llength $macro_gates] macro clock gates and buffers in $out/${window}_gates.txt" }
  }
  puts [format "idle_power: %-8s standard cells %.3f mW, of which macro clock gates and buffers %.3f mW" \
    $window [expr {1e3 * $standard}] [expr {1e3 * $gates}]]
  puts [format "idle_power: %-8s whole block %.3f mW (estimate, typical macro model)" $window [expr {1e3 * $power(Total)}]]
  dict set cells $window $standard
  dict set blocks $window $power(Total)
}

# Compare the windows
set workload [dict get $cells workload]
set idle [dict get $cells idle]
if {$workload <= 0} { fail "no standard-cell power in the workload window" }
set ratio [expr {100.0 * $idle / $workload}]
puts [format "FIGURE idle_power_ratio %.2f" $ratio]
puts [format "idle_power: %.2f%% (idle %.3f mW over workload %.3f mW, limit %.0f%%)" \
  $ratio [expr {1e3 * $idle}] [expr {1e3 * $workload}] $limit_pct]

# Compare the windows of the whole block, macros by their typical view
set block_workload [dict get $blocks workload]
set block_idle [dict get $blocks idle]
set block_ratio [expr {100.0 * $block_idle / $block_workload}]
puts [format "FIGURE idle_power_block_ratio %.2f" $block_ratio]
puts [format "idle_power: whole block %.2f%% (idle %.3f mW over workload %.3f mW, estimate, goal %.0f%%)" \
  $block_ratio [expr {1e3 * $block_idle}] [expr {1e3 * $block_workload}] $block_limit_pct]
if {$ratio > $limit_pct} { fail [format "%.2f%% is over the limit of %.0f%%" $ratio $limit_pct] }
if {$block_ratio > $block_limit_pct} {
  fail [format "the whole block's %.2f%% is over the goal of %.0f%%" $block_ratio $block_limit_pct]
}
puts "idle_power: PASS"
