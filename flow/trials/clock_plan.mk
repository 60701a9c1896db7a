# a form of the planned clk tree of release 1.4 from the released placement, in a build of its own
PLAN_FORM ?=
# tree builder's skew bound in ns, as the flow had it when forms j and k ran
PLAN_SKEW_BOUND ?=
PLAN_FILES := flow/trials/clock_plan.tcl flow/trials/clock_plan_config.tcl flow/trials/clock_plan_tree.tcl \
  flow/trials/clock_balance.tcl flow/trials/clock_plan_eco.tcl
PLAN_BUILD := build/rce-$(VARIANT)-plan-$(PLAN_FORM)$(if $(PLAN_SKEW_BOUND),-bound-$(PLAN_SKEW_BOUND))
RELEASED_BUILD := build/rce-$(VARIANT)

ifneq ($(PLAN_FORM),)
FLOW_ENV += PLAN_FORM=$(PLAN_FORM)$(if $(PLAN_SKEW_BOUND), PLAN_SKEW_BOUND=$(PLAN_SKEW_BOUND)) \
  SPARE_RECORD=$(RELEASED_BUILD)/floorplan/spares.txt
CTS_INPUTS += $(PLAN_FILES)
ECO_INPUTS += $(PLAN_FILES)
endif

.PHONY: clock-plan-trial plan-eco-skew

clock-plan-trial:
	@test -n "$(PLAN_FORM)" || { echo "clock-plan-trial: set PLAN_FORM to a recorded form (c, d, e, f, j or k)"; exit 1; }
	$(MAKE) --no-print-directory place PLAN_FORM= PLAN_SKEW_BOUND= BUILD=$(RELEASED_BUILD)
	@$(MAKE) --no-print-directory final views BUILD=$(PLAN_BUILD) CTS_PLACED=$(RELEASED_BUILD)/place/rce.odb
	@grep -h -e '^clock plan: [0-9]* gates' -e 'trunk of' -e 'after balance: [0-9]* units' \
	  $(PLAN_BUILD)/cts/cts.log $(PLAN_BUILD)/eco/eco.log
	@grep -h -e '^clock_cells' -e '^cell_area' $(PLAN_BUILD)/eco/figures.txt
	@$(MAKE) --no-print-directory -k utilization-skew plan-eco-skew clock-crossings BUILD=$(PLAN_BUILD) \
	  CTS_PLACED=$(RELEASED_BUILD)/place/rce.odb

# skew as the trials' record read it, on the ECO stage's own extraction
plan-eco-skew: $(BUILD)/final/rce.odb $(BUILD)/eco/rce.odb flow/targets.tcl
	@mkdir -p $(BUILD)/targets_eco
	$(FLOW_ENV) THREADS=$(THREADS) STAGE=targets RESULTS_DIR=$(BUILD)/targets_eco INPUT_DB=$(BUILD)/final/rce.odb \
	  SPEF_FILE=$(BUILD)/eco/rce.spef \
	  $(PNR) flow/run.tcl < /dev/null > $(BUILD)/targets_eco/targets.log 2>&1; \
	status=$$?; \
	sed 's/^/eco extraction: /' $(BUILD)/targets_eco/targets.txt 2>/dev/null | head -n 4; \
	test $$status -eq 0 || { grep -h 'Error' $(BUILD)/targets_eco/targets.log | tail -n 3; exit 1; }
