# tools of each step, with pinned thread counts
SYNTH_THREADS := $(THREADS)
PNR_THREADS := $(THREADS)
SIM_THREADS := $(THREADS)
EQUIV_THREADS := $(THREADS)
SYNTH := gatesyn
PNR := laypnr -threads $(PNR_THREADS) -no_splash
# settings that only laypnr takes, sourced at the end of flow/config.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
SIM_FLAGS = --threads $(SIM_THREADS)
# $(call SIM_RUN,LIST,TOP) compiles and runs a file list. SIM_GATE_FLAGS runs the kit's
# cell models of a netlist without their timing.
SIM_RUN = $(SIM) sim $(SIM_FLAGS) -f $(1) --top $(2)
SIM_GATE_FLAGS := -nospecify
EQUIV := eqcheck
# the layout tool's log line for a constraint that matches nothing
PNR_UNMATCHED := '^\[WARNING STA-[0-9]+\] .* not found'

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_SRAMS := $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# files and defines of a design file, read at use, since make may write the file itself
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
design_defines = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("defines", [])))')

# LANES=1 builds the one-lane engine
synth_defines = $(if $(LANES),RCE_LANES=$(LANES)) $(call design_defines,$(1))

# each revision has its own design file, with its files and defines
DESIGN_FILE ?= design-$(VARIANT).json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error no design file $(DESIGN_FILE) for VARIANT=$(VARIANT))
endif
RTL_FILES := $(call design_files,$(DESIGN_FILE))
RTL_DEFINES := $(call design_defines,$(DESIGN_FILE))
SYNTH_DEFINES := $(call synth_defines,$(DESIGN_FILE))

.PHONY: synth equivalence FORCE

# synthesis of a design file into a folder: $(eval $(call synth_rules,DESIGN_FILE,FOLDER))
define synth_rules
# the sum changes only with the content of the inputs, so a touched file starts nothing
$(2)/inputs.sha256: $(1) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(1) $$(call design_files,$(1)) tools/synth.tcl constraints/rce_func.sdc > $$@.new
	@echo "defines: $$(call synth_defines,$(1))" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/rce.v: $(2)/inputs.sha256
	rm -rf $(2)/stages $$@
	$$(SYNTH) tools/synth.tcl $(2) $$(SYNTH_THREADS) $(1) $$(call synth_defines,$(1)) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@grep -h -e 'FLOW-04[0-6]' -e 'PROOF-001' $(2)/synth.log
endef

SYNTH_DIR ?= $(BUILD)/synth

synth: $(SYNTH_DIR)/rce.v

$(eval $(call synth_rules,$(DESIGN_FILE),$(SYNTH_DIR)))

# equivalence of a netlist with the RTL of a design file, by default the last netlist of the
# placement flow and the revision's own design file, with the hints of that file's synthesis
EQUIVALENCE_NETLIST ?= $(BUILD)/place/rce.v
EQUIVALENCE_DESIGN ?= $(DESIGN_FILE)
EQUIVALENCE_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_WALL_S := 3600
comma := ,
EQUIVALENCE_LIBS := $(foreach lib,$(SLOW_CELLS) $(SLOW_SRAMS),'$(lib)')

equivalence: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DESIGN) $(EQUIVALENCE_SYNTH_DIR)/rce.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH) ref --top rce $(addprefix -D ,$(call synth_defines,$(EQUIVALENCE_DESIGN))) --lib $(SLOW_CELLS) $(addprefix --lib ,$(SLOW_SRAMS)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v \
	  $(call design_files,$(EQUIVALENCE_DESIGN)) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 tools/drop_outputs.py scan_out < $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/rce.v
	real=$$(cd $(EQUIVALENCE_DIR) && pwd -P); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/rce.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rce'"; \
	  echo "verilog_design2_top: 'rce'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(EQUIVALENCE_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$$(cd $(EQUIVALENCE_SYNTH_DIR) && pwd -P)/stages']"; \
	  echo "report_json: eqcheck.json"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; } > $$real/job.yaml; \
	cd $$real && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -n 5 eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

# the netlist against the RTL before clock gating, with scan held off, so that a gate that loads
# in another cycle than the old multiplexer shows at the outputs
GATING_EQUIVALENCE_DIR := $(BUILD)/gating-equivalence

.PHONY: gating-equivalence

gating-equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(GATING_EQUIVALENCE_DIR)
	mkdir -p $(GATING_EQUIVALENCE_DIR)/in $(GATING_EQUIVALENCE_DIR)/before
	git archive $(GATING_BEFORE) rtl | tar -x -C $(GATING_EQUIVALENCE_DIR)/before
	cd $(GATING_EQUIVALENCE_DIR)/before && $(SYNTH) ref --top rce $(addprefix -D ,$(SYNTH_DEFINES)) --lib $(SLOW_CELLS) \
	  $(addprefix --lib ,$(SLOW_SRAMS)) --remove-port scan_out --findings ../in/before.findings -o ../in/before.v \
	  $(RTL_FILES) > ../ref.log 2>&1 || { tail -n 30 ../ref.log; exit 1; }
	python3 tools/drop_outputs.py scan_out < $(EQUIVALENCE_NETLIST) > $(GATING_EQUIVALENCE_DIR)/in/rce.v
	{ echo "input_paths:"; \
	  echo "  - ['in/before.v', 'in/before.v.boxes']"; \
	  echo "  - ['in/rce.v', 'in/before.v.boxes']"; \
	  echo "verilog_design1_top: 'rce'"; \
	  echo "verilog_design2_top: 'rce'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(EQUIVALENCE_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "report_json: eqcheck.json"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; } > $(GATING_EQUIVALENCE_DIR)/job.yaml
	cd $(GATING_EQUIVALENCE_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -n 2 eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

include tools/power.mk
include tools/frozen.mk
