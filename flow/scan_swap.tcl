# ---------------------------------------------------------------
# scan_swap.tcl: every flop becomes its scan twin
# ---------------------------------------------------------------

# This runs before the power grid is built, where a swap is known to
# be safe. The chains are stitched after the first global placement.

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/1_floorplan.odb

source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin has two more pins, so each flop is rebuilt under its own
# name and in its own group rather than swapped in place. Until the
# chains are stitched, a flop's scan input reads its own output, which
# keeps the pin driven and its hold check in place.
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set twin [$db findMaster [dict get $scan_twin $plain]]
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $scan_flop }
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set loop [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_flop findITerm Q] connect $loop
        dict set nets Q $loop
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    dict incr swapped [$twin getName]
}

set report [open $flow_dir/reports/scan_swap.rpt w]
dict for {cell count} $swapped {
    puts $report [format "%-20s %6d" $cell $count]
}
close $report

write_db  $flow_dir/2_scan.odb
write_def $flow_dir/2_scan.def
