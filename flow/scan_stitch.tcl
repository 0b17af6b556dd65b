# ---------------------------------------------------------------
# scan_stitch.tcl: eight scan chains ordered by location
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/4_place.odb

source flow/setup.tcl
source flow/reports.tcl

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set ::scan_free 1
read_sdc constraints/cgjd_func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  8
set balance_max  0.10
set scan_in_cell sg13g2_buf_2
set lockup_cell  sg13g2_dllrq_1
set tie_cell     sg13g2_tiehi

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# ---------------------------------------------------------------
# Scan flops and their clocks
# ---------------------------------------------------------------

# Instance names in the database carry escaped brackets, so the timer's
# cells are matched by lookup rather than by name.
set chip_flops [dict create]
foreach cell [all_registers -clock [get_clocks clk_chip] -cells] {
    dict set chip_flops [[$block findInst [get_full_name $cell]] getName] 1
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [centre $inst] x y
    set clock [expr {[dict exists $chip_flops [$inst getName]] ? "clk_chip" : "clk_core"}]
    lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]

# ---------------------------------------------------------------
# Strips
# ---------------------------------------------------------------

# Row M splits the core into the lane strip and the north strip. The
# strips' flop counts need not split into whole chains, so at most one
# chain holds flops of both strips and crosses row M once.
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_rows [[$inst getBBox] yMin] }
}
set macro_rows [lsort -integer -unique $macro_rows]
if {[llength $macro_rows] != 3} { error "expected three macro rows, found [llength $macro_rows]" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [lindex $macro_rows 1]} {
        set row_m_centre [lindex [centre $inst] 1]
        break
    }
}

set lane_flops  {}
set north_flops {}
foreach flop $flops {
    if {[lindex $flop 2] < $row_m_centre} { lappend lane_flops $flop } else { lappend north_flops $flop }
}

# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------

# A strip is cut by height into bands of equal count, one chain each.
# A chain runs east along the lower half of its band and back west
# along the upper half, so that it starts and ends at the west edge
# where the scan ports are. Each half is walked in columns, up one and
# down the next. A column of width w holds hops of about w/3 across and
# a/w along, for an area a a flop, which is least at w = sqrt(3a).
proc snake {flops direction} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set area  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                     * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [llength $flops]}]
    set width [expr {max(1, round(sqrt(3 * $area)))}]
    set keyed {}
    foreach flop $flops {
        set column [expr {[lindex $flop 1] / $width}]
        if {$direction eq "west"} { set column [expr {-$column}] }
        set rise [expr {$column % 2 == 0 ? [lindex $flop 2] : -[lindex $flop 2]}]
        lappend keyed [list $column $rise $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain with flops in both strips runs east through its lane part and
# back west through its north part.
proc bands {flops count boundary} {
    set total  [llength $flops]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set south {}
        set north {}
        foreach flop $members {
            if {[lindex $flop 2] < $boundary} { lappend south $flop } else { lappend north $flop }
        }
        if {[llength $south] > 0 && [llength $north] > 0} {
            lappend chains [concat [snake $south east] [snake $north west]]
            continue
        }
        set middle [expr {[llength $members] / 2}]
        set east   [snake [lrange $members 0 [expr {$middle - 1}]] east]
        set west   [snake [lrange $members $middle end] west]
        lappend chains [concat $east $west]
    }
    return $chains
}
set strip_order [concat [lsort -integer -index 2 $lane_flops] [lsort -integer -index 2 $north_flops]]
set chains      [bands $strip_order $chain_count $row_m_centre]

# The chip-rate flops lie together in the north-west corner. They go to
# the head of their chain, so that it changes clock once.
set ordered {}
foreach chain $chains {
    set head {}
    set tail {}
    foreach flop $chain {
        if {[lindex $flop 3] eq "clk_chip"} { lappend head $flop } else { lappend tail $flop }
    }
    lappend ordered [concat $head $tail]
}
set chains $ordered

# A chain must not end on a synchronizer's first stage, whose output may
# be metastable at the scan port. The last flop of another kind moves
# to the end instead.
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *u_sync.first_stage* [[lindex $chain $last 0] getName]]} {
        incr last -1
    }
    lappend ordered [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}
set chains $ordered

# A synchronizer's first stage must feed its second stage and nothing
# else, so the second stage is moved to follow it in the chain.
set partners [dict create]
foreach chain $chains {
    foreach flop $chain {
        set name [[lindex $flop 0] getName]
        if {[string match *u_sync.first_stage* $name]} {
            dict set partners [string map {u_sync.first_stage u_sync.q} $name] $name
        }
    }
}
set moved [dict create]
foreach chain $chains {
    foreach flop $chain {
        set name [[lindex $flop 0] getName]
        if {[dict exists $partners $name]} {
            dict set moved [dict get $partners $name] $flop
        }
    }
}
set ordered {}
foreach chain $chains {
    set rebuilt {}
    foreach flop $chain {
        set name [[lindex $flop 0] getName]
        if {[dict exists $partners $name]} continue
        lappend rebuilt $flop
        if {[dict exists $moved $name]} {
            lappend rebuilt [dict get $moved $name]
        }
    }
    lappend ordered $rebuilt
}
set chains $ordered

set lengths {}
foreach chain $chains { lappend lengths [llength $chain] }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $balance_max) * $shortest} {
    error "chains out of balance: $lengths"
}

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------

# Chains, in band order from south to north, take the port pairs in
# the order of their height on the west edge.
proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan port $index not found" }
    lappend ports [list $index [expr {([pin_y $scan_in] + [pin_y $scan_out]) / 2}] $scan_in $scan_out]
}
set ports [lsort -integer -index 1 $ports]

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------

set tie_master    [$db findMaster $tie_cell]
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_in_cell]

set report_lines {}
set port_buffers {}
set hop_total    0.0
set lockups      0
set old_ties     {}
foreach chain $chains port $ports {
    lassign $port index port_y scan_in scan_out

    # Scan input buffer at the pin
    set in_box [[lindex [$scan_in getBPins] 0] getBBox]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    $in_buffer setLocation [$in_box xMax] [$in_box yMin]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect [$scan_in getNet]
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm X] connect $previous_net
    lappend port_buffers [$in_buffer getName]
    set previous_clock [lindex $chain 0 3]
    set previous_inst  $in_buffer

    set chain_lockups 0
    foreach flop $chain {
        lassign $flop inst x y clock
        if {$clock ne $previous_clock} {
            # The lockup latch holds the last bit of the launching clock
            # through that clock's high phase, so that the hop takes the
            # falling edge and never races the other clock's tree.
            set name  "scan_lockup_${index}_$chain_lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            lassign [centre $previous_inst] px py
            foreach cell [list $latch $tie] {
                $cell setLocation $px $py
                $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [net_of $previous_inst CLK]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            incr chain_lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        lassign [centre $previous_inst] px py
        set hop_total [expr {$hop_total + double(abs($x - $px) + abs($y - $py)) / $dbu}]
        set previous_net   [net_of $inst Q]
        set previous_clock $clock
        set previous_inst  $inst
    }
    incr lockups $chain_lockups

    # The RTL ties scan_out low through a buffer at the pin. The buffer
    # stays and takes the chain's last flop instead of the tie.
    set out_net [$scan_out getNet]
    set driver  ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
        error "scan_out\[$index\] has no buffer at its pin"
    }
    set tie_net [net_of $driver A]
    lappend old_ties $tie_net
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous_net

    lappend report_lines [format "%-6d %6d %7d %9.1f %7.1f %9.1f %7.1f   %s" $index [llength $chain] $chain_lockups \
        {*}[lmap value [lrange [lindex $chain 0] 1 2] { expr {double($value) / $dbu} }] \
        {*}[lmap value [lrange [lindex $chain end] 1 2] { expr {double($value) / $dbu} }] \
        [[lindex $chain end 0] getName]]
}

# Ties that only held scan_out low
foreach net [lsort -unique $old_ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------

# Placement buffered scan_en for fanout alone, in a chain up to 26
# cells deep. The tree is rebuilt by location: groups of eight sinks
# under one buffer, level by level, and one buffer at the pin.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc collect_sinks {net parity} {
    global enable_sinks enable_repeaters
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend enable_repeaters $inst
            set inverted [string match *inv* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { collect_sinks [$output getNet] [expr {$parity ^ $inverted}] }
            }
        } else {
            if {$parity} { error "[$inst getName] takes scan_en inverted" }
            lappend enable_sinks $iterm
        }
    }
}

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
set enable_sinks     {}
set enable_repeaters {}
collect_sinks $enable_net 0

foreach inst $enable_repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $enable_net && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}

proc clusters {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {([llength $sinks] + $size - 1) / $size}]
    set split  [expr {(($groups + 1) / 2) * $size}]
    concat [clusters [lrange $sinks 0 [expr {$split - 1}]] $size] [clusters [lrange $sinks $split end] $size]
}

set sinks {}
set scan_enable_pins 0
foreach iterm $enable_sinks {
    lassign [centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_enable_pins
    }
}
if {$scan_enable_pins != $flop_count} {
    error "scan_en reaches $scan_enable_pins of $flop_count scan flops"
}

set fanout 8
set level  0
set enable_buffers 0
set level_counts {}
set enable_box [[lindex [$enable_port getBPins] 0] getBBox]
while {1} {
    set groups [clusters $sinks $fanout]
    set last   [expr {[llength $groups] == 1}]
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : $level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    set number 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        if {$last} {
            set x [$enable_box xMax]
            set y [$enable_box yMin]
        } else {
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
        }
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$number"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_enable_${level}_$number"]
        [$buffer findITerm X] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr number
        incr enable_buffers
    }
    lappend level_counts $number
    set sinks $next
    incr level
    if {$last} break
}
[lindex $sinks 0 0] connect $enable_net

# ---------------------------------------------------------------
# Legalization and repair
# ---------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The scan_en tree, with the repeaters that repair gave its long
# branches, is held from here on. Timing repair would otherwise take
# its buffers out and rebuffer it for fanout alone.
set enable_cells {}
set enable_nets  {}
set front [list $enable_net]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        lappend enable_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $inst]} continue
            lappend enable_cells [$inst getName]
            lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        }
    }
    set front $next
}
set_dont_touch [get_cells $enable_cells]
set_dont_touch [get_nets $enable_nets]

# Repair took the scan_in buffer off one port, which then met a flop
# with no buffer between
set_dont_touch [get_cells $port_buffers]

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set reports $flow_dir/reports
set report [open $reports/scan_chains.rpt w]
puts $report "scan flops                  [format %8d $flop_count]"
puts $report "lane, north strip flops     [format %8d [llength $lane_flops]] [format %6d [llength $north_flops]]"
puts $report "shortest, longest chain     [format %8d $shortest] [format %6d $longest]"
puts $report "lockup latches              [format %8d $lockups]"
puts $report "hop length, sum             [format %8.0f $hop_total] um"
puts $report "scan_en buffers by level    $level_counts"
puts $report "scan_en buffers, total      [format %8d $enable_buffers]"
puts $report "scan_en repeaters removed   [format %8d [llength $enable_repeaters]]"
puts $report "scan_en repeaters held      [format %8d [llength $enable_cells]]"
puts $report ""
puts $report [format "%-6s %6s %7s %9s %7s %9s %7s   %s" chain flops lockups first_x first_y last_x last_y last]
foreach line $report_lines { puts $report $line }
close $report

# Each chain in full, in shift order, for the shift simulation
set report [open $reports/scan_order.rpt w]
foreach chain $chains port $ports {
    set index [lindex $port 0]
    foreach flop $chain {
        puts $report "$index [[lindex $flop 0] getName] [lindex $flop 3]"
    }
}
close $report

estimate_parasitics -placement
set summary $reports/stitch_summary.rpt
report_worst_slack -max -digits 3 >  $summary
report_tns         -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns         -min -digits 3 >> $summary
report_design_area                >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/stitch_electrical.rpt

if {[report_port_tree scan_en $reports/stitch_scan_enable.rpt] != $flop_count} {
    error "scan_en no longer reaches every scan flop"
}

write_db      $flow_dir/5_stitch.odb
write_def     $flow_dir/5_stitch.def
write_verilog $flow_dir/5_stitch.v
