# Placed timing by mode

source flow/kit.tcl
read_db $results/6_place.odb
read_sdc constraints/hylia_drn_$::env(MODE).sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# Write slack, the worst ends and the worst paths
set out $reports/timing_$::env(MODE).rpt
report_worst_slack -max -digits 1 > $out
report_tns -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format summary -digits 1 >> $out
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out
puts "timing: $::env(MODE) worst setup slack [format %.1f [sta::worst_slack -max]] ps"
