# ----------------------------------------------------------------------
# floorplan.tcl                 Top floorplan: scan, partitions and pins
# ----------------------------------------------------------------------
# The outline revision starts from the scan-inserted netlist of the
# base revision (SCAN_FROZEN), whose flops are already swapped.
if {![info exists ::env(SCAN_FROZEN)]} {
    source $::env(PROJECT_DIR)/flow/scan_swap.tcl
}
source $::env(PROJECT_DIR)/flow/oduxc/partitions.tcl
source $::env(PROJECT_DIR)/flow/oduxc/pins.tcl
