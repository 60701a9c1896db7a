# the issue unit alone at two lanes, chained sets against a model of its scoreboard
ISSUE_TEST_DIR ?= $(BUILD)/issue-test
# the issue unit's sources, the revision's own unless a copy is given
ISSUE_TEST_FILES ?= $(filter $(addprefix %/,rce_pkg.sv rce_clock_gate.sv rce_agu.sv rce_issue.sv),$(RTL_FILES))

.PHONY: issue-test

issue-test: $(ISSUE_TEST_FILES) tests/issue/issue_tb.sv
	@test "$(LANES_BUILT)" = 2 || { echo "issue-test: FAIL, it needs two lanes and VARIANT=$(VARIANT) builds $(LANES_BUILT)"; exit 1; }
	@mkdir -p $(ISSUE_TEST_DIR)
	@for file in $(CELL_MODELS); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	@printf '%s\n' $(GATE_DEFINES) $(CELL_MODELS) $(ISSUE_TEST_FILES) tests/issue/issue_tb.sv > $(ISSUE_TEST_DIR)/issue.f
	@start=$$(date +%s); \
	$(call SIM_RUN,$(ISSUE_TEST_DIR)/issue.f,issue_tb) > $(ISSUE_TEST_DIR)/issue.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -h -E '^ISSUE (PASS|FAIL)' $(ISSUE_TEST_DIR)/issue.log | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^ISSUE PASS'; then \
	  grep -h '^chain v4:' $(ISSUE_TEST_DIR)/issue.log; \
	  echo "issue-test: PASS in $$(( $$(date +%s) - start )) s, $${verdict#ISSUE PASS: }"; \
	else \
	  grep -h -E '^(issue|chain v4:)' $(ISSUE_TEST_DIR)/issue.log | head -n 16; \
	  grep -h -i -E 'error|fatal' $(ISSUE_TEST_DIR)/issue.log | grep -v '^issue' | head -n 4; \
	  echo "issue-test: FAIL (exit $$status, $${verdict:-no verdict}), see $(ISSUE_TEST_DIR)/issue.log"; \
	  exit 1; \
	fi

# the same test on damaged copies of rce_issue, each of which must fail it
ISSUE_DAMAGES ?= mutant105 lane0-out unmasked

.PHONY: issue-test-damage

issue-test-damage: $(ISSUE_TEST_FILES) tests/issue/issue_tb.sv tests/issue/damage.py
	@failed=0; \
	for damage in $(ISSUE_DAMAGES); do \
	  dir=$(ISSUE_TEST_DIR)/damage-$$damage; \
	  rm -rf $$dir; \
	  python3 tests/issue/damage.py $$damage $(filter %/rce_issue.sv,$(ISSUE_TEST_FILES)) $$dir/rce_issue.sv || { failed=1; continue; }; \
	  $(MAKE) --no-print-directory issue-test ISSUE_TEST_DIR=$$dir \
	    ISSUE_TEST_FILES="$(filter-out %/rce_issue.sv,$(ISSUE_TEST_FILES)) $$dir/rce_issue.sv" > $$dir/make.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -E '^ISSUE FAIL: [0-9]+ faults' $$dir/issue.log; then \
	    echo "issue-test-damage, $$damage: fails as it must, $$(grep -h '^ISSUE FAIL' $$dir/issue.log)"; \
	    grep -h '^issue: ' $$dir/issue.log | head -n 3; \
	  else \
	    echo "issue-test-damage, $$damage: FAIL, the copy $$( [ $$status -eq 0 ] && echo passed || echo 'ended without faults'), see $$dir/make.log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
