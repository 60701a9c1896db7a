VARIANT ?= base
BUILD := build/rce-$(VARIANT)
THREADS ?= 4

.PHONY: all model

all: place

include tools/tools.mk
include flow/flow.mk
include tests/gate/gate.mk
include tb/bench.mk
include flow/targets.mk
include flow/handoff_checks.mk

model:
	$(MAKE) -C model/murphi all

# sign-off of the sources: lock, design, bench, coverage and mutants
SIGNOFF_CONFIG := signoff/rce.toml

.PHONY: bench test ci ci-revision

bench:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

test: $(BUILD)/place/rce.def
	python3 -m pytest -q tests

REVISIONS := base mitigation

# checks of every landing, both revisions side by side with THREADS each, then the Python tests
CI_STEPS := bench place equivalence early check-floorplan

# The status of a pipeline is that of sed, so each revision writes its own exit code to
# ci.status, and a missing one fails.
ci:
	@for revision in $(REVISIONS); do mkdir -p build/rce-$$revision; rm -f build/rce-$$revision/ci.status; done
	@for revision in $(REVISIONS); do \
	  { $(MAKE) --no-print-directory ci-revision VARIANT=$$revision BUILD=build/rce-$$revision THREADS=$(THREADS) 2>&1; \
	    echo $$? > build/rce-$$revision/ci.status; } \
	  | tee build/rce-$$revision/ci.log | sed -u "s/^/$$revision | /" & \
	done; \
	wait
	@failed=""; \
	for revision in $(REVISIONS); do \
	  status=$$(cat build/rce-$$revision/ci.status 2>/dev/null); \
	  if [ "$$status" != 0 ]; then \
	    failed="$$failed $$revision"; \
	    echo "make ci, $$revision: failed (exit $${status:-unknown}), last lines of build/rce-$$revision/ci.log:"; \
	    tail -n 30 build/rce-$$revision/ci.log; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci: failed in:$$failed"; exit 1; fi; \
	echo "make ci: $(CI_STEPS) passed in both revisions"
	@$(MAKE) --no-print-directory test VARIANT=base BUILD=build/rce-base

# one revision, step by step; the first failure ends it and is named
ci-revision:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "make ci, $(VARIANT): $$step failed"; exit 1; }; \
	  echo "make ci, $(VARIANT): $$step passed, $$(($$(date +%s) - start)) s"; \
	done

# every stage to GDS, the sign-off command and the project's own checks, for both revisions
.PHONY: signoff signoff-revision

signoff:
	@failed=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-revision VARIANT=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed in both revisions"

# one revision; each check runs, and any failure fails the target
signoff-revision: final views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) || failed="$$failed signoff"; \
	for check in scan-sim xprop-sim; do \
	  $(MAKE) --no-print-directory $$check GATE_NETLIST=$(BUILD)/final/rce.v GATE_DIR=$(BUILD)/gate-final || failed="$$failed $$check"; \
	done; \
	for check in latency-bound utilization-skew check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff, $(VARIANT): failed:$$failed"; exit 1; fi; \
	echo "make signoff, $(VARIANT): every check passed"
