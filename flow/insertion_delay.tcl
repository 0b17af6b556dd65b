# ---------------------------------------------------------------
# insertion_delay.tcl: clock arrival at every sink, one corner
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)

set corner $::env(INSERTION_CORNER)

# ---------------------------------------------------------------
# Design, views and parasitics of this corner alone
# ---------------------------------------------------------------

foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_db $::env(INSERTION_LAYOUT)

read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(INSERTION_SPEF)

# A net left without parasitics would be timed as a bare pin, which
# makes its sinks look early, so the session stops on any. A driver
# whose output is left open, as an ECO leaves one, has no net to
# annotate and is passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[llength [regexp -all -inline {Found (\d+)} $annotation]] != 4} {
    error "report_parasitic_annotation not understood: $annotation"
}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set slash [string last / $name]
    set inst [expr {$slash < 0 ? "NULL" : [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]}]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "$corner: nets without parasitics in $::env(INSERTION_SPEF): $annotation"
    }
}

# ---------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------

# Flops and latches count as registers. Clock gates are part of the
# tree and are left out, as they are from sign-off's latency.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[llength [get_property $out clocks]] > 0} { set gate 1 }
    }
    if {!$gate} { lappend sinks $pin }
}

# ---------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------

# Every sink is timed on the rising edge, the lockup latches too,
# although sign-off takes their falling edge.
set output $::env(INSERTION_OUT)
set channel [open $output.new w]
puts $channel [join {pin clock kind early_ns late_ns} \t]
foreach pin $sinks {
    set name [get_full_name $pin]
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register"}]
    with_output_to_variable text [list report_arrival -digits 6 $name]
    set found 0
    foreach clock {clk_core clk_chip} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "arrival at $name not understood: $text"
        }
        puts $channel [join [list $name $clock $kind $early $late] \t]
        incr found
    }
    if {$found != 1} { error "$name is reached by $found clocks: $text" }
}
close $channel
file rename -force $output.new $output
puts "INSERTION $corner [llength $sinks] sinks"
