# ---------------------------------------------------------------
# eco_cone.tcl: gatesyn script for the ECO's logic cone
# ---------------------------------------------------------------

set folder $env(CONE_DIR)

set_thread_count 1

foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)

# Plain logic only: the cone joins placed cells in free sites
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp*
    sg13g2_sdfrbp*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate4sd*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_tie*
}

read_verilog $folder/cone.v
link_design eco_cone
read_sdc $folder/cone.sdc

synthesize -goal speed -effort high

report_checks -path_count 10 -format end > $folder/cone_checks.rpt
report_checks -digits 3 -fields {cap slew fanout} >> $folder/cone_checks.rpt
report_cell_usage > $folder/cone_cells.rpt
write_verilog -noattr $folder/cone_netlist.v
