# Scan flop swap

source flow/kit.tcl
read_db $results/4_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# Swap every DFFHQNxN for the SDFHxN of its flavour, or of SLVT where FAST_FLOPS names it, since the timing
# repair never resizes a scan flop. The instance is made anew under its own name, because the scan twin has two
# pins more. SE goes to scan_en now, SI is joined when the chains are stitched.
set swapped 0
set fast 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    if {[$master getType] eq "CORE" && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} { lappend kept [$inst getName] }
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  foreach pattern $::env(FAST_FLOPS) {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $plain]} {
      set vt SL
      incr fast
      break
    }
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $fast of them to SLVT by name"

# Any other flop or latch could not join a chain
if {[llength $kept]} { error "scan: [llength $kept] sequential cells have no scan twin: [lrange $kept 0 9]" }

global_connect

write_db $results/5_scan.odb
write_def $results/5_scan.def
