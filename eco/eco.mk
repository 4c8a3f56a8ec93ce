# Hold ECO on the spare cells of the final layout

include eco/settings.mk

ECO = $(BUILD)/eco
ECO_BASE = $(RESULTS)/10_final
ECO_LAYOUT = $(RESULTS)/11_eco
ECO_MODES = func shift bist
ECO_TAKEN = eco/taken.txt

.PHONY: hold-eco hold-eco-database hold-eco-timing check-wiring check-taken check-hold-eco taken-list

# Liberty as sign-off reads it, with the clock gates' clock-to-output conditions dropped
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_seq_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))
eco_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) $(ECO_LIB_DIR)/fakeram7_64x28.lib \
  $(addprefix $(ECO)/libs/,$(notdir $(call eco_seq_libs,$(1))))
ECO_SEQ_COPIES = $(addprefix $(ECO)/libs/,$(notdir $(call eco_seq_libs,FF) $(call eco_seq_libs,SS)))
$(ECO)/libs/%.lib: $(ECO_LIB_DIR)/%.lib scripts/liberty_clock_gate.py
	@mkdir -p $(@D)
	@python3 scripts/liberty_clock_gate.py $< $@

# Extract a DEF with sign-off's rules and via resistances
define extract
	@mkdir -p $(@D) $(LOGS)
	@echo "eco: extract $(1)"
	@start=$$(date +%s); EXTRACT_DEF=$(1) EXTRACT_SPEF=$@ EXTRACT_CUTS="$(ECO_CUTS)" $(OPENROAD) -threads 1 scripts/extract.tcl \
	  > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; echo "eco: FAIL, extraction, see $(LOGS)/$(2).log"; exit 1; }; \
	  grep "^extract:" $(LOGS)/$(2).log; echo "eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Time the input ports of a DEF at FF in each mode, and the whole block at SS in func, the four sessions side by
# side. The func sessions also write the block's worst setup and hold.
define port_hold
	@mkdir -p $(ECO) $(LOGS)
	@start=$$(date +%s); pids=""; for run in $(ECO_MODES:%=%:FF) func:SS; do \
	  mode=$${run%:*}; corner=$${run#*:}; name=$(3)_$$mode$$([ $$corner = SS ] && echo _ss); \
	  if [ $$corner = SS ]; then libs="$(call eco_libs,SS)"; else libs="$(call eco_libs,FF)"; fi; \
	  PORT_DEF=$(1) PORT_SPEF=$(2) PORT_SDC=constraints/hylia_drn_$$mode.sdc PORT_MODE=$$mode PORT_LIBS="$$libs" \
	    PORT_LIST_PS=$(ECO_LIST_PS) PORT_OUT=$(ECO)/$$name.tsv PORT_ARRIVALS=$(ECO)/$${name}_clock.tsv \
	    PORT_CORNER=$$(echo $$corner | tr A-Z a-z) PORT_SLACK=$$([ $$mode = func ] && echo $(ECO)/$${name}_slack.txt) \
	    $(OPENROAD) -threads 1 scripts/port_hold.tcl > $(LOGS)/eco_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(ECO_MODES) func_ss; do grep "^port_hold:" $(LOGS)/eco_$(3)_$$mode.log; done; \
	test $$status -eq 0 || { echo "eco: FAIL, port timing, see $(LOGS)/eco_$(3)_*.log"; exit 1; }; \
	cat $(ECO)/$(3)_func_ss_slack.txt $(ECO)/$(3)_func_slack.txt > $(ECO)/$(3)_slack.txt; \
	echo "eco: port timing of $(3) took $$(( $$(date +%s) - start )) s"
endef

ECO_PORT_OPTIONS = --clock $(ECO_CLOCK) --bar $(ECO_HOLD_BAR) --target $(ECO_HOLD_TARGET) --gain $(ECO_STAGE_GAIN) \
  --stages "$(ECO_STAGES)" --load-limits "$(ECO_LOAD_LIMITS)" --wire-cap $(ECO_WIRE_CAP) --pin-cap $(ECO_PIN_CAP) \
  --cap $(ECO_GROUP_GATES) --reach $(ECO_REACH)

# Parasitics and port hold of the base layout, and the first list with the plan of stages
$(STAMPS)/eco_base: $(ECO_BASE).def FORCE
	$(call stamp,$(ECO_BASE).def scripts/extract.tcl,ECO_CUTS)
$(ECO)/base.spef: $(STAMPS)/eco_base
	$(call extract,$(ECO_BASE).def,eco_extract_base)
$(STAMPS)/eco_ports: FORCE
	$(call stamp,scripts/port_hold.tcl $(SDC_FILES),ECO_LIST_PS)
$(ECO_MODES:%=$(ECO)/before_%.tsv) &: $(ECO)/base.spef $(STAMPS)/eco_ports $(ECO_SEQ_COPIES)
	$(call port_hold,$(ECO_BASE).def,$(ECO)/base.spef,before)
$(STAMPS)/eco_plan: $(ECO_MODES:%=$(ECO)/before_%.tsv) FORCE
	$(call stamp,$(ECO_MODES:%=$(ECO)/before_%.tsv) $(ECO_BASE).def scripts/port_hold.py,$(ECO_SETTINGS_ALL))
$(ECO)/plan.txt $(REPORTS)/eco_first_list.txt &: $(STAMPS)/eco_plan
	@python3 scripts/port_hold.py $(ECO_MODES:%=$(ECO)/before_%.tsv) --def $(ECO_BASE).def $(ECO_PORT_OPTIONS) \
	  --report $(REPORTS)/eco_first_list.txt --plan $(ECO)/plan.txt

# Take the spare gates of the plan, route the touched nets with every other net held, and splice their wiring
# into the base layout
$(STAMPS)/eco_edit: $(ECO)/plan.txt $(ECO_BASE).odb FORCE
	$(call stamp,$(ECO)/plan.txt $(ECO_BASE).odb eco/edit.tcl,)
$(ECO)/edit.def $(ECO)/touched.txt &: $(STAMPS)/eco_edit
	@mkdir -p $(LOGS)
	@ECO_BASE_DB=$(ECO_BASE).odb ECO_PLAN=$(ECO)/plan.txt ECO_TOUCHED=$(ECO)/touched.txt ECO_EDIT_DEF=$(ECO)/edit.def \
	  $(PNR) eco/edit.tcl > $(LOGS)/eco_edit.log 2>&1 || { tail -20 $(LOGS)/eco_edit.log; echo "eco: FAIL, edit"; exit 1; }
	@grep "^eco:" $(LOGS)/eco_edit.log
$(STAMPS)/eco_route: $(ECO)/edit.def $(ECO)/touched.txt FORCE
	$(call stamp,$(ECO)/edit.def $(ECO)/touched.txt eco/route.tcl,SIGNAL_LAYERS CLOCK_LAYERS ECO_THREADS)
$(ECO)/routed.def: $(STAMPS)/eco_route
	@start=$$(date +%s); ECO_EDIT_DEF=$(ECO)/edit.def ECO_TOUCHED=$(ECO)/touched.txt ECO_THREADS=$(ECO_THREADS) \
	  ECO_DRC=$(REPORTS)/eco_drc.rpt ECO_ROUTED_DEF=$@ $(PNR) eco/route.tcl > $(LOGS)/eco_route.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_route.log; echo "eco: FAIL, route, see $(LOGS)/eco_route.log"; exit 1; }; \
	  grep "^eco:" $(LOGS)/eco_route.log; echo "eco: route took $$(( $$(date +%s) - start )) s"
	@violations=$$(grep "Number of violations" $(LOGS)/eco_route.log | tail -1 | sed 's/.*= *//; s/\.$$//'); \
	  test -n "$$violations" || { echo "eco: FAIL, the route reported no violation count"; exit 1; }; \
	  test "$$violations" -eq 0 || { echo "eco: FAIL, $$violations routing violations, see $(REPORTS)/eco_drc.rpt"; exit 1; }; \
	  echo "eco: route has 0 violations"
$(STAMPS)/eco_splice: $(ECO)/routed.def $(ECO_BASE).def FORCE
	$(call stamp,$(ECO)/routed.def $(ECO_BASE).def $(ECO)/touched.txt eco/splice.py,)
$(ECO_LAYOUT).def: $(STAMPS)/eco_splice
	@python3 eco/splice.py $(ECO_BASE).def $(ECO)/routed.def $(ECO)/touched.txt $@
$(STAMPS)/eco_database: $(ECO_LAYOUT).def FORCE
	$(call stamp,$(ECO_LAYOUT).def eco/database.tcl,)
$(ECO_LAYOUT).odb: $(STAMPS)/eco_database
	@ECO_DEF=$(ECO_LAYOUT).def ECO_DB=$@ $(PNR) eco/database.tcl > $(LOGS)/eco_database.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_database.log; echo "eco: FAIL, database"; exit 1; }
	@grep "^eco:" $(LOGS)/eco_database.log
$(STAMPS)/eco_gds: $(ECO_LAYOUT).def FORCE
	$(call stamp,$(ECO_LAYOUT).def flow/gds.py,MACRO_MASTER)
$(ECO_LAYOUT).gds: $(STAMPS)/eco_gds
	@echo "eco: gds"
	@python3 flow/gds.py $(ECO_LAYOUT).def $@ $(MACRO_MASTER) > $(LOGS)/eco_gds.log 2>&1 || { tail -20 $(LOGS)/eco_gds.log; exit 1; }
	@grep "gds:" $(LOGS)/eco_gds.log
hold-eco: $(ECO_LAYOUT).odb $(ECO_LAYOUT).gds
hold-eco-database: $(ECO_LAYOUT).odb

# Port hold of the ECO layout, extracted again, against the bar, with the clock arrivals before and after
$(STAMPS)/eco_extract: $(ECO_LAYOUT).def FORCE
	$(call stamp,$(ECO_LAYOUT).def scripts/extract.tcl,ECO_CUTS)
$(ECO)/eco.spef: $(STAMPS)/eco_extract
	$(call extract,$(ECO_LAYOUT).def,eco_extract)
$(ECO_MODES:%=$(ECO)/after_%.tsv) &: $(ECO)/eco.spef $(STAMPS)/eco_ports $(ECO_SEQ_COPIES)
	$(call port_hold,$(ECO_LAYOUT).def,$(ECO)/eco.spef,after)
hold-eco-timing: $(ECO_MODES:%=$(ECO)/after_%.tsv) $(ECO)/plan.txt
	python3 scripts/check_slack.py $(ECO)/after_slack.txt
	python3 scripts/port_hold.py $(ECO_MODES:%=$(ECO)/after_%.tsv) --def $(ECO_LAYOUT).def $(ECO_PORT_OPTIONS) \
	  --report $(REPORTS)/eco_port_hold.txt --require --taken $(ECO_TAKEN) \
	  --arrivals $(ECO_MODES:%=$(ECO)/before_%_clock.tsv) $(ECO_MODES:%=$(ECO)/after_%_clock.tsv)

# Wiring of every untouched net against the base layout, and the taken spares against their list
check-wiring: $(ECO_LAYOUT).def $(ECO)/touched.txt
	python3 scripts/check_wiring.py --base $(ECO_BASE).def --eco $(ECO_LAYOUT).def --touched $(ECO)/touched.txt
check-taken: $(ECO_LAYOUT).def
	python3 scripts/check_taken.py --base $(ECO_BASE).def --eco $(ECO_LAYOUT).def --list $(ECO_TAKEN) \
	  --cap $(ECO_GROUP_GATES)
check-hold-eco: hold-eco-timing check-wiring check-taken

# Write the list of taken spares from the plan, for the ECO's record and the taken-spare check
taken-list: $(ECO)/plan.txt
	@{ echo "# Spare gates taken by the hold ECO, from the port's side to the registers. Written by make taken-list"; \
	  echo "# from the ECO's plan ($(ECO)/plan.txt)."; \
	  echo "# port  spares"; \
	  grep -v '^#' $(ECO)/plan.txt | awk -F '\t' '{ print $$1 "\t" $$4 }'; } > $(ECO_TAKEN)
	@echo "eco: $$(grep -vc '^#' $(ECO_TAKEN)) ports in $(ECO_TAKEN)"
