# Tool commands for the Makefile

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit
SIM = poppy
EQUIV = eqcheck

# Simulator command lines for the own checks
SIM_RUN = $(SIM) sim --threads $(THREADS) --top
SIM_GATES = -nospecify
SIM_RANDOM_START = --two-state=random:1 --two-state-module hylia_drn
SIM_ACTIVITY = --activity-scope {scope} --activity-from {ticks} --activity {file}
