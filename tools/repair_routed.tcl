# ----------------------------------------------------------------------
# repair_routed.tcl             Timing repair on the extracted route
# ----------------------------------------------------------------------
# The global route's estimate of the spine's long nets was up to 115 ps
# off the extracted wires, either way, so setup and hold are repaired
# once more on the detailed route, with its nets routed again.
if {[info exists ::env(REPAIR_DONT_USE_CELLS)]} {
    set_dont_use $::env(REPAIR_DONT_USE_CELLS)
} else {
    set_dont_use $::env(DONT_USE_CELLS)
}
# The route stage keeps neither the hold margin nor the rules' path
set hold_margin 10
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Case analysis holds scan_en in both modes, which hides its tree from the
# repair's slew check. Where a level asks, the case is lifted and paths
# from scan_en are set false for the repair alone, so that the tree is
# repaired on the routed wires while no path from scan_en is timed.
if {[info exists ::env(ROUTED_SCAN_EN_SLEW)] && $::env(ROUTED_SCAN_EN_SLEW)} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# The sign-off's extraction read the top's worst end 14 ps below this
# flow's, so the repair aims 15 ps past zero.
repair_routed_timing -more_rounds -setup_margin 15 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
