# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the group's cells and its width
set spare_kinds {}
set group_width 0
foreach {kind name count} $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  if {[string match *_ASAP7_75t_SL $name]} { error "spares: $name is SLVT" }
  lappend spare_kinds $kind $master $count
  incr group_width [expr {$count * [$master getWidth]}]
}
foreach kind {tiehi tielo} {
  if {[lsearch -exact $::env(SPARE_CELLS) $kind] < 0} { error "spares: the group has no $kind cell" }
}

# Collect the keep-outs: every macro grown by its halo, and every placement blockage
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Overlap of a box with any of a list of boxes
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}

# Index the row segments and the fixed cells in them (taps and end caps) by the row's lower edge
set segments {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Lay the grid over the core, centred, with as many points each way as the pitch fits best
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set grid_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set grid_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# Offsets from a grid point to try, nearest first, up to SPARE_SHIFT off it
set reach [expr {$::env(SPARE_SHIFT) * $dbu}]
set offsets {}
set reach_rows [expr {int($reach / $row_height)}]
set reach_sites [expr {int($reach / $site_width)}]
for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
  for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
    set distance [expr {hypot($dx * $site_width, $dy * $row_height)}]
    if {$distance <= $reach} { lappend offsets [list $distance $dx $dy] }
  }
}
set offsets [lsort -real -index 0 $offsets]

# Place a group at every grid point whose span is clear of the keep-outs. Inputs of the NAND and AOI are tied
# high and all others low, so that an ECO that takes one input leaves the rest at their non-controlling value.
set groups 0
set dropped 0
set cells 0
set farthest 0.0
set record [open $reports/spares.txt w]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {$grid_x + $column * $pitch}]
    set centre_y [expr {$grid_y + $row * $pitch}]
    set span [list [expr {$centre_x - $group_width / 2}] [expr {$centre_y - $row_height / 2}] \
                   [expr {$centre_x + $group_width / 2}] [expr {$centre_y + $row_height / 2}]]
    if {[overlaps $span $keepouts] || [lindex $span 0] < [$core xMin] || [lindex $span 2] > [$core xMax]} {
      incr dropped
      continue
    }

    # Find the nearest free stretch of a row for the group
    set base_y [expr {[$core yMin] + ($centre_y - [$core yMin]) / $row_height * $row_height}]
    set left [expr {$centre_x - $group_width / 2}]
    set found ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      set y [expr {$base_y + $dy * $row_height}]
      if {![dict exists $segments $y]} continue
      foreach segment [dict get $segments $y] {
        lassign $segment low high orient
        set x [expr {$low + round(double($left - $low) / $site_width) * $site_width + $dx * $site_width}]
        if {$x < $low || $x + $group_width > $high} continue
        set box [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]
        if {[overlaps $box $keepouts]} continue
        set clear 1
        if {[dict exists $taken $y]} {
          foreach used [dict get $taken $y] {
            if {$x < [lindex $used 1] && $x + $group_width > [lindex $used 0]} { set clear 0 }
          }
        }
        if {$clear} {
          set found [list $x $y $orient]
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { error "spares: no room for group $column $row within $::env(SPARE_SHIFT) um of its grid point" }
    lassign $found x y orient
    dict lappend taken $y [list $x [expr {$x + $group_width}]]
    set distance [expr {hypot($x + $group_width / 2.0 - $centre_x, $y + $row_height / 2.0 - $centre_y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]

    # Make the tie nets and cells
    set prefix spare_${column}_${row}
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set held [list $high $low]
    foreach {kind master count} $spare_kinds {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind$n]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $high }
          if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $low }
          if {[$mterm getIoType] eq "INPUT"} { $iterm connect [expr {$kind in {nand aoi} ? $high : $low}] }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$kind ne "flop"} { lappend held $inst }
        incr x [$master getWidth]
        incr cells
      }
    }

    # Hold the tie nets against buffering and every gate but the flop, which the tree builder refuses to meet
    # as dont_touch. A held net takes no new pin, so this comes last.
    foreach object $held { $object setDoNotTouch 1 }
    puts $record [format "%s %.3f %.3f" $prefix [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    incr groups
  }
}
close $record

set area [expr {double($group_width) * $row_height / $dbu / $dbu}]
puts [format "spares: grid of %d x %d at %.1f um, %d points dropped in keep-outs" $columns $rows $::env(SPARE_PITCH) $dropped]
puts [format "spares: %d groups of %.3f um2, %d cells, %.1f um2, each within %.2f um of its grid point" \
  $groups $area $cells [expr {$groups * $area}] $farthest]
