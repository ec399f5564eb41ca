# ============================================================================
# anteater_ime_func.sdc : top constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period     888.889
set axi_clk_period 1777.778

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The AXI clock comes from the same source as clk at half its rate, and its
# rising edges coincide with every other clk edge. Both are timed together.
create_clock -name axi_clk -period $axi_clk_period -waveform [list 0 $clk_period] [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Each slice's view gives the arc from its clock to each output at the slice's
# early arrival without derates (flow/timing_model.tcl), so the early derate
# above gives the slice's own early arrival. Its late arrival, with the
# slice's derates, is up to 1.108 times that (lane_sum[61] at SS, make signoff
# 9's routed slice), so the slices are derated late by 1.11, a figure that
# flow/view_checks.py holds every view against. In flat timing the slices are
# no cells of their own and take the derates above.
set slice_late_derate 1.11
set slice_cells {}
foreach cell [get_cells -quiet {u_slice_a* u_slice_b*}] {
    if {![get_property $cell is_hierarchical]} {
        lappend slice_cells $cell
    }
}
if {[llength $slice_cells]} {
    set_timing_derate -late $slice_late_derate -cell_delay $slice_cells
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is timed in its own mode, so the functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]

# A timing model is written without drivers, because write_timing_model would
# count the clock driver into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set core  [at_mean_arrival clk]
set axi   [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Reference refill
# ----------------------------------------------------------------------------
set refill_inputs [get_ports {refill_valid refill_addr[*] refill_data[*]}]
set_input_delay  {*}$core -max 489 $refill_inputs
set_input_delay  {*}$core -min 0   $refill_inputs
set_output_delay {*}$core -max 489 [get_ports refill_ready]
set_output_delay {*}$core -min 0   [get_ports refill_ready]

# ----------------------------------------------------------------------------
# Current macroblock
# ----------------------------------------------------------------------------
set mb_inputs [get_ports {mb_valid mb_data[*]}]
set_input_delay  {*}$core -max 356 $mb_inputs
set_input_delay  {*}$core -min 0   $mb_inputs
set_output_delay {*}$core -max 356 [get_ports mb_ready]
set_output_delay {*}$core -min 0   [get_ports mb_ready]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core -max 356 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 356 $res_outputs
set_output_delay {*}$core -min 0   $res_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$axi -max 889 $axi_inputs
set_input_delay  {*}$axi -min 0   $axi_inputs
set_output_delay {*}$axi -max 889 $axi_outputs
set_output_delay {*}$axi -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Safety outputs
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 489 [get_ports safety_*]
set_output_delay {*}$core -min 0   [get_ports safety_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset gates its domain's ready and valid outputs at the port. rst_n
# arrives by 0.2 of the clk period and axi_rst_n by 0.25 of the axi_clk period,
# which leaves 888.9 - 178 - 489 - 27 = 195 ps for the gate in front of the
# refill_ready budget and 1777.8 - 444 - 889 - 27 = 418 ps in front of the AXI
# output budgets.
set_input_delay {*}$core -max 178 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]
set_input_delay {*}$axi  -max 444 [get_ports axi_rst_n]
set_input_delay {*}$axi  -min 0   [get_ports axi_rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The stitcher gives each clock chains of its own, in the order of the clocks'
# names, so chain 32 holds the axi_clk flops and its ports take that clock.
# The other chains, the slices' among them, are clk's.
set axi_scan_in   {}
set axi_scan_out  {}
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    regexp {^(scan_in|scan_out)\[([0-9]+)\]$} $name -> direction chain
    set domain [expr {$chain == 32 ? "axi" : "core"}]
    lappend ${domain}_$direction $port
}

set_input_delay  {*}$core -max 444 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$core -max 444 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$axi  -max 444 $axi_scan_in
set_input_delay  {*}$axi  -min 0   $axi_scan_in
set_output_delay {*}$axi  -max 444 $axi_scan_out
set_output_delay {*}$axi  -min 0   $axi_scan_out

# scan_in reaches only SI pins, directly or through a slice, and scan_out only
# follows the chains (flow/check_floorplan.tcl traces both). With scan_en held
# low no SI value is captured, so these paths carry no data in this mode.
# The paths from scan_in are timed all the same, with the budgets of the
# shift mode's hold side, so that the flow, which repairs in this mode with
# scan_en free, repairs the hold of the scan inputs too. The paths to
# scan_out are not: a slice's scan output leaves 0.6 of the period after its
# clock, and at this period the chain ends missed setup by up to 108 ps,
# which the repair chased for nothing (run anteater_ime cts 3).
# The shift mode times them at its own period.
set_false_path -to [get_ports scan_out[*]]

# For the same reason the paths from scan_in are timed for hold only. Their
# setup at this period carries no data: with scan_en held low no SI value is
# captured, and the shift mode times their setup at its own period. Timed
# here, the slices' scan inputs missed setup by up to 70.3 ps after the tree
# and the repair chased them (run anteater_ime cts 5).
set_false_path -setup -from [concat $core_scan_in $axi_scan_in]
