# Worst paths at the macros' clock gates and pins

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_PATHS)

proc fail {text} {
  puts "macro_paths: FAIL, $text"
  exit 1
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file exists $::env($name)]} { fail "no $name file $::env($name)" }
}

# Read the corner's views, RVT first
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Report each group of paths, and print its worst slack
set enables [get_pins -quiet *u_ram.u_clock_gate.u_icg/ENA]
set reads [get_pins -quiet *ckpt_ram*u_macro/rd_out*]
set inputs [get_pins -quiet {*u_macro/addr_in* *u_macro/wd_in* *u_macro/we_in *u_macro/ce_in}]
# The restore register takes the snapshot's map bits, and the restore's head position goes on to registers
# outside the checkpoint unit
set restore [get_pins -quiet *u_checkpoint.restore_q*/D]
set heads {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match *u_recovery_core.u_log.* $name] || [string match *u_recovery_core.u_recovery.* $name]} {
    lappend heads $pin
  }
}
foreach {group pins} [list enables $enables reads $reads inputs $inputs restore $restore heads $heads] {
  if {![llength $pins]} { fail "no $group pins found" }
}
set file [open $out w]
close $file
foreach {label delay option pins} [list \
  "gate enable setup" max -to $enables \
  "gate enable hold" min -to $enables \
  "checkpoint read setup" max -through $reads \
  "restore register setup" max [list -through $reads -to] $restore \
  "restore head setup" max [list -through $reads -to] $heads \
  "macro input setup" max -to $inputs \
  "macro input hold" min -to $inputs] {
  set paths [find_timing_paths -path_delay $delay {*}$option $pins -group_path_count 1]
  if {![llength $paths]} { fail "no $label path" }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "macro_paths: %s %s worst slack %.1f ps" $corner $label $slack]
  set file [open $out a]
  puts $file "# $corner $label"
  close $file
  report_checks -path_delay $delay {*}$option $pins -digits 1 -fields {cap slew} >> $out
}
