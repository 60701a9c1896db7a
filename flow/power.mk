# workload power of a routed layout by kind, unit, holding style and register, from a sign-off
# run's power and activity, with the enable duty of the registers from an RTL simulation
POWER_REPORT_DIR ?= build/signoff/rce-$(VARIANT)
POWER_NETLIST ?= $(BUILD)/final/rce.v
POWER_DIR := $(BUILD)/power
DUTY_DIR := $(POWER_DIR)/duty
POWER_STUB_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/verilog/$(sram).v)
DUTY_YOSYS = read_verilog $(DUTY_DIR)/stubs.v; \
  read_slang -DSYNTHESIS $(RTL_DEFINES:%=-D%) --ignore-assertions --top rce $(RTL_FILES); \
  hierarchy -top rce; proc; flatten; memory -nomap; memory_map; opt_clean; opt_dff; \
  bwmuxmap; bmuxmap; demuxmap; opt_clean; write_json $(DUTY_DIR)/rce.json

.PHONY: power-duty power-breakdown

power-duty: $(POWER_DIR)/duty.tsv

# The VCD of the whole design is some 600 MB and is removed once counted.
$(POWER_DIR)/duty.tsv: $(DESIGN_FILE) $(RTL_FILES) tb/rce_tb.sv flow/power_duty.py flow/power.mk tools/power.mk
	@rm -rf $(DUTY_DIR) && mkdir -p $(DUTY_DIR)
	python3 flow/power_duty.py stubs --out $(DUTY_DIR)/stubs.v $(POWER_STUB_MODELS)
	yosys -q -l $(DUTY_DIR)/elaborate.log -p '$(DUTY_YOSYS)' > /dev/null || { tail -n 20 $(DUTY_DIR)/elaborate.log; exit 1; }
	python3 flow/power_duty.py probes --json $(DUTY_DIR)/rce.json --out $(DUTY_DIR)/probed.json --map $(DUTY_DIR)/probes.json
	yosys -q -l $(DUTY_DIR)/write.log -p 'read_json $(DUTY_DIR)/probed.json; write_verilog -noattr $(DUTY_DIR)/probed.v' > /dev/null \
	  || { tail -n 20 $(DUTY_DIR)/write.log; exit 1; }
	$(call POWER_SIM_LIST,$(DUTY_DIR)/bench.f,$(DUTY_DIR)/probed.v)
	$(call POWER_SIM_VCD,$(DUTY_DIR)/bench.f,$(DUTY_DIR)/workload.vcd) > $(DUTY_DIR)/workload.log 2>&1 \
	  || { tail -n 20 $(DUTY_DIR)/workload.log; exit 1; }
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(DUTY_DIR)/workload.log | tail -n 1)" = "BENCH PASS" \
	  || { echo "power-duty: the workload run did not pass, see $(DUTY_DIR)/workload.log"; exit 1; }
	python3 flow/power_duty.py count --vcd $(DUTY_DIR)/workload.vcd --map $(DUTY_DIR)/probes.json --out $@.new
	rm -f $(DUTY_DIR)/workload.vcd $(DUTY_DIR)/rce.json $(DUTY_DIR)/probed.json
	mv $@.new $@

power-breakdown: $(POWER_DIR)/duty.tsv
	python3 flow/power_breakdown.py --variant $(VARIANT) --instances $(POWER_REPORT_DIR)/power/instances.tsv \
	  --report $(POWER_REPORT_DIR)/report.json --activity $(POWER_REPORT_DIR)/activity/activity.tcl \
	  --netlist $(POWER_NETLIST) --duty $< --out $(POWER_DIR)/breakdown.rst
