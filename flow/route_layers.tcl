# ----------------------------------------------------------------------
# route_layers.tcl              Routing layers ahead of the global route
# ----------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}
