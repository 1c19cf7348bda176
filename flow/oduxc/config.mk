# ----------------------------------------------------------------------
# config.mk                     Layout settings of the slice's top
# ----------------------------------------------------------------------
export DESIGN_NAME          = oduxc
export DESIGN_NICKNAME      = oduxc
export PLATFORM             = asap7
export WORK_HOME            = $(PROJECT_DIR)/build/oduxc

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES  = $(WORK_HOME)/synth/oduxc.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT_DIR)/constraints/oduxc.sdc
export PROJECT_SDC          = $(SDC_FILE)

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export PORT_VIEWS           = $(PROJECT_DIR)/build/oduxc_port/views
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_VIEWS)/oduxc_port.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_slow.lib
export GDS_ALLOW_EMPTY      = fake.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Six partitions in a row along the south edge with 10 um channels, and
# a spine above them for the top's cells and the crossbar wires.
#   width   6 x 143.80 + 5 x 10 = 912.8 um, with about 9.7 um either side
#           for the west pins' wires and the ring's return: 932.2 um
#   spine   the centre cut carries about 1,100 port wires and 1,200 in
#           all. With the supply stacks and the clock trunks counted, a
#           strap column leaves about 28.1 long-wire tracks a um on M4
#           and M6. The outline revision takes 10% of the height off the
#           north edge, and the spine must then keep 1.5 times the port
#           wires' tracks (58.7 um), so the base spine is 83.4 um: over
#           a 5.2 um south strip for the line pins' wires and 130.1 um
#           partitions that gives 219.78 um, 204,879 um2.
export DIE_AREA             = 0 0 932.202 219.780
export CORE_AREA            = 1.080 1.080 931.122 218.700
# West pins are placed against this height in both revisions
export PIN_HEIGHT           = 219.780
export PARTITION_Y          = 5.184
export PARTITION_CHANNEL    = 10

export MIN_ROUTING_LAYER    = M2
# Clock nets that reach no register stay on M6 and M7 (the trunks).
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER    = M7

export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/oduxc/floorplan.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export TAPCELL_TCL          = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/oduxc/pdn.tcl

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
export SCAN_CHAINS          = core_clk:0-1 ring_clk:2
export SCAN_MAX_FLOPS       = 2000
export SCAN_RECORD          = $(WORK_HOME)/scan

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_enable.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, each
# with the partition's view of that corner.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/oduxc_port_fast.lib

# The top alone counts its port budgets from its own registers, whose
# mean clock arrival lies 25 ps (SS) and 15 to 17 ps (FF) after that of
# every register of the slice. Timed flat, the line outputs missed setup
# by 13.2 ps where the top alone met it by 9.9 ps, and the ring inputs
# missed hold by 2.2 ps where it met it by 15.1 ps. The layout therefore
# asks 30 ps more setup of the outputs and 20 ps more hold of the inputs.
export PORT_SETUP_MARGIN    = 30
export PORT_HOLD_MARGIN     = 20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
export CLOCK_WIRE_LAYER     = M6
export CLOCK_TRUNK_TCL      = $(PROJECT_DIR)/tools/clock_trunk.tcl
# The trunks run up to 450 um (core_clk) and 900 um (ring_clk) from
# their pins. SLVT buffers, barred from the top's repairs, take them to
# the partitions in about 165 and 360 ps at the slow corner, against 305
# and 620 ps with RVT and LVT ones.
export CLOCK_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                              BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS             = $(CTS_TOOL_ARGS_oduxc) -buf_list {$(CLOCK_BUFFERS)}
# On the built tree the spine's broadcasts from the centre to the outer
# partitions missed setup by up to 121 ps at the global route, through
# ten LVT repeaters over 450 um. The repairs from the tree on may take
# the strong SLVT buffers, which placement still may not. The small ones
# stay barred: hold repair took 6,680 of them, 38.6% of the top's cells.
REPAIR_SMALL_SLVT           = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                              BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
export REPAIR_DONT_USE_CELLS = $(filter-out BUF*_ASAP7_75t_SL,$(DONT_USE_CELLS)) $(REPAIR_SMALL_SLVT)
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
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/repair_routed.tcl
# The timing repairs after the pre-route scan_en repair upsized flops on
# the spine, and the routed tree then read 0.345 ns of slew at SS on 36
# scan enable pins, so the top repairs that tree once more when routed.
export ROUTED_SCAN_EN_SLEW  = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/oduxc/final_rc.tcl
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/oduxc_port/results/asap7/oduxc_port/base/6_final.gds
