# ============================================================================
# grt_close_anteater_ime.tcl : top repair rounds after the last reroute
# ============================================================================

# The setup repair at global route times its new buffers on estimated wires.
# Once the hold repair's cells are legalized and the touched nets routed
# again, the top read setup -42.4 ps where the repair had ended at +0.01 ps,
# on the paths from rst_n to the slices' reset pins (make signoff 7, first
# global route). Each round repairs slews, setup and then hold on the rerouted
# database, legalizes and routes the touched nets again, until all three are
# met, setup and hold with their margins, or the rounds are spent. The slews
# are repaired here as well, because the timing repair after the stage's own
# electrical repair left 15 pins over the slew margin, place16336/A at 466 ps
# against 320, which sign-off then read at 454 ps (make signoff 8). Sourced
# by flow/global_route.tcl.

# Rounds at most
set grt_close_rounds 3

# Delay cells at the endpoints: the hold repair delays the driver's net, so
# a hold path whose net also feeds a setup-critical load stays open:
# refill_data[106] into u_refill.tail_entry[106] kept -2.8 ps at FF, where a
# buffer on its net took setup to -27.5 ps (make signoff 7). Each round gives
# an endpoint still under the hold margin a delay cell on its own pin where
# its setup has the room, and the next round repairs the setup that the
# reroute costs (the two cells of make signoff 7's database took hold to
# +5.02 ps and setup from +0.14 to -1.40 ps, run anteater_ime grt 14).
set grt_delay_cell       HB1xp67_ASAP7_75t_L
set grt_delay_setup_room 50.0
proc grt_delay_cells {round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $::hold_margin] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    set added 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {[get_property $pin slack_max] < $::grt_delay_setup_room} {
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $::grt_delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name grt_hold_${round}_$added -net_name grt_hold_${round}_${added}_net
        incr added
    }
    puts "grt_close: round $round, [llength $pins] endpoints within the hold margin, $added delay cells at their pins"
}

for {set round 1} {$round <= $grt_close_rounds} {incr round} {
    estimate_parasitics -global_routing
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "grt_close: round %d, setup %.2f ps, hold %.2f ps" $round $setup $hold]
    set slews [sta::max_slew_violation_count]
    puts [format "grt_close: round %d, %d slew violations" $round $slews]
    if {$setup >= $setup_margin && $hold >= $hold_margin && $slews == 0} {
        break
    }
    repair_design -slew_margin $grt_slew_margin -cap_margin 10
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_buffer_percent 30
    grt_delay_cells $round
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
