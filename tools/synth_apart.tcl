# Synthesis of hylia_drn by tools/synth.tcl, with one module left as a black box
#
# SYNTH_APART_MODULE names a module that is built apart (by the same synthesizer, from the same text) and put in
# place of its instances afterwards. Its instances stay in the netlist with the ports of the text.

if {![info exists ::env(SYNTH_APART_MODULE)] || [string trim $::env(SYNTH_APART_MODULE)] eq ""} {
  error "synth_apart.tcl: SYNTH_APART_MODULE is not set"
}

rename read_rtl apart_read_rtl
proc read_rtl {args} {
  puts "synth: [string trim $::env(SYNTH_APART_MODULE)] left as a black box"
  apart_read_rtl -blackbox [string trim $::env(SYNTH_APART_MODULE)] {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
