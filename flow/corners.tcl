# ASAP7 views at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# Read technology, cells and the macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

# Read each corner's timing, RVT first. The macro has a typical view only, which stands in at both corners.
if {![info exists corners]} { set corners {ss ff} }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scope [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz] 0]
    }
    read_liberty {*}$scope [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib] 0]
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram7_64x28.lib
}
