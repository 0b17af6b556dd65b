# ---------------------------------------------------------------
# docs.mk: generated tables of the integration notes
# ---------------------------------------------------------------

FLOW_DIR    ?= $(BUILD)/flow
SIGNOFF_OUT ?= $(BUILD)/signoff/cgjd
DOCS_DIR    ?= $(BUILD)/docs
PIN_MAP     := doc/integration_pins.rst
PIN_MAP_DEF  = $(FLOW_DIR)/final.def

pin_map = python3 scripts/pin_map.py --def $(1) --ir $(SIGNOFF_OUT)/ir --out $(2)

# ===============================================================
# Pin and tap tables
# ===============================================================

# The routed DEF is read, never made: as a prerequisite it would let
# make rerun the final stage of the layout folder.
.PHONY: pin-map pin-map-bad

pin-map:
	$(call pin_map,$(PIN_MAP_DEF),$(PIN_MAP))

# A copy of the DEF's header and pins without the VDD and VSS pins must
# be refused, on both rails.
pin-map-bad:
	@mkdir -p $(DOCS_DIR)
	awk '/^PINS / { pins = 1; next } \
	     pins && /^END PINS/ { print "PINS " count " ;"; for (i = 1; i <= n; i++) print kept[i]; print; pins = 0; next } \
	     pins && /^    - (VDD|VSS) / { skip = 1; dropped++ } \
	     pins && !skip { kept[++n] = $$0; if ($$1 == "-") count++ } \
	     pins && skip && / ;$$/ { skip = 0; next } \
	     !pins { print } \
	     END { if (dropped != 2) { print "dropped " dropped " supply pins, not 2" > "/dev/stderr"; exit 1 } }' \
	    $(PIN_MAP_DEF) > $(DOCS_DIR)/no_supply.def
	@if $(call pin_map,$(DOCS_DIR)/no_supply.def,$(DOCS_DIR)/no_supply.rst) > $(DOCS_DIR)/no_supply.txt; then \
	    cat $(DOCS_DIR)/no_supply.txt; echo "the pin map was written from a DEF without supply pins"; exit 1; \
	fi
	@for net in VDD VSS; do \
	    grep -q "^FAIL  no supply pin of $$net " $(DOCS_DIR)/no_supply.txt || \
	        { cat $(DOCS_DIR)/no_supply.txt; echo "$$net not reported missing"; exit 1; }; \
	done
	@grep '^FAIL' $(DOCS_DIR)/no_supply.txt
	@echo "the pin map refused the DEF without supply pins"
