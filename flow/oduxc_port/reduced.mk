# ----------------------------------------------------------------------
# reduced.mk                    Partition layout of the outline revision
# ----------------------------------------------------------------------
include $(PROJECT_DIR)/flow/oduxc_port/config.mk

export WORK_HOME            = $(PROJECT_DIR)/build/oduxc_port_reduced

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# The base revision's netlist as written after scan insertion and
# stitching, with its chain order. No new synthesis, swap or stitch.
export SYNTH_NETLIST_FILES  = $(PROJECT_DIR)/build/oduxc_port/scan/oduxc_port_scan.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SCAN_FROZEN          = 1
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/tools/frozen_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The reduced spine keeps 1.5 times the tracks of the whole centre cut
# only if each partition gives 13 rows (3.51 um) of its north side. The
# south edge, the width and every pin but the north ones stay; the core
# is 465 rows, 17,919 um2, 60.7% at the base layout's area.
export DIE_AREA             = 0 0 143.802 126.630
export CORE_AREA            = 0.540 0.540 143.262 126.090
