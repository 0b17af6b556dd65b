# ---------------------------------------------------------------
# bench.mk: top-level testbench build and runs
# ---------------------------------------------------------------

BENCH_DIR       = $(BUILD)/bench
BENCH_TOP       = cgjd_tb
BENCH_BIN       = $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_THREADS   = 4
BENCH_PERIOD_NS = 7.518

# ===============================================================
# Sources
# ===============================================================

SRAM_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS   = $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_MODELS   = tb/models/sg13g2_slgcp_1.v

# Packages ahead of the modules that import them
RTL_SOURCES  ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES = tb/axis_rules.sv tb/cgjd_tb.sv
BENCH_DEFINES = -DFUNCTIONAL

# The testbench's LANES must equal the design's (-GLANES=N)
BENCH_PARAMETERS ?=

# Checkers bound into the RTL reach names that a netlist has not, so
# they join the RTL runs only and never BENCH_SOURCES.
BENCH_CHECKS  = tb/gate_checks_control.sv tb/gate_checks_datapath.sv
BENCH_ALL     = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_SOURCES) $(BENCH_CHECKS) $(BENCH_SOURCES)

# ===============================================================
# Runs
# ===============================================================

BENCH_RUNS = workload quarter idle masks corners early errors stalls \
             resets \
             responses pairing resync

BENCH_ARGS_stalls = +test=stalls +seed=7
bench_args        = $(or $(BENCH_ARGS_$(1)),+test=$(1))

# ===============================================================
# Build
# ===============================================================

$(BENCH_BIN): $(BENCH_ALL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	    $(BENCH_DEFINES) $(BENCH_PARAMETERS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	    $(BENCH_ALL) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when the simulator exits cleanly and its last line, past
# figures and the simulator's own trailer, is BENCH PASS. Each run leaves
# its log and a one-line result beside it.
bench-run-%: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) $(call bench_args,$*) $(ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$$' $(BENCH_DIR)/$*.log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$*.log; then \
	    printf '%-12s pass  %6.2f s\n' $* $$seconds | tee $(BENCH_DIR)/$*.result; \
	else \
	    printf '%-12s FAIL  %6.2f s  %s\n' $* $$seconds "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$*.log)" \
	        | tee $(BENCH_DIR)/$*.result; \
	fi

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BIN)

bench: $(addprefix bench-run-,$(BENCH_RUNS))
	@printf 'total        %6.2f s\n' $$(awk '{ print $$3 }' $(addprefix $(BENCH_DIR)/,$(addsuffix .result,$(BENCH_RUNS))) | paste -sd+ | bc)
	@grep -h '^FIGURE' $(BENCH_DIR)/workload.log $(BENCH_DIR)/quarter.log $(BENCH_DIR)/idle.log || true
	@! grep -q FAIL $(addprefix $(BENCH_DIR)/,$(addsuffix .result,$(BENCH_RUNS)))

# make bench-one TEST=stalls [ARGS=+seed=3]
bench-one:
	@test -n "$(TEST)" || { echo "TEST is not set"; exit 1; }
	@$(MAKE) --no-print-directory bench-run-$(TEST)
	@tail -n 25 $(BENCH_DIR)/$(TEST).log
	@! grep -q FAIL $(BENCH_DIR)/$(TEST).result
