# ============================================================================
# cts_anteater_ime.tcl : top clock steps ahead of timing repair
# ============================================================================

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
