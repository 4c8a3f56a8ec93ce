# Simulation, model and CI targets

.PHONY: bench bench-two-state unit-benches model-test lint equiv-routed march-routed ci

# Top-level bench on the RTL, in four states
bench:
	python3 scripts/run_bench.py --build $(BUILD)/bench --simulator "$(SIM_RUN)"

# The same runs built with Verilator, in two states, as the sign-off command runs them
bench-two-state:
	python3 scripts/run_bench.py --build $(BUILD)/bench_two_state --threads $(THREADS)

# Unit benches of the front end and rename at W = 5
unit-benches:
	WIDTHS=5 FRONTEND_BUILD=$(BUILD)/unit/frontend tests/frontend/run.sh
	tests/rename/run.sh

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

# What CI runs on every landing
# Equivalence of the routed netlist
equiv-routed: views
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/views/$(DESIGN).v

# March test through the register port on the routed netlist
march-routed: views
	$(MAKE) check-march-netlist CHECK_DEF=$(RESULTS)/10_final.def CHECK_NETLIST=$(RESULTS)/views/$(DESIGN).v

ci: model-test lint bench unit-benches signoff-function place timing check-floorplan early final check-power-sources check-slack \
  equiv-routed march-routed
