# ---------------------------------------------------------------
# sim.mk: testbench runs in Poppy, the four-state simulator
# ---------------------------------------------------------------

# The sources, runs and plusargs come from tb/bench.mk, which the top
# Makefile includes after this file.
SIM_DIR     = $(BUILD)/bench/poppy
SIM_SEED   ?= 1
SIM_THREADS = 1

.PHONY: sim sim-one $(SIM_DIR)/files.f

$(SIM_DIR)/files.f:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(BENCH_ALL) > $@

# Every run compiles and runs at once; the cache keeps the compiled design
sim-run-%: $(SIM_DIR)/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(BENCH_THREADS) --cache $(SIM_DIR)/cache \
	    $(call bench_args,$*) $(ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^FIGURE ' -e '^\s*$$' $(SIM_DIR)/$*.log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$*.log; then \
	    printf '%-12s pass  %7.2f s\n' $* $$seconds | tee $(SIM_DIR)/$*.result; \
	else \
	    printf '%-12s FAIL  %7.2f s  %s\n' $* $$seconds "$$(grep -m 1 -i -e 'BENCH FAIL' -e 'error' $(SIM_DIR)/$*.log)" \
	        | tee $(SIM_DIR)/$*.result; \
	fi

# The run list is read in the recipe, since tb/bench.mk comes later
sim:
	@$(MAKE) --no-print-directory $(addprefix sim-run-,$(BENCH_RUNS))
	@! grep -q FAIL $(addprefix $(SIM_DIR)/,$(addsuffix .result,$(BENCH_RUNS)))

# make sim-one TEST=idle [ARGS=+seed=3]
sim-one:
	@test -n "$(TEST)" || { echo "TEST is not set"; exit 1; }
	@$(MAKE) --no-print-directory sim-run-$(TEST)
	@tail -n 25 $(SIM_DIR)/$(TEST).log
	@! grep -q FAIL $(SIM_DIR)/$(TEST).result
