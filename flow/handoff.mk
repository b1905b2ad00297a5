# Quilotoa-RAB hand-off views and their check

HANDOFF := $(BUILD)/handoff
HANDOFF_MODELS := full:slow full:fast reduced:slow reduced:fast shift:slow
# The views and their check take the final database. Another stage, with its
# netlist and SPEF written beside its database, serves to try the scripts.
HANDOFF_STAGE ?= 6_final
HANDOFF_INPUTS := $(BUILD)/$(HANDOFF_STAGE).odb $(BUILD)/$(HANDOFF_STAGE).v $(BUILD)/$(HANDOFF_STAGE).spef \
  $(BUILD)/6_final.gds flow/$(DESIGN)/handoff.tcl $(FLOW_LIB) $(SETUP) $(SDC_FILES)
ABSTRACT_CHECK_DIR ?= $(BUILD)/checks/abstract
ABSTRACT_CASE_DIR ?= $(BUILD)/checks/cases/abstract_late_planes
ABSTRACT_EARLY_CASE_DIR ?= $(BUILD)/checks/cases/abstract_early_as_late
ABSTRACT_TREE_CASE_DIR ?= $(BUILD)/checks/cases/abstract_tree_on_closed_leg

.PHONY: handoff handoff-views check-abstract

# Abstract, resolved constraints and timing models, one session each
# The models' sessions run side by side, HANDOFF_JOBS at a time, each with
# its own log.
HANDOFF_JOBS ?= 5
# The kit's extraction rules hold one RC corner, so the one SPEF serves both
# timing corners.
handoff: final
	$(call stage,7_handoff,$(HANDOFF_INPUTS),$(HANDOFF)/checksums.txt,\
	  rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && \
	  VIEW=abstract STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/handoff.tcl && \
	  for mode in $(MODES); do \
	    VIEW=constraints MODE=$$mode STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) $(OPENROAD) flow/$(DESIGN)/handoff.tcl || exit 1; \
	  done && \
	  printf '%s\n' $(HANDOFF_MODELS) | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'model={}; \
	    log=$(BUILD)/logs/7_handoff_$${model%:*}_$${model#*:}.log; \
	    VIEW=model MODE=$${model%:*} CORNER=$${model#*:} STAGE=$(HANDOFF_STAGE) THREADS=1 \
	      $(OPENROAD) flow/$(DESIGN)/handoff.tcl > $$log 2>&1; status=$$?; grep "^handoff:" $$log; \
	    [ $$status -eq 0 ] || { tail -n 5 $$log; exit 1; }' && \
	  cp $(BUILD)/6_final.gds $(HANDOFF)/$(DESIGN).gds && \
	  cp $(BUILD)/$(HANDOFF_STAGE).v $(HANDOFF)/$(DESIGN).v && \
	  cp $(BUILD)/$(HANDOFF_STAGE).spef $(HANDOFF)/$(DESIGN).spef && \
	  cd $(HANDOFF) && sha256sum $(DESIGN).gds $(DESIGN).v $(DESIGN).spef > checksums.txt)
	@cat $(HANDOFF)/checksums.txt

# Copy the small views into the repository, after a change that they follow
# Sign-off's rebuilt check then compares them with each fresh build.
handoff-views: handoff
	@mkdir -p handoff
	cp $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_*.lib $(HANDOFF)/$(DESIGN)_*.sdc handoff/
	@ls handoff

# Time the models against the netlist, then three bad sets of models, each of
# which must fail on its own fault alone
check-abstract: handoff
	@mkdir -p $(ABSTRACT_CHECK_DIR) $(ABSTRACT_CASE_DIR) $(ABSTRACT_EARLY_CASE_DIR) $(ABSTRACT_TREE_CASE_DIR)
	@STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) scripts/check_abstract.sh $(HANDOFF) $(BUILD) $(ABSTRACT_CHECK_DIR); \
	  echo $$? > $(ABSTRACT_CHECK_DIR)/status
	@echo "check-abstract: the models of tests/cases/abstract_late_planes.tcl must fail on the planes"
	@tclsh tests/cases/abstract_late_planes.tcl $(HANDOFF) $(ABSTRACT_CASE_DIR)/views
	@if SDC_DIR=$(HANDOFF) NETLIST_WORK=$(ABSTRACT_CHECK_DIR) STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) \
	    scripts/check_abstract.sh $(ABSTRACT_CASE_DIR)/views $(BUILD) $(ABSTRACT_CASE_DIR) \
	    > $(ABSTRACT_CASE_DIR)/check.log 2>&1; then \
	  sed 's/^/check-abstract: bad case: /' $(ABSTRACT_CASE_DIR)/check.log; \
	  echo "check-abstract: the bad case passed"; exit 1; \
	elif grep -q '^check_abstract: planes inputs setup FAIL' $(ABSTRACT_CASE_DIR)/check.log \
	    && ! grep -q '^check_abstract: planes inputs setup FAIL' $(ABSTRACT_CHECK_DIR)/report.txt; then \
	  grep '^check_abstract: planes inputs' $(ABSTRACT_CASE_DIR)/check.log | sed 's/^/check-abstract: bad case: /'; \
	  echo "check-abstract: the bad case failed as it must"; \
	else \
	  tail -n 20 $(ABSTRACT_CASE_DIR)/check.log | sed 's/^/check-abstract: bad case: /'; \
	  echo "check-abstract: the bad case did not fail on the plane setup alone"; exit 1; \
	fi
	@echo "check-abstract: the early models of tests/cases/abstract_early_as_late.tcl must fail on output hold"
	@tclsh tests/cases/abstract_early_as_late.tcl $(HANDOFF) $(ABSTRACT_EARLY_CASE_DIR)/views
	@if SDC_DIR=$(HANDOFF) NETLIST_WORK=$(ABSTRACT_CHECK_DIR) STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) \
	    scripts/check_abstract.sh $(ABSTRACT_EARLY_CASE_DIR)/views $(BUILD) $(ABSTRACT_EARLY_CASE_DIR) \
	    > $(ABSTRACT_EARLY_CASE_DIR)/check.log 2>&1; then \
	  sed 's/^/check-abstract: bad case: /' $(ABSTRACT_EARLY_CASE_DIR)/check.log; \
	  echo "check-abstract: the bad case passed"; exit 1; \
	elif grep -q '^check_abstract: [a-z_]* outputs hold FAIL' $(ABSTRACT_EARLY_CASE_DIR)/check.log \
	    && ! grep -q '^check_abstract: [a-z_]* outputs hold FAIL' $(ABSTRACT_CHECK_DIR)/report.txt \
	    && ! grep -q '^check_abstract: [a-z_]* \(inputs [a-z]*\|outputs setup\) FAIL' $(ABSTRACT_EARLY_CASE_DIR)/check.log; then \
	  grep '^check_abstract: [a-z_]* outputs hold FAIL' $(ABSTRACT_EARLY_CASE_DIR)/check.log | sed 's/^/check-abstract: bad case: /'; \
	  echo "check-abstract: the bad case failed as it must"; \
	else \
	  tail -n 20 $(ABSTRACT_EARLY_CASE_DIR)/check.log | sed 's/^/check-abstract: bad case: /'; \
	  echo "check-abstract: the bad case did not fail on output hold alone"; exit 1; \
	fi
	@echo "check-abstract: the models of tests/cases/abstract_tree_on_closed_leg.tcl must fail on the PLL pins' clock tree paths"
	@tclsh tests/cases/abstract_tree_on_closed_leg.tcl $(HANDOFF) $(ABSTRACT_TREE_CASE_DIR)/views
	@if SDC_DIR=$(HANDOFF) NETLIST_WORK=$(ABSTRACT_CHECK_DIR) STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS) \
	    scripts/check_abstract.sh $(ABSTRACT_TREE_CASE_DIR)/views $(BUILD) $(ABSTRACT_TREE_CASE_DIR) \
	    > $(ABSTRACT_TREE_CASE_DIR)/check.log 2>&1; then \
	  sed 's/^/check-abstract: bad case: /' $(ABSTRACT_TREE_CASE_DIR)/check.log; \
	  echo "check-abstract: the bad case passed"; exit 1; \
	elif grep -q '^check_abstract: clock tree paths of pll_hi FAIL' $(ABSTRACT_TREE_CASE_DIR)/check.log \
	    && grep -q '^check_abstract: clock tree paths of pll_lo FAIL' $(ABSTRACT_TREE_CASE_DIR)/check.log \
	    && ! grep -q '^check_abstract: clock tree paths of pll_\(hi\|lo\) FAIL' $(ABSTRACT_CHECK_DIR)/report.txt \
	    && ! grep -q '^check_abstract: \(FAIL, \|clock tree paths of \(clk_fab\|scan_clk\) FAIL\|[a-z_]* \(inputs\|outputs\) [a-z]* FAIL\)' \
	      $(ABSTRACT_TREE_CASE_DIR)/check.log; then \
	  grep '^check_abstract: clock tree paths of pll_' $(ABSTRACT_TREE_CASE_DIR)/check.log | sed 's/^/check-abstract: bad case: /'; \
	  echo "check-abstract: the bad case failed as it must"; \
	else \
	  tail -n 20 $(ABSTRACT_TREE_CASE_DIR)/check.log | sed 's/^/check-abstract: bad case: /'; \
	  echo "check-abstract: the bad case did not fail on the PLL pins' clock tree paths alone"; exit 1; \
	fi
	@exit $$(cat $(ABSTRACT_CHECK_DIR)/status)

# Block power at SS and TT with the sign-off workload's activity
# signoff run writes the activity, so this follows it under make signoff.
SIGNOFF_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
.PHONY: power-corners
power-corners: final
	@mkdir -p $(BUILD)/reports
	@for corner in SS TT; do \
	  CORNER=$$corner ACTIVITY=$(SIGNOFF_ACTIVITY) $(OPENROAD) scripts/power_corner.tcl \
	    > $(BUILD)/logs/power_$$corner.log 2>&1 || { tail -n 5 $(BUILD)/logs/power_$$corner.log; exit 1; }; \
	  grep '^power_corner: ' $(BUILD)/logs/power_$$corner.log; \
	done | tee $(BUILD)/reports/power_corners.txt
	@test $$(grep -c 'block' $(BUILD)/reports/power_corners.txt) = 2
