# ----------------------------------------------------------------------
# clock_tree_post.tcl           Macro pins back, budgets and timing repair
# ----------------------------------------------------------------------
# From the tree on, repairs take the list of REPAIR_DONT_USE_CELLS where
# a level gives one.
if {[info exists ::env(REPAIR_DONT_USE_CELLS)]} {
    set ::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE_CELLS)
} else {
    set ::env(DONT_USE_CELLS) $::layout_dont_use
}
set_dont_use $::env(DONT_USE_CELLS)

foreach entry $::macro_clock_pins {
    lassign $entry iterm net
    $iterm connect $net
}
utl::info FLW 972 "clock tree: [llength $::macro_clock_pins] macro clock pins back on their gates"

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}

# The port budgets count from the registers' mean clock arrival, which
# is known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Tree figures at both corners
file mkdir $::env(CLOCK_REPORT_DIR)
report_clock_latency -digits 1 > $::env(CLOCK_REPORT_DIR)/latency.rpt
report_clock_skew -digits 1 > $::env(CLOCK_REPORT_DIR)/skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(CLOCK_REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(CLOCK_REPORT_DIR)/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
