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
# integration note states) cross the block's full-height TopMetal1 straps: VDD straps at
# x = 100.32 + 100k um, VSS at 50.32 + 100k um, feeds from y = 122.68 (VDD) and 222.68 (VSS).
sources.VDD = [["TopMetal1", 100.32, 122.68], ["TopMetal1", 100.32, 322.68], ["TopMetal1", 100.32, 522.68], ["TopMetal1", 100.32, 722.68], ["TopMetal1", 100.32, 922.68], ["TopMetal1", 100.32, 1122.68], ["TopMetal1", 100.32, 1322.68], ["TopMetal1", 100.32, 1522.68], ["TopMetal1", 200.32, 122.68], ["TopMetal1", 200.32, 322.68], ["TopMetal1", 200.32, 522.68], ["TopMetal1", 200.32, 722.68], ["TopMetal1", 200.32, 922.68], ["TopMetal1", 200.32, 1122.68], ["TopMetal1", 200.32, 1322.68], ["TopMetal1", 200.32, 1522.68], ["TopMetal1", 300.32, 122.68], ["TopMetal1", 300.32, 322.68], ["TopMetal1", 300.32, 522.68], ["TopMetal1", 300.32, 722.68], ["TopMetal1", 300.32, 922.68], ["TopMetal1", 300.32, 1122.68], ["TopMetal1", 300.32, 1322.68], ["TopMetal1", 300.32, 1522.68], ["TopMetal1", 400.32, 122.68], ["TopMetal1", 400.32, 322.68], ["TopMetal1", 400.32, 522.68], ["TopMetal1", 400.32, 722.68], ["TopMetal1", 400.32, 922.68], ["TopMetal1", 400.32, 1122.68], ["TopMetal1", 400.32, 1322.68], ["TopMetal1", 400.32, 1522.68], ["TopMetal1", 500.32, 122.68], ["TopMetal1", 500.32, 322.68], ["TopMetal1", 500.32, 522.68], ["TopMetal1", 500.32, 722.68], ["TopMetal1", 500.32, 922.68], ["TopMetal1", 500.32, 1122.68], ["TopMetal1", 500.32, 1322.68], ["TopMetal1", 500.32, 1522.68], ["TopMetal1", 600.32, 122.68], ["TopMetal1", 600.32, 322.68], ["TopMetal1", 600.32, 522.68], ["TopMetal1", 600.32, 722.68], ["TopMetal1", 600.32, 922.68], ["TopMetal1", 600.32, 1122.68], ["TopMetal1", 600.32, 1322.68], ["TopMetal1", 600.32, 1522.68], ["TopMetal1", 700.32, 122.68], ["TopMetal1", 700.32, 322.68], ["TopMetal1", 700.32, 522.68], ["TopMetal1", 700.32, 722.68], ["TopMetal1", 700.32, 922.68], ["TopMetal1", 700.32, 1122.68], ["TopMetal1", 700.32, 1322.68], ["TopMetal1", 700.32, 1522.68], ["TopMetal1", 800.32, 122.68], ["TopMetal1", 800.32, 322.68], ["TopMetal1", 800.32, 522.68], ["TopMetal1", 800.32, 722.68], ["TopMetal1", 800.32, 922.68], ["TopMetal1", 800.32, 1122.68], ["TopMetal1", 800.32, 1322.68], ["TopMetal1", 800.32, 1522.68], ["TopMetal1", 900.32, 122.68], ["TopMetal1", 900.32, 322.68], ["TopMetal1", 900.32, 522.68], ["TopMetal1", 900.32, 722.68], ["TopMetal1", 900.32, 922.68], ["TopMetal1", 900.32, 1122.68], ["TopMetal1", 900.32, 1322.68], ["TopMetal1", 900.32, 1522.68], ["TopMetal1", 1000.32, 122.68], ["TopMetal1", 1000.32, 322.68], ["TopMetal1", 1000.32, 522.68], ["TopMetal1", 1000.32, 722.68], ["TopMetal1", 1000.32, 922.68], ["TopMetal1", 1000.32, 1122.68], ["TopMetal1", 1000.32, 1322.68], ["TopMetal1", 1000.32, 1522.68], ["TopMetal1", 1100.32, 122.68], ["TopMetal1", 1100.32, 322.68], ["TopMetal1", 1100.32, 522.68], ["TopMetal1", 1100.32, 722.68], ["TopMetal1", 1100.32, 922.68], ["TopMetal1", 1100.32, 1122.68], ["TopMetal1", 1100.32, 1322.68], ["TopMetal1", 1100.32, 1522.68], ["TopMetal1", 1200.32, 122.68], ["TopMetal1", 1200.32, 322.68], ["TopMetal1", 1200.32, 522.68], ["TopMetal1", 1200.32, 722.68], ["TopMetal1", 1200.32, 922.68], ["TopMetal1", 1200.32, 1122.68], ["TopMetal1", 1200.32, 1322.68], ["TopMetal1", 1200.32, 1522.68], ["TopMetal1", 1300.32, 122.68], ["TopMetal1", 1300.32, 322.68], ["TopMetal1", 1300.32, 522.68], ["TopMetal1", 1300.32, 722.68], ["TopMetal1", 1300.32, 922.68], ["TopMetal1", 1300.32, 1122.68], ["TopMetal1", 1300.32, 1322.68], ["TopMetal1", 1300.32, 1522.68], ["TopMetal1", 1400.32, 122.68], ["TopMetal1", 1400.32, 322.68], ["TopMetal1", 1400.32, 522.68], ["TopMetal1", 1400.32, 722.68], ["TopMetal1", 1400.32, 922.68], ["TopMetal1", 1400.32, 1122.68], ["TopMetal1", 1400.32, 1322.68], ["TopMetal1", 1400.32, 1522.68], ["TopMetal1", 1500.32, 122.68], ["TopMetal1", 1500.32, 322.68], ["TopMetal1", 1500.32, 522.68], ["TopMetal1", 1500.32, 722.68], ["TopMetal1", 1500.32, 922.68], ["TopMetal1", 1500.32, 1122.68], ["TopMetal1", 1500.32, 1322.68], ["TopMetal1", 1500.32, 1522.68], ["TopMetal1", 1600.32, 122.68], ["TopMetal1", 1600.32, 322.68], ["TopMetal1", 1600.32, 522.68], ["TopMetal1", 1600.32, 722.68], ["TopMetal1", 1600.32, 922.68], ["TopMetal1", 1600.32, 1122.68], ["TopMetal1", 1600.32, 1322.68], ["TopMetal1", 1600.32, 1522.68], ["TopMetal1", 1700.32, 122.68], ["TopMetal1", 1700.32, 322.68], ["TopMetal1", 1700.32, 522.68], ["TopMetal1", 1700.32, 722.68], ["TopMetal1", 1700.32, 922.68], ["TopMetal1", 1700.32, 1122.68], ["TopMetal1", 1700.32, 1322.68], ["TopMetal1", 1700.32, 1522.68], ["TopMetal1", 1800.32, 122.68], ["TopMetal1", 1800.32, 322.68], ["TopMetal1", 1800.32, 522.68], ["TopMetal1", 1800.32, 722.68], ["TopMetal1", 1800.32, 922.68], ["TopMetal1", 1800.32, 1122.68], ["TopMetal1", 1800.32, 1322.68], ["TopMetal1", 1800.32, 1522.68], ["TopMetal1", 1900.32, 122.68], ["TopMetal1", 1900.32, 322.68], ["TopMetal1", 1900.32, 522.68], ["TopMetal1", 1900.32, 722.68], ["TopMetal1", 1900.32, 922.68], ["TopMetal1", 1900.32, 1122.68], ["TopMetal1", 1900.32, 1322.68], ["TopMetal1", 1900.32, 1522.68], ["TopMetal1", 2000.32, 122.68], ["TopMetal1", 2000.32, 322.68], ["TopMetal1", 2000.32, 522.68], ["TopMetal1", 2000.32, 722.68], ["TopMetal1", 2000.32, 922.68], ["TopMetal1", 2000.32, 1122.68], ["TopMetal1", 2000.32, 1322.68], ["TopMetal1", 2000.32, 1522.68], ["TopMetal1", 2100.32, 122.68], ["TopMetal1", 2100.32, 322.68], ["TopMetal1", 2100.32, 522.68], ["TopMetal1", 2100.32, 722.68], ["TopMetal1", 2100.32, 922.68], ["TopMetal1", 2100.32, 1122.68], ["TopMetal1", 2100.32, 1322.68], ["TopMetal1", 2100.32, 1522.68], ["TopMetal1", 2200.32, 122.68], ["TopMetal1", 2200.32, 322.68], ["TopMetal1", 2200.32, 522.68], ["TopMetal1", 2200.32, 722.68], ["TopMetal1", 2200.32, 922.68], ["TopMetal1", 2200.32, 1122.68], ["TopMetal1", 2200.32, 1322.68], ["TopMetal1", 2200.32, 1522.68], ["TopMetal1", 2300.32, 122.68], ["TopMetal1", 2300.32, 322.68], ["TopMetal1", 2300.32, 522.68], ["TopMetal1", 2300.32, 722.68], ["TopMetal1", 2300.32, 922.68], ["TopMetal1", 2300.32, 1122.68], ["TopMetal1", 2300.32, 1322.68], ["TopMetal1", 2300.32, 1522.68], ["TopMetal1", 2400.32, 122.68], ["TopMetal1", 2400.32, 322.68], ["TopMetal1", 2400.32, 522.68], ["TopMetal1", 2400.32, 722.68], ["TopMetal1", 2400.32, 922.68], ["TopMetal1", 2400.32, 1122.68], ["TopMetal1", 2400.32, 1322.68], ["TopMetal1", 2400.32, 1522.68]]
sources.VSS = [["TopMetal1", 50.32, 222.68], ["TopMetal1", 50.32, 422.68], ["TopMetal1", 50.32, 622.68], ["TopMetal1", 50.32, 822.68], ["TopMetal1", 50.32, 1022.68], ["TopMetal1", 50.32, 1222.68], ["TopMetal1", 50.32, 1422.68], ["TopMetal1", 150.32, 222.68], ["TopMetal1", 150.32, 422.68], ["TopMetal1", 150.32, 622.68], ["TopMetal1", 150.32, 822.68], ["TopMetal1", 150.32, 1022.68], ["TopMetal1", 150.32, 1222.68], ["TopMetal1", 150.32, 1422.68], ["TopMetal1", 250.32, 222.68], ["TopMetal1", 250.32, 422.68], ["TopMetal1", 250.32, 622.68], ["TopMetal1", 250.32, 822.68], ["TopMetal1", 250.32, 1022.68], ["TopMetal1", 250.32, 1222.68], ["TopMetal1", 250.32, 1422.68], ["TopMetal1", 350.32, 222.68], ["TopMetal1", 350.32, 422.68], ["TopMetal1", 350.32, 622.68], ["TopMetal1", 350.32, 822.68], ["TopMetal1", 350.32, 1022.68], ["TopMetal1", 350.32, 1222.68], ["TopMetal1", 350.32, 1422.68], ["TopMetal1", 450.32, 222.68], ["TopMetal1", 450.32, 422.68], ["TopMetal1", 450.32, 622.68], ["TopMetal1", 450.32, 822.68], ["TopMetal1", 450.32, 1022.68], ["TopMetal1", 450.32, 1222.68], ["TopMetal1", 450.32, 1422.68], ["TopMetal1", 550.32, 222.68], ["TopMetal1", 550.32, 422.68], ["TopMetal1", 550.32, 622.68], ["TopMetal1", 550.32, 822.68], ["TopMetal1", 550.32, 1022.68], ["TopMetal1", 550.32, 1222.68], ["TopMetal1", 550.32, 1422.68], ["TopMetal1", 650.32, 222.68], ["TopMetal1", 650.32, 422.68], ["TopMetal1", 650.32, 622.68], ["TopMetal1", 650.32, 822.68], ["TopMetal1", 650.32, 1022.68], ["TopMetal1", 650.32, 1222.68], ["TopMetal1", 650.32, 1422.68], ["TopMetal1", 750.32, 222.68], ["TopMetal1", 750.32, 422.68], ["TopMetal1", 750.32, 622.68], ["TopMetal1", 750.32, 822.68], ["TopMetal1", 750.32, 1022.68], ["TopMetal1", 750.32, 1222.68], ["TopMetal1", 750.32, 1422.68], ["TopMetal1", 850.32, 222.68], ["TopMetal1", 850.32, 422.68], ["TopMetal1", 850.32, 622.68], ["TopMetal1", 850.32, 822.68], ["TopMetal1", 850.32, 1022.68], ["TopMetal1", 850.32, 1222.68], ["TopMetal1", 850.32, 1422.68], ["TopMetal1", 950.32, 222.68], ["TopMetal1", 950.32, 422.68], ["TopMetal1", 950.32, 622.68], ["TopMetal1", 950.32, 822.68], ["TopMetal1", 950.32, 1022.68], ["TopMetal1", 950.32, 1222.68], ["TopMetal1", 950.32, 1422.68], ["TopMetal1", 1050.32, 222.68], ["TopMetal1", 1050.32, 422.68], ["TopMetal1", 1050.32, 622.68], ["TopMetal1", 1050.32, 822.68], ["TopMetal1", 1050.32, 1022.68], ["TopMetal1", 1050.32, 1222.68], ["TopMetal1", 1050.32, 1422.68], ["TopMetal1", 1150.32, 222.68], ["TopMetal1", 1150.32, 422.68], ["TopMetal1", 1150.32, 622.68], ["TopMetal1", 1150.32, 822.68], ["TopMetal1", 1150.32, 1022.68], ["TopMetal1", 1150.32, 1222.68], ["TopMetal1", 1150.32, 1422.68], ["TopMetal1", 1250.32, 222.68], ["TopMetal1", 1250.32, 422.68], ["TopMetal1", 1250.32, 622.68], ["TopMetal1", 1250.32, 822.68], ["TopMetal1", 1250.32, 1022.68], ["TopMetal1", 1250.32, 1222.68], ["TopMetal1", 1250.32, 1422.68], ["TopMetal1", 1350.32, 222.68], ["TopMetal1", 1350.32, 422.68], ["TopMetal1", 1350.32, 622.68], ["TopMetal1", 1350.32, 822.68], ["TopMetal1", 1350.32, 1022.68], ["TopMetal1", 1350.32, 1222.68], ["TopMetal1", 1350.32, 1422.68], ["TopMetal1", 1450.32, 222.68], ["TopMetal1", 1450.32, 422.68], ["TopMetal1", 1450.32, 622.68], ["TopMetal1", 1450.32, 822.68], ["TopMetal1", 1450.32, 1022.68], ["TopMetal1", 1450.32, 1222.68], ["TopMetal1", 1450.32, 1422.68], ["TopMetal1", 1550.32, 222.68], ["TopMetal1", 1550.32, 422.68], ["TopMetal1", 1550.32, 622.68], ["TopMetal1", 1550.32, 822.68], ["TopMetal1", 1550.32, 1022.68], ["TopMetal1", 1550.32, 1222.68], ["TopMetal1", 1550.32, 1422.68], ["TopMetal1", 1650.32, 222.68], ["TopMetal1", 1650.32, 422.68], ["TopMetal1", 1650.32, 622.68], ["TopMetal1", 1650.32, 822.68], ["TopMetal1", 1650.32, 1022.68], ["TopMetal1", 1650.32, 1222.68], ["TopMetal1", 1650.32, 1422.68], ["TopMetal1", 1750.32, 222.68], ["TopMetal1", 1750.32, 422.68], ["TopMetal1", 1750.32, 622.68], ["TopMetal1", 1750.32, 822.68], ["TopMetal1", 1750.32, 1022.68], ["TopMetal1", 1750.32, 1222.68], ["TopMetal1", 1750.32, 1422.68], ["TopMetal1", 1850.32, 222.68], ["TopMetal1", 1850.32, 422.68], ["TopMetal1", 1850.32, 622.68], ["TopMetal1", 1850.32, 822.68], ["TopMetal1", 1850.32, 1022.68], ["TopMetal1", 1850.32, 1222.68], ["TopMetal1", 1850.32, 1422.68], ["TopMetal1", 1950.32, 222.68], ["TopMetal1", 1950.32, 422.68], ["TopMetal1", 1950.32, 622.68], ["TopMetal1", 1950.32, 822.68], ["TopMetal1", 1950.32, 1022.68], ["TopMetal1", 1950.32, 1222.68], ["TopMetal1", 1950.32, 1422.68], ["TopMetal1", 2050.32, 222.68], ["TopMetal1", 2050.32, 422.68], ["TopMetal1", 2050.32, 622.68], ["TopMetal1", 2050.32, 822.68], ["TopMetal1", 2050.32, 1022.68], ["TopMetal1", 2050.32, 1222.68], ["TopMetal1", 2050.32, 1422.68], ["TopMetal1", 2150.32, 222.68], ["TopMetal1", 2150.32, 422.68], ["TopMetal1", 2150.32, 622.68], ["TopMetal1", 2150.32, 822.68], ["TopMetal1", 2150.32, 1022.68], ["TopMetal1", 2150.32, 1222.68], ["TopMetal1", 2150.32, 1422.68], ["TopMetal1", 2250.32, 222.68], ["TopMetal1", 2250.32, 422.68], ["TopMetal1", 2250.32, 622.68], ["TopMetal1", 2250.32, 822.68], ["TopMetal1", 2250.32, 1022.68], ["TopMetal1", 2250.32, 1222.68], ["TopMetal1", 2250.32, 1422.68], ["TopMetal1", 2350.32, 222.68], ["TopMetal1", 2350.32, 422.68], ["TopMetal1", 2350.32, 622.68], ["TopMetal1", 2350.32, 822.68], ["TopMetal1", 2350.32, 1022.68], ["TopMetal1", 2350.32, 1222.68], ["TopMetal1", 2350.32, 1422.68]]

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
