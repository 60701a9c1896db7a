# worst setup and hold of each path group on the final layout, one timer session for each
# mode and corner, each with that corner's views and parasitics alone
PATH_GROUPS_DIR := $(BUILD)/path_groups
PATH_GROUPS_MODES := func shift capture
PATH_GROUPS_CORNERS := slow typ fast
PATH_GROUPS_DEF ?= $(BUILD)/final/rce.def
PATH_GROUPS_SDC_func ?= $(FLOW_SDC)
PATH_GROUPS_SDC_shift ?= $(FLOW_SHIFT_SDC)
PATH_GROUPS_SDC_capture ?= $(FLOW_CAPTURE_SDC)
# one SPEF for each RC corner, which the hand-off views are to carry
PATH_GROUPS_SPEF_slow ?= $(BUILD)/views/rce_slow.spef
PATH_GROUPS_SPEF_typ ?= $(BUILD)/views/rce_typ.spef
PATH_GROUPS_SPEF_fast ?= $(BUILD)/views/rce_fast.spef
# a sign-off report.json, whose slack figures the summary sets beside the groups' worst
PATH_GROUPS_SIGNOFF ?=
PATH_GROUPS_SESSIONS := $(foreach mode,$(PATH_GROUPS_MODES),$(foreach corner,$(PATH_GROUPS_CORNERS),$(mode)_$(corner)))

.PHONY: path-groups

path-groups: $(PATH_GROUPS_SESSIONS:%=$(PATH_GROUPS_DIR)/%.csv) flow/path_groups.py
	python3 flow/path_groups.py --dir $(PATH_GROUPS_DIR) --sessions $(PATH_GROUPS_SESSIONS) \
	  $(if $(PATH_GROUPS_SIGNOFF),--signoff $(PATH_GROUPS_SIGNOFF)) --out $(PATH_GROUPS_DIR)/path_groups

# Each session runs whenever the target is made, because its inputs are set by variables.
# A failed session's table is kept beside it as .failed, and none is left as .csv.
$(PATH_GROUPS_DIR)/%.csv: flow/path_groups.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@ $@.failed
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	$(FLOW_ENV) STAGE=path_groups PATH_GROUPS_MODE=$$mode PATH_GROUPS_CORNER=$$corner \
	  PATH_GROUPS_DEF=$(PATH_GROUPS_DEF) PATH_GROUPS_SDC=$(PATH_GROUPS_SDC_$(word 1,$(subst _, ,$*))) \
	  PATH_GROUPS_SPEF=$(PATH_GROUPS_SPEF_$(word 2,$(subst _, ,$*))) PATH_GROUPS_FILE=$@ \
	  $(OPENROAD) -threads 1 -no_splash -exit flow/run.tcl < /dev/null > $(PATH_GROUPS_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -h 'Error' $(PATH_GROUPS_DIR)/$*.log | head -n 3; \
	  if [ -f $@ ]; then mv $@ $@.failed; fi; \
	  echo "path-groups, $*: failed, see $(PATH_GROUPS_DIR)/$*.log"; exit 1; \
	fi; \
	test -s $@ || { echo "path-groups, $*: no table written"; exit 1; }; \
	echo "path-groups, $*: $$(tail -n 1 $(PATH_GROUPS_DIR)/$*.log)"
