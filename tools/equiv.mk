# ----------------------------------------------------------------------
# equiv.mk                      Equivalence of each level's final netlist
# ----------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so
# each job runs in the real build folder with its inputs in in/ below.
EQUIV_EXE   ?= eqcheck
EQUIV_DIR    = $(realpath $(BUILD))/equiv
EQUIV_WALL  ?= 3000

# run_equiv LEVEL, NETLIST, JOB: the reference without the scan outputs,
# a copy of the netlist without them, the job (folder JOB, by default
# LEVEL) and the proof
define run_equiv
	rm -rf $(EQUIV_DIR)/$(or $(3),$(1))
	mkdir -p $(EQUIV_DIR)/$(or $(3),$(1))/in
	$(SYNTH_EXE) ref --top $(1) --threads $(NUM_CORES) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(box)) \
	  --names $(if $(filter bits,$(SYNTH_ARRAYS_$(1))),slang,verilog) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/$(or $(3),$(1))/in/findings.txt \
	  -o $(EQUIV_DIR)/$(or $(3),$(1))/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/$(or $(3),$(1))/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(or $(3),$(1))/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(2) $(EQUIV_DIR)/$(or $(3),$(1))/in/net.v $(1) scan_out
	cp -r $(BUILD)/$(1)/synth/stages $(EQUIV_DIR)/$(or $(3),$(1))/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/$(or $(3),$(1))/job.yaml
	cd $(EQUIV_DIR)/$(or $(3),$(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(or $(3),$(1)): exit $$status, not proved"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)
