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
# The sign-off's extraction read the top's worst end 14 ps below this
# flow's, so the repair aims 15 ps past zero.
repair_routed_timing -more_rounds -setup_margin 15 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
