# ---------------------------------------------------------------
# cts.tcl: clock trunk, local trees, early SRAM clocks, repair
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_stitch.odb

source flow/setup.tcl
source flow/reports.tcl

# Nets above the leaves may climb to TopMetal1, which is the only
# upright layer over the SRAM rows.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

set ::scan_free 1
read_sdc constraints/cgjd_func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set reports $flow_dir/reports
file mkdir $reports

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ---------------------------------------------------------------
# Lane strip
# ---------------------------------------------------------------

set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend macro_rows [[$inst getBBox] yMin] $inst }
}
set row_keys [lsort -integer [dict keys $macro_rows]]
set row_s_top    [[[lindex [dict get $macro_rows [lindex $row_keys 0]] 0] getBBox] yMax]
set row_m_bottom [lindex $row_keys 1]
set trunk_y      [expr {($row_s_top + $row_m_bottom) / 2}]

# ---------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------

# The SRAM inputs need up to 1.05 ns of hold at the slow corner. Their
# clock pins leave the tree here and are hung on the trunk taps once the
# local trees stand, ahead of the registers that drive them.
set core_net [[$block findBTerm clk_core] getNet]
set sram_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# ---------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------

# The trunk is fed from the clk_core pin at the west end to the middle
# of the lane strip, then splits three times along the strip, so that
# each of the eight taps lies the same length of wire from the pin. The
# trunk nets take double width and spacing.
set trunk_cell    sg13g2_buf_16
set tap_count     8
set feed_segment  700.0
set trunk_master  [$db findMaster $trunk_cell]
set core_x0       [um [$core xMin]]
set core_width    [um [$core dx]]

create_ndr -name clock_trunk -width *2 -spacing *2

set trunk_nets {}
proc trunk_buffer {name x input} {
    global block trunk_master trunk_y trunk_nets
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [dbu $x] $trunk_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output
    lappend trunk_nets $output
    return $output
}

set core_pin   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set feed_start [expr {[um [$core_pin xMax]] + 2.0}]
set root_x     [expr {$core_x0 + $core_width / 2}]
set feeds      [expr {int(ceil(($root_x - $feed_start) / $feed_segment))}]

# The pin's loads move to the taps below, so the pin keeps only the
# first feed buffer.
set sinks {}
foreach iterm [$core_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

set net $core_net
for {set index 0} {$index < $feeds} {incr index} {
    set x [expr {$feed_start + $index * ($root_x - $feed_start) / $feeds}]
    set net [trunk_buffer clock_trunk_feed_$index $x $net]
}
set level_nets [list [trunk_buffer clock_trunk_root $root_x $net]]
set level_xs   [list $root_x]

set levels [expr {int(round(log($tap_count) / log(2)))}]
for {set level 1} {$level <= $levels} {incr level} {
    set offset [expr {$core_width / pow(2, $level + 1)}]
    set next_nets {}
    set next_xs   {}
    foreach net $level_nets x $level_xs {
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $offset}]
            set name [expr {$level == $levels ? "clock_tap_[llength $next_nets]" : "clock_trunk_${level}_[llength $next_nets]"}]
            lappend next_nets [trunk_buffer $name $child_x $net]
            lappend next_xs $child_x
        }
    }
    set level_nets $next_nets
    set level_xs   $next_xs
}
set tap_nets $level_nets
set tap_xs   $level_xs

# The tap nets are roots of the local trees, not trunk
set trunk_nets [lrange $trunk_nets 0 end-$tap_count]
lappend trunk_nets $core_net
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Each clock gate and each register on clk_core goes to its own tap
set tap_width [expr {$core_width / $tap_count}]
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x   [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set tap [expr {min($tap_count - 1, max(0, int(($x - $core_x0) / $tap_width)))}]
    $iterm connect [lindex $tap_nets $tap]
}

# ---------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------

# The tree builder starts from the pin but keeps the trunk, which is
# held untouched, and balances the trees below the taps against each
# other, behind the clock gates too. Leaves take at most eight sinks,
# the kit's fanout limit.
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[string match clock_t* [$inst getName]]} { lappend trunk_cells [$inst getName] }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none

# ---------------------------------------------------------------
# Early SRAM clocks
# ---------------------------------------------------------------

# Each tap with SRAMs in its reach gets a twin on the same branch net,
# which drives only the SRAM clocks, through one buffer at each clock
# pin. The SRAMs then run ahead of their registers by the local tree
# and the gate, and no tap net goes over the fanout limit of eight.
set sram_taps [dict create]
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend sram_taps [expr {min($tap_count - 1, max(0, int(([um $pin_x] - $core_x0) / $tap_width)))}] $iterm
}
dict for {tap iterms} $sram_taps {
    set tap_buffer [$block findInst clock_tap_$tap]
    set branch [[$tap_buffer findITerm A] getNet]
    unset_dont_touch [get_nets [$branch getName]]
    set twin [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_tap_${tap}_sram]
    $twin setLocation {*}[$tap_buffer getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $branch
    set twin_net [odb::dbNet_create $block clock_tap_${tap}_sram_net]
    [$twin findITerm X] connect $twin_net
    set_dont_touch [get_nets [$branch getName]]
    set_dont_touch [get_cells [$twin getName]]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        $iterm connect $twin_net
        set box [$inst getBBox]
        set y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [um [$box yMax]] + 12.0 : [um [$box yMin]] - 12.0}]
        set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$inst getName]/A_CLK] \
            -location [list [um $pin_x] $y] -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock_net]
    }
}

detailed_placement
report_cts -out_file $reports/cts.rpt

# ---------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers,
# which exists only now.
set ::clock_tree_built 1
read_sdc constraints/cgjd_func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ---------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------

# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at
# the slow corner once wires are extracted.
set setup_margin 0.05
set hold_margin  0.10

report_summary $reports/cts_before_repair.rpt

# Each port that switches gets a buffer at its pin. The buffers are
# held, because timing repair took some of them out again.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
}
set_dont_touch [get_cells $port_buffers]
repair_design
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set arrivals [report_arrivals $reports/cts_insertion.rpt]
report_sram_clocks $reports/cts_sram_clocks.rpt
report_port_tree scan_en $reports/cts_scan_enable.rpt

set report [open $reports/cts_clock.rpt w]
puts $report [format "%-28s %8s %8s %8s %8s" sinks count min mean max]
dict for {key values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" $key [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts $report ""
puts $report "hold cells added            [format %8d $hold_cells]"
close $report

report_clock_skew -scenes slow -digits 3  > $reports/cts_skew.rpt
report_clock_skew -scenes fast -digits 3 >> $reports/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 3 >> $reports/cts_skew.rpt

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

report_summary $reports/cts_summary.rpt

write_db      $flow_dir/6_cts.odb
write_def     $flow_dir/6_cts.def
write_verilog $flow_dir/6_cts.v
