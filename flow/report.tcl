# Slack by corner

proc report_stage {stage} {
  set out [open $::reports/${stage}_slack.txt w]
  foreach corner {ss ff} {
    set setup [sta::worst_slack -corner $corner -max]
    set setup_total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_total [sta::total_negative_slack -corner $corner -min]
    puts $out [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $corner $setup $setup_total $hold $hold_total]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner $setup $setup_total $hold $hold_total]
  }
  close $out

  # Report the path from the predicate free vectors to the predicate rank
  set free [get_cells -regexp {u_rename_core\.g_pred_bank.*\.u_bank\.free_q.*}]
  set rank [get_cells -regexp {u_rename_core\.u_prep\.pred_rank_q.*}]
  if {[llength $free] != 128 || [llength $rank] != 4} { error "$stage: [llength $free] free-vector and [llength $rank] rank flops" }
  set path [lindex [find_timing_paths -from [get_pins -of_objects $free -filter "name == CLK"] \
    -to [get_pins -of_objects $rank -filter "name == D"] -path_delay max -corner ss] 0]
  puts [format "%s: ss setup %.1f ps from the predicate free vectors to the predicate rank" $stage [get_property $path slack]]
  report_checks -path_delay max -corner ss -from [get_pins -of_objects $free -filter "name == CLK"] \
    -to [get_pins -of_objects $rank -filter "name == D"] -fields {fanout cap slew} -digits 1 > $::reports/${stage}_rank.txt

  report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1 > $::reports/${stage}_setup.txt
  report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::reports/${stage}_setup.txt
  report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $::reports/${stage}_hold.txt
  report_checks -path_delay min -corner ff -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::reports/${stage}_hold.txt
  report_clock_skew -digits 1 > $::reports/${stage}_skew.txt
  report_clock_skew -hold -digits 1 >> $::reports/${stage}_skew.txt
}
