# Tool commands for the Makefile

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_APART_SCRIPT = tools/synth_apart.tcl
PNR = laypnr -exit
SIM = poppy
EQUIV = eqcheck

# Simulator command lines for the own checks
SIM_RUN = $(SIM) sim --threads $(THREADS) --top
SIM_GATES = -nospecify
SIM_RANDOM_START = --two-state=random:1 --two-state-module hylia_drn
SIM_ACTIVITY = --activity-scope {scope} --activity-from {ticks} --activity {file}

# Synthesis of the ECO's next-state logic by the synthesizer's flags: $(call eco_synth,TOP,SDC,NETLIST,FILES). It
# bars the cells that tools/synth.tcl bars, and the full adder, whose weak outputs were too slow across the block.
ECO_SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(wildcard $(ECO_SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
ECO_SYNTH_BARRED = DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7* FAx1*
ECO_SYNTH_OPTIONS = --same-polarity --effort 4
eco_synth = $(SYNTH) --top $(1) $(addprefix --lib ,$(ECO_SYNTH_LIBS)) $(foreach cell,$(ECO_SYNTH_BARRED),--dont-use '$(cell)') \
  --sdc $(2) $(ECO_SYNTH_OPTIONS) --threads $(THREADS) -o $(3) $(4)
