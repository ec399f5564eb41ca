# ============================================================================
# global_route.tcl : global route with repair on routed parasitics
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/platform.tcl

read_db $build_dir/5_cts.odb
prepare_design
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router writes a congestion report only where usage exceeds capacity. Its
# overflow figures are summed, once for each global-route cell.
proc overflow_of {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set text    [read $channel]
    close $channel
    set seen  {}
    set total 0
    foreach {match amount box} [regexp -all -inline {overflow:(\d+)\s*bbox = (\([^\n]*)} $text] {
        if {![dict exists $seen $box]} {
            dict set seen $box 1
            incr total $amount
        }
    }
    return $total
}

file delete -force $build_dir/reports/grt_congestion.rpt
global_route \
    -congestion_iterations  $grt_congestion_iterations \
    -congestion_report_file $build_dir/reports/grt_congestion.rpt \
    -allow_congestion
puts "global_route: overflow [overflow_of $build_dir/reports/grt_congestion.rpt]"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
source_level_step grt
repair_design -slew_margin $grt_slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental

estimate_parasitics -global_routing
# Delay cells for hold repair only (see cts.tcl).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 30
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
file delete -force $build_dir/reports/grt_final.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_final.rpt
source_level_step grt_close
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set overflow [overflow_of $build_dir/reports/grt_final.rpt]
puts "global_route: final overflow $overflow"
write_db $build_dir/5_grt.odb
write_guides $build_dir/5_grt.guide
if {$overflow > $grt_overflow_allowed} {
    error "global_route: $overflow overflow left"
}
