# Fill and final layout

source flow/kit.tcl
read_db $results/9_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
check_placement

# Join every supply pin, fill included, and see that none is left open
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[$iterm getNet] eq "NULL"} { incr open }
  }
}
puts "final: $supplies supply pins, $open open"
if {$open > 0} { error "final: $open supply pins are not connected" }
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/10_final.odb
write_def $results/10_final.def

# Place the feed points of each rail at its bumps. The bumps of each rail stand on a square grid, the VSS grid
# offset by half a pitch, and each bump is moved across the M9 straps onto the nearest strap of its rail, which
# it feeds at points along the width of its pad.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_SIZE)
set step $::env(BUMP_POINT_STEP)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set layer [[ord::get_db_tech] findLayer M9]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set record [open $reports/power_sources.toml w]
puts $record "\[power\]"
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {

  # Collect the centre lines of the rail's M9 straps
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      if {$horizontal} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  if {![llength $centres]} { error "final: $net has no M9 strap" }

  # Put each bump on its nearest strap and feed the strap under the pad
  set points {}
  set bumps 0
  for {set x [expr {fmod($die_width / 2 + $offset, $pitch)}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {fmod($die_height / 2 + $offset, $pitch)}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      set across [expr {$horizontal ? $y : $x}]
      set along [expr {$horizontal ? $x : $y}]
      set length [expr {$horizontal ? $die_width : $die_height}]
      set strap [lindex $centres 0]
      foreach centre $centres {
        if {abs($centre - $across) < abs($strap - $across)} { set strap $centre }
      }
      for {set at [expr {$along - $pad / 2.0}]} {$at <= $along + $pad / 2.0 + 1e-6} {set at [expr {$at + $step}]} {
        if {$at < 0 || $at > $length} continue
        if {$horizontal} {
          lappend points [format {["M9", %.3f, %.3f]} $at $strap]
        } else {
          lappend points [format {["M9", %.3f, %.3f]} $strap $at]
        }
      }
      incr bumps
    }
  }
  puts $record "sources.$net = \[[join $points {, }]\]"
  puts "final: $net fed by $bumps bumps at a $pitch um pitch, [llength $points] points on M9"
}
close $record
