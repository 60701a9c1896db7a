# STATUS[7:4], the set of the pass under way, read at the ports on the RTL of a design file
STATUS_SET_DESIGN ?= $(DESIGN_FILE)
STATUS_SET_DIR ?= $(BUILD)/status-set
# STATUS[7] cut from the register read, the fault that the test must find
STATUS_SET_FAULT := tests/cases/status_set_fault.patch

.PHONY: status-set status-set-fault

status-set status-set-fault: GATE_DIR = $(STATUS_SET_DIR)
status-set status-set-fault: SIM_THREADS = $(MEMORY_RESET_THREADS)

status-set: $(STATUS_SET_DESIGN)
	$(call gate_list,$(STATUS_SET_DIR)/rtl.f,$(call design_files,$(STATUS_SET_DESIGN)),tests/registers/status_set_tb.sv)
	$(call gate_run,rtl,status_set_tb,$(STATUS_SET_DIR)/rtl.f,)
	@echo "status-set: PASS, $$(sed 's/^STATUSSET PASS: //' $(STATUS_SET_DIR)/rtl.verdict)," \
	  "$$(cat $(STATUS_SET_DIR)/rtl.seconds) s ($(STATUS_SET_DESIGN))"

# The RTL with the fault must fail. Its files are copied into the build folder and patched, with
# the revision's own list of files and defines.
status-set-fault: $(STATUS_SET_FAULT)
	rm -rf $(STATUS_SET_DIR)/fault
	mkdir -p $(STATUS_SET_DIR)/fault
	cp -r rtl $(STATUS_SET_DIR)/fault/
	patch --quiet --forward -d $(STATUS_SET_DIR)/fault -p1 < $(STATUS_SET_FAULT)
	$(call gate_list,$(STATUS_SET_DIR)/fault.f,$(addprefix $(STATUS_SET_DIR)/fault/,$(RTL_FILES)),tests/registers/status_set_tb.sv)
	@$(call SIM_RUN,$(STATUS_SET_DIR)/fault.f,status_set_tb) > $(STATUS_SET_DIR)/fault.log 2>&1; \
	verdict=$$(grep -h -E '^[A-Z]+ (PASS|FAIL)' $(STATUS_SET_DIR)/fault.log | tail -n 1); \
	grep -h '^fault: ' $(STATUS_SET_DIR)/fault.log | head -n 8; \
	echo "$$verdict"; \
	if ! echo "$$verdict" | grep -q -E '^STATUSSET FAIL: [1-9][0-9]* faults in 3 frames'; then \
	  echo "status-set-fault: FAIL, the RTL with $(STATUS_SET_FAULT) did not fail, see $(STATUS_SET_DIR)/fault.log"; \
	  exit 1; \
	fi
	@echo "status-set-fault: PASS, the RTL with $(STATUS_SET_FAULT) fails as expected"
