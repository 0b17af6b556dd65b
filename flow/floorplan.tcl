# ---------------------------------------------------------------
# floorplan.tcl: outline, macro rows, keep-outs and pins
# ---------------------------------------------------------------

source flow/setup.tcl

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_verilog $::env(NETLIST)
link_design cgjd

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

set utilization     0.54
set aspect          4.5
set pin_keepout     20.0
set side_keepout    10.0
set opening_min     60.0
set site_width      0.48
set row_height      3.78

# The core's origin sits on the site and row grid.
set die_margin_x    4.80
set die_margin_y    3.78

# The north strip also carries the row N wrappers' registers and the
# buses between the strips, so it never gets less than this.
set north_band_min  40.0

# West to east in each row. Row S faces its pins north, rows M and N
# face them south, towards the strips that use them.
set macro_rows {
    S {vec_x vec_p vec_q vec_r}
    M {resp1 resp2 chprod0 chprod1 resp3}
    N {rxbuf0 rxbuf1 rxbuf2 rxbuf3 resp0}
}
set row_orient {S MX M R0 N R0}

# Units of the north strip, by the first level of the instance name.
# Everything else, row S and row M wrappers included, is in the lane strip.
set north_units {ingress sequencer rxbuf resp0}

# ---------------------------------------------------------------
# Measured cell area
# ---------------------------------------------------------------

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Flops are counted at the area of their scan twins, since the swap
# follows right after this stage.
set cell_area  0.0
set strip_area [dict create lane 0.0 north 0.0]
set unit_area  [dict create]
set macros     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set top    [expr {[string first . $name] < 0 ? "(top level)" : [lindex [split $name .] 0]}]
    if {[$master isBlock]} {
        dict set macros [lindex [split $name .] 0] $inst
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [um2 $master]
    set strip lane
    foreach unit $north_units {
        if {[string match *$unit* $top]} { set strip north }
    }
    set cell_area [expr {$cell_area + $area}]
    dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
    if {![dict exists $unit_area $top]} { dict set unit_area $top [list $strip 0 0.0] }
    lassign [dict get $unit_area $top] strip count total
    dict set unit_area $top [list $strip [incr count] [expr {$total + $area}]]
}

foreach {row names} $macro_rows {
    foreach name $names {
        if {![dict exists $macros $name]} { error "no macro found under instance $name" }
    }
}
if {[dict size $macros] != 14} { error "expected 14 macros, found [dict size $macros]: [dict keys $macros]" }

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Keep-outs count where they lie inside the core. Rows S and N stand on
# the core edge, so their outer keep-out falls outside it.
set macro_area   0.0
set keepout_area 0.0
set row_length   [dict create]
foreach {row names} $macro_rows {
    set length [expr {2 * $side_keepout * [llength $names]}]
    foreach name $names {
        lassign [macro_size [dict get $macros $name]] width height
        set band [expr {$row eq "M" ? $pin_keepout + $side_keepout : $pin_keepout}]
        set macro_area   [expr {$macro_area + $width * $height}]
        set keepout_area [expr {$keepout_area + ($width + 2 * $side_keepout) * ($height + $band) - $width * $height}]
        set length [expr {$length + $width}]
        set row_height_of($row) $height
    }
    dict set row_length $row $length
}

set core_area [expr {$cell_area / $utilization + $macro_area + $keepout_area}]
set width     [expr {sqrt($core_area * $aspect)}]

# Row S centres the gap between vec_p and vec_q, with the symbol opening
# west of vec_x. Rows M and N need two openings each.
lassign [macro_size [dict get $macros vec_x]] x_width
lassign [macro_size [dict get $macros vec_p]] p_width
set width_s [expr {2 * ($opening_min + $x_width + $p_width + 4 * $side_keepout)}]
set width_m [expr {[dict get $row_length M] + 2 * $opening_min}]
set width_n [expr {[dict get $row_length N] + 2 * $opening_min}]
set width   [tcl::mathfunc::max $width $width_s $width_m $width_n]
set width   [expr {ceil($width / $site_width) * $site_width}]
set height  [expr {ceil($core_area / $width / $row_height) * $row_height}]

# The outline was fixed at RTL freeze from the derivation above, and
# never grows. The derived figures stay in the report for comparison.
set derived_width  $width
set derived_height $height
set width          4094.88
set height         910.98

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site CoreSite

# ---------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ---------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------

# Row M sits so that both strips are filled alike. The band between
# the rows' keep-outs is shared in proportion to the strips' cell area.
set band [expr {$height - $row_height_of(S) - $row_height_of(M) - $row_height_of(N) \
                - 3 * $pin_keepout - $side_keepout}]
set lane_share [expr {[dict get $strip_area lane] / $cell_area}]
set lane_band  [expr {min($band * $lane_share, $band - $north_band_min)}]
set row_m_y    [expr {$row_height_of(S) + $pin_keepout + $lane_band + $pin_keepout}]
set row_m_y    [expr {round($row_m_y / $row_height) * $row_height}]
set row_y      [dict create S 0.0 M $row_m_y N [expr {$height - $row_height_of(N)}]]

# West edges, relative to the core, on the site grid. Each macro is
# rounded away from its neighbour so that keep-outs never overlap.
proc snap_down {value} { expr {floor($value / $::site_width) * $::site_width} }
proc snap_up   {value} { expr {ceil($value / $::site_width) * $::site_width} }
proc width_of  {inst}  { lindex [macro_size $inst] 0 }

set place  [dict create]
set centre [snap_down [expr {$width / 2}]]
set gap    [expr {2 * $side_keepout}]
dict set place vec_p [snap_down [expr {$centre - $side_keepout - $p_width}]]
dict set place vec_x [snap_down [expr {[dict get $place vec_p] - $gap - $x_width}]]
dict set place vec_q [snap_up [expr {$centre + $side_keepout}]]
dict set place vec_r [snap_up [expr {[dict get $place vec_q] + [width_of [dict get $macros vec_q]] + $gap}]]

# Every upright wire between the strips crosses row M in a channel
# between its SRAMs, or on TopMetal1 over them. The channels are twice
# as wide as the keep-outs and hold no rows, so that these wires have
# Metal2 and Metal4 to themselves.
set channel_m [expr {3 * $gap}]
set widening  [expr {([llength [dict get $macro_rows M]] - 1) * ($channel_m - $gap)}]
set x [snap_up [expr {($width - [dict get $row_length M] - $widening) / 2 + $side_keepout}]]
foreach name [dict get $macro_rows M] {
    dict set place $name $x
    set x [snap_up [expr {$x + [width_of [dict get $macros $name]] + $channel_m}]]
}

# Row N keeps openings under the chip pins (west end) and under the
# response pins (between rxbuf3 and resp0).
set spare [expr {$width - [dict get $row_length N]}]
set chip_opening [expr {max($opening_min, 0.4 * $spare)}]
set resp_opening [expr {max($opening_min, 0.4 * $spare)}]
set x [snap_up [expr {$chip_opening + $side_keepout}]]
foreach name [dict get $macro_rows N] {
    if {$name eq "resp0"} { set x [snap_up [expr {$x + $resp_opening}]] }
    dict set place $name $x
    set x [snap_up [expr {$x + [width_of [dict get $macros $name]] + $gap}]]
}

foreach {row names} $macro_rows {
    foreach name $names {
        set inst [dict get $macros $name]
        place_macro -macro_name [$inst getName] -orientation [dict get $row_orient $row] -exact \
            -location [list [expr {$core_x0 + [dict get $place $name]}] [expr {$core_y0 + [dict get $row_y $row]}]]
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------

# Placement blockages hold the keep-outs: the pin edge gets the wider one.
foreach {row names} $macro_rows {
    foreach name $names {
        set box [[dict get $macros $name] getBBox]
        set x0 [expr {double([$box xMin]) / $dbu - $side_keepout}]
        set x1 [expr {double([$box xMax]) / $dbu + $side_keepout}]
        set south [expr {$row eq "S" ? $side_keepout : $pin_keepout}]
        set north [expr {$row eq "S" ? $pin_keepout : $side_keepout}]
        set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $south)}]
        set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $north)}]
        odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
}

cut_rows -halo_width_x $side_keepout -halo_width_y $side_keepout

# Rows left in row M's channels would bring rails and supply vias there
set row_m [lmap name [dict get $macro_rows M] {[dict get $macros $name] getBBox}]
set channel_rows {}
foreach west [lrange $row_m 0 end-1] east [lrange $row_m 1 end] {
    set y0 [expr {[$west yMin] - round($pin_keepout * $dbu)}]
    set y1 [expr {[$west yMax] + round($side_keepout * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend channel_rows $row
        }
    }
}
foreach row $channel_rows { odb::dbRow_destroy $row }

# ---------------------------------------------------------------
# Read banks
# ---------------------------------------------------------------

# The SRAM read path leaves under 2 ns after the macro's clock to data,
# so each wrapper's read register must stand right beside the macro's
# pins, just beyond the keep-out. A region per macro holds the flops that
# A_DOUT drives; other cells may share it.
set bank_depth [expr {4 * $row_height}]
foreach {row names} $macro_rows {
    foreach name $names {
        set inst [dict get $macros $name]
        set box  [$inst getBBox]
        if {$row eq "S"} {
            set y0 [expr {double([$box yMax]) / $dbu + $pin_keepout}]
        } else {
            set y0 [expr {double([$box yMin]) / $dbu - $pin_keepout - $bank_depth}]
        }
        set region [odb::dbRegion_create $block ${name}_read_bank]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$box xMin] [expr {round($y0 * $dbu)}] \
            [$box xMax] [expr {round(($y0 + $bank_depth) * $dbu)}]
        set group [odb::dbGroup_create $region ${name}_read_bank]
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set flop [$load getInst]
                if {$flop ne $inst && [[$flop getMaster] isSequential]} { $group addInst $flop }
            }
        }
        dict set bank_size $name [llength [$group getInsts]]
    }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return $names
}

# Macro edges, for the openings
proc west_edge {inst} { expr {double([[$inst getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc east_edge {inst} { expr {double([[$inst getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set chip_pins   [ports {s_chip_*}]
set resp_pins   [ports {s_resp_*}]
set south_pins  [ports {m_sym_* status_*}]
set west_core   [ports {clk_core rst_core_n test_mode scan_en scan_in* scan_out*}]
set west_chip   [ports {clk_chip rst_chip_n}]

set lane_top  [expr {$core_y0 + $row_m_y - $pin_keepout}]
set lane_low  [expr {$core_y0 + $row_height_of(S) + $pin_keepout}]
set north_low [expr {$core_y0 + $row_m_y + $row_height_of(M) + $side_keepout}]
set north_top [expr {$core_y1 - $row_height_of(N) - $pin_keepout}]

set chip_x1 [expr {[west_edge [dict get $macros rxbuf0]] - $side_keepout}]
set resp_x0 [expr {[east_edge [dict get $macros rxbuf3]] + $side_keepout}]
set resp_x1 [expr {[west_edge [dict get $macros resp0]] - $side_keepout}]
set sym_x1  [expr {[west_edge [dict get $macros vec_x]] - $side_keepout}]

set_io_pin_constraint -pin_names $chip_pins  -region top:[expr {$core_x0 + 5}]-[expr {$chip_x1 - 5}]
set_io_pin_constraint -pin_names $resp_pins  -region top:[expr {$resp_x0 + 5}]-[expr {$resp_x1 - 5}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_x0 + 5}]-[expr {$sym_x1 - 5}]
set_io_pin_constraint -pin_names $west_core  -region left:$lane_low-$lane_top
set_io_pin_constraint -pin_names $west_chip  -region left:$north_low-$north_top

place_pins -hor_layers Metal3 -ver_layers Metal2

# ---------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------

set report [open $flow_dir/reports/floorplan.rpt w]
puts $report "cell area with scan flops   [format %12.1f $cell_area] um2"
puts $report "  lane strip units          [format %12.1f [dict get $strip_area lane]] um2"
puts $report "  north strip units         [format %12.1f [dict get $strip_area north]] um2"
puts $report "macro area                  [format %12.1f $macro_area] um2"
puts $report "keep-out area in the core   [format %12.1f $keepout_area] um2"
puts $report "core area needed            [format %12.1f $core_area] um2"
puts $report "derived core                [format %8.2f $derived_width] x [format %.2f $derived_height] um"
puts $report "core, fixed at RTL freeze   [format %8.2f $width] x [format %.2f $height] um"
puts $report "utilization of the free area [format %11.1f [expr {100.0 * $cell_area / ($width * $height - $macro_area - $keepout_area)}]] %"
puts $report "aspect                      [format %12.2f [expr {$width / $height}]]"
puts $report "lane band                   [format %12.2f $lane_band] um"
puts $report "north band                  [format %12.2f [expr {$band - $lane_band}]] um"
puts $report "row M lower edge            [format %12.2f $row_m_y] um"
puts $report ""
puts $report [format "%-24s %8s" "read bank" flops]
dict for {name count} $bank_size {
    puts $report [format "%-24s %8d" $name $count]
}
puts $report ""
puts $report [format "%-24s %-6s %8s %12s" unit strip cells area_um2]
foreach top [lsort [dict keys $unit_area]] {
    lassign [dict get $unit_area $top] strip count total
    puts $report [format "%-24s %-6s %8d %12.1f" $top $strip $count $total]
}
close $report

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
