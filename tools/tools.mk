# ----------------------------------------------------------------------
# tools.mk                      Tool commands of the build
# ----------------------------------------------------------------------
# Everything that names the synthesis and layout programs, or passes
# their own options, is kept here.

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT  := $(PROJECT_DIR)/tools/synth.tcl

# Array register names: the top's crossbar flags by word and bit, which
# the sign-off's register check pairs by port (by element, it crossed
# ports 0 and 5, 1 and 4, 2 and 3 on twelve flags in signoff-05)
SYNTH_ARRAYS_oduxc_port := words
SYNTH_ARRAYS_oduxc      := bits

# run_synth LEVEL[, FOLDER]: the environment tools/synth.tcl reads, then
# the run, into FOLDER (by default the level's own synthesis folder)
define run_synth
	SYNTH_TOP='$(1)' \
	SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS_$(1))' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(1))' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(PROJECT_DIR)/constraints/$(1).sdc' \
	SYNTH_OUT='$(PROJECT_DIR)/$(or $(2),$(BUILD)/$(1)/synth)' \
	SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_ARRAYS='$(SYNTH_ARRAYS_$(1))' \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(or $(2),$(BUILD)/$(1)/synth)/synth.log 2>&1 \
	  || { tail -20 $(or $(2),$(BUILD)/$(1)/synth)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|ERROR' $(or $(2),$(BUILD)/$(1)/synth)/synth.log || true
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
# OpenROAD-flow-scripts runs every stage on the layout program, which
# takes OpenROAD's command line and Tcl.
PNR_EXE       ?= /usr/local/bin/laypnr

# The tree builder's own limits on skew and on the slew at the registers,
# which each level's CTS_ARGS takes in beside its buffer list
CTS_TOOL_ARGS_oduxc_port := -max_skew 30 -max_slew 65
CTS_TOOL_ARGS_oduxc      := -max_skew 40 -max_slew 60

ORFS_TOOLS    := OPENROAD_EXE=$(PNR_EXE) \
                 CTS_TOOL_ARGS_oduxc_port='$(CTS_TOOL_ARGS_oduxc_port)' \
                 CTS_TOOL_ARGS_oduxc='$(CTS_TOOL_ARGS_oduxc)'

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
# The project's own checks call the simulator through this hook.
SIM           ?= $(PROJECT_DIR)/tools/sim.sh
