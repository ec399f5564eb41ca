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

# ----------------------------------------------------------------------------
# Clock nets on the default rule
# ----------------------------------------------------------------------------
# The tree builder gives the nets at the root of each tree a rule of double
# spacing of its own accord (442 nets on 214 rules CTS_NDR_*, make signoff
# 7), which the flow never asked for. On make signoff 7's global route the
# detailed route's first pass took 4 h 16 min of processor time and left
# 33,961 violations with the nets on the default rule, against 8 h 10 min
# and 39,765 with the tree builder's rule (run anteater_ime route 7). The nets
# keep their global-route guides.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt_close: $ndr_nets clock nets set to the default rule"
