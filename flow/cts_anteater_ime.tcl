# ============================================================================
# cts_anteater_ime.tcl : top clock steps ahead of timing repair
# ============================================================================

# Manhattan distance in um of two points in database units
proc leaf_distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------
# The placer draws each port's buffer to the logic it serves, so the 339
# south-edge ports reached the band through 130 um of the channel between
# the slices on the port's own wire, which no repair buffers: input197/A
# read 391.8 ps and output357/Y 402.3 ps at SS at sign-off (run anteater_ime
# signoff 6). A port buffer further than port_buffer_reach from its pin moves
# to the pin, and the repair at global route then buffers the channel on a
# net that a cell drives. The legalization after the tree's repair places it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved_ports 0
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]
        || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set bterm ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 1} {
            set bterm [lindex [$net getBTerms] 0]
        }
    }
    if {$bterm eq ""} {
        continue
    }
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box  [$inst getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[leaf_distance $here [list $x $y]] <= $port_buffer_reach} {
        continue
    }
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved_ports
}
puts "cts: $moved_ports port buffers moved to their pins"
estimate_parasitics -placement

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
# Scan chains in clock order
# ----------------------------------------------------------------------------
# The chains were stitched by location at placement, across clock gates and
# leaves, and each hop between two leaves of different insertion delay is a
# hold path: of the 3,713 hold buffers after the tree of make signoff 6,
# 2,854 drove a scan input and 426 more stood in chains of them. With the
# tree built, each chain keeps its flops and its length, and is walked again
# leaf by leaf: the leaves of one tree (below one gate or port) first, each
# next leaf the nearest, and within a leaf from flop to nearest flop. Every
# hop stays QN to SI, so the chain's inversions are unchanged. Buffers left
# driving nothing are removed. Tried on make signoff 6's repaired tree: leaf
# changes along the chains fell from 6,826 to 1,891 and the hops grew from
# 32,956 to 38,028 um; 2,908 buffers fell out, and the repair then needed 374
# hold buffers, with setup at +0.13 ps and hold at +5.02 ps.
proc scan_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan input, or the chain's own scan output port, that the net reaches
# through buffers only. A functional output port behind a buffer is passed by.
proc scan_target {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list port $bterm $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $iterm $net]
        }
        if {[scan_buffer $inst]} {
            set found [scan_target [[$inst findITerm Y] getNet] $port]
            if {$found ne ""} {
                # The first pin of the path on this net
                return [list [lindex $found 0] [lindex $found 1] $net $iterm]
            }
        }
    }
    return ""
}

proc scan_remove_dangling {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return 0
        }
    }
    if {[llength [$net getBTerms]] || $driver eq "" || ![scan_buffer $driver]} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + [scan_remove_dangling $input]}]
}

proc scan_leaf {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc scan_hpwl {flops} {
    set total 0.0
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set total [expr {$total + [leaf_distance [[lindex $flops [expr {$k - 1}]] getLocation] \
                                                 [[lindex $flops $k] getLocation]]}]
    }
    return $total
}

proc scan_transitions {flops} {
    set count 0
    for {set k 1} {$k < [llength $flops]} {incr k} {
        if {[scan_leaf [lindex $flops [expr {$k - 1}]]] ne [scan_leaf [lindex $flops $k]]} {
            incr count
        }
    }
    return $count
}

# The leaf's tree: the net above its topmost clkbuf_ buffer
proc scan_tree {flop} {
    return [leaf_domain [[$flop findITerm CLK] getNet]]
}

set removed 0
set before_transitions 0
set after_transitions  0
set before_length 0.0
set after_length  0.0
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    # Only the top's own chains end on its scan_out port; the others enter a
    # slice.
    set flops {}
    set net [$bterm getNet]
    set port "scan_out\[$chain\]"
    set step [scan_target $net $port]
    if {$step eq "" || [lindex $step 0] ne "flop"} {
        continue
    }
    # The first flop keeps the net that drives its scan input now, behind
    # the port's buffer.
    set entry [[lindex $step 1] getNet]
    set exit  ""
    while {1} {
        if {[lindex $step 0] eq "port"} {
            set exit $step
            break
        }
        set flop [[lindex $step 1] getInst]
        if {![regexp {^SDFH} [[$flop getMaster] getName]]} {
            error "scan: chain $chain reaches [$flop getName], not a scan flop"
        }
        lappend flops $flop
        set step [scan_target [[$flop findITerm QN] getNet] $port]
        if {$step eq ""} {
            error "scan: chain $chain ends at [$flop getName] without its port"
        }
    }
    if {[[lindex $exit 1] getName] ne "scan_out\[$chain\]"} {
        error "scan: chain $chain ends at [[lindex $exit 1] getName]"
    }

    # New order: tree by tree, leaf by nearest leaf, flop by nearest flop.
    # The last flop stays last: a chain must not end on a synchronizer's
    # first stage (sign-off's crossing check fails it), and the stitch's last
    # flop passed that check.
    set groups {}
    foreach flop [lrange $flops 0 end-1] {
        dict lappend groups [scan_leaf $flop] $flop
    }
    set order    {}
    set position [[lindex $flops 0] getLocation]
    set tree     [scan_tree [lindex $flops 0]]
    while {[dict size $groups] > 0} {
        set best ""
        set best_cost 0
        dict for {leaf members} $groups {
            set near [lindex [lsort -real -index 0 [lmap member $members {
                list [leaf_distance $position [$member getLocation]] $member}]] 0 0]
            # A leaf of another tree counts as far as the die is wide.
            set cost [expr {$near + ([scan_tree [lindex $members 0]] eq $tree ? 0 : 1e6)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        set tree [scan_tree [lindex $members 0]]
        while {[llength $members] > 0} {
            set next [lindex [lsort -real -index 0 [lmap member $members {
                list [leaf_distance $position [$member getLocation]] $member}]] 0 1]
            lappend order $next
            set position [$next getLocation]
            set members [lsearch -all -inline -not -exact $members $next]
        }
    }
    lappend order [lindex $flops end]

    incr before_transitions [scan_transitions $flops]
    incr after_transitions  [scan_transitions $order]
    set before_length [expr {$before_length + [scan_hpwl $flops]}]
    set after_length  [expr {$after_length + [scan_hpwl $order]}]

    # Rewire: the old scan-input nets are kept to remove their buffers.
    set old_nets {}
    set previous $entry
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set exit_pin [lindex $exit end]
    if {[llength $exit] == 3} {
        # The port sits on the last flop's output net itself.
        set exit_pin [lindex $exit 1]
    }
    lappend old_nets [[$exit_pin getNet] getName]
    $exit_pin disconnect
    $exit_pin connect $previous
    # By name, since removing one buffer can remove the net of the next.
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [scan_remove_dangling $net]
        }
    }
    incr chain_count
}
puts [format "scan: %d chains in clock order, leaf changes %d to %d, hops %.0f to %.0f um, %d buffers removed" \
    $chain_count $before_transitions $after_transitions $before_length $after_length $removed]
if {$chain_count == 0} {
    error "scan: no chain of the top's own found"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Late clock behind chosen gates
# ----------------------------------------------------------------------------
# The far banks' read data reach engine A's lane registers last (u_slice_b0
# to lane_word_a[65], -43.3 ps at sign-off in make signoff 4), while every
# path out of those registers had 248 ps to spare. The copies of the refill
# entries' gates clocked their registers 80 to 87 ps before the mean, which
# left the refill_data port paths short (make signoff 9 and 10). Each gate's
# output gets delay cells until its registers' mean arrival at SS lies the
# set amount after that of all registers.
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
set instance_names [lmap inst [$block getInsts] {$inst getName}]
foreach {gate_pattern lateness} $late_gates {
    set gate_names [lsearch -all -inline -glob $instance_names $gate_pattern]
    if {$gate_names eq ""} {
        error "cts: no clock gate matches $gate_pattern"
    }
    foreach gate_name $gate_names {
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
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The flow leaves scan_en a false path, so the placement's electrical repair
# strung its loads on one chain: each buffer drove about 50 loads and the
# next, 30 of them from the port buffer to u_slice_b2's pin, and flat timing
# in shift at SS found that slice's read-data gate 634.8 ps late (run flat
# timing 3). The repair's buffers on the net are removed here and the loads
# get a tree: they are halved across the longer side of their box until a
# group holds at most scan_tree_fanout, each group gets a buffer at its
# centre, and the buffers are grouped the same way, level by level, until the
# port buffer drives at most scan_tree_fanout. Legalization after the tree's
# repair places them.
set scan_tree_fanout 24
set scan_tree_cells  {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Groups of {name x y} of at most limit members, halved across the longer side
proc scan_tree_groups {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [scan_tree_groups [lrange $sorted $half end] $limit]]
}

# Centre of an instance terminal in um
proc scan_tree_point {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set scan_port [$block findBTerm scan_en]
set port_buffer ""
foreach iterm [[$scan_port getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} {
    error "cts: scan_en has no port buffer"
}
set scan_root ""
foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set scan_root [$iterm getNet]
    }
}
# The loads below the repair's buffers, and those buffers
set scan_loads   {}
set scan_buffers {}
set pending      [list $scan_root]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isBlock]} {
            lappend scan_buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            lappend scan_loads $iterm
        }
    }
}
foreach iterm $scan_loads {
    if {[$iterm getNet] ne $scan_root} {
        $iterm disconnect
        $iterm connect $scan_root
    }
}
foreach inst $scan_buffers {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}
puts "cts: scan_en's [llength $scan_buffers] repair buffers removed, [llength $scan_loads] loads on the port buffer"
estimate_parasitics -placement

# The tree is built in the database: one insert_buffer per group re-estimates
# the port buffer's net of 10,000 loads each time and took over ten minutes.
set level   0
set members [lmap iterm $scan_loads {list $iterm {*}[scan_tree_point $iterm]}]
while {[llength $members] > $scan_tree_fanout} {
    set cell   [lindex $scan_tree_cells [expr {min($level, [llength $scan_tree_cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    set next   {}
    set index  0
    foreach group [scan_tree_groups $members $scan_tree_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        set name scan_tree_${level}_$index
        set inst [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block ${name}_net]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $scan_root
        lappend next [list [$inst findITerm A] $x $y]
        incr index
    }
    puts "cts: scan_en tree level $level, $index $cell"
    set members $next
    incr level
}
estimate_parasitics -placement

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

# ----------------------------------------------------------------------------
# Setup margin at the refill entries
# ----------------------------------------------------------------------------
set refill_pins [get_pins $refill_entry_clock_pins]
if {[llength $refill_pins] != $refill_entry_registers} {
    error "refill entries: [llength $refill_pins] clock pins, expected $refill_entry_registers"
}
set_clock_uncertainty -setup $refill_setup_uncertainty $refill_pins
estimate_parasitics -placement
