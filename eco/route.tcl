# Route of the touched nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(ECO_EDIT_DEF)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]

set touched {}
set list [open $::env(ECO_TOUCHED)]
while {[gets $list name] >= 0} { dict set touched $name 1 }
close $list

# Hold every other net as special wiring, shape for shape, because the router moves the wires of neighbouring
# nets and clock nets that stay regular, even FIXED or dont_touch ones
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "eco: a via of [$net getName] is not a technology via" }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring with $shapes shapes, [dict size $touched] nets to route"

# Route the touched nets alone
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
