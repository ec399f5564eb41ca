# ============================================================================
# report_final.tcl : timing, area, DRC and picture after routing
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/platform.tcl

read_db $build_dir/6_final.odb
prepare_design
# The one extraction serves both corners, read for each as sign-off does.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

set report_dir $build_dir/reports
set block      [ord::get_db_block]
set summary    [open $report_dir/final_summary.txt w]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner SS -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_ss.rpt
report_checks -path_delay min -corner FF -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_ff.rpt
report_checks -path_delay min -corner SS -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/final_electrical.rpt
report_clock_skew > $report_dir/final_clock_skew.rpt

foreach corner {SS FF} {
    puts $summary [format "%-28s %10.1f ps" "setup WNS $corner" [worst_slack -corner $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "setup TNS $corner" [total_negative_slack -corner $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "hold WNS $corner" [worst_slack -corner $corner -min]]
    puts $summary [format "%-28s %10.1f ps" "hold TNS $corner" [total_negative_slack -corner $corner -min]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {SS FF} {
        puts $summary [format "%-28s %10.1f ps" "mean latency $name $corner" \
            [mean_clock_arrival $name $corner]]
    }
}
# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Registers' clock arrivals as the port budgets measure them (midway between
# early and late), the spread at the registers that meet a port, and the
# arrival at every hardened block's clock pin.
set port_pins {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend port_pins [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [get_full_name [get_property $path startpoint]]
}
set port_registers {}
foreach name $port_pins {
    regsub {/[^/]+$} $name {} inst
    dict set port_registers $inst 1
}
set latency [open $report_dir/final_clock_arrival.txt w]
puts $latency [format "%-10s %-6s %-14s %6s %8s %8s %8s" clock corner group count mean min max]
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {SS FF} {
        set all {}
        set ports {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                continue
            }
            set time [sta::time_sta_ui [dict get $corners $corner]]
            lappend all $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend ports $time
            }
        }
        foreach {group times} [list registers $all "port registers" $ports] {
            if {[llength $times] == 0} {
                continue
            }
            puts $latency [format "%-10s %-6s %-14s %6d %8.1f %8.1f %8.1f" $name $corner $group \
                [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL" ||
                [string match fakeram* [[$inst getMaster] getName]]} {
                continue
            }
            set vertex  [lindex [[get_pins [$inst getName]/clk] vertices] 0]
            set arrival [::clock_arrival::at_vertex $vertex rise 1]
            if {[dict exists $arrival $name $corner]} {
                puts $latency [format "%-10s %-6s %-14s %6d %8.1f" $name $corner [$inst getName] 1 \
                    [sta::time_sta_ui [dict get $arrival $name $corner]]]
            }
        }
    }
}
close $latency

set electrical 0
set channel [open $report_dir/final_electrical.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
        incr electrical
    }
}
close $channel
puts $summary [format "%-28s %10d" "slew, cap, fanout misses" $electrical]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Fill and decap cells are left out of the utilization.
set counts   {}
set all_area 0.0
set dbu      [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        dict incr counts filler
        continue
    }
    set all_area [expr {$all_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    dict incr counts cell
    foreach {key pattern} {slvt {_ASAP7_75t_SL$} scan_flop {^SDFH} clock_gate {^ICG} tap {^TAPCELL}} {
        if {[regexp $pattern $name]} {
            dict incr counts $key
        }
    }
}
foreach key {cell tap scan_flop clock_gate slvt macro filler} {
    if {![dict exists $counts $key]} {
        dict set counts $key 0
    }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "%-28s %10d" "cells (taps included)" [dict get $counts cell]]
puts $summary [format "%-28s %10d" "taps" [dict get $counts tap]]
puts $summary [format "%-28s %10d" "scan flops" [dict get $counts scan_flop]]
puts $summary [format "%-28s %10d" "clock gates" [dict get $counts clock_gate]]
puts $summary [format "%-28s %10d" "macros" [dict get $counts macro]]
puts $summary [format "%-28s %10d" "fill and decap cells" [dict get $counts filler]]
puts $summary [format "%-28s %10.1f %%" "SLVT share" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]]
puts $summary [format "%-28s %10.1f um2" "core area" $core_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $all_area / $core_area}]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
}
puts $summary [format "%-28s %10d" "router DRC violations" $violations]
close $summary

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed view without the grid and the fill. The area is given, because the
# offscreen view has no size of its own to fit.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
set die [$block getDieArea]
save_image -width 1000 \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    [file normalize $build_dir/$design.routed.png]
exit
