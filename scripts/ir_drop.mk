# ---------------------------------------------------------------
# ir_drop.mk: static IR drop at full load with glitches
# ---------------------------------------------------------------

ifndef FIELDS
  $(error scripts/ir_drop.mk needs the field runs of scripts/power_delays.mk: include it after scripts/own.mk)
endif

# The specification's limit: 2% of the 1.20 V supply on each rail at 1.25
# times full-load power, fed at five taps a rail
IR_SUPPLY_V                = 1.20
IR_LOAD_SCALE              = 1.25
IR_LIMIT_PERCENT           = 2
IR_TAPS                    = 5
IR_POWER_TOLERANCE_PERCENT = 1

# The final layout and its activity are read where the power runs leave
# them. Another build's power folder can be named instead, and nothing is
# written there.
IR_INPUT_DIR ?= $(POWER_DIR)
IR_FIELD_DIR ?= $(IR_INPUT_DIR)/$(notdir $(FIELD_DIR))
IR_DIR       ?= $(CHECK_DIR)/ir_drop
IR_BAD_DIR    = $(IR_DIR)/bad

IR_LAYOUT    = $(IR_INPUT_DIR)/$(TOP).v $(IR_INPUT_DIR)/$(TOP).def $(IR_INPUT_DIR)/$(TOP).spef
IR_FIELD_RUN = $(IR_FIELD_DIR)/workload_f$(1).$(2).net.saif

ir_environment = POWER_LIBS="$(TYPICAL_LIBS)" POWER_DEF=$(1) POWER_SDC=$(FUNC_SDC) \
                 POWER_PARASITICS=$(IR_INPUT_DIR)/$(TOP).spef PLATFORM_DIR=$(PLATFORM_DIR)

ir_limits = IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LOAD_SCALE=$(IR_LOAD_SCALE) IR_LIMIT_PERCENT=$(IR_LIMIT_PERCENT) \
            IR_TAPS=$(IR_TAPS) IR_POWER_TOLERANCE_PERCENT=$(IR_POWER_TOLERANCE_PERCENT)

.PRECIOUS: $(IR_DIR)/workload_glitch.net.saif $(IR_DIR)/workload_glitch.saif $(IR_DIR)/workload_glitch.json

# ===============================================================
# Activity with glitches
# ===============================================================

# The whole full-load run without delays, plus each field's toggles with
# the routed delays less those without
$(IR_DIR)/workload_glitch.net.saif: $(IR_INPUT_DIR)/workload.net.saif scripts/saif_merge.py \
                                    $(foreach field,$(FIELDS),$(call IR_FIELD_RUN,$(field),zero) $(call IR_FIELD_RUN,$(field),delays))
	@mkdir -p $(@D)
	python3 scripts/saif_merge.py --whole $< \
	    $(foreach field,$(FIELDS),--field $(call IR_FIELD_RUN,$(field),zero) $(call IR_FIELD_RUN,$(field),delays)) \
	    --out $@.new > $(IR_DIR)/merge.txt 2>&1 || { cat $(IR_DIR)/merge.txt; exit 1; }
	@mv $@.new $@

$(IR_DIR)/workload_glitch.saif: $(IR_DIR)/workload_glitch.net.saif $(IR_INPUT_DIR)/$(TOP).v scripts/saif_pins.py scripts/netlist.py
	python3 scripts/saif_pins.py --netlist $(IR_INPUT_DIR)/$(TOP).v --saif $< --scope $(POWER_SCOPE) --out $@.new
	@mv $@.new $@

# The power analysis of the same activity, which the grid's total must match
$(IR_DIR)/workload_glitch.json: $(IR_DIR)/workload_glitch.saif $(IR_LAYOUT) scripts/power.tcl $(FUNC_SDC)
	$(call ir_environment,$(IR_INPUT_DIR)/$(TOP).def) POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@.new \
	    $(ANALYZE_POWER) scripts/power.tcl > $(IR_DIR)/workload_glitch.power.log 2>&1 || \
	    { tail -n 20 $(IR_DIR)/workload_glitch.power.log; exit 1; }
	@grep -q '^pins without activity on a net 0$$' $(IR_DIR)/workload_glitch.power.log || \
	    { grep -A 20 '^saif' $(IR_DIR)/workload_glitch.power.log; echo "pins without activity"; exit 1; }
	@mv $@.new $@

# ===============================================================
# Grid analysis
# ===============================================================

# $(call ir_drop,DEF,POWER_JSON,FOLDER) solves both rails of the layout
# with that DEF and leaves the log in FOLDER/ir_drop.log. The run counts
# once it reaches its closing line, a FAIL included. It runs in the power
# analysis, so that the cell powers on the grid are those of the report.
define ir_drop
	@mkdir -p $(3)
	$(call ir_environment,$(1)) $(ir_limits) POWER_SCOPE=$(POWER_SCOPE) IR_SAIF=$(IR_DIR)/workload_glitch.saif \
	    IR_POWER_JSON=$(2) IR_DIR=$(3) $(ANALYZE_POWER) scripts/ir_drop.tcl > $(3)/ir_drop.log.new 2>&1; \
	    case "$$(tail -n 1 $(3)/ir_drop.log.new)" in "IR DROP "*) ;; *) tail -n 20 $(3)/ir_drop.log.new; exit 1;; esac
	@grep -q '^pins without activity on a net 0$$' $(3)/ir_drop.log.new || \
	    { grep -A 20 '^saif' $(3)/ir_drop.log.new; echo "pins without activity"; exit 1; }
	@mv $(3)/ir_drop.log.new $(3)/ir_drop.log
endef

IR_ANALYSIS = $(IR_DIR)/workload_glitch.saif $(IR_DIR)/workload_glitch.json $(IR_LAYOUT) \
              scripts/ir_drop.tcl scripts/power.tcl $(FUNC_SDC)

$(IR_DIR)/ir_drop.log: $(IR_ANALYSIS)
	$(call ir_drop,$(IR_INPUT_DIR)/$(TOP).def,$(IR_DIR)/workload_glitch.json,$(IR_DIR))

.PHONY: ir-drop ir-drop-bad

ir-drop: $(IR_DIR)/ir_drop.log
	@sed -n '/^whole run/,$$p' $(IR_DIR)/merge.txt
	@echo
	@sed -n '/^Static drop/,$$p' $<
	@test "$$(tail -n 1 $<)" = "IR DROP PASS"

# ===============================================================
# Planted faults
# ===============================================================

# A copy of the final DEF whose VDD pin keeps only its centre tap, so
# that the rail is fed from one point instead of five. The same run reads
# a copy of the power report with the total raised by 3%.
IR_BAD_KEPT_TAP = 3

$(IR_BAD_DIR)/$(TOP).def: $(IR_INPUT_DIR)/$(TOP).def
	@mkdir -p $(@D)
	awk -v kept=$(IR_BAD_KEPT_TAP) ' \
	    /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	    pins && /^ *- VDD \+ NET VDD / { vdd = 1; port = 0 } \
	    vdd && /^ *\+ PORT *$$/ { port++ } \
	    vdd && port > 0 && port != kept { if (/;[ \t]*$$/) { vdd = 0; print ";" } next } \
	    vdd && /;[ \t]*$$/ { vdd = 0 } \
	    { print }' $< > $@.new
	@test "$$(awk '/^PINS /,/^END PINS/' $@.new | awk '/- VDD \+ NET VDD/,/;/' | grep -c 'PORT')" = 1 && \
	    test "$$(awk '/^PINS /,/^END PINS/' $@.new | awk '/- VSS \+ NET VSS/,/;/' | grep -c 'PORT')" = $(IR_TAPS) || \
	    { echo "the copy does not hold one VDD tap and $(IR_TAPS) VSS taps"; exit 1; }
	@mv $@.new $@

$(IR_BAD_DIR)/workload_glitch.json: $(IR_DIR)/workload_glitch.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; groups = json.load(open(sys.argv[1])); groups["Total"]["total"] *= 1.03; \
	    json.dump(groups, open(sys.argv[2], "w"), indent=2)' $< $@.new
	@mv $@.new $@

$(IR_BAD_DIR)/ir_drop.log: $(IR_ANALYSIS) $(IR_BAD_DIR)/$(TOP).def $(IR_BAD_DIR)/workload_glitch.json
	$(call ir_drop,$(IR_BAD_DIR)/$(TOP).def,$(IR_BAD_DIR)/workload_glitch.json,$(IR_BAD_DIR))

ir-drop-bad: $(IR_BAD_DIR)/ir_drop.log
	@sed -n '/^Static drop/,$$p' $<
	@grep -q '^FAIL  VDD drop ' $< || { echo "the check passed VDD fed at its centre tap alone"; exit 1; }
	@test $$(grep -c '^FAIL  V[DS][DS] analysed power ' $<) = 2 || { echo "the check passed a power report 3% off"; exit 1; }
	@echo "the check refused VDD fed at its centre tap alone and the power report 3% off"
