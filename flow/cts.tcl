# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/platform.tcl

read_db $build_dir/4_place.odb
prepare_design
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives SRAMs a macro tree of their own, clocked well ahead of
# the registers. Their clock pins leave the net here and join a register leaf
# after the tree is built.
set detached {}
set hardened {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[string match fakeram* [$master getName]]} {
        lappend detached [list $iterm [$iterm getNet]]
    } else {
        lappend hardened [list $iterm [$iterm getNet]]
    }
    $iterm disconnect
}
puts "cts: [llength $detached] SRAM and [llength $hardened] block clock pins detached"

source_level_step clock_gates

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list             $cts_buffers \
    -root_buf             $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a copy of the ungated leaf buffer nearest to its clock pin,
# driven from that buffer's input and placed at the pin, so that it is clocked
# like a leaf of registers. A leaf is ungated when only tree buffers lie between
# it and the clock port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ungated_leaf {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated_leaf $net]} {
        dict set leaves [$net getName] $driver
    }
}
puts "cts: [dict size $leaves] ungated register leaves"

set index 0
foreach entry $detached {
    set iterm    [lindex $entry 0]
    set box      [$iterm getBBox]
    set x        [expr {([$box xMin] + [$box xMax]) / 2}]
    set y        [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest  ""
    set distance inf
    dict for {name driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$d < $distance} {
            set nearest  $driver
            set distance $d
        }
    }
    if {$nearest eq ""} {
        error "cts: no ungated register leaf for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by a copy of %s, %.1f um away" \
        [[$iterm getInst] getName] [$nearest getName] [expr {$distance / 1000.0}]]
    incr index
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
# The SDC can set each port's reference pin only once, so related trees are
# balanced before it is read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hardened blocks on a tree of their own
# ----------------------------------------------------------------------------
# A block's registers lie behind its own tree, whose insertion delay its
# Liberty view gives. The blocks of each clock get a tree of their own, and
# delay cells ahead of it until their registers' mean arrival meets the
# registers' mean here at the slow corner.
proc block_insertion {master} {
    set channel [open [block_view $master ${master}_ss.lib]]
    set text    [read $channel]
    close $channel
    if {![regexp {pin\("clk"\)(.*?)(pin\(|$)} $text -> clock]} {
        error "cts: no clock pin in the view of $master"
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] \
            {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $clock -> value]} {
            error "cts: no $type in the view of $master"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# A net and a cell of one name are legal in the database but not in the
# written Verilog, so the net takes a suffix.
proc make_buffer {master name location input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The tree is drawn here: a root buffer at the centre of the blocks' clock
# pins, fed from the port by repeaters, one buffer at the centre of each half's
# pins, and one at each pin.
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set groups {}
foreach entry $hardened {
    lassign $entry iterm root
    dict lappend groups [$root getName] $iterm
}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
dict for {root_name iterms} $groups {
    set root  [$block findNet $root_name]
    set port  [[lindex [$root getBTerms] 0] getName]
    set pin   [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    set core  [$block getCoreArea]
    set start [list [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}] \
                    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]]
    set finish [centre $iterms]

    # Trunk from the port to the root buffer
    set span   [expr {abs([lindex $finish 0] - [lindex $start 0]) + abs([lindex $finish 1] - [lindex $start 1])}]
    set steps  [expr {int(ceil($span / ($block_tree_repeat * 1000.0)))}]
    set net    $root
    set first  ""
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set location [list \
            [expr {round([lindex $start 0] + $fraction * ([lindex $finish 0] - [lindex $start 0]))}] \
            [expr {round([lindex $start 1] + $fraction * ([lindex $finish 1] - [lindex $start 1]))}]]
        set buffer [make_buffer $block_tree_buffer ${port}_blocks_trunk_$step $location $net]
        if {$first eq ""} {
            set first $buffer
        }
        set net [[$buffer findITerm Y] getNet]
    }

    # Halves and pins
    set halves {}
    foreach iterm $iterms {
        lassign [centre [list $iterm]] x y
        dict lappend halves [expr {$x < $die_centre ? "west" : "east"}] $iterm
    }
    dict for {half members} $halves {
        set middle [make_buffer $block_tree_buffer ${port}_blocks_$half [centre $members] $net]
        foreach iterm $members {
            set leaf [make_buffer $block_tree_buffer ${port}_[[$iterm getInst] getName] \
                [centre [list $iterm]] [[$middle findITerm Y] getNet]]
            $iterm connect [[$leaf findITerm Y] getNet]
        }
    }
    estimate_parasitics -placement

    # Delay cells between the port and the trunk
    set insertion [block_insertion [[[[lindex $iterms 0] getInst] getMaster] getName]]
    set delays    0
    while {1} {
        set arrivals {}
        foreach iterm $iterms {
            lappend arrivals [get_property \
                [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set gap  [expr {[mean_clock_arrival $port SS] - $insertion - $mean}]
        puts [format "cts: blocks on %s, pins %.1f to %.1f ps, registers %.1f ps before the mean" \
            $port [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $gap]
        if {abs($gap) <= $balance_tolerance} {
            break
        }
        if {$delays >= $balance_limit} {
            error [format "cts: the blocks on %s are still %.1f ps from the mean" $port $gap]
        }
        set master [expr {abs($gap) > $balance_step ? $balance_delay_cell : $balance_buffer}]
        if {$gap > 0} {
            set input [[$first findITerm A] getNet]
            [$first findITerm A] disconnect
            set delay [make_buffer $master ${port}_blocks_delay_$delays $start $input]
            [$first findITerm A] connect [[$delay findITerm Y] getNet]
            set first $delay
        } else {
            # Blocks that are late hold back the register tree instead.
            set loads {}
            foreach iterm [$root getITerms] {
                if {[$iterm getInst] ne $first} {
                    lappend loads $iterm
                }
            }
            set delay [make_buffer $master ${port}_registers_delay_$delays $start $root]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect [[$delay findITerm Y] getNet]
            }
        }
        incr delays
        estimate_parasitics -placement
    }
    puts "cts: $delays delay cells to balance the blocks on $port"
}

source flow/clock_balance.tcl

read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

source_level_step cts

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The delay cells serve hold repair only. Left free for setup repair and
# buffering, they were used as wire buffers: an HB1xp67 buffer on a long net
# added 144 ps to the worst routed slice path, -38.3 ps (run ime_slice
# eco 3).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 30
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/5_cts.odb
