# Netlist from a layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

puts "netlist: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)

# Leave out cells without function, which have no model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { lappend physical [[$inst getMaster] getName] }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, wrote $::env(CHECK_NETLIST)"
