# ---------------------------------------------------------------
# gate.tcl: placed design's constraints, macros and supply
# ---------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/4_place.odb

source flow/setup.tcl

set ::scan_free 1
read_sdc constraints/cgjd_func.sdc

set reports $flow_dir/reports
file mkdir $reports

# ---------------------------------------------------------------
# Unconstrained endpoints and unclocked inputs
# ---------------------------------------------------------------

# The far-side reset synchronizers take the other domain's raw reset on
# the D pin of their first stage. The reset ports carry no input delay,
# because they are asynchronous, and their set_max_delay bounds those two
# endpoints, which the timer's own check still lists.
set asynchronous_ports {rst_core_n rst_chip_n}
set bounded_endpoints {
    u_ingress.u_chip_far_reset.u_sync.first_stage*/D
    u_ingress.u_core_far_reset.u_sync.first_stage*/D
}

check_setup -verbose > $reports/gate_check_setup.rpt

set faults {}
set section ""
set channel [open $reports/gate_check_setup.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    switch -glob -- $section {
        "input port* missing set_input_delay" {
            if {$name ni $asynchronous_ports} {
                lappend faults "input without delay: $name"
            }
        }
        "unconstrained endpoint*" {
            set known 0
            foreach pattern $bounded_endpoints {
                if {[string match $pattern $name]} {
                    set known 1
                }
            }
            if {!$known} {
                lappend faults "unconstrained endpoint: $name"
            }
        }
        default {
            lappend faults "$section: $name"
        }
    }
}
close $channel

# ---------------------------------------------------------------
# Macros and supply
# ---------------------------------------------------------------

check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

foreach fault $faults {
    puts "GATE FAIL $fault"
}
if {[llength $faults] > 0} {
    error "placed design refused: [llength $faults] faults"
}
puts "GATE PASS"
