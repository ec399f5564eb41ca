# ============================================================================
# clock_gates_anteater_ime.tcl : clock gates cloned per register cluster
# ============================================================================

# The tree builder clusters no sinks on a gated net of under 200 registers, so
# each gate of the current buffer and the refill drove about 140 registers
# over 120 um through four levels with no leaf buffers (make signoff 4).
# Their clock pins reached 159 ps of slew, and the gates sat 140 ps ahead of
# their registers, which left the enables 270 ps short. Each such gate is
# cloned here so that every copy clocks one cluster of registers and is
# placed among them, and the tree then treats each copy like a leaf.

# Splits a list of {iterm x y} along its longer side until every group holds
# at most gate_cluster_size sinks and spans at most gate_cluster_span.
proc cluster_sinks {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count  [llength $points]
    set groups [expr {int(ceil(double($count) / $::gate_cluster_size))}]
    if {$groups <= 1 && max($width, $height) <= $::gate_cluster_span * 1000} {
        return [list $points]
    }
    set groups [expr {max($groups, 2)}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set split  [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    set split  [expr {max(1, min($count - 1, $split))}]
    return [concat \
        [cluster_sinks [lrange $sorted 0 [expr {$split - 1}]]] \
        [cluster_sinks [lrange $sorted $split end]]]
}

set block  [ord::get_db_block]
set clones 0
set gates  0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] <= $gate_cluster_size || [llength $points] >= $gate_clone_limit} {
        continue
    }
    incr gates

    set index 0
    foreach group [cluster_sinks $points] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
            set net   [odb::dbNet_create $block [$output getName]_clone_$index]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "GCLK" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                [$clone findITerm $pin] connect [$iterm getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
}
puts "clock_gates: $gates gates, $clones copies"

global_connect
detailed_placement -max_displacement $legalize_displacement
check_placement
