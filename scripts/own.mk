# ---------------------------------------------------------------
# own.mk: reset, clock gating and power checks of the block
# ---------------------------------------------------------------

include tools/own.mk

ifndef RTL_FILES
  $(error scripts/own.mk needs RTL_FILES and the bench sources: include it after flow/flow.mk and tb/bench.mk)
endif

CHECK_DIR    = $(BUILD)/own
KIT_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS    = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TYPICAL_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach cell,$(SRAM_CELLS),$(KIT_LIBS)/sg13g2_sram/lib/$(cell)_typ_1p20V_25C.lib)

# ===============================================================
# Four-state reset check
# ===============================================================

RESET_X_DIR    = $(CHECK_DIR)/reset_x
RESET_X_ORDERS = both,core,chip,both core,chip,both

# $(call reset_x,NAME,SOURCES) runs every reset order on one design and
# leaves a line a run in NAME.result. A run passes on a clean exit whose
# last line is RESET X PASS.
define reset_x
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(2) tb/reset_x_tb.sv > $(RESET_X_DIR)/$(1).f
	@rm -f $(RESET_X_DIR)/$(1).result
	@for order in $(RESET_X_ORDERS); do \
	    log=$(RESET_X_DIR)/$(1)_$$order.log; \
	    $(call simulate,$(RESET_X_DIR)/$(1).f,reset_x_tb,+resets=$$order +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v -e '^\s*$$' -e 'warning' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "RESET X PASS" ]; then verdict=pass; else verdict=FAIL; fi; \
	    printf '%-6s %-8s %-22s %s\n' $$verdict $(1) $$order "$$(grep -m 1 '^run ' $$log)" | tee -a $(RESET_X_DIR)/$(1).result; \
	done
endef

.PHONY: reset-x reset-x-synth reset-x-final reset-x-bad

reset-x:
	$(call reset_x,rtl,$(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES))
	@! grep -q FAIL $(RESET_X_DIR)/rtl.result

reset-x-synth: $(SYNTH_DIR)/$(TOP).v
	$(call reset_x,synth,$(KIT_CELLS) $(SRAM_MODELS) $<)
	@! grep -q FAIL $(RESET_X_DIR)/synth.result

reset-x-final: $(FLOW_DIR)/final.v
	$(call reset_x,final,$(KIT_CELLS) $(SRAM_MODELS) $<)
	@! grep -q FAIL $(RESET_X_DIR)/final.result

# A copy of the RTL whose egress skid register has lost its reset must
# fail every order, with unknown symbol outputs after the reset.
RESET_X_BAD = $(RESET_X_DIR)/bad_rtl

reset-x-bad:
	@rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD)
	@cp $(RTL_FILES) $(RESET_X_BAD)/
	@sed -i "/^      skid_valid   <= 1'b0;$$/d" $(RESET_X_BAD)/egress.sv
	@! cmp -s rtl/egress.sv $(RESET_X_BAD)/egress.sv || { echo "the skid reset was not removed"; exit 1; }
	$(call reset_x,bad,$(SRAM_MODELS) $(CELL_MODELS) $(addprefix $(RESET_X_BAD)/,$(notdir $(RTL_FILES))))
	@test $$(grep -c '^FAIL' $(RESET_X_DIR)/bad.result) -eq $(words $(RESET_X_ORDERS)) || { echo "the copy without the skid reset passed"; exit 1; }
	@echo "the reset check refused the copy without the skid reset in every order"

# ===============================================================
# Clock insertion delay and skew
# ===============================================================

# The specification's target: at most 3.0 ns to every sink, SRAM clock
# pins included, at the slow corner on the routed design
INSERTION_MAX_NS = 3.0
TREE_DIR         = $(CHECK_DIR)/clock_tree
INSERTION_REPORT = $(FLOW_DIR)/reports/final_insertion.rpt

.PHONY: clock-tree clock-tree-bad

clock-tree: $(FLOW_DIR)/final.odb
	@mkdir -p $(TREE_DIR)
	@python3 scripts/clock_tree.py $(INSERTION_REPORT) --max-ns $(INSERTION_MAX_NS) > $(TREE_DIR)/final.txt; \
	    code=$$?; cat $(TREE_DIR)/final.txt; exit $$code

# The report with one SRAM clock pin 0.1 ns over the limit must fail.
clock-tree-bad: $(FLOW_DIR)/final.odb
	@mkdir -p $(TREE_DIR)
	awk 'NR > 1 && $$3 == "sram" && !done { $$4 = sprintf("%.3f", $(INSERTION_MAX_NS) + 0.1); done = 1 } { print }' \
	    $(INSERTION_REPORT) > $(TREE_DIR)/late_sram.rpt
	@if python3 scripts/clock_tree.py $(TREE_DIR)/late_sram.rpt --max-ns $(INSERTION_MAX_NS) > $(TREE_DIR)/bad.txt; then \
	    cat $(TREE_DIR)/bad.txt; echo "the insertion check passed an SRAM clock pin over the limit"; exit 1; \
	fi
	@grep '^FAIL' $(TREE_DIR)/bad.txt
	@echo "the insertion check refused the report with a late SRAM clock pin"

# ===============================================================
# Clock-gated flop share
# ===============================================================

# The specification's target: at least 90% of flops behind clock gates
GATED_MIN_PERCENT = 90
GATING_DIR        = $(CHECK_DIR)/clock_gating

clock_gating = mkdir -p $(GATING_DIR) && \
               python3 scripts/clock_gating.py $(1) $(addprefix --liberty ,$(TYPICAL_LIBS)) \
                   --min-percent $(GATED_MIN_PERCENT) > $(GATING_DIR)/$(2).txt; \
               code=$$?; cat $(GATING_DIR)/$(2).txt; exit $$code

.PHONY: clock-gating clock-gating-synth clock-gating-bad

clock-gating: $(FLOW_DIR)/final.v
	@$(call clock_gating,$<,final)

clock-gating-synth: $(SYNTH_DIR)/$(TOP).v
	@$(call clock_gating,$<,synth)

# The final netlist with every lane flop clocked straight from clk_core
# must fail.
clock-gating-bad: $(FLOW_DIR)/final.v
	@mkdir -p $(GATING_DIR)
	sed -E '/^ *sg13g2_s?dfrbpq_[0-9]+ +\\lanes\[/,/;/ s/\.CLK\([^)]*\)/.CLK(clk_core)/' $< > $(GATING_DIR)/ungated_lanes.v
	@if ($(call clock_gating,$(GATING_DIR)/ungated_lanes.v,bad)) > /dev/null; then \
	    cat $(GATING_DIR)/bad.txt; echo "the share check passed the netlist with ungated lanes"; exit 1; \
	fi
	@grep '^FAIL' $(GATING_DIR)/bad.txt
	@echo "the share check refused the netlist with ungated lanes"

# ===============================================================
# Idle and quarter-load power
# ===============================================================

# The specification's targets, against full-load power
IDLE_MAX_PERCENT    = 15
QUARTER_MAX_PERCENT = 40

# The final routed netlist is the default. A placed stage, such as
# POWER_STAGE=6_cts, gets wire estimates in place of extraction.
POWER_STAGE ?= final
POWER_DIR    = $(CHECK_DIR)/power/$(POWER_STAGE)
POWER_RUNS   = workload quarter idle
POWER_SCOPE  = cgjd_tb/dut

ifeq ($(POWER_STAGE),final)
  POWER_PARASITICS = $(POWER_DIR)/$(TOP).spef
else
  POWER_PARASITICS = placement
endif

power_environment = POWER_LIBS="$(TYPICAL_LIBS)" POWER_DEF=$(POWER_DIR)/$(TOP).def POWER_SDC=$(FUNC_SDC) \
                    POWER_PARASITICS=$(POWER_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR)

.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.net.saif $(POWER_DIR)/%.saif $(POWER_DIR)/%.json $(POWER_DIR)/%.sdf

# The layout is taken as it stands in FLOW_DIR, and no layout stage is
# started from here, so that a frozen copy of a layout can be analysed.
# Its netlist and DEF are copied when their content changes, so that a
# new layout cannot mix with runs in progress.
POWER_LAYOUT = $(FLOW_DIR)/$(POWER_STAGE)

$(POWER_DIR)/layout.sum: FORCE
	@test -s $(POWER_LAYOUT).v && test -s $(POWER_LAYOUT).def || { echo "no $(POWER_STAGE).v and .def in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(@D) && cat $(POWER_LAYOUT).v $(POWER_LAYOUT).def | sha256sum > $@.new && \
	    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/$(TOP).v: $(POWER_DIR)/layout.sum
	cp $(POWER_LAYOUT).v $@

$(POWER_DIR)/$(TOP).def: $(POWER_DIR)/layout.sum
	cp $(POWER_LAYOUT).def $@

$(POWER_DIR)/files.f: $(POWER_DIR)/$(TOP).v
	@printf '%s\n' $(KIT_CELLS) $(SRAM_MODELS) $< $(BENCH_SOURCES) > $@

# Testbench run on the netlist, for its verdict and its window figures
$(POWER_DIR)/%.log: $(POWER_DIR)/files.f
	$(call simulate,$<,$(BENCH_TOP),+test=$* +period_ns=$(BENCH_PERIOD_NS)) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@grep -q '^BENCH PASS$$' $@.new && ! grep -q 'BENCH FAIL' $@.new || { grep -m 5 'BENCH FAIL' $@.new; exit 1; }
	@mv $@.new $@

# Activity over that window alone, by net
$(POWER_DIR)/%.net.saif: $(POWER_DIR)/%.log
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { printf "%.0f", $$3 * 1000 }' $<); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { printf "%.0f", $$3 * 1000 }' $<); \
	test -n "$$from" && test -n "$$to" || { echo "$<: no window figures for $*"; exit 1; }; \
	echo "activity of $* from $$from ps to $$to ps"; \
	$(call simulate,$(POWER_DIR)/files.f,$(BENCH_TOP),$(call activity,$@.new,$$from,$$to,$(POWER_DIR)/$*.status) \
	    +test=$* +period_ns=$(BENCH_PERIOD_NS)) > $(POWER_DIR)/$*.activity.log 2>&1; \
	$(call activity_ended,$(POWER_DIR)/$*.status,$$to) && ! grep -q 'BENCH FAIL' $(POWER_DIR)/$*.activity.log || \
	    { tail -n 20 $(POWER_DIR)/$*.activity.log; cat $(POWER_DIR)/$*.status; exit 1; }
	@mv $@.new $@

# The same activity on every pin of each net, which the power analysis reads
$(POWER_DIR)/%.saif: $(POWER_DIR)/%.net.saif $(POWER_DIR)/$(TOP).v scripts/saif_pins.py scripts/netlist.py
	python3 scripts/saif_pins.py --netlist $(POWER_DIR)/$(TOP).v --saif $< --scope $(POWER_SCOPE) --out $@.new
	@mv $@.new $@

# The script reads a SPEF that exists, so the old one goes first
$(POWER_DIR)/$(TOP).spef: $(POWER_DIR)/$(TOP).def scripts/power.tcl $(FUNC_SDC)
	@rm -f $@
	$(power_environment) $(ANALYZE_POWER) scripts/power.tcl > $(POWER_DIR)/extract.log 2>&1 || { tail -n 20 $(POWER_DIR)/extract.log; exit 1; }
	@test -s $@

# Power by group, and by cell for the reports
$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif $(filter-out placement,$(POWER_PARASITICS)) $(POWER_DIR)/$(TOP).def scripts/power.tcl
	$(power_environment) POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@.new POWER_INSTANCES=$(POWER_DIR)/$*.cells.json \
	    $(ANALYZE_POWER) scripts/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.power.log; exit 1; }
	@grep -q '^pins without activity on a net 0$$' $(POWER_DIR)/$*.power.log || { grep -A 20 '^saif' $(POWER_DIR)/$*.power.log; echo "pins without activity"; exit 1; }
	@mv $@.new $@

$(POWER_DIR)/%.cells.json: $(POWER_DIR)/%.json
	@test -s $@ || { echo "no $@: remove $< and run again"; exit 1; }

power_check = python3 scripts/power_check.py --period-ns $(BENCH_PERIOD_NS) \
              $(foreach run,$(POWER_RUNS),--$(run)-log $(POWER_DIR)/$(run).log \
                  --$(run)-saif $(POWER_DIR)/$(run).saif --$(run)-power $(POWER_DIR)/$(run).json)

.PHONY: power power-bad

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json)
	@$(power_check) --idle-max-percent $(IDLE_MAX_PERCENT) --quarter-max-percent $(QUARTER_MAX_PERCENT) \
	    > $(POWER_DIR)/power.txt; code=$$?; cat $(POWER_DIR)/power.txt; exit $$code

# The same figures held to limits below them must fail on both.
power-bad: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json)
	@if $(power_check) --idle-max-percent 1 --quarter-max-percent 5 > $(POWER_DIR)/power_bad.txt; then \
	    cat $(POWER_DIR)/power_bad.txt; echo "the power check passed limits of 1% and 5%"; exit 1; \
	fi
	@test $$(grep -c '^FAIL' $(POWER_DIR)/power_bad.txt) -eq 2 || { cat $(POWER_DIR)/power_bad.txt; exit 1; }
	@grep '^FAIL' $(POWER_DIR)/power_bad.txt
	@echo "the power check refused limits of 1% and 5% of full load"

# ---------------------------------------------------------------
# Power reports
# ---------------------------------------------------------------

# One report a run, from the analyses above, with no simulation of its own
POWER_REPORT_DIR = $(POWER_DIR)/reports
POWER_REPORTS    = $(foreach run,$(POWER_RUNS),$(POWER_REPORT_DIR)/$(run).rpt)

power_report = python3 scripts/power_report.py --period-ns $(BENCH_PERIOD_NS) --netlist $(POWER_DIR)/$(TOP).v \
               $(addprefix --liberty ,$(TYPICAL_LIBS)) --parasitics $(POWER_PARASITICS) \
               $(foreach run,$(POWER_RUNS),--$(run)-log $(POWER_DIR)/$(run).log --$(run)-saif $(POWER_DIR)/$(run).saif \
                   --$(run)-power $(POWER_DIR)/$(run).json --$(run)-cells $(POWER_DIR)/$(run).cells.json \
                   --$(run)-analysis $(POWER_DIR)/$(run).power.log)

$(POWER_REPORTS): $(POWER_REPORT_DIR)/%.rpt: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json) \
                  $(POWER_DIR)/%.cells.json scripts/power_report.py scripts/power_check.py scripts/netlist.py
	@mkdir -p $(@D)
	$(power_report) $* --out $@.new
	@mv $@.new $@

.PHONY: power-reports power-reports-bad power-glitch

power-reports: $(POWER_REPORTS)
	@for report in $^; do printf '%-48s %s mW\n' $$report "$$(awk '$$1 == "total" { print $$5; exit }' $$report)"; done
	@grep -E '^  (idle|quarter load),' $(firstword $^)

# Copies of the idle inputs, one with a cell's leakage left out and one
# whose analysis log has lost its count of pins without activity, must
# each be refused.
POWER_BAD_DIR = $(POWER_REPORT_DIR)/bad

power-reports-bad: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json) $(POWER_DIR)/idle.cells.json
	@mkdir -p $(POWER_BAD_DIR)
	@sed '0,/"leakage"/{/"leakage"/d}' $(POWER_DIR)/idle.cells.json > $(POWER_BAD_DIR)/idle.cells.json
	@sed '/^pins without activity on a net/d' $(POWER_DIR)/idle.power.log > $(POWER_BAD_DIR)/idle.power.log
	@for fault in cells:idle.cells.json analysis:idle.power.log; do \
	    if $(power_report) idle --idle-$${fault%%:*} $(POWER_BAD_DIR)/$${fault#*:} --out $(POWER_BAD_DIR)/idle.rpt \
	        2> $(POWER_BAD_DIR)/$${fault%%:*}.txt; then \
	        echo "the report passed the idle $${fault%%:*} file with a fault"; exit 1; \
	    fi; \
	    grep '^FAIL' $(POWER_BAD_DIR)/$${fault%%:*}.txt || exit 1; \
	done
	@echo "the report refused both faulty copies"

include scripts/power_delays.mk
