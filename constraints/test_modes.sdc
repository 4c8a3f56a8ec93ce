# Scan and BIST selects

# Hold scan_en at 1 in shift and at 0 otherwise, since it selects every scan flop and opens every clock gate
set_case_analysis [expr {$hy_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Find the BIST select register by query, and hold its output pin outside shift. Its flop drives QN, the
# inverse of the register, so the value on that pin is inverted.
if {$hy_mode ne "shift"} {
  set bist_select [expr {$hy_mode eq "bist" ? 1 : 0}]
  set select_pins [get_pins -hierarchical *bist_sel_q*/QN]
  if {[llength $select_pins] != 1} {
    error "expected one BIST select flop, found [llength $select_pins]"
  }
  # Hold the BIST select register, which picks macro inputs from BIST in bist mode and from rename in func mode
  set_case_analysis [expr {1 - $bist_select}] $select_pins
}
