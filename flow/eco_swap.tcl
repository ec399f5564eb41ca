# ============================================================================
# eco_swap.tcl : setup repair by threshold-voltage swap on the routed database
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/settings_$::env(LEVEL)_eco.tcl
source flow/platform.tcl

# The top swaps on its routed database, the slice on the database of its
# last repair route (settings_LEVEL_eco.tcl).
read_db $build_dir/$eco_source.odb
prepare_design

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extracted by the run that wrote the database: extracted in this session,
# the database would lose the router's min-area patches (100,072 in run
# anteater_ime route 3, 6 left after its swap).
# A SPEF read once, without a corner, left the FF corner with less wire
# capacitance than the file gives (19.1 against 25.2 fF on the slice's worst
# slew net), so FF slews read 34 ps low (runs/extraction_correlation_1.rst).
# It is read for each corner.
foreach corner $corners {
    read_spef -corner $corner $build_dir/$eco_source.spef
}

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

report_worst_slack -max
report_worst_slack -min
report_tns

# Every instance's master is noted first, so that the swaps can be written out
# at the end.
set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# ----------------------------------------------------------------------------
# Slew and hold by swap
# ----------------------------------------------------------------------------
# These swaps are chosen on the extracted parasitics alone, ahead of the setup
# repair and its incremental route. After them, report_worst_slack in the same
# session read -1013.7 ps on a slice where report_checks, and a new session
# with the same swaps, read -3.2 ps: the figures printed below are a guide, and
# the verdict is sign-off's.
#
# A cell's three flavours differ only in threshold, so the flavour's suffix
# names its siblings.
proc flavour_of {master} {
    regexp {_(L|R|SL)$} [$master getName] -> flavour
    return $flavour
}
proc sibling {master flavour} {
    regsub {_(L|R|SL)$} [$master getName] "_$flavour" name
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        return ""
    }
    return $other
}

# Cells that drive a clock net keep their flavour, since a faster clock branch
# shifts every register behind it against the rest (make signoff 4).
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
}

# Pins that the routed slice left within a few ps of the 320 ps slew limit
# read over it at sign-off (33 at FF in run ime_slice signoff 3). Their
# drivers take the fastest flavour where hold allows.
set slew_swapped {}
set slew_left    {}
foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $eco_slew_target} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                        -filter "direction == output"] {
        set dinst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set dmaster [$dinst getMaster]
        if {[dict exists $slew_swapped [$dinst getName]] || [dict exists $clock_cells [$dinst getName]]} {
            continue
        }
        if {[$dmaster isBlock] || [flavour_of $dmaster] eq "SL" ||
            [string match HB* [$dmaster getName]]} {
            lappend slew_left [$dinst getName]
            continue
        }
        set fast [sibling $dmaster SL]
        if {$fast eq ""} {
            continue
        }
        $dinst swapMaster $fast
        if {[get_property $driver slack_min] < $eco_hold_margin} {
            $dinst swapMaster $dmaster
            lappend slew_left [$dinst getName]
            continue
        }
        dict set slew_swapped [$dinst getName] 1
    }
}
set slew_swaps [dict size $slew_swapped]
set slew_left [lsort -unique $slew_left]
puts "eco_swap: $slew_swaps drivers of slow pins swapped to SLVT,\
      [llength $slew_left] left [lrange $slew_left 0 9]"

# Hold endpoints below the margin: cells on the path take a slower flavour
# where their setup slack leaves room. A pass chooses its cells on one timing
# and then swaps them all, up to three passes.
set hold_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $eco_hold_margin]
    # The paths' pins are all read before any other query, which would
    # update the timing under the paths and leave them dangling.
    set path_pins {}
    foreach path $paths {
        foreach point [get_property $path points] {
            lappend path_pins [get_full_name [get_property $point pin]]
        }
    }
    set chosen {}
    foreach name [lsort -unique $path_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output" ||
            [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[dict exists $chosen [$inst getName]] || [dict exists $clock_cells [$inst getName]] ||
            [$master isBlock] ||
            [regexp {ICG|DHL|DLL} [$master getName]]} {
            continue
        }
        set flavour [flavour_of $master]
        set slower  [expr {$flavour eq "SL" ? "L" : ($flavour eq "L" ? "R" : "")}]
        if {$slower eq ""} {
            continue
        }
        # Every pin of the cell needs the room: a slower register launches
        # later and also needs its data earlier.
        set room 1
        foreach cell_pin [get_pins -of_objects $cell] {
            set slack [get_property $cell_pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $eco_swap_setup_room} {
                set room 0
                break
            }
        }
        if {!$room} {
            continue
        }
        set other [sibling $master $slower]
        if {$other ne ""} {
            dict set chosen [$inst getName] [list $inst $other]
        }
    }
    dict for {name entry} $chosen {
        [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    puts "eco_swap: hold pass $pass, [llength $paths] endpoints within the margin,\
          [dict size $chosen] cells slowed"
    incr hold_swaps [dict size $chosen]
    if {[dict size $chosen] == 0} {
        break
    }
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Threshold-voltage swap
# ----------------------------------------------------------------------------
# The three flavours of a cell share one footprint, so a swap keeps every wire
# and needs no new route. The router's incremental mode must be open while
# cells change, or the swap crashes in its callback.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# The move also trades a hold cell for a buffer of another family on the same
# footprint (HB2xp67 to BUFx2 in the first top run). Hold cells are kept, and
# any other change of family is undone, since its pins need not lie alike.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ HB*"]
foreach name [dict keys $clock_cells] {
    [$block findInst $name] setDoNotTouch 1
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp

set swapped  0
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_swap: $name was added"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    if {[$old getWidth] != [$new getWidth]} {
        error "eco_swap: $name changed from [$old getName] to [$new getName]"
    }
    regsub {_(L|R|SL)$} [$old getName] {} old_cell
    regsub {_(L|R|SL)$} [$new getName] {} new_cell
    if {$old_cell ne $new_cell} {
        $inst swapMaster $old
        incr restored
        continue
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco_swap: cells were removed"
}

puts "eco_swap: $swapped cells swapped, $restored changes of family undone"

report_worst_slack -max
report_worst_slack -min
report_tns

# The repair's incremental route deletes the detailed wires of every net that
# it routes again, which left 147 nets of 49 swapped cells open (run
# anteater_ime eco 2). The swaps are written out instead, and eco_apply.tcl
# makes them on the routed database.
set handle [open $build_dir/reports/eco_swaps.txt w]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne [dict get $masters [$inst getName]]} {
        puts $handle [list [$inst getName] [[$inst getMaster] getName]]
    }
}
close $handle
