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
