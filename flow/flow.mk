OPENROAD ?= openroad
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SDC := constraints/rce_func.sdc
FLOW_ENV = FLOW_DIR=flow PLATFORM_DIR=$(FLOW_PLATFORM) SRAM_DIR=$(FLOW_SRAMS) SDC_FILE=$(FLOW_SDC)

FLOW_COMMON := flow/config.tcl flow/libraries.tcl flow/run.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth/rce.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(BUILD)/floorplan/rce.odb $(FLOW_COMMON) flow/global_place.tcl flow/port_registers.tcl flow/scan_stitch.tcl $(FLOW_SDC)
PLACE_INPUTS := $(BUILD)/global_place/rce.odb $(FLOW_COMMON) flow/place.tcl flow/regions.tcl $(FLOW_SDC)

.PHONY: floorplan global_place place picture check-floorplan early FORCE

floorplan: $(BUILD)/floorplan/rce.odb
global_place: $(BUILD)/global_place/rce.odb
place: $(BUILD)/place/rce.def

# A stage's stamp holds the sums of its inputs and settings and is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo "$(FLOW_ENV)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage name, input database or netlist, outputs
define flow_stage
	rm -f $(3)
	@start=$$(date +%s); \
	$(FLOW_ENV) THREADS=$(THREADS) STAGE=$(1) RESULTS_DIR=$(BUILD)/$(1) INPUT_DB=$(2) NETLIST=$(2) \
	  $(PNR) flow/run.tcl < /dev/null > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$(($$(date +%s) - start)) s" | tee $(BUILD)/$(1)/runtime.txt
	@for output in $(3); do test -s $$output || { echo "$(1) wrote no $$output"; exit 1; }; done
endef

$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/rce.odb: $(BUILD)/floorplan/inputs.sha256
	$(call flow_stage,floorplan,$(BUILD)/synth/rce.v,$@ $(BUILD)/floorplan/rce.def)

$(BUILD)/global_place/inputs.sha256: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call flow_stamp,$(GLOBAL_PLACE_INPUTS))

$(BUILD)/global_place/rce.odb: $(BUILD)/global_place/inputs.sha256
	$(call flow_stage,global_place,$(BUILD)/floorplan/rce.odb,$@)

$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,$(PLACE_INPUTS))

$(BUILD)/place/rce.def $(BUILD)/place/rce.odb $(BUILD)/place/rce.v &: $(BUILD)/place/inputs.sha256
	$(call flow_stage,place,$(BUILD)/global_place/rce.odb,$(BUILD)/place/rce.def $(BUILD)/place/rce.odb $(BUILD)/place/rce.v)

# picture of the placed layout for the documents
picture: doc/layout.png

doc/layout.png: $(BUILD)/place/rce.def flow/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl < /dev/null > $(BUILD)/place/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

check-floorplan: $(BUILD)/place/rce.def
	$(FLOW_ENV) python3 flow/check_floorplan.py --def $< --config flow/config.tcl \
	  --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef

early: $(BUILD)/place/rce.def
	signoff run signoff/rce.toml -D variant=$(VARIANT) -j $(THREADS) --early $< --out $(BUILD)/early
