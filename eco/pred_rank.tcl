# Predicate rank ECO on the routed block

source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/hylia_drn_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
read_spef -corner ss $::env(ECO_START_SPEF_SS)
read_spef -corner ff $::env(ECO_START_SPEF_FF)
source flow/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_rank_
set record [open $reports/eco_rank.txt w]

# Note the slack of the start database
set before {}
foreach corner {ss ff} {
  lappend before [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
}
puts $record [format "before ss_setup_ps %.1f ss_hold_ps %.1f ff_setup_ps %.1f ff_hold_ps %.1f" {*}$before]
puts [format "eco_rank: start, setup %.1f ps SS, hold %.1f ps FF" [lindex $before 0] [lindex $before 3]]

# Route globally in memory, so that only the nets that the ECO touches are routed again
global_route -start_incremental

# Note every start cell and its size
set start_insts {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set start_places [$inst getName] [$inst getLocation] }
}

# Find the flops at the cut: the rank register and the predicate banks' free vectors
set rank_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_rename_core\.u_prep\.pred_rank_q\[(\d+)\]} $name -> bit]} {
    dict set rank_flops $bit $inst
  } elseif {[regexp {^u_rename_core\.g_pred_bank\[(\d+)\]\.u_bank\.free_q\[(\d+)\]} $name -> bank tag]} {
    dict set free_flops [expr {$bank * 32 + $tag}] $inst
  }
}
if {[dict size $rank_flops] != 4 || [dict size $free_flops] != 128} {
  error "eco_rank: found [dict size $rank_flops] rank flops and [dict size $free_flops] free-vector flops, not 4 and 128"
}

# Return the net on a pin of an instance
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_rank: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Swap the free-vector and rank flops to SLVT of the same footprint: the new logic runs from the first, clocked
# late, to the second across the block, and their clock-to-output and setup are the part of the path that the
# logic cannot shorten
set swapped 0
foreach flop [concat [dict values $free_flops] [dict values $rank_flops]] {
  set name [[$flop getMaster] getName]
  set fast [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL}]
  if {$fast eq $name} continue
  if {![$flop swapMaster [[ord::get_db] findMaster $fast]]} { error "eco_rank: [$flop getName] cannot take $fast" }
  incr swapped
}
puts "eco_rank: $swapped flops swapped to SLVT"

# Return the instance and pin that drive a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return {}
}

# Take the load condition from the enable of the clock gate of RN's group register, which is rd_advance
set gate [$block findInst u_rename_core.u_rename.u_gate.u_icg]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "eco_rank: the clock gate of RN's group register is missing"
}
set load_net [pin_net $gate ENA]

# Walk back through buffers to the root of the load condition, then take the copy in its buffer tree whose
# driver stands nearest the rank register, since the gate's own copy lies far from it
proc driver_point {net} {
  set driver [net_driver $net]
  set box [[lindex $driver 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
while {1} {
  set driver [net_driver $load_net]
  if {$driver eq {} || ![string match BUF* [[[lindex $driver 0] getMaster] getName]]} break
  set load_net [pin_net [lindex $driver 0] A]
}
set rank_x 0.0
set rank_y 0.0
foreach bit [dict keys $rank_flops] {
  set box [[dict get $rank_flops $bit] getBBox]
  set rank_x [expr {$rank_x + ([$box xMin] + [$box xMax]) / 8.0}]
  set rank_y [expr {$rank_y + ([$box yMin] + [$box yMax]) / 8.0}]
}
set copies [list $load_net]
set best_distance inf
for {set index 0} {$index < [llength $copies]} {incr index} {
  set net [lindex $copies $index]
  lassign [driver_point $net] x y
  set distance [expr {abs($x - $rank_x) + abs($y - $rank_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set load_net $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend copies [pin_net $inst Y]
  }
}
puts [format "eco_rank: load condition taken from %s, %.1f um from the rank register" [$load_net getName] \
  [expr {$best_distance / $dbu}]]

# Take the reset from the reset tree net nearest the rank register: walk back from the register's D pins and
# keep the first net whose buffers lead to the core reset synchronizer, whose inverted output is the reset
set reset_flop [$block findInst {u_reset_core.second_q$_DFF_P_}]
if {$reset_flop eq "NULL"} { error "eco_rank: the core reset synchronizer is missing" }
set reset_root [pin_net $reset_flop QN]
proc reset_tree {net root} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $root} { return 1 }
    set driver [net_driver $net]
    if {$driver eq {} || ![string match BUF* [[[lindex $driver 0] getMaster] getName]]} { return 0 }
    set net [pin_net [lindex $driver 0] A]
  }
  return 0
}

# Collect the old next-state cone of the rank register, back to flops, gates, macros and ports
set old_nets {}
foreach bit {0 1 2 3} {
  lappend old_nets [pin_net [dict get $rank_flops $bit] D]
}
set cone {}
set reset_net ""
set frontier $old_nets
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$reset_net eq "" && [reset_tree $net $reset_root]} { set reset_net $net }
    set driver [net_driver $net]
    if {$driver eq {}} continue
    set inst [lindex $driver 0]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set frontier $next
}
if {$reset_net eq ""} { set reset_net $reset_root }
puts "eco_rank: cut at load [$load_net getName], reset [$reset_net getName], old cone of [dict size $cone] cells"
puts $record "cut load [$load_net getName] reset [$reset_net getName]"

# Read the new logic's netlist: its cells, and the port bit or net on each pin
set netlist [open $::env(ECO_LOGIC)]
set text [read $netlist]
close $netlist
regsub -all {/\*.*?\*/} $text "" text
set cells {}
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {![regexp {^(\S+) (\S+) \((.*)\)$} $statement -> master name pins]} continue
  if {$master in {module input output wire assign}} continue
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cells [list $master $name $connections]
}
if {[regexp {\massign\M} $text] || [regexp {1'b[01]} $text]} {
  error "eco_rank: the new logic's netlist has assignments or constants, which this script does not join"
}
puts "eco_rank: [llength $cells] cells in the new logic"

# Return the true free bit of a flop, from an inverter of its own beside it that keeps the new loads off the
# flop's output, which feeds the bank's pick logic
proc free_tap {bit} {
  global block prefix free_flops new_nets taps
  set name ${prefix}free_$bit
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_TAP_INVERTER)] ${name}_inverter]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set new_nets $name $net
  [$tap findITerm A] connect [pin_net [dict get $free_flops $bit] QN]
  [$tap findITerm Y] connect $net
  lappend taps $tap
  return $net
}
set taps {}

# Return the start database's net for a port bit of the new logic, or a new net of its own
proc logic_net {name} {
  global block prefix free_flops old_nets load_net reset_net new_nets
  if {[regexp {^free\[(\d+)\]$} $name -> bit]} { return [free_tap $bit] }
  if {[regexp {^held_next\[(\d+)\]$} $name -> bit]} { return [lindex $old_nets $bit] }
  if {$name eq "load"} { return $load_net }
  if {$name eq "reset"} { return $reset_net }
  set local $prefix[string map {\\ "" [ _ ] "" . _} $name]
  set net [$block findNet $local]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $local]
    $net setSigType SIGNAL
    dict set new_nets $local $net
  }
  return $net
}

# Cut the rank register's D pins from the old logic, and join them to the new logic's outputs
set new_nets {}
foreach bit {0 1 2 3} {
  set iterm [[dict get $rank_flops $bit] findITerm D]
  $iterm disconnect
  $iterm connect [logic_net "rank_next\[$bit\]"]
}

# Insert the new cells, every one named with the ECO's prefix
set new_insts {}
set db [ord::get_db]
foreach cell $cells {
  lassign $cell master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_rank: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $prefix[string map {\\ "" [ _ ] "" . _} $name]]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_rank: $master_name has no pin $pin" }
    $iterm connect [logic_net $net_name]
  }
  lappend new_insts $inst
}

foreach tap $taps { lappend new_insts $tap }

# Remove the old cells that now feed nothing, over and over until none is left
set removed {}
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $cone] {
    set inst [dict get $cone $name]
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    dict unset cone $name
    set again 1
  }
}
puts "eco_rank: [llength $new_insts] cells added, [llength $removed] old cells removed"
foreach line $removed { puts $record "removed $line" }

# Group the new cells: a bank's popcount reads that bank's free vector alone, and every other cell selects
proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_set {}
foreach inst $new_insts { dict set new_set [$inst getName] 1 }
set free_bank {}
foreach bit [dict keys $free_flops] {
  dict set free_bank [[pin_net [dict get $free_flops $bit] QN] getName] [expr {$bit / 32}]
}
set group {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_insts {
    set banks {}
    set other 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {[dict exists $free_bank [$net getName]]} {
        dict set banks [dict get $free_bank [$net getName]] 1
        continue
      }
      set driver [net_driver $net]
      if {$driver ne {} && [dict exists $new_set [[lindex $driver 0] getName]]} {
        set source [[lindex $driver 0] getName]
        if {![dict exists $group $source]} continue
        if {[dict get $group $source] eq "select"} { set other 1 } else { dict set banks [dict get $group $source] 1 }
      } else {
        set other 1
      }
    }
    set value [expr {!$other && [dict size $banks] == 1 ? [lindex [dict keys $banks] 0] : "select"}]
    if {![dict exists $group [$inst getName]] || [dict get $group [$inst getName]] ne $value} {
      dict set group [$inst getName] $value
      set changed 1
    }
  }
}

# Move each inverter or buffer of a bank's group whose loads all select into the selection, so that it stands
# with its loads and not with the popcount
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict get $group $name] eq "select" || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
    set selects 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach other [[$iterm getNet] getITerms] {
        set other_name [[$other getInst] getName]
        if {$other eq $iterm} continue
        if {![dict exists $group $other_name] || [dict get $group $other_name] ne "select"} { set selects 0 }
      }
    }
    if {$selects} {
      dict set group $name select
      set changed 1
    }
  }
}

# Anchor each bank's popcount at the bank's flops and the selection at the rank register
set anchor [dict create select [list $rank_x $rank_y]]
for {set bank 0} {$bank < 4} {incr bank} {
  set x 0.0
  set y 0.0
  for {set tag 0} {$tag < 32} {incr tag} {
    lassign [point_of [dict get $free_flops [expr {$bank * 32 + $tag}]]] px py
    set x [expr {$x + $px / 32.0}]
    set y [expr {$y + $py / 32.0}]
  }
  dict set anchor $bank [list $x $y]
}

# Split the selection: the cells behind the held next state, the load or the reset form the final stage at the
# rank register, and the comparisons of the counts stand between the banks and the register by the setting
set final {}
foreach net [concat $old_nets [list $load_net $reset_net]] { dict set final [$net getName] 1 }
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict get $group $name] ne "select"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $final [[$iterm getNet] getName]]} continue
      dict set group $name final
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { dict set final [[$out getNet] getName] 1 }
      }
      set changed 1
      break
    }
  }
}
set banks_x 0.0
set banks_y 0.0
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [dict get $anchor $bank] x y
  set banks_x [expr {$banks_x + $x / 4.0}]
  set banks_y [expr {$banks_y + $y / 4.0}]
}
set share $::env(ECO_SELECT_SHARE)
dict set anchor final [list $rank_x $rank_y]
dict set anchor select [list [expr {$banks_x + $share * ($rank_x - $banks_x)}] [expr {$banks_y + $share * ($rank_y - $banks_y)}]]

# Drive the new cells' share of the load condition by a buffer at its driver, far from the rank register, so
# that the clock gate's enable keeps its own load
set load_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_BUFFER)] ${prefix}load_buffer]
set load_copy [odb::dbNet_create $block ${prefix}load]
$load_copy setSigType SIGNAL
dict set new_nets ${prefix}load $load_copy
foreach iterm [$load_net getITerms] {
  if {![dict exists $new_set [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $load_copy
}
[$load_buffer findITerm A] connect $load_net
[$load_buffer findITerm Y] connect $load_copy
dict set new_set ${prefix}load_buffer 1
dict set group ${prefix}load_buffer load
dict set anchor load [driver_point $load_net]
lappend new_insts $load_buffer

# Place every cell at the mean of its group's anchor, its fixed neighbours and its own group's cells, a number
# of times, so that each group stays together and only the group's results cross the block
set point {}
set pulls {}
foreach inst $new_insts {
  set name [$inst getName]
  set fixed {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      # An input is pulled by its driver alone, not by the other loads of a shared net, and the reset and the
      # buffered load condition pull no cell towards their far drivers
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {$net eq $reset_net || $net eq $load_copy} continue
      if {![dict exists $new_set [$other_inst getName]]} {
        for {set copy 0} {$copy < $::env(ECO_FIXED_PULL)} {incr copy} { lappend fixed [point_of $other_inst] }
      } elseif {[dict get $group [$other_inst getName]] eq [dict get $group $name]} {
        lappend neighbours [$other_inst getName]
      }
    }
  }
  dict set pulls $name [list $fixed $neighbours]
  dict set point $name [dict get $anchor [dict get $group $name]]
}
for {set round 0} {$round < 60} {incr round} {
  set next {}
  foreach inst $new_insts {
    set name [$inst getName]
    lassign [dict get $pulls $name] fixed neighbours
    lassign [dict get $anchor [dict get $group $name]] anchor_x anchor_y
    set x [expr {$anchor_x * $::env(ECO_ANCHOR_PULL)}]
    set y [expr {$anchor_y * $::env(ECO_ANCHOR_PULL)}]
    set count $::env(ECO_ANCHOR_PULL)
    foreach item $fixed {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
      incr count
    }
    foreach other $neighbours {
      lassign [dict get $point $other] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    dict set next $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set point $next
}
set sizes {}
foreach name [dict keys $group] { dict incr sizes [dict get $group $name] }
puts "eco_rank: groups [join [lmap {key value} $sizes {format "%s %d" $key $value}] {, }]"

# Drive each new net that crosses from one group to a far one by a buffer beside its driver
set reach [expr {$::env(ECO_BUFFER_DISTANCE) * $dbu}]
set buffer_master [$db findMaster $::env(ECO_BUFFER)]
set buffers 0
foreach inst $new_insts {
  if {$inst eq $load_buffer} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    lassign [dict get $point [$inst getName]] x y
    set far 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $point [$other_inst getName]]} {
        lassign [dict get $point [$other_inst getName]] px py
      } else {
        lassign [point_of $other_inst] px py
      }
      if {abs($px - $x) + abs($py - $y) > $reach} { set far 1 }
    }
    if {!$far} continue
    set name ${prefix}buffer_$buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set driven [odb::dbNet_create $block ${name}_out]
    $driven setSigType SIGNAL
    dict set new_nets ${name}_out $driven
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      $other disconnect
      $other connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    dict set new_set $name 1
    dict set group $name [dict get $group [$inst getName]]
    dict set point $name [list $x $y]
    lappend new_insts $buffer
    incr buffers
  }
}
puts "eco_rank: $buffers buffers on nets that leave their group"

# Take out the fill nearest each group until the room is a few times the group's cell area, keeping each
# filler's name, cell and place to put it back
set group_area {}
set group_x {}
set group_y {}
set group_count {}
foreach key [dict keys $anchor] {
  dict set group_area $key 0.0
  dict set group_x $key 0.0
  dict set group_y $key 0.0
  dict set group_count $key 0
}
foreach inst $new_insts {
  set name [$inst getName]
  set key [dict get $group $name]
  set master [$inst getMaster]
  lassign [dict get $point $name] x y
  dict set group_area $key [expr {[dict get $group_area $key] + double([$master getWidth]) * [$master getHeight]}]
  dict set group_x $key [expr {[dict get $group_x $key] + $x}]
  dict set group_y $key [expr {[dict get $group_y $key] + $y}]
  dict incr group_count $key
}
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict set fill [$inst getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set taken {}
set span [expr {40 * $dbu}]
foreach key [dict keys $group_area] {
  set x [expr {[dict get $group_x $key] / [dict get $group_count $key]}]
  set y [expr {[dict get $group_y $key] / [dict get $group_count $key]}]
  set near {}
  dict for {name item} $fill {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $span} { lappend near [list $distance $name] }
  }
  set room 0.0
  set goal [expr {$::env(ECO_FILL_ROOM) * [dict get $group_area $key]}]
  foreach item [lsort -real -index 0 $near] {
    if {$room >= $goal} break
    set name [lindex $item 1]
    set filler [lindex [dict get $fill $name] 0]
    set box [$filler getBBox]
    set room [expr {$room + double([$box getDX]) * [$box getDY]}]
    lappend taken [list $name [[$filler getMaster] getName] [$filler getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $filler
    dict unset fill $name
  }
}
puts "eco_rank: [llength $taken] fill cells taken out"

# Place the new cells in the free sites, every start cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
foreach inst $new_insts {
  lassign [dict get $point [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set moved_most 0.0
foreach inst $new_insts {
  lassign [dict get $point [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  if {$moved > $moved_most} { set moved_most $moved }
}
puts [format "eco_rank: new cells placed, at most %.1f um from their places" $moved_most]

# Put the fill back where no new cell landed, and fill the gaps that are left
set occupied {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach item $taken {
  lassign $item name master_name orient fx0 fy0 fx1 fy1
  set clear 1
  foreach box $occupied {
    lassign $box x0 y0 x1 y1
    if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} { set clear 0 ; break }
  }
  if {!$clear} continue
  set filler [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $filler setOrient $orient
  $filler setLocation $fx0 $fy0
  $filler setPlacementStatus PLACED
  incr restored
}
set fill_before [llength [$block getInsts]]
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
set fill_new [expr {[llength [$block getInsts]] - $fill_before}]
puts "eco_rank: $restored fill cells put back, $fill_new new ones in the gaps"
puts $record "fill taken [llength $taken] restored $restored new $fill_new"
check_placement

# Join the supply pins of the new cells and the fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Repair setup and hold on the touched nets alone, with every other cell and net held by dont_touch, then
# legalize what changed with every start cell held, and take the wires off the touched nets
set cut_nets [list $load_net $reset_net]
foreach bit {0 1 2 3} { lappend cut_nets [pin_net [dict get $rank_flops $bit] QN] }
foreach bit [dict keys $free_flops] { lappend cut_nets [pin_net [dict get $free_flops $bit] QN] }
proc repair_round {stage design options} {
  global block start_insts cut_nets record
  set touched {}
  foreach net $cut_nets { dict set touched [$net getName] 1 }
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  # Hold every start cell against the repair, by dont_touch for its size and by its placement status for its place
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  if {$design} { repair_design }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again {*}$options
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again {*}$options
  foreach inst $held_insts { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
  global_connect

  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  puts [format "eco_rank: %s repair done, worst setup %.1f ps SS, hold %.1f ps FF, %d nets to route" $stage \
    [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] $count]
  return $count
}

# Repair on placement estimates, then again on the global routes. Every cell keeps its threshold voltage, because
# the repair on placement estimates gave SLVT cells of the new logic away that the global routes then missed.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD) -keep_sizing_vt 1
estimate_parasitics -placement
puts [format "eco_rank: placed, worst setup %.1f ps SS, hold %.1f ps FF, with placement estimates" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
report_checks -path_delay max -corner ss -through [get_pins ${prefix}*/*] -digits 1 -fields {fanout cap slew} \
  > $reports/eco_rank_placed_setup.txt
repair_round placed 1 {}
global_route -end_incremental -congestion_report_file $reports/eco_rank_congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "eco_rank: global, worst setup %.1f ps SS, hold %.1f ps FF" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
report_checks -path_delay max -corner ss -through [get_pins ${prefix}*/*] -digits 1 -fields {fanout cap slew} \
  > $reports/eco_rank_global_setup.txt
set rerouted [repair_round global 1 {}]
global_route -end_incremental -congestion_report_file $reports/eco_rank_congestion.rpt
estimate_parasitics -global_routing
puts [format "eco_rank: global after repair, worst setup %.1f ps SS, hold %.1f ps FF" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
repair_antennas -jumper_only
set antennas [check_antennas -report_file $reports/eco_rank_antenna_global.rpt]
if {$antennas > 0} { error "eco_rank: $antennas antenna violations on the global routes" }

# Route the changed nets in detail, and stop on any violation that the router or the antenna check leaves
proc route_detail {stage} {
  global reports results
  file delete -force $reports/eco_rank_drc.rpt
  detailed_route -output_drc $reports/eco_rank_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed $::env(ROUTE_SEED) -verbose 1
  if {![file exists $reports/eco_rank_drc.rpt]} { error "eco_rank: the router wrote no violation report" }
  set markers 0
  set report [open $reports/eco_rank_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $report
  set antennas [check_antennas -report_file $reports/eco_rank_antenna.rpt]
  puts "eco_rank: $stage, $markers router violations, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    write_db $results/10_final_failed.odb
    error "eco_rank: $markers router violations and $antennas antenna violations left"
  }
}
route_detail routed

# Mend what the detailed routes cost, on the extracted parasitics, by size swaps that keep every footprint, and
# route the changed nets again, for a few rounds or until the setup slack is in hand. Each round's routes come
# out a few ps apart, so the rounds gain more than the repair alone.
for {set round 1} {$round <= $::env(ECO_ROUTED_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/10_routed.spef
  read_spef -corner ss $results/10_routed.spef
  read_spef -corner ff $results/10_routed.spef
  set setup [sta::worst_slack -corner ss -max]
  puts [format "eco_rank: routed round %d, worst setup %.1f ps SS, hold %.1f ps FF" $round $setup \
    [sta::worst_slack -corner ff -min]]
  if {$setup >= $::env(ECO_ROUTED_TARGET)} break
  global_route -start_incremental
  incr rerouted [repair_round "extracted $round" 0 {-match_cell_footprint -skip_buffering}]
  global_route -end_incremental -congestion_report_file $reports/eco_rank_congestion.rpt
  route_detail "rerouted $round"
}
puts $record "nets_rerouted $rerouted"

# Swap the drivers of the old next-state nets to SLVT of the same footprint, once the routes stand: the rotation
# now passes the new choice and its selection before it reaches the register, and these cells, the last of the
# old logic on that path, drive nets that the ECO cuts. A swap of flavour keeps every pin, so the routes stand.
# Made before the routes, the same swaps sent the repair another way, which ended 23 ps worse.
set swapped 0
foreach net $old_nets {
  set driver [net_driver $net]
  if {$driver eq {}} { error "eco_rank: nothing drives [$net getName]" }
  set inst [lindex $driver 0]
  set name [[$inst getMaster] getName]
  set fast [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL}]
  if {$fast eq $name} continue
  if {![$inst swapMaster [[ord::get_db] findMaster $fast]]} { error "eco_rank: [$inst getName] cannot take $fast" }
  incr swapped
}
puts "eco_rank: $swapped drivers of the old next-state nets swapped to SLVT"

# Fill the gaps that the repairs left, since a gap in a row parts the n-well from its taps
set count [llength [$block getInsts]]
filler_placement -prefix ${prefix}GAP_ $::env(FILL_CELLS)
set count [expr {[llength [$block getInsts]] - $count}]
puts "eco_rank: $count fill cells in the gaps that the repairs left"
puts $record "fill gaps $count"
check_placement
global_connect
write_db $results/10_final.odb
write_def $results/10_final.def

# Extract and report timing at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_final.spef
read_spef -corner ss $results/10_final.spef
read_spef -corner ff $results/10_final.spef
report_stage eco_rank
set after {}
foreach corner {ss ff} {
  lappend after [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
}
puts $record [format "after ss_setup_ps %.1f ss_hold_ps %.1f ff_setup_ps %.1f ff_hold_ps %.1f" {*}$after]
report_checks -path_delay max -corner ss -through [get_pins ${prefix}*/*] -digits 1 -fields {fanout cap slew} \
  > $reports/eco_rank_cells_setup.txt
report_checks -path_delay min -corner ff -through [get_pins ${prefix}*/*] -digits 1 -fields {fanout cap slew} \
  > $reports/eco_rank_cells_hold.txt
puts [format "eco_rank: routed, setup %.1f ps SS, hold %.1f ps FF" [lindex $after 0] [lindex $after 3]]
set added 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_insts $name]} {
    incr added
  } elseif {[dict get $start_insts $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set gone 0
foreach name [dict keys $start_insts] { if {![dict exists $present $name]} { incr gone } }

# Stop if any start cell but fill has moved
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved
    puts "eco_rank: start cell $name moved from $place to [$inst getLocation]"
  }
}
puts $record "cells moved $moved"
if {$moved > 0} { error "eco_rank: $moved start cells moved" }
puts $record "cells added $added removed $gone resized $resized, fill included"
puts "eco_rank: cells added $added, removed $gone, resized $resized, fill included"
close $record

# Write the feed points under the bumps, as the final stage does
source flow/bumps.tcl
