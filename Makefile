# Hylia-DRN build

include tools/tools.mk
include flow/settings.mk

DESIGN = hylia_drn
BUILD ?= build/$(DESIGN)
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
THREADS ?= 4
OPENROAD ?= openroad -exit -no_init
STA ?= sta -no_init -exit
SIGNOFF ?= signoff
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || \
  echo rtl/hy_pkg.sv $(filter-out rtl/hy_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
STAGES = floorplan macros pins pdn scan place
# Layout that the hand-off views, pictures and own checks read
LAYOUT ?= 10_final

export FLOW_HOME THREADS RESULTS REPORTS NETLIST LAYOUT
export $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(MACRO_SETTINGS) $(PIN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS)
export $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINAL_SETTINGS) $(VIEW_SETTINGS)

.PHONY: all synth cells floorplan place timing picture early check-floorplan check-slack cts route eco final views check-views \
  layout-views route-picture unit-picture doc-picture signoff signoff-command own-checks power-sources \
  check-power-sources ir-estimate clean FORCE
all: place timing picture check-floorplan

# Hash the files and settings that a stage reads, and rewrite its stamp only when the hash changes, so that a
# stage is redone on a change of content and never on a date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one layout stage with its log, and print its run time and its own summary lines
define stage
	@mkdir -p $(LOGS)
	@echo "flow: $(1)"
	@start=$$(date +%s); $(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	  grep "^$(1): " $(LOGS)/$(1).log || true; echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(NETLIST)
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTH_SETTINGS) RTL_FILES)
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) files"
	@DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(@D) SYNTH_SDC=constraints/hylia_drn_flow.sdc SYNTH_RTL="$(RTL_FILES)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@grep "synth:" $(LOGS)/synth.log

# Cell count by unit, from a build that groups the cells into their modules
cells: $(BUILD)/synth_units/cells.rpt
$(BUILD)/synth_units/cells.rpt: $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	@DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(@D) SYNTH_SDC=constraints/hylia_drn_flow.sdc SYNTH_RTL="$(RTL_FILES)" SYNTH_UNITS=1 \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth_units.log 2>&1 || { tail -30 $(LOGS)/synth_units.log; exit 1; }
	@cat $@

# Floorplan, macros, pins and power grid
floorplan: $(RESULTS)/4_pdn.odb
$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/kit.tcl flow/floorplan.tcl $(SDC_FILES),$(FLOORPLAN_SETTINGS))
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan)
$(STAMPS)/macros: $(RESULTS)/1_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/1_floorplan.odb flow/macros.tcl,$(MACRO_SETTINGS))
$(RESULTS)/2_macros.odb: $(STAMPS)/macros
	$(call stage,macros)
$(STAMPS)/pins: $(RESULTS)/2_macros.odb FORCE
	$(call stamp,$(RESULTS)/2_macros.odb flow/pins.tcl,$(PIN_SETTINGS) $(PDN_SETTINGS))
$(RESULTS)/3_pins.odb: $(STAMPS)/pins
	$(call stage,pins)
$(STAMPS)/pdn: $(RESULTS)/3_pins.odb FORCE
	$(call stamp,$(RESULTS)/3_pins.odb flow/pdn.tcl flow/grid.tcl,$(PDN_SETTINGS) MACRO_MASTER)
$(RESULTS)/4_pdn.odb: $(STAMPS)/pdn
	$(call stage,pdn)

# Scan flops, placement and chains
place: $(RESULTS)/6_place.def
$(STAMPS)/scan: $(RESULTS)/4_pdn.odb FORCE
	$(call stamp,$(RESULTS)/4_pdn.odb flow/scan.tcl,FAST_FLOPS)
$(RESULTS)/5_scan.odb: $(STAMPS)/scan
	$(call stage,scan)
$(STAMPS)/place: $(RESULTS)/5_scan.odb FORCE
	$(call stamp,$(RESULTS)/5_scan.odb flow/place.tcl flow/spares.tcl $(SDC_FILES),$(SCAN_SETTINGS) $(PLACE_SETTINGS) \
	  MACRO_HALO_X MACRO_HALO_Y)
$(RESULTS)/6_place.odb $(RESULTS)/6_place.def &: $(STAMPS)/place
	$(call stage,place)

# Clock trees and hold repair
cts: $(RESULTS)/7_cts.odb
$(STAMPS)/cts: $(RESULTS)/6_place.odb FORCE
	$(call stamp,$(RESULTS)/6_place.odb flow/corners.tcl flow/cts.tcl flow/report.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(CTS_SETTINGS) MACRO_MASTER)
$(RESULTS)/7_cts.odb: $(STAMPS)/cts
	$(call stage,cts)

# Global and detailed routing
route: $(RESULTS)/8_route.odb
$(STAMPS)/route: $(RESULTS)/7_cts.odb FORCE
	$(call stamp,$(RESULTS)/7_cts.odb flow/corners.tcl flow/route.tcl flow/report.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS))
$(RESULTS)/8_route.odb $(RESULTS)/8_route.def $(RESULTS)/8_route.spef &: $(STAMPS)/route
	$(call stage,route)

# Timing ECO on the routed design
eco: $(RESULTS)/9_eco.odb
$(STAMPS)/eco: $(RESULTS)/8_route.odb $(RESULTS)/8_route.spef FORCE
	$(call stamp,$(RESULTS)/8_route.odb $(RESULTS)/8_route.spef flow/corners.tcl flow/eco.tcl flow/report.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS))
$(RESULTS)/9_eco.odb: $(STAMPS)/eco
	$(call stage,eco)

# Fill, final database and GDS, with the feed points for IR
final: $(RESULTS)/10_final.gds
$(STAMPS)/final: $(RESULTS)/9_eco.odb FORCE
	$(call stamp,$(RESULTS)/9_eco.odb flow/kit.tcl flow/final.tcl flow/bumps.tcl,$(FINAL_SETTINGS))
$(RESULTS)/10_final.odb $(RESULTS)/10_final.def &: $(STAMPS)/final
	$(call stage,final)
$(STAMPS)/gds: $(RESULTS)/10_final.def FORCE
	$(call stamp,$(RESULTS)/10_final.def flow/gds.py,MACRO_MASTER)
$(RESULTS)/10_final.gds: $(STAMPS)/gds
	@echo "flow: gds"
	@python3 flow/gds.py $(RESULTS)/10_final.def $@ $(MACRO_MASTER) > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep "gds:" $(LOGS)/gds.log

# Hand-off views: GDS, abstract, pin list, netlist and parasitics, then constraints and Liberty of each mode, each
# mode and corner in a session of its own. layout-views makes the layout session's files alone, so that the routed
# netlist does not wait for the timing sessions.
VIEWS = $(RESULTS)/views
VIEW_CORNERS = ss ff
VIEW_MODES = func shift bist
VIEW_LAYOUT = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.csv $(VIEWS)/$(DESIGN).v \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_SDC = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_LIB = $(VIEW_SDC:.sdc=.lib)
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_LIB)
views: $(VIEW_FILES)
layout-views: $(VIEW_LAYOUT)

# Run one session of the view script with its log, and print its summary lines and run time
define view
	@mkdir -p $(LOGS)
	@echo "views: $(2)"
	@start=$$(date +%s); $(1) $(PNR) flow/views.tcl > $(LOGS)/views_$(2).log 2>&1 \
	  || { tail -20 $(LOGS)/views_$(2).log; echo "views: $(2) failed, see $(LOGS)/views_$(2).log"; exit 1; }; \
	  grep "^views: " $(LOGS)/views_$(2).log; echo "views: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Stamp the layout session apart from the constraints, so that a change of constraints leaves the netlist alone
$(STAMPS)/views: $(RESULTS)/$(LAYOUT).odb FORCE
	$(call stamp,$(RESULTS)/$(LAYOUT).odb flow/corners.tcl flow/views.tcl,$(VIEW_SETTINGS) LAYOUT)
$(STAMPS)/view_modes: FORCE
	$(call stamp,flow/corners.tcl flow/views.tcl $(SDC_FILES),)
$(VIEW_LAYOUT) &: $(STAMPS)/views
	$(call view,VIEW=layout,layout)
$(VIEWS)/$(DESIGN)_%_ss.sdc: $(VIEWS)/$(DESIGN)_ss.spef $(STAMPS)/view_modes
	$(call view,VIEW=sdc MODE=$* CORNER=ss,$*_ss)
$(VIEWS)/$(DESIGN)_%_ff.sdc: $(VIEWS)/$(DESIGN)_ff.spef $(STAMPS)/view_modes
	$(call view,VIEW=sdc MODE=$* CORNER=ff,$*_ff)
$(VIEWS)/$(DESIGN)_%_ss.lib: $(VIEWS)/$(DESIGN)_ss.spef $(STAMPS)/view_modes
	$(call view,VIEW=lib MODE=$* CORNER=ss,lib_$*_ss)
$(VIEWS)/$(DESIGN)_%_ff.lib: $(VIEWS)/$(DESIGN)_ff.spef $(STAMPS)/view_modes
	$(call view,VIEW=lib MODE=$* CORNER=ff,lib_$*_ff)
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/$(LAYOUT).gds
	@mkdir -p $(@D)
	@cp $< $@
	@echo "views: GDS in $@"

# Hand-off views against the block's own timing at its ports, and the constraints read by a bare timer
VIEW_BOUND_PS ?= 5
check-views: views
	python3 scripts/check_views.py --views $(VIEWS) --results $(RESULTS) --platform $(FLOW_HOME)/platforms/asap7 \
	  --layout $(LAYOUT) --work $(BUILD)/checks/views --pnr "$(PNR)" --sta "$(STA)" --jobs $(THREADS) \
	  --bound-ps $(VIEW_BOUND_PS)

# Routed layout picture
ROUTE_PICTURE_RESOLUTION ?= 0.4
route-picture: $(REPORTS)/$(DESIGN)_route.png
$(STAMPS)/route_picture: $(RESULTS)/$(LAYOUT).def FORCE
	$(call stamp,$(RESULTS)/$(LAYOUT).def flow/picture.tcl,ROUTE_PICTURE_RESOLUTION)
$(REPORTS)/$(DESIGN)_route.png: $(STAMPS)/route_picture
	@mkdir -p $(LOGS)
	@PICTURE_DEF=$(RESULTS)/$(LAYOUT).def PICTURE=$@ PICTURE_RESOLUTION=$(ROUTE_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(LOGS)/route_picture.log 2>&1 || { tail -20 $(LOGS)/route_picture.log; exit 1; }
	@echo "picture: $@"

# Routed layout picture with the cells coloured by unit and the spare cells marked, and its copy for the README
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
UNIT_PICTURE_DEF ?= $(RESULTS)/$(LAYOUT).def
PICTURE_MARK ?= spare_
PICTURE_MARK_LABEL ?= spare cells
PICTURE_TAKEN ?=
unit-picture: $(REPORTS)/$(DESIGN)_units.png
$(STAMPS)/unit_picture: $(UNIT_PICTURE_DEF) FORCE
	$(call stamp,$(UNIT_PICTURE_DEF) scripts/unit_picture.py $(PICTURE_TAKEN),PICTURE_MARK PICTURE_MARK_LABEL)
$(REPORTS)/$(DESIGN)_units.png: $(STAMPS)/unit_picture
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(UNIT_PICTURE_DEF) $@ $(if $(PICTURE_MARK),--mark $(PICTURE_MARK) \
	  --mark-label "$(PICTURE_MARK_LABEL)") $(if $(PICTURE_TAKEN),--taken $(PICTURE_TAKEN)) \
	  || { rm -f $@; exit 1; }
doc-picture: $(REPORTS)/$(DESIGN)_units.png
	cp $< doc/images/$(DESIGN)_layout.png

# Sign-off of the final layout and the project's own checks on it, side by side. OWN_CHECKS names their make
# targets, SIGNOFF_ARGS can add options such as --out, and SIGNOFF_JOBS sets the sign-off command's jobs apart
# from the flow's threads. The sign-off command gets no prerequisite of its own, so that only one make walks the
# stage stamps.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
OWN_CHECKS ?= checks check-views check-port-hold
signoff: timing final views route-picture check-power-sources
	@$(MAKE) --no-print-directory -j 2 signoff-command own-checks
signoff-command:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
own-checks:
ifneq ($(strip $(OWN_CHECKS)),)
	$(MAKE) $(OWN_CHECKS) CHECK_DEF=$(RESULTS)/$(LAYOUT).def CHECK_NETLIST=$(VIEWS)/$(DESIGN).v \
	  CHECK_SPEF=$(VIEWS)/$(DESIGN)_ss.spef
endif
# Copy the layout's feed points into the sign-off configuration
power-sources: $(RESULTS)/10_final.odb
	python3 scripts/power_sources.py $(REPORTS)/power_sources.toml signoff/$(DESIGN).toml --write

# Static IR estimate of each rail by the router's grid analysis, from the instance power of a sign-off run.
# IR_BUMP_PITCH places a bump array of another pitch in um in place of the layout's feed points.
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_MACRO_MW ?= 1.0
IR_DB ?= $(RESULTS)/$(LAYOUT).odb
IR_BUMP_PITCH ?=
IR_RUN = $(if $(IR_BUMP_PITCH),pitch_$(IR_BUMP_PITCH),layout)
ir-estimate: $(IR_DB)
	@test -f $(IR_POWER) || { echo "ir_grid: FAIL, no instance power in $(IR_POWER)"; exit 1; }
	@mkdir -p $(BUILD)/ir/$(IR_RUN) $(LOGS)
	@for net in VDD VSS; do \
	  log=$(LOGS)/ir_$(IR_RUN)_$$net.log; \
	  IR_DB=$(IR_DB) IR_NET=$$net IR_VOLTS=0.7 IR_POWER=$(IR_POWER) IR_MACRO_MW=$(IR_MACRO_MW) IR_SOURCE_SIZE=1.6 \
	    IR_SOURCES=$(if $(IR_BUMP_PITCH),,$(REPORTS)/power_sources.toml) $(if $(IR_BUMP_PITCH),BUMP_PITCH=$(IR_BUMP_PITCH) \
	    REPORTS=$(BUILD)/ir/$(IR_RUN)) IR_OUT=$(BUILD)/ir/$(IR_RUN)/$$net $(PNR) scripts/ir_grid.tcl \
	    > $$log 2>&1 || { tail -20 $$log; echo "ir_grid: FAIL, see $$log"; exit 1; }; \
	  grep "^ir_grid:" $$log; \
	  grep -q "Percentage drop" $$log || { echo "ir_grid: FAIL, no drop reported for $$net"; exit 1; }; \
	  echo "ir_grid: $$net $$(grep 'Percentage drop' $$log | sed 's/.*: *//') worst drop ($(IR_RUN))"; \
	done

# See that the sign-off configuration holds the layout's feed points
check-power-sources: $(RESULTS)/10_final.odb
	python3 scripts/power_sources.py $(REPORTS)/power_sources.toml signoff/$(DESIGN).toml

# Routed slack against the pending list
check-slack: $(RESULTS)/9_eco.odb
	python3 scripts/check_slack.py $(REPORTS)/eco_slack.txt

# Placed timing at SS in func and bist
timing: $(REPORTS)/timing_func.rpt $(REPORTS)/timing_bist.rpt
$(STAMPS)/timing_%: $(RESULTS)/6_place.odb FORCE
	$(call stamp,$(RESULTS)/6_place.odb flow/kit.tcl flow/timing.tcl $(SDC_FILES),PLACE_SETTINGS)
$(REPORTS)/timing_%.rpt: $(STAMPS)/timing_%
	@mkdir -p $(LOGS)
	@MODE=$* $(PNR) flow/timing.tcl > $(LOGS)/timing_$*.log 2>&1 || { tail -30 $(LOGS)/timing_$*.log; exit 1; }
	@grep "timing:" $(LOGS)/timing_$*.log

# Layout picture
picture: $(REPORTS)/$(DESIGN)_place.png
$(STAMPS)/picture: $(RESULTS)/6_place.def FORCE
	$(call stamp,$(RESULTS)/6_place.def flow/picture.tcl,)
$(REPORTS)/$(DESIGN)_place.png: $(STAMPS)/picture
	@mkdir -p $(LOGS)
	@PICTURE_DEF=$(RESULTS)/6_place.def PICTURE=$@ PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

# Floorplan and scan targets on the placed design
PLACED_DEF ?= $(RESULTS)/6_place.def
FLOORPLAN_REPORT ?= $(REPORTS)/floorplan.txt
FLOORPLAN_DEF ?= $(RESULTS)/1_floorplan.def
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.mk --floorplan $(FLOORPLAN_REPORT) \
	  --floorplan-def $(FLOORPLAN_DEF) --chains $(CHECK_CHAINS) $(PLACED_DEF)

# Constraints and taps on the placed design
early: $(RESULTS)/6_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $(RESULTS)/6_place.def

clean:
	rm -rf $(BUILD)

.PRECIOUS: $(STAMPS)/timing_%
FORCE:

include scripts/port_hold.mk
include sim.mk
include scripts/checks.mk
include tools/equiv.mk
