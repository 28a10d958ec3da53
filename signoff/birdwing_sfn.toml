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
# Feed points where the chip's TopMetal2 straps (east-west, each net every 200 um, as the
# integration note states) cross the block's full-height TopMetal1 straps, from y = 122.68 (VDD)
# and 222.68 (VSS). The two sources lines are generated from the final DEF by
# scripts/feed_points.py (make feed-points), since the straps follow the core outline.
sources.VDD = [["TopMetal1", 104.16, 122.68], ["TopMetal1", 104.16, 322.68], ["TopMetal1", 104.16, 522.68], ["TopMetal1", 104.16, 722.68], ["TopMetal1", 104.16, 922.68], ["TopMetal1", 104.16, 1122.68], ["TopMetal1", 104.16, 1322.68], ["TopMetal1", 104.16, 1522.68], ["TopMetal1", 204.16, 122.68], ["TopMetal1", 204.16, 322.68], ["TopMetal1", 204.16, 522.68], ["TopMetal1", 204.16, 722.68], ["TopMetal1", 204.16, 922.68], ["TopMetal1", 204.16, 1122.68], ["TopMetal1", 204.16, 1322.68], ["TopMetal1", 204.16, 1522.68], ["TopMetal1", 304.16, 122.68], ["TopMetal1", 304.16, 322.68], ["TopMetal1", 304.16, 522.68], ["TopMetal1", 304.16, 722.68], ["TopMetal1", 304.16, 922.68], ["TopMetal1", 304.16, 1122.68], ["TopMetal1", 304.16, 1322.68], ["TopMetal1", 304.16, 1522.68], ["TopMetal1", 404.16, 122.68], ["TopMetal1", 404.16, 322.68], ["TopMetal1", 404.16, 522.68], ["TopMetal1", 404.16, 722.68], ["TopMetal1", 404.16, 922.68], ["TopMetal1", 404.16, 1122.68], ["TopMetal1", 404.16, 1322.68], ["TopMetal1", 404.16, 1522.68], ["TopMetal1", 504.16, 122.68], ["TopMetal1", 504.16, 322.68], ["TopMetal1", 504.16, 522.68], ["TopMetal1", 504.16, 722.68], ["TopMetal1", 504.16, 922.68], ["TopMetal1", 504.16, 1122.68], ["TopMetal1", 504.16, 1322.68], ["TopMetal1", 504.16, 1522.68], ["TopMetal1", 604.16, 122.68], ["TopMetal1", 604.16, 322.68], ["TopMetal1", 604.16, 522.68], ["TopMetal1", 604.16, 722.68], ["TopMetal1", 604.16, 922.68], ["TopMetal1", 604.16, 1122.68], ["TopMetal1", 604.16, 1322.68], ["TopMetal1", 604.16, 1522.68], ["TopMetal1", 704.16, 122.68], ["TopMetal1", 704.16, 322.68], ["TopMetal1", 704.16, 522.68], ["TopMetal1", 704.16, 722.68], ["TopMetal1", 704.16, 922.68], ["TopMetal1", 704.16, 1122.68], ["TopMetal1", 704.16, 1322.68], ["TopMetal1", 704.16, 1522.68], ["TopMetal1", 804.16, 122.68], ["TopMetal1", 804.16, 322.68], ["TopMetal1", 804.16, 522.68], ["TopMetal1", 804.16, 722.68], ["TopMetal1", 804.16, 922.68], ["TopMetal1", 804.16, 1122.68], ["TopMetal1", 804.16, 1322.68], ["TopMetal1", 804.16, 1522.68], ["TopMetal1", 904.16, 122.68], ["TopMetal1", 904.16, 322.68], ["TopMetal1", 904.16, 522.68], ["TopMetal1", 904.16, 722.68], ["TopMetal1", 904.16, 922.68], ["TopMetal1", 904.16, 1122.68], ["TopMetal1", 904.16, 1322.68], ["TopMetal1", 904.16, 1522.68], ["TopMetal1", 1004.16, 122.68], ["TopMetal1", 1004.16, 322.68], ["TopMetal1", 1004.16, 522.68], ["TopMetal1", 1004.16, 722.68], ["TopMetal1", 1004.16, 922.68], ["TopMetal1", 1004.16, 1122.68], ["TopMetal1", 1004.16, 1322.68], ["TopMetal1", 1004.16, 1522.68], ["TopMetal1", 1104.16, 122.68], ["TopMetal1", 1104.16, 322.68], ["TopMetal1", 1104.16, 522.68], ["TopMetal1", 1104.16, 722.68], ["TopMetal1", 1104.16, 922.68], ["TopMetal1", 1104.16, 1122.68], ["TopMetal1", 1104.16, 1322.68], ["TopMetal1", 1104.16, 1522.68], ["TopMetal1", 1204.16, 122.68], ["TopMetal1", 1204.16, 322.68], ["TopMetal1", 1204.16, 522.68], ["TopMetal1", 1204.16, 722.68], ["TopMetal1", 1204.16, 922.68], ["TopMetal1", 1204.16, 1122.68], ["TopMetal1", 1204.16, 1322.68], ["TopMetal1", 1204.16, 1522.68], ["TopMetal1", 1304.16, 122.68], ["TopMetal1", 1304.16, 322.68], ["TopMetal1", 1304.16, 522.68], ["TopMetal1", 1304.16, 722.68], ["TopMetal1", 1304.16, 922.68], ["TopMetal1", 1304.16, 1122.68], ["TopMetal1", 1304.16, 1322.68], ["TopMetal1", 1304.16, 1522.68], ["TopMetal1", 1404.16, 122.68], ["TopMetal1", 1404.16, 322.68], ["TopMetal1", 1404.16, 522.68], ["TopMetal1", 1404.16, 722.68], ["TopMetal1", 1404.16, 922.68], ["TopMetal1", 1404.16, 1122.68], ["TopMetal1", 1404.16, 1322.68], ["TopMetal1", 1404.16, 1522.68], ["TopMetal1", 1504.16, 122.68], ["TopMetal1", 1504.16, 322.68], ["TopMetal1", 1504.16, 522.68], ["TopMetal1", 1504.16, 722.68], ["TopMetal1", 1504.16, 922.68], ["TopMetal1", 1504.16, 1122.68], ["TopMetal1", 1504.16, 1322.68], ["TopMetal1", 1504.16, 1522.68], ["TopMetal1", 1604.16, 122.68], ["TopMetal1", 1604.16, 322.68], ["TopMetal1", 1604.16, 522.68], ["TopMetal1", 1604.16, 722.68], ["TopMetal1", 1604.16, 922.68], ["TopMetal1", 1604.16, 1122.68], ["TopMetal1", 1604.16, 1322.68], ["TopMetal1", 1604.16, 1522.68], ["TopMetal1", 1704.16, 122.68], ["TopMetal1", 1704.16, 322.68], ["TopMetal1", 1704.16, 522.68], ["TopMetal1", 1704.16, 722.68], ["TopMetal1", 1704.16, 922.68], ["TopMetal1", 1704.16, 1122.68], ["TopMetal1", 1704.16, 1322.68], ["TopMetal1", 1704.16, 1522.68], ["TopMetal1", 1804.16, 122.68], ["TopMetal1", 1804.16, 322.68], ["TopMetal1", 1804.16, 522.68], ["TopMetal1", 1804.16, 722.68], ["TopMetal1", 1804.16, 922.68], ["TopMetal1", 1804.16, 1122.68], ["TopMetal1", 1804.16, 1322.68], ["TopMetal1", 1804.16, 1522.68], ["TopMetal1", 1904.16, 122.68], ["TopMetal1", 1904.16, 322.68], ["TopMetal1", 1904.16, 522.68], ["TopMetal1", 1904.16, 722.68], ["TopMetal1", 1904.16, 922.68], ["TopMetal1", 1904.16, 1122.68], ["TopMetal1", 1904.16, 1322.68], ["TopMetal1", 1904.16, 1522.68], ["TopMetal1", 2004.16, 122.68], ["TopMetal1", 2004.16, 322.68], ["TopMetal1", 2004.16, 522.68], ["TopMetal1", 2004.16, 722.68], ["TopMetal1", 2004.16, 922.68], ["TopMetal1", 2004.16, 1122.68], ["TopMetal1", 2004.16, 1322.68], ["TopMetal1", 2004.16, 1522.68], ["TopMetal1", 2104.16, 122.68], ["TopMetal1", 2104.16, 322.68], ["TopMetal1", 2104.16, 522.68], ["TopMetal1", 2104.16, 722.68], ["TopMetal1", 2104.16, 922.68], ["TopMetal1", 2104.16, 1122.68], ["TopMetal1", 2104.16, 1322.68], ["TopMetal1", 2104.16, 1522.68], ["TopMetal1", 2204.16, 122.68], ["TopMetal1", 2204.16, 322.68], ["TopMetal1", 2204.16, 522.68], ["TopMetal1", 2204.16, 722.68], ["TopMetal1", 2204.16, 922.68], ["TopMetal1", 2204.16, 1122.68], ["TopMetal1", 2204.16, 1322.68], ["TopMetal1", 2204.16, 1522.68], ["TopMetal1", 2304.16, 122.68], ["TopMetal1", 2304.16, 322.68], ["TopMetal1", 2304.16, 522.68], ["TopMetal1", 2304.16, 722.68], ["TopMetal1", 2304.16, 922.68], ["TopMetal1", 2304.16, 1122.68], ["TopMetal1", 2304.16, 1322.68], ["TopMetal1", 2304.16, 1522.68], ["TopMetal1", 2404.16, 122.68], ["TopMetal1", 2404.16, 322.68], ["TopMetal1", 2404.16, 522.68], ["TopMetal1", 2404.16, 722.68], ["TopMetal1", 2404.16, 922.68], ["TopMetal1", 2404.16, 1122.68], ["TopMetal1", 2404.16, 1322.68], ["TopMetal1", 2404.16, 1522.68]]
sources.VSS = [["TopMetal1", 54.16, 222.68], ["TopMetal1", 54.16, 422.68], ["TopMetal1", 54.16, 622.68], ["TopMetal1", 54.16, 822.68], ["TopMetal1", 54.16, 1022.68], ["TopMetal1", 54.16, 1222.68], ["TopMetal1", 54.16, 1422.68], ["TopMetal1", 54.16, 1622.68], ["TopMetal1", 154.16, 222.68], ["TopMetal1", 154.16, 422.68], ["TopMetal1", 154.16, 622.68], ["TopMetal1", 154.16, 822.68], ["TopMetal1", 154.16, 1022.68], ["TopMetal1", 154.16, 1222.68], ["TopMetal1", 154.16, 1422.68], ["TopMetal1", 154.16, 1622.68], ["TopMetal1", 254.16, 222.68], ["TopMetal1", 254.16, 422.68], ["TopMetal1", 254.16, 622.68], ["TopMetal1", 254.16, 822.68], ["TopMetal1", 254.16, 1022.68], ["TopMetal1", 254.16, 1222.68], ["TopMetal1", 254.16, 1422.68], ["TopMetal1", 254.16, 1622.68], ["TopMetal1", 354.16, 222.68], ["TopMetal1", 354.16, 422.68], ["TopMetal1", 354.16, 622.68], ["TopMetal1", 354.16, 822.68], ["TopMetal1", 354.16, 1022.68], ["TopMetal1", 354.16, 1222.68], ["TopMetal1", 354.16, 1422.68], ["TopMetal1", 354.16, 1622.68], ["TopMetal1", 454.16, 222.68], ["TopMetal1", 454.16, 422.68], ["TopMetal1", 454.16, 622.68], ["TopMetal1", 454.16, 822.68], ["TopMetal1", 454.16, 1022.68], ["TopMetal1", 454.16, 1222.68], ["TopMetal1", 454.16, 1422.68], ["TopMetal1", 454.16, 1622.68], ["TopMetal1", 554.16, 222.68], ["TopMetal1", 554.16, 422.68], ["TopMetal1", 554.16, 622.68], ["TopMetal1", 554.16, 822.68], ["TopMetal1", 554.16, 1022.68], ["TopMetal1", 554.16, 1222.68], ["TopMetal1", 554.16, 1422.68], ["TopMetal1", 554.16, 1622.68], ["TopMetal1", 654.16, 222.68], ["TopMetal1", 654.16, 422.68], ["TopMetal1", 654.16, 622.68], ["TopMetal1", 654.16, 822.68], ["TopMetal1", 654.16, 1022.68], ["TopMetal1", 654.16, 1222.68], ["TopMetal1", 654.16, 1422.68], ["TopMetal1", 654.16, 1622.68], ["TopMetal1", 754.16, 222.68], ["TopMetal1", 754.16, 422.68], ["TopMetal1", 754.16, 622.68], ["TopMetal1", 754.16, 822.68], ["TopMetal1", 754.16, 1022.68], ["TopMetal1", 754.16, 1222.68], ["TopMetal1", 754.16, 1422.68], ["TopMetal1", 754.16, 1622.68], ["TopMetal1", 854.16, 222.68], ["TopMetal1", 854.16, 422.68], ["TopMetal1", 854.16, 622.68], ["TopMetal1", 854.16, 822.68], ["TopMetal1", 854.16, 1022.68], ["TopMetal1", 854.16, 1222.68], ["TopMetal1", 854.16, 1422.68], ["TopMetal1", 854.16, 1622.68], ["TopMetal1", 954.16, 222.68], ["TopMetal1", 954.16, 422.68], ["TopMetal1", 954.16, 622.68], ["TopMetal1", 954.16, 822.68], ["TopMetal1", 954.16, 1022.68], ["TopMetal1", 954.16, 1222.68], ["TopMetal1", 954.16, 1422.68], ["TopMetal1", 954.16, 1622.68], ["TopMetal1", 1054.16, 222.68], ["TopMetal1", 1054.16, 422.68], ["TopMetal1", 1054.16, 622.68], ["TopMetal1", 1054.16, 822.68], ["TopMetal1", 1054.16, 1022.68], ["TopMetal1", 1054.16, 1222.68], ["TopMetal1", 1054.16, 1422.68], ["TopMetal1", 1054.16, 1622.68], ["TopMetal1", 1154.16, 222.68], ["TopMetal1", 1154.16, 422.68], ["TopMetal1", 1154.16, 622.68], ["TopMetal1", 1154.16, 822.68], ["TopMetal1", 1154.16, 1022.68], ["TopMetal1", 1154.16, 1222.68], ["TopMetal1", 1154.16, 1422.68], ["TopMetal1", 1154.16, 1622.68], ["TopMetal1", 1254.16, 222.68], ["TopMetal1", 1254.16, 422.68], ["TopMetal1", 1254.16, 622.68], ["TopMetal1", 1254.16, 822.68], ["TopMetal1", 1254.16, 1022.68], ["TopMetal1", 1254.16, 1222.68], ["TopMetal1", 1254.16, 1422.68], ["TopMetal1", 1254.16, 1622.68], ["TopMetal1", 1354.16, 222.68], ["TopMetal1", 1354.16, 422.68], ["TopMetal1", 1354.16, 622.68], ["TopMetal1", 1354.16, 822.68], ["TopMetal1", 1354.16, 1022.68], ["TopMetal1", 1354.16, 1222.68], ["TopMetal1", 1354.16, 1422.68], ["TopMetal1", 1354.16, 1622.68], ["TopMetal1", 1454.16, 222.68], ["TopMetal1", 1454.16, 422.68], ["TopMetal1", 1454.16, 622.68], ["TopMetal1", 1454.16, 822.68], ["TopMetal1", 1454.16, 1022.68], ["TopMetal1", 1454.16, 1222.68], ["TopMetal1", 1454.16, 1422.68], ["TopMetal1", 1454.16, 1622.68], ["TopMetal1", 1554.16, 222.68], ["TopMetal1", 1554.16, 422.68], ["TopMetal1", 1554.16, 622.68], ["TopMetal1", 1554.16, 822.68], ["TopMetal1", 1554.16, 1022.68], ["TopMetal1", 1554.16, 1222.68], ["TopMetal1", 1554.16, 1422.68], ["TopMetal1", 1554.16, 1622.68], ["TopMetal1", 1654.16, 222.68], ["TopMetal1", 1654.16, 422.68], ["TopMetal1", 1654.16, 622.68], ["TopMetal1", 1654.16, 822.68], ["TopMetal1", 1654.16, 1022.68], ["TopMetal1", 1654.16, 1222.68], ["TopMetal1", 1654.16, 1422.68], ["TopMetal1", 1654.16, 1622.68], ["TopMetal1", 1754.16, 222.68], ["TopMetal1", 1754.16, 422.68], ["TopMetal1", 1754.16, 622.68], ["TopMetal1", 1754.16, 822.68], ["TopMetal1", 1754.16, 1022.68], ["TopMetal1", 1754.16, 1222.68], ["TopMetal1", 1754.16, 1422.68], ["TopMetal1", 1754.16, 1622.68], ["TopMetal1", 1854.16, 222.68], ["TopMetal1", 1854.16, 422.68], ["TopMetal1", 1854.16, 622.68], ["TopMetal1", 1854.16, 822.68], ["TopMetal1", 1854.16, 1022.68], ["TopMetal1", 1854.16, 1222.68], ["TopMetal1", 1854.16, 1422.68], ["TopMetal1", 1854.16, 1622.68], ["TopMetal1", 1954.16, 222.68], ["TopMetal1", 1954.16, 422.68], ["TopMetal1", 1954.16, 622.68], ["TopMetal1", 1954.16, 822.68], ["TopMetal1", 1954.16, 1022.68], ["TopMetal1", 1954.16, 1222.68], ["TopMetal1", 1954.16, 1422.68], ["TopMetal1", 1954.16, 1622.68], ["TopMetal1", 2054.16, 222.68], ["TopMetal1", 2054.16, 422.68], ["TopMetal1", 2054.16, 622.68], ["TopMetal1", 2054.16, 822.68], ["TopMetal1", 2054.16, 1022.68], ["TopMetal1", 2054.16, 1222.68], ["TopMetal1", 2054.16, 1422.68], ["TopMetal1", 2054.16, 1622.68], ["TopMetal1", 2154.16, 222.68], ["TopMetal1", 2154.16, 422.68], ["TopMetal1", 2154.16, 622.68], ["TopMetal1", 2154.16, 822.68], ["TopMetal1", 2154.16, 1022.68], ["TopMetal1", 2154.16, 1222.68], ["TopMetal1", 2154.16, 1422.68], ["TopMetal1", 2154.16, 1622.68], ["TopMetal1", 2254.16, 222.68], ["TopMetal1", 2254.16, 422.68], ["TopMetal1", 2254.16, 622.68], ["TopMetal1", 2254.16, 822.68], ["TopMetal1", 2254.16, 1022.68], ["TopMetal1", 2254.16, 1222.68], ["TopMetal1", 2254.16, 1422.68], ["TopMetal1", 2254.16, 1622.68], ["TopMetal1", 2354.16, 222.68], ["TopMetal1", 2354.16, 422.68], ["TopMetal1", 2354.16, 622.68], ["TopMetal1", 2354.16, 822.68], ["TopMetal1", 2354.16, 1022.68], ["TopMetal1", 2354.16, 1222.68], ["TopMetal1", 2354.16, 1422.68], ["TopMetal1", 2354.16, 1622.68]]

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

# Structure
[[allow]]
what = "constant_output"
names = ["s_axil_rresp"]
reason = "every read completes with OKAY: unmapped addresses read 0, and only writes can be refused (SLVERR on bresp)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are aligned 32-bit words, so the two byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable field lies above bit 16: the widest are LINK_IRQ_MASK and LINK_FLAGS, 17 bits"
