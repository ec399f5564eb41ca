# ============================================================================
# scan_stitch.tcl : stitch scan flops into chains by location
# ============================================================================

# Flops are grouped by the clock port that reaches them, walked in horizontal
# bands that alternate direction, and cut into chains of equal length. Chains
# never mix clocks, so they need no lockup latch.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($scan_row_band * $dbu)}]

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
            break
        }
        set net [[$gate findITerm CLK] getNet]
    }
    error "scan_stitch: no clock port reaches [[$iterm getInst] getName]"
}

# A tie cell, or a buffer behind one, left driving nothing is removed.
proc remove_dangling {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]] || $driver eq ""
        || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}

proc band_order {a b} {
    foreach {a_band a_x} [lindex $a 0] break
    foreach {b_band b_x} [lindex $b 0] break
    if {$a_band != $b_band} {
        return [expr {$a_band - $b_band}]
    }
    if {$a_band % 2} {
        return [expr {$b_x - $a_x}]
    }
    return [expr {$a_x - $b_x}]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {$y / $band}] $x]
    dict lappend domains [clock_port [$inst findITerm CLK]] [list $key $inst]
}
set flop_count 0
dict for {clock flops} $domains {
    incr flop_count [llength $flops]
}

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------
# Each clock gets chains in proportion to its flops, at least one.
set clocks [lsort [dict keys $domains]]
set shares {}
set given 0
foreach clock $clocks {
    set share [expr {max(1, int(double($scan_chains) * [llength [dict get $domains $clock]] / $flop_count))}]
    dict set shares $clock $share
    incr given $share
}
while {$given < $scan_chains} {
    set widest [lindex $clocks 0]
    foreach clock $clocks {
        if {[llength [dict get $domains $clock]] / [dict get $shares $clock] >
            [llength [dict get $domains $widest]] / [dict get $shares $widest]} {
            set widest $clock
        }
    }
    dict incr shares $widest
    incr given
}
if {$given != $scan_chains} {
    error "scan_stitch: $given chains for $scan_chains scan ports"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set chain      $scan_first_chain
set chain_file [open $build_dir/reports/scan_chains.txt w]

foreach clock $clocks {
    set ordered [lsort -command band_order [dict get $domains $clock]]
    set parts   [dict get $shares $clock]
    set length  [expr {int(ceil(double([llength $ordered]) / $parts))}]

    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        # An overlong chain is stitched all the same, and the floorplan check
        # reports it against the limit.
        if {[llength $members] > $max_chain_length} {
            puts "scan_stitch: chain $chain has [llength $members] flops, over $max_chain_length"
        }

        set scan_input [$block findBTerm "scan_in\[$chain\]"]
        set previous   [$scan_input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $scan_input connect $previous
        }
        foreach member $members {
            set flop [lindex $member 1]
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
                [$flop findITerm QN] connect $previous
            }
        }

        # The RTL ties each scan output low. The port moves to the last flop's
        # output, and the port buffer is added with the others.
        set port     [$block findBTerm "scan_out\[$chain\]"]
        set tied_net [$port getNet]
        $port disconnect
        $port connect $previous
        remove_dangling $tied_net

        puts $chain_file [format "chain %2d  clock %-8s  flops %5d" $chain $clock [llength $members]]
        incr chain
    }
}
close $chain_file
puts "scan_stitch: $flop_count flops in [expr {$chain - $scan_first_chain}] chains"
