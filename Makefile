# ---------------------------------------------------------------
# Makefile: CGJD block build, checks and hand-off views
# ---------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all help
all: help

help:
	@echo "targets: ci model cases bench sim synth floorplan place gate equiv signoff"

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------

SIGNOFF = signoff run signoff/cgjd.toml -j $(THREADS)

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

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
-include flow/handoff.mk
-include scripts/timing.mk
-include scripts/docs.mk
