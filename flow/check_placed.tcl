# ============================================================================
# check_placed.tcl : constraint, macro and supply gate on a placed database
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/platform.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/4_place.odb"}]
set failures {}

read_db $database
prepare_design

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# OpenSTA only warns when a query in the SDC finds no object, so the SDC is
# read with every such warning turned into an error.
set sdc_errors 0
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id msg} {
    global sdc_errors
    if {[string match "*not found*" $msg] || [string match "*no match*" $msg]} {
        incr sdc_errors
        puts "check_placed: SDC: $msg"
    }
    ::sta::sta_warn_plain $id $msg
}
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [list $sdc_func $sdc_shift]}]
foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        lappend failures "SDC $sdc does not read: $message"
    }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {$sdc_errors > 0} {
    lappend failures "$sdc_errors SDC queries match nothing"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
read_sdc $sdc_func
set report [file join $build_dir reports check_setup_gate.rpt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report
set handle [open $report]
set text   [string trim [read $handle]]
close $handle
if {$text ne ""} {
    lappend failures "check_setup reports problems, see $report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set die    [$block getDieArea]
set boxes  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
    lappend failures "no macro found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must sit on a power or ground net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins are unconnected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "check_placed: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check_placed: PASS $::env(LEVEL) [expr {[llength $boxes] / 2}] macros, supplies and constraints clean"
