# metal-only change of the base revision on release 1.1's routed layout

# The start is rebuilt from release 1.1's commit at the thread count of its
# release run, since the router's result follows the count. Its final DEF must
# match the checksum that release 1.1 recorded. The inner make takes none of
# this one's command-line settings.
START_COMMIT := e7c63a279a414a4f3f0a85851af769242aca596d
START_THREADS := 6
START_DIR := build/start-1.1
START_TREE := $(START_DIR)/tree
START_BUILD := $(START_TREE)/build/rce-base
START_SUM := runs/release-1.1-base.sha256

PATCH_FILE := eco/release-1.2.txt
PATCH_LAYERS := Metal2-Metal3
PATCH_ROUTE_DIR := $(BUILD)/patch_route
PATCH_DIR := $(BUILD)/patch
PATCH_ENV := PATCH_FILE=$(PATCH_FILE) SPARE_RECORD=$(START_DIR)/spares.txt

.PHONY: start patch patch-cones chains-unchanged patch-coupling

start: $(START_DIR)/rce.odb

$(START_DIR)/stamp: FORCE
	@mkdir -p $(@D)
	@echo "$(START_COMMIT) THREADS=$(START_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_DIR)/rce.odb $(START_DIR)/rce.def $(START_DIR)/rce.v $(START_DIR)/rce.spef $(START_DIR)/spares.txt &: $(START_DIR)/stamp $(START_SUM)
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || { \
	  echo "start: this checkout lacks release 1.1's commit $(START_COMMIT), from which the base revision's"; \
	  echo "start: layout is rebuilt. Clone the repository with its full history (not shallow) and run make again."; \
	  exit 1; }
	rm -rf $(START_TREE) $(START_DIR)/rce.odb $(START_DIR)/rce.def $(START_DIR)/rce.v $(START_DIR)/rce.spef $(START_DIR)/spares.txt
	mkdir -p $(START_TREE)
	git archive $(START_COMMIT) | tar -x -C $(START_TREE)
	@start=$$(date +%s); \
	MAKEFLAGS= $(MAKE) -C $(START_TREE) final VARIANT=base BUILD=build/rce-base THREADS=$(START_THREADS) \
	  > $(START_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(START_DIR)/build.log; exit 1; }; \
	echo "start: release 1.1's base layout rebuilt in $$(($$(date +%s) - start)) s"
	cd $(START_BUILD)/final && sha256sum -c $(CURDIR)/$(START_SUM) \
	  || { echo "start: the rebuilt layout is not release 1.1's"; exit 1; }
	cp $(START_BUILD)/final/rce.odb $(START_BUILD)/final/rce.def $(START_BUILD)/final/rce.v $(START_DIR)/
	cp $(START_BUILD)/floorplan/spares.txt $(START_DIR)/spares.txt
	cp $(START_BUILD)/eco/rce.spef $(START_DIR)/rce.spef

# registers whose cone inputs differ between the start netlist and the new RTL's, from
# which the patch is written
patch-cones: $(PATCH_DIR)/cones.txt
	@grep -E '^(cones|register|  inputs)' $<

$(PATCH_DIR)/cones.txt: $(START_DIR)/rce.v $(BUILD)/synth/rce.v flow/eco_cones.py
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --start $(START_DIR)/rce.v --new $(BUILD)/synth/rce.v \
	  --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) > $@.new
	mv $@.new $@

# the patch routed in a session of its own on the start DEF, then applied to the start database
PATCH_ROUTE_INPUTS := $(START_DIR)/rce.def $(PATCH_FILE) $(FLOW_COMMON) flow/spare_patch.tcl flow/patch_route.tcl
PATCH_INPUTS := $(START_DIR)/rce.odb $(PATCH_ROUTE_DIR)/patch_wires.tcl $(PATCH_FILE) $(PATCH_DIR)/cones.txt $(LAYOUT_COMMON) \
  flow/spare_patch.tcl flow/patch.tcl

patch: $(PATCH_DIR)/rce.odb

$(PATCH_ROUTE_DIR)/inputs.sha256: $(PATCH_ROUTE_INPUTS) FORCE
	$(call flow_stamp,$(PATCH_ROUTE_INPUTS))

$(PATCH_ROUTE_DIR)/patch_wires.tcl: $(PATCH_ROUTE_DIR)/inputs.sha256
	$(call flow_stage,patch_route,$(START_DIR)/rce.def,$@,$(PATCH_ENV) START_DEF=$(START_DIR)/rce.def PATCH_LAYERS=$(PATCH_LAYERS))

$(PATCH_DIR)/inputs.sha256: $(PATCH_INPUTS) FORCE
	$(call flow_stamp,$(PATCH_INPUTS))

$(PATCH_DIR)/rce.odb $(PATCH_DIR)/rce.def $(PATCH_DIR)/rce.spef &: $(PATCH_DIR)/inputs.sha256
	$(call flow_stage,patch,$(START_DIR)/rce.odb,$(PATCH_DIR)/rce.odb $(PATCH_DIR)/rce.def $(PATCH_DIR)/rce.spef,$(LAYOUT_ENV) $(PATCH_ENV) PATCH_WIRES=$(PATCH_ROUTE_DIR)/patch_wires.tcl)
	@grep -h '^patch: layers' $(PATCH_DIR)/patch.log

# the scan chains of the patched netlist, in the start's order
chains-unchanged: $(START_DIR)/rce.v $(BUILD)/final/rce.v tests/gate/chains.py
	@mkdir -p $(BUILD)/chains
	python3 tests/gate/chains.py $(START_DIR)/rce.v --spare-prefix $(SPARE_PREFIX) \
	  --table $(BUILD)/chains/start.txt --order $(BUILD)/chains/start_order.txt > $(BUILD)/chains/start.log 2>&1
	python3 tests/gate/chains.py $(BUILD)/final/rce.v --spare-prefix $(SPARE_PREFIX) \
	  --table $(BUILD)/chains/final.txt --order $(BUILD)/chains/final_order.txt > $(BUILD)/chains/final.log 2>&1
	@cmp -s $(BUILD)/chains/start_order.txt $(BUILD)/chains/final_order.txt \
	  || { echo "chains-unchanged: the patched netlist's chains differ from the start's"; \
	       diff $(BUILD)/chains/start_order.txt $(BUILD)/chains/final_order.txt | head -n 10; exit 1; }
	@echo "chains-unchanged: PASS, $$(grep -c . $(BUILD)/chains/final_order.txt) scan flops in the start's order"

# Sign-off does not judge crosstalk. This screen of the patched nets' coupling stands in.
patch-coupling: $(PATCH_DIR)/rce.spef $(START_DIR)/rce.spef flow/coupling_report.py
	python3 flow/coupling_report.py --spef $(PATCH_DIR)/rce.spef --start-spef $(START_DIR)/rce.spef \
	  --nets $(PATCH_DIR)/nets.txt
