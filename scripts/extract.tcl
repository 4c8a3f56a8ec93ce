# Parasitics of a routed DEF by OpenROAD's extraction, with the kit's pattern rules and the via resistance of
# each cut layer in ohms that sign-off sets, so that the figures match sign-off's and not the router's own
# extraction (10% more capacitance per net at release 1.3).
#   EXTRACT_DEF   routed DEF
#   EXTRACT_SPEF  SPEF to write
#   EXTRACT_CUTS  cut layer and ohms, pairs

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} { error "extract: no layer $layer" }
  $found setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets in $::env(EXTRACT_SPEF)"
