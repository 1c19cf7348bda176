# ----------------------------------------------------------------------
# handoff_sdc.tcl               Constraints of a routed level, as read
# ----------------------------------------------------------------------
# The level's constraints in one mode, as the timer holds them once the
# project's SDC has been read on the routed layout with propagated
# clocks, written out by write_sdc. Every corner is loaded, so that each
# port budget's reference register is the one whose clock arrival lies
# nearest the mean at every corner together. The layout's port margins
# are left out, as at sign-off. scripts/handoff_sdc.py then turns the
# result into the hand-off SDC.
# Environment: HANDOFF_LEFS, HANDOFF_DEF, HANDOFF_SPEF, HANDOFF_MODE,
# HANDOFF_LIBS_slow, HANDOFF_LIBS_typical, HANDOFF_LIBS_fast,
# HANDOFF_PROJECT_SDC, HANDOFF_RAW.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty -corner $corner $lib }
}
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
foreach corner $corners { read_spef -corner $corner $::env(HANDOFF_SPEF) }

unset -nocomplain ::env(PORT_SETUP_MARGIN) ::env(PORT_HOLD_MARGIN)
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RAW)
