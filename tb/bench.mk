# the testbench on the two-lane build, whose map stream and results must equal the one-lane ones
BENCH_DIR ?= $(BUILD)/bench-lanes2
BENCH_TESTS := workload hazard params backpressure ingest core_reset bus_reset irq back_to_back registers mitigation mitigation_edges

.PHONY: bench-lanes2

bench-lanes2: $(RTL_FILES) tb/rce_tb.sv
	@mkdir -p $(BENCH_DIR)
	@for file in $(CELL_MODELS) $(SRAM_MODELS); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	@printf '%s\n' +define+FUNCTIONAL +define+RCE_LANES=2 $(RTL_DEFINES:%=+define+%) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/rce_tb.sv > $(BENCH_DIR)/bench.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(call SIM_RUN,$(BENCH_DIR)/bench.f,rce_tb) +test=$$test > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "two lanes, test=$$test: PASS $$(grep -h '^FIGURE' $(BENCH_DIR)/$$test.log | tr '\n' ' ')"; \
	  else \
	    echo "two lanes, test=$$test: FAIL, see $(BENCH_DIR)/$$test.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
