# ---------------------------------------------------------------
# setup.tcl: libraries, corners and wire values
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------

# A stage that starts from a saved database already holds them.
if {[ord::get_db_block] eq "NULL"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# ---------------------------------------------------------------
# Wire values
# ---------------------------------------------------------------

# Nominal values of the kit's own flow, in kilohm and pF per um. The
# slow corner takes them 11% higher and the fast one 11% lower, which
# is how far the extraction corners of sign-off lie from nominal.
set layer_rc {
    Metal1  8.54576e-03  1.0e-10
    Metal2  2.53519e-03  1.69121e-04
    Metal3  1.54329e-03  1.82832e-04
    Metal4  6.31424e-04  1.66454e-04
    Metal5  6.84051e-04  8.57431e-05
}
set via_resistance {
    Via1     2.0e-03
    Via2     2.0e-03
    Via3     2.0e-03
    Via4     2.0e-03
    TopVia1  0.4e-03
}
set signal_rc {2.07259e-03 1.73072e-04}
set clock_rc  {2.48603e-03 1.44812e-04}

foreach {corner scale} {slow 1.11 fast 0.89} {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
    }
    set_wire_rc -corner $corner -signal \
        -resistance [expr {[lindex $signal_rc 0] * $scale}] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
    set_wire_rc -corner $corner -clock \
        -resistance [expr {[lindex $clock_rc 0] * $scale}] -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}

# Extraction gives nominal wires. Sign-off times the slow corner with
# the maximum wire capacitance and the fast one with the minimum, 12%
# either side of nominal, so the extracted SPEF is read so at each.
set extraction_scale {slow 1.12 fast 0.88}

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

set scan_twin {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
