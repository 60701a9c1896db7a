# metal-only change of every level on release 2.0's routed layout

# The start is release 2.0's layout, which this checkout's flow rebuilds unchanged
# (the final stage on the ECO stage's database). Its DEF must match the checksum
# that release 2.0 recorded, which holds at the release's thread count.
START_THREADS := 6
START_DIR := $(BUILD)/start
START_SUM := runs/release-2.0-$(VARIANT).sha256

PATCH_FILE := eco/release-2.1-$(VARIANT).txt
PATCH_LAYERS := Metal2-Metal3
# farthest that a moving pin may be from the wire that it joins, in um
PATCH_REACH := 150
PATCH_ROUTE_DIR := $(BUILD)/patch_route
PATCH_DIR := $(BUILD)/patch
PATCH_ENV := PATCH_FILE=$(PATCH_FILE)

.PHONY: start patch patch-list patch-list-check chains-unchanged patch-coupling

start: $(START_DIR)/rce.odb

START_INPUTS := $(BUILD)/eco/rce.odb $(FLOW_COMMON) flow/final.tcl

$(START_DIR)/inputs.sha256: $(START_INPUTS) FORCE
	$(call flow_stamp,$(START_INPUTS))

$(START_DIR)/rce.odb $(START_DIR)/rce.def $(START_DIR)/rce.v $(START_DIR)/rce.spef &: $(START_DIR)/inputs.sha256 $(START_SUM)
	rm -f $(START_DIR)/rce.odb $(START_DIR)/rce.def $(START_DIR)/rce.v $(START_DIR)/rce.spef
	$(FLOW_ENV) THREADS=$(THREADS) STAGE=final RESULTS_DIR=$(START_DIR) INPUT_DB=$(BUILD)/eco/rce.odb \
	  $(PNR) flow/run.tcl < /dev/null > $(START_DIR)/start.log 2>&1 || { tail -n 30 $(START_DIR)/start.log; exit 1; }
	cp $(BUILD)/eco/rce.spef $(START_DIR)/rce.spef
	@cd $(START_DIR) && sha256sum --quiet -c $(CURDIR)/$(START_SUM) \
	  || { echo "start: the $(VARIANT) layout is not release 2.0's; it is rebuilt so only at THREADS=$(START_THREADS)"; \
	       rm -f rce.odb; exit 1; }
	@echo "start: release 2.0's $(VARIANT) layout, DEF $$(cut -c1-16 $(START_SUM))"

# The patch list is written from the start layout and committed. patch-list-check
# writes it again and fails where the committed one differs.
PATCH_LIST_ENV = $(FLOW_ENV) THREADS=$(THREADS) STAGE=scan_capture_patch INPUT_DB=$(START_DIR)/rce.odb \
  PATCH_LAYERS=$(PATCH_LAYERS) PATCH_REACH=$(PATCH_REACH)

patch-list: $(START_DIR)/rce.odb flow/scan_capture_patch.tcl flow/spare_patch.tcl
	@mkdir -p $(BUILD)/patch_list
	$(PATCH_LIST_ENV) RESULTS_DIR=$(BUILD)/patch_list PATCH_LIST=$(PATCH_FILE) \
	  $(PNR) flow/run.tcl < /dev/null > $(BUILD)/patch_list/patch_list.log 2>&1 \
	  || { tail -n 20 $(BUILD)/patch_list/patch_list.log; exit 1; }
	@grep '^scan capture patch:' $(BUILD)/patch_list/patch_list.log

patch-list-check: $(START_DIR)/rce.odb flow/scan_capture_patch.tcl flow/spare_patch.tcl $(PATCH_FILE)
	@mkdir -p $(BUILD)/patch_list
	$(PATCH_LIST_ENV) RESULTS_DIR=$(BUILD)/patch_list PATCH_LIST=$(BUILD)/patch_list/patch.txt \
	  $(PNR) flow/run.tcl < /dev/null > $(BUILD)/patch_list/patch_list.log 2>&1 \
	  || { tail -n 20 $(BUILD)/patch_list/patch_list.log; exit 1; }
	@grep '^scan capture patch:' $(BUILD)/patch_list/patch_list.log
	@cmp -s $(BUILD)/patch_list/patch.txt $(PATCH_FILE) \
	  || { echo "patch-list-check: $(PATCH_FILE) differs from the list that the start layout gives"; \
	       diff $(PATCH_FILE) $(BUILD)/patch_list/patch.txt | head -n 10; exit 1; }
	@echo "patch-list-check: PASS, $(PATCH_FILE) is the list that the start layout gives"

# the patch routed in a session of its own on the start DEF, then applied to the start database
PATCH_ROUTE_INPUTS := $(START_DIR)/rce.def $(PATCH_FILE) $(FLOW_COMMON) flow/spare_patch.tcl flow/patch_route.tcl
PATCH_INPUTS := $(START_DIR)/rce.odb $(PATCH_ROUTE_DIR)/patch_wires.tcl $(PATCH_FILE) $(LAYOUT_COMMON) \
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
