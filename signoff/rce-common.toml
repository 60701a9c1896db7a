# every level of the engine: layout files, modes, macros, crossings, scan and coverage

[files]
synth = "build/rce-$variant/synth/rce.v"
def = "build/rce-$variant/final/rce.def"
gds = "build/rce-$variant/final/rce.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rce_capture.sdc"]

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
modes = ["shift", "capture"]
reason = "scan_mode bypasses u_reset_sync, so rst_n clears the clk registers directly; the test program holds it high while the chains shift and capture and releases it with both clocks stopped"

[[crossing]]
scheme = "other"
from = ["u_bridge.event_toggle[1]"]
modes = ["capture"]
reason = "scan_en enables the scan_out gates and is not held in capture, and in the base revision the hclk chain ends on the second stage of event 1's synchronizer, which so also reaches scan_out[7]; scan_out is low while scan_en is low and is read only while the chains unload, and in the mission mode, where scan_en holds the gate closed, the synchroniser scheme holds"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at once and reaches only u_reset_sync (clk) and the core-reset flag u_bridge.u_core_ready_sync (hclk), which release it synchronously; two more clk stages in u_reset_sync (clocked_stage1, clocked_stage2) take the synchronizer's output into the synchronous clear of the registers that drive the parameter and window memory pins and of the bridge's handshake behind start (armed, serving, acknowledge, memory_waiting), whose request synchronizer has no reset, so all of them clear at the third clk edge after rst_n falls and request_valid and the request fields always load from one level of start; between the fall and that edge processing, the fetch position and window_read still sample logic that rst_n has already cleared, and one left unresolved or disagreeing with another can only let the transfer that raised request_valid write its own word"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_running"]
stages = 4
reason = "rises once the clk domain has left reset and clears the core-reset flag on the bus side four hclk edges later; rst_n clears the second stage at once, so two more stages stand between that asynchronous edge and the transfer and event logic"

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
stages = 3
reason = "each event flips its own toggle once, and the hclk side takes a change of the synchronized level as the event; the third stage keeps a change from a core reset behind the core-reset flag"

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

# coverage
[[coverage.exclude]]
module = "rce_twiddle"
text = ["6'd17:", "6'd19:", "6'd23:", "6'd25:", "6'd29:", "6'd31:", "6'd34:", "6'd35:", "6'd37:", "6'd38:", "6'd41:", "6'd43:", "6'd46:", "6'd47:", "6'd49:", "6'd50:", "6'd51:", "6'd53:", "6'd55:", "6'd57:", "6'd58:", "6'd59:", "6'd61:", "6'd62:", "6'd63:"]
reason = "no parameter set reaches these exponents, because e = ((k * t) << TWIDDLE_SHIFT) mod 64 with leg k at most 3 and span index t at most 15, and test_unreachable_twiddle_exponents in tests/test_model.py enumerates every field value and checks that this list is exactly the complement of the reachable set"

[[coverage.exclude]]
module = "rce_reset_sync"
text = ["scan_mode ? rst_n : stage2"]
reason = "scan_mode is a static test input, held low in the mission mode and in every bench run, so the arm is taken only in scan, which the scan shift simulation under tests/gate (make scan-sim) runs on the netlist with scan_mode high, while the reset simulation there holds it low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only htrans[1] decides a transfer"
