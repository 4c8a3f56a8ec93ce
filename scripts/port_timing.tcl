# Port slacks

# Write the worst setup and hold slack through every port, with and without the credit for clock
# reconvergence, one port a line. Clock ports and ports held by case analysis are left out, because the timer
# gives a held port a slack of paths that it does not report.
proc write_port_slacks {file} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set ports {}
  set held 0
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clocks} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      incr held
      continue
    }
    lappend ports $port
  }
  set slacks {}
  foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    foreach port $ports {
      dict lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
  }
  sta::set_crpr_enabled 1
  set out [open $file w]
  puts $out "port\tdirection\tsetup\thold\tsetup_without_crpr\thold_without_crpr"
  foreach port $ports {
    set name [get_full_name $port]
    puts $out [join [list $name [get_property $port direction] {*}[dict get $slacks $name]] \t]
  }
  close $out
  puts "port_timing: [llength $ports] ports in $file, [llength $clocks] clock ports and $held held ports left out"
}
