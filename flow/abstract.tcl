# ---------------------------------------------------------------
# abstract.tcl: abstract LEF of the routed block
# ---------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(HANDOFF_LEF)

# Metal1 to TopMetal1 are the block's own. TopMetal2 belongs to the chip
# grid and carries nothing of the block.
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layer TopMetal2

# ---------------------------------------------------------------
# Pins and antenna figures
# ---------------------------------------------------------------

# The abstract writer gives the pins, the supply taps and the antenna
# figures. Its obstructions cover every used layer over the whole die,
# pins included, and are replaced below.
write_abstract_lef -bloat_occupied_layers $lef.pins

set channel [open $lef.pins]
set written [split [string trimright [read $channel] \n] \n]
close $channel
file delete $lef.pins

set name   [$block getName]
set obs_at [lsearch -all -exact $written "  OBS"]
if {![string match "#*" [lindex $written 0]] || [llength $obs_at] != 1
    || [lrange $written end-1 end] ne [list "END $name" "END LIBRARY"]} {
    error "unexpected layout of the written abstract: [llength $obs_at] OBS sections"
}
set used_layers {}
foreach line [lrange $written $obs_at end] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} { lappend used_layers $layer }
}
if {$chip_layer in $used_layers} { error "the block has shapes on $chip_layer" }
foreach layer $used_layers {
    if {$layer ni $obstructed} { error "the block uses $layer, which the abstract does not obstruct" }
}

# ---------------------------------------------------------------
# Openings
# ---------------------------------------------------------------

# Each pin shape, grown by its layer's pitch on every side and clipped
# to the die, stays free of obstruction. Edge pins are reached along
# their layer from outside, and the chip grid drops onto the supply taps.
set openings [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq $chip_layer} { error "pin [$bterm getName] lies on $chip_layer" }
            set grow [[$tech findLayer $layer] getPitch]
            dict lappend openings $layer [list \
                [expr {max([$die xMin], [$box xMin] - $grow)}] [expr {max([$die yMin], [$box yMin] - $grow)}] \
                [expr {min([$die xMax], [$box xMax] + $grow)}] [expr {min([$die yMax], [$box yMax] + $grow)}]]
        }
    }
}

# ---------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------

# The die less the openings, as rectangles: the die is cut into upright
# slabs at every opening edge, each slab keeps what no opening covers,
# and equal runs of neighbouring slabs are joined.
proc obstructions {die holes} {
    set xs [list [$die xMin] [$die xMax]]
    foreach hole $holes { lappend xs [lindex $hole 0] [lindex $hole 2] }
    set xs [lsort -integer -unique $xs]

    set rectangles {}
    set running [dict create]
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1} { lappend covered [list $hy0 $hy1] }
        }
        set free {}
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend free [list $y $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < [$die yMax]} { lappend free [list $y [$die yMax]] }

        dict for {span start} $running {
            if {$span ni $free} {
                lappend rectangles [list $start {*}[lindex $span 0] $x0 [lindex $span 1]]
                dict unset running $span
            }
        }
        foreach span $free {
            if {![dict exists $running $span]} { dict set running $span $x0 }
        }
    }
    dict for {span start} $running {
        lappend rectangles [list $start [lindex $span 0] [$die xMax] [lindex $span 1]]
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $rectangles]]
}

proc microns {value dbu} {
    set text [format %.3f [expr {double($value) / $dbu}]]
    return [string trimright [string trimright $text 0] .]
}

set obs [list "  OBS"]
foreach layer $obstructed {
    lappend obs "    LAYER $layer ;"
    set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    foreach rectangle [obstructions $die $holes] {
        lappend obs "      RECT [join [lmap value $rectangle { microns $value $dbu }]] ;"
    }
}
lappend obs "  END"

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

set channel [open $lef w]
foreach line [split [string map [list "\\n" "\n"] $::env(HANDOFF_HEADER)] \n] {
    puts $channel "# $line"
}
puts $channel [join [lrange $written 1 [expr {$obs_at - 1}]] \n]
puts $channel [join $obs \n]
puts $channel "END $name"
puts $channel "END LIBRARY"
close $channel

dict for {layer holes} $openings {
    puts [format "%-10s %4d openings" $layer [llength $holes]]
}
