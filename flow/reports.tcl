# ---------------------------------------------------------------
# reports.tcl: slack by corner and clock arrival reports
# ---------------------------------------------------------------

# Worst slack of one corner, setup (max) or hold (min), over all groups
proc corner_slack {corner delay} {
    set text [with_output_to_variable report {
        report_checks -corner $corner -path_delay $delay -group_path_count 1 -format end -digits 3
    }]
    set text $report
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no $delay path at the $corner corner" }
    return $worst
}

# Early and late arrival of a clock's rising edge at a pin
proc arrival {pin clock corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 4 $pin}]
    set text $report
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    return [list $early $late]
}

# Insertion delay at every register and SRAM clock pin, late at the slow
# corner and early at the fast one. Returns the values by clock and kind.
proc report_arrivals {file} {
    set channel [open $file w]
    puts $channel [format "%-72s %-9s %-9s %8s %8s" pin clock kind slow fast]
    set summary [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name  [get_full_name $pin]
        set clock ""
        foreach candidate {clk_core clk_chip} {
            if {$clock eq "" && [arrival $name $candidate slow] ne ""} { set clock $candidate }
        }
        if {$clock eq ""} { error "no clock reaches $name" }
        set slow [lindex [arrival $name $clock slow] 1]
        set fast [lindex [arrival $name $clock fast] 0]
        set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register"}]
        set ::clock_arrival_slow($name) $slow
        puts $channel [format "%-72s %-9s %-9s %8.3f %8.3f" $name $clock $kind $slow $fast]
        dict lappend summary "$clock $kind slow" $slow
        dict lappend summary "$clock $kind fast" $fast
    }
    close $channel
    return $summary
}

# Setup and hold slack by corner, total negative slack and area
proc report_summary {file} {
    set channel [open $file w]
    foreach corner {slow fast} {
        puts $channel [format "%-24s %8.3f" "setup wns $corner" [corner_slack $corner max]]
        puts $channel [format "%-24s %8.3f" "hold wns $corner" [corner_slack $corner min]]
    }
    close $channel
    report_tns -max -digits 3 >> $file
    report_tns -min -digits 3 >> $file
    report_design_area        >> $file
}

# How far each SRAM's clock leads the registers that drive its inputs,
# late arrivals at the slow corner. The registers are found by walking
# back through the logic ahead of each input pin. Needs report_arrivals.
proc report_sram_clocks {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    puts $channel [format "%-18s %8s %10s %10s %8s %8s" sram sram_clk registers reg_mean reg_min lead]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set seen [dict create]
        set registers [dict create]
        set front {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK"} { lappend front $iterm }
        }
        while {[llength $front] > 0} {
            set next {}
            foreach iterm $front {
                set net [$iterm getNet]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[[$cell getMaster] isSequential]} {
                        dict set registers [$cell getName] 1
                    } else {
                        foreach input [$cell getITerms] {
                            if {[$input isInputSignal]} { lappend next $input }
                        }
                    }
                }
            }
            set front $next
        }
        set times {}
        dict for {name unused} $registers {
            set clock_pin [get_full_name [get_pins -of_objects [get_cells $name] -filter "is_clock"]]
            if {[info exists ::clock_arrival_slow($clock_pin)]} { lappend times $::clock_arrival_slow($clock_pin) }
        }
        set sram_clock $::clock_arrival_slow([$inst getName]/A_CLK)
        if {[llength $times] == 0} { error "no registers found ahead of [$inst getName]" }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set least [tcl::mathfunc::min {*}$times]
        puts $channel [format "%-18s %8.3f %10d %10.3f %8.3f %8.3f" [$inst getName] $sram_clock \
            [llength $times] $mean $least [expr {$mean - $sram_clock}]]
    }
    close $channel
}

# The buffer tree of a port: levels, repeaters, largest fanout and the
# sinks it reaches, with the scan flops' SCE pins counted apart
proc report_port_tree {port file} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port] getNet]]
    set level 0
    set repeaters 0
    set widest 0
    set sinks [dict create]
    set scan_pins 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                    incr repeaters
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                } else {
                    dict incr sinks "$master/[[$iterm getMTerm] getName] at level $level"
                    if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                        incr scan_pins
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set front $next
        incr level
    }
    set channel [open $file w]
    puts $channel "levels of repeaters         [format %8d [expr {$level - 1}]]"
    puts $channel "repeaters                   [format %8d $repeaters]"
    puts $channel "largest fanout              [format %8d $widest]"
    puts $channel "scan flop SCE pins          [format %8d $scan_pins]"
    dict for {sink count} $sinks {
        puts $channel [format "%-40s %8d" $sink $count]
    }
    close $channel
    return $scan_pins
}

# Reads an extracted SPEF at each corner, with its capacitance unit
# scaled to that corner's wire extreme; the copies lie beside it.
proc read_corner_spef {spef} {
    foreach {corner scale} $::extraction_scale {
        set copy   [file rootname $spef]_$corner.spef
        set input  [open $spef r]
        set output [open $copy w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $output "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
                break
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$scaled} { error "$spef has no *C_UNIT line" }
        read_spef -corner $corner $copy
    }
}
