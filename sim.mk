# Simulation, model and CI targets

.PHONY: bench bench-two-state unit-benches model-test lint equiv-routed march-routed ci

# Top-level bench on the RTL, in four states
bench:
	python3 scripts/run_bench.py --build $(BUILD)/bench --simulator "$(SIM_RUN)"

# The same runs built with Verilator, in two states, as the sign-off command runs them
bench-two-state:
	python3 scripts/run_bench.py --build $(BUILD)/bench_two_state --threads $(THREADS)

# Unit benches of the front end, rename and the register port
unit-benches:
	WIDTHS=5 FRONTEND_BUILD=$(BUILD)/unit/frontend tests/frontend/run.sh
	tests/rename/run.sh
	REGPORT_BUILD=$(BUILD)/unit/regport tests/regport/run.sh

# Reference model tests
model-test:
	python3 -m pytest -q model/tests

# Lint of the RTL. An output left open on purpose, as the free vectors of the integer and vector free lists, is
# no fault.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module $(DESIGN) $(RTL_FILES) tb/ICGx1_ASAP7_75t_R.sv tb/fakeram7_64x28.sv tb/hy_bench_pkg.sv

# Function checks of the sign-off command
signoff-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# Equivalence of the routed netlist, which waits for the netlist alone and not for the timing views
equiv-routed: $(RESULTS)/views/$(DESIGN).v
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/views/$(DESIGN).v

# March test through the register port on the routed netlist
march-routed: views
	$(MAKE) check-march-netlist CHECK_DEF=$(RESULTS)/$(LAYOUT).def CHECK_NETLIST=$(RESULTS)/views/$(DESIGN).v

# Run make targets one after another, with the time of each
define ci_steps
	@for target in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || { echo "ci: $$target failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci: $$target took $$(( $$(date +%s) - start )) s"; \
	done
endef

# What CI runs on every landing. The function checks and the layout share no file, so they run side by side with
# THREADS each, and their lines mix in the log. The layout goes on to its checks, the input hold at FF and the
# proof of its netlist. The march on the routed netlist and the placed timing report are left to make signoff,
# which runs them on the same layout.
CI_FUNCTION = model-test lint bench unit-benches signoff-function
CI_LAYOUT = place check-floorplan ci-routed
CI_ROUTED = final check-power-sources check-slack equiv-routed check-port-hold
.PHONY: ci-function ci-layout ci-routed ci-early ci-routed-steps
ci-function:
	$(call ci_steps,$(CI_FUNCTION))
ci-layout:
	$(call ci_steps,$(CI_LAYOUT))

# Run the early check on the placed layout beside the rest of the layout. It reads the DEF that place wrote
# and has no prerequisite, so that only one make walks the stage stamps.
ci-routed:
	@$(MAKE) --no-print-directory -j 2 ci-early ci-routed-steps
ci-early:
	@test -f $(RESULTS)/6_place.def || { echo "ci: FAIL, no placed layout for the early check"; exit 1; }
	@start=$$(date +%s); $(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $(RESULTS)/6_place.def \
	  || { echo "ci: early failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci: early took $$(( $$(date +%s) - start )) s"
ci-routed-steps:
	$(call ci_steps,$(CI_ROUTED))
ci:
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 2 ci-function ci-layout; status=$$?; \
	  echo "ci: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s"; exit $$status
