# Pin plan

source flow/kit.tcl
read_db $results/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Bits of a bus in index order, or the scalar port itself
proc bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set found {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} { lappend found "$name\[$i\]" }
  if {![llength $found]} { error "pins: no port $name" }
  return $found
}

# Tracks of a layer between two points, clear of its power straps, in um
proc slots {layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set core [$block getCoreArea]
  set origin [expr {double($vertical ? [$core xMin] : [$core yMin]) / $dbu}]
  set strap {}
  if {[info exists ::env(PDN_$layer)]} { set strap $::env(PDN_$layer) }
  set found {}
  foreach track $tracks {
    set at [expr {double($track) / $dbu}]
    if {$at < $from || $at > $to} continue
    if {[llength $strap]} {
      lassign $strap width spacing pitch offset
      set phase [expr {fmod($at - $origin - $offset + 10 * $pitch, $pitch)}]
      if {$phase > -0.1 && $phase < 2 * $width + $spacing + 0.1} continue
      if {$phase > $pitch - 0.1} continue
    }
    lappend found $at
  }
  return $found
}

# Spread pins evenly over the slots of their layers, the layers taken in turn
proc place_edge {pins edge layers from to {skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $layers]
  for {set k 0} {$k < $count} {incr k} {
    set layer [lindex $layers $k]
    set free {}
    foreach at [slots $layer $from $to] {
      set clear 1
      foreach {low high} $skip { if {$at >= $low && $at <= $high} { set clear 0 } }
      if {$clear} { lappend free $at }
    }
    set mine {}
    for {set i $k} {$i < [llength $pins]} {incr i $count} { lappend mine [lindex $pins $i] }
    if {[llength $mine] > [llength $free]} { error "pins: [llength $mine] pins for [llength $free] slots on $layer $edge" }
    set i 0
    foreach pin $mine {
      set at [lindex $free [expr {int(($i + 0.5) * [llength $free] / [llength $mine])}]]
      switch $edge {
        north { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
        south { set location [list $at [expr {double([$die yMin]) / $dbu}]] }
        west  { set location [list [expr {double([$die xMin]) / $dbu}] $at] }
        east  { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
      }
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
      incr i
    }
  }
  puts "pins: [llength $pins] on the $edge edge, $layers"
}

set left [expr {double([$die xMin]) / $dbu + $::env(PIN_CORNER)}]
set right [expr {double([$die xMax]) / $dbu - $::env(PIN_CORNER)}]
set bottom [expr {double([$die yMin]) / $dbu + $::env(PIN_CORNER)}]
set top [expr {double([$die yMax]) / $dbu - $::env(PIN_CORNER)}]

# Put the core clock at the centre of the north edge, on the free M5 track nearest to it
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set clock_slots [slots M5 [expr {$centre - 2.0}] [expr {$centre + 2.0}]]
set clock_x [lindex [lsort -real -command {apply {{a b} {
  upvar 1 centre c
  expr {abs($a - $c) < abs($b - $c) ? -1 : 1}
}}} $clock_slots] 0]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary
puts "pins: clk at x $clock_x"

# North: fetch group in slot order, valid and ready beside the clock
set group [bits fe_group]
set half [expr {[llength $group] / 2}]
set north [concat [lrange $group 0 [expr {$half - 1}]] fe_valid fe_ready [lrange $group $half end]]
place_edge $north north $::env(NORTH_PIN_LAYERS) $left $right [list [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]]

# South: dispatch lanes, with credits and commit frees in the middle
set valid [bits disp_valid]
set uop [bits disp_uop]
set lanes [llength $valid]
set lane_bits [expr {[llength $uop] / $lanes}]
set south {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} { lappend south {*}[bits disp_credit] {*}[bits cmt_free] }
  lappend south [lindex $valid $lane] {*}[lrange $uop [expr {$lane * $lane_bits}] [expr {($lane + 1) * $lane_bits - 1}]]
}
place_edge $south south $::env(SOUTH_PIN_LAYERS) $left $right

# East: redirect, centred on the checkpoint macros
set east [concat [bits rdr_valid] [bits rdr_target]]
set middle [expr {($bottom + $top) / 2}]
place_edge $east east $::env(SIDE_PIN_LAYERS) [expr {$middle - 10.0}] [expr {$middle + 10.0}]

# West: scan, BIST status, register port and resets, from south to north
set west {}
foreach name {scan_in scan_out scan_en bist_fail bist_done rp_rdata rp_ack rp_wdata rp_addr rp_we rp_req rp_rst_n rp_clk rst_n} {
  lappend west {*}[bits $name]
}
place_edge $west west $::env(SIDE_PIN_LAYERS) $bottom $top

# Every port must have its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]" }

write_db $results/3_pins.odb
write_def $results/3_pins.def
