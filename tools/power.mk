# The workload run of the testbench on the RTL that flow/power_duty.py elaborated with probes
# on the registers' enables, with a VCD of the whole design for the enable duty.
# $(call POWER_SIM_LIST,LIST,DESIGN) writes the file list: defines, cell and SRAM models, design, testbench.
POWER_SIM_DEFINES = +define+FUNCTIONAL $(RTL_DEFINES:%=+define+%)
define POWER_SIM_LIST
	@for file in $(CELL_MODELS) $(SRAM_MODELS) $(2); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	@printf '%s\n' $(POWER_SIM_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(2) tb/rce_tb.sv > $(1)
endef
# $(call POWER_SIM_VCD,LIST,VCD) runs +test=workload and dumps the design to VCD.
POWER_SIM_VCD = $(call SIM_RUN,$(1),rce_tb) +test=workload -vcd $(2)
