# ----------------------------------------------------------------------
# Makefile                      Synthesis and layout of both levels
# ----------------------------------------------------------------------
PROJECT_DIR := $(abspath .)
BUILD       := build
NUM_CORES   ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The package first, then every other file; the macro model is read so
# that its ports are known, and kept as a black box.
RTL_PACKAGE := rtl/oduxc_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# Slow corner, LVT first, with RVT and SLVT beside it
VTS          := LVT RVT SLVT
SYNTH_LIBS   := $(foreach vt,$(VTS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB    := $(LIB_DIR)/fakeregfile_128x64.lib

# Flops without a scan twin stay out, so that every register can become
# SDFHx1 after the floorplan; an asynchronous reset or a latch in the RTL
# then stops synthesis instead of leaving a flop off the chains.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASR* DHL* DLL*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

# The top's repairs buffer long spine wires; with SLVT buffers free they
# took the top to 33% SLVT cells, over the 28% share. Without them it
# placed at 10.6% SLVT and +16.7 ps.
LAYOUT_DONT_USE_oduxc := BUF*_ASAP7_75t_SL

SYNTH_MACRO_LIBS_oduxc_port  := $(MACRO_LIB)
SYNTH_BLACKBOXES_oduxc_port  := fakeregfile_128x64
SYNTH_MACRO_LIBS_oduxc       := $(MACRO_LIB) $(BUILD)/oduxc_port/views/oduxc_port_slow.lib
SYNTH_BLACKBOXES_oduxc       := fakeregfile_128x64 oduxc_port

# ----------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------
# A stage depends on the sums of its inputs, and a sum file is only
# rewritten when the content changes, so touching a file redoes nothing.
SUMS := $(BUILD)/sums
$(SUMS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
sums = $(patsubst %,$(SUMS)/%.sha,$(1))

# ----------------------------------------------------------------------
# Per level
# ----------------------------------------------------------------------
# level LEVEL, EXTRA_SYNTH_INPUTS, EXTRA_FLOORPLAN_INPUTS
define level
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT_DIR) \
                  NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS) SKIP_REPORT_METRICS=1 \
                  DONT_USE_CELLS='$(LAYOUT_DONT_USE) $(LAYOUT_DONT_USE_$(1))' \
                  -o $(PROJECT_DIR)/$(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
                  -o $(PROJECT_DIR)/$(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
$(1)_STAGE_INPUTS := $(call sums,flow/$(1)/config.mk)

# Synthesis
$(BUILD)/$(1)/synth/$(1).v: $(call sums,$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/$(1).sdc) $(2)
	@mkdir -p $$(@D)
	$$(call run_synth,$(1))

# Netlist into the layout flow, only where its content changed
$(BUILD)/$(1)/stamps/netlist: $(call sums,$(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc)
	@mkdir -p $$($(1)_RESULTS) $$(@D)
	cp $(BUILD)/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	touch $$@

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/stamps/netlist $$($(1)_STAGE_INPUTS) \
		$(call sums,$(wildcard flow/$(1)/*.tcl) flow/scan_swap.tcl flow/tapcell.tcl) $(3)
	$$($(1)_ORFS) do-floorplan
	touch $$@

# Placement, then the flow's setup repair on the placed design, whose
# result the later stages take as the placed database
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/stamps/floorplan $$($(1)_STAGE_INPUTS) $(call sums,flow/scan_stitch.tcl flow/scan_enable.tcl flow/repair_place.tcl)
	$$($(1)_ORFS) do-place do-3_6_place_repair_timing
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	touch $$@

$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/stamps/place $(call sums,flow/report_place.tcl)
	@mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  PLACE_REPORT_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/place
	@cat $(BUILD)/$(1)/place/summary.txt
endef

$(eval $(call level,oduxc_port,,))

# ----------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------
PORT_VIEWS := $(BUILD)/oduxc_port/views/oduxc_port.lef \
              $(BUILD)/oduxc_port/views/oduxc_port_slow.lib \
              $(BUILD)/oduxc_port/views/oduxc_port_typical.lib \
              $(BUILD)/oduxc_port/views/oduxc_port_fast.lib

$(eval $(call level,oduxc,$(call sums,$(PORT_VIEWS)),$(call sums,$(PORT_VIEWS))))

$(PORT_VIEWS) &: $(BUILD)/oduxc_port/stamps/place $(call sums,flow/write_views.tcl constraints/oduxc_port.sdc)
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  $(oduxc_port_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT_DIR)/$(@D) || exit 1; \
	done

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------
CHECK_LEFS_oduxc_port := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_LEFS_oduxc      := $(CHECK_LEFS_oduxc_port) $(PROJECT_DIR)/$(BUILD)/oduxc_port/views/oduxc_port.lef

# check_floorplan LEVEL, DEF: the command
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=flow/$(1)/config.mk \
                  CHECK_LEFS='$(CHECK_LEFS_$(1))' \
                  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: synth-port place-port abstract-port synth-top place-top synth place clean
.PHONY: check-port check-top check-floorplan-case
synth-port:    $(BUILD)/oduxc_port/synth/oduxc_port.v
place-port:    $(BUILD)/oduxc_port/place/oduxc_port.def
abstract-port: $(PORT_VIEWS)
synth-top:     $(BUILD)/oduxc/synth/oduxc.v
place-top:     $(BUILD)/oduxc/place/oduxc.def
synth:         synth-port synth-top
place:         place-port place-top

check-port: $(BUILD)/oduxc_port/place/oduxc_port.def
	CHECK_SCAN_RECORD=$(BUILD)/oduxc_port/scan/placed.txt $(call check_floorplan,oduxc_port,$<)

check-top: $(BUILD)/oduxc/place/oduxc.def
	CHECK_SCAN_RECORD=$(BUILD)/oduxc/scan/placed.txt $(call check_floorplan,oduxc,$<)

# A partition floorplan with known faults, which the check must refuse
check-floorplan-case:
	! $(call check_floorplan,oduxc_port,tests/cases/check_floorplan/bad_port.def)

# ----------------------------------------------------------------------
# Flat timing of the placed hierarchy and the layout picture
# ----------------------------------------------------------------------
FLAT := $(BUILD)/flat

$(FLAT)/%.v $(FLAT)/%.spef: $(BUILD)/%/stamps/place $(call sums,scripts/flat_export.tcl)
	@mkdir -p $(FLAT)
	$($*_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/flat_export.tcl RUN_LOG_NAME_STEM=flat_export \
	  FLAT_DIR=$(PROJECT_DIR)/$(FLAT)

$(FLAT)/func_slow.txt: $(FLAT)/oduxc_port.v $(FLAT)/oduxc.v $(call sums,scripts/flat_timing.tcl constraints/oduxc.sdc)
	FLAT_DIR=$(FLAT) FLAT_LIBS='$(SYNTH_LIBS) $(MACRO_LIB)' FLAT_MODE=func FLAT_REPORT=$@ \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/flat_timing.tcl > $(FLAT)/func_slow.log
	@cat $@

PICTURE_LEFS := $(CHECK_LEFS_oduxc)

doc/images/oduxc_place.png: $(BUILD)/oduxc/place/oduxc.def $(BUILD)/oduxc_port/place/oduxc_port.def scripts/layout_picture.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/layout_picture.py -rd lefs='$(PICTURE_LEFS)' \
	  -rd def=$(BUILD)/oduxc/place/oduxc.def -rd block=$(PROJECT_DIR)/$(BUILD)/oduxc_port/place/oduxc_port.def \
	  -rd png=$(PROJECT_DIR)/$@ -rd width=1400

.PHONY: flat-timing picture
flat-timing: $(FLAT)/func_slow.txt
picture:     doc/images/oduxc_place.png

clean:
	rm -rf $(BUILD)/oduxc_port $(BUILD)/oduxc $(SUMS) $(FLAT)

# ======================================================================
# Project checks beside the sign-off command
# ======================================================================
# Each check reads the files as they stand and fails on one that is
# missing, so none of them starts a layout run. The netlists and DEFs
# are the placed ones until the routed views exist; set the variables
# to check others. Each case target passes only if its check refuses
# the faulty input in tests/cases.
OWN_THREADS ?= 4
OWN         := $(BUILD)/own
OWN_SIM     := SIM=$(SIM) SIM_THREADS=$(OWN_THREADS)

OWN_DEF_oduxc_port     ?= $(BUILD)/oduxc_port/place/oduxc_port.def
OWN_DEF_oduxc          ?= $(BUILD)/oduxc/place/oduxc.def
OWN_NETLIST_oduxc_port ?= $(FLAT)/oduxc_port.v
OWN_NETLIST_oduxc      ?= $(FLAT)/oduxc.v
OWN_RECORD_oduxc_port  ?= $(BUILD)/oduxc_port/scan/placed.txt
OWN_RECORD_oduxc       ?= $(BUILD)/oduxc/scan/placed.txt

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------
.PHONY: check-scan check-scan-port check-scan-top check-scan-case
check-scan: check-scan-port check-scan-top

check-scan-port:
	$(OWN_SIM) scripts/scan_shift.sh oduxc_port $(OWN_NETLIST_oduxc_port) $(OWN_RECORD_oduxc_port)

check-scan-top:
	$(OWN_SIM) scripts/scan_shift.sh oduxc $(OWN_NETLIST_oduxc) $(OWN_RECORD_oduxc) \
	  $(OWN_NETLIST_oduxc_port) $(OWN_RECORD_oduxc_port)

# Four of the eleven chains are faulty: cut, inverted, too long and on
# the wrong clock.
check-scan-case:
	! $(OWN_SIM) SCAN_WORK=$(OWN)/scan_shift/case scripts/scan_shift.sh oduxc_port \
	  tests/cases/scan_shift/bad_port.v tests/cases/scan_shift/bad_port_chains.txt
	grep -q 'FAIL scan shift: 4 of 11 chains wrong' $(OWN)/scan_shift/case/sim.log

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------
# The RTL top, the partition netlist, and the top netlist with the
# partitions' netlists in it
.PHONY: check-reset check-reset-rtl check-reset-port check-reset-top check-reset-case
check-reset: check-reset-rtl check-reset-port check-reset-top

check-reset-rtl:
	$(OWN_SIM) RESET_WORK=$(OWN)/reset_xcheck/rtl RESET_LABEL=RTL scripts/reset_xcheck.sh oduxc $(RTL_FILES)

check-reset-port:
	$(OWN_SIM) RESET_LABEL=$(OWN_NETLIST_oduxc_port) scripts/reset_xcheck.sh oduxc_port \
	  rtl/fakeregfile_128x64.sv $(OWN_NETLIST_oduxc_port)

check-reset-top:
	$(OWN_SIM) RESET_LABEL=$(OWN_NETLIST_oduxc) scripts/reset_xcheck.sh oduxc \
	  rtl/fakeregfile_128x64.sv $(OWN_NETLIST_oduxc_port) $(OWN_NETLIST_oduxc)

check-reset-case:
	! $(OWN_SIM) RESET_WORK=$(OWN)/reset_xcheck/case scripts/reset_xcheck.sh oduxc tests/cases/reset_xcheck/bad_oduxc.sv
	for name in 'tx2_frame' 'oam_page\[3\]' 'ring_out_valid'; do \
	  grep -q "^$$name is x" $(OWN)/reset_xcheck/case/sim.log || exit 1; \
	done
	! $(OWN_SIM) RESET_WORK=$(OWN)/reset_xcheck/case_port scripts/reset_xcheck.sh oduxc_port tests/cases/reset_xcheck/bad_port.v
	for name in 'stat_page' 'cal_valid' 'ring_out_valid'; do \
	  grep -q "^$$name is [xz]" $(OWN)/reset_xcheck/case_port/sim.log || exit 1; \
	done

# ----------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------
.PHONY: check-vt check-vt-case
check-vt:
	tclsh scripts/vt_mix.tcl oduxc_port $(OWN_DEF_oduxc_port)
	tclsh scripts/vt_mix.tcl oduxc $(OWN_DEF_oduxc)

check-vt-case:
	@mkdir -p $(OWN)
	! tclsh scripts/vt_mix.tcl oduxc_port tests/cases/vt_mix/bad_port.def | tee $(OWN)/vt_mix_case.log
	grep -q '^FAIL vt mix oduxc_port: SLVT 30.0%' $(OWN)/vt_mix_case.log

# ----------------------------------------------------------------------
# Partition utilization and channels at the top
# ----------------------------------------------------------------------
# OWN_STAGE names the stage of the DEFs in the report; the limit is the
# routed partition's either way.
OWN_STAGE ?= placed

.PHONY: check-util check-util-case
check-util:
	UTIL_STAGE=$(OWN_STAGE) tclsh scripts/utilization.tcl oduxc_port $(OWN_DEF_oduxc_port) $(CHECK_LEFS_oduxc_port)
	tclsh scripts/utilization.tcl oduxc $(OWN_DEF_oduxc) $(CHECK_LEFS_oduxc)

check-util-case:
	@mkdir -p $(OWN)
	! tclsh scripts/utilization.tcl oduxc_port tests/cases/utilization/bad_port.def $(CHECK_LEFS_oduxc_port) \
	  | tee $(OWN)/utilization_case.log
	! tclsh scripts/utilization.tcl oduxc tests/cases/utilization/bad_top.def tests/cases/utilization/oduxc_port.lef \
	  | tee -a $(OWN)/utilization_case.log
	grep -q '^FAIL utilization oduxc_port: 64.3%' $(OWN)/utilization_case.log
	grep -q '^FAIL channels oduxc: widest channel 15.01 um' $(OWN)/utilization_case.log

# ----------------------------------------------------------------------
# Clock insertion delay and skew, flat hierarchy
# ----------------------------------------------------------------------
# The hierarchy is read and constrained by the flat timing script, with
# its reports written beside this check's log.
OWN_FLAT_DIR ?= $(FLAT)
OWN_CLOCK    := $(OWN)/clock_skew
OWN_LIBS     := FLAT_LIBS='$(SYNTH_LIBS) $(MACRO_LIB)'

# run_clock_skew LOG, LOAD: the check on one loaded design, as one command
run_clock_skew = { mkdir -p $(OWN_CLOCK); echo "clock tree check on $(2), log $(1)"; \
  $(OWN_LIBS) FLAT_DIR=$(OWN_FLAT_DIR) FLAT_MODE=func FLAT_REPORT=$(OWN_CLOCK)/func_slow.txt CLOCK_LOAD=$(2) \
  timeout 900 $(PNR_EXE) -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(clock |core_clk|ring_clk|PASS|FAIL)' $(1); \
  [ $$status -eq 0 ] && grep -q '^PASS clock tree:' $(1); }

.PHONY: check-clock check-clock-case
check-clock:
	@$(call run_clock_skew,$(OWN_CLOCK)/flat.log,scripts/flat_timing.tcl)

# A branch of forty buffers in each partition, and the same hierarchy
# with ideal clocks
check-clock-case:
	@! $(call run_clock_skew,$(OWN_CLOCK)/case_tree.log,tests/cases/clock_skew/tree.tcl)
	grep -q '^FAIL clock tree core_clk: insertion delay 962.8 ps' $(OWN_CLOCK)/case_tree.log
	@! $(call run_clock_skew,$(OWN_CLOCK)/case_ideal.log,tests/cases/clock_skew/ideal.tcl)
	grep -q '^FAIL clock tree: no clock tree yet' $(OWN_CLOCK)/case_ideal.log

# ----------------------------------------------------------------------
# All project checks
# ----------------------------------------------------------------------
.PHONY: own-checks own-check-cases
own-checks:      check-scan check-reset check-vt check-util check-clock
own-check-cases: check-scan-case check-reset-case check-vt-case check-util-case check-clock-case
