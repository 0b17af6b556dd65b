# ---------------------------------------------------------------
# review_paths.tcl: SRAM input hold and vector memory paths
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/final.odb

source flow/setup.tcl
source flow/reports.tcl

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/cgjd_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

set block [ord::get_db_block]
set report [open $flow_dir/reports/review_paths.rpt w]

# Worst slack of the paths that a report_checks call finds
proc worst {args} {
    set text [with_output_to_variable report {report_checks {*}$args -format end -digits 3}]
    set text $report
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> value]} {
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
    }
    if {$slack eq ""} { error "no path for: $args" }
    return $slack
}

# ---------------------------------------------------------------
# Hold at the SRAM inputs
# ---------------------------------------------------------------

set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$iterm getNet] eq "NULL"} continue
        if {[string match *CLK [$mterm getName]]} continue
        lappend sram_inputs "[$inst getName]/[$mterm getName]"
    }
}
set pins [get_pins $sram_inputs]
puts $report [format "%-44s %8d" "SRAM signal inputs" [llength $sram_inputs]]
foreach corner {slow fast} {
    puts $report [format "%-44s %8.3f ns" "hold slack at SRAM inputs, $corner" [worst -corner $corner -path_delay min -to $pins]]
}

# Delay cells and buffers that hold repair inserted, by their names
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_cells }
}
puts $report [format "%-44s %8d" "cells named by hold repair" $hold_cells]

# ---------------------------------------------------------------
# Paths of the vector memories nearest the centre
# ---------------------------------------------------------------

foreach memory {vec_p vec_q} {
    set outputs [get_pins $memory.u_macro/A_DOUT*]
    set inputs  [get_pins -quiet [list $memory.u_macro/A_ADDR* $memory.u_macro/A_DIN* $memory.u_macro/A_MEN $memory.u_macro/A_WEN $memory.u_macro/A_REN]]
    foreach corner {slow fast} {
        puts $report [format "%-44s %8.3f ns" "setup slack from $memory read data, $corner" [worst -corner $corner -path_delay max -through $outputs]]
        puts $report [format "%-44s %8.3f ns" "setup slack into $memory inputs, $corner" [worst -corner $corner -path_delay max -to $inputs]]
    }
}
close $report
