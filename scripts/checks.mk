# Own checks beside the sign-off command

# Layout under check. The netlist is written from the DEF unless a routed one is named.
CHECKS = $(BUILD)/checks
CHECK_DEF ?= $(RESULTS)/6_place.def
CHECK_NETLIST ?= $(CHECKS)/netlist.v
CHECK_SPEF ?=
CHECK_CHAINS ?= $(REPORTS)/scan_chains.txt
CHECK_SDC ?= constraints/hylia_drn_func.sdc
CHECK_PERIOD_NS ?= 0.851

# Kit cell models, with copies for the LVT and SLVT names
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
  SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
NETLIST_MODELS = $(CHECKS)/cells.v tb/hy_bench_pkg.sv tb/fakeram7_64x28.sv

.PHONY: checks check-slvt check-restore check-scan check-four-state check-four-state-netlist check-march-netlist \
  check-idle-power clock-report check-macro-clocks macro-paths

checks: check-floorplan check-slvt check-restore check-scan check-four-state check-four-state-netlist \
  check-march-netlist check-idle-power check-macro-clocks

# Stop where tools/tools.mk gives no simulator command
define need_simulator
	@test -n "$(SIM_RUN)" || { echo "$(1): FAIL, no simulator command (SIM_RUN in tools/tools.mk)"; exit 1; }
endef

# Write the netlist of a DEF
$(CHECKS)/netlist.v: $(CHECK_DEF)
	@mkdir -p $(@D)
	@CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/netlist.log; echo "netlist: FAIL, see $(CHECKS)/netlist.log"; exit 1; }
	@grep "^netlist:" $(CHECKS)/netlist.log

# Rename the RVT models for the other flavours. The primitives are shared, so only the modules are copied.
$(CHECKS)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@cat $(CELL_MODELS) > $@.new
	@for flavour in L SL; do \
	  sed -n '/^`timescale/p;/^module/,/^endmodule/p' $(CELL_MODELS) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.new; \
	done
	@mv $@.new $@
	@echo "cells: $$(grep -c '^module' $@) cell models in $@"

# SLVT share of the standard cells
check-slvt:
	python3 scripts/slvt_share.py $(CHECK_DEF)

# Checkpoint restore latency from the recovery testbench at W = 5. Its tests run at W = 8 too.
check-restore:
	@mkdir -p $(CHECKS); tests/restore/run.sh > $(CHECKS)/restore.log 2>&1; status=$$?; \
	  grep -E "^restore:" $(CHECKS)/restore.log; \
	  if [ $$status -ne 0 ]; then echo "restore_cycles: FAIL, a recovery test failed, see $(CHECKS)/restore.log"; exit 1; fi; \
	  grep -q "^FIGURE restore_cycles [0-9]" $(CHECKS)/restore.log \
	    || { echo "restore_cycles: FAIL, no figure in $(CHECKS)/restore.log"; exit 1; }; \
	  sed -n 's/^FIGURE restore_cycles \(.*\)/FIGURE restore_cycles \1\nrestore_cycles: \1 cycles at worst (limit 4)/p' $(CHECKS)/restore.log

# Scan shift through every chain of the stitched netlist
check-scan: $(CHECK_NETLIST) $(CHECKS)/cells.v
	$(call need_simulator,scan_shift)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --models $(NETLIST_MODELS) --chains $(CHECK_CHAINS) \
	  --simulator "$(SIM_RUN) scan_shift_tb $(SIM_GATES)" --build $(CHECKS)/scan

# Four-state run from an unknown start, on the RTL and on the netlist
FOUR_STATE_BENCH = tb/hy_bench_pkg.sv tb/fakeram7_64x28.sv tests/four_state/four_state_tb.sv

check-four-state:
	$(call need_simulator,four_state)
	@mkdir -p $(CHECKS)
	@echo "four_state: RTL, log in $(CHECKS)/four_state_rtl.log"
	@$(SIM_RUN) four_state_tb $(RTL_FILES) tb/ICGx1_ASAP7_75t_R.sv $(FOUR_STATE_BENCH) > $(CHECKS)/four_state_rtl.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|four_state: )" $(CHECKS)/four_state_rtl.log | grep -v "cycle [0-9]*,"; \
	  grep -q "^four_state: PASS" $(CHECKS)/four_state_rtl.log && test $$status -eq 0 \
	  || { echo "four_state: FAIL, see $(CHECKS)/four_state_rtl.log"; exit 1; }

check-four-state-netlist: $(CHECK_NETLIST) $(CHECKS)/cells.v
	$(call need_simulator,four_state)
	@echo "four_state: netlist $(CHECK_NETLIST), log in $(CHECKS)/four_state_netlist.log"
	@$(SIM_RUN) four_state_tb $(SIM_GATES) $(CHECKS)/cells.v rtl/hy_pkg.sv $(CHECK_NETLIST) $(FOUR_STATE_BENCH) \
	  > $(CHECKS)/four_state_netlist.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|four_state: )" $(CHECKS)/four_state_netlist.log | grep -v "cycle [0-9]*,"; \
	  grep -q "^four_state: PASS" $(CHECKS)/four_state_netlist.log && test $$status -eq 0 \
	  || { echo "four_state: FAIL, see $(CHECKS)/four_state_netlist.log"; exit 1; }

# March test through the register port on the netlist, once clean and once with a stuck bit in one macro's
# model. MARCH_CLEAN_FAULT gives the clean run a fault of the same form, to see the check fail.
MARCH_BENCH = tb/hy_bench_pkg.sv tb/fakeram7_64x28.sv tests/march/march_tb.sv
MARCH_STUCK_MACRO ?= 28
MARCH_STUCK_BIT ?= 13
MARCH_STUCK_VALUE ?= 1
MARCH_STUCK_FAULT = +stuck_macro=$(MARCH_STUCK_MACRO) +stuck_bit=$(MARCH_STUCK_BIT) +stuck_value=$(MARCH_STUCK_VALUE)
MARCH_CLEAN_FAULT ?=

define march_run
	@echo "march_netlist: $(1) run on $(CHECK_NETLIST), log in $(CHECKS)/march_$(1).log"
	@start=$$(date +%s); \
	  $(SIM_RUN) march_tb $(SIM_GATES) $(CHECKS)/cells.v rtl/hy_pkg.sv $(CHECK_NETLIST) $(MARCH_BENCH) +run=$(1) $(2) \
	  > $(CHECKS)/march_$(1).log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|march_netlist: )" $(CHECKS)/march_$(1).log; \
	  echo "march_netlist: $(1) run took $$(( $$(date +%s) - start )) s"; \
	  grep -q "^march_netlist: PASS $(1)$$" $(CHECKS)/march_$(1).log && test $$status -eq 0 \
	  || { echo "march_netlist: FAIL, the $(1) run failed, see $(CHECKS)/march_$(1).log"; exit 1; }
endef

check-march-netlist: $(CHECK_NETLIST) $(CHECKS)/cells.v
	$(call need_simulator,march_netlist)
	@mkdir -p $(CHECKS)
	$(call march_run,clean,+expect_fail=-1 $(MARCH_CLEAN_FAULT))
	$(call march_run,stuck,$(MARCH_STUCK_FAULT) +expect_fail=$(MARCH_STUCK_MACRO))
	@cycles=$$(sed -n 's/^FIGURE march_cycles //p' $(CHECKS)/march_clean.log); \
	  macros=$$(sed -n 's/^march_netlist: clean run, \([0-9]* of [0-9]*\) macros pass.*/\1/p' $(CHECKS)/march_clean.log); \
	  echo "march_netlist: PASS, $$macros macros pass clean in $$cycles core cycles (limit 1000)," \
	    "macro $(MARCH_STUCK_MACRO) alone fails with bit $(MARCH_STUCK_BIT) stuck at $(MARCH_STUCK_VALUE)"

# Idle over workload power of the standard cells, from the bench's windows on the netlist
check-idle-power: $(CHECK_NETLIST) $(CHECKS)/cells.v
	$(call need_simulator,idle_power)
	@for file in $(CHECK_DEF) $(CHECK_SPEF); do \
	  test -f $$file || { echo "idle_power: FAIL, no file $$file"; exit 1; }; \
	done
	python3 tests/power/activity.py --netlist $(CHECK_NETLIST) --models $(NETLIST_MODELS) rtl/hy_pkg.sv \
	  --simulator "$(SIM_RUN)" --options "$(SIM_GATES) $(SIM_RANDOM_START)" --activity "$(SIM_ACTIVITY)" \
	  --period-ns $(CHECK_PERIOD_NS) --build $(CHECKS)/power
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF="$(CHECK_SPEF)" CHECK_SDC=$(CHECK_SDC) POWER_SCOPE=power_tb/bench/dut \
	  POWER_WORKLOAD_SAIF=$(CHECKS)/power/workload.saif POWER_IDLE_SAIF=$(CHECKS)/power/idle.saif \
	  POWER_REPORTS=$(CHECKS)/power $(OPENROAD) -threads $(THREADS) scripts/idle_power.tcl > $(CHECKS)/power/power.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|idle_power: )" $(CHECKS)/power/power.log; \
	  grep -q "^idle_power: PASS" $(CHECKS)/power/power.log && test $$status -eq 0 \
	  || { echo "idle_power: FAIL, see $(CHECKS)/power/power.log"; exit 1; }

# Clock arrival at the port registers and macros of a layout with a built tree, at one corner
CHECK_CORNER ?= SS
clock-report:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF="$(CHECK_SPEF)" CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$(CHECK_CORNER) \
	  CHECK_MACRO_RECORD=$(CHECKS)/macro_clocks_$(CHECK_CORNER).txt CHECK_MACRO_BOUND_PS=$(CHECK_MACRO_BOUND_PS) \
	  $(OPENROAD) -threads $(THREADS) scripts/clock_report.tcl > $(CHECKS)/clock_report_$(CHECK_CORNER).log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|clock_report: )" $(CHECKS)/clock_report_$(CHECK_CORNER).log; exit $$status

# Worst paths at the macros' clock gates, read data and inputs, at SS and FF
macro-paths: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	@for corner in SS FF; do \
	  spef=$(CHECK_SPEF_DIR)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).spef; \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$$corner \
	    CHECK_PATHS=$(CHECKS)/macro_paths_$$corner.txt $(OPENROAD) -threads $(THREADS) scripts/macro_paths.tcl \
	    > $(CHECKS)/macro_paths_$$corner.log 2>&1; status=$$?; \
	  grep -E "^macro_paths: " $(CHECKS)/macro_paths_$$corner.log; \
	  test $$status -eq 0 || { echo "macro_paths: FAIL, see $(CHECKS)/macro_paths_$$corner.log"; exit 1; }; \
	done

# Each macro's clock pin within the tree's skew bound of the registers' mean arrival at SS and FF, on the
# parasitics of each corner, and its slew at TT recorded
CHECK_SPEF_DIR ?= $(RESULTS)/views
check-macro-clocks: $(CHECK_DEF)
	@for corner in SS FF; do \
	  spef=$(CHECK_SPEF_DIR)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).spef; \
	  test -f $$spef || { echo "macro_clocks: FAIL, no parasitics $$spef"; exit 1; }; \
	  $(MAKE) --no-print-directory clock-report CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_MACRO_BOUND_PS=$(CTS_MAX_SKEW) \
	    || { echo "macro_clocks: FAIL at $$corner"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory clock-report CHECK_CORNER=TT CHECK_SPEF=$(CHECK_SPEF_DIR)/$(DESIGN)_ss.spef \
	  CHECK_MACRO_BOUND_PS= || { echo "macro_clocks: FAIL at TT"; exit 1; }
	@echo "macro_clocks: PASS, records in $(CHECKS)/macro_clocks_SS.txt, _FF.txt and _TT.txt"
