# Sign-off settings that release 1.0 and the 1.1 ECO share: power, modes, scan, crossings and
# structure. Each configuration adds its design, its files and what is its own.
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points where the chip's TopMetal2 straps (east-west, each net every 200 um, as the
# integration note states) cross the block's full-height TopMetal1 straps, from y = 122.68 (VDD)
# and 222.68 (VSS). The two sources lines are generated from the final DEF by
# scripts/feed_points.py (make feed-points), since the straps follow the core outline.
sources.VDD = [["TopMetal1", 112.8, 122.68], ["TopMetal1", 112.8, 322.68], ["TopMetal1", 112.8, 522.68], ["TopMetal1", 112.8, 722.68], ["TopMetal1", 112.8, 922.68], ["TopMetal1", 112.8, 1122.68], ["TopMetal1", 112.8, 1322.68], ["TopMetal1", 112.8, 1522.68], ["TopMetal1", 212.8, 122.68], ["TopMetal1", 212.8, 322.68], ["TopMetal1", 212.8, 522.68], ["TopMetal1", 212.8, 722.68], ["TopMetal1", 212.8, 922.68], ["TopMetal1", 212.8, 1122.68], ["TopMetal1", 212.8, 1322.68], ["TopMetal1", 212.8, 1522.68], ["TopMetal1", 312.8, 122.68], ["TopMetal1", 312.8, 322.68], ["TopMetal1", 312.8, 522.68], ["TopMetal1", 312.8, 722.68], ["TopMetal1", 312.8, 922.68], ["TopMetal1", 312.8, 1122.68], ["TopMetal1", 312.8, 1322.68], ["TopMetal1", 312.8, 1522.68], ["TopMetal1", 412.8, 122.68], ["TopMetal1", 412.8, 322.68], ["TopMetal1", 412.8, 522.68], ["TopMetal1", 412.8, 722.68], ["TopMetal1", 412.8, 922.68], ["TopMetal1", 412.8, 1122.68], ["TopMetal1", 412.8, 1322.68], ["TopMetal1", 412.8, 1522.68], ["TopMetal1", 512.8, 122.68], ["TopMetal1", 512.8, 322.68], ["TopMetal1", 512.8, 522.68], ["TopMetal1", 512.8, 722.68], ["TopMetal1", 512.8, 922.68], ["TopMetal1", 512.8, 1122.68], ["TopMetal1", 512.8, 1322.68], ["TopMetal1", 512.8, 1522.68], ["TopMetal1", 612.8, 122.68], ["TopMetal1", 612.8, 322.68], ["TopMetal1", 612.8, 522.68], ["TopMetal1", 612.8, 722.68], ["TopMetal1", 612.8, 922.68], ["TopMetal1", 612.8, 1122.68], ["TopMetal1", 612.8, 1322.68], ["TopMetal1", 612.8, 1522.68], ["TopMetal1", 712.8, 122.68], ["TopMetal1", 712.8, 322.68], ["TopMetal1", 712.8, 522.68], ["TopMetal1", 712.8, 722.68], ["TopMetal1", 712.8, 922.68], ["TopMetal1", 712.8, 1122.68], ["TopMetal1", 712.8, 1322.68], ["TopMetal1", 712.8, 1522.68], ["TopMetal1", 812.8, 122.68], ["TopMetal1", 812.8, 322.68], ["TopMetal1", 812.8, 522.68], ["TopMetal1", 812.8, 722.68], ["TopMetal1", 812.8, 922.68], ["TopMetal1", 812.8, 1122.68], ["TopMetal1", 812.8, 1322.68], ["TopMetal1", 812.8, 1522.68], ["TopMetal1", 912.8, 122.68], ["TopMetal1", 912.8, 322.68], ["TopMetal1", 912.8, 522.68], ["TopMetal1", 912.8, 722.68], ["TopMetal1", 912.8, 922.68], ["TopMetal1", 912.8, 1122.68], ["TopMetal1", 912.8, 1322.68], ["TopMetal1", 912.8, 1522.68], ["TopMetal1", 1012.8, 122.68], ["TopMetal1", 1012.8, 322.68], ["TopMetal1", 1012.8, 522.68], ["TopMetal1", 1012.8, 722.68], ["TopMetal1", 1012.8, 922.68], ["TopMetal1", 1012.8, 1122.68], ["TopMetal1", 1012.8, 1322.68], ["TopMetal1", 1012.8, 1522.68], ["TopMetal1", 1112.8, 122.68], ["TopMetal1", 1112.8, 322.68], ["TopMetal1", 1112.8, 522.68], ["TopMetal1", 1112.8, 722.68], ["TopMetal1", 1112.8, 922.68], ["TopMetal1", 1112.8, 1122.68], ["TopMetal1", 1112.8, 1322.68], ["TopMetal1", 1112.8, 1522.68], ["TopMetal1", 1212.8, 122.68], ["TopMetal1", 1212.8, 322.68], ["TopMetal1", 1212.8, 522.68], ["TopMetal1", 1212.8, 722.68], ["TopMetal1", 1212.8, 922.68], ["TopMetal1", 1212.8, 1122.68], ["TopMetal1", 1212.8, 1322.68], ["TopMetal1", 1212.8, 1522.68], ["TopMetal1", 1312.8, 122.68], ["TopMetal1", 1312.8, 322.68], ["TopMetal1", 1312.8, 522.68], ["TopMetal1", 1312.8, 722.68], ["TopMetal1", 1312.8, 922.68], ["TopMetal1", 1312.8, 1122.68], ["TopMetal1", 1312.8, 1322.68], ["TopMetal1", 1312.8, 1522.68], ["TopMetal1", 1412.8, 122.68], ["TopMetal1", 1412.8, 322.68], ["TopMetal1", 1412.8, 522.68], ["TopMetal1", 1412.8, 722.68], ["TopMetal1", 1412.8, 922.68], ["TopMetal1", 1412.8, 1122.68], ["TopMetal1", 1412.8, 1322.68], ["TopMetal1", 1412.8, 1522.68], ["TopMetal1", 1512.8, 122.68], ["TopMetal1", 1512.8, 322.68], ["TopMetal1", 1512.8, 522.68], ["TopMetal1", 1512.8, 722.68], ["TopMetal1", 1512.8, 922.68], ["TopMetal1", 1512.8, 1122.68], ["TopMetal1", 1512.8, 1322.68], ["TopMetal1", 1512.8, 1522.68], ["TopMetal1", 1612.8, 122.68], ["TopMetal1", 1612.8, 322.68], ["TopMetal1", 1612.8, 522.68], ["TopMetal1", 1612.8, 722.68], ["TopMetal1", 1612.8, 922.68], ["TopMetal1", 1612.8, 1122.68], ["TopMetal1", 1612.8, 1322.68], ["TopMetal1", 1612.8, 1522.68], ["TopMetal1", 1712.8, 122.68], ["TopMetal1", 1712.8, 322.68], ["TopMetal1", 1712.8, 522.68], ["TopMetal1", 1712.8, 722.68], ["TopMetal1", 1712.8, 922.68], ["TopMetal1", 1712.8, 1122.68], ["TopMetal1", 1712.8, 1322.68], ["TopMetal1", 1712.8, 1522.68], ["TopMetal1", 1812.8, 122.68], ["TopMetal1", 1812.8, 322.68], ["TopMetal1", 1812.8, 522.68], ["TopMetal1", 1812.8, 722.68], ["TopMetal1", 1812.8, 922.68], ["TopMetal1", 1812.8, 1122.68], ["TopMetal1", 1812.8, 1322.68], ["TopMetal1", 1812.8, 1522.68], ["TopMetal1", 1912.8, 122.68], ["TopMetal1", 1912.8, 322.68], ["TopMetal1", 1912.8, 522.68], ["TopMetal1", 1912.8, 722.68], ["TopMetal1", 1912.8, 922.68], ["TopMetal1", 1912.8, 1122.68], ["TopMetal1", 1912.8, 1322.68], ["TopMetal1", 1912.8, 1522.68], ["TopMetal1", 2012.8, 122.68], ["TopMetal1", 2012.8, 322.68], ["TopMetal1", 2012.8, 522.68], ["TopMetal1", 2012.8, 722.68], ["TopMetal1", 2012.8, 922.68], ["TopMetal1", 2012.8, 1122.68], ["TopMetal1", 2012.8, 1322.68], ["TopMetal1", 2012.8, 1522.68], ["TopMetal1", 2112.8, 122.68], ["TopMetal1", 2112.8, 322.68], ["TopMetal1", 2112.8, 522.68], ["TopMetal1", 2112.8, 722.68], ["TopMetal1", 2112.8, 922.68], ["TopMetal1", 2112.8, 1122.68], ["TopMetal1", 2112.8, 1322.68], ["TopMetal1", 2112.8, 1522.68], ["TopMetal1", 2212.8, 122.68], ["TopMetal1", 2212.8, 322.68], ["TopMetal1", 2212.8, 522.68], ["TopMetal1", 2212.8, 722.68], ["TopMetal1", 2212.8, 922.68], ["TopMetal1", 2212.8, 1122.68], ["TopMetal1", 2212.8, 1322.68], ["TopMetal1", 2212.8, 1522.68], ["TopMetal1", 2312.8, 122.68], ["TopMetal1", 2312.8, 322.68], ["TopMetal1", 2312.8, 522.68], ["TopMetal1", 2312.8, 722.68], ["TopMetal1", 2312.8, 922.68], ["TopMetal1", 2312.8, 1122.68], ["TopMetal1", 2312.8, 1322.68], ["TopMetal1", 2312.8, 1522.68], ["TopMetal1", 2412.8, 122.68], ["TopMetal1", 2412.8, 322.68], ["TopMetal1", 2412.8, 522.68], ["TopMetal1", 2412.8, 722.68], ["TopMetal1", 2412.8, 922.68], ["TopMetal1", 2412.8, 1122.68], ["TopMetal1", 2412.8, 1322.68], ["TopMetal1", 2412.8, 1522.68]]
sources.VSS = [["TopMetal1", 62.8, 222.68], ["TopMetal1", 62.8, 422.68], ["TopMetal1", 62.8, 622.68], ["TopMetal1", 62.8, 822.68], ["TopMetal1", 62.8, 1022.68], ["TopMetal1", 62.8, 1222.68], ["TopMetal1", 62.8, 1422.68], ["TopMetal1", 62.8, 1622.68], ["TopMetal1", 162.8, 222.68], ["TopMetal1", 162.8, 422.68], ["TopMetal1", 162.8, 622.68], ["TopMetal1", 162.8, 822.68], ["TopMetal1", 162.8, 1022.68], ["TopMetal1", 162.8, 1222.68], ["TopMetal1", 162.8, 1422.68], ["TopMetal1", 162.8, 1622.68], ["TopMetal1", 262.8, 222.68], ["TopMetal1", 262.8, 422.68], ["TopMetal1", 262.8, 622.68], ["TopMetal1", 262.8, 822.68], ["TopMetal1", 262.8, 1022.68], ["TopMetal1", 262.8, 1222.68], ["TopMetal1", 262.8, 1422.68], ["TopMetal1", 262.8, 1622.68], ["TopMetal1", 362.8, 222.68], ["TopMetal1", 362.8, 422.68], ["TopMetal1", 362.8, 622.68], ["TopMetal1", 362.8, 822.68], ["TopMetal1", 362.8, 1022.68], ["TopMetal1", 362.8, 1222.68], ["TopMetal1", 362.8, 1422.68], ["TopMetal1", 362.8, 1622.68], ["TopMetal1", 462.8, 222.68], ["TopMetal1", 462.8, 422.68], ["TopMetal1", 462.8, 622.68], ["TopMetal1", 462.8, 822.68], ["TopMetal1", 462.8, 1022.68], ["TopMetal1", 462.8, 1222.68], ["TopMetal1", 462.8, 1422.68], ["TopMetal1", 462.8, 1622.68], ["TopMetal1", 562.8, 222.68], ["TopMetal1", 562.8, 422.68], ["TopMetal1", 562.8, 622.68], ["TopMetal1", 562.8, 822.68], ["TopMetal1", 562.8, 1022.68], ["TopMetal1", 562.8, 1222.68], ["TopMetal1", 562.8, 1422.68], ["TopMetal1", 562.8, 1622.68], ["TopMetal1", 662.8, 222.68], ["TopMetal1", 662.8, 422.68], ["TopMetal1", 662.8, 622.68], ["TopMetal1", 662.8, 822.68], ["TopMetal1", 662.8, 1022.68], ["TopMetal1", 662.8, 1222.68], ["TopMetal1", 662.8, 1422.68], ["TopMetal1", 662.8, 1622.68], ["TopMetal1", 762.8, 222.68], ["TopMetal1", 762.8, 422.68], ["TopMetal1", 762.8, 622.68], ["TopMetal1", 762.8, 822.68], ["TopMetal1", 762.8, 1022.68], ["TopMetal1", 762.8, 1222.68], ["TopMetal1", 762.8, 1422.68], ["TopMetal1", 762.8, 1622.68], ["TopMetal1", 862.8, 222.68], ["TopMetal1", 862.8, 422.68], ["TopMetal1", 862.8, 622.68], ["TopMetal1", 862.8, 822.68], ["TopMetal1", 862.8, 1022.68], ["TopMetal1", 862.8, 1222.68], ["TopMetal1", 862.8, 1422.68], ["TopMetal1", 862.8, 1622.68], ["TopMetal1", 962.8, 222.68], ["TopMetal1", 962.8, 422.68], ["TopMetal1", 962.8, 622.68], ["TopMetal1", 962.8, 822.68], ["TopMetal1", 962.8, 1022.68], ["TopMetal1", 962.8, 1222.68], ["TopMetal1", 962.8, 1422.68], ["TopMetal1", 962.8, 1622.68], ["TopMetal1", 1062.8, 222.68], ["TopMetal1", 1062.8, 422.68], ["TopMetal1", 1062.8, 622.68], ["TopMetal1", 1062.8, 822.68], ["TopMetal1", 1062.8, 1022.68], ["TopMetal1", 1062.8, 1222.68], ["TopMetal1", 1062.8, 1422.68], ["TopMetal1", 1062.8, 1622.68], ["TopMetal1", 1162.8, 222.68], ["TopMetal1", 1162.8, 422.68], ["TopMetal1", 1162.8, 622.68], ["TopMetal1", 1162.8, 822.68], ["TopMetal1", 1162.8, 1022.68], ["TopMetal1", 1162.8, 1222.68], ["TopMetal1", 1162.8, 1422.68], ["TopMetal1", 1162.8, 1622.68], ["TopMetal1", 1262.8, 222.68], ["TopMetal1", 1262.8, 422.68], ["TopMetal1", 1262.8, 622.68], ["TopMetal1", 1262.8, 822.68], ["TopMetal1", 1262.8, 1022.68], ["TopMetal1", 1262.8, 1222.68], ["TopMetal1", 1262.8, 1422.68], ["TopMetal1", 1262.8, 1622.68], ["TopMetal1", 1362.8, 222.68], ["TopMetal1", 1362.8, 422.68], ["TopMetal1", 1362.8, 622.68], ["TopMetal1", 1362.8, 822.68], ["TopMetal1", 1362.8, 1022.68], ["TopMetal1", 1362.8, 1222.68], ["TopMetal1", 1362.8, 1422.68], ["TopMetal1", 1362.8, 1622.68], ["TopMetal1", 1462.8, 222.68], ["TopMetal1", 1462.8, 422.68], ["TopMetal1", 1462.8, 622.68], ["TopMetal1", 1462.8, 822.68], ["TopMetal1", 1462.8, 1022.68], ["TopMetal1", 1462.8, 1222.68], ["TopMetal1", 1462.8, 1422.68], ["TopMetal1", 1462.8, 1622.68], ["TopMetal1", 1562.8, 222.68], ["TopMetal1", 1562.8, 422.68], ["TopMetal1", 1562.8, 622.68], ["TopMetal1", 1562.8, 822.68], ["TopMetal1", 1562.8, 1022.68], ["TopMetal1", 1562.8, 1222.68], ["TopMetal1", 1562.8, 1422.68], ["TopMetal1", 1562.8, 1622.68], ["TopMetal1", 1662.8, 222.68], ["TopMetal1", 1662.8, 422.68], ["TopMetal1", 1662.8, 622.68], ["TopMetal1", 1662.8, 822.68], ["TopMetal1", 1662.8, 1022.68], ["TopMetal1", 1662.8, 1222.68], ["TopMetal1", 1662.8, 1422.68], ["TopMetal1", 1662.8, 1622.68], ["TopMetal1", 1762.8, 222.68], ["TopMetal1", 1762.8, 422.68], ["TopMetal1", 1762.8, 622.68], ["TopMetal1", 1762.8, 822.68], ["TopMetal1", 1762.8, 1022.68], ["TopMetal1", 1762.8, 1222.68], ["TopMetal1", 1762.8, 1422.68], ["TopMetal1", 1762.8, 1622.68], ["TopMetal1", 1862.8, 222.68], ["TopMetal1", 1862.8, 422.68], ["TopMetal1", 1862.8, 622.68], ["TopMetal1", 1862.8, 822.68], ["TopMetal1", 1862.8, 1022.68], ["TopMetal1", 1862.8, 1222.68], ["TopMetal1", 1862.8, 1422.68], ["TopMetal1", 1862.8, 1622.68], ["TopMetal1", 1962.8, 222.68], ["TopMetal1", 1962.8, 422.68], ["TopMetal1", 1962.8, 622.68], ["TopMetal1", 1962.8, 822.68], ["TopMetal1", 1962.8, 1022.68], ["TopMetal1", 1962.8, 1222.68], ["TopMetal1", 1962.8, 1422.68], ["TopMetal1", 1962.8, 1622.68], ["TopMetal1", 2062.8, 222.68], ["TopMetal1", 2062.8, 422.68], ["TopMetal1", 2062.8, 622.68], ["TopMetal1", 2062.8, 822.68], ["TopMetal1", 2062.8, 1022.68], ["TopMetal1", 2062.8, 1222.68], ["TopMetal1", 2062.8, 1422.68], ["TopMetal1", 2062.8, 1622.68], ["TopMetal1", 2162.8, 222.68], ["TopMetal1", 2162.8, 422.68], ["TopMetal1", 2162.8, 622.68], ["TopMetal1", 2162.8, 822.68], ["TopMetal1", 2162.8, 1022.68], ["TopMetal1", 2162.8, 1222.68], ["TopMetal1", 2162.8, 1422.68], ["TopMetal1", 2162.8, 1622.68], ["TopMetal1", 2262.8, 222.68], ["TopMetal1", 2262.8, 422.68], ["TopMetal1", 2262.8, 622.68], ["TopMetal1", 2262.8, 822.68], ["TopMetal1", 2262.8, 1022.68], ["TopMetal1", 2262.8, 1222.68], ["TopMetal1", 2262.8, 1422.68], ["TopMetal1", 2262.8, 1622.68], ["TopMetal1", 2362.8, 222.68], ["TopMetal1", 2362.8, 422.68], ["TopMetal1", 2362.8, 622.68], ["TopMetal1", 2362.8, 822.68], ["TopMetal1", 2362.8, 1022.68], ["TopMetal1", 2362.8, 1222.68], ["TopMetal1", 2362.8, 1422.68], ["TopMetal1", 2362.8, 1622.68]]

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
reason = "lane and base resets, asserted at once and released through two flip-flops in rx_clk, and the bit lock of the deserializer, an outside pin with no clock, which resets two flip-flops in core_clk at once that hold a loss of lock until a synchronizer has taken it"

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
