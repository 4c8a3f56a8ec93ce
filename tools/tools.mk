# Tool commands for the Makefile

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit
SIM = poppy
EQUIV = eqcheck
