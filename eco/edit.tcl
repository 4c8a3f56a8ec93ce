# Hold stages on the spare cells

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Input of each spare kind that a stage takes, whether the kind inverts, and the input of the other pair that
# moves to the other tie net, since an AOI22 tied high or an OAI22 tied low gives a constant
set inputs {buf A inv A nand A nor A xor A aoi A1 oai A1}
set inverting {buf 0 inv 1 nand 1 nor 1 xor 0 aoi 1 oai 1}
set moved {aoi B1 oai B1}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "eco: no cell for $name" }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { error "eco: no pin $name" }
  return $iterm
}

# Read the plan
set touched {}
set stages 0
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] port port_net pins spares
  # Find the register pins, which share the net that drives them
  set registers {}
  foreach pin [split $pins ,] { lappend registers [find_iterm $pin] }
  set net [[lindex $registers 0] getNet]
  foreach iterm $registers {
    if {[$iterm getNet] ne $net} { error "eco: the registers of $port are on different nets" }
  }

  # Check that the port reaches that net through its buffer and buffers alone
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} { error "eco: $port drives no single buffer" }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set reached $net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$reached getFirstOutput] getInst]
    if {$driver eq $buffer} break
    if {![string match BUF* [[$driver getMaster] getName]]} { error "eco: [$net getName] is not buffered from $port" }
    set reached [[$driver findITerm A] getNet]
  }
  if {$driver ne $buffer} { error "eco: [$net getName] is not buffered from $port" }
  if {[[$buffer findITerm Y] getNet] ne [find_net $port_net]} { error "eco: $port_net is not the net of the buffer of $port" }

  # Chain the spare gates from the port's net, tying the moved input of an AOI22 or OAI22 to the other tie net
  set from $net
  set inversions 0
  set index 0
  lappend touched [$net getName]
  foreach spare $spares {
    if {![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} $spare -> group kind] || ![dict exists $inputs $kind]} {
      error "eco: $spare is not a spare gate that a stage can take"
    }
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "eco: no spare $spare" }
    set input [$inst findITerm [dict get $inputs $kind]]
    set output [$inst findITerm Y]
    set tie [$input getNet]
    if {$tie eq "NULL" || ![string match ${group}_* [$tie getName]] || [$output getNet] ne "NULL"} {
      error "eco: $spare is taken already"
    }
    lappend touched [$tie getName]

    # Release the gate and its tie nets from dont_touch while they are rewired, and hold them again after
    set held [list $inst [find_net ${group}_high] [find_net ${group}_low]]
    foreach object $held { $object setDoNotTouch 0 }
    $input disconnect
    $input connect $from
    if {[dict exists $moved $kind]} {
      set other [$inst findITerm [dict get $moved $kind]]
      set tie_name [expr {[string match *_high [$tie getName]] ? "${group}_low" : "${group}_high"}]
      $other disconnect
      $other connect [find_net $tie_name]
      lappend touched $tie_name
    }
    incr index
    set stage_net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9]+} [string trimright $port \]] _]_$index]
    $output connect $stage_net
    foreach object $held { $object setDoNotTouch 1 }
    lappend touched [$stage_net getName]
    set from $stage_net
    incr inversions [dict get $inverting $kind]
  }
  if {$inversions % 2} { error "eco: the stages of $port invert" }

  # Move the registers to the last stage
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $from
  }
  incr stages [llength $spares]
  puts "eco: $port through [llength $spares] gates ($spares) to [llength $registers] registers"
}
close $plan

# Remove the wiring of every touched net, so that only those nets are routed again
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $::env(ECO_TOUCHED) w]
puts $out [join $touched \n]
close $out

write_def $::env(ECO_EDIT_DEF)
puts "eco: $stages gates taken, [llength $touched] nets touched"
