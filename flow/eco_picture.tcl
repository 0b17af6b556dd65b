# ---------------------------------------------------------------
# eco_picture.tcl: layout picture around the ECO's new cells
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The window holds the new logic cells within 300 um of the first
# choice multiplexer, with a margin
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set centre [[$block findInst eco_eq_choice_0] getBBox]
set box {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] || [string match eco_fill_* [$inst getName]]} continue
    if {abs([[$inst getBBox] xMin] - [$centre xMin]) > 300 * $micron} continue
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
        set box $edges
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                     [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
}
if {$box eq ""} { error "no ECO cell in $::env(DEF)" }
set margin [expr {20 * $micron}]
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value + $sign * $margin) / $micron}}]

# New cells highlighted over the placement, with the wires hidden
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_fill_* $name]} continue
    if {[string match eco_reset_* $name]} {
        gui::highlight_inst $name 1
    } elseif {[string match eco_* $name]} {
        gui::highlight_inst $name 0
    }
}
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -area $area -resolution 0.1 {*}$hidden $::env(PICTURE)
