# ----------------------------------------------------------------------
# floorplan.tcl                 Partition floorplan: scan flops and pins
# ----------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
source $::env(PROJECT_DIR)/flow/oduxc_port/pins.tcl
