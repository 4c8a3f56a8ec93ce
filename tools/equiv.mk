# Equivalence check of a netlist against the RTL

# Netlist under check and the stages of the synthesis run that built it
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET ?= 1800

# Libraries as synthesis reads them, SS only
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(EQUIV_LIB_DIR)/fakeram7_64x28.lib

# Every clock of the design, and the scan ports
EQUIV_CLOCKS ?= $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUTPUTS ?= scan_out

# Tap, fill and decap cells, which have no function
EQUIV_PHYSICAL_CELLS ?= TAPCELL FILLER DECAP

empty :=
space := $(empty) $(empty)
comma := ,
quote_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "equiv: FAIL, no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: FAIL, no clocks in design.json"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in

# Write the reference with the read options of tools/synth.tcl, without the scan outputs
	@echo "equiv: reference from $(words $(RTL_FILES)) files"
	@$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@echo "equiv: reference has $$(grep -c '^x ' $(EQUIV_DIR)/findings.txt) findings of x, taken as don't care"

# Copy the netlist without the scan outputs, and the stages as hints
	@echo "equiv: netlist $(EQUIV_NETLIST)"
	@python3 scripts/strip_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(DESIGN) \
	  $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) || { echo "equiv: FAIL, netlist copy"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages

# Write the job, and drop the cells without function that the netlist holds
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(call quote_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quote_list,$(EQUIV_CLOCKS))|" -e "s|@CONSTANTS@|{$(EQUIV_SCAN_ENABLE): 0}|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@physical=$$(grep -oE '^\s*($(subst $(space),|,$(strip $(EQUIV_PHYSICAL_CELLS))))[A-Za-z0-9_]*' $(EQUIV_DIR)/in/net.v \
	  | sort -u | sed "s/^\s*/'/; s/$$/'/" | paste -sd, | sed 's/,/, /g'); \
	  if [ -n "$$physical" ]; then echo "ignored_cells: [$$physical]" >> $(EQUIV_DIR)/job.yaml; \
	  echo "equiv: cells without function dropped: $$physical"; fi

# Run in the real folder, because the checker refuses a path through a link
	@cd $$(realpath $(EQUIV_DIR)) || exit 1; start=$$(date +%s); \
	  timeout $$(( $(EQUIV_BUDGET) + 600 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z_-]*\) (exit [0-9]*).*/\1/p' run.log | tail -1); \
	  echo "equiv: $${verdict:-NO VERDICT} (exit $$status) in $$seconds s, $(EQUIV_NETLIST) against the RTL"; \
	  if [ $$status -ne 0 ]; then grep -E 'diagnosis|Verdict' run.log | tail -12; \
	    echo "equiv: FAIL, see $(EQUIV_DIR)/run.log and $(EQUIV_DIR)/report.json"; exit 1; fi
