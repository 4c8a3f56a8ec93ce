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

# Take the macros' clock pins off clk. The tree builder would give them a tree of their own, clocked well
# before the registers, so they are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} { error "cts: [$inst getName] is not clocked by clk" }
  $iterm disconnect
  lappend macro_clocks $iterm
}
puts "cts: [llength $macro_clocks] macro clock pins taken off clk"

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

# Walk the ungated part of the clk tree, from the port to the clock gates, registers and macros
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
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[string match ICG* $master]} {
      lappend gate_depths $depth
    }
  }
}
set gate_depths [lsort -integer $gate_depths]
puts "cts: clk tree has [llength $buffers] ungated buffers, [llength $gate_depths] clock gates behind\
  [lindex $gate_depths 0] to [lindex $gate_depths end] buffers"

# Hang each macro on the ungated tree by a buffer of its own beside its clock pin. The buffer is fed from the tree
# net whose arrival comes closest to the registers' mean arrival at SS less one buffer delay, with 0.3 ps charged
# for each um of distance. The wire to the macro and the extra load make that guess late, so a macro that misses
# by over half the bound is moved to the net that makes up what it missed, where that gains, in up to four rounds.
set mean [mean_clock_arrival clk ss]
set delays {}
set taps {}
foreach inst $buffers {
  set name [$inst getName]
  set input [rise_arrival $name/A ss]
  lappend delays [expr {[rise_arrival $name/Y ss] - $input}]
  lappend taps [list $inst [$inst getLocation]]
}
set delays [lsort -real $delays]
set buffer_delay [lindex $delays [expr {[llength $delays] / 2}]]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
proc nearest_tap {pin_x pin_y target} {
  set best ""
  set best_cost 1e9
  foreach tap $::taps {
    lassign $tap inst location
    lassign $location x y
    set arrival [rise_arrival [$inst getName]/Y ss]
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $inst $arrival]
    }
  }
  return $best
}
set count 0
set hung {}
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_tap $pin_x $pin_y [expr {$mean - $buffer_delay}]] tap arrival
  set buffer [odb::dbInst_create $block [$tap getMaster] "clkmacro_buffer_$count"]
  set leaf [odb::dbNet_create $block "clkmacro_net_$count"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  set inward [expr {$pin_x < $centre_x ? 1 : -1}]
  set buffer_x [expr {$pin_x + $inward * int(3.0 * $dbu) - ($inward < 0 ? [[$buffer getMaster] getWidth] : 0)}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend hung [list $iterm $buffer $pin_x $pin_y $arrival]
  incr count
}
global_connect
detailed_placement
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set mean [mean_clock_arrival clk ss]
  set worst 0.0
  set moved 0
  set again {}
  foreach entry $hung {
    lassign $entry iterm buffer pin_x pin_y arrival
    set offset [expr {[rise_arrival [[$iterm getInst] getName]/clk ss] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $::env(CTS_MAX_SKEW) / 2.0} {
      lassign [nearest_tap $pin_x $pin_y [expr {$arrival - $offset}]] tap tap_arrival
      set input [$buffer findITerm A]
      set net [[$tap findITerm Y] getNet]
      if {[$input getNet] ne $net && abs($offset + $tap_arrival - $arrival) < abs($offset) - 1.0} {
        $input disconnect
        $input connect $net
        set arrival $tap_arrival
        incr moved
      }
    }
    lappend again [list $iterm $buffer $pin_x $pin_y $arrival]
  }
  set hung $again
  puts [format "cts: round %d, macro clocks within %.1f ps of the registers' mean at ss, %d moved" $round $worst $moved]
  if {$moved == 0} break
  estimate_parasitics -placement
}
puts [format "cts: %d macros hung on the clk tree, buffer delay %.1f ps, registers' mean arrival %.1f ps at ss" \
  $count $buffer_delay $mean]
report_clock_skew -digits 1 > $reports/cts_skew_before.txt
puts "cts: before repair, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# See that each macro clock arrives within the skew bound of the registers' mean arrival
set record [open $reports/cts_macro_clocks.txt w]
set worst 0.0
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  foreach iterm $macro_clocks {
    set pin "[[$iterm getInst] getName]/clk"
    set offset [expr {[rise_arrival $pin $corner] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    puts $record [format "%s %s %.1f" $corner $pin $offset]
  }
  puts [format "cts: %s mean register clock arrival %.1f ps" $corner $mean]
}
close $record
puts [format "cts: macro clocks within %.1f ps of the registers' mean" $worst]
if {$worst > $::env(CTS_MAX_SKEW)} { error "cts: a macro clock lies off the register tree" }

# Repair setup, then hold at both corners with a margin
repair_timing -setup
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
  if {[$inst findITerm SE] ne "NULL"} { incr enables }
}
puts "cts: scan_en reaches $reached of $enables SE pins, widest net $widest loads"
if {$reached != $enables || $widest > $::env(SCAN_ENABLE_FANOUT)} { error "cts: scan_en has no full buffer tree" }

# Report slack by corner
estimate_parasitics -placement
source flow/report.tcl
report_stage cts

write_db $results/7_cts.odb
write_def $results/7_cts.def
