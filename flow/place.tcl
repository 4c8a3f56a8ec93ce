# Placement and scan chains

source flow/kit.tcl
read_db $results/5_scan.odb
read_sdc constraints/hylia_drn_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Place the spare groups on their grid
source flow/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Driver of a net, as an instance pin, or "" at a port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::root_of([$net getName])]} { return $::root_of([$net getName]) }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set from [driver $net]
    if {$from eq ""} { return "" }
    set inst [$from getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  set ::root_of([[$iterm getNet] getName]) $root
  return $root
}

# Flop or port that drives a data pin, through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set from [driver $net]
    if {$from eq ""} { return "" }
    set inst [$from getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops with their clock domains and places, leaving out the spares
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} { error "scan: no clock port found for [$inst getName]" }
  set domain_of($inst) $domain
  dict lappend domains $domain $inst
}
dict for {domain members} $domains { puts "scan: [llength $members] flops on $domain" }

# A synchronizer's first stage takes its data from a reset port or from another domain
set first_stages {}
foreach members [dict values $domains] {
  foreach flop $members {
    set source [data_source [$flop findITerm D]]
    if {$source in {rst_n rp_rst_n}} {
      dict set first_stages $flop 1
    } elseif {[info exists domain_of($source)] && $domain_of($source) ne $domain_of($flop)} {
      dict set first_stages $flop 1
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# Order the flops, smallest domain first, each domain in a serpentine over as many bands as chains
set chains $::env(SCAN_CHAINS)
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $chains}]
set order {}
foreach domain [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]] {
  set keyed {}
  foreach flop [dict get $domains $domain] {
    lassign [$flop getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $entry 2] }
}

# Cut the order into chains whose lengths differ by one flop at most
set total [llength $order]
set start 0
set chain_list {}
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$total / $chains + ($c < $total % $chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A synchronizer's first stage must feed its second stage and no other cell, so it may not end a chain, nor
  # end its domain's run in a chain, where the chain's scan output or a lockup latch would read it. Swap such a
  # stage with the nearest flop of its own domain before it that is no first stage.
  set last [expr {[llength $members] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    set stage [lindex $members $i]
    if {![dict exists $first_stages $stage]} continue
    if {$i < $last && $domain_of([lindex $members [expr {$i + 1}]]) eq $domain_of($stage)} continue
    set k [expr {$i - 1}]
    while {$k >= 0 && ([dict exists $first_stages [lindex $members $k]] ||
                       $domain_of([lindex $members $k]) ne $domain_of($stage))} { incr k -1 }
    if {$k < 0} { error "scan: chain $c has no flop of its own domain to stand in for [$stage getName] at its end" }
    puts "scan: chain $c takes [[lindex $members $k] getName] in place of [$stage getName] at the end of its run"
    set members [lreplace $members $i $i [lindex $members $k]]
    set members [lreplace $members $k $k $stage]
  }
  lappend chain_list $members
}

# Net on a flop's QN, made if the function leaves it open
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]_qn"]
    $pin connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out. Each SDFH has only QN, so every flop inverts the chain.
# Where a chain crosses clock domains, a low-transparent latch on the launching clock holds the data for half
# a cycle, so that skew between the domains cannot break hold in shift.
set lockups 0
set latch_master [$db findMaster $::env(SCAN_LOCKUP)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set c 0} {$c < $chains} {incr c} {
  set members [lindex $chain_list $c]
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set previous ""
  foreach flop $members {
    if {$previous ne "" && $domain_of($previous) ne $domain_of($flop)} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${c}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    set previous $flop
  }

  # Drive scan_out from the last flop through the port's own buffer, or a new one, in place of the tie cell
  set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set from [driver $port_net]
  if {$from ne "" && [[$from getInst] findITerm A] ne "NULL"} {
    set tie_net [[[$from getInst] findITerm A] getNet]
    [[$from getInst] findITerm A] connect $net
  } else {
    if {$from ne ""} {
      set tie_net $port_net
      $from disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Remove a tie cell that now drives nothing
  if {[info exists tie_net] && $tie_net ne "NULL"} {
    set tie [driver $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    unset tie_net
  }
}

# Report the chains
set lengths [lmap members $chain_list { llength $members }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report "chains $chains"
puts $chain_report "flops $total"
puts $chain_report "lockups $lockups"
puts $chain_report "shortest $shortest"
puts $chain_report "longest $longest"
for {set c 0} {$c < $chains} {incr c} {
  set members [lindex $chain_list $c]
  puts $chain_report "chain $c [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $chain_report
puts "scan: $chains chains of $shortest to $longest flops, $lockups lockup latches"
if {100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT)} { error "scan: chains are not balanced" }
global_connect

# Buffer every port, so that no port drives or is driven by logic directly. The buffers are RVT, since the
# default picks SLVT and SLVT is held to a share of the cells.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Buffer long nets, scan_en among them, and repair setup at SS
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "place: scan_en drives [llength [[$block findNet scan_en] getITerms]] pins after buffering"

# Legalize
detailed_placement
check_placement

# Fix the port buffers beside their pins
# The later repairs place cells again for wire length, and left alone they pulled 119 port buffers more than
# 20 um inward, which leaves a long wire on the port that the timing views model up to 6.5 ps off.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk rp_clk}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers fixed beside their pins"

# Report timing for the flow constraints
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/place_paths.txt

write_db $results/6_place.odb
write_def $results/6_place.def
