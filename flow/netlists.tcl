# ---------------------------------------------------------------
# netlists.tcl: routed netlists with and without physical cells
# ---------------------------------------------------------------

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Physical-only cells
# ---------------------------------------------------------------

# A cell is physical-only when none of its signal pins is an output, so
# that it has no logic function: fill cells and antenna diodes here.
# Tie cells drive a constant and stay in both netlists.
set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}

set physical {}
set report [open $::env(HANDOFF_NETLIST_REPORT) w]
puts $report [format "%-36s %8s  %-8s %-8s" cell count logical physical]
foreach name [lsort [dict keys $used]] {
    set outputs 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
    }
    set logical [expr {$outputs ? "kept" : "left out"}]
    if {!$outputs} { lappend physical $name }
    puts $report [format "%-36s %8d  %-8s %-8s" $name [dict get $used $name] $logical kept]
}
close $report

# ---------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------

# The logical netlist serves simulation and the top's timing. The
# physical one, with every cell and its supply pins, serves LVS.
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
