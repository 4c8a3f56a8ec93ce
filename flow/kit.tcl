# ASAP7 views for every stage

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

# Read SS timing, RVT first
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
