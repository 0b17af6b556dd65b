# ---------------------------------------------------------------
# abstract_check.tcl: the abstract LEF read back and checked
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $::env(HANDOFF_TOP)]
if {$master eq "NULL"} { error "no macro $::env(HANDOFF_TOP) in $::env(HANDOFF_LEF)" }

set chip_layer TopMetal2
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failures {}

# ---------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------

set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $obstructed {
    if {![dict exists $obstructions $layer]} { lappend failures "no obstruction on $layer" }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni $obstructed} { lappend failures "obstruction on $layer" }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

# Every pin shape lies on a block layer and no obstruction of its layer
# covers any of it
set signals 0
set taps [dict create POWER 0 GROUND 0]
foreach mterm [$master getMTerms] {
    set kind [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq $chip_layer || $layer ni $obstructed} {
                lappend failures "[$mterm getName] on $layer"
                continue
            }
            if {$kind in {POWER GROUND}} {
                if {$layer eq "TopMetal1"} { dict incr taps $kind }
            }
            set covered 0
            foreach rectangle [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
                lassign $rectangle x0 y0 x1 y1
                if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { set covered 1 }
            }
            if {$covered} { lappend failures "[$mterm getName] covered on $layer" }
        }
    }
    if {$kind eq "SIGNAL"} { incr signals }
}

if {$signals != $::env(HANDOFF_SIGNAL_PINS)} {
    lappend failures "$signals signal pins, the layout has $::env(HANDOFF_SIGNAL_PINS)"
}
dict for {kind count} $taps {
    if {$count != $::env(HANDOFF_TAPS)} { lappend failures "$count $kind taps on TopMetal1" }
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

puts "signal pins $signals, taps [dict get $taps POWER] VDD and [dict get $taps GROUND] VSS"
dict for {layer rectangles} $obstructions {
    puts [format "%-10s %4d obstructions" $layer [llength $rectangles]]
}
foreach failure $failures {
    puts "FAIL  $failure"
}
puts "LEF CHECK [expr {[llength $failures] ? "FAIL" : "PASS"}]"
