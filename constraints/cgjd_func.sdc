# ---------------------------------------------------------------
# cgjd_func.sdc: functional mode, core and chip-rate clocks
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name clk_core -period 7.518  [get_ports clk_core]
create_clock -name clk_chip -period 24.414 [get_ports clk_chip]

# ---------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------

# Sign-off holds both test inputs low in this mode. The layout flow sets
# scan_free and leaves them open, so that shift paths get hold repair.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/cgjd_interface.sdc

# ---------------------------------------------------------------
# Chip-rate crossing
# ---------------------------------------------------------------

# clk_core and clk_chip are asynchronous. Paths between them end on the
# first stage of a sync_cell (FIFO Gray pointers, far-side resets) or are
# FIFO words read only after their pointer has passed a synchronizer.
# Each direction is bounded to one core period at zero clock latency.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_chip] -to [get_clocks clk_core]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_chip]

# Hold between the two clocks has no meaning, for the same reason. The
# layout flow keeps it: in shift mode both ports carry one clock, and
# the chip-to-core paths must then meet hold against the later clk_core
# tree. Their nearest edges here are the coincident ones, as in shift.
if {![info exists ::scan_free]} {
    set_false_path -hold -from [get_clocks clk_chip] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_chip]
}
