# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/settings_$::env(LEVEL)_eco.tcl
source flow/platform.tcl

read_db $build_dir/5_route.odb
prepare_design

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
# A SPEF read once, without a corner, left the FF corner with less wire
# capacitance than the file gives (19.1 against 25.2 fF on the slice's worst
# slew net), so FF slews read 34 ps low (runs/extraction_correlation_1.rst).
# It is read for each corner.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

report_worst_slack -max
report_worst_slack -min

# Every instance's master and place are noted first, so that the cells that
# the repair adds, resizes or moves can be counted afterwards.
set block  [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A leaf whose sinks spread far breaks the clock-pin slew limit. The half of
# its sinks farther from the leaf buffer moves to a copy of that buffer, which
# is driven from the same net, so that the insertion delay stays about equal.
proc split_leaf {net} {
    set block  [ord::get_db_block]
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $sinks] < 2} {
        return 0
    }

    set points {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis 1
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
        set axis 2
    }
    set points [lsort -integer -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    set halves [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]]

    set centres {}
    foreach half $halves {
        set x [expr {round([::tcl::mathop::+ {*}[lmap p $half {lindex $p 1}]] / double([llength $half]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap p $half {lindex $p 2}]] / double([llength $half]))}]
        lappend centres [list $x $y]
    }
    set origin [$driver getLocation]
    set distances [lmap centre $centres {
        expr {abs([lindex $centre 0] - [lindex $origin 0]) + abs([lindex $centre 1] - [lindex $origin 1])}
    }]
    set far  [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set near [expr {1 - $far}]

    set name   [$driver getName]_split
    set copy   [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    $copy setLocation {*}[lindex $centres $far]
    $copy setPlacementStatus PLACED
    $driver setLocation {*}[lindex $centres $near]
    foreach point [lindex $halves $far] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
    }
    return [llength [lindex $halves $far]]
}

set split_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_clock_slew} {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {$name ni $split_nets} {
            lappend split_nets $name
        }
    }
}
# The split opens its incremental global route, so that the copies' nets get
# guides. Split before it, the two new leaf nets of run ime_slice eco 5 were
# left open by the detailed route.
global_route -start_incremental
foreach name $split_nets {
    set moved [split_leaf [sta::sta_to_db_net [get_nets $name]]]
    puts "eco: clock leaf $name split, $moved sinks moved"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Delay cells for hold repair only: repair_design used HB1xp67 as a wire
# buffer on the worst routed path, -38.3 ps (run ime_slice eco 3).
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_route -end_incremental

# A detailed route that kept the old wires and rerouted only the changed nets
# stopped with a broken net and a crash (run ime_slice eco 1), so every signal
# wire is routed again from the updated guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $changed cells added, resized or moved, $rerouted nets rerouted"
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc           $build_dir/reports/eco_drc.rpt \
    -droute_end_iter      $route_iterations \
    -drc_report_iter_step 10 \
    -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
write_db $build_dir/5_eco_routed.odb

# ----------------------------------------------------------------------------
# Second round on the routed parasitics
# ----------------------------------------------------------------------------
# The first round read the nets it changed with their old parasitics, and a
# scan input was left 14.5 ps short of hold once routed (run ime_slice
# signoff 2). The routed database is extracted again. Setup is repaired by
# sizing alone, and endpoints within the hold margin get a delay cell at the
# pin where setup allows. A detailed route that kept the other wires broke
# 6,185 nets in a trial, so every wire is routed again.
extract_layout
write_spef $build_dir/5_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_eco.spef
}
report_worst_slack -max
report_worst_slack -min

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
        incr resized
    }
}

# The new nets have no wires yet, which shortens their delay, so a pin that
# one cell does not mend gets another, up to three.
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] > $eco_delay_setup_room} {
            lappend endpoints $pin
        }
    }
    puts "eco: pass $pass, [llength $endpoints] hold endpoints within the margin with setup room"
    foreach pin $endpoints {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
            -location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
            -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
        incr added
    }
}
report_worst_slack -min
puts "eco: $resized cells resized, $added delay cells"

if {$resized > 0 || $added > 0} {
    detailed_placement -max_displacement $legalize_displacement
    check_placement -verbose
    global_route -end_incremental
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    detailed_route \
        -output_drc           $build_dir/reports/eco_second_drc.rpt \
        -droute_end_iter      $route_iterations \
        -drc_report_iter_step 10 \
        -verbose 1
    check_antennas -report_file $build_dir/reports/eco_antennas.rpt
} else {
    global_route -end_incremental
}

# The threshold-voltage swaps of eco_swap.tcl read this database with its
# parasitics, extracted after it is written so that it keeps the router's
# min-area patches.
write_db $build_dir/5_eco_repaired.odb
extract_layout
write_spef $build_dir/5_eco_repaired.spef
