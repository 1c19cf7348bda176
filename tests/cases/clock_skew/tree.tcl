# ----------------------------------------------------------------------
# tree.tcl                     Case hierarchy with propagated clocks
# ----------------------------------------------------------------------
source tests/cases/clock_skew/ideal.tcl
set_propagated_clock [all_clocks]
