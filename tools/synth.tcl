# ---------------------------------------------------------------
# synth.tcl: gatesyn script for the flat cgjd netlist
# ---------------------------------------------------------------

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set sdc     $env(SYNTH_SDC)
set sources $env(SYNTH_FILES)

set_thread_count $env(THREADS)

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------

# The cell library goes first because it sets the units.
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}

# Without the LEF views the estimate falls back on a wire-load model.
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# ---------------------------------------------------------------
# Cells kept out of the netlist
# ---------------------------------------------------------------

# Scan flops come in by swap after the floorplan, latches only as
# lockups at stitching, delay cells only from hold repair. Clock gates
# are the RTL's own sg13g2_slgcp_1 and are never inferred.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate4sd*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ---------------------------------------------------------------
# Sources and rules
# ---------------------------------------------------------------

set include_options {}
foreach folder $env(SYNTH_INCLUDES) {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$sources

# Logic is optimised across module borders, but every cell keeps the
# path of its module, so that units can be counted and placed.
set_keep_hierarchy -all -across

# Registers pair by name with the RTL and hold its polarity, so that
# the equivalence and RTL checks can follow them.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# Layout leaves test_mode and scan_en open, and so does synthesis.
set scan_free 1
read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would be dropped without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------

file mkdir $out/stages
synthesize -effort medium -stages $out/stages

report_results                 > $out/results.rpt
report_cell_usage -flat        > $out/cells.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20   > $out/checks.rpt
write_netlist -flat -paths $out/$top.v
