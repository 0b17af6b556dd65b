# ---------------------------------------------------------------
# ir_drop.tcl: static IR drop of both rails from the taps
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Design, parasitics and activity
# ---------------------------------------------------------------

# The power analysis's own reading of the layout, without its report
source [file join [file dirname [info script]] power.tcl]

read_saif -scope $::env(POWER_SCOPE) $::env(IR_SAIF)
report_activity_on_nets

# ---------------------------------------------------------------
# Limits
# ---------------------------------------------------------------

set supply_v        $::env(IR_SUPPLY_V)
set load_scale      $::env(IR_LOAD_SCALE)
set limit_percent   $::env(IR_LIMIT_PERCENT)
set tap_count       $::env(IR_TAPS)
set power_tolerance $::env(IR_POWER_TOLERANCE_PERCENT)
set out_dir         $::env(IR_DIR)
set limit_mv        [expr {$supply_v * $limit_percent * 10.0}]

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]
set verdicts  {}
set failures  0

# Verdicts are listed at the end, below the figures
proc verdict {pass text} {
    global verdicts failures
    if {$pass} {
        lappend verdicts "pass  $text"
    } else {
        lappend verdicts "FAIL  $text"
        incr failures
    }
}

# Layer and via resistances come from the technology LEF, because no
# set_layer_rc is read. The log lists them.
set_debug_level PSM resistance 1
set_pdnsim_net_voltage -net VDD -voltage $supply_v

# ---------------------------------------------------------------
# Sources and analysis
# ---------------------------------------------------------------

set results {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }

    # One source a TopMetal1 pin of the rail, over the pin's own area
    set taps {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $tap_layer} continue
                lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                                   [expr {max([$box getDX], [$box getDY]) / double($dbu)}]]
            }
        }
    }
    set source_v [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_v}]
    set vsrc [file join $out_dir $net_name.vsrc]
    set handle [open $vsrc w]
    foreach tap [lsort -real -index 0 $taps] {
        lassign $tap x y size
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $source_v]
    }
    close $handle

    set places [lmap tap [lsort -real -index 0 $taps] { format "(%.2f, %.2f)" {*}[lrange $tap 0 1] }]
    verdict [expr {[llength $taps] == $tap_count}] \
        "$net_name taps on TopMetal1: [llength $taps] against $tap_count, at [join $places {, }] um"
    if {![llength $taps]} { error "$net_name has no tap on TopMetal1" }

    set voltage_file [file join $out_dir $net_name.voltage.csv]
    tee -variable report [list analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file \
                              -error_file [file join $out_dir $net_name.errors.rpt]]
    verdict [regexp "All shapes on net $net_name are connected" $report] "$net_name grid shapes connected"
    if {![regexp {Worstcase IR drop: *([-0-9.e+]+) V} $report -> worst_v] ||
        ![regexp {Total power *: *([-0-9.e+]+) W} $report -> total_w]} {
        error "no worst drop or total power in the report of $net_name"
    }

    # Worst instance pin, which places the worst drop
    set handle [open $voltage_file]
    gets $handle header
    set pins 0
    set pin_drop -1.0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$source_v == 0.0 ? $volts : $supply_v - $volts}]
        if {$drop > $pin_drop} {
            set pin_drop $drop
            set pin_place [list $inst $term $layer $x $y]
        }
        incr pins
    }
    close $handle
    if {!$pins} { error "$voltage_file lists no instance pins" }

    # The report gives three digits, so the larger of the two figures counts
    set drop_v [expr {max($worst_v, $pin_drop)}]
    dict set results $net_name [list $drop_v $worst_v $pin_drop $pin_place $total_w $pins]
}

# ---------------------------------------------------------------
# Figures and verdicts
# ---------------------------------------------------------------

set handle [open $::env(IR_POWER_JSON)]
set text [read $handle]
close $handle
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $text -> analysis_w]} {
    error "$::env(IR_POWER_JSON) has no Total power"
}

puts ""
puts "Static drop from the taps, layout's own share"
puts [format "  %-4s %12s %12s %12s %9s  %s" rail "1x (mV)" "grid (mV)" "pins (mV)" "pins" "worst pin"]
dict for {net_name row} $results {
    lassign $row drop_v worst_v pin_drop pin_place total_w pins
    lassign $pin_place inst term layer x y
    puts [format "  %-4s %12.3f %12.3f %12.3f %9d  %s/%s on %s at (%.2f, %.2f) um" \
              $net_name [expr {$drop_v * 1e3}] [expr {$worst_v * 1e3}] [expr {$pin_drop * 1e3}] $pins \
              $inst $term $layer $x $y]
}
puts ""

# A static solution is linear in the sink currents, so scaling every
# cell's power by the load factor scales every drop by the same factor.
dict for {net_name row} $results {
    lassign $row drop_v
    set scaled_mv [expr {$drop_v * $load_scale * 1e3}]
    verdict [expr {$scaled_mv <= $limit_mv}] [format \
        "%s drop %.2f mV = %.3f %% of %.2f V at %g times the analysed power (%.2f mV at 1x), limit %.2f mV = %g %%" \
        $net_name $scaled_mv [expr {$scaled_mv / 10.0 / $supply_v}] $supply_v $load_scale \
        [expr {$drop_v * 1e3}] $limit_mv $limit_percent]
}

dict for {net_name row} $results {
    set total_w [lindex $row 4]
    set apart [expr {100.0 * abs($total_w - $analysis_w) / $analysis_w}]
    verdict [expr {$apart <= $power_tolerance}] [format \
        "%s analysed power %.3f mW against %.3f mW from the power analysis, %.2f %% apart, limit %g %%" \
        $net_name [expr {$total_w * 1e3}] [expr {$analysis_w * 1e3}] $apart $power_tolerance]
}

puts [join $verdicts \n]
puts ""
if {$failures} {
    puts "IR DROP FAIL $failures"
    exit 1
}
puts "IR DROP PASS"
