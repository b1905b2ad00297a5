# Quilotoa-RAB build

DESIGN := quilotoa_rab
BUILD := build/$(DESIGN)
THREADS ?= 8
MODES := full reduced shift
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

SHELL := /bin/bash
OPENROAD := openroad -no_splash -exit
YOSYS := yosys -q

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SETUP := flow/$(DESIGN)/setup.tcl
SDC_FILES := $(sort $(wildcard sdc/*.sdc))

# Stage inputs, whose content decides whether a stage runs again
SYNTH_INPUTS := $(RTL_FILES) flow/$(DESIGN)/synth.tcl flow/lib/kit.tcl $(SETUP)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(FLOW_LIB) $(SETUP)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/$(DESIGN)/place.tcl flow/$(DESIGN)/report.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)

.PHONY: all synth floorplan place ci check-floorplan check-cells check-slvt check-fourstate early signoff-bench model clean-flow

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

# Synthesis
synth:
	$(call stage,1_synth,$(SYNTH_INPUTS),$(BUILD)/1_synth.v,\
	  RTL_FILES="$(RTL_FILES)" NETLIST=$(BUILD)/1_synth.v $(YOSYS) -c flow/$(DESIGN)/synth.tcl -l $(BUILD)/logs/1_synth.yosys.log)

# Floorplan, pins, taps, scan swap and power grid
floorplan: synth
	$(call stage,2_floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/2_floorplan.odb,\
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

# Placement, scan stitch and repair, with a report of every mode
place: floorplan
	$(call stage,3_place,$(PLACE_INPUTS),$(BUILD)/3_place.odb,\
	  THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/place.tcl && \
	  for mode in $(MODES); do \
	    STAGE=3_place MODE=$$mode THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/report.tcl || exit 1; \
	  done)
	@cat $(BUILD)/reports/3_place_*_slack.txt

# Own checks of the flow
check-cells: synth
	tclsh scripts/check_cells.tcl $(BUILD)/1_synth.v rtl/$(DESIGN).sv

check-slvt: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_slvt.tcl

check-floorplan: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-floorplan: the bad floorplan of tests/cases/overlap_macro.tcl must fail"
	@mkdir -p $(BUILD)/cases
	DATABASE=$(BUILD)/3_place.odb CASE_DATABASE=$(BUILD)/cases/overlap_macro.odb \
	  $(OPENROAD) tests/cases/overlap_macro.tcl
	@if DATABASE=$(BUILD)/cases/overlap_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/cases/overlap_macro.log 2>&1; then \
	  cat $(BUILD)/cases/overlap_macro.log; echo "check-floorplan: the bad case passed"; exit 1; \
	else \
	  grep FAIL $(BUILD)/cases/overlap_macro.log; echo "check-floorplan: the bad case failed as it must"; \
	fi

# Constraints and taps of the placed design, before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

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

# Murphi models of the protocol and the pipeline, outside CI
model:
	scripts/run_models.sh

# Continuous integration
ci: signoff-bench place check-cells check-slvt check-floorplan check-fourstate early

clean-flow:
	rm -rf $(BUILD)
