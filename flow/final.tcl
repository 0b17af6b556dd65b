# ---------------------------------------------------------------
# final.tcl: final database, netlist and routed timing
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/9_eco.odb

source flow/setup.tcl
source flow/reports.tcl

set reports $flow_dir/reports

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/cgjd_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Final views
# ---------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_placement
check_antennas -report_file $reports/final_antennas.rpt
drt::check_drc -output_file $reports/final_drc.rpt
report_port_tree scan_en $reports/final_scan_enable.rpt

# ---------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/final.spef
read_corner_spef $flow_dir/final.spef

report_arrivals $reports/final_insertion.rpt
report_sram_clocks $reports/final_sram_clocks.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $reports/final_hold_$corner.rpt
}
report_clock_skew -scenes slow -digits 3  > $reports/final_skew.rpt
report_clock_skew -scenes fast -digits 3 >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_summary $reports/final_summary.rpt
report_cell_usage >> $reports/final_summary.rpt
