# Core clock at the port registers and the macros

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]

proc fail {text} {
  puts "clock_report: FAIL, $text"
  exit 1
}

if {![file exists $::env(CHECK_DEF)]} { fail "no layout $::env(CHECK_DEF)" }

# Read the corner's views, RVT first
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

puts "clock_report: $corner corner, reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Refuse a layout without a tree, whose ideal clock would show no skew at all
set block [ord::get_db_block]
set root_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_loads > 64} { fail "the clk port drives $root_loads pins directly, so the layout has no clock tree" }
set_propagated_clock [all_clocks]

# Build the timing graph before reading arrivals from it
report_worst_slack -max > /dev/null

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]
}

# Collect the nets of the ports that match
proc port_nets {patterns} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
    }
  }
  return $nets
}

# Registers that the core clock's input ports reach, and registers that drive its output ports
set ends {}
foreach {direction patterns} {
  forward {fe_valid fe_group* disp_credit* cmt_free* rdr_valid rdr_target*}
  backward {fe_ready disp_valid* disp_uop*}
} {
  set queue [port_nets $patterns]
  array unset visited
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL" || [info exists visited([$net getName])]} continue
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
      set facing [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$facing} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set ends [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward} { lappend queue [$other getNet] }
      }
    }
  }
}

# Late rise arrival of the clock at each clock pin, in ps
proc clock_arrivals {insts pin_name} {
  set arrivals {}
  foreach inst $insts {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} { fail "no pin $pin_name on [$inst getName]" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [$inst getName]/$pin_name"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc summary {name arrivals} {
  if {![llength $arrivals]} { fail "no $name found" }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "clock_report: %-14s %5d pins, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
    $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  return [list $low $high $mean]
}

# Split the ends into flops and macros. Clock gates are no port register.
set flops {}
foreach inst [dict values $ends] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend macros $inst }
}

lassign [summary "port registers" [clock_arrivals $flops CLK]] port_low port_high port_mean
lassign [summary "macros" [clock_arrivals $macros clk]] macro_low macro_high macro_mean
set macro_offset [expr {max(abs($macro_low - $port_mean), abs($macro_high - $port_mean))}]
puts [format "clock_report: the macros lie within %.1f ps of the port registers' mean" $macro_offset]

set label [string tolower $corner]
puts [format "FIGURE clock_port_skew_%s_ps %.1f" $label [expr {$port_high - $port_low}]]
puts [format "FIGURE clock_port_insertion_%s_ps %.1f" $label $port_mean]
puts [format "FIGURE clock_macro_skew_%s_ps %.1f" $label [expr {$macro_high - $macro_low}]]
puts [format "FIGURE clock_macro_offset_%s_ps %.1f" $label $macro_offset]

# Record each macro's clock pin, midway between its early and late arrival, against the registers' mean
# arrival, with its slew and its clock gate's depth below the root, and hold it to the clock tree's skew bound
set bound [expr {[info exists ::env(CHECK_MACRO_BOUND_PS)] ? $::env(CHECK_MACRO_BOUND_PS) : ""}]
set mean [mean_clock_arrival clk]
puts [format "clock_report: registers' mean arrival %.1f ps" $mean]
proc depth_below_root {net} {
  set depth 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set from $iterm }
    }
    if {$from eq ""} { return -1 }
    set inst [$from getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return -1 }
    incr depth
    set net [$input getNet]
  }
  return $depth
}
set record [open $::env(CHECK_MACRO_RECORD) w]
puts $record "macro arrival_ps offset_ps slew_ps gate gate_depth"
set missed {}
set worst 0.0
set worst_slew 0.0
foreach inst $macros {
  set name [$inst getName]
  set pin [get_pins "$name/clk"]
  set arrival [expr {([get_property $pin arrival_min_rise] + [lindex [clock_arrivals [list $inst] clk] 0]) / 2}]
  set offset [expr {$arrival - $mean}]
  set slew [get_property $pin slew_max_rise]
  set gate "none"
  set depth [depth_below_root [[$inst findITerm clk] getNet]]
  set driver [[$inst findITerm clk] getNet]
  foreach hop {1 2} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { set from [$iterm getInst] }
    }
    if {[string match ICG* [[$from getMaster] getName]]} {
      set gate [$from getName]
      set depth [expr {[depth_below_root [[$from findITerm CLK] getNet]] + 1}]
      break
    }
    set next [$from findITerm A]
    if {$next eq "NULL"} break
    set driver [$next getNet]
  }
  puts $record [format "%s %.1f %.1f %.1f %s %d" $name $arrival $offset $slew $gate $depth]
  set worst [expr {max($worst, abs($offset))}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$bound ne "" && abs($offset) > $bound} { lappend missed [format "%s (%+.1f ps)" $name $offset] }
}
close $record
puts [format "clock_report: macro clock pins within %.1f ps of the registers' mean, slew at most %.1f ps, record in %s" \
  $worst $worst_slew $::env(CHECK_MACRO_RECORD)]
puts [format "FIGURE clock_macro_mean_offset_%s_ps %.1f" $label $worst]
puts [format "FIGURE clock_macro_slew_%s_ps %.1f" $label $worst_slew]
if {[llength $missed]} { fail "macro clock pins beyond $bound ps of the registers' mean: [join $missed {, }]" }
if {$bound ne ""} { puts "clock_report: PASS" }
