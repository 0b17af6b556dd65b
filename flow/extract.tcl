# ---------------------------------------------------------------
# extract.tcl: parasitics of the hand-off layout, nominal rules
# ---------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Sign-off takes each cut's resistance from the technology LEF. They are
# logged here so that a changed LEF shows in the record.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

# One model of the kit's rules, nominal wires. The corner files scale
# its capacitance afterwards.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
