# ---------------------------------------------------------------
# power.tcl: supply grid and the ten supply taps
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/2_scan.odb

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------

set core  [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]

# TopMetal1 straps come in VDD and VSS pairs. The pitch divides W/5,
# so that one pair straddles each tap position x = W/10, 3W/10 and so
# on; the pitch stays near 75 um. Each tap's current runs north and
# south along its own strap, so the straps are 3.0 um wide, which takes
# about an eighth off the static drop of 2.2 um straps.
set strap_width   3.0
set strap_spacing 2.0
set strap_repeat  [expr {max(1, round($width / 5 / 75.0))}]
set strap_pitch   [expr {round($width / 5 / $strap_repeat * 100) / 100.0}]
set strap_offset  [expr {fmod($width / 10 - $strap_width - $strap_spacing / 2, $strap_pitch)}]
set strap_offset  [expr {round($strap_offset * 100) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER
# Two cuts a via are plenty for a rail's few microamperes, and the narrow
# stack leaves Metal2 and Metal4 tracks free beside it at every row.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross
# them and reach up to the TopMetal1 straps. They are kept sparse
# because Metal5 also carries the buses over the macro rows.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------

# Each rail is a block pin on its TopMetal1 strap nearest to x = W/10,
# 3W/10, 5W/10, 7W/10 and 9W/10, on the core's centre line. These are
# the only points where the chip grid feeds the block.
set tap_height 10.0
set centre_y   [expr {([$core yMin] + [$core yMax]) / 2}]
set tap_layer  [[ord::get_db_tech] findLayer TopMetal1]

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $tap_layer || [$box isVia]} continue
            if {[$box yMin] > $centre_y || [$box yMax] < $centre_y} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
    foreach tenth {1 3 5 7 9} {
        set target [expr {[$core xMin] + $tenth * [$core dx] / 10.0}]
        set best {}
        foreach strap $straps {
            set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$strap] }
        }
        if {$best eq ""} { error "no TopMetal1 strap of $net_name crosses the centre line" }
        lassign $best distance x0 x1
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tap_layer $x0 [expr {$centre_y - round($tap_height * $dbu / 2)}] \
            $x1 [expr {$centre_y + round($tap_height * $dbu / 2)}]
        $pin setPlacementStatus FIRM
    }
}

write_db  $flow_dir/3_grid.odb
write_def $flow_dir/3_grid.def
