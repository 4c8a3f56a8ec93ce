# Hand-off views

set view $::env(VIEW)
set corners [expr {$view eq "layout" ? "ss" : $::env(CORNER)}]
source flow/corners.tcl
read_db $results/$::env(LAYOUT).odb
set views $results/views
file mkdir $views
set ::clock_tree_built 1

# Layout views: abstract, pin list, netlist and parasitics
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/hylia_drn.lef

  # List the pins by edge, in order along it, west to east and south to north
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}] [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}]]
    set edge [lindex {south north west east} [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
                    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
  }
  set order [open $views/hylia_drn_pins.csv w]
  puts $order "edge,order,pin,direction,layer,x_um,y_um"
  set names {}
  foreach edge {north east south west} {
    set rank 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin - - name direction layer x y
      puts $order [join [list $edge $rank $name $direction $layer $x $y] ,]
      lappend names $name
      incr rank
    }
  }
  close $order

  # Put the abstract's signal pins in the same order, edge by edge, ahead of the supplies
  set file [open $views/hylia_drn.lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set before {}
  set after {}
  set blocks {}
  set name ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set blocks $name [list $line]
    } elseif {$name ne ""} {
      dict lappend blocks $name $line
      if {$line eq "  END $name"} { set name "" }
    } elseif {[dict size $blocks]} {
      lappend after $line
    } else {
      lappend before $line
    }
  }
  if {![dict size $blocks]} { error "views: no pins found in the abstract" }
  set file [open $views/hylia_drn.lef w]
  puts $file [join $before \n]
  foreach name $names {
    puts $file [join [dict get $blocks $name] \n]
    dict unset blocks $name
  }
  dict for {name block} $blocks { puts $file [join $block \n] }
  puts $file [join $after \n]
  close $file

  # Write the netlist without the cells that have no function
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $::env(PHYSICAL_CELLS) {
        if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/hylia_drn.v

  # Extract once and write the parasitics of each corner. The kit has one set of extraction rules, so both
  # corners carry the same parasitics.
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {ss ff} { write_spef $views/hylia_drn_$corner.spef }
  puts "views: LEF, [llength $names] pins in order, netlist and SPEF at SS and FF in $views"
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
read_spef $views/hylia_drn_$corner.spef

# Constraints of one mode at one corner, with the mean clock arrival written as a number. The constraints give
# each port budget against a reference register, whose clock arrival the timer takes late for an input's
# -max and an output's -min, and early for the other two. Each such delay is written against the ideal clock
# edge instead, so the file needs neither the helper nor the register.
if {$view eq "sdc"} {
  read_sdc constraints/hylia_drn_$mode.sdc
  set_propagated_clock [all_clocks]
  set written $views/hylia_drn_${mode}_$corner.sdc
  write_sdc $written.raw

  # Find the clock arrival at each reference register, early and late
  proc arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "views: no rising arrival of $clock at $pin:\n$text"
    }
    return [list $early $late]
  }

  set file [open $written.raw]
  set lines [split [read -nonewline $file] \n]
  close $file
  set plain {}
  set references {}
  foreach line $lines {
    if {![regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
            -> command direction delay middle pin ports]} {
      if {[string match "*-reference_pin*" $line]} { error "views: unread reference pin in: $line" }
      lappend plain $line
      continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock]} { error "views: no clock in: $line" }
    if {[regexp {\-(rise|fall|clock_fall)\M} $middle]} { error "views: edge option not handled in: $line" }
    if {![dict exists $references $clock,$pin]} { dict set references $clock,$pin [list $clock $pin {*}[arrival $clock $pin]] }
    lassign [dict get $references $clock,$pin] - - early late
    set side [expr {[string match "*-max*" $middle] ? "max" : [string match "*-min*" $middle] ? "min" : ""}]
    if {$side eq ""} { error "views: neither -min nor -max in: $line" }
    set clock_at [expr {($direction eq "input") == ($side eq "max") ? $late : $early}]
    set number [expr {$direction eq "input" ? $delay + $clock_at : $delay - $clock_at}]
    lappend plain [format "%s %.4f %s %s" $command $number $middle $ports]
  }

  # Write the file with a note of each arrival that its numbers hold
  set file [open $written w]
  puts $file "# Hylia-DRN $mode mode at [string toupper $corner], port delays against the ideal clock edge"
  dict for {key reference} $references {
    lassign $reference clock pin early late
    puts $file [format "# %s arrives at %s at %.2f ps early and %.2f ps late" $clock $pin $early $late]
    puts [format "views: %s %s %s arrival %.2f to %.2f ps at %s" $mode $corner $clock $early $late $pin]
  }
  puts $file [join $plain \n]
  close $file
  file delete $written.raw
  puts "views: $mode constraints at $corner in $written"
  exit
}

# Timing view of one mode at one corner. The SDC is read without its driving cells, because the model would
# count the driver of the clock port into every arc and so hide hold at the parent.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/hylia_drn_$mode.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Stop if a driving cell came in by another route
set written $views/hylia_drn_${mode}_$corner.lib
write_sdc $written.sdc
set file [open $written.sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
file delete $written.sdc
if {$drivers} { error "views: $drivers driving cells in the $mode constraints at $corner" }

foreach clock {clk rp_clk} {
  puts [format "views: %s %s %s insertion %.1f ps on average from its pin" $mode $corner $clock \
          [mean_clock_arrival $clock]]
}
write_timing_model -library_name hylia_drn_${mode}_$corner -cell_name hylia_drn $written
puts "views: Liberty of $mode at $corner in $written"
