# ----------------------------------------------------------------------
# write_views.tcl               Abstract and timing views of a routed level
# ----------------------------------------------------------------------
# One corner a session, so that each view keeps its own clock-to-output.
# The constraints are read without the port driver, which the model
# would otherwise count into every arc.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set corner_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

# Macros of the corner, where the level gives them
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
    set macro_libs $::env(VIEW_MACRO_LIBS)
} else {
    set macro_libs $::env(ADDITIONAL_LIBS)
}
foreach lib [concat $::env($corner_libs) $macro_libs] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views carry the budgets alone, without the layout's port margins
unset -nocomplain ::env(PORT_SETUP_MARGIN) ::env(PORT_HOLD_MARGIN)
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
