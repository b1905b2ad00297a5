# Own checks of the scan chains and clock trees

BUILD ?= build/quilotoa_rab
OPENROAD ?= openroad -no_splash -exit
CHECK_DIR ?= $(BUILD)/checks
SCAN_STAGE ?= 6_final
CLOCK_STAGE ?= 6_final

SCAN_DATABASE := $(BUILD)/$(SCAN_STAGE).odb
CLOCK_DATABASE := $(BUILD)/$(CLOCK_STAGE).odb
SCAN_CASE := $(CHECK_DIR)/cases/scan_skip_flop
CLOCK_CASE := $(CHECK_DIR)/cases/clock_sink_to_root

.PHONY: check-scan check-clock check-scan-enable
SCAN_ENABLE_CASE := $(CHECK_DIR)/cases/scan_enable_cut

# Scan enable of every chained flop, then of a netlist with one SE cut
check-scan-enable: $(SCAN_DATABASE) $(BUILD)/scan_order.txt
	@mkdir -p $(CHECK_DIR)/cases
	@echo "check-scan-enable: SE nets of $(SCAN_DATABASE)"
	@DATABASE=$(SCAN_DATABASE) ORDER=$(BUILD)/scan_order.txt SDC=sdc/rab_test.sdc \
	  $(OPENROAD) scripts/check_scan_enable.tcl > $(CHECK_DIR)/scan_enable.log 2>&1; status=$$?; \
	  grep '^check_scan_enable:' $(CHECK_DIR)/scan_enable.log | head -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q '^check_scan_enable: PASS' $(CHECK_DIR)/scan_enable.log; then \
	    tail -n 5 $(CHECK_DIR)/scan_enable.log; echo "check-scan-enable: failed"; exit 1; \
	  fi
	@echo "check-scan-enable: the netlist of tests/cases/scan_enable_cut.tcl must fail"
	@DATABASE=$(SCAN_DATABASE) CASE_DATABASE=$(SCAN_ENABLE_CASE).odb \
	  $(OPENROAD) tests/cases/scan_enable_cut.tcl > $(SCAN_ENABLE_CASE).edit.log 2>&1 \
	  || { tail -n 20 $(SCAN_ENABLE_CASE).edit.log; exit 1; }
	@DATABASE=$(SCAN_ENABLE_CASE).odb ORDER=$(BUILD)/scan_order.txt SDC=sdc/rab_test.sdc \
	  $(OPENROAD) scripts/check_scan_enable.tcl > $(SCAN_ENABLE_CASE).log 2>&1; \
	if grep -q '^check_scan_enable: PASS' $(SCAN_ENABLE_CASE).log; then \
	  echo "check-scan-enable: the bad case passed"; exit 1; \
	elif grep -q '^check_scan_enable: FAIL, SE of gen_plane[^.]*0[^.]*.u_fifo.u_sync_write.sync_stage1' $(SCAN_ENABLE_CASE).log; then \
	  grep '^check_scan_enable: FAIL' $(SCAN_ENABLE_CASE).log | sed 's/^/check-scan-enable: bad case: /'; \
	  echo "check-scan-enable: the bad case failed as it must"; \
	else \
	  tail -n 10 $(SCAN_ENABLE_CASE).log | sed 's/^/check-scan-enable: bad case: /'; \
	  echo "check-scan-enable: the bad case failed for another reason"; exit 1; \
	fi

# Shift through every chain of the netlist, then through a broken chain
check-scan: $(SCAN_DATABASE) $(BUILD)/scan_chains.txt $(BUILD)/scan_order.txt
	@mkdir -p $(CHECK_DIR)/scan $(CHECK_DIR)/cases
	@echo "check-scan: netlist of $(SCAN_DATABASE)"
	@DATABASE=$(SCAN_DATABASE) NETLIST=$(CHECK_DIR)/scan/$(SCAN_STAGE).v \
	  $(OPENROAD) scripts/scan_shift_netlist.tcl > $(CHECK_DIR)/scan/netlist.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/scan/netlist.log; exit 1; }
	SCAN_WORK=$(CHECK_DIR)/scan scripts/scan_shift.sh $(CHECK_DIR)/scan/$(SCAN_STAGE).v $(BUILD)/scan_chains.txt
	@echo "check-scan: chain 5 of tests/cases/scan_skip_flop.tcl must break"
	@DATABASE=$(SCAN_DATABASE) ORDER=$(BUILD)/scan_order.txt CASE_DATABASE=$(SCAN_CASE).odb \
	  $(OPENROAD) tests/cases/scan_skip_flop.tcl > $(SCAN_CASE).edit.log 2>&1 \
	  || { tail -n 20 $(SCAN_CASE).edit.log; exit 1; }
	@DATABASE=$(SCAN_CASE).odb NETLIST=$(SCAN_CASE).v \
	  $(OPENROAD) scripts/scan_shift_netlist.tcl > $(SCAN_CASE).netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_CASE).netlist.log; exit 1; }
	@if SCAN_WORK=$(CHECK_DIR)/cases/scan scripts/scan_shift.sh $(SCAN_CASE).v $(BUILD)/scan_chains.txt \
	    > $(SCAN_CASE).log 2>&1; then \
	  sed 's/^/check-scan: bad case: /' $(SCAN_CASE).log; echo "check-scan: the bad case passed"; exit 1; \
	elif grep -q '^FIGURE scan_chains_ok 15$$' $(SCAN_CASE).log && grep -q '^scan_shift: chain 5 BROKEN' $(SCAN_CASE).log; then \
	  grep -E 'BROKEN|^FIGURE' $(SCAN_CASE).log | sed 's/^/check-scan: bad case: /'; \
	  echo "check-scan: the bad case failed as it must"; \
	else \
	  tail -n 20 $(SCAN_CASE).log | sed 's/^/check-scan: bad case: /'; \
	  echo "check-scan: the bad case failed, but not on chain 5 alone"; exit 1; \
	fi

# Measure both trees in both functional modes, then a tree with a clk_fab
# register at its root, which must miss the skew limit that the good tree meets
# CLOCK_PARASITICS=global_route times an unrouted database on global routes.
CLOCK_PARASITICS ?=
check-clock: $(CLOCK_DATABASE)
	@mkdir -p $(CHECK_DIR)/clock $(CHECK_DIR)/cases
	@scripts/clock_tree.sh $(if $(filter global_route,$(CLOCK_PARASITICS)),--global-route) \
	  $(CLOCK_DATABASE) $(CHECK_DIR)/clock; echo $$? > $(CHECK_DIR)/clock/status
	@echo "check-clock: the tree of tests/cases/clock_sink_to_root.tcl must miss the clk_fab skew limit"
	@DATABASE=$(CLOCK_DATABASE) CASE_DATABASE=$(CLOCK_CASE).odb \
	  $(OPENROAD) tests/cases/clock_sink_to_root.tcl > $(CLOCK_CASE).edit.log 2>&1 \
	  || { tail -n 20 $(CLOCK_CASE).edit.log; exit 1; }
	@grep clock_sink_to_root: $(CLOCK_CASE).edit.log
	@DATABASE=$(CLOCK_CASE).odb MODE=full CORNER=FF SPEF=$(CLOCK_CASE).spef \
	  $(OPENROAD) scripts/clock_tree.tcl > $(CLOCK_CASE).log 2>&1; \
	if ! grep -q '^clock_tree: FAIL, clk_fab skew [0-9.]* ps is over' $(CLOCK_CASE).log; then \
	  grep -E '^(FIGURE|clock_tree:)' $(CLOCK_CASE).log | sed 's/^/check-clock: bad case: /'; \
	  echo "check-clock: the bad case met the clk_fab skew limit"; exit 1; \
	elif ! grep -q '^FIGURE clock_skew_ps_clk_fab_full_ff' $(CHECK_DIR)/clock/full_FF.log \
	    || grep -q '^clock_tree: FAIL, clk_fab skew' $(CHECK_DIR)/clock/full_FF.log; then \
	  echo "check-clock: the good tree gives no passing clk_fab skew at FF, so the bad case shows nothing"; exit 1; \
	else \
	  grep -E '^FIGURE clock_skew_ps_clk_fab|clk_fab skew' $(CLOCK_CASE).log | sed 's/^/check-clock: bad case: /'; \
	  echo "check-clock: the bad case failed as it must"; \
	fi
	@exit $$(cat $(CHECK_DIR)/clock/status)

# Reset tests from a random start state, then a copy of the RTL whose
# IRQ_STATUS has lost its reset, which must pass from a zero start and fail
# from a random one
RANDOM_START_CASE := tests/cases/random_start_irq_status.sed
RANDOM_START_CASE_DIR := build/random_start/$(basename $(notdir $(RANDOM_START_CASE)))

.PHONY: check-random-start
check-random-start:
	scripts/check_random_start.sh
	@mkdir -p $(RANDOM_START_CASE_DIR)
	@echo "check-random-start: the RTL of $(RANDOM_START_CASE) must pass from a zero start"
	@if ! scripts/check_random_start.sh --zero --sed $(RANDOM_START_CASE) > $(RANDOM_START_CASE_DIR)/zero.log 2>&1; then \
	  tail -n 20 $(RANDOM_START_CASE_DIR)/zero.log | sed 's/^/check-random-start: bad case: /'; \
	  echo "check-random-start: the bad case failed from a zero start, so it shows nothing"; exit 1; \
	fi
	@grep '^random_start: PASS, ' $(RANDOM_START_CASE_DIR)/zero.log | sed 's/^/check-random-start: bad case: /'
	@echo "check-random-start: the same RTL must fail from a random start"
	@if scripts/check_random_start.sh --sed $(RANDOM_START_CASE) > $(RANDOM_START_CASE_DIR)/random.log 2>&1; then \
	  sed 's/^/check-random-start: bad case: /' $(RANDOM_START_CASE_DIR)/random.log; \
	  echo "check-random-start: the bad case passed"; exit 1; \
	elif grep -q '^random_start: FAIL, [0-9]* of [0-9]* runs failed' $(RANDOM_START_CASE_DIR)/random.log; then \
	  grep -E '^random_start: (FAIL|  )' $(RANDOM_START_CASE_DIR)/random.log | sed 's/^/check-random-start: bad case: /'; \
	  echo "check-random-start: the bad case failed as it must"; \
	else \
	  tail -n 20 $(RANDOM_START_CASE_DIR)/random.log | sed 's/^/check-random-start: bad case: /'; \
	  echo "check-random-start: the bad case failed before its runs"; exit 1; \
	fi

# Rate switches against a drifting pll_lo with the synchronizer model, then a
# copy of the clock mux whose legs open without waiting for each other, which
# must fail every run on a short egress_clk phase or a lost or reordered cell
RATE_DRIFT_CASE := tests/cases/rate_drift_leg_alone.sed
RATE_DRIFT_CASE_DIR := build/rate_drift/$(basename $(notdir $(RATE_DRIFT_CASE)))
RATE_DRIFT_REASON := ERROR rate_drift: (egress_clk (high|low) phase of [0-9.]* ns, shorter than|ctx [0-9]* sent seq|.*not drained|.*not in the buffer)

.PHONY: check-rate-drift
check-rate-drift:
	scripts/check_rate_drift.sh
	@mkdir -p $(RATE_DRIFT_CASE_DIR)
	@echo "check-rate-drift: the clock mux of $(RATE_DRIFT_CASE) must fail every run"
	@if scripts/check_rate_drift.sh --sed $(RATE_DRIFT_CASE) > $(RATE_DRIFT_CASE_DIR)/check.log 2>&1; then \
	  sed 's/^/check-rate-drift: bad case: /' $(RATE_DRIFT_CASE_DIR)/check.log; \
	  echo "check-rate-drift: the bad case passed"; exit 1; \
	fi
	@runs=$$(grep -c '^rate_drift: running' $(RATE_DRIFT_CASE_DIR)/check.log || true); \
	failed=$$(grep -c '^rate_drift: FAIL seed' $(RATE_DRIFT_CASE_DIR)/check.log || true); \
	if [ "$$runs" -eq 0 ]; then \
	  tail -n 20 $(RATE_DRIFT_CASE_DIR)/check.log | sed 's/^/check-rate-drift: bad case: /'; \
	  echo "check-rate-drift: the bad case failed before its runs"; exit 1; \
	elif [ "$$failed" -ne "$$runs" ]; then \
	  grep '^rate_drift: \(PASS\|FAIL\) seed' $(RATE_DRIFT_CASE_DIR)/check.log | sed 's/^/check-rate-drift: bad case: /'; \
	  echo "check-rate-drift: the bad case passed $$((runs - failed)) of $$runs runs"; exit 1; \
	fi; \
	for log in $(RATE_DRIFT_CASE_DIR)/run_*.log; do \
	  first=$$(grep -m1 'ERROR' $$log || true); \
	  echo "check-rate-drift: bad case: $$(basename $$log .log): $${first:-no ERROR line}"; \
	  if ! echo "$$first" | grep -Eq '$(RATE_DRIFT_REASON)'; then \
	    echo "check-rate-drift: the bad case failed, but not on a short phase or a lost cell"; exit 1; \
	  fi; \
	done; \
	echo "check-rate-drift: the bad case failed as it must"

# Reset runs with the design's assertions on, on the RTL of RTL_DIR. Both
# targets share one build of it, and each has a bad copy that must fail
# every run for its own reason.
RTL_DIR ?= rtl
RESET_RUNS_DIR ?= build/reset_runs
STATUS_RESET_CASE := tests/cases/status_reset_async_select.sed
STATUS_RESET_REASON := ERROR status_reset: ahb_hrdata changed from 0x[0-9a-f]* to 0x[0-9a-f]* at [0-9.]* ns, [0-9.]* ns after the clk_fab edge
RESET_ALONE_CASE := tests/cases/reset_alone_release_push.sed
RESET_ALONE_REASON := %Error: .*Assertion failed in .*\.u_release_fifo\.write_not_full
RESET_ALONE_POP_CASE := tests/cases/reset_alone_plane_pop.sed
RESET_ALONE_POP_REASON := %Error: .*Assertion failed in .*\.u_flush_pop_checker\.gen_plane\[[0-3]\]\.no_pop_in_flush

# Run a bad copy of the RTL and require every run to fail with the given
# first error
# $(1) target, $(2) test, $(3) sed file, $(4) reason
define reset_runs_case
	@mkdir -p $(RESET_RUNS_DIR)/cases
	@echo "$(1): the RTL of $(3) must fail every run"
	@case_log=$(RESET_RUNS_DIR)/cases/$(basename $(notdir $(3))).log; \
	if scripts/check_reset_runs.sh $(2) --rtl $(RTL_DIR) --work $(RESET_RUNS_DIR) --sed $(3) > $$case_log 2>&1; then \
	  sed 's/^/$(1): bad case: /' $$case_log; echo "$(1): the bad case passed"; exit 1; \
	fi; \
	runs=$$(grep -c '^$(2): running' $$case_log || true); \
	failed=$$(grep -c '^$(2): FAIL seed' $$case_log || true); \
	if [ "$$runs" -eq 0 ]; then \
	  tail -n 20 $$case_log | sed 's/^/$(1): bad case: /'; \
	  echo "$(1): the bad case failed before its runs"; exit 1; \
	elif [ "$$failed" -ne "$$runs" ]; then \
	  grep '^$(2): \(PASS\|FAIL\) seed' $$case_log | sed 's/^/$(1): bad case: /'; \
	  echo "$(1): the bad case passed $$((runs - failed)) of $$runs runs"; exit 1; \
	fi; \
	for log in $(RESET_RUNS_DIR)/$(basename $(notdir $(3)))/$(2)_*.log; do \
	  first=$$(grep -m1 -E 'ERROR|%Error' $$log || true); \
	  echo "$(1): bad case: $$(basename $$log .log): $${first:-no error line}"; \
	  if ! echo "$$first" | grep -Eq '$(4)'; then \
	    echo "$(1): the bad case failed, but not for its reason"; exit 1; \
	  fi; \
	done; \
	echo "$(1): the bad case failed as it must"
endef

.PHONY: check-status-reset check-reset-alone

# STATUS reads across each reset at reduced rate, with every clk_fab output
# held to its edges, then a held rate select that clears between edges
check-status-reset:
	scripts/check_reset_runs.sh status_reset --rtl $(RTL_DIR) --work $(RESET_RUNS_DIR)
	$(call reset_runs_case,check-status-reset,status_reset,$(STATUS_RESET_CASE),$(STATUS_RESET_REASON))

# Each reset alone just after a rate switch starts, in full traffic, then a
# release FIFO that takes pushes, and plane FIFOs that are popped, while the
# other side flushes its pointer
# Build the two bad copies on one thread each beside the design's build on
# two, so the check takes four threads and about two and a half minutes.
check-reset-alone:
	@mkdir -p $(RESET_RUNS_DIR)/cases
	@echo "check-reset-alone: building the bad copies beside the design, logs in $(RESET_RUNS_DIR)/cases"
	@for case in $(RESET_ALONE_CASE) $(RESET_ALONE_POP_CASE); do \
	  scripts/check_reset_runs.sh reset_alone --build --jobs 1 --rtl $(RTL_DIR) --work $(RESET_RUNS_DIR) --sed $$case \
	    > $(RESET_RUNS_DIR)/cases/$$(basename $$case .sed).build.log 2>&1 & \
	done; \
	status=0; \
	scripts/check_reset_runs.sh reset_alone --jobs 2 --rtl $(RTL_DIR) --work $(RESET_RUNS_DIR) || status=$$?; \
	wait; \
	exit $$status
	$(call reset_runs_case,check-reset-alone,reset_alone,$(RESET_ALONE_CASE),$(RESET_ALONE_REASON))
	$(call reset_runs_case,check-reset-alone,reset_alone,$(RESET_ALONE_POP_CASE),$(RESET_ALONE_POP_REASON))
