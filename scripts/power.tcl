# ---------------------------------------------------------------
# power.tcl: average power of the routed block over one window
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

read_def $::env(POWER_DEF)

# An output pin left open, as an ECO leaves the old drivers of the nets
# it replaced, has neither a net to annotate nor activity. The checks
# that read this log count only the pins and drivers on a net.
proc open_output {name} {
    set slash [string last / $name]
    if {$slash < 0} { return 0 }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    return [expr {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL"}]
}

proc count_on_nets {report} {
    set count 0
    foreach line [split $report \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name] && ![open_output $name]} { incr count }
    }
    return $count
}

proc report_activity_on_nets {} {
    with_output_to_variable report { report_activity_annotation -report_unannotated }
    puts $report
    puts "pins without activity on a net [count_on_nets $report]"
}

# Clock tree buffers carry the names of the nets that they drive, and
# read_spef takes a node such as clock_tap_3:20 for a pin of the buffer.
# The buffers are renamed while the SPEF is written and read, and get
# their names back before the activity is read.
set block [ord::get_db_block]
set renamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        lappend renamed $inst $name
    }
}

read_sdc $::env(POWER_SDC)

# Slews at the clock pins come from the built trees
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $parasitics
    read_spef $parasitics
}
with_output_to_variable parasitic_report { report_parasitic_annotation -report_unannotated }
puts $parasitic_report
puts "drivers without parasitics on a net [count_on_nets $parasitic_report]"

foreach {inst name} $renamed {
    $inst rename $name
}

# ---------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------

if {[info exists ::env(POWER_SAIF)]} {
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
    report_activity_on_nets
    report_power -digits 6
    report_power -digits 6 -format json > $::env(POWER_REPORT)
    if {[info exists ::env(POWER_INSTANCES)]} {
        report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_INSTANCES)
    }
}

# ---------------------------------------------------------------
# Delays for the simulator
# ---------------------------------------------------------------

if {[info exists ::env(POWER_SDF)]} {
    write_sdf -include_typ $::env(POWER_SDF)
}
