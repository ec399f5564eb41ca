# ============================================================================
# clock_arrival_2.tcl : reads sign-off's top layout, SPEF, Liberty and func SDC
# ============================================================================

# One session per corner (CORNER = SS, TT or FF), from the project's root.
# SIGNOFF_DIR names the top's sign-off folder or a copy of it.
set corner  $::env(CORNER)
set signoff build/signoff/anteater_ime
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff $::env(SIGNOFF_DIR)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Sign-off's own session of the corner lists its Liberty files, among them its
# copies of the SEQ libraries with the clock-gate arc mended and the slice's
# view of the corner. The same list is read here, so that the clock gates and
# the slices are timed as sign-off times them.
namespace eval ::so {}
set ::so::libs {}
set ::so::here {}
set session [open $signoff/timing/func/$corner/sta.tcl]
foreach line [split [read $session] "\n"] {
    if {[regexp {^set ::so::(libs|here) } $line]} {
        eval $line
    }
}
close $session
if {![llength $::so::libs] || $::so::here eq ""} {
    error "clock_arrival_2: no Liberty list in $signoff/timing/func/$corner/sta.tcl"
}

# The list names sign-off's folder as it was, and a copy is read in its place.
set original [file dirname [file dirname [file dirname $::so::here]]]
foreach lib $::so::libs {
    set lib [string map [list $original/ $signoff/] $lib]
    puts "liberty $lib"
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

set ::clock_tree_built 1
source constraints/anteater_ime_func.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# The SDC asked for arrivals before its loads were set, so the parasitics are
# read again, as sign-off does.
read_parasitics $spef

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
foreach clock {clk axi_clk} {
    puts [format "mean %s %s %.1f" $corner $clock [mean_clock_arrival $clock]]
}
foreach pin [get_pins u_slice_*/clk] {
    puts [format "slice_pin %s %s %.1f" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
