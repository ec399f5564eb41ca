# ============================================================================
# eco_hold.tcl : delay cells on hold paths and repeaters on long setup wires
# ============================================================================
# Routing cost the top up to 13.6 ps of hold against global route, more than
# the 10 ps margin that the tree and global-route repairs keep, and threshold
# swaps alone left two endpoints at -3.5 ps at FF and one at -1.6 ps at SS
# (make signoff 12). Every path within the margin gets a delay cell here, on
# the swapped database, and flow/eco_route.sh routes the new and split nets.
# No other repair runs: a setup repair ahead of the incremental route times
# every net on the global route's estimate (flow/retired/eco_repair.tcl).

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
set touched {}

# ----------------------------------------------------------------------------
# Repeaters on long wires of setup paths
# ----------------------------------------------------------------------------
# The routed wire from the spine into the band on refill_valid's path runs
# about 144 um, mostly on M2 to M4, behind a BUFx12f, and left
# refill_ready_register 9.3 ps short at SS (run anteater_ime signoff 12).
# The repairs ahead of the route time such a wire on an estimate and leave
# it. Here, on the extracted wires, each wire on a path within the setup
# margin that costs more than eco_wire_delay_limit between its driver and
# its only load gets a repeater halfway between the two, which legalization
# moves to the nearest free site. A net with more loads keeps its wires: a
# repeater on one of them left the driver its other wire and added a stage,
# and took refill_data[34] from +2.4 to -12.3 ps (run anteater_ime eco 9).
# The pins are all named before any other query (see the delay cells below).
set long_wires {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set driver ""
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set name    [get_full_name $pin]
        set arrival [get_property $point arrival]
        set is_port [expr {[get_ports -quiet $name] ne "" && [get_pins -quiet $name] eq ""}]
        if {!$is_port && [get_property $pin direction] eq "input" && $driver ne ""} {
            lassign $driver driver_name driver_arrival
            set delay [expr {$arrival - $driver_arrival}]
            set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
                                    -filter "direction == input"]]
            if {$delay > $eco_wire_delay_limit && $loads == 1} {
                lappend long_wires [list $driver_name $name $delay]
            }
            set driver ""
        } elseif {$is_port || [get_property $pin direction] eq "output"} {
            set driver [list $name $arrival]
        }
    }
}
set long_wires [lsort -unique -index 1 $long_wires]
set repeaters 0
foreach wire $long_wires {
    lassign $wire driver_name load_name delay
    set load [get_pins $load_name]
    set load_box [[sta::sta_to_db_pin $load] getBBox]
    set driver_pin [get_pins -quiet $driver_name]
    if {$driver_pin eq ""} {
        # A port drives it: its pin shape is the start of the wire.
        set driver_box [[lindex [[[ord::get_db_block] findBTerm $driver_name] getBPins] 0] getBBox]
    } else {
        set driver_box [[sta::sta_to_db_pin $driver_pin] getBBox]
    }
    set x [ord::dbu_to_microns [expr {([$load_box xMin] + [$load_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4}]]
    set y [ord::dbu_to_microns [expr {([$load_box yMin] + [$load_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4}]]
    puts [format "eco_hold: %.1f ps of wire from %s to %s, repeater at %.2f %.2f" $delay $driver_name $load_name $x $y]
    lappend touched [[[sta::sta_to_db_pin $load] getNet] getName]
    insert_buffer -buffer_cell $eco_repeater_cell -load_pins $load -location [list $x $y] \
        -buffer_name eco_wire_$repeaters -net_name eco_wire_${repeaters}_net
    lappend touched eco_wire_${repeaters}_net
    incr repeaters
}
puts "eco_hold: $repeaters repeaters on long wires of setup paths"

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
set added   0
for {set pass 0} {$pass < 3} {incr pass} {
    # The paths' pins are all named before any other query, which would update
    # the timing under the paths and leave them dangling (a crash).
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $eco_delay_margin] {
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

report_worst_slack -max

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Only the new cells may move. Every net on a new or rewired cell is routed
# again, under its old name as well as its new one.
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
