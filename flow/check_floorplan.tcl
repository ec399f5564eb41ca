# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# The targets below are the specification's. The flow settings are read from
# the level's settings file, and CHECK_ARGS can replace any of them (name value
# pairs), which is how a wrong setting is shown to fail.
set level $::env(LEVEL)
source flow/settings_$level.tcl
foreach {name value} $::env(CHECK_ARGS) {
    set $name $value
}
set stage 4_place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}

set failures 0
proc verdict {item ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-6s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# True if a reset port drives one of the cell's inputs through repeaters.
proc reset_gate {cell} {
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match "*rst_n" [$bterm getName]]} {
                    return 1
                }
            }
            set source ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set source [$driver getInst]
                }
            }
            if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
    }
    return 0
}

# A chain is followed from its scan input through SI pins and the buffers and
# inverters that repair may put between flops. It returns the flops in order
# and the port or pin where the chain ends.
proc trace_chain {net} {
    set flops {}
    set seen  {}
    while {1} {
        set next ""
        set end  ""
        set frontier [list $net]
        while {[llength $frontier] && $next eq "" && $end eq ""} {
            set current  [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach bterm [$current getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    set end [$bterm getName]
                }
            }
            foreach iterm [$current getITerms] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[regexp {^SDFH} $master] && $pin eq "SI"} {
                    set next $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend frontier [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            return [list $flops $end]
        }
        if {[dict exists $seen [$next getName]]} {
            return [list $flops loop]
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $flops open]
        }
    }
}

if {[catch {
    set corners {SS}
    source flow/platform.tcl
    read_db $build_dir/$stage.odb
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]

    set macros {}
    set cells  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    set top_layer [expr {$level eq "ime_slice" ? "M5" : "M7"}]
    verdict "flow routing layers" \
        [expr {$max_routing_layer eq $top_layer && $min_routing_layer eq "M2"}] \
        "$min_routing_layer-$max_routing_layer, target M2-$top_layer"
    set highest 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
            }
        }
    }
    verdict "signal pin layers" [expr {$highest <= [layer_number $top_layer]}] \
        "highest M$highest, limit $top_layer"
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    set supply_target [expr {$level eq "ime_slice" ? "M5" : "M9"}]
    verdict "supply pin layers" [expr {$supply_layers eq $supply_target}] \
        "[join $supply_layers ,], target $supply_target"

    if {$level eq "ime_slice"} {
        # --------------------------------------------------------------------
        # Slice utilization
        # --------------------------------------------------------------------
        # Cell area grows 8 to 24% from placement to routing, so the placed
        # slice lies between 54 / 1.24 and 54%. The routed slice must be within
        # one point below and half a point above 54%. Fill and decap cells do not
        # count.
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
                continue
            }
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set utilization [expr {100.0 * $used / $core_area}]
        set upper       [expr {100.0 * $target_utilization}]
        set lower       [expr {$upper / 1.24}]
        if {$stage eq "6_final"} {
            set lower [expr {$upper - 1.0}]
        }
        verdict "utilization" [expr {$utilization >= $lower && $utilization <= $upper + 0.5}] \
            [format "%.1f%%, target %.1f to %.1f%%" $utilization $lower $upper]
        verdict "utilization setting" [expr {abs($target_utilization - 0.54) < 1e-6}] \
            "$target_utilization, target 0.54"

        # --------------------------------------------------------------------
        # SRAM column
        # --------------------------------------------------------------------
        set column_right 0
        set spans {}
        foreach ram $macros {
            set box [$ram getBBox]
            set ok [expr {[$ram getOrient] eq "MY" && [$box xMin] == [$core xMin]
                          && [$box getDY] > [$box getDX]}]
            set pins_east 1
            foreach iterm [$ram getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin_box [$iterm getBBox]
                if {[$pin_box xMax] != [$box xMax]} {
                    set pins_east 0
                }
            }
            verdict "SRAM [[$ram getMaster] getName]" [expr {$ok && $pins_east}] \
                "[$ram getOrient] at x [microns [$box xMin]], pins facing east $pins_east"
            set column_right [expr {max($column_right, [$box xMax])}]
            lappend spans [list [$box yMin] [$box yMax]]
        }
        set spans [lsort -index 0 -integer $spans]
        set stacked [expr {[llength $macros] == 2}]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            if {[lindex $spans $i 0] < [lindex $spans [expr {$i - 1}] 1]} {
                set stacked 0
            }
        }
        verdict "SRAMs stacked on west edge" $stacked "[llength $macros] macros"

        # --------------------------------------------------------------------
        # Keep-outs
        # --------------------------------------------------------------------
        set halo     [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
        set intruders 0
        foreach cell $cells {
            set box [$cell getBBox]
            foreach ram $macros {
                set ram_box [$ram getBBox]
                if {[$box xMax] > [$ram_box xMin] - $halo && [$box xMin] < [$ram_box xMax] + $halo &&
                    [$box yMax] > [$ram_box yMin] - $halo && [$box yMin] < [$ram_box yMax] + $halo} {
                    incr intruders
                }
            }
        }
        verdict "SRAM keep-out" [expr {$intruders == 0}] \
            "$intruders cells within $macro_halo um of an SRAM"

        # --------------------------------------------------------------------
        # Pins
        # --------------------------------------------------------------------
        set misplaced {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                if {[$box yMax] != [$die yMax] || [$box xMin] < $column_right} {
                    lappend misplaced [$bterm getName]
                }
            }
        }
        verdict "pins on band edge" [expr {[llength $misplaced] == 0}] \
            "[llength $misplaced] off the north edge east of the SRAMs [lrange $misplaced 0 4]"
    } else {
        # --------------------------------------------------------------------
        # Outline
        # --------------------------------------------------------------------
        set ratio [expr {double([$die dx]) / [$die dy]}]
        verdict "outline 4:3" [expr {abs($ratio - 4.0 / 3.0) < 1e-3}] [format "%.4f" $ratio]

        # --------------------------------------------------------------------
        # Slices
        # --------------------------------------------------------------------
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set rows   {north {} south {}}
        foreach slice $macros {
            if {![regexp {u_slice_([ab])([0-3])$} [$slice getName] -> engine index]} {
                verdict "slice name" 0 [$slice getName]
                continue
            }
            set box    [$slice getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set north  [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
            set west   [expr {$centre < $middle}]
            set expect [expr {$engine eq "a" ? ($north ? "MX" : "R0") : ($north ? "R180" : "MY")}]
            verdict "slice [$slice getName]" \
                [expr {$west == ($engine eq "a") && $north == ($index < 2) && [$slice getOrient] eq $expect}] \
                "[$slice getOrient] [expr {$north ? "north" : "south"}] [expr {$west ? "west" : "east"}]"
            dict lappend rows [expr {$north ? "north" : "south"}] [list [$box xMin] [$box xMax]]
        }
        dict for {row spans} $rows {
            set spans [lsort -index 0 -integer $spans]
            set widest 0.0
            for {set i 1} {$i < [llength $spans]} {incr i} {
                set gap [microns [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
                set widest [expr {max($widest, $gap)}]
            }
            verdict "$row row channels" [expr {$widest <= $max_channel + 1e-6}] \
                [format "widest %.2f um, limit %.1f" $widest $max_channel]
        }

        # --------------------------------------------------------------------
        # Keep-outs
        # --------------------------------------------------------------------
        # Outside the band only taps, fill, repeaters, tie cells and the reset
        # gates of the ports may stand. A reset gate has an input that a reset
        # port drives through repeaters alone.
        set band_low  [expr {[$core yMin] + [[[lindex $macros 0] getMaster] getHeight]}]
        set band_high [expr {[$core yMax] - [[[lindex $macros 0] getMaster] getHeight]}]
        set outside {}
        set gates   0
        foreach cell $cells {
            set box [$cell getBBox]
            if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
                continue
            }
            if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|BUF|INV|HB)} [[$cell getMaster] getName]]} {
                continue
            }
            if {[reset_gate $cell]} {
                incr gates
            } else {
                lappend outside [$cell getName]
            }
        }
        verdict "logic inside the band" [expr {[llength $outside] == 0}] \
            "[llength $outside] logic cells outside it [lrange $outside 0 4], $gates reset gates at the pins"

        # --------------------------------------------------------------------
        # Pins
        # --------------------------------------------------------------------
        set order {}
        set handle [open $south_pin_file]
        foreach line [split [read $handle] "\n"] {
            set line [string trim $line]
            if {$line ne "" && ![string match "#*" $line]} {
                lappend order $line
            }
        }
        close $handle
        set south {}
        set wrong {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set on_south [expr {[$box yMin] == [$die yMin]}]
            set on_west  [expr {[$box xMin] == [$die xMin]}]
            if {[regexp {^(refill_|mb_|res_)} $name] && !$on_south} {
                lappend wrong $name
            }
            if {[regexp {^(s_axi_|safety_|scan_)} $name] && !$on_west} {
                lappend wrong $name
            }
            if {$on_south} {
                # Pins on different layers differ in width, so the order is
                # that of their centres (twice the centre, in database units).
                lappend south [list [expr {[$box xMin] + [$box xMax]}] $name]
            }
        }
        verdict "pin sides" [expr {[llength $wrong] == 0}] \
            "[llength $wrong] on the wrong edge [lrange $wrong 0 4]"
        set placed_order {}
        set shared {}
        set previous {}
        foreach entry [lsort -index 0 -integer $south] {
            if {$previous ne "" && [lindex $entry 0] == [lindex $previous 0]} {
                lappend shared "[lindex $previous 1]/[lindex $entry 1]"
            }
            lappend placed_order [lindex $entry 1]
            set previous $entry
        }
        verdict "south pin order" [expr {$placed_order eq $order && [llength $shared] == 0}] \
            "[llength $placed_order] pins against [llength $order] in $south_pin_file,\
             [llength $shared] pairs sharing a centre [lrange $shared 0 2]"
    }

    # ------------------------------------------------------------------------
    # Threshold voltage mix
    # ------------------------------------------------------------------------
    set slvt 0
    foreach cell $cells {
        if {[regexp {_ASAP7_75t_SL$} [[$cell getMaster] getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / [llength $cells]}]
    verdict "SLVT share" [expr {$share <= 0.32}] \
        [format "%.1f%% of cells, limit 32%%" [expr {100 * $share}]]

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    set plain 0
    set scan_flops {}
    set scan_enable [[$block findBTerm scan_en] getNet]
    set loose_enable 0
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        if {[regexp {^DFF} $master]} {
            incr plain
        }
        if {[regexp {^SDFH} $master]} {
            dict set scan_flops [$cell getName] 0
            set enable [[$cell findITerm SE] getNet]
            if {$enable eq "NULL"} {
                incr loose_enable
            }
        }
    }
    verdict "scan flops" [expr {$plain == 0 && [dict size $scan_flops] > 0}] \
        "[dict size $scan_flops] SDFH, $plain without scan"
    verdict "scan enable" [expr {$loose_enable == 0}] "$loose_enable SE pins open"

    set longest 0
    set broken  {}
    for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
        lassign [trace_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] flops end
        set longest [expr {max($longest, [llength $flops])}]
        if {$end ne "scan_out\[$chain\]" || [llength $flops] == 0} {
            lappend broken "$chain:$end"
        }
        foreach flop $flops {
            dict incr scan_flops [$flop getName]
        }
    }
    # Every load of a scan input, behind buffers and inverters, is an SI pin
    # or a block's scan input. The functional mode's false paths on the scan
    # ports rest on this.
    set stray {}
    foreach bterm [$block getBTerms] {
        if {![string match "scan_in*" [$bterm getName]]} {
            continue
        }
        set frontier [list [$bterm getNet]]
        while {[llength $frontier]} {
            set current  [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    lappend frontier [[$inst findITerm Y] getNet]
                } elseif {!([regexp {^SDFH} [$master getName]] && $pin eq "SI")
                          && !([$master isBlock] && [string match "scan_in*" $pin])} {
                    lappend stray "[$inst getName]/$pin"
                }
            }
        }
    }
    verdict "scan inputs reach only SI" [expr {[llength $stray] == 0}] \
        "[llength $stray] other loads [lrange $stray 0 4]"

    set unchained 0
    set doubled   0
    dict for {name count} $scan_flops {
        if {$count == 0} { incr unchained }
        if {$count > 1}  { incr doubled }
    }
    verdict "scan chains" [expr {[llength $broken] == 0}] \
        "$scan_chains chains from $scan_first_chain, broken: [join $broken { }]"
    verdict "every flop in one chain" [expr {$unchained == 0 && $doubled == 0}] \
        "$unchained unchained, $doubled in two chains"
    verdict "chain length" [expr {$longest <= $max_chain_length}] \
        "longest $longest, limit $max_chain_length"
} message]} {
    verdict "check ran" 0 $message
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
