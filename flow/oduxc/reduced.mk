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
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The north edge moves south by 10% of the base revision's 219.78 um,
# rounded up to 82 rows (22.14 um) and all taken from the spine, which
# keeps 61.2 um. Partitions, south, west and east pins stay where they
# are, and north pins keep their x.
export DIE_AREA             = 0 0 932.202 197.640
export CORE_AREA            = 1.080 1.080 931.122 196.560
