# ============================================================================
# slice_port_timing.tcl : slice port nets timed by the slice SDC
# ============================================================================

source flow/settings_ime_slice.tcl

set mode        [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner      [string toupper [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]]
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]
set run_dir     $::env(FLAT_RUN_DIR)
set netlist     $signoff_dir/$design/layout/final.v
set spef        $signoff_dir/$design/parasitics/$corner.spef
set sdc         [set sdc_$mode]

sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        error "missing file $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------
# The same files as flow/flat_timing.tcl reads for this corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
suppress_msg 199
link_design $design
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The slice's sign-off finds the SRAMs in its database and leaves their clock
# pins out of the mean clock arrival. sta has no database, so the SRAMs are
# taken out of sta::all_registers while the SDC is read, and the reference
# register is the one that the sign-off picks.
set clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_slice
proc ::sta::all_registers {args} {
    lmap item [::sta::all_registers_slice {*}$args] {
        if {[string match fakeram* [[[$item instance] cell] name]]} {
            continue
        }
        set item
    }
}
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_slice ::sta::all_registers
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
write_sdc -digits 4 $run_dir/slice_budgets.sdc

set references [lsearch -all -inline -glob [array names ::clock_arrival::chosen] clk,*]
if {[llength $references] != 1} {
    error "the slice SDC gave [llength $references] reference registers for clk"
}
set reference [string range [lindex $references 0] 4 end]

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
# Inputs give the arrival at every leaf load of the port net, and outputs the
# required time at the net's driver, both for each transition.
set table [open $run_dir/slice_model.tsv w]
puts $table [join [list reference $reference \
                       [get_property [get_pins $reference] arrival_min_rise] \
                       [get_property [get_pins $reference] arrival_max_rise]] \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    set direction [get_property $port direction]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {$direction eq "input" && [$pin is_load]} {
            lappend pins $pin
        } elseif {$direction eq "output" && [$pin is_driver]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts $table [join [list $direction $name - none] \t]
        continue
    }
    foreach pin $pins {
        set values {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                if {$direction eq "input"} {
                    lappend values $arrival
                } else {
                    set slack [get_property $pin slack_${side}_$edge]
                    # Setup slack is required less arrival, hold slack the reverse.
                    set sign [expr {$side eq "max" ? 1 : -1}]
                    lappend values [expr {abs($slack) > 1e20 || abs($arrival) > 1e20 ? "INF" : $arrival + $sign * $slack}]
                }
            }
        }
        puts $table [join [concat [list $direction $name [get_full_name $pin] timed] $values] \t]
    }
}
close $table
