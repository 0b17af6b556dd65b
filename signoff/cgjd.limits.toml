# cgjd.limits.toml: the specification's targets for the detector block

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 33,000 cells; the ceiling is twice that estimate
cells = 66000

# Static drop of 2% at 1.25 times full-load power, judged at the
# full-load workload's own power: 2% / 1.25 = 1.6%
[limits]
ir_drop_pct = 1.6

# Metal1 to TopMetal1; TopMetal2 belongs to the chip grid
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_chip"
modes          = ["func"]
period_ns      = 24.414
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------

[[timing.port]]
name      = "s_chip_*"
modes     = ["func"]
input_ns  = [0.0, 9.8]
output_ns = [0.0, 9.8]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "s_resp_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "m_sym_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

# Fixed at RTL freeze from 54% utilization at about 4.5:1 (die
# 4,104.48 x 918.54 um); it never grows
[[goal]]
figure = "die_area_um2"
max    = 3770130

# ---------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------

# One iteration with four lanes
[[goal]]
figure = "bench_iteration_cycles"
max    = 12000

# Six fields of eight iterations in a 5 ms subframe at 133 MHz
[[goal]]
figure = "bench_subframe_cycles"
max    = 665000

# Last product term to the first vector update
[[goal]]
figure = "bench_turnaround_cycles"
max    = 36
