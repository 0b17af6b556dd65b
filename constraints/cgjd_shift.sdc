# ---------------------------------------------------------------
# cgjd_shift.sdc: scan shift mode at 25 MHz
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

# Both clock ports carry the one tester clock, so the two clocks are in
# phase and chain hops between them are timed for setup and hold.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_chip -period 40.0 [get_ports clk_chip]

# ---------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------

# Shift mode holds both test inputs high: scan_en selects the chains and
# test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/cgjd_interface.sdc
