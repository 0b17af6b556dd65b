# ---------------------------------------------------------------
# eco_eq_choice.tcl: signed E_q choice on the routed database
# ---------------------------------------------------------------

set flow_dir $::env(ECO_FLOW_DIR)
read_db $::env(START_DB)

source flow/setup.tcl
source flow/reports.tcl

set reports $flow_dir/reports
file mkdir $reports
set db      [ord::get_db]
set block   [ord::get_db_block]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/cgjd_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Nets of the choice
# ---------------------------------------------------------------

# The nets come from a simulation of the start netlist (make eco-plan):
# every net that forms the unsigned choice from other nets, the first
# nets of the two sign bits, and bound_any.
set roots {}
set sign_nets [dict create sum_sign {} exponent_sign {}]
set plan [open $::env(ECO_PLAN) r]
while {[gets $plan line] >= 0} {
    lassign $line key name polarity
    switch -- $key {
        root          { lappend roots $name; set root_inverted($name) $polarity }
        sum_sign      -
        exponent_sign { dict lappend sign_nets $key [list $name $polarity] }
        bound_any     { set any_name $name }
    }
}
close $plan
if {[llength $roots] == 0 || ![info exists any_name]
        || [llength [dict get $sign_nets sum_sign]] == 0 || [llength [dict get $sign_nets exponent_sign]] == 0} {
    error "the plan $::env(ECO_PLAN) lacks a choice, sign or bound_any net"
}

# Names from a netlist lack the database's escapes of bus brackets
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "no net $name in the database" }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival_of {net} {
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $pin] != 1} { error "net [$net getName] has no single driving pin" }
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Routed timing of the start, to take the earliest copy of each sign
read_corner_spef $::env(START_SPEF)

# Arrival and slack of every net at the start, for the choice of nets
# that the logic after the choice may replace
set channel [open $reports/eq_choice_timing.txt w]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} continue
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        puts $channel "[[$iterm getNet] getName] $arrival [get_property $pin slack_max]"
    }
}
close $channel

set any_net [find_net $block $any_name]
foreach key {sum_sign exponent_sign} {
    set best {}
    foreach entry [dict get $sign_nets $key] {
        lassign $entry name polarity
        set net [find_net $block $name]
        set arrival [arrival_of $net]
        puts [format "%-14s %-36s arrival %6.3f ns" $key $name $arrival]
        if {$best eq "" || $arrival < [lindex $best 2]} { set best [list $net $polarity $arrival] }
    }
    set sign($key) [lindex $best 0]
    set sign_inverted($key) [lindex $best 1]
}

# ---------------------------------------------------------------
# Cells already placed
# ---------------------------------------------------------------

# A change of wires alone needs a cell that computes the correction,
# or spare logic that can be wired to do so. The plan counts the nets
# that already carry the signed choice and the logic whose output
# reaches no pin; both are 0 in release 1.1, so new cells are placed.
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    if {[$inst isBlock]} continue
    set loaded 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set loaded 1 }
    }
    if {$outputs > 0 && !$loaded} { incr spares }
}
puts "cells with no load on their outputs: $spares"

# ---------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------

# A new cell takes the sites of a run of fillers in one row, the run
# nearest to the point given. Only those fillers are removed; the sites
# left over get fillers of their own.
set site_width [[lindex [$block getRows] 0] getSpacing]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc filler_rows {block} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $rows
}

proc take_sites {block width target} {
    lassign $target target_x target_y
    set best {}
    set best_distance {}
    dict for {y fillers} [filler_rows $block] {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set end   [lindex $fillers $first 1]
            set taken [list [lindex $fillers $first 2]]
            set next [expr {$first + 1}]
            while {$end - $start < $width && $next < $count && [lindex $fillers $next 0] == $end} {
                set end [lindex $fillers $next 1]
                lappend taken [lindex $fillers $next 2]
                incr next
            }
            if {$end - $start < $width} continue
            set distance [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best [list $start $y $end $taken]
            }
        }
    }
    if {$best eq ""} { error "no run of fillers is $width wide" }
    return $best
}

set ::eco_fill_count 0
proc refill {block master_names x end y orient} {
    set db [ord::get_db]
    foreach name $master_names {
        set master [$db findMaster $name]
        set width [$master getWidth]
        while {$end - $x >= $width} {
            set inst [odb::dbInst_create $block $master eco_fill_[incr ::eco_fill_count]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
        }
    }
}

set ::removed_fillers {}
proc place_new {block inst target fill_masters} {
    set width [[$inst getMaster] getWidth]
    lassign [take_sites $block $width $target] x y end taken
    set orient [[lindex $taken 0] getOrient]
    foreach filler $taken {
        lappend ::removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    refill $block $fill_masters [expr {$x + $width}] $end $y $orient
}

# ---------------------------------------------------------------
# Correction
# ---------------------------------------------------------------

# Where the signs of the sum and of E_u differ, the signed choice is
# bound_any and the sign of E_u; elsewhere it is the unsigned one. The
# roots of the choice get multiplexers on the sign difference, whose
# select comes from the earliest copies of the two signs, so that the
# roots' paths gain only the multiplexer's data arc.
global_route -start_incremental

# A new net is named after its driver with _y, since a netlist reader
# refuses a cell and a wire of the same name.
set touched [dict create]
set logic_added {}
proc touch {net} { dict set ::touched [$net getName] $net }

proc add_cell {block master name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend ::logic_added $inst
    return $inst
}

foreach key {sum_sign exponent_sign} { touch $sign($key) }
touch $any_net

# The library has one size of XOR and XNOR, so the sign difference is
# an XNOR beside the sum's sign and a strong inverter that drives the
# selects.
set equal_net [odb::dbNet_create $block eco_eq_sign_equal_y]
set equal [add_cell $block sg13g2_xnor2_1 eco_eq_sign_equal]
[$equal findITerm A] connect $sign(sum_sign)
[$equal findITerm B] connect $sign(exponent_sign)
[$equal findITerm Y] connect $equal_net
set differs_net [odb::dbNet_create $block eco_eq_sign_differs_y]
set differs [add_cell $block sg13g2_inv_4 eco_eq_sign_differs]
[$differs findITerm A] connect $equal_net
[$differs findITerm Y] connect $differs_net
set differs_inverted [expr {$sign_inverted(sum_sign) ^ $sign_inverted(exponent_sign)}]
touch $equal_net
touch $differs_net

# bound_any and the sign of E_u, in the polarity of each root
proc sign_term {block polarity} {
    global any_net sign sign_inverted
    set name [expr {$polarity ? "eco_eq_sign_term_n" : "eco_eq_sign_term"}]
    set net [$block findNet ${name}_y]
    if {$net ne "NULL"} { return $net }

    set net [odb::dbNet_create $block ${name}_y]
    switch -- "$sign_inverted(exponent_sign)$polarity" {
        00 { set cell [add_cell $block sg13g2_and2_1 $name];  set inputs {A B};   set out X }
        01 { set cell [add_cell $block sg13g2_nand2_1 $name]; set inputs {A B};   set out Y }
        10 { set cell [add_cell $block sg13g2_nor2b_1 $name]; set inputs {B_N A}; set out Y }
        default { error "no single cell gives the inverted term from an inverted sign" }
    }
    [$cell findITerm [lindex $inputs 0]] connect $any_net
    [$cell findITerm [lindex $inputs 1]] connect $sign(exponent_sign)
    [$cell findITerm $out] connect $net
    touch $net
    return $net
}

# Each load of a root gets a multiplexer of its own, so that each data
# arc drives one pin.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output"
}

set muxes {}
set index 0
foreach name $roots {
    set root   [find_net $block $name]
    set driver [driver_of $root]
    if {[llength [$root getBTerms]] > 0} { error "choice net $name reaches a port" }
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm getInst] ne $driver} { lappend loads $iterm }
    }
    set term [sign_term $block $root_inverted($name)]

    set suffixes [lrange {"" _1 _2 _3 _4 _5 _6 _7} 0 [expr {[llength $loads] - 1}]]
    foreach iterm $loads suffix $suffixes {
        set output [odb::dbNet_create $block eco_eq_choice_${index}${suffix}_y]
        set mux [add_cell $block sg13g2_mux2_2 eco_eq_choice_${index}${suffix}]
        $iterm disconnect
        $iterm connect $output
        [$mux findITerm S] connect $differs_net
        [$mux findITerm [expr {$differs_inverted ? "A1" : "A0"}]] connect $root
        [$mux findITerm [expr {$differs_inverted ? "A0" : "A1"}]] connect $term
        [$mux findITerm X] connect $output
        place_new $block $mux [centre_of $driver] $fill_masters
        lappend muxes $mux
        touch $output
        puts "choice net $name: [[$iterm getInst] getName] moved to [$output getName]"
    }
    touch $root
    incr index
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The select's inputs are on the critical side; the terms are early
set mux_points [lmap mux $muxes {centre_of $mux}]
place_new $block $equal [centre_of [driver_of $sign(sum_sign)]] $fill_masters
place_new $block $differs [centroid [concat [list [centre_of $equal]] $mux_points]] $fill_masters
foreach name {eco_eq_sign_term eco_eq_sign_term_n} {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} { place_new $block $cell [centroid $mux_points] $fill_masters }
}

# ---------------------------------------------------------------
# Reset of the handshake outputs
# ---------------------------------------------------------------

# The repair after placement left the clear pins of the s_resp_tready
# and m_sym_tvalid registers at the end of a chain of up to 14 buffers,
# so that they reached their reset values later than in release 1.0.
# Each register's clear pin is driven instead by a buffer of its own,
# fed by one small tap buffer on the net after the first buffer of the
# reset tree. The test-mode multiplexer's own net is left alone, since
# a load there slows the recovery paths of the whole tree.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc through_buffers {net} {
    while 1 {
        set inst [driver_of $net]
        if {![is_buffer $inst]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

set reset_root {}
set clears {}
foreach port {s_resp_tready m_sym_tvalid} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set register [driver_of [through_buffers [$bterm getNet]]]
    if {![string match sg13g2_*dfr* [[$register getMaster] getName]]} {
        error "$port is not driven through buffers by a register with a clear pin"
    }
    set clear [$register findITerm RESET_B]
    set root [through_buffers [$clear getNet]]
    if {$reset_root eq ""} { set reset_root $root }
    if {$root ne $reset_root} { error "the clear pins of the output registers are on different reset nets" }
    lappend clears $port $register $clear
}

set tap_net $reset_root
set root_loads {}
foreach iterm [$reset_root getITerms] {
    if {![$iterm isOutputSignal]} { lappend root_loads $iterm }
}
if {[llength $root_loads] == 1 && [is_buffer [[lindex $root_loads 0] getInst]]} {
    set tap_net [[[[lindex $root_loads 0] getInst] findITerm X] getNet]
}
set tap [add_cell $block sg13g2_buf_2 eco_reset_tap]
set tap_output [odb::dbNet_create $block eco_reset_tap_y]
[$tap findITerm A] connect $tap_net
[$tap findITerm X] connect $tap_output
place_new $block $tap [centre_of [driver_of $tap_net]] $fill_masters
touch $tap_net
touch $tap_output

set reset_buffers {}
foreach {port register clear} $clears {
    set old_net [$clear getNet]
    set net [odb::dbNet_create $block eco_reset_${port}_y]
    set buffer [add_cell $block sg13g2_buf_8 eco_reset_$port]
    [$buffer findITerm A] connect $tap_output
    [$buffer findITerm X] connect $net
    $clear disconnect
    $clear connect $net
    place_new $block $buffer [centre_of $tap] $fill_masters
    lappend reset_buffers $buffer

    touch $old_net
    touch $net
    puts "$port: clear pin of [$register getName] moved from [$old_net getName] to [$net getName], tap on [$tap_net getName]"
}

# ---------------------------------------------------------------
# Logic after the choice
# ---------------------------------------------------------------

# Synthesis of release 1.1 used the unsigned compare's implications in
# the logic after the choice (q_exponent bits 9 and 10 and the amounts
# derived from them). The netlist as edited so far is simulated against
# the resynthesized patched RTL, and the nets and flops that still
# differ are mended from copies of its cells (make eco-plan's script).
write_verilog $flow_dir/9_eco_edit.v
exec python3 scripts/eq_choice_nets.py --liberty [lindex $::env(SLOW_LIBS) 0] $flow_dir/9_eco_edit.v \
    --transplant $::env(ECO_GOLDEN) $reports/eq_choice_transplant.rpt --rounds 1 --width 16384 \
    --timing $reports/eq_choice_timing.txt \
    --changed [lindex $roots 0] eco_eq_choice_0_y {*}[concat {*}[lmap mux $muxes {list --keep [$mux getName]_y}]] \
    > $reports/eq_choice_transplant.log

# The copies keep the resynthesized netlist's structure, which put the
# late nets of the sum seven gates ahead of round_amount. The copied
# cone is synthesized again on its own, with each input's arrival and
# each replaced net's required time from the start's routed timing, and
# its cells take the place of the copies once they are proved equal to
# them over every input combination. The nets that the edit added ahead
# of the cone arrive one gate after the latest of their inputs.
set cone_dir $flow_dir/cone
file mkdir $cone_dir
set start_arrival [dict create]
set start_slack [dict create]
set channel [open $reports/eq_choice_timing.txt r]
while {[gets $channel line] >= 0} {
    set key [string map {\\ {}} [lindex $line 0]]
    dict set start_arrival $key [lindex $line 1]
    dict set start_slack $key [lindex $line 2]
}
close $channel

# Nets after the choice arrive later by the multiplexer's data arc
set choice_delay 0.25
set after_choice [dict create]
set queue [lmap mux $muxes {output_net $mux}]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $logic_added $inst] >= 0 || [$inst isBlock]
                || [regexp {dfr|dll|dlh|slgcp} $master]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set key [string map {\\ {}} [[$output getNet] getName]]
            if {[dict exists $after_choice $key]} continue
            dict set after_choice $key 1
            lappend queue [$output getNet]
        }
    }
}
dict for {key _} $after_choice {
    if {[dict exists $start_arrival $key]} {
        dict set start_arrival $key [expr {[dict get $start_arrival $key] + $choice_delay}]
    }
}
puts "nets after the choice: [dict size $after_choice]"

set added_arrivals {}
foreach cell [concat [list $equal $differs] [lmap name {eco_eq_sign_term eco_eq_sign_term_n} {$block findInst $name}] $muxes] {
    if {$cell eq "NULL"} continue
    set latest 0.0
    set output {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} { set output [$net getName]; continue }
        set latest [expr {max($latest, [dict get $start_arrival [string map {\\ {}} [$net getName]]])}]
    }
    set step [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? 0.1 : 0.3}]
    dict set start_arrival $output [expr {$latest + $step}]
    lappend added_arrivals --arrival $output [format %.3f [expr {$latest + $step}]]
}

# The cone goes beside the driver of its latest input, so that its
# outputs, not the late nets inside it, drive the wires to the loads.
# Each output's load is its pins and that wire, at 0.18 fF a micron.
set cone_inputs {}
set cone_outputs {}
set channel [open $reports/eq_choice_transplant.rpt r]
while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
        cell    { foreach pin [lrange $line 4 end] { lappend cone_inputs [lindex [split $pin =] 1] } }
        replace { lappend cone_outputs [lindex $line 1] [lindex $line 2] }
    }
}
close $channel
set cone_inputs [lsort -unique $cone_inputs]
set latest {}
foreach name $cone_inputs {
    if {![dict exists $start_arrival $name]} continue
    if {$latest eq "" || [dict get $start_arrival $name] > [dict get $start_arrival $latest]} { set latest $name }
}
set cone_point [centre_of [driver_of [find_net $block $latest]]]
puts "cone placed beside the driver of $latest, arriving at [dict get $start_arrival $latest] ns"

# Start nets on paths with less than 1 ns of slack, that arrive well
# ahead of the latest input, reach the new cells through a buffer of
# their own (below), one gate later
set isolation_ns 0.6
set isolation_slack_ns 1.0
set latest_arrival [dict get $start_arrival $latest]
proc isolated_input {name} {
    global start_arrival start_slack latest_arrival isolation_ns isolation_slack_ns
    return [expr {[dict exists $start_arrival $name] && [dict exists $start_slack $name]
                  && [dict get $start_arrival $name] <= $latest_arrival - $isolation_ns
                  && [dict get $start_slack $name] < $isolation_slack_ns}]
}
foreach name $cone_inputs {
    if {![dict exists $start_arrival $name] || [string match eco_* $name]} continue
    set arrival [dict get $start_arrival $name]
    if {[isolated_input $name]} { set arrival [expr {$arrival + 0.15}] }
    lappend added_arrivals --arrival $name [format %.3f $arrival]
}

set micron [$block getDbUnitsPerMicron]
set output_loads {}
foreach {old_name new_name} $cone_outputs {
    set points {}
    foreach iterm [[find_net $block $old_name] getITerms] {
        if {![$iterm isOutputSignal]} { lappend points [centre_of [$iterm getInst]] }
    }
    lassign [centroid $points] x y
    set distance [expr {(abs($x - [lindex $cone_point 0]) + abs($y - [lindex $cone_point 1])) / double($micron)}]
    lappend output_loads --output-load $new_name [format %.4f [expr {0.004 * [llength $points] + 0.00018 * $distance}]]
}

exec python3 scripts/eco_cone.py write $reports/eq_choice_transplant.rpt $reports/eq_choice_timing.txt \
    --liberty [lindex $::env(SLOW_LIBS) 0] --verilog $cone_dir/cone.v --sdc $cone_dir/cone.sdc \
    --margin 0.5 {*}$added_arrivals {*}$output_loads > $reports/eq_choice_cone.log
set ::env(CONE_DIR) $cone_dir
exec {*}$::env(CONE_SYNTHESIZE) >> $reports/eq_choice_cone.log 2>@1
exec python3 scripts/eco_cone.py read $reports/eq_choice_transplant.rpt $cone_dir/cone_netlist.v \
    --liberty [lindex $::env(SLOW_LIBS) 0] --start $flow_dir/9_eco_edit.v \
    --out $reports/eq_choice_cone.rpt >> $reports/eq_choice_cone.log

set copies {}
set replacements {}
set data_inputs {}
set plan [open $reports/eq_choice_cone.rpt r]
while {[gets $plan line] >= 0} {
    switch -- [lindex $line 0] {
        cell    { lappend copies [lrange $line 1 end] }
        replace { lappend replacements [lrange $line 1 end] }
        data    { lappend data_inputs [lrange $line 1 end] }
    }
}
close $plan
puts "copies [llength $copies], nets replaced [llength $replacements], flop inputs [llength $data_inputs]"

proc net_for {block name} {
    if {[string match eco_c_* $name]} {
        set net [$block findNet ${name}_y]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block ${name}_y] }
        return $net
    }
    return [find_net $block $name]
}

# The cone's cells take the next drive strength where the library has
# one, since they join paths that were sized for the unsigned compare's
# logic
set copy_cells {}
foreach entry $copies {
    set pins [lassign $entry name master]
    set stronger [regsub {_1$} $master _2]
    if {$stronger ne $master && [$db findMaster $stronger] ne "NULL"} { set master $stronger }
    set cell [add_cell $block $master $name]
    foreach pin $pins {
        lassign [split $pin =] term net_name
        set net [net_for $block $net_name]
        [$cell findITerm $term] connect $net
        touch $net
    }
    lappend copy_cells $cell
}

set anchors [dict create]
foreach entry $replacements {
    lassign $entry old_name new_name
    set old [find_net $block $old_name]
    set new [net_for $block $new_name]
    set driver [driver_of $old]
    dict lappend anchors $new_name $cone_point
    foreach iterm [$old getITerms] {
        if {[$iterm getInst] eq $driver} continue
        $iterm disconnect
        $iterm connect $new
    }
    if {[llength [$old getBTerms]] > 0} { error "net $old_name reaches a port" }
    touch $new

    # The old driver stays in place with its output open, since a net
    # of one pin has no route and no parasitics
    foreach iterm [$old getITerms] { $iterm disconnect }
    dict unset touched [$old getName]
    odb::dbNet_destroy $old
}

foreach entry $data_inputs {
    lassign $entry flop_name net_name
    set data [[find_inst $block $flop_name] findITerm D]
    dict lappend anchors $net_name [centre_of [$data getInst]]
    touch [$data getNet]
    $data disconnect
    $data connect [net_for $block $net_name]
}

# A start net that the new cells load twice or more, on a path with
# less than 1 ns of slack and well ahead of the cone's latest input,
# feeds them through a buffer beside its driver. The start's own paths
# then see one small input in place of the new pins and their wires.
# The sign difference and the choice multiplexers form the select of
# every path after the choice: they stay on the nets they read, and the
# other new cells on those nets go behind a buffer.
set protected [concat [list $equal $differs] $muxes]
set isolated 0
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {[lsearch -exact $protected $driver] < 0 && [lsearch -exact $logic_added $driver] >= 0} continue
    set new_loads {}
    set select_path 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $protected $inst] >= 0} {
            set select_path 1
        } elseif {[lsearch -exact $logic_added $inst] >= 0} {
            lappend new_loads $iterm
        }
    }
    set key [string map {\\ {}} $name]
    if {$select_path} {
        if {[llength $new_loads] < 1} continue
    } elseif {[string match eco_* $name] || [llength $new_loads] < 2 || ![isolated_input $key]} {
        continue
    }
    # Behind a start inverter the tap is an inverter on that inverter's
    # input, so that the start inverter, often a weak one on the path,
    # keeps its own load
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]] && [lsearch -exact $logic_added $driver] < 0} {
        set buffer [add_cell $block sg13g2_inv_2 eco_iso_$isolated]
        set tap [[$driver findITerm A] getNet]
        touch $tap
    } else {
        set buffer [add_cell $block sg13g2_buf_2 eco_iso_$isolated]
        set tap $net
    }
    set output [odb::dbNet_create $block eco_iso_${isolated}_y]
    [$buffer findITerm A] connect $tap
    foreach pin {X Y} {
        set iterm [$buffer findITerm $pin]
        if {$iterm ne "NULL"} { $iterm connect $output }
    }
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    place_new $block $buffer [centre_of $driver] $fill_masters
    touch $output
    puts "net $name: [llength $new_loads] new loads behind [$buffer getName] on [$tap getName]"
    incr isolated
}

# Each copy goes near the cells that it connects. Their points are
# first relaxed together, each to the mean of its neighbours, placed
# and not, so that a chain of copies lies along its path, and a copy
# that drives a replaced net or a flop is held near that end.
proc neighbours {cell} {
    set others {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $cell} { lappend others [$other getInst] }
        }
    }
    return $others
}

set point [dict create]
foreach cell $copy_cells { dict set point [$cell getName] $cone_point }
for {set pass 0} {$pass < 30} {incr pass} {
    foreach cell $copy_cells {
        set points {}
        foreach other [neighbours $cell] {
            if {[dict exists $point [$other getName]]} {
                lappend points [dict get $point [$other getName]]
            } else {
                lappend points [centre_of $other]
            }
        }
        # A copy that takes over a net stays near that net's old driver
        if {[dict exists $anchors [$cell getName]]} {
            foreach anchor [dict get $anchors [$cell getName]] {
                lappend points {*}[lrepeat 12 $anchor]
            }
        }
        if {[llength $points] > 0} { dict set point [$cell getName] [centroid $points] }
    }
}
foreach cell $copy_cells {
    place_new $block $cell [dict get $point [$cell getName]] $fill_masters
}

global_connect
check_placement

# ---------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/eco_eq_drc.rpt -verbose 1

# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------

set channel [open $reports/eco_eq_summary.rpt w]
puts $channel "cells without load               [format %6d $spares]"
puts $channel "choice nets corrected            [format %6d [llength $roots]]"
puts $channel "logic cells added                [format %6d [llength $logic_added]]"
# A run of fillers may hold fillers that the stage added itself
set start_fillers [lsearch -all -inline -not -glob $::removed_fillers eco_fill_*]
set new_fillers [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] eco_fill_*]]
puts $channel "fillers removed                  [format %6d [llength $start_fillers]]"
puts $channel "fillers added                    [format %6d $new_fillers]"
puts $channel "nets routed again                [format %6d [dict size $touched]]"
foreach name [lsort [dict keys $touched]] {
    puts $channel "  net $name"
}
foreach name $start_fillers {
    puts $channel "  removed $name"
}
set micron [$block getDbUnitsPerMicron]
foreach inst $logic_added {
    set box [$inst getBBox]
    puts $channel [format "  placed %-28s %-16s at %8.2f %8.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
close $channel

write_db  $flow_dir/9_eco.odb
write_def $flow_dir/9_eco.def
