# ============================================================================
# settings_ime_slice_views.tcl : settings of the slice's timing views
# ============================================================================
# Kept apart from the slice's stage settings, so that a change here rebuilds
# the views alone (flow/timing_model.tcl).

# Slews (ps) at which each input's setup and hold are measured
# (flow/timing_model.tcl); the last is the kit's input limit, which the view
# carries as max_transition.
set view_check_slews {5 20 40 80 160 320}
# Slew at the slice's clock pin, by corner: the top's leaf buffer BUFx12
# driving the pin gave 21.2 to 22.1 ps at SS, 15.2 to 16.0 ps at TT and 12.6
# to 13.3 ps at FF (make signoff 9).
set view_clock_slew  {SS 22 TT 16 FF 13}
# Loads (fF) at which each output's arrival is measured, within the table
# that write_timing_model writes (1.44 to 92.16 fF).
set view_output_loads {2.88 11.52}
