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

model:
	$(MAKE) -C model/murphi all

# sign-off of the sources: lock, design, bench, coverage and mutants
SIGNOFF_CONFIG := signoff/rce.toml

.PHONY: bench test ci

bench:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

test: $(BUILD)/place/rce.def
	python3 -m pytest -q tests

# the checks of every landing, in this order
ci: bench place eqcheck early check-floorplan test

# every stage to GDS, the sign-off command and the project's own checks, for both revisions
REVISIONS := base mitigation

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
