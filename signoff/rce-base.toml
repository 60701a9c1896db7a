# base revision: built from the RTL through the whole flow, with nothing frozen
