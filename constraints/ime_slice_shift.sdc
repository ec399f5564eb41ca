# ============================================================================
# ime_slice_shift.sdc : slice constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The functional split holds in shift too: 60% of the period on the top side.
set top_side [expr {0.60 * $shift_period}]
set outside  [at_mean_arrival clk]

# Scan chains
set_input_delay  {*}$outside -max $top_side [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0         [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $top_side [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0         [get_ports scan_out[*]]

# Functional ports
set functional_inputs [get_ports {rst_n bank_* lane_*} -filter "direction == input"]
set functional_outputs [get_ports {bank_* lane_*} -filter "direction == output"]
set_input_delay  {*}$outside -max $top_side $functional_inputs
set_input_delay  {*}$outside -min 0         $functional_inputs
set_output_delay {*}$outside -max $top_side $functional_outputs
set_output_delay {*}$outside -min 0         $functional_outputs
