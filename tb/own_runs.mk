# ---------------------------------------------------------------
# own_runs.mk: own cases, and the bench at LANES 5 and 6
# ---------------------------------------------------------------

OWN_FOLDER ?= tests/own
OWN_CASES   = response_length response_tlast last_chip late_echo cell_edge
OWN_RUNS    = $(addprefix own_,$(OWN_CASES))
OWN_BUILD   = $(BUILD)/own_cases

BENCH_ARGS_own_response_length = +test=responses +case=response_length +case_folder=$(OWN_FOLDER)
BENCH_ARGS_own_response_tlast  = +test=responses +case=response_tlast +case_folder=$(OWN_FOLDER)
BENCH_ARGS_own_last_chip       = +test=masks +case=last_chip +case_folder=$(OWN_FOLDER)
BENCH_ARGS_own_late_echo       = +test=masks +case=late_echo +case_folder=$(OWN_FOLDER)
BENCH_ARGS_own_cell_edge       = +test=masks +case=cell_edge +case_folder=$(OWN_FOLDER)

# $(call own_generate,LANES,FOLDER)
own_generate = { $(MODEL_ENV) $(PYTHON) model/own_cases.py --lanes $(1) --out $(2) && \
                 $(MODEL_ENV) $(PYTHON) model/eco_cases.py --lanes $(1) --out $(2); }

# $(call bench_summary,DIR,RUNS,LABEL) prints the result of every run and
# fails when one failed or left no result
define bench_summary
	@failed=0; \
	for run in $(2); do \
	    result=$(1)/$$run.result; \
	    if [ -f $$result ]; then printf '%-8s %s\n' "$(3)" "$$(cat $$result)"; \
	    else printf '%-8s %-12s FAIL  no result\n' "$(3)" $$run; failed=1; fi; \
	    [ "$$(awk '{ print $$2 }' $$result 2>/dev/null)" = pass ] || failed=1; \
	done; \
	exit $$failed
endef

# ===============================================================
# Own cases at LANES 4
# ===============================================================

.PHONY: own-cases own-cases-check bench-own

own-cases:
	$(call own_generate,4,tests/own)

# The committed folders must equal a fresh run of their generators
own-cases-check:
	@rm -rf $(OWN_BUILD) && mkdir -p $(OWN_BUILD)
	@$(call own_generate,4,$(OWN_BUILD)) > $(OWN_BUILD)/generate.log 2>&1 || { cat $(OWN_BUILD)/generate.log; exit 1; }
	@for name in $(OWN_CASES); do \
	    diff -r -q $(OWN_FOLDER)/$$name $(OWN_BUILD)/$$name || { echo "own-cases-check: $$name differs from its generator"; exit 1; }; \
	done
	@echo "own-cases-check: $(words $(OWN_CASES)) cases equal to their generators"

bench-own: own-cases-check $(BENCH_BIN)
	@rm -f $(OWN_RUNS:%=$(BENCH_DIR)/%.result)
	@$(MAKE) --no-print-directory $(OWN_RUNS:%=bench-run-%) > /dev/null
	$(call bench_summary,$(BENCH_DIR),$(OWN_RUNS),LANES 4)

# ===============================================================
# LANES 5 and 6
# ===============================================================

LANES_DIR    = $(BUILD)/lanes
LANES_COUNTS = 5 6
LANES_TOP    = rtl/cgjd.sv

# Each lane count builds a copy of the top level whose default of LANES
# is the only line changed, with the testbench's LANES set to match.
lanes_set = BENCH_DIR=$(LANES_DIR)/$(1)/bench BENCH_PARAMETERS=-GLANES=$(1) \
            RTL_SOURCES="$(filter-out $(LANES_TOP),$(RTL_SOURCES)) $(LANES_DIR)/$(1)/$(notdir $(LANES_TOP))"

.PHONY: bench-lanes

bench-lanes:
	@failed=0; \
	for lanes in $(LANES_COUNTS); do $(MAKE) --no-print-directory bench-lanes-$$lanes || failed=1; done; \
	exit $$failed

# The copy is replaced only when it changes, so that the bench is not
# built again on every call. Cases depend on LANES and are generated
# for it each time.
bench-lanes-%:
	@mkdir -p $(LANES_DIR)/$*/bench
	@sed -e 's/^\(  parameter int LANES = \)4$$/\1$*/' $(LANES_TOP) > $(LANES_DIR)/$*/top.new
	@changed=$$(diff $(LANES_TOP) $(LANES_DIR)/$*/top.new | grep -c '^>'); \
	if [ "$$changed" != 1 ] || ! grep -q '^  parameter int LANES = $*$$' $(LANES_DIR)/$*/top.new; then \
	    echo "bench-lanes-$*: the copy of $(LANES_TOP) changes $$changed lines, not the default of LANES alone"; exit 1; \
	fi
	@cmp -s $(LANES_DIR)/$*/top.new $(LANES_DIR)/$*/$(notdir $(LANES_TOP)) || \
	    mv $(LANES_DIR)/$*/top.new $(LANES_DIR)/$*/$(notdir $(LANES_TOP))
	@rm -rf $(LANES_DIR)/$*/cases $(LANES_DIR)/$*/own $(LANES_DIR)/$*/bench/*.result
	@{ $(MODEL_ENV) $(PYTHON) model/make_cases.py --lanes $* --out $(LANES_DIR)/$*/cases && \
	   $(call own_generate,$*,$(LANES_DIR)/$*/own); } > $(LANES_DIR)/$*/generate.log 2>&1 || \
	    { cat $(LANES_DIR)/$*/generate.log; exit 1; }
	@$(MAKE) --no-print-directory bench-build $(call lanes_set,$*)
	-@$(MAKE) --no-print-directory $(BENCH_RUNS:%=bench-run-%) $(call lanes_set,$*) \
	    ARGS=+case_folder=$(LANES_DIR)/$*/cases > /dev/null
	-@$(MAKE) --no-print-directory $(OWN_RUNS:%=bench-run-%) $(call lanes_set,$*) \
	    OWN_FOLDER=$(LANES_DIR)/$*/own > /dev/null
	$(call bench_summary,$(LANES_DIR)/$*/bench,$(BENCH_RUNS) $(OWN_RUNS),LANES $*)
