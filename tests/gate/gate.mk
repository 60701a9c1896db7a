GATE_NETLIST ?= $(BUILD)/place/rce.v
GATE_DIR ?= $(BUILD)/gate

CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/verilog/$(sram).v)

# the SRAM models hold their behaviour under FUNCTIONAL
GATE_DEFINES := +define+FUNCTIONAL $(if $(LANES),+define+RCE_LANES=$(LANES)) $(RTL_DEFINES:%=+define+%)
GATE_PLUSARGS := $(if $(LANES),+lanes=$(LANES))

.PHONY: scan-sim xprop-sim

# file list: defines, models, design, testbench
define gate_list
	@mkdir -p $(dir $(1))
	@for file in $(CELL_MODELS) $(SRAM_MODELS) $(2); do \
	  test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	@printf '%s\n' $(GATE_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(3) > $(1)
endef

# name, top, file list, arguments. The verdict is the last PASS or FAIL line of the log, and a
# run that ends without one fails.
define gate_run
	@start=$$(date +%s%N); \
	$(call SIM_RUN,$(3),$(2)) $(4) > $(GATE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	echo "$$(( ($$(date +%s%N) - start) / 1000000 ))" | awk '{printf "%.1f\n", $$1 / 1000}' > $(GATE_DIR)/$(1).seconds; \
	verdict=$$(grep -h -E '^[A-Z]+ (PASS|FAIL)' $(GATE_DIR)/$(1).log | tail -n 1); \
	echo "$$verdict" > $(GATE_DIR)/$(1).verdict; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q ' PASS'; then \
	  grep -h -i -E 'error|fatal' $(GATE_DIR)/$(1).log | head -n 12; \
	  echo "$(1): FAIL (exit $$status, $${verdict:-no verdict}), see $(GATE_DIR)/$(1).log"; \
	  exit 1; \
	fi
endef

# scan shift through every chain of the stitched netlist, spare flops aside
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/config.tcl)

$(GATE_DIR)/chains.txt: $(GATE_NETLIST) tests/gate/chains.py flow/config.tcl
	@mkdir -p $(@D)
	@test -n "$(SPARE_PREFIX)" || { echo "no spare_prefix in flow/config.tcl"; exit 1; }
	python3 tests/gate/chains.py $(GATE_NETLIST) --spare-prefix $(SPARE_PREFIX) --table $@ --order $(GATE_DIR)/chain_order.txt \
	  > $(GATE_DIR)/chains.log 2>&1 || { cat $(GATE_DIR)/chains.log; rm -f $@; exit 1; }

# SCAN_OUT_ENABLE=scan_en also requires every scan_out low while scan_en is low
SCAN_OUT_ENABLE ?=

scan-sim: $(GATE_DIR)/chains.txt $(GATE_NETLIST)
	$(call gate_list,$(GATE_DIR)/scan.f,$(GATE_NETLIST),tests/gate/scan_shift_tb.sv)
	$(call gate_run,scan,scan_shift_tb,$(GATE_DIR)/scan.f,$(SIM_GATE_FLAGS) +chains=$(GATE_DIR)/chains.txt \
	  $(if $(SCAN_OUT_ENABLE),+scan_out_enable=$(SCAN_OUT_ENABLE)))
	@echo "scan-sim: PASS, chain lengths $$(awk '$$1 == "chain" {printf "%s%s", separator, $$4; separator = " "}' $(GATE_DIR)/chains.txt)" \
	  "in $$(cat $(GATE_DIR)/scan.seconds) s ($(GATE_NETLIST))"

# four-state reset of the netlist and of the RTL, by default the revision's own
XPROP_DESIGN ?= $(DESIGN_FILE)

xprop-sim: $(GATE_NETLIST) $(XPROP_DESIGN)
	$(call gate_list,$(GATE_DIR)/xprop_netlist.f,$(GATE_NETLIST),tests/gate/reset_xprop_tb.sv)
	$(call gate_list,$(GATE_DIR)/xprop_rtl.f,$(call design_files,$(XPROP_DESIGN)),tests/gate/reset_xprop_tb.sv)
	$(call gate_run,xprop_netlist,reset_xprop_tb,$(GATE_DIR)/xprop_netlist.f,$(SIM_GATE_FLAGS) $(GATE_PLUSARGS))
	$(call gate_run,xprop_rtl,reset_xprop_tb,$(GATE_DIR)/xprop_rtl.f,$(GATE_PLUSARGS))
	@echo "xprop-sim: PASS, netlist and RTL with no unknown control output after reset," \
	  "$$(cat $(GATE_DIR)/xprop_netlist.seconds) and $$(cat $(GATE_DIR)/xprop_rtl.seconds) s ($(GATE_NETLIST), $(XPROP_DESIGN))"

# capture fault simulation of the clock gate enables, on a routed netlist that must exist, since
# the run never starts the flow to make one
CAPTURE_NETLIST ?= $(BUILD)/final/rce.v
CAPTURE_DIR ?= $(BUILD)/capture-faults
CAPTURE_SEED := 1
CAPTURE_PATTERNS := 4096
# at most three threads, whatever THREADS says
CAPTURE_THREADS := $(if $(filter 1 2,$(THREADS)),$(THREADS),3)

.PHONY: capture-faults

capture-faults: GATE_DIR = $(CAPTURE_DIR)
capture-faults: SIM_THREADS = $(CAPTURE_THREADS)
capture-faults:
	@mkdir -p $(CAPTURE_DIR)
	@test -f $(CAPTURE_NETLIST) || { echo "capture-faults: FAIL, no netlist $(CAPTURE_NETLIST)"; exit 1; }
	@test -n "$(SPARE_PREFIX)" || { echo "no spare_prefix in flow/config.tcl"; exit 1; }
	python3 tests/gate/capture_faults.py $(CAPTURE_NETLIST) --spare-prefix $(SPARE_PREFIX) --table $(CAPTURE_DIR)/faults.txt \
	  --access $(CAPTURE_DIR)/capture_access.svh --list $(CAPTURE_DIR)/fault_list.txt > $(CAPTURE_DIR)/faults.log 2>&1 \
	  || { cat $(CAPTURE_DIR)/faults.log; exit 1; }
	@cat $(CAPTURE_DIR)/faults.log
	$(call gate_list,$(CAPTURE_DIR)/capture.f,$(CAPTURE_NETLIST),+incdir+$(CAPTURE_DIR) tests/gate/capture_faults_tb.sv)
	$(call gate_run,capture,capture_faults_tb,$(CAPTURE_DIR)/capture.f,$(SIM_GATE_FLAGS) +table=$(CAPTURE_DIR)/faults.txt \
	  +report=$(CAPTURE_DIR)/report.txt +seed=$(CAPTURE_SEED) +patterns=$(CAPTURE_PATTERNS))
	@echo "capture-faults: PASS, $$(sed 's/^CAPTURE PASS: //' $(CAPTURE_DIR)/capture.verdict)," \
	  "$$(cat $(CAPTURE_DIR)/capture.seconds) s ($(CAPTURE_NETLIST))"

# core reset against bus writes to the parameter and window memories, on the RTL of a design
# file and on a netlist that must exist, since the run never starts the flow to make one
MEMORY_RESET_NETLIST ?= $(BUILD)/final/rce.v
MEMORY_RESET_DESIGN ?= $(DESIGN_FILE)
MEMORY_RESET_DIR ?= $(BUILD)/memory-reset
# the RTL before the memory port registers cleared only at clk edges
MEMORY_RESET_BEFORE ?= 4f9a80d
MEMORY_RESET_THREADS := $(if $(filter 1 2,$(THREADS)),$(THREADS),3)
# MEMORY_RESET_COMMIT runs the RTL test on rtl/ of that commit, with the revision's list of files
# and defines, instead of the design file's RTL
MEMORY_RESET_COMMIT ?=
MEMORY_RESET_RTL = $(if $(MEMORY_RESET_COMMIT),rtl/ of $(MEMORY_RESET_COMMIT),$(MEMORY_RESET_DESIGN))
MEMORY_RESET_RTL_FILES = $(if $(MEMORY_RESET_COMMIT),$(addprefix $(MEMORY_RESET_DIR)/commit/,$(RTL_FILES)),$(call design_files,$(MEMORY_RESET_DESIGN)))
# the RTL runs also check the memory port reset, an internal net
MEMORY_RESET_RTL_TB := +define+MEMORY_RESET_RTL tests/gate/memory_reset_tb.sv

.PHONY: memory-reset memory-reset-rtl memory-reset-unfixed

memory-reset memory-reset-rtl memory-reset-unfixed: GATE_DIR = $(MEMORY_RESET_DIR)
memory-reset memory-reset-rtl memory-reset-unfixed: SIM_THREADS = $(MEMORY_RESET_THREADS)

memory-reset-rtl: $(MEMORY_RESET_DESIGN)
ifneq ($(MEMORY_RESET_COMMIT),)
	rm -rf $(MEMORY_RESET_DIR)/commit
	mkdir -p $(MEMORY_RESET_DIR)/commit
	git archive $(MEMORY_RESET_COMMIT) rtl | tar -x -C $(MEMORY_RESET_DIR)/commit
endif
	$(call gate_list,$(MEMORY_RESET_DIR)/rtl.f,$(MEMORY_RESET_RTL_FILES),$(MEMORY_RESET_RTL_TB))
	$(call gate_run,rtl,memory_reset_tb,$(MEMORY_RESET_DIR)/rtl.f,)
	@echo "memory-reset-rtl: PASS, $$(sed 's/^MEMRESET PASS: //' $(MEMORY_RESET_DIR)/rtl.verdict)," \
	  "$$(cat $(MEMORY_RESET_DIR)/rtl.seconds) s ($(MEMORY_RESET_RTL))"

memory-reset: memory-reset-rtl
	@test -f $(MEMORY_RESET_NETLIST) || { echo "memory-reset: FAIL, no netlist $(MEMORY_RESET_NETLIST)"; exit 1; }
	$(call gate_list,$(MEMORY_RESET_DIR)/netlist.f,$(MEMORY_RESET_NETLIST),tests/gate/memory_reset_tb.sv)
	$(call gate_run,netlist,memory_reset_tb,$(MEMORY_RESET_DIR)/netlist.f,$(SIM_GATE_FLAGS))
	@echo "memory-reset: PASS, $$(sed 's/^MEMRESET PASS: //' $(MEMORY_RESET_DIR)/netlist.verdict)," \
	  "$$(cat $(MEMORY_RESET_DIR)/netlist.seconds) s ($(MEMORY_RESET_NETLIST))"

# The RTL before the fix must fail with pin changes off a clk edge. Its files come from git into
# the build folder, with the revision's own list of files and defines.
memory-reset-unfixed:
	rm -rf $(MEMORY_RESET_DIR)/unfixed
	mkdir -p $(MEMORY_RESET_DIR)/unfixed
	git archive $(MEMORY_RESET_BEFORE) rtl | tar -x -C $(MEMORY_RESET_DIR)/unfixed
	$(call gate_list,$(MEMORY_RESET_DIR)/unfixed.f,$(addprefix $(MEMORY_RESET_DIR)/unfixed/,$(RTL_FILES)),tests/gate/memory_reset_tb.sv)
	@$(call SIM_RUN,$(MEMORY_RESET_DIR)/unfixed.f,memory_reset_tb) > $(MEMORY_RESET_DIR)/unfixed.log 2>&1; \
	verdict=$$(grep -h -E '^[A-Z]+ (PASS|FAIL)' $(MEMORY_RESET_DIR)/unfixed.log | tail -n 1); \
	grep -h '^fault: ' $(MEMORY_RESET_DIR)/unfixed.log | head -n 20; \
	echo "$$verdict"; \
	if ! echo "$$verdict" | grep -q -E '^MEMRESET FAIL: [1-9][0-9]* faults \([1-9][0-9]* pin changes'; then \
	  echo "memory-reset-unfixed: FAIL, $(MEMORY_RESET_BEFORE) did not fail with pin changes off a clk edge, see $(MEMORY_RESET_DIR)/unfixed.log"; \
	  exit 1; \
	fi
	@echo "memory-reset-unfixed: PASS, the RTL of $(MEMORY_RESET_BEFORE) fails as expected"

# core reset at the start of a transfer that follows a refused memory write, with one of the two
# samplers of the bridge's start delayed, on the RTL of a design file or of a commit
RESET_SKEW_DESIGN ?= $(DESIGN_FILE)
RESET_SKEW_DIR ?= $(BUILD)/reset-skew
# the RTL of release 2.2, before the bridge's handshake cleared only at clk edges
RESET_SKEW_BEFORE ?= fdd3ae6

.PHONY: reset-skew reset-skew-unfixed

reset-skew reset-skew-unfixed: GATE_DIR = $(RESET_SKEW_DIR)
reset-skew reset-skew-unfixed: SIM_THREADS = $(MEMORY_RESET_THREADS)

reset-skew: $(RESET_SKEW_DESIGN)
	$(call gate_list,$(RESET_SKEW_DIR)/rtl.f,$(call design_files,$(RESET_SKEW_DESIGN)),tests/gate/reset_skew_tb.sv)
	$(call gate_run,rtl,reset_skew_tb,$(RESET_SKEW_DIR)/rtl.f,)
	@echo "reset-skew: PASS, $$(sed 's/^RESETSKEW PASS: //' $(RESET_SKEW_DIR)/rtl.verdict)," \
	  "$$(cat $(RESET_SKEW_DIR)/rtl.seconds) s ($(RESET_SKEW_DESIGN))"

# The RTL before the fix must fail with changed words. Its files come from git into the build
# folder, with the revision's own list of files and defines.
reset-skew-unfixed:
	rm -rf $(RESET_SKEW_DIR)/unfixed
	mkdir -p $(RESET_SKEW_DIR)/unfixed
	git archive $(RESET_SKEW_BEFORE) rtl | tar -x -C $(RESET_SKEW_DIR)/unfixed
	$(call gate_list,$(RESET_SKEW_DIR)/unfixed.f,$(addprefix $(RESET_SKEW_DIR)/unfixed/,$(RTL_FILES)),tests/gate/reset_skew_tb.sv)
	@$(call SIM_RUN,$(RESET_SKEW_DIR)/unfixed.f,reset_skew_tb) > $(RESET_SKEW_DIR)/unfixed.log 2>&1; \
	verdict=$$(grep -h -E '^[A-Z]+ (PASS|FAIL)' $(RESET_SKEW_DIR)/unfixed.log | tail -n 1); \
	grep -h '^fault: ' $(RESET_SKEW_DIR)/unfixed.log | head -n 20; \
	grep -h -E '^(no delay|request_valid late|request gate late): ' $(RESET_SKEW_DIR)/unfixed.log; \
	echo "$$verdict"; \
	if ! echo "$$verdict" | grep -q -E '^RESETSKEW FAIL: [1-9][0-9]* faults \([1-9][0-9]* words changed, 0 trials off'; then \
	  echo "reset-skew-unfixed: FAIL, $(RESET_SKEW_BEFORE) did not fail with changed words alone, see $(RESET_SKEW_DIR)/unfixed.log"; \
	  exit 1; \
	fi
	@echo "reset-skew-unfixed: PASS, the RTL of $(RESET_SKEW_BEFORE) fails as expected"
