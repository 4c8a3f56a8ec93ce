# Predicate rank ECO on the release 1.1 database

ECO_PATCH = eco/pred_rank.patch
ECO_COPY = build/eco/src
ECO_SYNTH_DIR = build/eco/synth
ECO_LOGIC_DIR = build/eco/logic
ECO_BUILD = build/$(DESIGN)_eco
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_VIEWS = $(ECO_RESULTS)/views
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_LOGIC = $(ECO_LOGIC_DIR)/hy_pred_rank_next.v
ECO_LOGIC_RTL = $(ECO_COPY)/rtl/hy_pkg.sv $(ECO_COPY)/rtl/hy_pred_rank.sv eco/hy_pred_rank_next.sv
ECO_CHOICE = $(ECO_LOGIC_DIR)/hy_pred_rank.v
ECO_CHOICE_RTL = $(ECO_COPY)/rtl/hy_pkg.sv $(ECO_COPY)/rtl/hy_pred_rank.sv
# Module of the patched copy that is built once, apart, and put both into the patched copy's netlist and into
# the ECO's next-state logic, so that the two netlists choose the bank with the same cells
ECO_APART = hy_pred_rank
ECO_FINAL = $(ECO_RESULTS)/10_final.odb $(ECO_RESULTS)/10_final.def $(ECO_RESULTS)/10_final.gds
ECO_CONFIG = signoff/$(DESIGN)_eco.toml

# Sources that the patch is applied to, and the RTL of the patched copy once it is made
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/* tests/cases/*)) $(sort $(shell find model -type f -not -path '*__pycache__*')) \
  design.json
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_COPY)/design.json'))['files']))" 2>/dev/null)

# ECO settings
# Room taken out of the fill around each group of new cells, as a multiple of the group's cell area
ECO_FILL_ROOM ?= 3
# Weight of a new cell's group anchor (the bank's flops for a popcount, the rank register for the final stage)
# when it is placed, which keeps each group together, and the share of the way from the banks to the rank
# register at which the comparisons of the counts stand
ECO_ANCHOR_PULL ?= 20
ECO_SELECT_SHARE ?= 0.5
# Weight of a new cell's fixed neighbours against its own group's cells when it is placed, which keeps the loads
# on the free-vector flops short
ECO_FIXED_PULL ?= 4
# Inverter beside each free-vector flop that gives the new logic the flop's value
ECO_TAP_INVERTER ?= INVx2_ASAP7_75t_SL
# Buffer beside the driver of each new net that reaches further than the distance in um from its group
ECO_BUFFER ?= BUFx4f_ASAP7_75t_SL
ECO_BUFFER_DISTANCE ?= 20
# Setup slack in ps that the ECO's repair aims for, above the flow's margin, because the new nets' detailed routes
# came out about 8 ps slower than their global routes
ECO_SETUP_MARGIN ?= 30
# Rounds of repair on the extracted parasitics of the routed block, which stop once the setup slack in ps reaches
# the target
ECO_ROUTED_ROUNDS ?= 4
ECO_ROUTED_TARGET ?= 10
# Percent of area that the repair pays for 1% of the period, since the few new cells cost little area
ECO_AREA_PER_PERIOD ?= 100
ECO_RANK_SETTINGS = ECO_FILL_ROOM ECO_ANCHOR_PULL ECO_SELECT_SHARE ECO_FIXED_PULL ECO_TAP_INVERTER ECO_BUFFER ECO_BUFFER_DISTANCE ECO_SETUP_MARGIN ECO_ROUTED_ROUNDS ECO_ROUTED_TARGET ECO_AREA_PER_PERIOD

.PHONY: eco-source eco-synth eco-logic eco-rank eco-final eco-views eco-check-views eco-check-slack eco-netlist eco-equiv eco-function \
  eco-checks eco-picture eco-doc-picture eco-power-sources

# Copy the sources and apply the patch
eco-source: $(ECO_COPY)/design.json
$(ECO_STAMPS)/source: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py,)
$(ECO_COPY)/design.json: $(ECO_STAMPS)/source
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)/tests
	@cp -r rtl tb model design.json $(ECO_COPY)/
	@cp -r tests/cases $(ECO_COPY)/tests/
	@find $(ECO_COPY)/model -name __pycache__ -prune -exec rm -rf {} +
	@patch -s -p1 -d $(ECO_COPY) --no-backup-if-mismatch < $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@python3 scripts/eco_design.py $(ECO_COPY)

# Synthesize the patched copy, the reference of the ECO'd netlist
eco-synth: $(ECO_NETLIST)
$(ECO_STAMPS)/synth: $(ECO_COPY)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(SYNTH_APART_SCRIPT) $(SDC_FILES),$(SYNTH_SETTINGS) ECO_APART)
$(ECO_SYNTH_DIR)/outer/$(DESIGN).v: $(ECO_STAMPS)/synth
	@mkdir -p $(@D) $(ECO_LOGS)
	@echo "synth: patched copy, $(words $(ECO_RTL)) files, $(ECO_APART) built apart"
	@DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(@D) SYNTH_SDC=constraints/hylia_drn_flow.sdc SYNTH_RTL="$(ECO_RTL)" \
	  SYNTH_APART_MODULE=$(ECO_APART) $(SYNTH) $(SYNTH_APART_SCRIPT) > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	@grep "synth:" $(ECO_LOGS)/synth.log
$(ECO_STAMPS)/reference: $(ECO_SYNTH_DIR)/outer/$(DESIGN).v $(ECO_CHOICE) FORCE
	$(call stamp,$(ECO_SYNTH_DIR)/outer/$(DESIGN).v $(ECO_CHOICE) scripts/eco_join.py,)
$(ECO_NETLIST): $(ECO_STAMPS)/reference
	@python3 scripts/eco_join.py --outer $(ECO_SYNTH_DIR)/outer/$(DESIGN).v --inner $(ECO_CHOICE) --escape -o $@

# Build the rank choice once, apart
$(ECO_STAMPS)/choice: $(ECO_COPY)/design.json FORCE
	$(call stamp,$(ECO_CHOICE_RTL) eco/hy_pred_rank.sdc,ECO_SYNTH_BARRED ECO_SYNTH_OPTIONS)
$(ECO_CHOICE): $(ECO_STAMPS)/choice
	@mkdir -p $(@D) $(ECO_LOGS)
	@$(call eco_synth,hy_pred_rank,eco/hy_pred_rank.sdc,$@,$(ECO_CHOICE_RTL)) > $(ECO_LOGS)/choice.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/choice.log; echo "eco: synthesis of the rank choice failed"; exit 1; }
	@echo "eco: rank choice of $$(grep -c '_ASAP7_75t_' $@) cells in $@"

# Synthesize the new next-state logic, cut at the routed block's nets, around the rank choice, and put the choice
# in
eco-logic: $(ECO_LOGIC)
$(ECO_STAMPS)/logic: $(ECO_COPY)/design.json $(ECO_CHOICE) FORCE
	$(call stamp,$(ECO_LOGIC_RTL) eco/hy_pred_rank_next.sdc $(ECO_CHOICE) scripts/eco_join.py,ECO_SYNTH_BARRED \
	  ECO_SYNTH_OPTIONS ECO_APART)
$(ECO_LOGIC): $(ECO_STAMPS)/logic
	@mkdir -p $(@D) $(ECO_LOGS)
	@$(call eco_synth,hy_pred_rank_next,eco/hy_pred_rank_next.sdc,$(ECO_LOGIC_DIR)/outer.v,$(ECO_LOGIC_RTL)) \
	  --blackbox $(ECO_APART) > $(ECO_LOGS)/logic.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/logic.log; echo "eco: synthesis of the next-state logic failed"; exit 1; }
	@python3 scripts/eco_join.py --outer $(ECO_LOGIC_DIR)/outer.v --inner $(ECO_CHOICE) -o $@
	@echo "eco: next-state logic of $$(grep -c '_ASAP7_75t_' $@) cells in $@"

# Apply the ECO to the release 1.1 database, from its final layout and the parasitics of its views
eco-rank: $(ECO_RESULTS)/10_final.odb
$(ECO_STAMPS)/rank: $(RESULTS)/10_final.odb $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef $(ECO_LOGIC) FORCE
	$(call stamp,$(RESULTS)/10_final.odb $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef $(ECO_LOGIC) \
	  eco/pred_rank.tcl flow/corners.tcl flow/report.tcl flow/bumps.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(CTS_SETTINGS) \
	  $(ROUTE_SETTINGS) $(FINAL_SETTINGS) $(ECO_RANK_SETTINGS))
$(ECO_RESULTS)/10_final.odb $(ECO_RESULTS)/10_final.def &: $(ECO_STAMPS)/rank
	@mkdir -p $(ECO_LOGS)
	@echo "flow: eco_rank"
	@start=$$(date +%s); RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_START=$(RESULTS)/10_final.odb \
	  ECO_START_SPEF_SS=$(VIEWS)/$(DESIGN)_ss.spef ECO_START_SPEF_FF=$(VIEWS)/$(DESIGN)_ff.spef ECO_LOGIC=$(ECO_LOGIC) \
	  $(foreach setting,$(ECO_RANK_SETTINGS),$(setting)=$($(setting))) $(PNR) eco/pred_rank.tcl > $(ECO_LOGS)/eco_rank.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_rank.log; echo "flow: eco_rank failed, see $(ECO_LOGS)/eco_rank.log"; exit 1; }; \
	  grep "^eco_rank: " $(ECO_LOGS)/eco_rank.log; echo "flow: eco_rank took $$(( $$(date +%s) - start )) s"

# GDS of the ECO'd block
$(ECO_STAMPS)/gds: $(ECO_RESULTS)/10_final.def FORCE
	$(call stamp,$(ECO_RESULTS)/10_final.def flow/gds.py,MACRO_MASTER)
$(ECO_RESULTS)/10_final.gds: $(ECO_STAMPS)/gds
	@echo "flow: eco gds"
	@python3 flow/gds.py $(ECO_RESULTS)/10_final.def $@ $(MACRO_MASTER) > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep "gds:" $(ECO_LOGS)/gds.log
eco-final: $(ECO_FINAL)

# Hand-off views, checks and picture of the ECO'd block, by the release's own rules in a build of its own. The
# final layout is given as made, so that the sub-make does not try to build it from synthesis.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) $(addprefix -o ,$(ECO_FINAL))
eco-views: $(ECO_FINAL)
	$(ECO_MAKE) views
eco-check-views: eco-views
	$(ECO_MAKE) check-views
eco-picture: $(ECO_FINAL)
	$(ECO_MAKE) route-picture UNIT_PICTURE_DEF=$(ECO_RESULTS)/10_final.def PICTURE_MARK=eco_rank_ unit-picture
eco-doc-picture: eco-picture
	cp $(ECO_REPORTS)/$(DESIGN)_units.png doc/images/$(DESIGN)_layout.png
eco-power-sources: $(ECO_FINAL)
	python3 scripts/power_sources.py $(ECO_REPORTS)/power_sources.toml $(ECO_CONFIG)

# Own checks of the ECO'd block: the same as the release's, on its netlist and the patched RTL. The floorplan
# and the scan chains are those of the start database.
ECO_OWN_CHECKS ?= checks check-views
eco-checks: eco-views
	$(ECO_MAKE) $(ECO_OWN_CHECKS) RTL_FILES="$(ECO_RTL)" CHECK_DEF=$(ECO_RESULTS)/10_final.def \
	  CHECK_NETLIST=$(ECO_VIEWS)/$(DESIGN).v CHECK_SPEF=$(ECO_VIEWS)/$(DESIGN)_ss.spef \
	  CHECK_CHAINS=$(REPORTS)/scan_chains.txt PLACED_DEF=$(ECO_RESULTS)/10_final.def \
	  FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt FLOORPLAN_DEF=$(RESULTS)/1_floorplan.def

# Routed slack of the ECO'd block against the pending list
eco-check-slack: $(ECO_RESULTS)/10_final.odb
	python3 scripts/check_slack.py $(ECO_REPORTS)/eco_rank_slack.txt --design $(DESIGN)_eco

# Netlist of the ECO'd block alone, from its layout view session
eco-netlist: $(ECO_FINAL)
	$(ECO_MAKE) $(ECO_VIEWS)/$(DESIGN).v

# Budget in s of the second proof, which took 1,120 s in a CI run beside a sign-off run and 172 s alone
ECO_EQUIV_BUDGET ?= 3000

# Equivalence of the ECO'd netlist with the patched RTL, in three proofs: the patched copy's netlist before the
# rank choice is put in, with its RTL, both with the choice as a black box and hinted by that synthesis run; the
# rank choice, built apart, with its RTL; and the ECO'd netlist with the patched copy's netlist once the choice
# is in, whose registers carry the same names. A direct proof of the ECO'd netlist against the RTL, hinted by the
# start's synthesis run, found no relation between the registers within 1,800 s, and one of the patched copy's
# whole netlist without hints found none either.
eco-equiv: eco-netlist $(ECO_NETLIST)
	$(MAKE) equiv EQUIV_RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_SYNTH_DIR)/outer/$(DESIGN).v \
	  EQUIV_STAGES=$(ECO_SYNTH_DIR)/outer/stages EQUIV_BLACKBOX=$(ECO_APART) EQUIV_DIR=$(ECO_BUILD)/equiv_synth
	$(MAKE) equiv EQUIV_RTL="$(ECO_CHOICE_RTL)" EQUIV_NETLIST=$(ECO_CHOICE) EQUIV_STAGES= EQUIV_TOP=$(ECO_APART) \
	  EQUIV_SEQUENTIAL=0 EQUIV_DIR=$(ECO_BUILD)/equiv_choice
	$(MAKE) equiv EQUIV_GOLDEN=$(ECO_NETLIST) EQUIV_STAGES= EQUIV_NETLIST=$(ECO_VIEWS)/$(DESIGN).v \
	  EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_BUDGET=$(ECO_EQUIV_BUDGET)

# Function checks of the ECO configuration on the patched copy
eco-function: $(ECO_COPY)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_function
