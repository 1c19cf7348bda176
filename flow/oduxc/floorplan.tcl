# ----------------------------------------------------------------------
# floorplan.tcl                 Top floorplan: scan, partitions and pins
# ----------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
source $::env(PROJECT_DIR)/flow/oduxc/partitions.tcl
source $::env(PROJECT_DIR)/flow/oduxc/pins.tcl
