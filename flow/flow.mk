# ---------------------------------------------------------------
# flow.mk: synthesis and layout stages of the cgjd block
# ---------------------------------------------------------------

TOP       ?= cgjd
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR  ?= $(BUILD)/flow
FUNC_SDC  ?= constraints/cgjd_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Sources come from design.json once it exists, else every rtl/*.sv
ifeq ($(origin RTL_FILES),undefined)
  ifneq ($(wildcard design.json),)
    RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
  else
    RTL_FILES    := $(sort $(wildcard rtl/*.sv))
  endif
endif

# Views are those that sign-off reads: the platform's cell views, and a
# macro's views from the platform where it has them, else from the PDK.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
macro_view    = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(SRAM_DIR)/$(1))

TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach cell,$(SRAM_CELLS),$(call macro_view,lef/$(cell).lef))

# The platform's SRAM views give A_DOUT a load limit of 6.4e-14 pF, a
# unit slip for the 0.064 pF at which their tables end. The flow reads
# copies with the limit mended; sign-off reads the originals and holds
# these pins to the SDC's limit.
VIEW_DIR   := $(BUILD)/views
SLOW_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach cell,$(SRAM_CELLS),$(VIEW_DIR)/$(cell)_slow_1p08V_125C.lib)
FAST_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(foreach cell,$(SRAM_CELLS),$(VIEW_DIR)/$(cell)_fast_1p32V_m55C.lib)
MACRO_LIBS := $(filter $(VIEW_DIR)/%,$(SLOW_LIBS) $(FAST_LIBS))
VIEWS      := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

.SECONDEXPANSION:
$(VIEW_DIR)/%.lib: $$(call macro_view,lib/$$*.lib)
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and its settings. It is
# rewritten only when they change, so a stage reruns on new content and
# never on a new date alone.
stamp = mkdir -p $(@D) && { echo '$(2)'; sha256sum $(1); } > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one stage and shows the end of its log when it fails
logged = mkdir -p $(FLOW_DIR)/logs && $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 || \
         { tail -25 $(FLOW_DIR)/logs/$(2).log; exit 1; }

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/synth.sum: FORCE | $(MACRO_LIBS)
	@$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPTS) $(VIEWS),$(TOP) $(RTL_INCLUDES) $(SYNTHESIS_VERSION))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)/logs
	$(SYNTHESIZE) > $(SYNTH_DIR)/logs/synth.log 2>&1 || { tail -25 $(SYNTH_DIR)/logs/synth.log; exit 1; }

$(SYNTH_DIR)/units.rpt: $(SYNTH_DIR)/$(TOP).v scripts/unit_cells.py $(SLOW_LIBS)
	python3 scripts/unit_cells.py $< $(addprefix --liberty ,$(SLOW_LIBS)) > $@

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

.PHONY: floorplan scan grid place
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan:      $(FLOW_DIR)/2_scan.odb
grid:      $(FLOW_DIR)/3_grid.odb
place:     $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/floorplan.sum: FORCE | $(SYNTH_DIR)/$(TOP).v $(MACRO_LIBS)
	@$(call stamp,$(SYNTH_DIR)/$(TOP).v $(VIEWS) flow/setup.tcl flow/floorplan.tcl,$(ROUTER_VERSION))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call logged,NETLIST=$(SYNTH_DIR)/$(TOP).v $(ROUTER) flow/floorplan.tcl,1_floorplan)

$(FLOW_DIR)/scan.sum: FORCE | $(FLOW_DIR)/1_floorplan.odb
	@$(call stamp,$(FLOW_DIR)/1_floorplan.odb $(VIEWS) flow/setup.tcl flow/scan_swap.tcl,$(ROUTER_VERSION))

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/scan.sum
	$(call logged,$(ROUTER) flow/scan_swap.tcl,2_scan)

$(FLOW_DIR)/grid.sum: FORCE | $(FLOW_DIR)/2_scan.odb
	@$(call stamp,$(FLOW_DIR)/2_scan.odb $(VIEWS) flow/setup.tcl flow/power.tcl,$(ROUTER_VERSION))

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/grid.sum
	$(call logged,$(ROUTER) flow/power.tcl,3_grid)

$(FLOW_DIR)/place.sum: FORCE | $(FLOW_DIR)/3_grid.odb
	@$(call stamp,$(FLOW_DIR)/3_grid.odb $(VIEWS) flow/setup.tcl flow/place.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.sum
	$(call logged,$(ROUTER) flow/place.tcl,4_place)

$(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb
	@test -f $@

# ---------------------------------------------------------------
# Scan stitching
# ---------------------------------------------------------------

.PHONY: stitch
stitch: $(FLOW_DIR)/5_stitch.odb

$(FLOW_DIR)/stitch.sum: FORCE | $(FLOW_DIR)/4_place.odb
	@$(call stamp,$(FLOW_DIR)/4_place.odb $(VIEWS) flow/setup.tcl flow/reports.tcl flow/scan_stitch.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/stitch.sum
	$(call logged,$(ROUTER) flow/scan_stitch.tcl,5_stitch)

$(FLOW_DIR)/5_stitch.def $(FLOW_DIR)/5_stitch.v: $(FLOW_DIR)/5_stitch.odb
	@test -f $@

# ---------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------

.PHONY: cts
cts: $(FLOW_DIR)/6_cts.odb

$(FLOW_DIR)/cts.sum: FORCE | $(FLOW_DIR)/5_stitch.odb
	@$(call stamp,$(FLOW_DIR)/5_stitch.odb $(VIEWS) flow/setup.tcl flow/reports.tcl flow/cts.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/cts.sum
	$(call logged,$(ROUTER) flow/cts.tcl,6_cts)

$(FLOW_DIR)/6_cts.def $(FLOW_DIR)/6_cts.v: $(FLOW_DIR)/6_cts.odb
	@test -f $@

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

.PHONY: groute
groute: $(FLOW_DIR)/7_groute.odb

$(FLOW_DIR)/groute.sum: FORCE | $(FLOW_DIR)/6_cts.odb
	@$(call stamp,$(FLOW_DIR)/6_cts.odb $(VIEWS) flow/setup.tcl flow/reports.tcl flow/global_route.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/groute.sum
	$(call logged,$(ROUTER) flow/global_route.tcl,7_groute)

# Detailed routing starts only from a global route without overflow,
# and with setup nearly met (0.1 ns). Overflow of a few tracks on edges
# that the router still reports free is let through and listed in the
# run record (*Global route overflow*).
.PHONY: groute-check
groute-check: $(FLOW_DIR)/7_groute.odb
	@line=$$(grep -E '$(ROUTER_OVERFLOW_LINE)' $(FLOW_DIR)/logs/7_groute.log | tail -1); echo "$$line"; \
	case "$$line" in *"$(ROUTER_NO_OVERFLOW)"*|*"$(ROUTER_FREE_TRACKS)"*) ;; *) echo "global route overflows"; exit 1;; esac
	@awk '$$1 == "setup" && $$3 == "slow" { print; if ($$4 < -0.1) { print "setup missed at global route"; exit 1 } }' \
	    $(FLOW_DIR)/reports/groute_summary.rpt

# ---------------------------------------------------------------
# Detailed route and final views
# ---------------------------------------------------------------

RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export RCX_RULES

.PHONY: route eco final
route: $(FLOW_DIR)/8_route.odb
eco:   $(FLOW_DIR)/9_eco.odb
final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/route.sum: FORCE | $(FLOW_DIR)/7_groute.odb
	@$(call stamp,$(FLOW_DIR)/7_groute.odb $(VIEWS) $(RCX_RULES) flow/setup.tcl flow/reports.tcl flow/route.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/route.sum
	@$(MAKE) --no-print-directory groute-check
	$(call logged,$(ROUTER) flow/route.tcl,8_route)

$(FLOW_DIR)/eco.sum: FORCE | $(FLOW_DIR)/8_route.odb
	@$(call stamp,$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route.spef $(VIEWS) flow/setup.tcl flow/reports.tcl flow/eco.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/eco.sum
	$(call logged,$(ROUTER) flow/eco.tcl,9_eco)

$(FLOW_DIR)/final.sum: FORCE | $(FLOW_DIR)/9_eco.odb
	@$(call stamp,$(FLOW_DIR)/9_eco.odb $(VIEWS) $(RCX_RULES) flow/setup.tcl flow/reports.tcl flow/final.tcl $(SDC_FILES),$(ROUTER_VERSION) $(THREADS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum
	$(call logged,$(ROUTER) flow/final.tcl,10_final)

$(FLOW_DIR)/8_route.spef: $(FLOW_DIR)/8_route.odb
	@test -f $@

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb
	@test -f $@

# SRAM input hold and the vec_p and vec_q paths on the routed layout
.PHONY: review-paths
review-paths: $(FLOW_DIR)/final.odb flow/review_paths.tcl
	$(call logged,$(ROUTER) flow/review_paths.tcl,review_paths)
	@cat $(FLOW_DIR)/reports/review_paths.rpt

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------

# The routed DEF, with the kit's cell layouts and the SRAMs' own
CELL_GDS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach cell,$(SRAM_CELLS),$(call macro_view,gds/$(cell).gds))
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# The merge needs KLayout's Python module, which the machine's own
# interpreter carries. Without it the GDS step stops here.
PYTHON_EXE ?= $(error PYTHON_EXE must name a Python interpreter with the klayout module)

.PHONY: gds
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/def_to_gds.py $(CELL_GDS) $(MACRO_GDS)
	$(PYTHON_EXE) scripts/def_to_gds.py --def $< --top $(TOP) --out $@ --map $(LAYER_MAP) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
	    > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -25 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

# ---------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------

CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS  := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach cell,$(SRAM_CELLS),$(SRAM_VERILOG)/$(cell).v)
SCAN_ORDER   := $(FLOW_DIR)/reports/scan_order.rpt

scan_shift = python3 scripts/scan_shift.py --netlist $(1) --order $(SCAN_ORDER) --work $(2) \
             $(addprefix --model ,$(SCAN_MODELS)) --simulate '$(NETLIST_SIMULATE)'

# The stitched netlist, the final one, and a stitched copy with chain 3
# cut in its middle, which must fail on that chain alone.
.PHONY: scan-shift scan-shift-final scan-shift-bad
scan-shift: $(FLOW_DIR)/5_stitch.v
	$(call scan_shift,$<,$(FLOW_DIR)/scan_shift/stitch)

scan-shift-final: $(FLOW_DIR)/final.v $(FLOW_DIR)/5_stitch.v
	$(call scan_shift,$<,$(FLOW_DIR)/scan_shift/final)

scan-shift-bad: $(FLOW_DIR)/5_stitch.v
	@if $(call scan_shift,$<,$(FLOW_DIR)/scan_shift/bad) --break-chain 3 > $(FLOW_DIR)/scan_shift_bad.txt; then \
	    cat $(FLOW_DIR)/scan_shift_bad.txt; echo "the shift passed a cut chain"; exit 1; \
	fi
	@grep -q '^SCAN chain 3 FAIL' $(FLOW_DIR)/scan_shift_bad.txt || { cat $(FLOW_DIR)/scan_shift_bad.txt; echo "chain 3 not refused"; exit 1; }
	@test $$(grep -c '^SCAN chain [0-9] pass' $(FLOW_DIR)/scan_shift_bad.txt) -eq 7 || { cat $(FLOW_DIR)/scan_shift_bad.txt; echo "other chains failed too"; exit 1; }
	@echo "the shift refused chain 3, cut in its middle, and passed the other seven"

# A global route of the placement, for its overflow; the routes are not kept.
.PHONY: congestion
congestion: $(FLOW_DIR)/reports/congestion.rpt

$(FLOW_DIR)/congestion.sum: FORCE | $(FLOW_DIR)/4_place.odb
	@$(call stamp,$(FLOW_DIR)/4_place.odb $(VIEWS) flow/setup.tcl flow/congestion.tcl,$(ROUTER_VERSION))

$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/congestion.sum
	$(call logged,$(ROUTER) flow/congestion.tcl,5_congestion)

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------

EQUIV_DIR ?= $(BUILD)/equiv

# The placed netlist is the last of the flow, with scan flops held in
# functional mode; the synthesized one is proved on its own as well.
.PHONY: equiv equiv-synth
equiv: $(FLOW_DIR)/4_place.v $(SYNTH_DIR)/$(TOP).v
	$(PROVE) $< $(SYNTH_DIR)/stages $(EQUIV_DIR)/place $(RTL_FILES)

equiv-synth: $(SYNTH_DIR)/$(TOP).v
	$(PROVE) $< $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth $(RTL_FILES)

# ---------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_DIR)/4_place.def
	python3 scripts/check_floorplan.py $< --flow flow $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS))

# The committed bad floorplan must be refused, on each of its faults.
# The scan settings are planted in a copy of the layout scripts.
BAD_FLOORPLAN := tests/cases/bad_floorplan.def
BAD_FLOW      := $(BUILD)/bad_flow
BAD_FAULTS    := "row S orientation" "keep-outs" "chip pins over their opening" "VDD taps" "block utilization" \
                 "scan ports on the west edge" "scan chain count" "scan chains complete" "scan chain balance" \
                 "scan flops on one chain" "chain ends clear of synchronizers" \
                 "scan setting chain_count" "scan setting balance_max"

check-floorplan-bad:
	@mkdir -p $(BAD_FLOW)
	@cp flow/*.tcl $(BAD_FLOW)
	@sed -i -e 's/^set chain_count .*/set chain_count  7/' -e 's/^set balance_max .*/set balance_max  0.5/' $(BAD_FLOW)/scan_stitch.tcl
	@if python3 scripts/check_floorplan.py $(BAD_FLOORPLAN) --flow $(BAD_FLOW) $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS)) > $(BUILD)/bad_floorplan.txt; then \
	    cat $(BUILD)/bad_floorplan.txt; echo "check_floorplan passed $(BAD_FLOORPLAN)"; exit 1; \
	fi
	@for fault in $(BAD_FAULTS); do \
	    grep -q "^FAIL  $$fault " $(BUILD)/bad_floorplan.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@python3 scripts/check_floorplan.py $(BAD_FLOORPLAN) --stage routed --flow flow $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS)) \
	    > $(BUILD)/bad_floorplan_routed.txt || true
	@grep -q "^FAIL  block utilization, routed " $(BUILD)/bad_floorplan_routed.txt || { echo "check_floorplan missed: block utilization, routed"; exit 1; }
	@echo "check_floorplan refused $(BAD_FLOORPLAN) on each planted fault"

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

.PHONY: picture picture-route
picture: runs/cgjd_place.png
picture-route: runs/cgjd_route.png

# The picture is generated, and kept in runs/ with a 16-colour palette.
runs/cgjd_place.png: $(FLOW_DIR)/4_place.def flow/picture.tcl
	DEF=$< PICTURE=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 1 \
	    flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -25 $(FLOW_DIR)/logs/picture.log; exit 1; }
	convert $(FLOW_DIR)/place.png -colors 16 PNG8:$@

runs/cgjd_route.png: $(FLOW_DIR)/final.def flow/picture.tcl
	DEF=$< PICTURE=$(FLOW_DIR)/route.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 1 \
	    flow/picture.tcl > $(FLOW_DIR)/logs/picture_route.log 2>&1 || { tail -25 $(FLOW_DIR)/logs/picture_route.log; exit 1; }
	convert $(FLOW_DIR)/route.png -resize 1600x -colors 16 PNG8:$@

# ---------------------------------------------------------------
# Placement gate
# ---------------------------------------------------------------

# Fails on an unconstrained endpoint, an input without delay that is not
# an asynchronous reset, an illegal placement, an unconnected supply, or
# a constraint that names nothing (a timer warning while the SDC is read).
.PHONY: gate
gate: $(FLOW_DIR)/4_place.odb
	$(call logged,$(ROUTER) flow/gate.tcl,4_gate)
	@if grep -E '$(ROUTER_SDC_WARNING)' $(FLOW_DIR)/logs/4_gate.log; then echo "constraints named nothing, see above"; exit 1; fi
	@grep -h '^GATE' $(FLOW_DIR)/logs/4_gate.log
