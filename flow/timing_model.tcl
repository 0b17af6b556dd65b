# ---------------------------------------------------------------
# timing_model.tcl: Liberty model of the block at one corner
# ---------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one
# session, the fast model takes the slow clock-to-output delays.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

set block [ord::get_db_block]
set model $::env(HANDOFF_MODEL)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [$block getName] $model.written
report_power -format json -digits 6 > $model.power

# ---------------------------------------------------------------
# Leakage
# ---------------------------------------------------------------

# Leakage of every cell and SRAM, at the libraries' default state
# probabilities, in watts
set channel [open $model.power]
set power [read $channel]
close $channel
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $power -> leakage]} {
    error "no total leakage in $model.power"
}
file delete $model.power

set channel [open $model.written]
set written [split [string trimright [read $channel] \n] \n]
close $channel

set units {1pW 1e-12 1nW 1e-9 1uW 1e-6 1mW 1e-3 1W 1}
set unit_line [lsearch -inline -regexp $written {^\s*leakage_power_unit\s*:}]
if {![regexp {:\s*"?(\w+)"?\s*;} $unit_line -> unit] || ![dict exists $units $unit]} {
    error "no known leakage_power_unit in the written model: $unit_line"
}

# ---------------------------------------------------------------
# Model
# ---------------------------------------------------------------

# The written area falls short of the outline, which the block takes
# at the top
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]

# The written comments are dropped, and the header below says what they
# said: the groups with an sdf_cond hold the early times.
set lines {}
set cell_open 0
set leakage_set 0
foreach line $written {
    if {[regexp {^\s*/\*.*\*/\s*$} $line]} continue
    lappend lines $line
    if {[regexp "^\\s*cell \\(\"?[$block getName]\"?\\) \\\{" $line]} { set cell_open 1 }
    if {$cell_open && !$leakage_set && [regexp {^(\s*)area\s*:} $line -> indent]} {
        lset lines end [format "%sarea : %.4f;" $indent $outline]
        lappend lines [format "%scell_leakage_power : %.1f;" $indent [expr {$leakage / [dict get $units $unit]}]]
        set leakage_set 1
    }
}
if {!$leakage_set} { error "no area line in the cell group of the written model" }

set channel [open $model w]
set header [split [string map [list "\\n" "\n"] $::env(HANDOFF_HEADER)] \n]
lappend header "Groups with an sdf_cond hold the early times, the others the late ones."
puts $channel "/* [join $header "\n   "] */"
puts $channel [join $lines \n]
close $channel
file delete $model.written

puts [format "leakage %.3f uW" [expr {$leakage * 1e6}]]
