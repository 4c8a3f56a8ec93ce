# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins, clock wires and the straps from M5 to M7, without signal wires, rails and the top grid
set hidden {}
foreach layer {M1 M2 M3 M4 M8 M9} { lappend hidden -display_option [list Layers/$layer false] }
lappend hidden -display_option {Nets/Signal false}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE)
