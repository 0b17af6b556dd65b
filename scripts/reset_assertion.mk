# ---------------------------------------------------------------
# reset_assertion.mk: reset assertion time to the output ports
# ---------------------------------------------------------------

ifndef ROUTER
  $(error scripts/reset_assertion.mk needs ROUTER and the corner views: include it after tools/tools.mk and flow/flow.mk)
endif

# The bound of *Interface*, section 7, at the slow corner, and the ports
# whose reset value it covers, each with the reset that must reach it
RESET_ASSERTION_NS       ?= 7.0
RESET_ASSERTION_BAD_NS    = 1.0
RESET_ASSERTION_EXPECTED  = rst_core_n:s_chip_tready rst_core_n:s_resp_tready rst_core_n:m_sym_tvalid \
                            rst_core_n:status_busy rst_core_n:status_error rst_chip_n:s_chip_tready

# The final layout of FLOW_DIR with its corner parasitics by default. An
# empty RESET_ASSERTION_SPEF times a netlist without wires. The layout is
# taken as it stands, and no layout stage is started from here, so that
# the check can run on a frozen copy of a layout.
RESET_ASSERTION_DESIGN ?= $(FLOW_DIR)/final.odb
RESET_ASSERTION_SPEF   ?= $(FLOW_DIR)/final
RESET_ASSERTION_DIR    ?= $(FLOW_DIR)/reports
RESET_ASSERTION_REPORT  = $(RESET_ASSERTION_DIR)/reset_assertion.rpt

# ===============================================================
# Report
# ===============================================================

$(RESET_ASSERTION_REPORT): flow/reset_assertion.tcl flow/setup.tcl $(SDC_FILES) FORCE | $(SLOW_LIBS) $(FAST_LIBS)
	@test -s $(RESET_ASSERTION_DESIGN) || { echo "no $(RESET_ASSERTION_DESIGN)"; exit 1; }
	@$(if $(RESET_ASSERTION_SPEF),for corner in slow fast; do test -s $(RESET_ASSERTION_SPEF)_$$corner.spef || \
	    { echo "no $(RESET_ASSERTION_SPEF)_$$corner.spef"; exit 1; }; done)
	@mkdir -p $(@D)
	@rm -f $@
	RESET_DESIGN=$(RESET_ASSERTION_DESIGN) RESET_SPEF=$(RESET_ASSERTION_SPEF) RESET_OUT=$@ \
	RESET_PATHS=$(RESET_ASSERTION_DIR)/reset_assertion_paths.rpt \
	    $(ROUTER) flow/reset_assertion.tcl > $(RESET_ASSERTION_DIR)/reset_assertion.log 2>&1 || \
	    { tail -20 $(RESET_ASSERTION_DIR)/reset_assertion.log; exit 1; }
	@test -s $@

# ===============================================================
# Check
# ===============================================================

# $(call reset_assertion_check,REPORT,BOUND) passes when every expected
# port falls to its reset value within BOUND ns of its reset at the slow
# corner, with a fast figure too. A row that is missing, or holds no
# number, fails.
reset_assertion_check = awk -v bound=$(2) -v expected="$(RESET_ASSERTION_EXPECTED)" ' \
    /^\#/ || $$1 == "port" { next } \
    NF < 8 { print "FAIL line not understood: " $$0; bad = 1; next } \
    $$3 == "fall" { slow[$$2 ":" $$1] = $$4; fast[$$2 ":" $$1] = $$5 } \
    END { \
        count = split(expected, pairs, " "); \
        if (count == 0) { print "FAIL no expected ports"; bad = 1 } \
        for (i = 1; i <= count; i++) { \
            pair = pairs[i]; split(pair, part, ":"); \
            if (!(pair in slow)) { printf "FAIL  %-14s from %s: no path found\n", part[2], part[1]; bad = 1; continue } \
            if (slow[pair] !~ /^[0-9]+\.[0-9]+$$/ || fast[pair] !~ /^[0-9]+\.[0-9]+$$/) { \
                printf "FAIL  %-14s from %s: slow %s, fast %s\n", part[2], part[1], slow[pair], fast[pair]; bad = 1; continue } \
            verdict = slow[pair] + 0 <= bound + 0 ? "PASS" : "FAIL"; if (verdict == "FAIL") bad = 1; \
            printf "%s  %-14s from %s: slow max %s ns, fast min %s ns, bound %s ns\n", verdict, part[2], part[1], slow[pair], fast[pair], bound } \
        exit bad }' $(1)

.PHONY: reset-assertion reset-assertion-bad

reset-assertion: $(RESET_ASSERTION_REPORT)
	@$(call reset_assertion_check,$<,$(RESET_ASSERTION_NS)) > $(RESET_ASSERTION_DIR)/reset_assertion.txt; \
	    code=$$?; cat $(RESET_ASSERTION_DIR)/reset_assertion.txt; exit $$code

# The same report against a bound of 1 ns, and a copy that has lost the
# row of s_resp_tready, must both be refused.
reset-assertion-bad: $(RESET_ASSERTION_REPORT)
	@if $(call reset_assertion_check,$<,$(RESET_ASSERTION_BAD_NS)) > $(RESET_ASSERTION_DIR)/reset_assertion_bound.txt; then \
	    cat $(RESET_ASSERTION_DIR)/reset_assertion_bound.txt; echo "the check passed a bound of $(RESET_ASSERTION_BAD_NS) ns"; exit 1; \
	fi
	@grep '^FAIL' $(RESET_ASSERTION_DIR)/reset_assertion_bound.txt
	@awk '!($$1 == "s_resp_tready" && $$2 == "rst_core_n")' $< > $(RESET_ASSERTION_DIR)/reset_assertion_lost.rpt
	@if $(call reset_assertion_check,$(RESET_ASSERTION_DIR)/reset_assertion_lost.rpt,$(RESET_ASSERTION_NS)) \
	    > $(RESET_ASSERTION_DIR)/reset_assertion_lost.txt; then \
	    cat $(RESET_ASSERTION_DIR)/reset_assertion_lost.txt; echo "the check passed a report without s_resp_tready"; exit 1; \
	fi
	@grep '^FAIL' $(RESET_ASSERTION_DIR)/reset_assertion_lost.txt
	@echo "the check refused the bound of $(RESET_ASSERTION_BAD_NS) ns and the report without s_resp_tready"
