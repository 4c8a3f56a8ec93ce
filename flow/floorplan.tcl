# Floorplan

source flow/kit.tcl
read_verilog $::env(NETLIST)
link_design hylia_drn
read_sdc constraints/hylia_drn_flow.sdc

# Sum the synthesized cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core from the utilization, 3:2 with the long edges north and south, unless the outline is fixed
set site_width 0.054
set row_height 0.27
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
  puts "floorplan: outline fixed at $width x $height um"
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set height [expr {round($height / $row_height) * $row_height}]
  set width [expr {$height * $::env(CORE_ASPECT)}]
  set width [expr {round($width / $site_width) * $site_width}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $width $height $utilization]

# Make the die and rows
set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# Record the areas for the floorplan check
set record [open $reports/floorplan.txt w]
puts $record [format "cell_area_um2 %.3f" $cell_area]
puts $record [format "macro_area_um2 %.3f" $macro_area]
puts $record [format "core_width_um %.3f" $width]
puts $record [format "core_height_um %.3f" $height]
puts $record [format "utilization_pct %.3f" $utilization]
close $record

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
