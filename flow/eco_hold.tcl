# ============================================================================
# eco_hold.tcl : slew and hold repair on the routed top, routed in part
# ============================================================================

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
define_process_corner -ext_model_index 0 X
extract_layout
write_spef $build_dir/5_eco_hold.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_eco_hold.spef
}

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

set block  [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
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
# Every endpoint within the hold margin whose setup has room gets a delay cell
# beside its pin. The new nets have no wires yet, which shortens their delay,
# so a pin that one cell does not mend gets another, up to three.
set touched {}
set added   0
for {set pass 0} {$pass < 3} {incr pass} {
    # The endpoints are all named before any other query, which would update
    # the timing under the paths and leave them dangling (a crash).
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    set endpoints {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        if {[get_property $pin slack_max] > $eco_delay_setup_room} {
            lappend endpoints $pin
        }
    }
    puts "eco_hold: pass $pass, [llength $endpoints] endpoints within the margin with setup room"
    foreach pin $endpoints {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
            set bterm    [$block findBTerm [get_full_name $pin]]
            set location [[lindex [$bterm getBPins] 0] getBBox]
            lappend touched [[$bterm getNet] getName]
        } else {
            set location [$iterm getBBox]
            lappend touched [[$iterm getNet] getName]
        }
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
# Placement of the new cells
# ----------------------------------------------------------------------------
# Only new and resized cells may move, and every net on such a cell is routed
# again.
set locked  {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
puts "eco_hold: $added delay cells, $changed cells added or resized in all"
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched, beside a new cell. That net's wires are removed too
# and the route starts again, up to eco_route_attempts times.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $build_dir/reports/eco_hold_drc.rpt \
            -droute_end_iter      $route_iterations \
            -drc_report_iter_step 10 \
            -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= $eco_route_attempts ||
        ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "eco_hold: detailed route stopped: $message"
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    puts "eco_hold: attempt $attempt stopped at $pin_name, wires of [$net getName] removed"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
check_antennas -report_file $build_dir/reports/eco_hold_antennas.rpt

write_db $build_dir/5_eco.odb
