# ---------------------------------------------------------------
# model_check.tcl: Liberty model against flat timing, one corner
# ---------------------------------------------------------------

# Flat timing is read as sign-off reads it, under the model's own SDC.
# The model holds no clock uncertainty and no external port delays, so
# the flat session has none either: each compared port gets a delay of 0
# from its clock, and the figures then read as
#   input setup     period - setup slack
#   input hold      - hold slack
#   output late     period - setup slack
#   output early    hold slack
# Setup and hold arcs carry the SDC's derates inside the block, and are
# compared with them. Clock-to-output arcs are nominal, since the top
# derates them as any cell's arcs, and are compared without.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::sta_recovery_removal_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc $::env(HANDOFF_SDC)
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Bus, direction and clock of each compared port group, and the external
# load at which the model is read (the SDC's set_load)
set groups {
    s_chip_tdata input  clk_chip
    s_resp_tdata input  clk_core
    m_sym_tdata  output clk_core
}
set load 0.020

foreach {bus direction clock} $groups {
    set ports [get_ports $bus\[*\]]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}

# ---------------------------------------------------------------
# Model tables
# ---------------------------------------------------------------

proc numbers {text} {
    return [lmap value [split [string map {\" "" " " ""} $text] ,] { expr {double($value)} }]
}

# Reads the written model: templates by name, and for each pin its
# timing groups as dicts of related pin, type, early flag and tables.
proc read_model {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set templates [dict create]
    set pins [dict create]
    set pin ""
    set group ""
    set table ""
    set in_table 0
    foreach line $lines {
        set line [string trim $line]
        if {$group eq ""} {
            if {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
                set current $template
                dict set templates $current {}
            } elseif {$pin eq "" && [regexp {^index_(\d)\("([^"]*)"\);$} $line -> axis values]} {
                dict set templates $current index_$axis [numbers $values]
            } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
                dict set pins $pin {}
            } elseif {$pin ne "" && $line eq "timing() \{"} {
                set group [dict create early 0]
            }
        } elseif {$in_table} {
            if {$line eq "\}"} {
                set in_table 0
            } elseif {$table ne "" && [regexp {^(?:values\()?"([^"]*)"} $line -> row]} {
                lappend rows [numbers $row]
                if {[string match {*);} $line]} {
                    dict set group $table rows $rows
                    set table ""
                }
            }
        } elseif {[regexp {^(\w+)\((\w+)\) \{$} $line -> name template]} {
            set in_table 1
            if {$name in {cell_rise cell_fall rise_constraint fall_constraint}} {
                set table $name
                dict set group $table template $template
                set rows {}
            }
        } elseif {[regexp {^related_pin : "(\w+)";$} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {^timing_type : (\w+);$} $line -> type]} {
            dict set group type $type
        } elseif {[string match "sdf_cond *" $line]} {
            dict set group early 1
        } elseif {$line eq "\}"} {
            if {[dict exists $group type] && [dict exists $group related]} {
                dict lappend pins $pin $group
            }
            set group ""
        }
    }
    return [list $templates $pins]
}

# Value of a table at the first index of its first axis and at x on the
# second (linear, as timers read between two points)
proc lookup {templates table x} {
    set axes [dict get $templates [dict get $table template]]
    set rows [dict get $table rows]
    if {[lindex [dict get $axes index_1] 0] != 0} { error "[dict get $table template] does not start at 0" }
    set row [lindex $rows 0]
    if {![dict exists $axes index_2]} { return [lindex $row 0] }
    set axis [dict get $axes index_2]
    if {$x == 0} {
        if {[lindex $axis 0] != 0} { error "[dict get $table template] does not start at 0" }
        return [lindex $row 0]
    }
    for {set at 1} {$at < [llength $axis] - 1 && [lindex $axis $at] < $x} {incr at} {}
    set x0 [lindex $axis $at-1]
    set x1 [lindex $axis $at]
    set y0 [lindex $row $at-1]
    set y1 [lindex $row $at]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Worst of rise and fall of one group of a pin
proc model_value {templates pins pin clock type early tables x worst} {
    set found {}
    foreach group [dict get $pins $pin] {
        if {[dict get $group related] ne $clock || [dict get $group type] ne $type} continue
        if {[dict get $group early] != $early} continue
        foreach table $tables {
            if {[dict exists $group $table]} { lappend found [lookup $templates [dict get $group $table] $x] }
        }
    }
    if {![llength $found]} { error "no $type group of $pin against $clock in the model" }
    return [tcl::mathfunc::$worst {*}$found]
}

lassign [read_model $::env(HANDOFF_MODEL)] templates pins

# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

# Model against flat figures of each port of a group, and the two rows
# reported: the bit with the longest flat figure, and the largest
# difference
proc compare_group {report templates pins load bus direction clock} {
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        set arcs {setup setup_rising 0 max hold hold_rising 0 max}
        set tables {rise_constraint fall_constraint}
        set x 0
    } else {
        set arcs {late rising_edge 0 max early rising_edge 1 min}
        set tables {cell_rise cell_fall}
        set x $load
    }
    foreach {arc type early worst} $arcs {
        set rows {}
        foreach port [get_ports $bus\[*\]] {
            set name [get_full_name $port]
            set setup [get_property $port slack_max]
            set hold  [get_property $port slack_min]
            switch $arc {
                setup { set flat [expr {$period - $setup}] }
                hold  { set flat [expr {-$hold}] }
                late  { set flat [expr {$period - $setup}] }
                early { set flat $hold }
            }
            set model [model_value $templates $pins $name $clock $type $early $tables $x $worst]
            lappend rows [list $name $model $flat [expr {$model - $flat}]]
        }
        set longest  [lindex [lsort -real -decreasing -index 2 $rows] 0]
        set farthest [lindex [lsort -real -decreasing -index 0 [lmap row $rows { list [expr {abs([lindex $row 3])}] {*}$row }]] 0]
        foreach row [list $longest [lrange $farthest 1 end]] {
            lassign $row name model flat difference
            puts $report [format "%-20s %-18s %9.4f %9.4f %9.4f" "$bus $arc" $name $model $flat $difference]
        }
    }
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report [format "%-20s %-18s %9s %9s %9s" arc port model flat difference]
foreach {bus direction clock} $groups {
    if {$direction eq "input"} { compare_group $report $templates $pins $load $bus $direction $clock }
}
unset_timing_derate
foreach {bus direction clock} $groups {
    if {$direction eq "output"} { compare_group $report $templates $pins $load $bus $direction $clock }
}
close $report
