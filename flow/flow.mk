OPENROAD ?= openroad
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SDC := constraints/rce_func.sdc
FLOW_ENV = FLOW_DIR=flow PLATFORM_DIR=$(FLOW_PLATFORM) SRAM_DIR=$(FLOW_SRAMS) SDC_FILE=$(FLOW_SDC) VARIANT=$(VARIANT) PNR_HOOKS=$(PNR_HOOKS)

FLOW_COMMON := flow/config.tcl flow/libraries.tcl flow/run.tcl flow/spare_check.tcl $(PNR_HOOKS)
FLOORPLAN_INPUTS := $(BUILD)/synth/rce.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/scan_replace.tcl flow/pins.tcl \
  $(wildcard flow/pin_positions$(if $(filter $(VARIANT),$(DUAL_REVISIONS)),-dual).tcl) flow/pdn.tcl flow/spares.tcl
GLOBAL_PLACE_INPUTS := $(BUILD)/floorplan/rce.odb $(FLOW_COMMON) flow/global_place.tcl flow/port_registers.tcl flow/scan_stitch.tcl $(FLOW_SDC)
PLACE_INPUTS := $(BUILD)/global_place/rce.odb $(FLOW_COMMON) flow/place.tcl flow/regions.tcl $(FLOW_SDC)

.PHONY: floorplan global_place place picture congestion-picture check-floorplan unit-places early FORCE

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

# stage name, input database or netlist, outputs, further settings
define flow_stage
	rm -f $(3)
	@start=$$(date +%s); \
	$(FLOW_ENV) $(4) THREADS=$(THREADS) STAGE=$(1) RESULTS_DIR=$(BUILD)/$(1) INPUT_DB=$(2) NETLIST=$(2) \
	  $(PNR) flow/run.tcl < /dev/null > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	if grep -E $(PNR_UNMATCHED) $(BUILD)/$(1)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; rm -f $(3); exit 1; fi; \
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

# Pin positions of both revisions from the base revision's floorplan, placed by the pin
# placer when flow/pin_positions.tcl is absent. The file is committed.
.PHONY: pin-positions

PIN_PRODUCT := $(if $(filter $(VARIANT),$(DUAL_REVISIONS)),dual-base,base)
PIN_POSITIONS := flow/pin_positions$(if $(filter $(VARIANT),$(DUAL_REVISIONS)),-dual).tcl

pin-positions: build/rce-$(PIN_PRODUCT)/floorplan/rce.def flow/pin_positions.py
	python3 flow/pin_positions.py --def $< --out $(PIN_POSITIONS) --source "the $(PIN_PRODUCT) revision's floorplan"

# picture of the routed layout for the documents
# `make picture` generates doc/layout.png from the final layout, and the result is committed.
# The labels need the GUI, which runs without a display on the offscreen platform.
# In a much narrower picture the cells are less than a pixel high and the viewer leaves
# them out, so the script stops there.
# The two-lane derivative's picture is doc/layout-dual.png, from the dual base revision,
# wider because its rows need more pixels to be drawn.
DOC_PICTURE := doc/layout$(if $(filter $(VARIANT),$(DUAL_REVISIONS)),-dual).png
DOC_PICTURE_WIDTH := $(if $(filter $(VARIANT),$(DUAL_REVISIONS)),960,800)

picture: $(DOC_PICTURE)

$(DOC_PICTURE): $(BUILD)/final/rce.def flow/picture.tcl flow/picture_labels.tcl
	$(FLOW_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(DOC_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl < /dev/null > $(BUILD)/final/picture_doc.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/picture_doc.log; exit 1; }

# over-capacity gcell edges of a global route, marked in one window of the routed layout
# CONGESTION_WINDOW is x0 y0 x1 y1 in um. The counts of edges and tracks over capacity in
# the window and in the whole die are printed, and the window's are also in the picture.
CONGESTION_DEF ?= $(BUILD)/route/rce.def
CONGESTION_REPORT ?= $(BUILD)/route/congestion.rpt
CONGESTION_FILE ?= $(BUILD)/congestion/congestion.png
CONGESTION_LOG = $(BUILD)/congestion/$(basename $(notdir $(CONGESTION_FILE))).log

congestion-picture: flow/congestion_picture.tcl flow/picture_labels.tcl
	@test -n "$(CONGESTION_WINDOW)" || { echo "congestion-picture: set CONGESTION_WINDOW to x0 y0 x1 y1 in um"; exit 1; }
	@mkdir -p $(BUILD)/congestion $(dir $(CONGESTION_FILE))
	$(FLOW_ENV) CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_REPORT=$(CONGESTION_REPORT) \
	  CONGESTION_WINDOW="$(CONGESTION_WINDOW)" CONGESTION_FILE=$(CONGESTION_FILE) CONGESTION_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -gui -no_splash -exit flow/congestion_picture.tcl \
	  < /dev/null > $(CONGESTION_LOG) 2>&1 || { tail -n 20 $(CONGESTION_LOG); exit 1; }
	@grep '^congestion:' $(CONGESTION_LOG)

# the placed layout by default; sign-off passes the final one
FLOORPLAN_DEF ?= $(BUILD)/place/rce.def

check-floorplan: $(FLOORPLAN_DEF)
	$(FLOW_ENV) python3 flow/check_floorplan.py --def $< --config flow/config.tcl \
	  --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef --variant $(VARIANT)

# each unit's registers against the floorplan's regions, on the placed layout by default
unit-places: $(FLOORPLAN_DEF) flow/unit_places.py
	$(FLOW_ENV) python3 flow/unit_places.py --def $< --config flow/config.tcl --variant $(VARIANT)

early: $(BUILD)/place/rce.def
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) --early $< --out $(BUILD)/early

# clock tree, routing, ECO and the final layout, timed in both modes
FLOW_SHIFT_SDC := constraints/rce_shift.sdc
LAYOUT_ENV := SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC)
LAYOUT_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/scenes.tcl flow/report.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
# a trial of the clock tree may start from another build's placement
CTS_PLACED ?= $(BUILD)/place/rce.odb
CTS_INPUTS := $(CTS_PLACED) $(LAYOUT_COMMON) flow/cts.tcl

.PHONY: cts route eco final views

cts: $(BUILD)/cts/rce.odb

$(BUILD)/cts/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call flow_stamp,$(CTS_INPUTS))

$(BUILD)/cts/rce.odb: $(BUILD)/cts/inputs.sha256
	$(call flow_stage,cts,$(CTS_PLACED),$@,$(LAYOUT_ENV))

ROUTE_INPUTS := $(BUILD)/cts/rce.odb $(LAYOUT_COMMON) flow/route.tcl flow/clock_gate_nets.tcl flow/violations.tcl flow/route_report.tcl

route: $(BUILD)/route/rce.odb

$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call flow_stamp,$(ROUTE_INPUTS))

$(BUILD)/route/rce.odb $(BUILD)/route/rce.def &: $(BUILD)/route/inputs.sha256
	$(call flow_stage,route,$(BUILD)/cts/rce.odb,$(BUILD)/route/rce.odb $(BUILD)/route/rce.def,$(LAYOUT_ENV))

ECO_INPUTS := $(BUILD)/route/rce.odb $(BUILD)/route/rce.def $(LAYOUT_COMMON) constraints/rce_capture.sdc flow/eco.tcl flow/clock_gate_nets.tcl flow/extract_corners.tcl \
  flow/violations.tcl flow/route_report.tcl

eco: $(BUILD)/eco/rce.odb

$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call flow_stamp,$(ECO_INPUTS))

# The ECO round repairs hold on the routed layout's parasitics at each RC corner,
# extracted from its DEF in OpenROAD as sign-off extracts (flow/extract_corners.tcl).
$(BUILD)/eco/rce.odb $(BUILD)/eco/rce.def &: $(BUILD)/eco/inputs.sha256
	@mkdir -p $(BUILD)/eco/routed
	$(FLOW_ENV) THREADS=$(THREADS) STAGE=extract_corners RESULTS_DIR=$(BUILD)/eco/routed LAYOUT_DEF=$(BUILD)/route/rce.def \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/run.tcl < /dev/null > $(BUILD)/eco/routed/extract_corners.log 2>&1 \
	  || { tail -n 40 $(BUILD)/eco/routed/extract_corners.log; exit 1; }
	$(call flow_stage,eco,$(BUILD)/route/rce.odb,$(BUILD)/eco/rce.odb $(BUILD)/eco/rce.def,$(LAYOUT_ENV) CAPTURE_SDC_FILE=constraints/rce_capture.sdc)

# workload power of each stage's hold buffers, from the last full sign-off run
.PHONY: hold-power
HOLD_STAGES := cts route eco

hold-power:
	python3 flow/hold_power.py --instances build/signoff/rce-$(VARIANT)/power/instances.tsv \
	  $(foreach stage,$(HOLD_STAGES),$(stage)=$(BUILD)/$(stage)/hold_buffers.txt)

# figures of the core reset tree on the ECO stage's database and extraction
.PHONY: reset-tree-report reset-tree-sizes

reset-tree-report: $(BUILD)/eco/rce.odb flow/reset_tree_report.tcl
	@mkdir -p $(BUILD)/reset_tree
	$(FLOW_ENV) $(LAYOUT_ENV) THREADS=$(THREADS) STAGE=reset_tree_report RESULTS_DIR=$(BUILD)/reset_tree INPUT_DB=$< \
	  $(PNR) flow/run.tcl < /dev/null > $(BUILD)/reset_tree/reset_tree.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_tree/reset_tree.log; exit 1; }
	@cat $(BUILD)/reset_tree/figures.txt

# load limits and longest links of the tree's buffers at its slew target
reset-tree-sizes:
	python3 flow/reset_tree_sizes.py --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --rc $(FLOW_PLATFORM)/setRC.tcl

# final layout: database, DEF, routed netlist and the GDS with the kit's layouts
LAYOUT_DIR := $(BUILD)/eco
FINAL_INPUTS := $(LAYOUT_DIR)/rce.odb $(FLOW_COMMON) flow/final.tcl flow/merge_gds.py
MACRO_LEFS := $(foreach sram,$(SRAMS),$(firstword $(wildcard $(FLOW_PLATFORM)/lef/$(sram).lef $(FLOW_SRAMS)/lef/$(sram).lef)))
MERGE_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
MERGE_GDS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(FLOW_SRAMS)/gds/$(sram).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

final: $(BUILD)/final/rce.gds $(BUILD)/final/layout.png

$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call flow_stamp,$(FINAL_INPUTS) $(MERGE_LEFS) $(MERGE_GDS) $(LAYER_MAP))

$(BUILD)/final/rce.gds $(BUILD)/final/rce.def $(BUILD)/final/rce.odb $(BUILD)/final/rce.v &: $(BUILD)/final/inputs.sha256
	rm -f $(BUILD)/final/rce.gds
	$(call flow_stage,final,$(LAYOUT_DIR)/rce.odb,$(BUILD)/final/rce.def $(BUILD)/final/rce.odb $(BUILD)/final/rce.v)
	python3 flow/merge_gds.py --def $(BUILD)/final/rce.def $(addprefix --lef ,$(MERGE_LEFS)) \
	  $(addprefix --gds ,$(MERGE_GDS)) --map $(LAYER_MAP) --top rce -o $(BUILD)/final/rce.gds \
	  > $(BUILD)/final/merge.log 2>&1 || { rm -f $(BUILD)/final/rce.gds; tail -n 20 $(BUILD)/final/merge.log; exit 1; }
	@grep '^merge:' $(BUILD)/final/merge.log

$(BUILD)/final/layout.png: $(BUILD)/final/rce.def flow/picture.tcl flow/picture_labels.tcl
	$(FLOW_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(DOC_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl < /dev/null > $(BUILD)/final/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/picture.log; exit 1; }

# hand-off views: netlist, LEF abstract, SDC of each mode, and a SPEF and a Liberty model at
# each corner. The abstract's TopMetal1 obstruction is redrawn clear of the supply pins.
# The layout stages time func and shift. Scan capture is timed at sign-off, and its SDC is
# only written into the views.
FLOW_CAPTURE_SDC := constraints/rce_capture.sdc
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEWS_INPUTS := $(BUILD)/final/rce.odb $(BUILD)/final/rce.def $(FLOW_COMMON) flow/corners.tcl flow/abstract.tcl \
  flow/abstract_obstruction.py flow/extract_corners.tcl flow/spef_capacitance.py flow/timing_model.tcl \
  $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_CAPTURE_SDC)
VIEWS := $(addprefix $(BUILD)/views/rce,.v .lef $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))

views: $(VIEWS)

$(BUILD)/views/inputs.sha256: $(VIEWS_INPUTS) FORCE
	$(call flow_stamp,$(VIEWS_INPUTS))

# Each RC corner's SPEF comes from one OpenROAD session on the final DEF, extracted as
# sign-off extracts and scaled to its corner by adjust_rc (flow/extract_corners.tcl), and
# each corner's total must stand to the typical one as sign-off's factors. Then one session
# for the abstract, the netlist and the SDCs, and one for each corner's model, on its SPEF.
VIEWS_RUN = $(FLOW_ENV) $(LAYOUT_ENV) CAPTURE_SDC_FILE=$(FLOW_CAPTURE_SDC) THREADS=$(THREADS) RESULTS_DIR=$(BUILD)/views \
  INPUT_DB=$(BUILD)/final/rce.odb

$(VIEWS) &: $(BUILD)/views/inputs.sha256
	rm -f $(VIEWS) $(BUILD)/views/rce.spef
	$(VIEWS_RUN) STAGE=extract_corners LAYOUT_DEF=$(BUILD)/final/rce.def $(OPENROAD) -threads $(THREADS) -no_splash \
	  -exit flow/run.tcl < /dev/null > $(BUILD)/views/extract_corners.log 2>&1 \
	  || { tail -n 40 $(BUILD)/views/extract_corners.log; exit 1; }
	python3 flow/spef_capacitance.py $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(BUILD)/views/rce_$(corner).spef) \
	  --label $(VARIANT) > $(BUILD)/views/capacitance.txt || { cat $(BUILD)/views/capacitance.txt; exit 1; }
	@cat $(BUILD)/views/capacitance.txt
	$(VIEWS_RUN) STAGE=abstract $(PNR) flow/run.tcl < /dev/null > $(BUILD)/views/abstract.log 2>&1 \
	  || { tail -n 40 $(BUILD)/views/abstract.log; exit 1; }
	python3 flow/abstract_obstruction.py --lef $(BUILD)/views/rce.lef --tech-lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	  --layer TopMetal1 --macro rce
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_RUN) STAGE=timing_model VIEW_CORNER=$$corner $(PNR) flow/run.tcl < /dev/null \
	    > $(BUILD)/views/timing_model_$$corner.log 2>&1 || { tail -n 40 $(BUILD)/views/timing_model_$$corner.log; exit 1; }; \
	done
	@for view in $(VIEWS); do test -s $$view || { echo "views wrote no $$view"; exit 1; }; done
