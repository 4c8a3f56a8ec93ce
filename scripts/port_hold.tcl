# Worst hold of every input port at one corner in one mode, one session each, so that no other corner's delays
# reach this one. Writes a line for each port with its worst hold in ps; a port at most PORT_LIST_PS gets a line
# for each of its endpoints instead, with that endpoint's worst hold, capture clock and place, and the port's
# driver and net. An end line closes the table, and the reader checks for it.
#   PORT_DEF   routed DEF         PORT_SPEF  its parasitics (scripts/extract.tcl)
#   PORT_SDC   the mode's SDC     PORT_MODE  func, shift or bist
#   PORT_LIBS  Liberty files of the corner     PORT_OUT  table to write
#   PORT_LIST_PS  ports whose worst hold is at most this get a line for each endpoint
#   PORT_ARRIVALS  optional table of the clock arrival at every register
#   PORT_SLACK  optional line of the whole block's worst setup and hold, under the name PORT_CORNER

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach lib $::env(PORT_LIBS) { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}

set out [open $::env(PORT_OUT) w]
puts $out "# mode\tport\thold_ps\tendpoint\tclock\tend_hold_ps\tx_um\ty_um\tport_driver\tport_net"
set ports 0
set paths 0
set held 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} { incr held; continue }
  incr ports
  set worst [get_property $port slack_min]
  if {$worst eq "INF" || $worst > $::env(PORT_LIST_PS)} {
    puts $out [join [list $::env(PORT_MODE) $name [expr {$worst eq "INF" ? $worst : [format %.2f $worst]}]] \t]
    continue
  }
  # The cell that the port drives and that cell's output net, where a stage would split the wire
  set driver ""
  set driven ""
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      set driver [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driven [[$iterm getNet] getName] }
      }
    }
  }
  # Every endpoint of the port with its worst hold, its capture clock and the place of its cell
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set clock [get_full_name [get_property $path endpoint_clock]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts $out [join [list $::env(PORT_MODE) $name [format %.2f $worst] [get_full_name $pin] $clock \
      [format %.2f [get_property $path slack]] $x $y $driver $driven] \t]
    incr paths
  }
}
puts $out "# end\t$ports ports\t$paths paths\t$held held"
close $out

# Write the clock arrival at every register, to compare layouts
if {[info exists ::env(PORT_ARRIVALS)] && $::env(PORT_ARRIVALS) ne ""} {
  set out [open $::env(PORT_ARRIVALS) w]
  puts $out "# pin\tarrival_ps"
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq "-INF"} continue
    puts $out "[get_full_name $pin]\t[format %.3f $arrival]"
    incr count
  }
  puts $out "# end\t$count pins"
  close $out
  puts "port_hold: $::env(PORT_MODE): clock arrival at $count register pins"
}
# Write the whole block's slack
if {[info exists ::env(PORT_SLACK)] && $::env(PORT_SLACK) ne ""} {
  set out [open $::env(PORT_SLACK) w]
  puts $out [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $::env(PORT_CORNER) \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $out
  puts [format "port_hold: %s: %s worst setup %.1f ps, worst hold %.1f ps" $::env(PORT_MODE) $::env(PORT_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "port_hold: $::env(PORT_MODE): $ports ports, $paths endpoint paths listed under $::env(PORT_LIST_PS) ps, $held held by case analysis"
