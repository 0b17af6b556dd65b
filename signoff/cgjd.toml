# ---------------------------------------------------------------
# cgjd.toml: sign-off configuration of the detector block
# ---------------------------------------------------------------

include = "signoff/cgjd.limits.toml"
design  = "design.json"
patience = 3

# The layout and hand-off folders can be named on the command line
# (-D layout=... -D handoff=...)
[vars]
layout  = "flow"
handoff = "handoff"

[files]
synth = "build/synth/cgjd.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cgjd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgjd_shift.sdc"]

# ---------------------------------------------------------------
# Bench
# ---------------------------------------------------------------

# The own cases, for coverage and mutants outside a release (make
# bench-own runs them): two dropped response packets
# whose waiting configuration and field are discarded, two fields whose
# largest u is the forward pass's last chip-product write, and E_q
# candidates of different signs
[[extra_bench]]
top       = "cgjd_tb"
files     = ["tb/axis_rules.sv", "tb/cgjd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=responses +case=response_length +case_folder=tests/own"]

[[extra_bench]]
top       = "cgjd_tb"
files     = ["tb/axis_rules.sv", "tb/cgjd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=responses +case=response_tlast +case_folder=tests/own"]

[[extra_bench]]
top       = "cgjd_tb"
files     = ["tb/axis_rules.sv", "tb/cgjd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=masks +case=last_chip +case_folder=tests/own"]

[[extra_bench]]
top       = "cgjd_tb"
files     = ["tb/axis_rules.sv", "tb/cgjd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=masks +case=late_echo +case_folder=tests/own"]

[[extra_bench]]
top       = "cgjd_tb"
files     = ["tb/axis_rules.sv", "tb/cgjd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=masks +case=cell_edge +case_folder=tests/own"]

# ---------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------

# The status outputs leave on the south edge with the symbols
[[timing.port]]
name      = "status_*"
modes     = ["func"]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

# In shift mode the stream ports keep their functional budgets, against
# the 40 ns shift clock
[[timing.port]]
name      = "s_chip_*"
modes     = ["shift"]
input_ns  = [0.0, 9.8]
output_ns = [0.0, 9.8]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "s_resp_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "m_sym_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "status_*"
modes     = ["shift"]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Scan ports: timed in both modes once the chains are stitched, against
# the clock of each mode
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# The kit's 256x48 and 256x64 views state the read-data load limit as
# 6.4e-14 pF, a unit slip for 0.064 pF (the 256x32 view and every delay
# table end at 0.064 pF). The SDC holds these pins to 0.064 pF.
[[timing.macro_pin]]
name   = ["rxbuf*.u_macro/A_DOUT*", "vec_*.u_macro/A_DOUT*", "chprod*.u_macro/A_DOUT*"]
reason = "Liberty's max_capacitance of 6.4e-14 pF on A_DOUT is a unit slip for 0.064 pF"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_chip_fifo.read_gray", "u_ingress.u_chip_fifo.write_gray"]
reason = "Gray-coded pointers of the chip-rate FIFO, two stages of sync_cell each"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_chip_fifo.entries[*].stored"]
to     = ["u_ingress.u_chip_fifo.beat_data", "u_ingress.u_chip_fifo.beat_last", "u_ingress.u_chip_fifo.beat_user"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_ingress.u_core_reset.u_sync.first_stage", "u_ingress.u_core_reset.u_sync.q", "u_ingress.u_core_far_reset.u_sync.first_stage"]
reason = "core reset into its own synchronizer and the chip-side synchronizer of both edges"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_chip_n"]
to     = ["u_ingress.u_chip_reset.u_sync.first_stage", "u_ingress.u_chip_reset.u_sync.q", "u_ingress.u_chip_far_reset.u_sync.first_stage"]
reason = "chip reset into its own synchronizer and the core-side synchronizer of both edges"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n", "rst_chip_n"]
to     = ["u_ingress.u_chip_fifo.s_chip_tready"]
reason = "either reset clears s_chip_tready at once, as the specification requires; its D input stays 0 until both synchronized resets have released"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------

# The window is the 5 ms subframe of six fields; the workload run's
# seventh field, after it, serves only the iteration figure.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Release 1.1 power recovery: release 1.0 signed off at 62.39 mW on this
# window, and the recovery asks for at least 10% less.
[[goal]]
figure = "power_mw"
max    = 56.0

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

# The abstract and the timing models, as make handoff builds them from
# the final layout; make views copies them here.
[[rebuilt]]
committed = "views/cgjd.lef"
built     = "build/$handoff/cgjd.lef"

[[rebuilt]]
committed = "views/cgjd_*.lib"
built     = "build/$handoff/cgjd_*.lib"
