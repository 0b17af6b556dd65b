# ---------------------------------------------------------------
# Makefile: CGJD block build, checks and hand-off views
# ---------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all help
all: help

help:
	@echo "targets: ci model cases bench bench-own bench-lanes sim synth floorplan place gate equiv signoff"

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------

SIGNOFF = signoff run signoff/cgjd.toml -j $(THREADS)

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function
	$(MAKE) --no-print-directory bench port-trace
	$(MAKE) --no-print-directory -k bench-own bench-lanes unit-config-stale

ci-flow:
	$(MAKE) --no-print-directory place gate check-floorplan check-floorplan-bad equiv

ci-early: ci-flow
	$(SIGNOFF) --early $(BUILD)/flow/4_place.def --out $(BUILD)/ci/early

include tools/tools.mk
-include tools/sim.mk
-include tb/unit/unit.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/own.mk
-include scripts/ir_drop.mk
-include tb/port_trace.mk
-include tb/gate_checks.mk
-include tb/gate_checks_datapath.mk
-include tb/own_runs.mk
-include flow/handoff.mk
-include scripts/timing.mk
-include scripts/docs.mk
-include scripts/reset_assertion.mk

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

# From a clean checkout: every stage from synthesis to GDS and the
# hand-off views; then the sign-off command whole and every own check,
# side by side. Each item leaves a log and its exit status in ITEM_DIR,
# and the run ends with one line an item.
SIGNOFF_CONFIG = signoff/cgjd.toml
SIGNOFF_OUT   ?= $(BUILD)/signoff/cgjd
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4
ITEM_DIR       = $(BUILD)/signoff-items

SIGNOFF_ITEMS = signoff-run \
                scan-shift-final scan-shift-bad \
                reset-x reset-x-synth reset-x-final reset-x-bad \
                clock-tree clock-tree-bad \
                clock-gating clock-gating-bad \
                power power-bad power-delays power-delays-bad ir-drop ir-drop-bad handoff \
                check-floorplan-final check-floorplan-bad \
                reset-assertion reset-assertion-bad \
                insertion-delay timing-record pin-map

.PHONY: signoff signoff-build signoff-run signoff-summary check-floorplan-final

signoff:
	@rm -rf $(ITEM_DIR) && mkdir -p $(ITEM_DIR) && date -u '+started %F %T UTC' | tee $(ITEM_DIR)/times.txt
	@$(MAKE) --no-print-directory signoff-build > $(ITEM_DIR)/build.log 2>&1; echo $$? > $(ITEM_DIR)/build.status
	@date -u '+built %F %T UTC' | tee -a $(ITEM_DIR)/times.txt
	@if [ "$$(cat $(ITEM_DIR)/build.status)" = 0 ]; then \
	    $(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_ITEMS:%=$(ITEM_DIR)/%.status); \
	fi; true
	@date -u '+ended %F %T UTC' | tee -a $(ITEM_DIR)/times.txt
	@$(MAKE) --no-print-directory signoff-summary

# One line an item, from the logs and statuses in ITEM_DIR
signoff-summary:
	@failed=0; \
	for item in build $(SIGNOFF_ITEMS); do \
	    status=$$(cat $(ITEM_DIR)/$$item.status 2>/dev/null); \
	    last=$$(grep -v '^make' $(ITEM_DIR)/$$item.log 2>/dev/null | tail -1); \
	    if [ "$$status" = 0 ]; then printf 'PASS  %-22s %s\n' $$item "$$last"; \
	    else printf 'FAIL  %-22s %s\n' $$item "$${status:-not run}: $$last"; failed=1; fi; \
	done | tee $(ITEM_DIR)/summary.txt; \
	! grep -q '^FAIL' $(ITEM_DIR)/summary.txt

# The views that sign-off compares with the committed ones are built
# first; the power reports join the hand-off once the power runs end.
signoff-build:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) handoff HANDOFF_POWER=0

# Only SIGNOFF PASS passes: an open item exits 0 as well. A release
# takes SIGNOFF_FLAGS=--release. The record of main figures is written
# by a run of its own (--record), since a release compares with it.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
	    code=$$?; tail -1 $(SIGNOFF_OUT).log; test $$code = 0
	@case "$$(tail -1 $(SIGNOFF_OUT).log)" in "SIGNOFF PASS "*) ;; *) exit 1;; esac

# The floorplan check on the routed DEF, with the clock trees and the
# repair and hold cells
check-floorplan-final: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py $< --stage routed --flow flow $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS))

# The build is done by then, so the items take its files as they stand
# and never restamp a stage side by side.
BUILT_FILES = $(SYNTH_DIR)/$(TOP).v \
              $(foreach stage,1_floorplan 2_scan 3_grid 4_place 5_stitch 6_cts 7_groute 8_route 9_eco final,$(FLOW_DIR)/$(stage).odb) \
              $(foreach stage,4_place 5_stitch 6_cts final,$(FLOW_DIR)/$(stage).def $(FLOW_DIR)/$(stage).v) \
              $(FLOW_DIR)/8_route.spef $(FLOW_DIR)/final.gds

$(ITEM_DIR)/%.status:
	@echo "running $*"
	@$(MAKE) --no-print-directory $(addprefix -o ,$(BUILT_FILES)) $* > $(ITEM_DIR)/$*.log 2>&1; echo $$? > $@

# Checks that share built files run one after the other
$(ITEM_DIR)/scan-shift-bad.status:   $(ITEM_DIR)/scan-shift-final.status
$(ITEM_DIR)/reset-x-bad.status:      $(ITEM_DIR)/reset-x.status
$(ITEM_DIR)/clock-tree-bad.status:   $(ITEM_DIR)/clock-tree.status
$(ITEM_DIR)/clock-gating-bad.status: $(ITEM_DIR)/clock-gating.status
$(ITEM_DIR)/power-bad.status:        $(ITEM_DIR)/power.status
$(ITEM_DIR)/power-delays.status:     $(ITEM_DIR)/power-bad.status
$(ITEM_DIR)/power-delays-bad.status: $(ITEM_DIR)/power-delays.status
$(ITEM_DIR)/ir-drop.status:          $(ITEM_DIR)/power-delays-bad.status
$(ITEM_DIR)/ir-drop-bad.status:      $(ITEM_DIR)/ir-drop.status
$(ITEM_DIR)/handoff.status:          $(ITEM_DIR)/ir-drop-bad.status
$(ITEM_DIR)/reset-assertion-bad.status: $(ITEM_DIR)/reset-assertion.status

# The windows with delays run side by side, one thread each, with job
# slots of their own
POWER_DELAY_JOBS ?= 12

$(ITEM_DIR)/power-delays.status:
	@echo "running power-delays"
	@$(MAKE) --no-print-directory -j $(POWER_DELAY_JOBS) $(addprefix -o ,$(BUILT_FILES)) power-delays THREADS=1 \
	    > $(ITEM_DIR)/power-delays.log 2>&1; echo $$? > $@

# These read the sign-off run's parasitics and reports
$(ITEM_DIR)/insertion-delay.status:  $(ITEM_DIR)/signoff-run.status
$(ITEM_DIR)/timing-record.status:    $(ITEM_DIR)/signoff-run.status
$(ITEM_DIR)/pin-map.status:          $(ITEM_DIR)/signoff-run.status
