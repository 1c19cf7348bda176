# ----------------------------------------------------------------------
# repair_place.tcl              Cell limits for the placed setup repair
# ----------------------------------------------------------------------
# The repair step reads the design from its database, which keeps no
# dont-use list, so the flow's list is set again here.
set_dont_use $::env(DONT_USE_CELLS)
