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
#   spine   the centre cut carries about 1,100 wires; twice their tracks
#           on M4 (20.8 a um) and M6 (15.6 a um) need 60.4 um. The
#           outline revision takes 10% of the height off the north edge
#           and the spine must then keep 1.5 times (45.3 um), so it
#           starts at about 75 um: 76.9 um over a 5.2 um south strip for
#           the line pins' wires and 143.6 um partitions gives 226.8 um.
export DIE_AREA             = 0 0 932.202 226.800
export CORE_AREA            = 1.080 1.080 931.122 225.720
export PARTITION_Y          = 5.184
export PARTITION_CHANNEL    = 10

export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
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
