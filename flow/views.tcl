# Hand-off views

set view $::env(VIEW)
set corners [expr {$view eq "layout" ? "ss" : $view}]
source flow/corners.tcl
read_db $results/10_final.odb
set views $results/views
file mkdir $views
set ::clock_tree_built 1

# Layout views: abstract, netlist, parasitics and constraints, at SS for the constraints' reference pins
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
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
  }
  set order [open $views/hylia_drn_pins.txt w]
  puts $order [format "%-6s %5s %-20s %-5s %10s %10s" edge order pin layer x_um y_um]
  set names {}
  foreach edge {north south east west} {
    set rank 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin - - name layer x y
      puts $order [format "%-6s %5d %-20s %-5s %10s %10s" $edge $rank $name $layer $x $y]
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

  # Extract, and write the constraints as timed on the extracted parasitics
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/hylia_drn.spef
  read_spef $views/hylia_drn.spef
  read_sdc constraints/hylia_drn_func.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/hylia_drn.sdc
  puts "views: LEF, pin order, netlist, SPEF and SDC in $views"
  exit
}

# Timing view of one corner. The SDC is read without its driving cells, because the model would count the
# driver of the clock port into every arc and so hide hold at the parent.
read_spef $views/hylia_drn.spef
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/hylia_drn_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name hylia_drn_$view -cell_name hylia_drn $views/hylia_drn_$view.lib
puts "views: Liberty at $view in $views/hylia_drn_$view.lib"
