# metal-only change of the base revision, release 1.2, on release 1.1's routed layout
# Names are those of release 1.1's final netlist. Each spare is taken from the group
# nearest the pin that it drives. A spare input that no join names stays on its tie.

# E1, format error: the next state is masked with the flop's own output, so the
# event never pulses in two adjacent cycles (D = errors & ~format_error)
use   spare_cs03_mux2_1
cut   u_ingest.format_error$_DFF_PP0_/D
join  spare_cs03_mux2_1/A0  _21503_
join  spare_cs03_mux2_1/S   u_ingest.format_error
new   eco_format_error_next  spare_cs03_mux2_1/X  u_ingest.format_error$_DFF_PP0_/D

# E1, overrun: the same mask (D = frame start & busy view & ~overrun)
use   spare_lc01_mux2_1
cut   u_ingest.overrun$_DFF_PP0_/D
join  spare_lc01_mux2_1/A0  _21943_
join  spare_lc01_mux2_1/S   u_ingest.overrun
new   eco_overrun_next  spare_lc01_mux2_1/X  u_ingest.overrun$_DFF_PP0_/D

# E2, STATUS.BUSY reads the ingest's busy view (busy | state == FULL), whose
# complement _03439_ the overrun and frame-start logic already has
use   spare_cs03_inv_1
cut   _40613_/B2
join  spare_cs03_inv_1/A  _03439_
new   eco_status_busy  spare_cs03_inv_1/Y  _40613_/B2
