# ---------------------------------------------------------------
# reset_assertion.tcl: reset assertion to every output port
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Design and views
# ---------------------------------------------------------------

# A routed database, a DEF or a synthesized netlist. Without parasitics
# (RESET_SPEF empty) wires count as bare pins.
set design $::env(RESET_DESIGN)
set kind   [file extension $design]

if {$kind eq ".odb"} {
    read_db $design
}
source flow/setup.tcl
if {$kind eq ".def"} {
    read_def $design
} elseif {$kind eq ".v"} {
    read_verilog $design
    link_design cgjd
} elseif {$kind ne ".odb"} {
    error "$design is no database, DEF or netlist"
}

read_sdc constraints/cgjd_func.sdc
if {$kind ne ".v"} {
    set_propagated_clock [all_clocks]
}

set spef $::env(RESET_SPEF)
if {$spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${spef}_$corner.spef
    }
    # A driver whose output is left open, as an ECO leaves one, has no
    # net to annotate; every other driver must have parasitics.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set counts [regexp -all -inline {Found (\d+)} $annotation]
    if {[llength $counts] != 4} { error "report_parasitic_annotation not understood: $annotation" }
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set slash [string last / $name]
        set inst [expr {$slash < 0 ? "NULL" : [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]}]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            error "nets without parasitics: $annotation"
        }
    }
}

# ---------------------------------------------------------------
# Asynchronous arcs
# ---------------------------------------------------------------

# The timer skips the clear and preset arcs of flops unless told, and a
# reset reaches an output only through them. The SDC's hold exception on
# the resets would hide every minimum path, so it is lifted here.
set sta_preset_clear_arcs_enabled 1
set resets {rst_core_n rst_chip_n}
unset_path_exceptions -hold -from [get_ports $resets]

# ---------------------------------------------------------------
# Paths
# ---------------------------------------------------------------

# Worst path from the falling reset to one edge of a port: arrival at
# the port, at the clear pin of the register that drives it and at that
# register's output, and the registers whose clear pins it passes.
proc reset_path_figures {reset port edge corner delay} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -unconstrained \
                  -fall_from [get_ports $reset] -${edge}_to [get_ports $port] \
                  -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set points  [get_property [lindex $ends 0] points]
    set clears  {}
    set cells   0
    set cleared ""
    set after   ""
    foreach point [lrange $points 1 end] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
            incr cells
            if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
                lappend clears [list [get_full_name [get_cells -of_objects $pin]] $cells]
                set cleared $arrival
                set after   ""
                set cells   0
            }
        } elseif {$cleared ne "" && $after eq ""} {
            set after $arrival
        }
    }
    set end [get_property [lindex $points end] arrival]
    return [list $end $cleared $after $clears $cells]
}

# One cell name and the cells ahead of it, as "name (+N)"
proc path_text {reset figures} {
    lassign $figures end cleared after clears cells
    set text $reset
    foreach clear $clears {
        lassign $clear name count
        append text " +[expr {$count - 1}] > $name"
    }
    return "$text > +$cells cells"
}

set output [open $::env(RESET_OUT).new w]
puts $output "# design      $design"
puts $output "# parasitics  [expr {$spef eq "" ? "none" : "${spef}_slow.spef, ${spef}_fast.spef"}]"
puts $output "# times in ns from the reset's falling edge at the port, slow max and fast min"
puts $output [format "%-16s %-11s %-5s %9s %9s %9s %9s  %s" \
                  port reset edge slow_max fast_min at_clear clear_q path]

set ports [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
foreach reset $resets {
    foreach port $ports {
        foreach edge {fall rise} {
            set slow [reset_path_figures $reset $port $edge slow max]
            set fast [reset_path_figures $reset $port $edge fast min]
            if {$slow eq "" && $fast eq ""} continue
            set slow_max none
            set fast_min none
            set at_clear none
            set clear_q  none
            set path     none
            if {$slow ne ""} {
                lassign $slow end cleared after
                set slow_max [format %.3f $end]
                if {$cleared ne ""} {
                    set at_clear [format %.3f $cleared]
                    set clear_q  [format %.3f [expr {$after - $cleared}]]
                }
                set path [path_text $reset $slow]
            }
            if {$fast ne ""} {
                set fast_min [format %.3f [lindex $fast 0]]
            }
            puts $output [format "%-16s %-11s %-5s %9s %9s %9s %9s  %s" \
                              $port $reset $edge $slow_max $fast_min $at_clear $clear_q $path]
        }
    }
}
close $output
file rename -force $::env(RESET_OUT).new $::env(RESET_OUT)

# ---------------------------------------------------------------
# Full paths
# ---------------------------------------------------------------

if {[info exists ::env(RESET_PATHS)] && $::env(RESET_PATHS) ne ""} {
    set text ""
    foreach reset $resets {
        foreach port {s_chip_tready s_resp_tready m_sym_tvalid status_busy status_error} {
            foreach {corner delay} {slow max fast min} {
                with_output_to_variable report {
                    report_checks -corner $corner -path_delay $delay -unconstrained -fall_from [get_ports $reset] \
                        -fall_to [get_ports $port] -fields {slew cap fanout net} -digits 3
                }
                append text $report
            }
        }
    }
    set channel [open $::env(RESET_PATHS) w]
    puts $channel $text
    close $channel
}
