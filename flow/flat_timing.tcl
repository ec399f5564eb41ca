# ============================================================================
# flat_timing.tcl : flat timing of the top and its slices
# ============================================================================

source flow/settings_anteater_ime.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode      [setting FLAT_MODE func]
set corner    [string toupper [setting FLAT_CORNER SS]]
set flat_dir  [setting FLAT_DIR build/flat]
set run       ${mode}_[string tolower $corner]
set run_dir   $flat_dir/$run
set failures  {}
set started   [clock seconds]

sta::set_thread_count [setting FLAT_THREADS 4]
file mkdir $run_dir
set summary [open $flat_dir/summary_$run.txt w]

proc figure {label value {unit ""}} {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.1f $value]
    }
    puts $::summary [string trimright [format "%-40s %12s %s" $label $value $unit]]
    flush $::summary
}

proc fail {reason} {
    lappend ::failures $reason
    puts $::summary "FAIL  $reason"
    flush $::summary
}

proc finish {} {
    figure "run time" [expr {[clock seconds] - $::started}] s
    if {[llength $::failures]} {
        puts $::summary "result FAIL"
    } else {
        puts $::summary "result PASS"
    }
    close $::summary
    exit [expr {[llength $::failures] ? 1 : 0}]
}

figure mode $mode
figure corner $corner

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Sign-off writes each level's routed netlist and its parasitics for every
# corner.
set signoff_dir [setting FLAT_SIGNOFF build/signoff]
figure "sign-off folder" $signoff_dir
set levels [concat $blocks $design]
foreach level $levels {
    set netlist($level) $signoff_dir/$level/layout/final.v
    set spef($level)    $signoff_dir/$level/parasitics/$corner.spef
    foreach {kind file} [list netlist $netlist($level) SPEF $spef($level)] {
        figure "$level $kind" $file
        if {![file readable $file]} {
            fail "missing file $file"
        }
    }
}
set sdc [set sdc_$mode]
if {![file readable $sdc]} {
    fail "missing file $sdc"
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The same files as flow/platform.tcl reads for this corner, so that list and
# this one must change together. The slices come from their netlists, never
# from their timing models.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------
foreach level $levels {
    read_verilog $netlist($level)
}

# Tap cells have no Liberty view and become black boxes at the link. Warning
# 199 repeats for each of them in every slice, so it is silenced and every
# black box is checked below instead.
suppress_msg 199
if {[catch {link_design $design} message]} {
    fail "link: $message"
    finish
}

# A black box with a connected pin is a module that no netlist defines.
set unresolved {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            dict lappend unresolved [get_property $instance ref_name] [get_full_name $instance]
            break
        }
    }
    $pins finish
}
dict for {cell instances} $unresolved {
    fail "link: $cell is not defined, [llength $instances] instances ([lindex $instances 0] ...)"
}

set block_instances {}
foreach block $blocks {
    set found [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $found]} {
        fail "link: no instance of $block in $design"
    }
    foreach instance $found {
        set name     [get_full_name $instance]
        set children [llength [get_cells -quiet $name/*]]
        figure "cells in $name" $children
        if {[$instance is_leaf] || $children == 0} {
            fail "link: $name has no netlist of its own"
        }
        dict set block_instances $name $block
    }
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $spef($design)
dict for {name block} $block_instances {
    read_spef -path $name $spef($block)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $run_dir/parasitic_annotation.rpt w]
puts -nonewline $file $annotation
close $file

# A driver without a load, such as a spare SRAM output or an unused input
# port, has no wire to extract, so only drivers with loads count.
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no count"
    set unannotated_loaded {}
} else {
    set unannotated_loaded {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "report_parasitic_annotation names $name, which is no pin"
            continue
        }
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                lappend unannotated_loaded $name
                break
            }
        }
        $connected finish
    }
    figure "unannotated drivers" $unannotated
    figure "partially unannotated drivers" $partial
}
figure "unannotated drivers with loads" [llength $unannotated_loaded]
if {[llength $unannotated_loaded]} {
    fail "[llength $unannotated_loaded] loaded nets without parasitics ([lindex $unannotated_loaded 0] ...)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SRAMs have only a typical view, so they carry 10% instead of the 5% that
# the top's constraints give every cell. This is set ahead of the SDC, because
# the SDC already times the design to find the mean clock arrival.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# The clock trees are built, so the SDC measures its port budgets from the
# mean clock arrival at the registers. The top's sign-off times the slices as
# macros, so that mean is over the top's own registers. sdc.tcl takes its
# registers from sta::all_registers, so that command leaves out the slices'
# registers while the SDC is read, and the reference register is found among
# the top's.
set clock_tree_built 1
set slice_prefixes [lmap name [dict keys $block_instances] {string cat $name /}]
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    lmap item [::sta::all_registers_flat {*}$args] {
        set name [get_full_name $item]
        if {[lsearch -exact $::slice_prefixes [string range $name 0 [string first / $name]]] >= 0} {
            continue
        }
        set item
    }
}
read_sdc $sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock_name [string range $key 0 [expr {[string first , $key] - 1}]]
    figure "$clock_name reference register" [string range $key [string length $clock_name,] end]
    figure "$clock_name mean arrival, top registers" [mean_clock_arrival $clock_name] ps
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach clock [all_clocks] {
    figure "[get_name $clock] mean arrival, every register" [mean_clock_arrival [get_name $clock]] ps
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1,
# which would leave every register behind a gate untimed in the shift mode.
# There the gates' SE pins stay free, and the scan flip-flops' SE pins are
# held at 1 instead.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
        lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
    set_case_analysis 1 $scan_enables
    figure "scan flip-flops held in shift" [llength $scan_enables]
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $run_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $run_dir/hold.rpt

# An empty timing graph reports a slack of about 1e30.
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {$worst > 1e20} {
        fail "$check: no path is timed"
        continue
    }
    figure "$check WNS" $worst ps
    figure "$check TNS" [total_negative_slack -$side] ps
    if {$worst < 0} {
        fail "$check WNS [format %.1f $worst] ps"
    }
}

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# Endpoints past the limit are left out of a group's TNS, and the line says so.
set endpoint_limit 10000
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side \
                      -group_path_count $endpoint_limit -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack]
        if {![llength $ends]} {
            continue
        }
        set total 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        set label "$check $group"
        figure "$label WNS" [get_property [lindex $ends 0] slack] ps
        if {[llength $ends] == $endpoint_limit} {
            figure "$label TNS" $total "ps (worst $endpoint_limit endpoints)"
        } else {
            figure "$label TNS" $total ps
        }
    }
}

# ----------------------------------------------------------------------------
# Slice boundary
# ----------------------------------------------------------------------------
set top_clock_pins  {}
set top_data_pins   {}
set block_clock_pins {}
set block_data_pins  {}
set prefixes [lmap name [dict keys $block_instances] {string cat $name /}]
foreach {kind option} {clock -clock_pins data -data_pins} {
    foreach pin [all_registers -edge_triggered $option] {
        set name  [get_full_name $pin]
        set owner top
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set owner block
                break
            }
        }
        lappend ${owner}_${kind}_pins $pin
    }
}
figure "top registers" [llength $top_clock_pins]
figure "slice registers" [llength $block_clock_pins]

set block_outputs {}
foreach name [dict keys $block_instances] {
    lappend block_outputs {*}[get_pins -quiet -filter "direction == output" $name/*]
}

# Setup and hold come from one search in each direction, because every search
# with -from or -through times the whole design again.
foreach {label from through to} [list \
    "top to slice"           $top_clock_pins   {}             $block_data_pins \
    "slice to top"           $block_clock_pins {}             $top_data_pins \
    "slice to slice via top" $block_clock_pins $block_outputs $block_data_pins] {
    set path_options [list -from $from -to $to]
    if {[llength $through]} {
        lappend path_options -through $through
    }
    set ends [find_timing_paths {*}$path_options -path_delay min_max -group_path_count 10 \
                  -sort_by_slack]
    foreach {check side} {setup max hold min} {
        set selected [lmap end $ends {
            if {[$end min_max] ne $side} continue
            set end
        }]
        sta::redirect_file_begin $run_dir/${check}_[string map {" " _} $label].rpt
        sta::report_path_ends $selected
        sta::redirect_file_end
        if {![llength $selected]} {
            figure "$check $label WNS" "no path"
        } else {
            figure "$check $label WNS" [get_property [lindex $selected 0] slack] ps
        }
    }
}

# ----------------------------------------------------------------------------
# Slice port nets
# ----------------------------------------------------------------------------
# The pins that the slice's own session timed (flow/slice_port_timing.tcl),
# in every instance, with the arrival at each instance's copy of the slice's
# reference register. flow/slice_budgets.py compares the two.
set model_file $run_dir/slice_model.tsv
set model_rows {}
if {[file readable $model_file]} {
    set model [open $model_file]
    set model_rows [split [string trimright [read $model] \n] \n]
    close $model
}
lassign [split [lindex $model_rows 0] \t] kind reference
if {$kind ne "reference"} {
    fail "$model_file is missing or names no reference register"
} else {
    figure "slice reference register" $reference
    set table [open $run_dir/slice_ports.tsv w]
    dict for {name block} $block_instances {
        set pin [get_pins $name/$reference]
        puts $table [join [list $name reference $reference [get_property $pin arrival_min_rise] \
                               [get_property $pin arrival_max_rise]] \t]
        foreach row [lrange $model_rows 1 end] {
            lassign [split $row \t] direction port leaf state
            if {$state ne "timed"} {
                continue
            }
            set pin [get_pins $name/$leaf]
            set values {}
            foreach side {max min} {
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    if {$direction eq "input"} {
                        lappend values $arrival
                    } else {
                        set slack [get_property $pin slack_${side}_$edge]
                        # Setup slack is required less arrival, hold slack the reverse.
                        set sign [expr {$side eq "max" ? 1 : -1}]
                        lappend values [expr {abs($slack) > 1e20 || abs($arrival) > 1e20 ? "INF" : $arrival + $sign * $slack}]
                    }
                }
            }
            puts $table [join [concat [list $name $direction $port $leaf] $values] \t]
        }
    }
    close $table
    figure "slice port pins" [expr {[dict size $block_instances] * ([llength $model_rows] - 1)}]
}

# ----------------------------------------------------------------------------
# Clock arrival at registers
# ----------------------------------------------------------------------------
# Latency at the rising clock pin, early and late, by clock and owner. The
# spread is the largest difference between a slice register and a top
# register, late against early.
set latency_file [open $run_dir/clock_latency.rpt w]
puts $latency_file [format "%-10s %-12s %8s %10s %10s %10s" clock owner registers \
                        "early min" mean "late max"]
set no_arrival {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set owners {}
    foreach {group pins} [list top $top_clock_pins slice $block_clock_pins] {
        foreach pin $pins {
            if {$clock ni [get_property $pin clocks]} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {!(abs($early) < 1e20 && abs($late) < 1e20)} {
                dict lappend no_arrival $clock_name [get_full_name $pin]
                continue
            }
            if {$group eq "top"} {
                dict lappend owners top [list $early $late]
            } else {
                dict lappend owners [lindex [split [get_full_name $pin] /] 0] [list $early $late]
                dict lappend owners slices [list $early $late]
            }
        }
    }
    foreach owner [lsort [dict keys $owners]] {
        set times [dict get $owners $owner]
        set early [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
        set late  [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
        set sum 0.0
        foreach time $times {
            set sum [expr {$sum + ([lindex $time 0] + [lindex $time 1]) / 2.0}]
        }
        set mean [expr {$sum / [llength $times]}]
        dict set extremes $clock_name $owner [list $early $mean $late]
        puts $latency_file [format "%-10s %-12s %8d %10.1f %10.1f %10.1f" $clock_name $owner \
                                [llength $times] $early $mean $late]
    }
    if {[dict exists $owners top] && [dict exists $owners slices]} {
        lassign [dict get $extremes $clock_name top]    top_early   top_mean   top_late
        lassign [dict get $extremes $clock_name slices] slice_early slice_mean slice_late
        figure "$clock_name latency top mean" $top_mean ps
        figure "$clock_name latency slice mean" $slice_mean ps
        figure "$clock_name latency slice minus top mean" [expr {$slice_mean - $top_mean}] ps
        figure "$clock_name spread across boundary" \
            [expr {max($slice_late - $top_early, $top_late - $slice_early)}] ps
    }
}

# A register that the clock reaches with no rising edge has no timed check, so
# it is left out of the figures above, listed, and fails the run.
dict for {clock_name pins} $no_arrival {
    figure "$clock_name registers without rising arrival" [llength $pins]
    fail "$clock_name reaches [llength $pins] registers with no rising arrival ([lindex $pins 0] ...)"
    puts $latency_file "\n$clock_name registers without a rising clock arrival"
    foreach pin $pins {
        puts $latency_file "  $pin"
    }
}
close $latency_file

finish
