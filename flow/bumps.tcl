# Bump array and feed points

# Place the bumps of each rail on a square grid of one pitch, the VSS grid offset by half a pitch in both
# directions and the whole array centred on the die, so that both rails get the same number of bumps. Each bump
# feeds the M9 straps of its rail under its pad, at points along the pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_SIZE)
set step $::env(BUMP_POINT_STEP)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set layer [[ord::get_db_tech] findLayer M9]
if {[$layer getDirection] ne "VERTICAL"} { error "bumps: M9 straps are expected to run north to south" }

set record [open $reports/power_sources.toml w]
puts $record "# Feed points of each rail under its bumps, written by flow/bumps.tcl for a $pitch um bump pitch and $pad um pads"
puts $record "\[power\]"
set counts {}
foreach {rail shift} [list VDD [expr {-$pitch / 4.0}] VSS [expr {$pitch / 4.0}]] {

  # Collect the rail's M9 straps as x and y ranges
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set straps [lsort -unique -index 0 -real $straps]
  if {![llength $straps]} { error "bumps: $rail has no M9 strap" }

  # Find the bump centres that lie on the die
  set columns {}
  set x [expr {$die_width / 2 + $shift}]
  while {$x - $pitch > 0} { set x [expr {$x - $pitch}] }
  for {} {$x < $die_width} {set x [expr {$x + $pitch}]} { lappend columns $x }
  set rows {}
  set y [expr {$die_height / 2 + $shift}]
  while {$y - $pitch > 0} { set y [expr {$y - $pitch}] }
  for {} {$y < $die_height} {set y [expr {$y + $pitch}]} { lappend rows $y }

  # Feed every strap of the rail under each pad at points along the pad
  set points {}
  set bumps 0
  foreach x $columns {
    foreach y $rows {
      set fed 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set centre [expr {($left + $right) / 2}]
        if {$right < $x - $pad / 2.0 || $left > $x + $pad / 2.0} continue
        if {$top < $y - $pad / 2.0 || $bottom > $y + $pad / 2.0} continue
        set first [expr {max($bottom + $right - $left, $y - $pad / 2.0)}]
        set last [expr {min($top - ($right - $left), $y + $pad / 2.0)}]
        for {set at $first} {$at <= $last + 1e-6} {set at [expr {$at + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $at]
        }
        incr fed
      }
      if {!$fed} { error "bumps: the $rail bump at $x $y lies over no strap of its rail" }
      incr bumps
    }
  }
  puts $record "sources.$rail = \[[join $points {, }]\]"
  dict set counts $rail $bumps
  puts [format "bumps: %s has %d bumps on a %.1f um pitch, fed at %d points on M9" $rail $bumps $pitch [llength $points]]
}
close $record
if {[dict get $counts VDD] != [dict get $counts VSS]} { error "bumps: the rails have different bump counts: $counts" }
