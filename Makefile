# ----------------------------------------------------------------------
# Makefile                      Synthesis and layout of both levels
# ----------------------------------------------------------------------
PROJECT_DIR := $(abspath .)
BUILD       := build
NUM_CORES   ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk
include tools/equiv.mk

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

# The typical and fast corners of the same cells
corner_libs   = $(foreach vt,$(VTS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS    := $(call corner_libs,FF)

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
# Revision
# ----------------------------------------------------------------------
# REVISION=reduced picks the outline revision's partition and top for
# the level targets, the views and the project's checks, and REVISION=eco
# the counter ECO's, for the views, the hand-off and the checks.
REVISION ?= base
ifeq ($(REVISION),base)
PORT := oduxc_port
TOP  := oduxc
else ifeq ($(REVISION),reduced)
PORT := oduxc_port_reduced
TOP  := oduxc_reduced
else ifeq ($(REVISION),eco)
PORT := oduxc_port_eco
TOP  := oduxc_eco
else
$(error REVISION must be base, reduced or eco, not $(REVISION))
endif

# ----------------------------------------------------------------------
# Per level and revision
# ----------------------------------------------------------------------
# A layout is named by its build folder: the level's own name for the
# base revision, LEVEL_reduced for the outline revision, which lays out
# the base revision's scan-inserted netlist again in its own config.
# level NAME, DESIGN, CONFIG, NETLIST, EXTRA_FLOORPLAN_INPUTS, EXTRA_GDS_INPUTS
define level
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(2)/base
$(1)_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PROJECT_DIR)/$(3) PROJECT_DIR=$(PROJECT_DIR) \
                  NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS) SKIP_REPORT_METRICS=1 \
                  DONT_USE_CELLS='$(LAYOUT_DONT_USE) $(LAYOUT_DONT_USE_$(2))' \
                  -o $(PROJECT_DIR)/$(BUILD)/$(1)/results/asap7/$(2)/base/1_2_yosys.v \
                  -o $(PROJECT_DIR)/$(BUILD)/$(1)/results/asap7/$(2)/base/1_2_yosys.sdc
$(1)_STAGE_INPUTS := $(call sums,flow/$(2)/config.mk $(3))

# Netlist into the layout flow, only where its content changed. The
# flow's first database holds the cells' and partitions' LEF as well.
$(BUILD)/$(1)/stamps/netlist: $(call sums,$(4) constraints/$(2).sdc) $$($(1)_STAGE_INPUTS) $(5)
	@mkdir -p $$($(1)_RESULTS) $$(@D)
	cp $(4) $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(2).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	touch $$@

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/stamps/netlist $$($(1)_STAGE_INPUTS) \
		$(call sums,$(wildcard flow/$(2)/*.tcl) flow/scan_swap.tcl flow/tapcell.tcl) $(5)
	$$($(1)_ORFS) do-floorplan
	touch $$@

# Placement, then the flow's setup repair on the placed design, whose
# result the later stages take as the placed database
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/stamps/floorplan $$($(1)_STAGE_INPUTS) $(call sums,flow/scan_stitch.tcl flow/scan_enable.tcl flow/repair_place.tcl)
	$$($(1)_ORFS) do-place do-3_6_place_repair_timing
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	touch $$@

$(BUILD)/$(1)/place/$(2).def: $(BUILD)/$(1)/stamps/place $(call sums,flow/report_place.tcl)
	@mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  PLACE_REPORT_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/place
	@cat $(BUILD)/$(1)/place/summary.txt

# Clock tree with its timing repair, one database a stage from here on
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/stamps/place $$($(1)_STAGE_INPUTS) \
		$(call sums,flow/clock_tree_pre.tcl flow/clock_tree_post.tcl tools/clock_trunk.tcl)
	$$($(1)_ORFS) do-cts
	touch $$@

# Global route, whose overflow is judged before the detailed route
$(BUILD)/$(1)/stamps/grt: $(BUILD)/$(1)/stamps/cts $(call sums,flow/route_layers.tcl)
	$$($(1)_ORFS) do-5_1_grt
	touch $$@

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/stamps/grt $(call sums,tools/repair_routed.tcl)
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Final database, DEF and netlist
$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/stamps/route
	$$($(1)_ORFS) do-finish
	touch $$@

$(BUILD)/$(1)/route/summary.txt: $(BUILD)/$(1)/stamps/final $(call sums,tools/report_route.tcl)
	@mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/tools/report_route.tcl RUN_LOG_NAME_STEM=6_route_report \
	  ROUTE_REPORT_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/route
	@cat $$@

# Stream out, the partitions' layout merged in at the top
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/stamps/final $(6)
	$$($(1)_ORFS) do-gds
	touch $$@
endef

# Synthesis of one level
# synth LEVEL, EXTRA_INPUTS
define synth
$(BUILD)/$(1)/synth/$(1).v: $(call sums,$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/$(1).sdc) $(2)
	@mkdir -p $$(@D)
	$$(call run_synth,$(1))
endef

# The scan-inserted netlist, written by the base revision's placement
$(BUILD)/oduxc_port/scan/oduxc_port_scan.v: $(BUILD)/oduxc_port/stamps/place
	@test -s $@ || { echo "no scan-inserted netlist $@"; exit 1; }
$(BUILD)/oduxc/scan/oduxc_scan.v: $(BUILD)/oduxc/stamps/place
	@test -s $@ || { echo "no scan-inserted netlist $@"; exit 1; }

$(eval $(call synth,oduxc_port,))
$(eval $(call level,oduxc_port,oduxc_port,flow/oduxc_port/config.mk,$(BUILD)/oduxc_port/synth/oduxc_port.v,,))
$(eval $(call level,oduxc_port_reduced,oduxc_port,flow/oduxc_port/reduced.mk,$(BUILD)/oduxc_port/scan/oduxc_port_scan.v,$(call sums,tools/frozen_floorplan.tcl),))

# ----------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------
# Each corner's view is written in a session of its own.
# port_views NAME: the partition layout's LEF and Liberty
define port_views
$(1)_VIEWS := $(BUILD)/$(1)/views/oduxc_port.lef \
              $(BUILD)/$(1)/views/oduxc_port_slow.lib \
              $(BUILD)/$(1)/views/oduxc_port_typical.lib \
              $(BUILD)/$(1)/views/oduxc_port_fast.lib

$$($(1)_VIEWS) &: $(BUILD)/$(1)/stamps/final $(call sums,flow/write_views.tcl constraints/oduxc_port.sdc)
	@mkdir -p $(BUILD)/$(1)/views
	for corner in slow typical fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=3_views_$$$$corner \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/views || exit 1; \
	done
endef

$(eval $(call port_views,oduxc_port))
$(eval $(call port_views,oduxc_port_reduced))
$(eval $(call port_views,oduxc_port_eco))
PORT_VIEWS := $($(PORT)_VIEWS)

$(eval $(call synth,oduxc,$(call sums,$(oduxc_port_VIEWS))))
$(eval $(call level,oduxc,oduxc,flow/oduxc/config.mk,$(BUILD)/oduxc/synth/oduxc.v,$(call sums,$(oduxc_port_VIEWS)),$(BUILD)/oduxc_port/stamps/gds))
$(eval $(call level,oduxc_reduced,oduxc,flow/oduxc/reduced.mk,$(BUILD)/oduxc/scan/oduxc_scan.v,$(call sums,$(oduxc_port_reduced_VIEWS) tools/frozen_floorplan.tcl),$(BUILD)/oduxc_port_reduced/stamps/gds))

PORT_RESULTS  = $($(PORT)_RESULTS)

# ----------------------------------------------------------------------
# Counter ECO revision
# ----------------------------------------------------------------------
# A script on the reduced revision's routed database of each level
# (eco/eco_counters.tcl with the level's edit table), then the flow's
# final stage and stream out. Nothing is synthesized or placed again.
# eco_level NAME, DESIGN, CONFIG, START NAME, EXTRA INPUTS, GDS INPUTS
define eco_level
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(2)/base
$(1)_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PROJECT_DIR)/$(3) PROJECT_DIR=$(PROJECT_DIR) \
                  NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS) SKIP_REPORT_METRICS=1 \
                  DONT_USE_CELLS='$(LAYOUT_DONT_USE) $(LAYOUT_DONT_USE_$(2))'

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(4)/stamps/final \
		$(call sums,eco/eco_counters.tcl eco/$(2)_edits.tcl $(3)) $(5)
	@mkdir -p $$($(1)_RESULTS) $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_counters.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=$(PROJECT_DIR)/$$($(4)_RESULTS)/6_final.odb ECO_EDITS=$(PROJECT_DIR)/eco/$(2)_edits.tcl \
	  ECO_SDC=$(PROJECT_DIR)/$$($(4)_RESULTS)/6_final.sdc
	touch $$@

$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/stamps/route
	$$($(1)_ORFS) do-finish
	touch $$@

$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/stamps/final $(6)
	$$($(1)_ORFS) do-gds
	touch $$@
endef

$(eval $(call eco_level,oduxc_port_eco,oduxc_port,eco/oduxc_port.mk,oduxc_port_reduced,,))

# The ECO's RTL, bench and model: copies with the patches of eco/ applied
ECO_SRC       := $(BUILD)/eco/src
ECO_PATCHES   := eco/counter_read_clear.patch eco/counter_read_clear_tb.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(ECO_SRC)/.patched: $(call sums,$(RTL_FILES) rtl/fakeregfile_128x64.sv $(wildcard tb/* model/*) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco-src equiv-eco-port equiv-eco-top
eco-src: $(ECO_SRC)/.patched $(BUILD)/eco/designs/oduxc_port.json $(BUILD)/eco/designs/oduxc.json

# The sign-off's descriptions of the ECO design: the committed ones with
# the RTL, bench and model taken from the patched copies
$(BUILD)/eco/designs/oduxc_port.json: designs/oduxc_port.json scripts/eco_design.py $(ECO_SRC)/.patched
	python3 scripts/eco_design.py $< $(ECO_SRC) eco/oduxc_port.mk $@
$(BUILD)/eco/designs/oduxc.json: design.json scripts/eco_design.py $(ECO_SRC)/.patched
	python3 scripts/eco_design.py $< $(ECO_SRC) eco/oduxc.mk $@

# The patched RTL synthesized, the reference of the sign-off's equiv check
$(BUILD)/oduxc_port_eco/synth/oduxc_port.v: RTL_FILES := $(ECO_RTL_FILES)
$(BUILD)/oduxc_port_eco/synth/oduxc_port.v: $(ECO_SRC)/.patched \
		$(call sums,tools/synth.tcl tools/tools.mk constraints/oduxc_port.sdc)
	@mkdir -p $(@D)
	$(call run_synth,oduxc_port,$(BUILD)/oduxc_port_eco/synth)

$(BUILD)/oduxc_eco/synth/oduxc.v: RTL_FILES := $(ECO_RTL_FILES)
$(BUILD)/oduxc_eco/synth/oduxc.v: SYNTH_MACRO_LIBS_oduxc := $(MACRO_LIB) $(BUILD)/oduxc_port_eco/views/oduxc_port_slow.lib
$(BUILD)/oduxc_eco/synth/oduxc.v: $(ECO_SRC)/.patched $(oduxc_port_eco_VIEWS) \
		$(call sums,tools/synth.tcl tools/tools.mk constraints/oduxc.sdc)
	@mkdir -p $(@D)
	$(call run_synth,oduxc,$(BUILD)/oduxc_eco/synth)

.PHONY: synth-eco
synth-eco: $(BUILD)/oduxc_port_eco/synth/oduxc_port.v $(BUILD)/oduxc_eco/synth/oduxc.v

# Each ECO netlist against the patched RTL
equiv-eco-port: RTL_FILES := $(ECO_RTL_FILES)
equiv-eco-port: $(BUILD)/oduxc_port_eco/stamps/final $(ECO_SRC)/.patched
	$(call run_equiv,oduxc_port,$(oduxc_port_eco_RESULTS)/6_final.v,oduxc_port_eco)

equiv-eco-top: RTL_FILES := $(ECO_RTL_FILES)
equiv-eco-top: $(BUILD)/oduxc_eco/stamps/final $(ECO_SRC)/.patched
	$(call run_equiv,oduxc,$(oduxc_eco_RESULTS)/6_final.v,oduxc_eco)

.PHONY: equiv-eco
equiv-eco: equiv-eco-port equiv-eco-top

$(eval $(call eco_level,oduxc_eco,oduxc,eco/oduxc.mk,oduxc_reduced,$(call sums,$(oduxc_port_eco_VIEWS)),$(BUILD)/oduxc_port_eco/stamps/gds))

.PHONY: eco-port eco-top eco
eco-port: $(BUILD)/oduxc_port_eco/stamps/gds $(oduxc_port_eco_VIEWS)
eco-top:  $(BUILD)/oduxc_eco/stamps/gds
eco:      eco-port eco-top

TOP_RESULTS   = $($(TOP)_RESULTS)

# ----------------------------------------------------------------------
# Views of the slice and the hand-off
# ----------------------------------------------------------------------
# The top's views are timed with the partition's view of each corner.
TOP_VIEWS := $(BUILD)/$(TOP)/views/oduxc.lef \
             $(BUILD)/$(TOP)/views/oduxc_slow.lib \
             $(BUILD)/$(TOP)/views/oduxc_typical.lib \
             $(BUILD)/$(TOP)/views/oduxc_fast.lib

$(TOP_VIEWS) &: $(BUILD)/$(TOP)/stamps/final $(PORT_VIEWS) $(call sums,flow/write_views.tcl constraints/oduxc.sdc)
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  $($(TOP)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT_DIR)/$(@D) \
	    VIEW_MACRO_LIBS="$(MACRO_LIB) $(PROJECT_DIR)/$(BUILD)/$(PORT)/views/oduxc_port_$$corner.lib" || exit 1; \
	done

# ----------------------------------------------------------------------
# Hand-off parasitics and constraints
# ----------------------------------------------------------------------
# Each routed level's SPEF, extracted with the kit's via resistances,
# and its constraints in each mode as the timer holds them on that
# layout, written as an SDC that stands alone (flow/handoff_sdc.tcl,
# scripts/handoff_sdc.py). Both steps run in OpenROAD, which reads the
# routed DEF. Every corner's Liberty is loaded for the constraints; at
# the top, with the partition's view of that corner.
HANDOFF_THREADS ?= 4
CORNER_LIBS_slow    := $(SYNTH_LIBS) $(MACRO_LIB)
CORNER_LIBS_typical := $(TYPICAL_LIBS) $(MACRO_LIB)
CORNER_LIBS_fast    := $(FAST_LIBS) $(MACRO_LIB)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# handoff_level NAME, LEVEL, REVISION, PARTITION NAME (at the top only)
define handoff_level
$(1)_HANDOFF := $(BUILD)/$(1)/handoff
$(1)_HANDOFF_LEFS := $(KIT_LEFS) $(if $(4),$(PROJECT_DIR)/$(BUILD)/$(4)/views/oduxc_port.lef)
$(1)_HANDOFF_LIBS = $$(CORNER_LIBS_$$(1)) $(if $(4),$(PROJECT_DIR)/$(BUILD)/$(4)/views/oduxc_port_$$(1).lib)

$(BUILD)/$(1)/handoff/$(2).spef: $(BUILD)/$(1)/stamps/final $(call sums,flow/handoff_extract.tcl) $(if $(4),$$($(4)_VIEWS))
	@mkdir -p $$(@D)
	HANDOFF_LEFS='$$($(1)_HANDOFF_LEFS)' HANDOFF_DEF=$$($(1)_RESULTS)/6_final.def HANDOFF_SPEF=$$@.part \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	  flow/handoff_extract.tcl > $$(@D)/extract.log 2>&1 || { tail -5 $$(@D)/extract.log; exit 1; }
	mv $$@.part $$@

$(BUILD)/$(1)/handoff/$(2)_%.raw: $(BUILD)/$(1)/handoff/$(2).spef $(call sums,flow/handoff_sdc.tcl constraints/$(2).sdc)
	HANDOFF_LEFS='$$($(1)_HANDOFF_LEFS)' HANDOFF_DEF=$$($(1)_RESULTS)/6_final.def HANDOFF_SPEF=$$< \
	  HANDOFF_MODE=$$* HANDOFF_PROJECT_SDC=$(PROJECT_DIR)/constraints/$(2).sdc HANDOFF_RAW=$$@.part \
	  HANDOFF_LIBS_slow='$$(call $(1)_HANDOFF_LIBS,slow)' \
	  HANDOFF_LIBS_typical='$$(call $(1)_HANDOFF_LIBS,typical)' \
	  HANDOFF_LIBS_fast='$$(call $(1)_HANDOFF_LIBS,fast)' \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl \
	  > $$(@D)/sdc_$$*.log 2>&1 || { tail -5 $$(@D)/sdc_$$*.log; exit 1; }
	mv $$@.part $$@

$(BUILD)/$(1)/handoff/$(2)_%.sdc: $(BUILD)/$(1)/handoff/$(2)_%.raw $(call sums,scripts/handoff_sdc.py)
	python3 scripts/handoff_sdc.py $$< $(2) $$* $(3) $$@
endef

$(eval $(call handoff_level,oduxc_port,oduxc_port,base,))
$(eval $(call handoff_level,oduxc,oduxc,base,oduxc_port))
$(eval $(call handoff_level,oduxc_port_reduced,oduxc_port,reduced,))
$(eval $(call handoff_level,oduxc_reduced,oduxc,reduced,oduxc_port_reduced))
$(eval $(call handoff_level,oduxc_port_eco,oduxc_port,eco,))
$(eval $(call handoff_level,oduxc_eco,oduxc,eco,oduxc_port_eco))
.SECONDARY: $(foreach name,oduxc_port oduxc_port_reduced,$(foreach mode,func shift,$(BUILD)/$(name)/handoff/oduxc_port_$(mode).raw)) \
            $(foreach name,oduxc oduxc_reduced oduxc_eco,$(foreach mode,func shift,$(BUILD)/$(name)/handoff/oduxc_$(mode).raw)) \
            $(foreach mode,func shift,$(BUILD)/oduxc_port_eco/handoff/oduxc_port_$(mode).raw)

# Each level's GDS, netlist, SPEF, DEF, views, SDC of each mode and pin
# table, under the revision's name; then the hand-off check reads every
# SDC as delivered (scripts/handoff_check.py), and refuses two faulty
# SDCs: one that names a port the partition lacks, and the project's own
# constraints, which source the sign-off helper and read variables.
HANDOFF       := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK  := $(BUILD)/own/handoff/$(REVISION)
HANDOFF_REFERENCE ?= $(if $(filter eco,$(REVISION)),runs/eco-02-slack.csv,runs/signoff-14-slack.csv)
HANDOFF_JOBS  ?= 6
HANDOFF_FILES := $(foreach name,$(PORT):oduxc_port $(TOP):oduxc,$(foreach mode,func shift, \
                   $(BUILD)/$(word 1,$(subst :, ,$(name)))/handoff/$(word 2,$(subst :, ,$(name)))_$(mode).sdc))

run_handoff_check = python3 scripts/handoff_check.py --handoff $(HANDOFF) --revision $(REVISION) \
  --reference $(HANDOFF_REFERENCE) --timer $$(command -v openroad) --jobs $(HANDOFF_JOBS) \
  --kit-lefs '$(KIT_LEFS)' --libs-slow '$(CORNER_LIBS_slow)' --libs-typical '$(CORNER_LIBS_typical)' \
  --libs-fast '$(CORNER_LIBS_fast)'

.PHONY: handoff check-handoff check-handoff-case
handoff: $(BUILD)/$(PORT)/stamps/gds $(BUILD)/$(TOP)/stamps/gds $(PORT_VIEWS) $(TOP_VIEWS) $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	for level in oduxc_port oduxc; do \
	  name=$$([ $$level = oduxc ] && echo $(TOP) || echo $(PORT)); \
	  results=$(BUILD)/$$name/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level; \
	  for kind in gds v def; do cp $$results/6_final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	  cp $(BUILD)/$$name/handoff/$$level.spef $(BUILD)/$$name/handoff/$${level}_func.sdc \
	     $(BUILD)/$$name/handoff/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	  cp $(BUILD)/$$name/views/$$level.lef $(BUILD)/$$name/views/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	  tclsh scripts/pin_list.tcl $$results/6_final.def $(HANDOFF)/$$level/$${level}_pins.csv || exit 1; \
	  git log -1 --format='%H %cd' > $(HANDOFF)/$$level/commit.txt; \
	done
	@ls -l $(HANDOFF)/*
	$(MAKE) --no-print-directory -j1 check-handoff REVISION=$(REVISION)
	$(MAKE) --no-print-directory -j1 check-handoff-case REVISION=$(REVISION)

check-handoff:
	@mkdir -p $(HANDOFF_WORK)
	$(run_handoff_check) --work $(HANDOFF_WORK) | tee $(HANDOFF_WORK)/check.log
	@cp $(HANDOFF_WORK)/check.log $(HANDOFF)/handoff_check.txt

# A hand-off SDC that names a port the partition lacks, and the project's
# constraints as they stand, each read in place of the partition's func SDC
check-handoff-case:
	@mkdir -p $(HANDOFF_WORK)/case
	! $(run_handoff_check) --work $(HANDOFF_WORK)/case --only oduxc_port:func:slow \
	  --sdc oduxc_port:func:tests/cases/handoff/bad_port.sdc | tee $(HANDOFF_WORK)/case/bad_port.log
	grep -q "reading the SDC: .*rx_bogus" $(HANDOFF_WORK)/case/bad_port.log
	grep -q "check_setup: .*unconstrained" $(HANDOFF_WORK)/case/bad_port.log
	! $(run_handoff_check) --work $(HANDOFF_WORK)/case --only oduxc_port:func:slow \
	  --sdc oduxc_port:func:constraints/oduxc_port.sdc | tee $(HANDOFF_WORK)/case/source.log
	grep -q "commands is no SDC command of the hand-off: .*source" $(HANDOFF_WORK)/case/source.log
	grep -q "commands holds a variable or Tcl command: .*set_input_delay" $(HANDOFF_WORK)/case/source.log

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------
CHECK_LEFS_oduxc_port := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_LEFS_oduxc      := $(CHECK_LEFS_oduxc_port) $(PROJECT_DIR)/$(BUILD)/$(PORT)/views/oduxc_port.lef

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
place-port:    $(BUILD)/$(PORT)/place/oduxc_port.def
abstract-port: $(PORT_VIEWS)
synth-top:     $(BUILD)/oduxc/synth/oduxc.v
place-top:     $(BUILD)/$(TOP)/place/oduxc.def
synth:         synth-port synth-top
place:         place-port place-top

check-port: $(BUILD)/$(PORT)/place/oduxc_port.def
	CHECK_SCAN_RECORD=$(BUILD)/$(PORT)/scan/placed.txt $(call check_floorplan,oduxc_port,$<)

check-top: $(BUILD)/$(TOP)/place/oduxc.def
	CHECK_SCAN_RECORD=$(BUILD)/$(TOP)/scan/placed.txt $(call check_floorplan,oduxc,$<)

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


# ----------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------
# The routed summary is held to the flow's fault rules; an item that
# fails passes only where signoff/pending lists it.
.PHONY: cts-port cts-top grt-port grt-top route-port route-top route gds
.PHONY: equiv equiv-port equiv-top check-flow-case
cts-port: $(BUILD)/$(PORT)/stamps/cts
cts-top:  $(BUILD)/$(TOP)/stamps/cts
grt-port: $(BUILD)/$(PORT)/stamps/grt
grt-top:  $(BUILD)/$(TOP)/stamps/grt

route-port: $(BUILD)/$(PORT)/route/summary.txt
	python3 scripts/check_flow.py $(PORT) $< signoff/pending oduxc_port

route-top: $(BUILD)/$(TOP)/route/summary.txt
	python3 scripts/check_flow.py $(TOP) $< signoff/pending oduxc

route: route-port route-top

gds: $(BUILD)/$(PORT)/stamps/gds $(BUILD)/$(TOP)/stamps/gds

# A routed summary with known faults, which the check must refuse
check-flow-case:
	! python3 scripts/check_flow.py oduxc_port tests/cases/check_flow/bad_summary.txt tests/cases/check_flow/pending

# Each level's final netlist against the RTL
equiv: equiv-port equiv-top

equiv-port: $(BUILD)/$(PORT)/stamps/final
	$(call run_equiv,oduxc_port,$(PORT_RESULTS)/6_final.v,$(PORT))

equiv-top: $(BUILD)/$(TOP)/stamps/final
	$(call run_equiv,oduxc,$(TOP_RESULTS)/6_final.v,$(TOP))

# Free long-wire tracks across the routed top's spine
.PHONY: spine-tracks
spine-tracks: $(BUILD)/$(TOP)/stamps/final
	SPINE_ODB=$(TOP_RESULTS)/6_final.odb $(PNR_EXE) -exit -no_init -threads 2 scripts/spine_tracks.tcl \
	  | grep -E '^(spine|M[46] |free|FAIL|[0-9]+ M7)'

# The routed slice of the revision as a floorplan: the die, the
# partitions' outlines and macros, and the placed logic of both levels
doc/images/$(TOP)_floorplan.png: $(BUILD)/$(TOP)/stamps/final $(BUILD)/$(PORT)/stamps/final $(PORT_VIEWS) \
		scripts/floorplan_picture.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/floorplan_picture.py -rd lefs='$(CHECK_LEFS_oduxc_port) $(PROJECT_DIR)/$(BUILD)/$(PORT)/views/oduxc_port.lef' \
	  -rd def=$(TOP_RESULTS)/6_final.def -rd block=$(PROJECT_DIR)/$(PORT_RESULTS)/6_final.def \
	  -rd png=$(PROJECT_DIR)/$@ -rd width=1000 2>&1 | grep -v '^Warning: No mapping' || true
	@test -s $@

.PHONY: flat-timing picture
flat-timing: $(FLAT)/func_slow.txt
picture:     doc/images/$(TOP)_floorplan.png

clean:
	rm -rf $(BUILD)/oduxc_port $(BUILD)/oduxc $(BUILD)/oduxc_port_reduced $(BUILD)/oduxc_reduced \
	  $(SUMS) $(FLAT) $(BUILD)/handoff

# ======================================================================
# Project checks beside the sign-off command
# ----------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------
# Both revisions and the counter ECO to GDS, then the sign-off command on
# each level. A top counts each partition with the power of that
# partition's own run and needs that run to have passed, so each
# revision's top starts once its own partition's run has ended. The own
# checks of the three revisions run one after another beside the three
# partitions, which run side by side; no top starts before the own checks
# have ended. The tops then start in the order their partitions end, each
# at least SIGNOFF_TOP_GAP seconds after the one before: a top's run held
# up to 17 GB in its first 27 minutes and about 9 GB after them, and three
# tops started within 11 minutes, with the own checks beside them, ran out
# of the machine's 47 GB (signoff-15). The pin and chain order comparisons run
# last. Every step runs, and the target fails unless each level ends
# SIGNOFF PASS and every check passes.
SIGNOFF_PORT_CORES ?= 5
SIGNOFF_TOP_CORES  ?= 5
SIGNOFF_TOP_GAP    ?= 1800
SIGNOFF_ARGS       ?=
SIGNOFF_LOGS       := $(BUILD)/logs

# run_signoff CONFIG, CORES: the full sign-off of one level, judged on its verdict
run_signoff = { signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_$(1).log 2>&1; \
  tail -3 $(SIGNOFF_LOGS)/signoff_$(1).log; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_$(1).log; }

# top_gate TOP: waits for the own checks to end, then, holding a lock that
# one top at a time takes, until SIGNOFF_TOP_GAP seconds have passed since
# the last top started; marks this top's start
top_gate = { until [ -e $(SIGNOFF_LOGS)/own_checks.ended ]; do sleep 30; done; \
  flock $(SIGNOFF_LOGS)/top_start.lock sh -c ' \
    if [ -e $(SIGNOFF_LOGS)/top_start.last ]; then \
      while [ $$(( $$(date +%s) - $$(stat -c %Y $(SIGNOFF_LOGS)/top_start.last) )) -lt $(SIGNOFF_TOP_GAP) ]; do sleep 20; done; \
    fi; touch $(SIGNOFF_LOGS)/top_start.last'; \
  echo "make signoff: $(1) starts at $$(date -u +%H:%M:%S)"; }

# run_revision PARTITION, TOP: the partition's run, then the top's, which
# runs whatever the partition's verdict; fails if either fails
run_revision = { $(call run_signoff,$(1),$(SIGNOFF_PORT_CORES)); port=$$?; \
  $(call top_gate,$(2)); \
  $(call run_signoff,$(2),$(SIGNOFF_TOP_CORES)) && [ $$port -eq 0 ]; }

# run_own REVISION: the own checks of one revision, logged; notes a failure
run_own = { $(MAKE) own-checks REVISION=$(1) > $(SIGNOFF_LOGS)/own_checks_$(1).log 2>&1 \
  || touch $(SIGNOFF_LOGS)/own_checks.failed; tail -2 $(SIGNOFF_LOGS)/own_checks_$(1).log; }

.PHONY: signoff
signoff:
	$(MAKE) gds NUM_CORES=$(NUM_CORES)
	$(MAKE) gds REVISION=reduced NUM_CORES=$(NUM_CORES)
	$(MAKE) eco eco-src synth-eco NUM_CORES=$(NUM_CORES)
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/own_checks.ended $(SIGNOFF_LOGS)/own_checks.failed \
	  $(SIGNOFF_LOGS)/top_start.last $(SIGNOFF_LOGS)/top_start.lock
	@status=0; \
	( $(call run_own,base); $(call run_own,reduced); $(call run_own,eco); \
	  touch $(SIGNOFF_LOGS)/own_checks.ended ) & own=$$!; \
	( $(call run_revision,oduxc_port,oduxc) ) & base=$$!; \
	( $(call run_revision,oduxc_port_reduced,oduxc_reduced) ) & reduced=$$!; \
	( $(call run_revision,oduxc_port_eco,oduxc_eco) ) & eco=$$!; \
	wait $$own; [ -e $(SIGNOFF_LOGS)/own_checks.failed ] && status=1; \
	wait $$base || status=1; \
	wait $$reduced || status=1; \
	wait $$eco || status=1; \
	$(MAKE) check-pins check-chain-order check-pins-eco check-chain-order-eco || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every level of every revision signed off"; \
	else echo "make signoff: not signed off, see build/logs and signoff/pending"; fi; \
	exit $$status

# ======================================================================
# Each check reads the files as they stand and fails on one that is
# missing or older than its level's layout stage, so none of them starts
# a layout run. OWN_STAGE picks the routed views (the default) or the
# placed ones; each path can still be set on its own. Each case target
# passes only if its check refuses the faulty input in tests/cases.
OWN_THREADS ?= 4
OWN_STAGE   ?= routed
OWN         := $(BUILD)/own/$(REVISION)
OWN_SIM     := SIM=$(SIM) SIM_THREADS=$(OWN_THREADS)

ifeq ($(OWN_STAGE),routed)
OWN_DEF_oduxc_port     ?= $(PORT_RESULTS)/6_final.def
OWN_DEF_oduxc          ?= $(TOP_RESULTS)/6_final.def
OWN_NETLIST_oduxc_port ?= $(PORT_RESULTS)/6_final.v
OWN_NETLIST_oduxc      ?= $(TOP_RESULTS)/6_final.v
OWN_STAMP_oduxc_port   ?= $(BUILD)/$(PORT)/stamps/$(if $(filter eco,$(REVISION)),route,cts)
OWN_STAMP_oduxc        ?= $(BUILD)/$(TOP)/stamps/$(if $(filter eco,$(REVISION)),route,cts)
OWN_SPEF_oduxc_port    ?= $(PORT_RESULTS)/6_final.spef
OWN_SPEF_oduxc         ?= $(TOP_RESULTS)/6_final.spef
OWN_TREE               ?= 1
else
OWN_DEF_oduxc_port     ?= $(BUILD)/$(PORT)/place/oduxc_port.def
OWN_DEF_oduxc          ?= $(BUILD)/$(TOP)/place/oduxc.def
OWN_NETLIST_oduxc_port ?= $(FLAT)/oduxc_port.v
OWN_NETLIST_oduxc      ?= $(FLAT)/oduxc.v
OWN_STAMP_oduxc_port   ?= $(BUILD)/$(PORT)/stamps/place
OWN_STAMP_oduxc        ?= $(BUILD)/$(TOP)/stamps/place
OWN_SPEF_oduxc_port    ?= $(FLAT)/oduxc_port.spef
OWN_SPEF_oduxc         ?= $(FLAT)/oduxc.spef
OWN_TREE               ?= 0
endif
OWN_RECORD_oduxc_port  ?= $(OWN)/scan/oduxc_port_$(OWN_STAGE).txt
OWN_RECORD_oduxc       ?= $(OWN)/scan/oduxc_$(OWN_STAGE).txt

# own_fresh CHECK, LEVEL, FILES: fails on a file that is missing or
# older than the level's stage
own_fresh = for file in $(3); do \
  if [ ! -e $$file ] || [ $$file -ot $(OWN_STAMP_$(2)) ]; then \
    echo "FAIL $(1) $(2): $$file is missing or older than $(OWN_STAMP_$(2))"; exit 1; \
  fi; done

# own_hierarchy CHECK: fails when the partition's views are older than
# its netlist or differ from the content that the top was last built on,
# or the top's stage predates that build, so that the top was laid out
# around another partition
own_hierarchy = for view in $(PORT_VIEWS); do \
  if [ $$view -ot $(OWN_NETLIST_oduxc_port) ] || ! sha256sum $$view | cmp -s - $(SUMS)/$$view.sha \
      || [ ! $(OWN_STAMP_oduxc) -nt $(SUMS)/$$view.sha ]; then \
    echo "FAIL $(1) oduxc: $(OWN_STAMP_oduxc) was not built on the present $$view, rebuild the top"; exit 1; \
  fi; done

# own_record LEVEL: the chain record of the level's DEF, traced again by
# the floorplan check when the record under $(OWN) is older than the DEF.
# The floorplan check's own verdict is not this check's, but its record
# must come out newer than the DEF.
own_record = case $(OWN_RECORD_$(1)) in $(OWN)/*) \
  if [ ! $(OWN_RECORD_$(1)) -nt $(OWN_DEF_$(1)) ]; then \
    mkdir -p $(OWN)/scan; \
    CHECK_SCAN_RECORD=$(OWN_RECORD_$(1)) $(call check_floorplan,$(1),$(OWN_DEF_$(1))) \
      > $(OWN_RECORD_$(1)).log 2>&1; \
    [ $(OWN_RECORD_$(1)) -nt $(OWN_DEF_$(1)) ] || \
      { echo "FAIL scan record $(1): no chains traced from $(OWN_DEF_$(1)), see $(OWN_RECORD_$(1)).log"; exit 1; }; \
  fi;; esac

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------
.PHONY: check-scan check-scan-port check-scan-top check-scan-case
check-scan: check-scan-port check-scan-top

check-scan-port:
	@$(call own_fresh,scan shift,oduxc_port,$(OWN_DEF_oduxc_port) $(OWN_NETLIST_oduxc_port))
	@$(call own_record,oduxc_port)
	@$(call own_fresh,scan shift,oduxc_port,$(OWN_RECORD_oduxc_port))
	$(OWN_SIM) scripts/scan_shift.sh oduxc_port $(OWN_NETLIST_oduxc_port) $(OWN_RECORD_oduxc_port)

check-scan-top:
	@$(call own_hierarchy,scan shift)
	@$(call own_fresh,scan shift,oduxc_port,$(OWN_DEF_oduxc_port) $(OWN_NETLIST_oduxc_port))
	@$(call own_fresh,scan shift,oduxc,$(OWN_DEF_oduxc) $(OWN_NETLIST_oduxc))
	@$(call own_record,oduxc_port)
	@$(call own_record,oduxc)
	@$(call own_fresh,scan shift,oduxc_port,$(OWN_RECORD_oduxc_port))
	@$(call own_fresh,scan shift,oduxc,$(OWN_RECORD_oduxc))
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

# The ECO's own checks take the RTL with its patch
ifeq ($(REVISION),eco)
check-reset-rtl: RTL_FILES := $(ECO_RTL_FILES)
check-reset-rtl: $(ECO_SRC)/.patched
endif
check-reset-rtl:
	$(OWN_SIM) RESET_WORK=$(OWN)/reset_xcheck/rtl RESET_LABEL=RTL scripts/reset_xcheck.sh oduxc $(RTL_FILES)

check-reset-port:
	@$(call own_fresh,reset X check,oduxc_port,$(OWN_NETLIST_oduxc_port))
	$(OWN_SIM) RESET_LABEL=$(OWN_NETLIST_oduxc_port) scripts/reset_xcheck.sh oduxc_port \
	  rtl/fakeregfile_128x64.sv $(OWN_NETLIST_oduxc_port)

check-reset-top:
	@$(call own_hierarchy,reset X check)
	@$(call own_fresh,reset X check,oduxc_port,$(OWN_NETLIST_oduxc_port))
	@$(call own_fresh,reset X check,oduxc,$(OWN_NETLIST_oduxc))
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
.PHONY: check-vt check-vt-port check-vt-top check-vt-case
check-vt: check-vt-port check-vt-top

check-vt-port:
	@$(call own_fresh,vt mix,oduxc_port,$(OWN_DEF_oduxc_port))
	tclsh scripts/vt_mix.tcl oduxc_port $(OWN_DEF_oduxc_port)

check-vt-top:
	@$(call own_fresh,vt mix,oduxc,$(OWN_DEF_oduxc))
	tclsh scripts/vt_mix.tcl oduxc $(OWN_DEF_oduxc)

check-vt-case:
	@mkdir -p $(OWN)
	! tclsh scripts/vt_mix.tcl oduxc_port tests/cases/vt_mix/bad_port.def | tee $(OWN)/vt_mix_case.log
	grep -q '^FAIL vt mix oduxc_port: SLVT 30.0%' $(OWN)/vt_mix_case.log

# ----------------------------------------------------------------------
# Partition utilization and channels at the top
# ----------------------------------------------------------------------
# The limit is the routed partition's at either stage: 60% in the base
# revision and 66% in the reduced one.
UTIL_LIMIT_base    := 60
UTIL_LIMIT_reduced := 66
UTIL_LIMIT_eco     := 66
.PHONY: check-util check-util-port check-util-top check-util-case
check-util: check-util-port check-util-top

check-util-port:
	@$(call own_fresh,utilization,oduxc_port,$(OWN_DEF_oduxc_port))
	UTIL_STAGE=$(OWN_STAGE) UTIL_LIMIT=$(UTIL_LIMIT_$(REVISION)) tclsh scripts/utilization.tcl oduxc_port $(OWN_DEF_oduxc_port) $(CHECK_LEFS_oduxc_port)

check-util-top:
	@$(call own_hierarchy,channels)
	@$(call own_fresh,channels,oduxc,$(OWN_DEF_oduxc))
	tclsh scripts/utilization.tcl oduxc $(OWN_DEF_oduxc) $(CHECK_LEFS_oduxc)

check-util-case:
	@mkdir -p $(OWN)
	! tclsh scripts/utilization.tcl oduxc_port tests/cases/utilization/bad_port.def $(CHECK_LEFS_oduxc_port) \
	  | tee $(OWN)/utilization_case.log
	! tclsh scripts/utilization.tcl oduxc tests/cases/utilization/bad_top.def tests/cases/utilization/oduxc_port.lef \
	  | tee -a $(OWN)/utilization_case.log
	grep -q '^FAIL utilization oduxc_port: 64.3% of the core' $(OWN)/utilization_case.log
	grep -q '^FAIL channels oduxc: widest channel 15.01 um' $(OWN)/utilization_case.log

# ----------------------------------------------------------------------
# Clock insertion delay and skew, flat hierarchy
# ----------------------------------------------------------------------
# The hierarchy is read and constrained by the flat timing script, from
# links to the stage's netlists and parasitics, with its reports written
# beside this check's log. At the routed stage the constraints are read
# as after the clock tree, with propagated clocks.
OWN_CLOCK    := $(OWN)/clock_skew
OWN_VIEWS    := $(OWN_CLOCK)/views
OWN_LIBS     := FLAT_LIBS='$(SYNTH_LIBS) $(MACRO_LIB)'

# own_views: links to the stage's netlists and parasitics of both levels
own_views = mkdir -p $(OWN_VIEWS); \
  for level in oduxc_port oduxc; do rm -f $(OWN_VIEWS)/$$level.v $(OWN_VIEWS)/$$level.spef; done; \
  ln -s $(abspath $(OWN_NETLIST_oduxc_port)) $(OWN_VIEWS)/oduxc_port.v; \
  ln -s $(abspath $(OWN_SPEF_oduxc_port)) $(OWN_VIEWS)/oduxc_port.spef; \
  ln -s $(abspath $(OWN_NETLIST_oduxc)) $(OWN_VIEWS)/oduxc.v; \
  ln -s $(abspath $(OWN_SPEF_oduxc)) $(OWN_VIEWS)/oduxc.spef

# run_clock_skew LOG, LOAD: the check on one loaded design, as one command
run_clock_skew = { mkdir -p $(OWN_CLOCK); echo "clock tree check on $(2), log $(1)"; \
  $(OWN_LIBS) FLAT_DIR=$(OWN_VIEWS) FLAT_MODE=func FLAT_REPORT=$(OWN_CLOCK)/func_slow.txt CLOCK_LOAD=$(2) \
  CLOCK_TREE_BUILT=$(OWN_TREE) \
  timeout 900 $(PNR_EXE) -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(clock |core_clk|ring_clk|PASS|FAIL)' $(1); \
  [ $$status -eq 0 ] && grep -q '^PASS clock tree:' $(1); }

.PHONY: check-clock check-clock-case
check-clock:
	@$(call own_hierarchy,clock tree)
	@$(call own_fresh,clock tree,oduxc_port,$(OWN_NETLIST_oduxc_port) $(OWN_SPEF_oduxc_port))
	@$(call own_fresh,clock tree,oduxc,$(OWN_NETLIST_oduxc) $(OWN_SPEF_oduxc))
	@$(call own_views)
	@$(call run_clock_skew,$(OWN_CLOCK)/flat.log,scripts/flat_timing.tcl)

# A branch of forty buffers in each partition, and the same hierarchy
# with ideal clocks
check-clock-case: OWN_TREE := 0
check-clock-case:
	@! $(call run_clock_skew,$(OWN_CLOCK)/case_tree.log,tests/cases/clock_skew/tree.tcl)
	grep -q '^FAIL clock tree core_clk: insertion delay 962.8 ps' $(OWN_CLOCK)/case_tree.log
	@! $(call run_clock_skew,$(OWN_CLOCK)/case_ideal.log,tests/cases/clock_skew/ideal.tcl)
	grep -q '^FAIL clock tree: no clock tree yet' $(OWN_CLOCK)/case_ideal.log

# ----------------------------------------------------------------------
# Flat timing of the hierarchy
# ----------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, in both modes, on
# the same links as the clock tree check.
OWN_FLAT := $(OWN)/flat_timing

# run_flat MODE, CHECK, LIBS, NAME: one flat timing run, judged
run_flat = { mkdir -p $(OWN_FLAT); \
  FLAT_DIR=$(OWN_VIEWS) FLAT_LIBS='$(3) $(MACRO_LIB)' FLAT_MODE=$(1) FLAT_CHECK=$(2) FLAT_TREE=$(OWN_TREE) \
  FLAT_REPORT=$(OWN_FLAT)/$(4).txt FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
  timeout 900 $(PNR_EXE) -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(OWN_FLAT)/$(4).log 2>&1; \
  flat_status=$$?; grep -E '^(PASS|FAIL) flat timing' $(OWN_FLAT)/$(4).log; \
  [ $$flat_status -eq 0 ] && grep -q '^PASS flat timing' $(OWN_FLAT)/$(4).log; }

.PHONY: check-flat check-flat-case
check-flat:
	@$(call own_hierarchy,flat timing)
	@$(call own_fresh,flat timing,oduxc_port,$(OWN_NETLIST_oduxc_port) $(OWN_SPEF_oduxc_port))
	@$(call own_fresh,flat timing,oduxc,$(OWN_NETLIST_oduxc) $(OWN_SPEF_oduxc))
	@$(call own_views)
	@status=0; \
	for mode in func shift; do \
	  $(call run_flat,$$mode,setup,$(SYNTH_LIBS),$${mode}_slow_setup) || status=1; \
	  $(call run_flat,$$mode,hold,$(FAST_LIBS),$${mode}_fast_hold) || status=1; \
	done; exit $$status

# The same hierarchy with 100 ps more setup and hold uncertainty
check-flat-case: FLAT_EXTRA_SDC := $(PROJECT_DIR)/tests/cases/flat_timing/uncertainty.sdc
check-flat-case: OWN_FLAT := $(OWN)/flat_timing/case
check-flat-case:
	@$(call own_views)
	@! $(call run_flat,func,setup,$(SYNTH_LIBS),func_slow_setup)
	@! $(call run_flat,func,hold,$(FAST_LIBS),func_fast_hold)
	grep -q '^FAIL flat timing func setup: worst slack' $(OWN_FLAT)/func_slow_setup.log
	grep -q '^FAIL flat timing func hold: worst slack' $(OWN_FLAT)/func_fast_hold.log

# ----------------------------------------------------------------------
# Buffer macro activity
# ----------------------------------------------------------------------
# The slice bench with a checker bound to every buffer macro: each write
# carries a data word taken from a line, each read a word that a port
# sends (specification, section 3.2). The sign-off's bench may not reach
# inside the design, so this runs as a check of its own.
MACRO_RUNS ?= entries workload xconnect slip cm_zero

.PHONY: check-macro check-macro-case
check-macro:
	$(OWN_SIM) MACRO_WORK=$(OWN)/macro_check scripts/macro_check.sh $(MACRO_RUNS)

# A stuff word written and a macro read in every cycle
check-macro-case:
	@mkdir -p $(OWN)
	! $(OWN_SIM) MACRO_WORK=$(OWN)/macro_check/case_write MACRO_RTL=tests/cases/macro_check/trib_buffer.sv \
	  scripts/macro_check.sh entries | tee $(OWN)/macro_check_case.log
	! $(OWN_SIM) MACRO_WORK=$(OWN)/macro_check/case_read MACRO_RTL=tests/cases/macro_check/buffer_read.sv \
	  scripts/macro_check.sh workload | tee -a $(OWN)/macro_check_case.log
	grep -q 'FAIL macro check entries: .*macro write of 0000000000000000 with no data word' $(OWN)/macro_check_case.log
	grep -q 'FAIL macro check workload: .*macro read of .* which no port sends' $(OWN)/macro_check_case.log

# ----------------------------------------------------------------------
# Pins of the two revisions
# ----------------------------------------------------------------------
# Each level's pin tables of both revisions, then their comparison.
PINS                    := $(BUILD)/own/pins
PINS_BASE_oduxc_port    ?= $(oduxc_port_RESULTS)/6_final.def
PINS_BASE_oduxc         ?= $(oduxc_RESULTS)/6_final.def
PINS_REDUCED_oduxc_port ?= $(oduxc_port_reduced_RESULTS)/6_final.def
PINS_REDUCED_oduxc      ?= $(oduxc_reduced_RESULTS)/6_final.def
PIN_CASES               := tests/cases/pin_compare

# pin_compare LEVEL, BASE DEF, REDUCED DEF
pin_compare = for def in $(2) $(3); do \
    [ -s $$def ] || { echo "FAIL pin comparison $(1): no DEF $$def"; exit 1; }; done; \
  mkdir -p $(PINS) && \
  tclsh scripts/pin_list.tcl $(2) $(PINS)/$(1)_base.csv && \
  tclsh scripts/pin_list.tcl $(3) $(PINS)/$(1)_reduced.csv && \
  python3 scripts/pin_compare.py $(1) $(PINS)/$(1)_base.csv $(PINS)/$(1)_reduced.csv \
    | tee $(PINS)/$(1)_compare.log

.PHONY: check-pins check-pins-port check-pins-top check-pins-case
check-pins: check-pins-port check-pins-top

check-pins-port:
	@$(call pin_compare,oduxc_port,$(PINS_BASE_oduxc_port),$(PINS_REDUCED_oduxc_port))

check-pins-top:
	@$(call pin_compare,oduxc,$(PINS_BASE_oduxc),$(PINS_REDUCED_oduxc))

# A west pin moved and two north pins swapped, and unreadable tables
check-pins-case:
	@mkdir -p $(PINS)
	python3 scripts/pin_compare.py oduxc $(PIN_CASES)/base.csv $(PIN_CASES)/good_reduced.csv \
	  | tee $(PINS)/case.log
	! python3 scripts/pin_compare.py oduxc $(PIN_CASES)/base.csv $(PIN_CASES)/bad_reduced.csv \
	  | tee -a $(PINS)/case.log
	grep -qF 'pin ring_in_data[1]: west moved, centre (0.042, 5.532) -> (0.042, 5.772) um' $(PINS)/case.log
	grep -qF 'north order: place 1 from the west holds mf_sync -> core_clk' $(PINS)/case.log
	grep -q '^FAIL pin comparison oduxc: 5 differences' $(PINS)/case.log
	for input in empty missing_column bad_row; do \
	  ! python3 scripts/pin_compare.py oduxc $(PIN_CASES)/base.csv $(PIN_CASES)/$$input.csv \
	    | tee -a $(PINS)/case.log || exit 1; \
	done
	test $$(grep -c '^FAIL pin comparison oduxc: unreadable input' $(PINS)/case.log) -eq 3

# ----------------------------------------------------------------------
# Scan chain order of the two revisions
# ----------------------------------------------------------------------
# Each level's routed DEF of both revisions is traced from every scan_in
# by the floorplan check, which writes each chain's flops in order; the
# two orders must be the same. The floorplan check's own verdict is not
# this check's (it holds the reduced DEF to the base outline), but it must
# write an order that is newer than its DEF.
ORDER := $(BUILD)/own/chain_order
ORDER_LEFS_oduxc_port         := $(CHECK_LEFS_oduxc_port)
ORDER_LEFS_oduxc_port_reduced := $(CHECK_LEFS_oduxc_port)
ORDER_LEFS_oduxc              := $(CHECK_LEFS_oduxc_port) $(PROJECT_DIR)/$(BUILD)/oduxc_port/views/oduxc_port.lef
ORDER_LEFS_oduxc_reduced      := $(CHECK_LEFS_oduxc_port) $(PROJECT_DIR)/$(BUILD)/oduxc_port_reduced/views/oduxc_port.lef
ORDER_LEFS_oduxc_port_eco     := $(CHECK_LEFS_oduxc_port)
ORDER_LEFS_oduxc_eco          := $(CHECK_LEFS_oduxc_port) $(PROJECT_DIR)/$(BUILD)/oduxc_port_eco/views/oduxc_port.lef
ORDER_CASES                   := tests/cases/chain_order

# chain_trace LEVEL, NAME: the order of one revision's routed DEF
chain_trace = def=$(BUILD)/$(2)/results/asap7/$(1)/base/6_final.def; \
  [ -s $$def ] || { echo "FAIL chain order $(1): no DEF $$def"; exit 1; }; \
  CHECK_LEVEL=$(1) CHECK_DEF=$$def CHECK_CONFIG=flow/$(1)/config.mk \
    CHECK_LEFS='$(ORDER_LEFS_$(2))' CHECK_SCAN_ORDER=$(ORDER)/$(2).txt \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl > $(ORDER)/$(2).log 2>&1; \
  [ $(ORDER)/$(2).txt -nt $$def ] || \
    { echo "FAIL chain order $(1): no order traced from $$def, see $(ORDER)/$(2).log"; exit 1; }

# chain_order LEVEL, BASE NAME, REDUCED NAME: both orders, then the comparison
chain_order = mkdir -p $(ORDER) && \
  { $(call chain_trace,$(1),$(2)); } && { $(call chain_trace,$(1),$(3)); } && \
  python3 scripts/chain_compare.py $(1) $(ORDER)/$(2).txt $(ORDER)/$(3).txt | tee $(ORDER)/$(1)_compare.log

.PHONY: check-chain-order check-chain-order-port check-chain-order-top check-chain-order-case
check-chain-order: check-chain-order-port check-chain-order-top

check-chain-order-port:
	@$(call chain_order,oduxc_port,oduxc_port,oduxc_port_reduced)

check-chain-order-top:
	@$(call chain_order,oduxc,oduxc,oduxc_reduced)

# The counter ECO against the reduced revision it was made on
.PHONY: check-chain-order-eco check-pins-eco
check-chain-order-eco:
	@$(call chain_order,oduxc_port,oduxc_port_reduced,oduxc_port_eco)
	@$(call chain_order,oduxc,oduxc_reduced,oduxc_eco)

check-pins-eco:
	@$(call pin_compare,oduxc_port_eco,$(PINS_REDUCED_oduxc_port),$(oduxc_port_eco_RESULTS)/6_final.def)
	@$(call pin_compare,oduxc_eco,$(PINS_REDUCED_oduxc),$(oduxc_eco_RESULTS)/6_final.def)

# Two flops swapped and one moved to another chain, and unreadable orders
check-chain-order-case:
	@mkdir -p $(ORDER)
	python3 scripts/chain_compare.py oduxc $(ORDER_CASES)/base.txt $(ORDER_CASES)/good_reduced.txt \
	  | tee $(ORDER)/case.log
	! python3 scripts/chain_compare.py oduxc $(ORDER_CASES)/base.txt $(ORDER_CASES)/bad_reduced.txt \
	  | tee -a $(ORDER)/case.log
	grep -qF 'chain 0 position 2: u_ing/state_reg_1_ -> u_ing/count_reg_0_' $(ORDER)/case.log
	grep -qF 'chain 1: 3 flops in the base, 2 in the reduced revision' $(ORDER)/case.log
	grep -q '^FAIL chain order oduxc: 4 differences' $(ORDER)/case.log
	for input in empty bad_row gap; do \
	  ! python3 scripts/chain_compare.py oduxc $(ORDER_CASES)/base.txt $(ORDER_CASES)/$$input.txt \
	    | tee -a $(ORDER)/case.log || exit 1; \
	done
	test $$(grep -c '^FAIL chain order oduxc: unreadable input' $(ORDER)/case.log) -eq 3

# ----------------------------------------------------------------------
# All project checks
# ----------------------------------------------------------------------
# One check at a time, within the thread count, and with one tracing of
# each chain record
.PHONY: own-checks own-check-cases
.NOTPARALLEL: own-checks own-check-cases check-scan check-reset check-vt check-util check-flat
own-checks:      check-scan check-reset check-vt check-util check-clock check-flat check-macro
own-check-cases: check-scan-case check-reset-case check-vt-case check-util-case check-clock-case check-flat-case \
                 check-pins-case check-macro-case

# ----------------------------------------------------------------------
# Layouts of both revisions against the signed-off ones
# ----------------------------------------------------------------------
# Each routed layout's DEF, netlist, SPEF and GDS (its dates set aside)
# against the digests of the layouts that signoff-14 signs off, so that
# the sign-off stands for a build that matches them all.
REBUILT_REFERENCE ?= runs/signoff-14-layouts.csv
REBUILT_LAYOUTS   := oduxc_port=$(oduxc_port_RESULTS) oduxc=$(oduxc_RESULTS) \
                     oduxc_port_reduced=$(oduxc_port_reduced_RESULTS) oduxc_reduced=$(oduxc_reduced_RESULTS)

REBUILT := $(BUILD)/own/rebuilt

.PHONY: check-rebuilt check-rebuilt-case
check-rebuilt:
	@mkdir -p $(REBUILT)
	python3 scripts/layout_digest.py write $(REBUILT)/digests.csv $(REBUILT_LAYOUTS)
	python3 scripts/layout_digest.py compare $(REBUILT_REFERENCE) $(REBUILT)/digests.csv

# A table whose base partition GDS digest is another layout's, and one
# that lacks the reduced top, against the digests that check-rebuilt wrote
check-rebuilt-case:
	@test -s $(REBUILT)/digests.csv || { echo "FAIL rebuilt case: no $(REBUILT)/digests.csv, run check-rebuilt"; exit 1; }
	! python3 scripts/layout_digest.py compare tests/cases/rebuilt/bad_gds.csv $(REBUILT)/digests.csv \
	  | tee $(REBUILT)/case.log
	grep -q '^FAIL oduxc_port gds: .* differs from' $(REBUILT)/case.log
	! python3 scripts/layout_digest.py compare tests/cases/rebuilt/missing.csv $(REBUILT)/digests.csv \
	  | tee -a $(REBUILT)/case.log
	grep -q '^FAIL oduxc_reduced def: not in' $(REBUILT)/case.log
