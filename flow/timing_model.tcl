# ============================================================================
# timing_model.tcl : slice Liberty view at one corner
# ============================================================================

# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
set corners [list $::env(CORNER)]
source flow/settings_ime_slice.tcl
source flow/settings_ime_slice_views.tcl
source flow/platform.tcl

set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb
prepare_design

# The view is written from the functional SDC without port drivers, and with
# scan_en free so that it carries the shift arcs too. A view of the routed
# slice carries its clock tree and extracted wires.
set ::timing_model_view 1
# A load set after the parasitics is timed wrongly until they are read again,
# so the output loads below refresh them.
proc read_parasitics {} {
    upvar #0 source source build_dir build_dir
    switch -- $source {
        4_place {
            estimate_parasitics -placement
        }
        5_cts {
            set ::clock_tree_built 1
            estimate_parasitics -placement
        }
        5_grt {
            set ::clock_tree_built 1
            estimate_parasitics -global_routing
        }
        default {
            set ::clock_tree_built 1
            read_spef $build_dir/$source.spef
        }
    }
}
read_parasitics
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set corner [string tolower $::env(CORNER)]
file mkdir $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------
# The view is written with the clock pin driven at the slew that the top's
# leaf buffers give it, not at 0 ps: the slice's tree is a few ps slower so.
set_input_transition [dict get $view_clock_slew $::env(CORNER)] [get_ports clk]

# ----------------------------------------------------------------------------
# Input checks, from the slice's own timing
# ----------------------------------------------------------------------------
# write_timing_model gives each input one setup and one hold value, taken at
# an input slew of 0 ps and against the late arrival of the capturing clock.
# Flat timing of make signoff 9 read the path from lane_cur_data_a[17] into
# u_slice_a0 43 ps worse than the top did with such a view (-22.5 against
# +20.7 ps at SS): 19 ps from the port's slew of 71 ps, which the slice's
# first cell turns into delay, and the rest from the capturing clock, which
# setup meets at its early arrival. Each input's checks are therefore measured
# here, with the SDC's derates, against the clock at the slice's port: setup
# is the late data path and the library setup less the early capture clock,
# hold the late capture clock and the library hold less the early data path.
# They are measured at each slew of view_check_slews and written as tables of
# the constrained pin's slew, which flow/view_checks.py puts into the view.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set data_inputs [get_ports -filter "direction == input && name != clk"]
unset_input_delay $data_inputs
set_input_delay 0 -clock [get_clocks clk] $data_inputs
set checks [open $::env(VIEW_DIR)/${design}_$corner.checks.tsv w]
puts $checks [join {port slew setup_rise setup_fall hold_rise hold_fall} \t]
foreach slew $view_check_slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
        set row [list [get_full_name $port] $slew]
        foreach {side edge} {max rise max fall min rise min fall} {
            set slack [get_property $port slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend row -
            } elseif {$side eq "max"} {
                lappend row [format %.4f [expr {$period - $slack}]]
            } else {
                lappend row [format %.4f [expr {-$slack}]]
            }
        }
        puts $checks [join $row \t]
    }
}
close $checks

# ----------------------------------------------------------------------------
# Output arcs, from the slice's own timing
# ----------------------------------------------------------------------------
# write_timing_model writes one arc from the clock to each output, which the
# top reads for setup and hold alike, derated 5% each way. It is neither the
# early nor the late path: the path from u_slice_b2/lane_sum[33] into the top
# read hold +12.5 ps at SS in the top and -12.0 ps flat (make signoff 9). Each
# output's arrival is therefore measured here at two loads, late with the
# SDC's derates and early without them, and flow/view_checks.py moves each arc
# onto the early one. The top times the slices with a late derate of its own
# that covers the late arrival (slice_late_derate in the top's SDC, which
# flow/view_checks.py holds the measured ratio against).
proc measure_outputs {file kind loads} {
    set channel [open $file a]
    foreach load $loads {
        set_load $load [all_outputs]
        read_parasitics
        foreach port [all_outputs] {
            set row [list [get_full_name $port] $kind $load]
            # Against an output delay of 0 at the clock's source, setup slack
            # is the period less the late arrival and hold slack the early
            # arrival.
            foreach edge {rise fall} {
                if {$kind eq "late"} {
                    set slack [get_property $port slack_max_$edge]
                    set arrival [expr {$::period - $slack}]
                } else {
                    set slack [get_property $port slack_min_$edge]
                    set arrival $slack
                }
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    lappend row -
                } else {
                    lappend row [format %.4f $arrival]
                }
            }
            puts $channel [join $row \t]
        }
    }
    close $channel
}
set outputs_file $::env(VIEW_DIR)/${design}_$corner.outputs.tsv
set channel [open $outputs_file w]
puts $channel [join {port kind load rise fall} \t]
close $channel
set_input_transition 0 $data_inputs
unset_output_delay [all_outputs]
set_output_delay 0 -clock [get_clocks clk] [all_outputs]
measure_outputs $outputs_file late $view_output_loads
unset_timing_derate
measure_outputs $outputs_file early_nominal $view_output_loads
set_load 5 [all_outputs]
read_parasitics

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(VIEW_DIR)/${design}_$corner.lib
