include = "signoff/birdwing_sfn.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/birdwing_sfn.v"
def = "build/pnr/final/birdwing_sfn.def"
gds = "build/pnr/final/birdwing_sfn.gds"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL has the scan ports with the outputs tied low"

# Shift mode keeps the functional ports' budgets, so the port timing of both modes is judged alike
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["rx_data*", "rx_k*"]
modes = ["shift"]
input_ns = [2.0, 4.5]

[[timing.port]]
name = ["tx_data*", "tx_k*"]
modes = ["shift"]
output_ns = [-1.0, 4.0]

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "in test_mode every reset comes straight from its port, held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.write_gray", "g_lane[*].u_rx.error_gray"]
reason = "elastic buffer write pointer and code error count, Gray coded, into two-flop synchronizers in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.status_request", "g_lane[*].u_rx.status_ack"]
reason = "request and acknowledge of the lane status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["rx_lock*"]
to = ["g_lane[*].u_rx.u_lock_sync.meta"]
reason = "bit lock of the deserializer, an outside pin with no clock"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx.entry_data", "g_lane[*].u_rx.entry_k", "g_lane[*].u_rx.entry_idle"]
reason = "elastic buffer entries, read only at the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx.status_hold"]
reason = "lane status held in rx_clk while its request crosses, taken when the synchronized request toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "core and management resets, asserted and released through two flip-flops in their own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_lock*", "u_core_rst.stage[1]", "u_mib.lane_reset"]
reason = "lane and base resets, asserted at once and released through two flip-flops in rx_clk"

# Scan ports in the functional mode: scan_en is 0, so the delays time no path and give each port a budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]
