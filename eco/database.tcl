# Database of the ECO layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
puts "eco: [llength [[ord::get_db_block] getInsts]] cells and [llength [[ord::get_db_block] getNets]] nets in $::env(ECO_DB)"
