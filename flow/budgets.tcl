# ---------------------------------------------------------------
# budgets.tcl: reference clock arrivals and port slack, one corner
# ---------------------------------------------------------------

# The session reads the layout as sign-off does: the flow's LEF, the
# DEF, one corner's Liberty and SPEF, and the SDC from the project root.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# A port budget that asks for an arrival leaves each net's reduced model
# in the timer, so the parasitics are read again once such an SDC is in.
set helper [expr {[info commands at_mean_arrival] ne ""}]
if {$helper} {
    read_spef $::env(HANDOFF_SPEF)
}
report_parasitic_annotation

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set report [open $::env(HANDOFF_REPORT) w]
puts $report "sdc $::env(HANDOFF_SDC)"

# Register that each budget counts from, with the early and late arrival
# of its clock's rising edge. Both clocks rise at 0 ns.
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
    if {!$helper} continue
    set reference [lindex [at_mean_arrival $name] 3]
    if {$reference eq ""} { error "no reference register for $name" }
    with_output_to_variable text [list report_arrival -digits 6 $reference]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $name at [get_full_name $reference]"
    }
    puts $report "reference $name [get_full_name $reference] $early $late"
}

# Direction, worst setup and worst hold slack of each data port
foreach port [lsort [lmap pin [concat [all_inputs] [all_outputs]] { get_full_name $pin }]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    puts $report "slack $port [get_property $object direction] [get_property $object slack_max] [get_property $object slack_min]"
}
close $report
