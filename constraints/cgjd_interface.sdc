# ---------------------------------------------------------------
# cgjd_interface.sdc: margins, port budgets and resets, both modes
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Margins
# ---------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# The SRAM views give A_DOUT a load limit of 6.4e-14 in pF, a unit slip
# for the 0.064 pF at which their delay tables end. The read data pins
# are held to the tables' range instead.
set_max_capacitance 0.064 [get_pins -hierarchical {*u_macro/A_DOUT*}]

# ---------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------

# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set chip_clock [at_mean_arrival clk_chip]

# Received chips
set chip_in  [get_ports {s_chip_tdata[*] s_chip_tuser[*] s_chip_tvalid s_chip_tlast}]
set chip_out [get_ports s_chip_tready]
set_input_delay  {*}$chip_clock -max 9.8 $chip_in
set_input_delay  {*}$chip_clock -min 0.0 $chip_in
set_output_delay {*}$chip_clock -max 9.8 $chip_out
set_output_delay {*}$chip_clock -min 0.0 $chip_out

# Responses and configuration
set resp_in  [get_ports {s_resp_tdata[*] s_resp_tvalid s_resp_tlast}]
set resp_out [get_ports s_resp_tready]
set_input_delay  {*}$core_clock -max 3.0 $resp_in
set_input_delay  {*}$core_clock -min 0.0 $resp_in
set_output_delay {*}$core_clock -max 3.0 $resp_out
set_output_delay {*}$core_clock -min 0.0 $resp_out

# Soft symbols and status
set sym_in  [get_ports m_sym_tready]
set sym_out [get_ports {m_sym_tdata[*] m_sym_tuser[*] m_sym_tvalid m_sym_tlast status_busy status_error}]
set_input_delay  {*}$core_clock -max 3.4 $sym_in
set_input_delay  {*}$core_clock -min 0.0 $sym_in
set_output_delay {*}$core_clock -max 3.4 $sym_out
set_output_delay {*}$core_clock -min 0.0 $sym_out

# Test
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max 3.0 $scan_in_ports
set_input_delay  {*}$core_clock -min 0.0 $scan_in_ports
set_output_delay {*}$core_clock -max 3.0 $scan_out_ports
set_output_delay {*}$core_clock -min 0.0 $scan_out_ports

# test_mode and scan_en are static within each mode, so they count as
# settled at the clock edge. Only the layout flow, which leaves them
# free, times their paths.
set_input_delay {*}$core_clock 0.0 [get_ports {test_mode scan_en}]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------

# rst_core_n and rst_chip_n are asserted asynchronously and released
# through a synchronizer in their own domain. Each is bounded to one core
# period, and hold is not checked because no clock launches them.
set resets [get_ports {rst_core_n rst_chip_n}]
set_max_delay 7.518 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
