# Quilotoa-RAB build

DESIGN := quilotoa_rab
BUILD ?= build/$(DESIGN)
export BUILD_DIR := $(BUILD)
THREADS ?= 8
# The detailed router's result follows its thread count: route-3 ran with 12
ROUTE_THREADS ?= 12
MODES := full reduced shift
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

SHELL := /bin/bash
PYTHON_EXE ?= python3
OPENROAD := openroad -no_splash -exit
YOSYS := yosys -q

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) scripts/sram_corner_scale.py
SETUP := flow/$(DESIGN)/setup.tcl
SDC_FILES := $(sort $(wildcard sdc/*.sdc))

# Stage inputs, whose content decides whether a stage runs again
SYNTH_INPUTS := $(RTL_FILES) flow/$(DESIGN)/synth.tcl flow/lib/kit.tcl $(SETUP)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(FLOW_LIB) $(SETUP)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/$(DESIGN)/place.tcl flow/$(DESIGN)/report.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
CTS_INPUTS := $(BUILD)/3_place.odb flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/report.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
GRT_SETUP_INPUTS := $(BUILD)/4_cts.odb flow/$(DESIGN)/test_ports.tcl flow/$(DESIGN)/grt_setup.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
GRT_INPUTS := $(BUILD)/5_1_setup.odb flow/$(DESIGN)/port_hold.tcl flow/$(DESIGN)/global_route.tcl flow/$(DESIGN)/report.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb flow/$(DESIGN)/detail_route.tcl $(FLOW_LIB) $(SETUP)
ECO_INPUTS := $(BUILD)/5_2_route.odb flow/$(DESIGN)/eco.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
# The final stage takes the second ECO round's database
ROUTED ?= 5_5_hold
FINAL_INPUTS := $(BUILD)/$(ROUTED).odb flow/$(DESIGN)/final.tcl flow/lib/gds.sh flow/$(DESIGN)/report.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)

.PHONY: all synth floorplan place cts grt-setup grt hold route eco eco-vt eco-hold eco-hold2 final handoff signoff sources check-sources picture picture-route picture-clock ci check-floorplan check-cells check-slvt check-fourstate check-throughput early signoff-bench model clean-flow

all: place check-cells check-slvt check-floorplan

# Run a stage unless the hash of its inputs matches the one it last ran on
# $(1) stage name, $(2) input files, $(3) output file, $(4) command
define stage
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs
	@key=$$(sha256sum $(2) | sha256sum | cut -c1-16); \
	stamp=$(BUILD)/stamps/$(1); \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, kept $(3)"; \
	else \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  rm -f $$stamp; start=$$(date +%s); \
	  if ! ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	  echo $$key > $$stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Reports of one stage, the modes side by side, each mode's corners in
# turn (the fast session appends to the slow one's summary)
# $(1) stage
# The braces keep a failure of the step before the call from being lost.
define mode_reports
{ for mode in $(MODES); do \
	    ( for corner in slow fast; do STAGE=$(1) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/report.tcl || exit 1; done ) \
	      > $(BUILD)/logs/$(1)_report_$$mode.log 2>&1 & \
	  done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  test $$status = 0 || { tail -n 20 $(BUILD)/logs/$(1)_report_*.log; exit 1; }; }
endef

# Synthesis
synth:
	$(call stage,1_synth,$(SYNTH_INPUTS),$(BUILD)/1_synth.v,\
	  RTL_FILES="$(RTL_FILES)" NETLIST=$(BUILD)/1_synth.v $(YOSYS) -c flow/$(DESIGN)/synth.tcl -l $(BUILD)/logs/1_synth.yosys.log)

# SRAM views at SS and FF, scaled from the kit's typical view
SRAM_VIEWS := $(foreach corner,SS TT FF,$(BUILD)/lib/fakeram_256x128_$(corner).lib)
$(SRAM_VIEWS) &: scripts/sram_corner_scale.py
	python3 scripts/sram_corner_scale.py $(BUILD)/lib

# Floorplan, pins, taps, scan swap and power grid
floorplan: synth $(SRAM_VIEWS)
	$(call stage,2_floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/2_floorplan.odb,\
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

# Placement, scan stitch and repair, with a report of every mode
place: floorplan
	$(call stage,3_place,$(PLACE_INPUTS),$(BUILD)/3_place.odb,\
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/place.tcl && \
	  for mode in $(MODES); do \
	    for corner in slow fast; do STAGE=3_place MODE=$$mode CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/report.tcl || exit 1; done; \
	  done)
	@cat $(BUILD)/reports/3_place_*_slack.txt

# Clock trees, then setup repair with the tree in place
cts: place
	$(call stage,4_cts,$(CTS_INPUTS),$(BUILD)/4_cts.odb,\
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/clock.tcl && \
	  for mode in $(MODES); do \
	    for corner in slow fast; do STAGE=4_cts MODE=$$mode CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/report.tcl || exit 1; done; \
	  done)
	@cat $(BUILD)/reports/4_cts_*_slack.txt

# Scan enable buffering, then global route with design and setup repair in
# full at SS, one corner loaded
grt-setup: cts
	$(call stage,5_1_setup,$(GRT_SETUP_INPUTS),$(BUILD)/5_1_setup.odb,\
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/test_ports.tcl && \
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/grt_setup.tcl)

# Fresh global route, hold repair in every mode at SS and FF, port and SRAM
# input hold one corner and mode a session, design repair on fresh routes,
# a last fresh global route and antenna repair.
# Each mode's constraints are first resolved in a session of its own; the
# modes' sessions run side by side.
grt: grt-setup
	$(call stage,5_1_grt,$(GRT_INPUTS),$(BUILD)/5_1_grt.odb,\
	  for mode in $(MODES); do \
	    MODE=$$mode THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/global_route.tcl > $(BUILD)/logs/5_1_grt_$$mode.log 2>&1 & \
	  done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  test $$status = 0 || { tail -n 20 $(BUILD)/logs/5_1_grt_*.log; exit 1; }; \
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/global_route.tcl && \
	  for corner in slow fast; do for mode in $(MODES); do \
	    CORNER=$$corner MODE=$$mode THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/port_hold.tcl || exit 1; \
	  done; done && \
	  PHASE=design THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/global_route.tcl && \
	  PHASE=final THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/global_route.tcl && \
	  grep '^scenes:' $(BUILD)/logs/5_1_setup.log $(BUILD)/logs/5_1_grt.log | cut -d: -f2- > $(BUILD)/reports/5_1_grt_scenes.txt && \
	  $(call mode_reports,5_1_grt))
	@cat $(BUILD)/reports/5_1_grt_*_slack.txt

# Trial: hold in every mode at SS and FF, on fresh global routes
# Each mode's constraints are first resolved in a session of its own. The
# detailed route does not take this database (closure record, hold-3).
HOLD_INPUTS := $(BUILD)/5_1_grt.odb flow/$(DESIGN)/hold.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
hold: grt
	$(call stage,5_1_hold,$(HOLD_INPUTS),$(BUILD)/5_1_hold.odb,\
	  for mode in $(MODES); do \
	    MODE=$$mode THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/hold.tcl || exit 1; \
	  done && \
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/hold.tcl && \
	  grep '^scenes:' $(BUILD)/logs/5_1_hold.log > $(BUILD)/reports/5_1_hold_scenes.txt)
	@cat $(BUILD)/reports/5_1_hold_scenes.txt

# Detailed route
route: grt
	$(call stage,5_2_route,$(ROUTE_INPUTS),$(BUILD)/5_2_route.odb,\
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/detail_route.tcl)
	@grep -c violation $(BUILD)/reports/5_2_route_drc.rpt || true

# Timing ECO on the routed wires, hold at FF, then setup and hold at SS
eco: route
	$(call stage,5_3_eco,$(ECO_INPUTS),$(BUILD)/5_3_eco.odb,\
	  CORNER=fast INPUT=5_2_route OUTPUT=5_3_eco_fast THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/eco.tcl && \
	  CORNER=slow INPUT=5_3_eco_fast OUTPUT=5_3_eco THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/eco.tcl)
	@cat $(BUILD)/reports/5_3_eco*_drc.rpt 2>/dev/null | grep -c violation || true

# Threshold-voltage swaps on the failing setup paths of the routed
# database, no cell moved or added. Only the worst path of each failing
# endpoint is taken, which ended in 3 minutes on route-3 (vt-1), where a
# tenth of the total had not ended after 70.
VT_INPUTS := $(BUILD)/5_2_route.odb flow/$(DESIGN)/eco_vt.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
VT_REPAIR_TNS ?= 0
eco-vt: route
	$(call stage,5_3_vt,$(VT_INPUTS),$(BUILD)/5_3_vt.odb,\
	  REPAIR_TNS=$(VT_REPAIR_TNS) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/eco_vt.tcl)
	@grep '^eco_vt: swapped' $(BUILD)/logs/5_3_vt.log

# Slew, setup and hold ECO on the threshold-voltage ECO's database
# Each corner and mode is timed in a session of its own and lists its
# endpoints' hold and setup slack (test_mode free in shift). One session
# then repairs slew on the extracted wires at SS by upsizing drivers, then
# setup at SS by sizing alone, puts delay buffers in front of the endpoints
# under the hold target at any corner and mode, within each one's setup
# slack at SS, legalizes the new cells and routes the whole block again on
# the global route's guides, with the route stage's thread count.
HOLD_ECO_INPUTS := $(BUILD)/5_3_vt.odb flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/hold_list.tcl \
  flow/$(DESIGN)/hold_insert.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
HOLD_CORNERS := slow typical fast
HOLD_LIST_JOBS ?= 3
eco-hold: eco-vt
	$(call stage,5_4_hold,$(HOLD_ECO_INPUTS),$(BUILD)/5_4_hold.odb,\
	  $(call hold_lists,5_3_vt,$(BUILD)/hold_lists) && \
	  REPAIR="design size list" HOLD_LISTS=$(BUILD)/hold_lists CORNER=slow INPUT=5_3_vt OUTPUT=5_4_hold THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) flow/$(DESIGN)/eco.tcl)
	@grep -h '^hold_list:\|^hold_insert: [0-9]\|^eco:' $(BUILD)/logs/5_4_hold.log

# Slack lists of one routed database with its SPEF, one corner and mode a
# session, HOLD_LIST_JOBS side by side
# $(1) input stage, $(2) list folder
define hold_lists
rm -rf $(2) && mkdir -p $(2) && \
	  for mode in $(MODES); do for corner in $(HOLD_CORNERS); do echo $$mode $$corner; done; done | \
	    xargs -P $(HOLD_LIST_JOBS) -L1 sh -c 'MODE=$$0 CORNER=$$1 INPUT=$(1) HOLD_BOUND=10 SETUP_BOUND=400 \
	      OUTPUT=$(2)/$$0_$$1.txt THREADS=1 $(OPENROAD) flow/$(DESIGN)/hold_list.tcl \
	      > $(2)/$$0_$$1.log 2>&1 && tail -n 1 $(2)/$$0_$$1.log'
endef

# Second ECO round on the first round's database
# The input is extracted in a session of its own and listed again; one
# session repairs slew and setup at SS, puts hold chains in and routes the
# whole block again, as the first round does. With REPAIR=keep it would
# route only the nets whose pins changed; on route-8 that route stopped
# with DRT-1231 three times (eco.tcl).
HOLD2_INPUTS := $(BUILD)/5_4_hold.odb flow/$(DESIGN)/extract.tcl flow/$(DESIGN)/eco.tcl \
  flow/$(DESIGN)/hold_list.tcl flow/$(DESIGN)/hold_insert.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
eco-hold2: eco-hold
	$(call stage,5_5_hold,$(HOLD2_INPUTS),$(BUILD)/5_5_hold.odb,\
	  INPUT=5_4_hold THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/extract.tcl && \
	  $(call hold_lists,5_4_hold,$(BUILD)/hold_lists2) && \
	  REPAIR="design size list" HOLD_LISTS=$(BUILD)/hold_lists2 CORNER=slow INPUT=5_4_hold OUTPUT=5_5_hold THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) flow/$(DESIGN)/eco.tcl)
	@grep -h '^hold_list:\|^hold_insert: [0-9]\|^eco:' $(BUILD)/logs/5_5_hold.log

# Fill, database, netlist, parasitics and GDS
# ROUTED=5_3_eco, 5_3_vt, 5_4_hold or 5_5_hold takes that ECO's database instead of the router's.
final: $(if $(filter 5_3_eco,$(ROUTED)),eco,$(if $(filter 5_3_vt,$(ROUTED)),eco-vt,$(if $(filter 5_4_hold,$(ROUTED)),eco-hold,$(if $(filter 5_5_hold,$(ROUTED)),eco-hold2,route))))
	$(call stage,6_final,$(FINAL_INPUTS),$(BUILD)/6_final.gds,\
	  ROUTED=$(ROUTED) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/final.tcl && \
	  flow/lib/gds.sh $(BUILD) && \
	  for mode in $(MODES); do \
	    for corner in slow fast; do STAGE=6_final MODE=$$mode CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/report.tcl || exit 1; done; \
	  done)
	@cat $(BUILD)/reports/6_final_*_slack.txt

# Bump feed points for the drop check, written by the power grid script
sources: floorplan
	{ echo "# Bump feed points of the supply grid, written by flow/quilotoa_rab/pdn.tcl"; \
	  echo "# into the build folder and copied here by make sources"; \
	  cat $(BUILD)/power_sources.toml; } > signoff/$(DESIGN).sources.toml

check-sources: floorplan
	tail -n +3 signoff/$(DESIGN).sources.toml | diff -q - $(BUILD)/power_sources.toml
	@echo "check-sources: signoff/$(DESIGN).sources.toml matches the power grid"

# Picture of the placed layout
picture: place
	DATABASE=$(BUILD)/3_place.odb BOXES=$(BUILD)/3_place.boxes $(OPENROAD) flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py $(BUILD)/3_place.boxes runs/place_layout.png

# Picture of the routed layout, before fill, coloured by unit as the placement
# ROUTE_PICTURE names the file, so that a new run's picture stands beside the
# release's; ROUTE_PICTURE_STAGE names the routed database (an ECO's).
ROUTE_PICTURE ?= runs/route_layout.png
ROUTE_PICTURE_STAGE ?= 5_2_route
picture-route: $(if $(filter 5_2_route,$(ROUTE_PICTURE_STAGE)),route,$(BUILD)/$(ROUTE_PICTURE_STAGE).odb)
	DATABASE=$(BUILD)/$(ROUTE_PICTURE_STAGE).odb BOXES=$(BUILD)/$(ROUTE_PICTURE_STAGE).boxes $(OPENROAD) flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py $(BUILD)/$(ROUTE_PICTURE_STAGE).boxes $(ROUTE_PICTURE)

# Pictures of both clock trees on the final database, a line from each driver to each load
picture-clock: final
	@for clock in core fab; do \
	  DATABASE=$(BUILD)/6_final.odb LINES=$(BUILD)/clock_$$clock.lines ROOT=u_clock_$${clock}_root_net \
	    $(OPENROAD) scripts/clock_picture.tcl || exit 1; \
	  $(PYTHON_EXE) scripts/clock_picture.py $(BUILD)/clock_$$clock.lines runs/clock_$${clock}_tree.png clk_$$clock || exit 1; \
	done

# Own checks of the flow, on the placed database unless CHECK_STAGE names another
CHECK_STAGE ?= 3_place
check-cells: synth
	tclsh scripts/check_cells.tcl $(BUILD)/1_synth.v rtl/$(DESIGN).sv

check-slvt: place
	DATABASE=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_slvt.tcl

check-floorplan: place
	DATABASE=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-floorplan: the bad floorplan of tests/cases/overlap_macro.tcl must fail"
	@mkdir -p $(BUILD)/cases
	DATABASE=$(BUILD)/$(CHECK_STAGE).odb CASE_DATABASE=$(BUILD)/cases/overlap_macro.odb \
	  $(OPENROAD) tests/cases/overlap_macro.tcl
	@if DATABASE=$(BUILD)/cases/overlap_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/cases/overlap_macro.log 2>&1; then \
	  cat $(BUILD)/cases/overlap_macro.log; echo "check-floorplan: the bad case passed"; exit 1; \
	else \
	  grep FAIL $(BUILD)/cases/overlap_macro.log; echo "check-floorplan: the bad case failed as it must"; \
	fi
	@case "$(CHECK_STAGE)" in 5_*|6_*) \
	  echo "check-floorplan: the M8 signal wire of tests/cases/wire_above_m7.tcl must fail"; \
	  DATABASE=$(BUILD)/$(CHECK_STAGE).odb CASE_DATABASE=$(BUILD)/cases/wire_above_m7.odb \
	    $(OPENROAD) tests/cases/wire_above_m7.tcl > $(BUILD)/cases/wire_above_m7.edit.log 2>&1 \
	    || { tail -n 20 $(BUILD)/cases/wire_above_m7.edit.log; exit 1; }; \
	  if DATABASE=$(BUILD)/cases/wire_above_m7.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(BUILD)/cases/wire_above_m7.log 2>&1; then \
	    cat $(BUILD)/cases/wire_above_m7.log; echo "check-floorplan: the bad routing passed"; exit 1; \
	  elif grep -q "FAIL routing_layers" $(BUILD)/cases/wire_above_m7.log; then \
	    grep FAIL $(BUILD)/cases/wire_above_m7.log; echo "check-floorplan: the bad routing failed as it must"; \
	  else \
	    tail -n 20 $(BUILD)/cases/wire_above_m7.log; echo "check-floorplan: the bad routing failed for another reason"; exit 1; \
	  fi;; \
	esac

# Constraints and taps of the placed design, before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# Four-state reset run on the netlist, and its bad case
check-fourstate: synth
	scripts/fourstate.sh $(BUILD)/1_synth.v
	@echo "check-fourstate: the netlist of tests/cases/fourstate_cut_irq.sed must fail"
	sed -f tests/cases/fourstate_cut_irq.sed $(BUILD)/1_synth.v > build/fourstate/cut_irq.v
	@if scripts/fourstate.sh build/fourstate/cut_irq.v > build/fourstate/cut_irq.log 2>&1; then \
	  echo "check-fourstate: the bad case passed"; exit 1; \
	else \
	  tail -n 2 build/fourstate/cut_irq.log; echo "check-fourstate: the bad case failed as it must"; \
	fi

# Egress throughput at full and reduced rate, and their bad cases
check-throughput:
	scripts/check_throughput.sh
	@echo "check-throughput: the reduced-rate run with tests/cases/throughput_half_ready.args must fail"
	@if scripts/check_throughput.sh --reduced $$(cat tests/cases/throughput_half_ready.args) \
	    > build/throughput/half_ready.log 2>&1; then \
	  cat build/throughput/half_ready.log; echo "check-throughput: the bad case passed"; exit 1; \
	elif ! grep -q "FAIL, .* at reduced rate" build/throughput/half_ready.log; then \
	  cat build/throughput/half_ready.log; echo "check-throughput: the bad case failed, but not on its figure"; exit 1; \
	else \
	  grep FAIL build/throughput/half_ready.log; echo "check-throughput: the bad case failed as it must"; \
	fi
	@echo "check-throughput: the full-rate run with tests/cases/throughput_before_fill.args must fail"
	@if scripts/check_throughput.sh --full $$(cat tests/cases/throughput_before_fill.args) \
	    > build/throughput/before_fill.log 2>&1; then \
	  cat build/throughput/before_fill.log; echo "check-throughput: the bad case passed"; exit 1; \
	elif ! grep -q "FAIL, .* sustained at full rate" build/throughput/before_fill.log; then \
	  cat build/throughput/before_fill.log; echo "check-throughput: the bad case failed, but not on its figure"; exit 1; \
	else \
	  grep -E "sustained seed|seeds, sustained|FAIL" build/throughput/before_fill.log; \
	  echo "check-throughput: the bad case failed as it must"; \
	fi

# Murphi models of the protocol and the pipeline, outside CI
model:
	scripts/run_models.sh

# Whole sign-off of the routed design, with the project's own checks
# Every own check runs, and the whole sign-off run after them, whichever fails
OWN_CHECKS := check-cells check-slvt check-floorplan check-fourstate check-sources check-throughput check-random-start \
  check-scan check-scan-enable check-clock check-abstract check-rate-drift check-status-reset check-reset-alone
signoff: final handoff
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final THREADS=$(THREADS) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory power-corners THREADS=$(THREADS) || { echo "signoff: power-corners failed"; status=1; }; \
	exit $$status

# Continuous integration
ci: signoff-bench place check-cells check-slvt check-floorplan check-fourstate early

clean-flow:
	rm -rf $(BUILD)

# Scan shift and clock tree checks
include flow/checks.mk
include flow/handoff.mk
