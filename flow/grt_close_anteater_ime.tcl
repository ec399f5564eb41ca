# ============================================================================
# grt_close_anteater_ime.tcl : top repair rounds after the last reroute
# ============================================================================

# The setup repair at global route times its new buffers on estimated wires.
# Once the hold repair's cells are legalized and the touched nets routed
# again, the top read setup -42.4 ps where the repair had ended at +0.01 ps,
# on the paths from rst_n to the slices' reset pins (make signoff 7, first
# global route). Each round repairs setup and then hold on the rerouted
# database, legalizes and routes the touched nets again, until both are met
# or the rounds are spent. Sourced by flow/global_route.tcl.

# Rounds at most
set grt_close_rounds 3

for {set round 1} {$round <= $grt_close_rounds} {incr round} {
    estimate_parasitics -global_routing
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "grt_close: round %d, setup %.2f ps, hold %.2f ps" $round $setup $hold]
    if {$setup >= 0.0 && $hold >= 0.0} {
        break
    }
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_buffer_percent 30
    set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
    global_route -start_incremental
    detailed_placement -max_displacement $legalize_displacement
    global_route -end_incremental -congestion_report_file $build_dir/reports/grt_final.rpt
}
estimate_parasitics -global_routing
puts [format "grt_close: after %d rounds, setup %.2f ps, hold %.2f ps" \
    [expr {min($round, $grt_close_rounds)}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
