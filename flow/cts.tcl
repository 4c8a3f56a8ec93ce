# Clock trees and hold repair

source flow/corners.tcl
read_db $results/6_place.odb
read_sdc constraints/hylia_drn_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed, in place of the platform's thinner average
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take each macro's clock gate off clk, and put a clock buffer between the gate and the macro's clock pin, with
# both beside the pin. The gate alone cannot drive the macro's clock pin within the slew limits. The tree builder
# would also give the gates a tree of their own, clocked well before the registers, so they are hung on the
# register tree once it stands.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
if {$buffer_master eq "NULL"} { error "cts: no cell $::env(CTS_MACRO_BUFFER)" }
set macro_gates {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set gated [$pin getNet]
  if {$gated eq "NULL"} { error "cts: $name has no clock" }
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gated getITerms]] != 2} {
    error "cts: $name is not clocked by a clock gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
    error "cts: the clock gate of $name is not clocked by clk"
  }
  $gate_clock disconnect

  # Insert the buffer
  set buffer [odb::dbInst_create $block $buffer_master "clkmacro_buffer_$count"]
  set leaf [odb::dbNet_create $block "clkmacro_net_$count"]
  $leaf setSigType CLOCK
  $gated setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf

  # Place the buffer 3 um inward of the pin, and the gate inward of the buffer
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward [expr {$pin_x < $centre_x ? 1 : -1}]
  set buffer_width [$buffer_master getWidth]
  set gate_width [[$gate getMaster] getWidth]
  set step [expr {int(3.0 * $dbu)}]
  if {$inward > 0} {
    set buffer_x [expr {$pin_x + $step}]
    set gate_x [expr {$buffer_x + $buffer_width}]
  } else {
    set buffer_x [expr {$pin_x - $step - $buffer_width}]
    set gate_x [expr {$buffer_x - $gate_width}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  lappend macro_gates [list $inst $gate $buffer $pin_x $pin_y]
  incr count
}
global_connect
detailed_placement
puts "cts: $count macro clock gates taken off clk, each with a $::env(CTS_MACRO_BUFFER) to its macro"

# Build both trees with bounded skew
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc constraints/hylia_drn_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the early and late rise arrival of clk at a pin
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no clk arrival at $pin" }
  expr {($early + $late) / 2}
}

# Walk the ungated part of the clk tree, from the port to the clock gates and registers
set buffers {}
set gate_depths {}
set pending [list [list [$block findNet clk] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend buffers $inst
      set depth_of($inst) [expr {$depth + 1}]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[string match ICG* $master]} {
      lappend gate_depths $depth
    }
  }
}
set gate_depths [lsort -integer $gate_depths]
puts "cts: clk tree has [llength $buffers] ungated buffers, [llength $gate_depths] clock gates behind\
  [lindex $gate_depths 0] to [lindex $gate_depths end] buffers"

# Hang each macro's gate on the ungated tree. The tree net is the one that brings the macro pin closest to the
# registers' mean arrival at SS and at FF, counting the gate's and buffer's delay at each corner, with a cost
# charged for each um from the tap to the gate. A first guess of those delays places every gate; the delays
# are then measured, and each gate is moved to the net that makes up its miss, in up to four rounds.
proc tap_arrivals {} {
  set arrivals {}
  foreach inst $::buffers {
    foreach corner $::corners {
      dict set arrivals $inst $corner [rise_arrival [$inst getName]/Y $corner]
    }
  }
  return $arrivals
}
proc best_tap {arrivals gate_x gate_y delays means} {
  set best ""
  set best_cost 1e9
  foreach inst $::buffers {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($::dbu)}]
    set miss 0.0
    foreach corner $::corners {
      set arrival [expr {[dict get $arrivals $inst $corner] + [dict get $delays $corner]}]
      set miss [expr {max($miss, abs($arrival - [dict get $means $corner]))}]
    }
    set cost [expr {$miss + $::env(CTS_MACRO_WIRE_COST) * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }
  return [list $best $best_cost]
}
proc corner_means {} {
  set means {}
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}
set means [corner_means]
set arrivals [tap_arrivals]
set guess {}
foreach corner $corners {
  dict set guess $corner $::env(CTS_MACRO_GUESS_[string toupper $corner])
}
foreach entry $macro_gates {
  lassign $entry inst gate buffer pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  lassign [best_tap $arrivals $gate_x $gate_y $guess $means] tap
  [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
}
estimate_parasitics -placement

# Delay of gate and buffer, and the macro pin's offset from the registers' mean, at each corner
proc macro_delays {gate inst} {
  set delays {}
  foreach corner $::corners {
    dict set delays $corner [expr {[rise_arrival [$inst getName]/clk $corner] - [rise_arrival [$gate getName]/CLK $corner]}]
  }
  return $delays
}
proc macro_offsets {inst means} {
  set offsets {}
  foreach corner $::corners {
    dict set offsets $corner [expr {[rise_arrival [$inst getName]/clk $corner] - [dict get $means $corner]}]
  }
  return $offsets
}
for {set round 1} {$round <= 4} {incr round} {
  set means [corner_means]
  set arrivals [tap_arrivals]
  set worst 0.0
  set moved 0
  foreach entry $macro_gates {
    lassign $entry inst gate buffer pin_x pin_y
    set offsets [macro_offsets $inst $means]
    set miss 0.0
    foreach corner $corners {
      set miss [expr {max($miss, abs([dict get $offsets $corner]))}]
    }
    set worst [expr {max($worst, $miss)}]
    if {$miss <= $::env(CTS_MAX_SKEW) / 4.0} continue
    lassign [$gate getLocation] gate_x gate_y
    set input [$gate findITerm CLK]
    set current [[$input getNet] getName]
    lassign [best_tap $arrivals $gate_x $gate_y [macro_delays $gate $inst] $means] tap cost
    set net [[$tap findITerm Y] getNet]
    if {[$net getName] ne $current && $cost < $miss - 1.0} {
      $input disconnect
      $input connect $net
      incr moved
    }
  }
  puts [format "cts: round %d, macro clocks within %.1f ps of the registers' mean at ss and ff, %d moved" \
    $round $worst $moved]
  if {$moved == 0} break
  estimate_parasitics -placement
}
report_clock_skew -digits 1 > $reports/cts_skew_before.txt
puts "cts: before repair, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# See that each macro clock arrives within the skew bound of the registers' mean arrival, and record each
# macro's gate, its depth below the root and the delay of gate and buffer
set record [open $reports/cts_macro_clocks.txt w]
puts $record "corner macro gate tap depth gate_and_buffer_ps offset_ps"
set worst 0.0
set missed {}
set means [corner_means]
foreach corner $corners {
  foreach entry $macro_gates {
    lassign $entry inst gate buffer
    set tap_net [[$gate findITerm CLK] getNet]
    set tap ""
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
    }
    set depth [expr {$tap eq "" ? 0 : $depth_of($tap)}]
    set delay [dict get [macro_delays $gate $inst] $corner]
    set offset [dict get [macro_offsets $inst $means] $corner]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $::env(CTS_MAX_SKEW)} { lappend missed [format "%s (%s, %+.1f ps)" [$inst getName] $corner $offset] }
    puts $record [format "%s %s %s %s %d %.1f %.1f" $corner [$inst getName] [$gate getName] [$tap getName] $depth $delay $offset]
  }
  puts [format "cts: %s mean register clock arrival %.1f ps" $corner [dict get $means $corner]]
}
close $record
set depths {}
foreach entry $macro_gates {
  set tap_net [[[lindex $entry 1] findITerm CLK] getNet]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend depths $depth_of([$iterm getInst]) }
  }
}
set depths [lsort -integer $depths]
puts [format "cts: %d macro clock gates behind %d to %d buffers, macro clocks within %.1f ps of the registers' mean" \
  [llength $macro_gates] [lindex $depths 0] [lindex $depths end] $worst]
if {[llength $missed]} { error "cts: macro clocks off the register tree by more than $::env(CTS_MAX_SKEW) ps: [join $missed {, }]" }

# Repair setup with a margin, then hold at both corners with a margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize
detailed_placement
check_placement

# See that scan_en reaches every SE pin through a buffer tree
set pending [list [$block findNet scan_en]]
set reached 0
set widest 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![string match spare_* [$inst getName]]} { incr enables }
}
puts "cts: scan_en reaches $reached of $enables SE pins, widest net $widest loads"
if {$reached != $enables || $widest > $::env(SCAN_ENABLE_FANOUT)} { error "cts: scan_en has no full buffer tree" }

# Report slack by corner
estimate_parasitics -placement
source flow/report.tcl
report_stage cts

write_db $results/7_cts.odb
write_def $results/7_cts.def
