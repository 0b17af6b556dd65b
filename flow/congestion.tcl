# ---------------------------------------------------------------
# congestion.tcl: global route of the placed design, for overflow
# ---------------------------------------------------------------

# The routes are not kept. This stage only shows whether the strips and
# the pin openings can be routed before the clock tree is built.

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/4_place.odb

source flow/setup.tcl

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

set report $flow_dir/reports/congestion.rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report -verbose

# The report lists congested gcells only, so none leaves no file.
if {![file exists $report]} { close [open $report w] }
