# ---------------------------------------------------------------
# timing.mk: timing record excerpts and clock insertion delay
# ---------------------------------------------------------------

ifndef ROUTER
  $(error scripts/timing.mk needs ROUTER and the corner views: include it after tools/tools.mk and flow/flow.mk)
endif

TIMING_DIR  ?= $(BUILD)/timing
SIGNOFF_RUN ?= $(or $(SIGNOFF_OUT),$(BUILD)/signoff/$(TOP))
LAYOUT_DIR  ?= $(FLOW_DIR)

# ===============================================================
# Worst paths and exceptions of a sign-off run
# ===============================================================

TIMING_RECORD = $(TIMING_DIR)/timing_excerpts.rst

.PHONY: timing-record timing-record-bad

timing-record:
	@mkdir -p $(TIMING_DIR)
	python3 scripts/timing_excerpts.py --out $(SIGNOFF_RUN) --rst $(TIMING_RECORD)

# The same run with the data required time cut from every path of the
# func hold report must fail.
BAD_RUN = $(TIMING_DIR)/bad_signoff

timing-record-bad:
	@rm -rf $(BAD_RUN) $(TIMING_DIR)/bad_excerpts.rst && mkdir -p $(BAD_RUN)
	cp $(SIGNOFF_RUN)/report.json $(BAD_RUN)/
	cp -rs $(abspath $(SIGNOFF_RUN))/timing $(BAD_RUN)/timing
	@hold=timing/func/fast_1p32V_m40C/hold.rpt; rm $(BAD_RUN)/$$hold; \
	    grep -v 'data required time' $(SIGNOFF_RUN)/$$hold > $(BAD_RUN)/$$hold
	@if python3 scripts/timing_excerpts.py --out $(BAD_RUN) --rst $(TIMING_DIR)/bad_excerpts.rst > $(TIMING_DIR)/bad.txt; then \
	    cat $(TIMING_DIR)/bad.txt; echo "the excerpts passed a hold report without required times"; exit 1; \
	fi
	@grep '^FAIL.*hold.rpt' $(TIMING_DIR)/bad.txt
	@test ! -e $(TIMING_DIR)/bad_excerpts.rst || { echo "a fragment was written from the cut report"; exit 1; }
	@echo "the excerpts refused the hold report without required times"

# ===============================================================
# Clock insertion delay
# ===============================================================

# One router session a corner, each with that corner's views and the
# sign-off run's own parasitics of the same layout
INSERTION_DIR     = $(TIMING_DIR)/insertion
INSERTION_CORNERS = slow_1p08V_125C fast_1p32V_m40C
INSERTION_TABLES  = $(foreach corner,$(INSERTION_CORNERS),$(INSERTION_DIR)/$(corner).tsv)

define insertion_session
	INSERTION_CORNER=$(1) INSERTION_LIBS="$(2)" INSERTION_OUT=$(INSERTION_DIR)/$(1).tsv \
	INSERTION_LAYOUT=$(LAYOUT_DIR)/final.odb INSERTION_SDC=$(FUNC_SDC) \
	INSERTION_SPEF=$(SIGNOFF_RUN)/parasitics/$(1).spef \
	    $(ROUTER) flow/insertion_delay.tcl > $(INSERTION_DIR)/$(1).log 2>&1 || { tail -20 $(INSERTION_DIR)/$(1).log; exit 1; }
endef

insertion_summary = python3 scripts/insertion_delay.py --corners "$(INSERTION_CORNERS)"

.PHONY: insertion-delay insertion-delay-bad

insertion-delay: | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(INSERTION_DIR)
	@rm -f $(INSERTION_TABLES)
	$(call insertion_session,slow_1p08V_125C,$(SLOW_LIBS))
	$(call insertion_session,fast_1p32V_m40C,$(FAST_LIBS))
	$(insertion_summary) $(INSERTION_TABLES) --signoff $(SIGNOFF_RUN)/report.json --layout-def $(LAYOUT_DIR)/final.def \
	    --flow-report $(LAYOUT_DIR)/reports/final_insertion.rpt --rst $(INSERTION_DIR)/insertion_delay.rst \
	    > $(INSERTION_DIR)/insertion_delay.txt; code=$$?; cat $(INSERTION_DIR)/insertion_delay.txt; exit $$code

# The tables without the fast corner must fail.
insertion-delay-bad: insertion-delay
	@if $(insertion_summary) $(INSERTION_DIR)/slow_1p08V_125C.tsv > $(INSERTION_DIR)/bad.txt; then \
	    cat $(INSERTION_DIR)/bad.txt; echo "the summary passed without the fast corner"; exit 1; \
	fi
	@grep '^FAIL.*fast_1p32V_m40C' $(INSERTION_DIR)/bad.txt
	@echo "the summary refused the tables without the fast corner"
