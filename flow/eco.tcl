# ---------------------------------------------------------------
# eco.tcl: hold closure on extracted wires, then fill
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/8_route.odb

source flow/setup.tcl
source flow/reports.tcl

set reports $flow_dir/reports
set block   [ord::get_db_block]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/cgjd_func.sdc
set_propagated_clock [all_clocks]

read_corner_spef $flow_dir/8_route.spef

# ---------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------

# Both are repaired once more on the extracted wires at each corner's
# extreme, since the margins taken at global route rest on estimates.
# Long nets between the strips lose most there, so setup keeps half a
# nanosecond in hand.
set setup_margin 0.5
set hold_margin  0.05

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A buffer or inverter whose output reaches no pin is removed with its
# output net, and again until none is left, since its driver may then
# have no load either. Such a net has no wire and so no parasitics, and
# power and insertion-delay reports refuse it. The input nets of the
# removed cells are routed again.
proc remove_loadless {block} {
    set inputs [dict create]
    set removed 0
    while 1 {
        set found {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    if {$other ne $iterm} { incr loads }
                }
            }
            if {$loads == 0} { lappend found $inst }
        }
        if {[llength $found] == 0} break
        foreach inst $found {
            set output "no net"
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$iterm isOutputSignal]} {
                    set output [$net getName]
                    odb::dbNet_destroy $net
                } else {
                    dict set inputs [$net getName] 1
                }
            }
            lappend ::loadless_cells [list [$inst getName] $output]
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return [dict keys $inputs]
}

set ::loadless_cells {}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set loadless_inputs [remove_loadless $block]
detailed_placement

# Nets of new, moved or resized cells lose their wires and are routed
# again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach name $loadless_inputs {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
set eco_cells [expr {[llength [$block getInsts]] - [dict size $places] + [llength $::loadless_cells]}]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/eco_drc.rpt -verbose 1

set channel [open $reports/eco_summary.rpt w]
puts $channel "cells added                 [format %8d $eco_cells]"
puts $channel "nets routed again           [format %8d [dict size $touched]]"
puts $channel "cells without load removed  [format %8d [llength $::loadless_cells]]"
foreach cell $::loadless_cells {
    puts $channel "  removed [lindex $cell 0] driving [lindex $cell 1]"
}
close $channel

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db  $flow_dir/9_eco.odb
write_def $flow_dir/9_eco.def
