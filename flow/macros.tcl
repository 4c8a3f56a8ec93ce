# Macro columns

source flow/kit.tcl
read_db $results/1_floorplan.odb

# Find the macros by master and sort them by instance path into checkpoint and log macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checkpoints {}
set logs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set name [$inst getName]
  if {[string match $::env(CKPT_MACROS) $name]} {
    lappend checkpoints $name
  } elseif {[string match $::env(LOG_MACROS) $name]} {
    lappend logs $name
  } else {
    error "macros: $name is neither a checkpoint nor a log macro"
  }
}
set checkpoints [lsort -dictionary $checkpoints]
set logs [lsort -dictionary $logs]
set lanes [llength $logs]
puts "macros: [llength $checkpoints] checkpoint and $lanes log macros"
if {[llength $checkpoints] != $::env(CKPT_MACRO_COUNT)} {
  error "macros: expected $::env(CKPT_MACRO_COUNT) checkpoint macros"
}

# Split each kind in half, log lanes of the lower half to the west, which takes the odd lane of an odd width
set half [expr {$::env(CKPT_MACRO_COUNT) / 2}]
set west_lanes [expr {($lanes + 1) / 2}]
set west [concat [lrange $logs 0 [expr {$west_lanes - 1}]] [lrange $checkpoints 0 [expr {$half - 1}]]]
set east [concat [lrange $logs $west_lanes end] [lrange $checkpoints $half end]]

# Stack each column from the south core edge, log macros lowest, next to the dispatch outputs
set core [$block getCoreArea]
set master [$block findInst [lindex $west 0]]
set master [$master getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set gap $::env(MACRO_GAP)
set column_height [expr {[llength $west] * ($macro_height + $gap) - $gap}]
if {$column_height > $core_top - $core_bottom} {
  error "macros: a column of $column_height um does not fit the core"
}

# Place the west column mirrored (MY) and the east column unturned (R0), so that the pins face the centre. A gap
# of a few M4 tracks between macros leaves the router room at the lowest pin, which sits 0.048 um above the
# macro's edge and broke M4 spacing against the macro below when they abutted.
set east_x [expr {$core_right - $macro_width}]
foreach {column x orient} [list $west $core_left MY $east $east_x R0] {
  set y $core_bottom
  foreach name $column {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus LOCKED
    set y [expr {$y + $macro_height + $gap}]
  }
}
puts [format "macros: columns of %d, %.2f um tall, at x %.3f and %.3f" [llength $west] $column_height $core_left $east_x]

# Keep global placement out of a channel along each pin face, so that the macro pins keep routing room. The
# blockage is soft, so that legalization and repair can still use it.
set channel $::env(MACRO_CHANNEL)
set column_top [expr {$core_bottom + $column_height}]
foreach {left right} [list [expr {$core_left + $macro_width}] [expr {$core_left + $macro_width + $channel}] \
                           [expr {$east_x - $channel}] $east_x] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
                  [expr {round($right * $dbu)}] [expr {round($column_top * $dbu)}]]
  $blockage setSoft
}

# Cut rows around the macros and place taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

write_db $results/2_macros.odb
write_def $results/2_macros.def
