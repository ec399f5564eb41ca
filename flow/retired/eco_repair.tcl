# ============================================================================
# eco_repair.tcl : slew, hold and setup repair on the routed top (retired)
# ============================================================================
# Not part of the build. This is flow/eco_hold.tcl as of commit d3b70f8, where
# 'make TOP_ECO_ROUTE=1' ran it ahead of flow/eco_route.sh (runs anteater_ime
# eco 6 and eco 7). Its setup repair ahead of the incremental route times
# every net on the global route's estimate, and both runs left setup at
# -23 ps on the refill_valid path. The flow's stage now sets delay cells alone
# (flow/eco_hold.tcl).

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/settings_$::env(LEVEL)_eco.tcl
source flow/platform.tcl

read_db $build_dir/5_eco.odb
prepare_design

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Parasitics of the swapped database
# ----------------------------------------------------------------------------
# The swaps change no wire, so the routed database's own extraction holds. An
# extraction in this session would drop the router's min-area patches from the
# database that it writes: make signoff 5's incremental route then began with
# 3.6 million violations and stopped on a broken net (mb_data[101]).
foreach corner $corners {
    read_spef -corner $corner $build_dir/$eco_source.spef
}

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Each cell's master and the net on each of its pins, to find afterwards
# every cell that a repair changed, resized or rewired.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] $pins]
}
set block  [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
# The setup repair at global route removed buffers that its slew repair had
# set, and the routed wires carry 14 to 72% more capacitance than the
# estimate, so 36 pins of the routed top broke the 320 ps limit at SS (make
# signoff 4). The repair runs again here on the extracted wires.
repair_design -slew_margin $eco_slew_margin -cap_margin 5

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Every path within the hold margin gets a delay cell at the input pin
# nearest its endpoint through which setup has room: at the endpoint itself
# where it can, else further back, where the hold path has left the setup
# path (refill_code[23] had 17.2 ps of setup at SS from refill_data[23] and
# missed hold at FF by 1.85 ps from u_refill.tail_entry[23], run anteater_ime
# signoff 6). The new nets have no wires yet, which shortens their delay, so
# a path that one cell does not mend gets another, up to three.
set touched {}
set added   0
for {set pass 0} {$pass < 3} {incr pass} {
    # The paths' pins are all named before any other query, which would update
    # the timing under the paths and leave them dangling (a crash).
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set names {}
        foreach point [get_property $path points] {
            lappend names [get_full_name [get_property $point pin]]
        }
        lappend paths [lreverse $names]
    }
    set chosen {}
    set unmended 0
    foreach names $paths {
        set found ""
        # The startpoint (a register's clock pin or an input port) is never
        # a candidate, nor is a port or a pin on a clock net.
        set last [expr {min($eco_delay_depth, [llength $names] - 2)}]
        foreach name [lrange $names 0 $last] {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input"} {
                continue
            }
            if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
                continue
            }
            if {[get_property $pin slack_max] > $eco_delay_setup_room} {
                set found $pin
                break
            }
        }
        if {$found eq ""} {
            incr unmended
        } elseif {[lsearch -exact $chosen $found] < 0} {
            lappend chosen $found
        }
    }
    puts "eco_hold: pass $pass, [llength $paths] paths within the margin, [llength $chosen] pins with setup room, $unmended paths without"
    foreach pin $chosen {
        set iterm    [sta::sta_to_db_pin $pin]
        set location [$iterm getBBox]
        lappend touched [[$iterm getNet] getName]
        set x [ord::dbu_to_microns [expr {([$location xMin] + [$location xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$location yMin] + [$location yMax]) / 2}]]
        insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
        lappend touched eco_hold_${added}_net
        incr added
    }
}
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup by sizing and buffering
# ----------------------------------------------------------------------------
# The threshold swaps leave paths whose cells are already in the fastest
# flavour: the crossbar's lane_word_a[571] missed by 4.9 ps at SS behind an
# AO21x1 that drove 17.9 fF at 205 ps of slew (run anteater_ime signoff 6).
# Such cells are sized up, buffered, cloned or have their inputs swapped
# here; every net on a cell whose master or connections changed is routed
# again with the rest. Buffer removal is left out: it would undo the slew
# repair above.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Only new and resized cells may move. Every net on a new, resized or rewired
# cell is routed again, under its old name as well as its new one.
set locked  {}
set changed 0
set rewired 0
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {$old eq $state} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
        foreach {pin net} [lindex $old 1] {
            lappend touched $net
        }
        if {[lindex $old 0] eq [lindex $state 0]} {
            # Same master, other nets: it stays where it is.
            incr rewired
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    } else {
        incr changed
    }
    foreach {pin net} [lindex $state 1] {
        lappend touched $net
    }
}
puts "eco_hold: $added delay cells, $changed cells added or resized, $rewired rewired"
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

foreach name [lsort -unique $touched] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect

# The detailed route runs in sessions of its own (flow/eco_route.sh).
write_db $build_dir/5_eco_hold.odb
