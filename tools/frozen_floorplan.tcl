# ----------------------------------------------------------------------
# frozen_floorplan.tcl          Floorplan hook of the outline revision
# ----------------------------------------------------------------------
# The layout of a frozen netlist only sizes cells, buffers and swaps Vt
# from here on: no logic is rebuilt and no register copied, so that it
# keeps the scan-inserted netlist's logic. The setting stays with the
# database through the later stages.
set_opt_config -keep_logic 1 -copy_registers off
source $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/floorplan.tcl
