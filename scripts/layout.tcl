# Layout and parasitics of the latest stage

# Return the DEF and SPEF of the latest of the given stages that the results folder holds. The SPEF is empty
# where the stage has none, and its parasitics are then estimated from placement.
proc latest_layout {results stages} {
  set spef_of {
    10_final views/hylia_drn_ss.spef
    8_route 8_route.spef
  }
  foreach stage $stages {
    set def $results/$stage.def
    if {![file exists $def]} continue
    set spef ""
    if {[dict exists $spef_of $stage] && [file exists $results/[dict get $spef_of $stage]]} {
      set spef $results/[dict get $spef_of $stage]
    }
    return [list $def $spef]
  }
  error "no layout of stage [join $stages {, }] in $results"
}

# Read the chosen layout's parasitics, or estimate them from placement
proc read_parasitics {spef platform} {
  if {$spef ne ""} {
    puts "parasitics: reading $spef"
    read_spef $spef
  } else {
    puts "parasitics: estimated from placement"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
