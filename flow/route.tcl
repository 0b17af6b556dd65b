# ---------------------------------------------------------------
# route.tcl: detailed routing and extracted parasitics
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/7_groute.odb

source flow/setup.tcl
source flow/reports.tcl

set reports $flow_dir/reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
read_guides $flow_dir/7_groute.guide

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/cgjd_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

# Metal1 serves pin access only; TopMetal2 belongs to the chip grid.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/route_drc.rpt -verbose 1

write_db  $flow_dir/8_route.odb
write_def $flow_dir/8_route.def

# ---------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------

# Extraction drops the router's patches, so it follows the write. The
# timer takes the parasitics only from a SPEF file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/8_route.spef
read_corner_spef $flow_dir/8_route.spef
report_summary $reports/route_summary.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $reports/route_hold_$corner.rpt
}
