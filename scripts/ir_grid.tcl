# Static IR estimate of one rail

source flow/kit.tcl
if {[file extension $::env(IR_DB)] eq ".def"} {
  read_def $::env(IR_DB)
} else {
  read_db $::env(IR_DB)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net $::env(IR_NET)

# Build the grid again from the flow's definition, for a trial of grid settings on a placed layout
if {[info exists ::env(IR_REGRID)] && $::env(IR_REGRID)} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
  }
  source flow/grid.tcl
}

# Place the bumps unless the feed points are given
if {$::env(IR_SOURCES) eq ""} {
  source flow/bumps.tcl
  set ::env(IR_SOURCES) $reports/power_sources.toml
}
set volts $::env(IR_VOLTS)

# Give every layer the kit's resistance in ohms a square, or a cut, from the per-length values of the platform's
# RC file at each layer's minimum width. M8, M9 and V8 have no value there, so they take M7's and V7's, since a
# grid with no resistance on them can't be solved.
set rc [open $platform/setRC.tcl]
set sheet {}
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.Ee+-]+)} $line -> layer kohms]} {
    set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
    dict set sheet $layer [expr {$kohms * 1000.0 * $width}]
  } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} $line -> layer kohms]} {
    dict set sheet $layer [expr {$kohms * 1000.0}]
  }
}
close $rc
foreach {layer from} {M8 M7 M9 M7 V7 V6 V8 V6} {
  if {![dict exists $sheet $layer]} { dict set sheet $layer [dict get $sheet $from] }
}

# Scale the resistance of the layers named in IR_IDEAL down to nearly nothing, to find the share of the drop that
# they carry
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
dict for {layer ohms} $sheet {
  if {$layer in $ideal} { set ohms [expr {$ohms * 1e-4}] }
  [$tech findLayer $layer] setResistance $ohms
}
puts "ir_grid: resistances [dict map {layer ohms} $sheet {format %.3g $ohms}], ideal {$ideal}"

# Set the supply voltages
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Read each instance's power, and add the specified figure to each macro
set table [open $::env(IR_POWER)]
gets $table header
set total 0.0
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {$cell eq $::env(MACRO_MASTER)} { set watts [expr {$watts + $::env(IR_MACRO_MW) * 1e-3}] }
  if {$watts <= 0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
puts [format "ir_grid: %d instances draw %.1f mW" $count [expr {$total * 1e3}]]

# Write the feed points of the rail as sources, a square of the strap's width at each point
set sources [open $::env(IR_SOURCES)]
set text [read $sources]
close $sources
if {![regexp "sources\\.$net = (\\\[\[^\n\]*\\\])" $text -> points]} { error "ir_grid: no sources for $net" }
set level [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0 : $volts}]
set vsrc [open $::env(IR_OUT).vsrc w]
set feeds 0
foreach {layer x y} [regexp -all -inline {[-0-9.]+|"M[0-9]"} $points] {
  puts $vsrc "$x, $y, $::env(IR_SOURCE_SIZE), $level"
  incr feeds
}
close $vsrc
puts "ir_grid: $net fed at $feeds points"

# Solve the rail
analyze_power_grid -net $net -vsrc $::env(IR_OUT).vsrc -voltage_file $::env(IR_OUT).voltage.csv
