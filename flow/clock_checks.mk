# clock nets above the leaf cells that run over a macro, on a routed layout
CROSSINGS_DEF ?= $(BUILD)/final/rce.def
CROSSINGS_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(MACRO_LEFS)

.PHONY: clock-crossings

clock-crossings: $(CROSSINGS_DEF) flow/clock_crossings.py
	python3 flow/clock_crossings.py --def $(CROSSINGS_DEF) $(addprefix --lef ,$(CROSSINGS_LEFS))
