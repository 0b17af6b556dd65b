# ---------------------------------------------------------------
# picture.tcl: layout picture of a placed DEF
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and the top straps; the Metal1 rails would hide
# everything else.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4 TopVia1} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 3.0 {*}$hidden $::env(PICTURE)
