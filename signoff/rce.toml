include = "signoff/rce.limits.toml"
name = "rce-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/rce-$variant/synth/rce.v"
def = "build/rce-$variant/place/rce.def"
gds = "build/rce-$variant/final/rce.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"


# clock-domain crossings and the asynchronous core reset

# test mode first: scan_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses u_reset_sync, so rst_n clears the clk registers directly; the test program holds it high while the chains shift and releases it with both clocks stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at once and reaches only u_reset_sync (clk) and the core-reset flag u_bridge.u_core_ready_sync (hclk), which release it synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_running"]
reason = "rises once the clk domain has left reset, and clears the core-reset flag on the bus side two hclk edges later"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "request of the four-phase handshake, a level that stays high until the synchronized acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
reason = "acknowledge of the four-phase handshake, a level that stays high until the synchronized request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.event_toggle"]
reason = "each event flips its own toggle once, and the hclk side takes a change of the synchronized level as the event"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_write_data"]
reason = "held fields are loaded before the request rises and stay unchanged while it is high; the clk half copies them when it sees the synchronized request rise"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_error_held", "u_bridge.response_read_data_held"]
reason = "the response is held before the acknowledge rises and stays until the next transfer; the slave loads it once it sees the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low and leaves scan_in unread"
