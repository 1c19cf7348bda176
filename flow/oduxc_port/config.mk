# ----------------------------------------------------------------------
# config.mk                     Layout settings of the port partition
# ----------------------------------------------------------------------
export DESIGN_NAME          = oduxc_port
export DESIGN_NICKNAME      = oduxc_port
export PLATFORM             = asap7
export WORK_HOME            = $(PROJECT_DIR)/build/oduxc_port

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES  = $(WORK_HOME)/synth/oduxc_port.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT_DIR)/constraints/oduxc_port.sdc
export PROJECT_SDC          = $(SDC_FILE)

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY      = fake.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Sized for 60% utilization from the routed partition at RTL freeze
# (port-20): 8,658 um2 of standard cells and 2,247 um2 of macros, 10,905
# um2 together, need a core of 18,175 um2. The width stays 143.802 um,
# which keeps the line pin pitch, the macro row and the spine; the core
# is 2,643 sites by 478 rows (142.722 x 129.060 um = 18,419.7 um2, 59.2%
# at freeze) with 0.54 um to the die edge on every side, so the die is
# 143.802 x 130.140 um = 18,714.4 um2 (specification section 11.2).
export DIE_AREA             = 0 0 143.802 130.140
export CORE_AREA            = 0.540 0.540 143.262 129.600
# West and east pins are placed against this height in both revisions
export PIN_HEIGHT           = 130.140

export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M6

export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/oduxc_port/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/oduxc_port/macros.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export TAPCELL_TCL          = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/oduxc_port/pdn.tcl

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
export SCAN_CHAINS          = core_clk:0-9 ring_clk:10
export SCAN_MAX_FLOPS       = 2000
export SCAN_RECORD          = $(WORK_HOME)/scan

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_enable.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. The
# buffer macros have one view, which both corners take.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
export CLOCK_WIRE_LAYER     = M5
export CLOCK_MACRO_MASTERS  = fakeregfile_128x64
# SLVT clock buffers keep the partition's tree near 220 ps at the slow
# corner, where RVT and LVT ones took 330 to 345 ps.
export CLOCK_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                              BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS             = $(CTS_TOOL_ARGS_oduxc_port) -buf_list {$(CLOCK_BUFFERS)}
export PRE_CTS_TCL          = $(PROJECT_DIR)/flow/clock_tree_pre.tcl
export POST_CTS_TCL         = $(PROJECT_DIR)/flow/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC       = $(SDC_FILE)
export CLOCK_REPORT_DIR     = $(WORK_HOME)/cts
export HOLD_SLACK_MARGIN    = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
# The tree's repairs left a weak driver on a wide net (12 pins over the
# 0.32 ns slew limit in the first full sign-off run), so slew, capacitance
# and timing are repaired once more on the extracted route.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/repair_routed.tcl
