# Input port hold at FF

# Clock of the input ports, the block's own hold bar at FF in ps, and the ports whose endpoints are listed
PORT_CLOCK ?= clk
PORT_HOLD_BAR ?= 10
PORT_LIST_PS ?= 15
PORT_MODES = func shift bist
# Via resistance of each cut layer in ohms, as sign-off sets it for its extraction
PORT_CUTS ?= V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

PORT_HOLD = $(BUILD)/port_hold
PORT_LAYOUT = $(RESULTS)/$(LAYOUT)

.PHONY: check-port-hold

# Liberty as sign-off reads it, with the clock gates' clock-to-output conditions dropped
PORT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
port_seq_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(PORT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))
port_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(PORT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) $(PORT_LIB_DIR)/fakeram7_64x28.lib \
  $(addprefix $(PORT_HOLD)/libs/,$(notdir $(call port_seq_libs,$(1))))
PORT_SEQ_COPIES = $(addprefix $(PORT_HOLD)/libs/,$(notdir $(call port_seq_libs,FF) $(call port_seq_libs,SS)))
$(PORT_HOLD)/libs/%.lib: $(PORT_LIB_DIR)/%.lib scripts/liberty_clock_gate.py
	@mkdir -p $(@D)
	@python3 scripts/liberty_clock_gate.py $< $@

# Extract the layout with sign-off's rules and via resistances
$(STAMPS)/port_extract: $(PORT_LAYOUT).def FORCE
	$(call stamp,$(PORT_LAYOUT).def scripts/extract.tcl,PORT_CUTS LAYOUT)
$(PORT_HOLD)/layout.spef: $(STAMPS)/port_extract
	@mkdir -p $(@D) $(LOGS)
	@echo "port_hold: extract $(PORT_LAYOUT).def"
	@start=$$(date +%s); EXTRACT_DEF=$(PORT_LAYOUT).def EXTRACT_SPEF=$@ EXTRACT_CUTS="$(PORT_CUTS)" \
	  $(OPENROAD) -threads 1 scripts/extract.tcl > $(LOGS)/port_extract.log 2>&1 \
	  || { tail -20 $(LOGS)/port_extract.log; echo "port_hold: FAIL, extraction, see $(LOGS)/port_extract.log"; exit 1; }; \
	  grep "^extract:" $(LOGS)/port_extract.log; echo "port_hold: extraction took $$(( $$(date +%s) - start )) s"

# Time the input ports at FF in each mode, and the whole block at SS in func, the four sessions side by side.
# The func sessions also write the block's worst setup and hold.
$(STAMPS)/port_timing: FORCE
	$(call stamp,scripts/port_hold.tcl $(SDC_FILES),PORT_LIST_PS)
$(PORT_MODES:%=$(PORT_HOLD)/%.tsv) &: $(PORT_HOLD)/layout.spef $(STAMPS)/port_timing $(PORT_SEQ_COPIES)
	@start=$$(date +%s); pids=""; for run in $(PORT_MODES:%=%:FF) func:SS; do \
	  mode=$${run%:*}; corner=$${run#*:}; name=$$mode$$([ $$corner = SS ] && echo _ss); \
	  if [ $$corner = SS ]; then libs="$(call port_libs,SS)"; else libs="$(call port_libs,FF)"; fi; \
	  PORT_DEF=$(PORT_LAYOUT).def PORT_SPEF=$(PORT_HOLD)/layout.spef PORT_SDC=constraints/hylia_drn_$$mode.sdc \
	    PORT_MODE=$$mode PORT_LIBS="$$libs" PORT_LIST_PS=$(PORT_LIST_PS) PORT_OUT=$(PORT_HOLD)/$$name.tsv \
	    PORT_CORNER=$$(echo $$corner | tr A-Z a-z) PORT_SLACK=$$([ $$mode = func ] && echo $(PORT_HOLD)/$${name}_slack.txt) \
	    $(OPENROAD) -threads 1 scripts/port_hold.tcl > $(LOGS)/port_hold_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(PORT_MODES) func_ss; do grep "^port_hold:" $(LOGS)/port_hold_$$name.log; done; \
	test $$status -eq 0 || { echo "port_hold: FAIL, port timing, see $(LOGS)/port_hold_*.log"; exit 1; }; \
	cat $(PORT_HOLD)/func_ss_slack.txt $(PORT_HOLD)/func_slack.txt > $(PORT_HOLD)/slack.txt; \
	echo "port_hold: port timing took $$(( $$(date +%s) - start )) s"

# Hold the worst input hold of every port against the bar, and the block's setup and hold in the same sessions
check-port-hold: $(PORT_MODES:%=$(PORT_HOLD)/%.tsv)
	python3 scripts/check_slack.py $(PORT_HOLD)/slack.txt
	python3 scripts/port_hold.py $(PORT_MODES:%=$(PORT_HOLD)/%.tsv) --def $(PORT_LAYOUT).def --clock $(PORT_CLOCK) \
	  --bar $(PORT_HOLD_BAR) --target $(PORT_HOLD_BAR) --report $(REPORTS)/port_hold.txt --require
