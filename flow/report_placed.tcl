# ============================================================================
# report_placed.tcl : timing, congestion, area and picture after placement
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/platform.tcl

read_db $build_dir/4_place.odb
prepare_design
read_sdc $sdc_func
estimate_parasitics -placement

set report_dir $build_dir/reports
set block      [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner SS -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup_ss.rpt
report_checks -path_delay min -corner FF -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $report_dir/placed_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/placed_electrical.rpt
check_setup -verbose > $report_dir/placed_check_setup.rpt

set summary [open $report_dir/placed_summary.txt w]
foreach corner {SS FF} {
    puts $summary [format "%-28s %10.1f ps" "setup WNS $corner" [worst_slack -corner $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "setup TNS $corner" [total_negative_slack -corner $corner -max]]
}

# Port paths alone, both ways, because the slice budgets rest on them.
foreach {label from to} [list \
    inputs  [all_inputs -no_clocks] [all_registers -data_pins] \
    outputs [all_registers -clock_pins] [all_outputs]] {
    set worst [lindex [find_timing_paths -from $from -to $to -path_delay max -corner SS] 0]
    if {$worst ne ""} {
        puts $summary [format "%-28s %10.1f ps" "setup WNS $label SS" [get_property $worst slack]]
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set counts   {}
set std_area 0.0
set all_area 0.0
set dbu      [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    set std_area [expr {$std_area + $area}]
    dict incr counts cell
    if {[regexp {_ASAP7_75t_SL$} $name]} {
        dict incr counts slvt
    }
    if {[regexp {^SDFH} $name]} {
        dict incr counts scan_flop
    }
    if {[regexp {^ICG} $name]} {
        dict incr counts clock_gate
    }
    if {[regexp {^TAPCELL} $name]} {
        dict incr counts tap
    }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach key {cell tap scan_flop clock_gate slvt macro} {
    if {![dict exists $counts $key]} {
        dict set counts $key 0
    }
}
puts $summary [format "%-28s %10d" "cells (taps included)" [dict get $counts cell]]
puts $summary [format "%-28s %10d" "taps" [dict get $counts tap]]
puts $summary [format "%-28s %10d" "scan flops" [dict get $counts scan_flop]]
puts $summary [format "%-28s %10d" "clock gates" [dict get $counts clock_gate]]
puts $summary [format "%-28s %10d" "macros" [dict get $counts macro]]
puts $summary [format "%-28s %10.1f %%" "SLVT share" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]]
puts $summary [format "%-28s %10.1f um2" "standard cell area" $std_area]
puts $summary [format "%-28s %10.1f um2" "core area" $core_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $all_area / $core_area}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A global route in this session only, to read the overflow at placement.
set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
close $summary
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/placed_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The placement view, without the grid. The area is given, because the offscreen
# view has no size of its own to fit.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
set die [$block getDieArea]
save_image -width 1000 \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    [file normalize $build_dir/$design.placed.png]
exit
