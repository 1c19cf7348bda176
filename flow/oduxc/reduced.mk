# ----------------------------------------------------------------------
# reduced.mk                    Top layout of the outline revision
# ----------------------------------------------------------------------
include $(PROJECT_DIR)/flow/oduxc/config.mk

export WORK_HOME            = $(PROJECT_DIR)/build/oduxc_reduced

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# The base revision's netlist as written after scan insertion and
# stitching, with its chain order. No new synthesis, swap or stitch.
export SYNTH_NETLIST_FILES  = $(PROJECT_DIR)/build/oduxc/scan/oduxc_scan.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SCAN_FROZEN          = 1
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/tools/frozen_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# The partitions of the outline revision. The flow expands the views'
# paths as it reads the base config, so each list is given again.
export PORT_VIEWS           = $(PROJECT_DIR)/build/oduxc_port_reduced/views
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_VIEWS)/oduxc_port.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_slow.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_fast.lib
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/oduxc_port_reduced/results/asap7/oduxc_port/base/6_final.gds

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The north edge moves south by 10% of the base revision's 219.780 um,
# 21.978 um. The core loses 82 rows (22.14 um), 1.242 um below the new
# edge. The spine gives up its whole share, and each partition 13 rows
# of its north side, so that the spine keeps 1.5 times the tracks of
# the centre cut. Partitions stand on the same south line; south, west
# and east pins stay where they are, and north pins keep their x.
export DIE_AREA             = 0 0 932.202 197.802
export CORE_AREA            = 1.080 1.080 931.122 196.560
