# ============================================================================
# handoff_check.tcl : hand-off SDC read back against sign-off slack
# ============================================================================

source flow/settings_$::env(LEVEL).tcl

set mode        $::env(MODE)
set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set signoff_dir $::env(HANDOFF_SIGNOFF)/$design
set sdc         $handoff_dir/$design/${design}_${mode}_[string tolower $corner].sdc
# CHECK_SDC names another SDC to read in place of the hand-off's, so that the
# check can be seen to fail on a changed one.
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
}
set result_file $::env(RESULT_FILE)
set tolerance   1.0
set failures    {}
sta::set_thread_count $::env(THREADS)

proc fail {reason} {
    lappend ::failures $reason
}

# ----------------------------------------------------------------------------
# Sign-off slack
# ----------------------------------------------------------------------------
# Sign-off reports in ns with four decimals. The worst slack is the least of
# the slack lines, because each path group lists its own worst paths.
proc report_worst {file} {
    if {![file readable $file]} {
        fail "missing report $file"
        return ""
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set worst ""
    foreach {line value} [regexp -all -inline -line {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)\s*$} $text] {
        set value [expr {1000.0 * $value}]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        fail "no slack line in $file"
    }
    return $worst
}

set reference(setup) [report_worst $signoff_dir/timing/$mode/$corner/setup.rpt]
set reference(hold)  [report_worst $signoff_dir/timing/$mode/$corner/hold.rpt]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
source flow/handoff_design.tcl

# Sign-off times on chip variation with recovery, removal and clock-gating
# checks, so the read-back does too.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORT_DIR)/hold.rpt

set result [open $result_file w]
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
        fail "$check: no path is timed"
        set worst ""
    }
    set status     FAIL
    set difference n/a
    if {$worst ne "" && $reference($check) ne ""} {
        set delta [expr {$worst - $reference($check)}]
        set difference [format %.1f [expr {abs($delta) < 0.05 ? 0.0 : $delta}]]
        if {abs($delta) <= $tolerance} {
            set status PASS
        } else {
            fail [format "%s differs from sign-off by %.1f ps" $check $delta]
        }
    }
    set shown_reference [expr {$reference($check) eq "" ? "none" : [format %.1f $reference($check)]}]
    set shown_worst     [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    puts $result [format "%-12s %-5s %-6s %-5s %10s %10s %10s  %s" $design $mode $corner $check \
        $shown_reference $shown_worst $difference $status]
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------
# Written in sign-off's units and digits, the constraints as read back must
# hold the same lines as those that sign-off timed and wrote. This sees a
# changed budget on a path that is not the worst. The order is not compared,
# because write_sdc lists the derates of library cells in no fixed order. The
# slack above is read first, because the units change what worst_slack
# returns.
set ours   $::env(REPORT_DIR)/effective.sdc
set theirs $signoff_dir/timing/$mode/$corner/effective.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $ours

set status    FAIL
set differing n/a
set counts    {none none}
if {![file readable $theirs]} {
    fail "missing constraints $theirs"
} else {
    set tally {}
    set counts {}
    foreach file [list $theirs $ours] step {-1 1} {
        set channel [open $file]
        set lines [split [string trimright [read $channel]] \n]
        close $channel
        lappend counts [llength $lines]
        foreach line $lines {
            dict incr tally $line $step
        }
    }
    set differing 0
    set extra     {}
    set missing   {}
    dict for {line count} $tally {
        incr differing [expr {abs($count)}]
        if {$count > 0} {
            lappend extra $line
        } elseif {$count < 0} {
            lappend missing $line
        }
    }
    if {$differing == 0} {
        set status PASS
    } elseif {[llength $extra]} {
        fail "$differing lines differ from sign-off's constraints, first read back: [lindex $extra 0]"
    } else {
        fail "$differing lines differ from sign-off's constraints, first missing: [lindex $missing 0]"
    }
}
puts $result [format "%-12s %-5s %-6s %-5s %10s %10s %10s  %s" $design $mode $corner sdc \
    [lindex $counts 0] [lindex $counts 1] $differing $status]

foreach reason $failures {
    puts $result "FAIL  $reason"
}
puts $result [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
close $result
exit [expr {[llength $failures] ? 1 : 0}]
