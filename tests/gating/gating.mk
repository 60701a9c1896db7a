# the gated engine against the RTL before clock gating, side by side under the locked testbench
GATING_BEFORE ?= 87765b7
GATING_DIR ?= $(BUILD)/gating
GATING_TESTS ?= $(BENCH_TESTS)
# the gated sources, the revision's own unless a copy is given
GATING_FILES ?= $(RTL_FILES)

.PHONY: gating-compare

gating-compare: $(GATING_FILES) tb/rce_tb.sv tests/gating/compare_tb.sv
	@mkdir -p $(GATING_DIR)/before
	@for file in $(CELL_MODELS) $(SRAM_MODELS); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	@for file in $(RTL_FILES); do \
	  git show $(GATING_BEFORE):$$file > $(GATING_DIR)/before/raw.sv || { echo "$@: no $$file in $(GATING_BEFORE)"; exit 1; }; \
	  sed -E 's/\brce\b/old_rce/g; s/\brce_/old_rce_/g' $(GATING_DIR)/before/raw.sv > $(GATING_DIR)/before/$$(basename $$file); \
	done; rm -f $(GATING_DIR)/before/raw.sv
	@printf '%s\n' $(GATE_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(GATING_FILES) \
	  $(addprefix $(GATING_DIR)/before/,$(notdir $(RTL_FILES))) tb/rce_tb.sv tests/gating/compare_tb.sv > $(GATING_DIR)/compare.f
	@failed=0; \
	for test in $(GATING_TESTS); do \
	  start=$$(date +%s); \
	  $(call SIM_RUN,$(GATING_DIR)/compare.f,gating_compare_tb) +test=$$test > $(GATING_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  passes=$$(grep -c -E '^BENCH PASS' $(GATING_DIR)/$$test.log); \
	  if [ $$status -eq 0 ] && [ $$passes -eq 2 ] && ! grep -q -E '^BENCH FAIL' $(GATING_DIR)/$$test.log \
	    && [ "$$(grep -E '^BENCH ' $(GATING_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "gating-compare, test=$$test: PASS in $$(( $$(date +%s) - start )) s, $$(grep -h '^compare: [0-9]' $(GATING_DIR)/$$test.log)"; \
	  else \
	    grep -h -E '^(compare|BENCH)' $(GATING_DIR)/$$test.log | head -n 12; \
	    echo "gating-compare, test=$$test: FAIL (exit $$status), see $(GATING_DIR)/$$test.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
