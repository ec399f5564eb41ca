# ============================================================================
# cts_anteater_ime.tcl : top clock steps ahead of timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Far sinks of the leaf buffers
# ----------------------------------------------------------------------------
# The tree builder's clusters keep a few sinks far from their leaf buffer:
# in make signoff 5, clkbuf_leaf_26_u_crossbar.engine_b_clk drove fifteen
# registers within 16 um and lane_word_b[453] 72 um away, whose clock slew
# then read 99.9 ps at TT against sign-off's 60 ps; seven more pins of three
# leaves were over (run anteater_ime signoff 6). A register further than
# leaf_reach from its leaf buffer moves to the nearest leaf of the same tree
# (same root below the gate or port) whose input arrives within
# leaf_arrival_window at SS and that has room under leaf_fanout_limit.
proc leaf_domain {net} {
    # The tree's own buffers are named clkbuf_*; the net above the topmost
    # one is the tree's root.
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc leaf_distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

set block  [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set input  [[$inst findITerm A] getNet]
    dict set leaves [$inst getName] [dict create \
        net      $output \
        domain   [leaf_domain $input] \
        location [$inst getLocation] \
        arrival  [get_property [get_pins [$inst getName]/A] arrival_max_rise] \
        fanout   [llength [leaf_sinks $output]]]
}
set moved 0
set far   0
dict for {name leaf} $leaves {
    foreach iterm [leaf_sinks [dict get $leaf net]] {
        set location [[$iterm getInst] getLocation]
        set reach    [leaf_distance $location [dict get $leaf location]]
        if {$reach <= $leaf_reach} {
            continue
        }
        set best ""
        set best_reach [expr {$reach - $leaf_gain}]
        dict for {other candidate} $leaves {
            if {$other eq $name
                || [dict get $candidate domain] ne [dict get $leaf domain]
                || [dict get $candidate fanout] >= $leaf_fanout_limit
                || abs([dict get $candidate arrival] - [dict get $leaf arrival]) > $leaf_arrival_window} {
                continue
            }
            set candidate_reach [leaf_distance $location [dict get $candidate location]]
            if {$candidate_reach < $best_reach} {
                set best $other
                set best_reach $candidate_reach
            }
        }
        if {$best eq ""} {
            incr far
            continue
        }
        $iterm disconnect
        $iterm connect [dict get $leaves $best net]
        dict set leaves $best fanout [expr {[dict get $leaves $best fanout] + 1}]
        dict set leaves $name fanout [expr {[dict get $leaves $name fanout] - 1}]
        dict set leaf fanout [dict get $leaves $name fanout]
        puts [format "cts: %s from %s (%.1f um) to %s (%.1f um)" \
            [[$iterm getInst] getName] $name $reach $best $best_reach]
        incr moved
    }
}
puts "cts: $moved far sinks moved to a nearer leaf, $far left where they were"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Late clock for engine A's lane registers
# ----------------------------------------------------------------------------
# The far banks' read data reach engine A's lane registers last (u_slice_b0
# to lane_word_a[65], -43.3 ps at sign-off in make signoff 4), while every
# path out of those registers had 248 ps to spare. Their gate's output gets
# delay cells until its registers' mean arrival at SS lies the set amount
# after that of all registers.
proc gate_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
            # The tree's dummy loads drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[gate_registers $output]
            }
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
foreach {gate_name lateness} $late_gates {
    set gate    [$block findInst $gate_name]
    set output  [[$gate findITerm GCLK] getNet]
    set delays  0
    while {1} {
        set pins [gate_registers $output]
        set gap  [expr {[mean_clock_arrival clk SS] + $lateness - [mean_arrival $pins]}]
        puts [format "cts: %d registers of %s, %.1f ps short of their target" [llength $pins] $gate_name $gap]
        if {$gap <= $balance_tolerance} {
            break
        }
        if {$delays >= $balance_limit} {
            error [format "cts: the registers of %s are still %.1f ps early" $gate_name $gap]
        }
        set master [expr {$gap > $balance_step ? $balance_delay_cell : $balance_buffer}]
        set loads  [$output getITerms]
        set delay  [make_buffer $master ${gate_name}_late_$delays [$gate getLocation] $output]
        set net    [[$delay findITerm Y] getNet]
        foreach iterm $loads {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr delays
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Clock network held
# ----------------------------------------------------------------------------
# Repair counts the launch clock into a path, and after the tree of make
# signoff 4 it sped up the register branch (two HB4xp67 to BUFx4 in SLVT)
# to mend clock-gate enables, which left the slices' registers 190 ps behind
# the top's. Every buffer and delay cell that drives a clock net is held. The
# clock gates stay free, since repair buffers their enables.
# global_connect skips a held cell, so the tree's cells are tied to the
# supplies first: in make signoff 5, 1,238 clock cells held before any later
# global_connect reached them had their supply pins on no net (run
# anteater_ime signoff 6).
global_connect
set held 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr held
        }
    }
}
puts "clock network: $held cells held"

# ----------------------------------------------------------------------------
# Hold margin at the slices
# ----------------------------------------------------------------------------
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_clock_uncertainty -hold $slice_hold_uncertainty [get_pins u_slice_*/clk]
estimate_parasitics -placement
