# ---------------------------------------------------------------
# eco.mk: release 1.2 functional ECO on release 1.1's layout
# ---------------------------------------------------------------

# Release 1.1's sources, constraints and layout scripts stay as they
# are. The ECO's RTL and bench changes are patches on a copy, and its
# layout change is a stage on release 1.1's final database.
ECO_DIR       = $(BUILD)/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED    = rtl tb tests design.json

# ===============================================================
# Patched copy
# ===============================================================

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.sum: FORCE
	@$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) scripts/eco_design.py,copy)

# Paths in the copy's design.json are made relative to the project's
# root, since sign-off and the bench run from there.
$(ECO_SRC)/design.json: $(ECO_DIR)/source.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC)
	@echo "copy in $(ECO_SRC) with $(words $(ECO_PATCHES)) patches"

# ===============================================================
# Synthesis of the copy
# ===============================================================

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# The synthesis rules decide from their own stamps whether to run
# again. In that sub-make this rule would shadow theirs.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

# ===============================================================
# ECO stage on release 1.1's final database
# ===============================================================

# A sub-make for the final views runs with FLOW_DIR set to the ECO's
# folder, where these rules would shadow the flow's own and recurse.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))

ECO_START  := $(FLOW_DIR)/final.odb
ECO_SPEF   := $(FLOW_DIR)/final.spef
ECO_PLAN   := $(ECO_FLOW_DIR)/reports/eq_choice_plan.rpt
CHOICE_NETS = python3 scripts/eq_choice_nets.py $(addprefix --liberty ,$(firstword $(SLOW_LIBS)))

.PHONY: eco-plan eco-layout eco-final eco-gds eco-compare
eco-plan:   $(ECO_PLAN)
eco-layout: $(ECO_FLOW_DIR)/9_eco.odb
eco-final:  $(ECO_FLOW_DIR)/final.odb
eco-gds:    $(ECO_FLOW_DIR)/final.gds

# The nets that the stage edits, found by simulating the start netlist
$(ECO_PLAN): $(FLOW_DIR)/final.v scripts/eq_choice_nets.py
	@mkdir -p $(@D)
	$(CHOICE_NETS) $< --plan $@ > $(ECO_FLOW_DIR)/reports/eq_choice_nets.log

$(ECO_FLOW_DIR)/eco.sum: FORCE | $(ECO_START) $(ECO_PLAN) $(ECO_SYNTH_DIR)/$(TOP).v
	@$(call stamp,$(ECO_START) $(ECO_SYNTH_DIR)/$(TOP).v scripts/eq_choice_nets.py scripts/eco_cone.py tools/eco_cone.tcl $(ECO_SPEF:.spef=_slow.spef) $(ECO_SPEF:.spef=_fast.spef) $(ECO_PLAN) $(VIEWS) flow/setup.tcl flow/reports.tcl flow/eco_eq_choice.tcl $(SDC_FILES),$(ROUTER_VERSION) $(SYNTHESIS_VERSION) $(THREADS))

$(ECO_FLOW_DIR)/9_eco.odb: $(ECO_FLOW_DIR)/eco.sum
	@mkdir -p $(ECO_FLOW_DIR)/logs
	START_DB=$(ECO_START) START_SPEF=$(ECO_SPEF) ECO_PLAN=$(ECO_PLAN) ECO_GOLDEN=$(ECO_SYNTH_DIR)/$(TOP).v ECO_FLOW_DIR=$(ECO_FLOW_DIR) \
	    CONE_SYNTHESIZE="$(CONE_SYNTHESIZE)" $(ROUTER) flow/eco_eq_choice.tcl \
	    > $(ECO_FLOW_DIR)/logs/9_eco.log 2>&1 || { tail -25 $(ECO_FLOW_DIR)/logs/9_eco.log; exit 1; }

# The stages ahead of the ECO are release 1.1's. Links to them, and to
# the scan reports, stand beside the ECO layout, so that the checks that
# read the stitched netlist or the scan order find them there.
ECO_LINKED = $(foreach stage,1_floorplan 2_scan 3_grid 4_place 5_stitch 6_cts 7_groute 8_route,\
                 $(wildcard $(addprefix $(FLOW_DIR)/$(stage).,odb def v spef sdc))) \
             $(filter-out %/final_scan_enable.rpt,$(wildcard $(FLOW_DIR)/reports/scan_*.rpt $(FLOW_DIR)/reports/*_scan_enable.rpt))

.PHONY: eco-links
eco-links: $(ECO_FLOW_DIR)/final.odb
	@for file in $(ECO_LINKED); do \
	    ln -sfr $$file $(ECO_FLOW_DIR)/$${file#$(FLOW_DIR)/} || exit 1; \
	done
	@echo "$(words $(ECO_LINKED)) files of release 1.1's stages linked into $(ECO_FLOW_DIR)"

# The flow's final stage and GDS, run in the ECO's folder
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/9_eco.odb

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/9_eco.odb
	@$(ECO_MAKE) final

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def
	@$(ECO_MAKE) gds

endif

# Every flop input of the ECO netlist against the resynthesized copy,
# from random states
eco-compare: $(ECO_FLOW_DIR)/final.v eco-synth
	$(CHOICE_NETS) $< --compare $(ECO_SYNTH_DIR)/$(TOP).v --rounds 4

# The ECO's netlist proved equal to the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW_DIR)/final.v eco-synth
	$(PROVE) $< $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/equiv $(ECO_RTL_FILES)

# ===============================================================
# Bench of the copy
# ===============================================================

ECO_BENCH_DIR   = $(ECO_DIR)/bench
ECO_CASES       = $(ECO_SRC)/tests/cases
ECO_CASE        = cell_edge
ECO_CASE_MISSES = 12
ECO_FIGURES     = iteration_cycles subframe_cycles turnaround_cycles
ECO_RECORD      = runs/signoff.csv

# The bench's own rules, pointed at the copy's RTL, testbench and cases.
# Every run reads its case from the copy, so the case folder joins each
# run's plusargs, and ARGS stays free for the port trace.
ECO_RUN_ARGS  = $(foreach run,$(BENCH_RUNS) $(ECO_CASE),BENCH_ARGS_$(run)="$(call bench_args,$(run)) +case_folder=$(ECO_CASES)")
ECO_BENCH_SET = BENCH_DIR=$(ECO_BENCH_DIR)/copy RTL_SOURCES="$(call port_trace_sources,$(ECO_SRC)/rtl)" \
                BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" \
                BENCH_CHECKS="$(addprefix $(ECO_SRC)/,$(BENCH_CHECKS))" CELL_MODELS="$(addprefix $(ECO_SRC)/,$(CELL_MODELS))" \
                $(ECO_RUN_ARGS)

BENCH_ARGS_$(ECO_CASE) = +test=masks +case=$(ECO_CASE)

.PHONY: eco-case eco-case-release eco-bench eco-port-trace

eco-case: $(ECO_SRC)/design.json
	@rm -f $(ECO_BENCH_DIR)/copy/$(ECO_CASE).result
	@$(MAKE) --no-print-directory bench-run-$(ECO_CASE) $(ECO_BENCH_SET)
	@grep -q '^$(ECO_CASE) *pass ' $(ECO_BENCH_DIR)/copy/$(ECO_CASE).result

# Release 1.1's RTL and testbench on the copy's case. The run must fail
# on symbols alone, with the count of misses that the case was chosen for.
# A pass, a crash or any other failure fails the target.
eco-case-release: $(ECO_SRC)/design.json
	@rm -f $(ECO_BENCH_DIR)/release/$(ECO_CASE).result
	@$(MAKE) --no-print-directory bench-run-$(ECO_CASE) BENCH_DIR=$(ECO_BENCH_DIR)/release $(ECO_RUN_ARGS)
	@log=$(ECO_BENCH_DIR)/release/$(ECO_CASE).log; \
	symbols=$$(grep -c '^BENCH FAIL: masks: .* symbol [0-9]*: expected data .*, got data ' $$log); \
	failures=$$(grep -c -e 'BENCH FAIL' -e '%Error' $$log); \
	summary=$$(grep -c '^BENCH FAIL: masks: $(ECO_CASE_MISSES) failed checks$$' $$log); \
	grep '^BENCH FAIL' $$log; \
	if grep -q '^$(ECO_CASE) *FAIL ' $(ECO_BENCH_DIR)/release/$(ECO_CASE).result && [ $$symbols = $(ECO_CASE_MISSES) ] && \
	    [ $$summary = 1 ] && [ $$failures = $$((symbols + 1)) ]; then \
	    echo "eco-case-release: pass, release 1.1 misses $$symbols symbols of $(ECO_CASE)"; \
	else \
	    echo "eco-case-release: FAIL, $$symbols symbol misses and $$failures failure or error lines, $(ECO_CASE_MISSES) expected"; \
	    exit 1; \
	fi

# The twelve runs and their cycle figures, which must equal release
# 1.1's sign-off record
eco-bench: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory bench $(ECO_BENCH_SET)
	@bad=0; \
	for figure in $(ECO_FIGURES); do \
	    want=$$(awk -F, -v name=bench_$$figure '$$2 == name { print $$3 }' $(ECO_RECORD)); \
	    got=$$(cat $(addprefix $(ECO_BENCH_DIR)/copy/,$(addsuffix .log,$(BENCH_RUNS))) | awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name { print $$3 }' | sort -u); \
	    if [ -n "$$want" ] && [ "$$got" = "$$want" ]; then \
	        printf '%-18s %8s  equal to release 1.1\n' $$figure $$got; \
	    else \
	        printf '%-18s %8s  FAIL, release 1.1 %s\n' $$figure "$$(echo $${got:-none})" "$${want:-not recorded}"; bad=1; \
	    fi; \
	done; \
	[ $$bad = 0 ]

# Port traces of the copy against the reference of make port-trace
eco-port-trace: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory port-trace PORT_TRACE_DIR=$(ECO_BENCH_DIR)/port_trace PORT_TRACE_RTL=$(ECO_SRC)/rtl \
	    PORT_TRACE_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES) tb/port_trace.sv)" \
	    CELL_MODELS="$(addprefix $(ECO_SRC)/,$(CELL_MODELS))" $(ECO_RUN_ARGS)

# ===============================================================
# Reset assertion
# ===============================================================

# The ECO gives the clear pins of the s_resp_tready and m_sym_tvalid
# registers buffers of their own. Its layout must bring every bounded
# port to its reset value within 4.0 ns at the slow corner, which
# release 1.1's layout misses on s_resp_tready and m_sym_tvalid.
ECO_RESET_NS = 4.0

.PHONY: eco-reset-assertion
eco-reset-assertion:
	@$(MAKE) --no-print-directory reset-assertion FLOW_DIR=$(ECO_FLOW_DIR) RESET_ASSERTION_NS=$(ECO_RESET_NS)
	@mkdir -p $(ECO_DIR)/reset_release
	@if $(MAKE) --no-print-directory reset-assertion RESET_ASSERTION_NS=$(ECO_RESET_NS) \
	        RESET_ASSERTION_DIR=$(ECO_DIR)/reset_release > $(ECO_DIR)/reset_release.txt 2>&1; then \
	    cat $(ECO_DIR)/reset_release.txt; echo "release 1.1's layout met $(ECO_RESET_NS) ns"; exit 1; \
	fi
	@grep '^FAIL  s_resp_tready' $(ECO_DIR)/reset_release.txt || { cat $(ECO_DIR)/reset_release.txt; exit 1; }
	@grep '^FAIL  m_sym_tvalid' $(ECO_DIR)/reset_release.txt || { cat $(ECO_DIR)/reset_release.txt; exit 1; }
	@echo "release 1.1's layout misses $(ECO_RESET_NS) ns, the ECO's layout meets it"

# ===============================================================
# Picture around the change
# ===============================================================

.PHONY: eco-picture
eco-picture: runs/eco_eq_choice.png

# Generated, and kept in runs/ with a 16-colour palette
runs/eco_eq_choice.png: $(ECO_FLOW_DIR)/final.def flow/eco_picture.tcl
	DEF=$< PICTURE=$(ECO_FLOW_DIR)/eco.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash -threads 1 \
	    flow/eco_picture.tcl > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 || { tail -25 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }
	convert $(ECO_FLOW_DIR)/eco.png -resize 1600x -colors 16 PNG8:$@
