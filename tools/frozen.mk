# the revision's netlist against the one that a release's own checkout synthesizes
FROZEN_RELEASE ?= 878be67
FROZEN_NETLIST ?= $(SYNTH_DIR)/rce.v
FROZEN_DIR := $(BUILD)/frozen-$(FROZEN_RELEASE)
FROZEN_SOURCE := $(FROZEN_DIR)/source
FROZEN_PROOF_DIR ?= $(FROZEN_DIR)/proof
# differing: a byte-identical netlist passes without a proof; always: the proof runs in any case
FROZEN_PROOF ?= differing

.PHONY: frozen-netlists frozen-netlists-bad

# The release's checkout keeps its own build folder, so that its synthesis reruns only when
# its sources change. The proof pairs the registers by name and compares them one to one,
# and eqcheck needs its real folder with the inputs one level below.
frozen-netlists: $(FROZEN_NETLIST)
	@mkdir -p $(FROZEN_SOURCE)
	git archive -o $(FROZEN_DIR)/source.tar $(FROZEN_RELEASE)
	tar -x -f $(FROZEN_DIR)/source.tar -C $(FROZEN_SOURCE)
	$(MAKE) -C $(FROZEN_SOURCE) --no-print-directory synth VARIANT=$(VARIANT) THREADS=$(THREADS)
	rm -rf $(FROZEN_PROOF_DIR)
	mkdir -p $(FROZEN_PROOF_DIR)/in
	cp $(FROZEN_SOURCE)/build/rce-$(VARIANT)/synth/rce.v $(FROZEN_PROOF_DIR)/in/release.v
	cp $(FROZEN_NETLIST) $(FROZEN_PROOF_DIR)/in/head.v
	@if cmp -s $(FROZEN_PROOF_DIR)/in/release.v $(FROZEN_PROOF_DIR)/in/head.v; then \
	  echo "frozen-netlists, $(VARIANT): $(FROZEN_NETLIST) is byte-identical to release $(FROZEN_RELEASE)'s netlist"; \
	  test "$(FROZEN_PROOF)" = always || exit 0; \
	else \
	  echo "frozen-netlists, $(VARIANT): $(FROZEN_NETLIST) differs from release $(FROZEN_RELEASE)'s netlist, proving"; \
	fi; \
	real=$$(cd $(FROZEN_PROOF_DIR) && pwd -P); \
	{ echo "input_paths:"; \
	  echo "  - 'in/release.v'"; \
	  echo "  - 'in/head.v'"; \
	  echo "verilog_design1_top: 'rce'"; \
	  echo "verilog_design2_top: 'rce'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(EQUIVALENCE_LIBS))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "report_json: eqcheck.json"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; } > $$real/job.yaml; \
	cd $$real && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; echo $$status > status; \
	grep -h 'diagnosis: suspect' eqcheck.log | head -n 2; grep -h 'Verdict' eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "frozen-netlists, $(VARIANT): eqcheck exit $$status, not proved equal to release $(FROZEN_RELEASE)"; exit 1; fi; \
	echo "frozen-netlists, $(VARIANT): proved equal to release $(FROZEN_RELEASE)'s netlist"

# The head's netlist with its first nand2 turned into a nor2 must fail as not equivalent (exit 1),
# not as refused or undecided.
FROZEN_BAD_DIR := $(FROZEN_DIR)/bad

frozen-netlists-bad: $(SYNTH_DIR)/rce.v
	@mkdir -p $(FROZEN_BAD_DIR)
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(SYNTH_DIR)/rce.v > $(FROZEN_BAD_DIR)/rce.v
	@! cmp -s $(SYNTH_DIR)/rce.v $(FROZEN_BAD_DIR)/rce.v || { echo "$@: no nand2 to change"; exit 1; }
	@if $(MAKE) --no-print-directory frozen-netlists FROZEN_NETLIST=$(FROZEN_BAD_DIR)/rce.v \
	    FROZEN_PROOF_DIR=$(FROZEN_BAD_DIR)/proof; then \
	  echo "$@, $(VARIANT): the changed netlist passed"; exit 1; \
	fi; \
	test "$$(cat $(FROZEN_BAD_DIR)/proof/status 2>/dev/null)" = 1 || \
	  { echo "$@, $(VARIANT): the check failed without a verdict of not equivalent"; exit 1; }; \
	echo "$@, $(VARIANT): the changed netlist failed as not equivalent"
