# ----------------------------------------------------------------------
# route_layers.tcl              Routing layers ahead of the global route
# ----------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}

# The global route's repairs read the stage's list after this hook
if {[info exists ::env(REPAIR_DONT_USE_CELLS)]} {
    set ::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE_CELLS)
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------
# Case analysis holds scan_en constant, which hides its tree's slew from
# every repair, while sign-off reads that slew. The tree is repaired here
# with the case lifted, and with a margin for the routed wires.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
