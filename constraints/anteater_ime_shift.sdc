# ============================================================================
# anteater_ime_shift.sdc : top constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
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
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]

# A timing model is written without drivers, because write_timing_model would
# count the clock driver into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]
set half_period [expr {0.5 * $shift_period}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain 32 holds the axi_clk flops (see the functional mode), so its ports
# take that clock; the other chains are clk's.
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

set_input_delay  {*}$core -max $half_period [get_ports scan_en]
set_input_delay  {*}$core -min 0            [get_ports scan_en]
set_input_delay  {*}$core -max $half_period $core_scan_in
set_input_delay  {*}$core -min 0            $core_scan_in
set_output_delay {*}$core -max $half_period $core_scan_out
set_output_delay {*}$core -min 0            $core_scan_out
set_input_delay  {*}$axi  -max $half_period $axi_scan_in
set_input_delay  {*}$axi  -min 0            $axi_scan_in
set_output_delay {*}$axi  -max $half_period $axi_scan_out
set_output_delay {*}$axi  -min 0            $axi_scan_out

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The tester drives the functional inputs and strobes the functional outputs
# at 0.4 of the shift period each, which leaves 0.2 of it to the paths that
# cross the top from port to port, such as the resets that gate the ready and
# valid outputs.
set port_budget [expr {0.4 * $shift_period}]

set core_inputs  [get_ports {rst_n refill_* mb_* res_*} -filter "direction == input"]
set core_outputs [get_ports {refill_* mb_* res_* safety_*} -filter "direction == output"]
set_input_delay  {*}$core -max $port_budget $core_inputs
set_input_delay  {*}$core -min 0            $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0            $core_outputs

set axi_inputs  [get_ports {axi_rst_n s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$axi -max $port_budget $axi_inputs
set_input_delay  {*}$axi -min 0            $axi_inputs
set_output_delay {*}$axi -max $port_budget $axi_outputs
set_output_delay {*}$axi -min 0            $axi_outputs
