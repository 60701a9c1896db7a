# dual-mitigation revision: two lanes, built from the RTL through the whole flow, with nothing frozen
