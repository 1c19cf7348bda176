# ----------------------------------------------------------------------
# uncertainty.sdc              100 ps more uncertainty, a failing case
# ----------------------------------------------------------------------
set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold  108 [all_clocks]
