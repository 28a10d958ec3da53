`timescale 1ns/1ps
// The sign-off bench around the design at another NUM_VC, built once per value
module birdwing_sfn_vc_tb #(
  parameter int NUM_VC = 2
);

  wire        core_clk;
  wire        cfg_clk;
  wire        core_rst_n;
  wire        cfg_rst_n;
  wire        rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  wire [15:0] rx_data0, rx_data1, rx_data2, rx_data3;
  wire [1:0]  rx_k0, rx_k1, rx_k2, rx_k3;
  wire        rx_lock0, rx_lock1, rx_lock2, rx_lock3;
  wire        tx_clk0, tx_clk1, tx_clk2, tx_clk3;
  wire [15:0] tx_data0, tx_data1, tx_data2, tx_data3;
  wire [1:0]  tx_k0, tx_k1, tx_k2, tx_k3;
  wire [31:0] s_axis_tdata;
  wire        s_axis_tvalid;
  wire        s_axis_tready;
  wire        s_axis_tlast;
  wire [2:0]  s_axis_tdest;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tready;
  wire        m_axis_tlast;
  wire [2:0]  m_axis_tdest;
  wire [11:0] s_axil_awaddr;
  wire        s_axil_awvalid;
  wire        s_axil_awready;
  wire [31:0] s_axil_wdata;
  wire [3:0]  s_axil_wstrb;
  wire        s_axil_wvalid;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_bready;
  wire [11:0] s_axil_araddr;
  wire        s_axil_arvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        s_axil_rready;
  wire        irq;
  wire        test_mode;
  wire        scan_en;
  wire [15:0] scan_in;
  wire [15:0] scan_out;

  birdwing_sfn #(.NUM_VC(NUM_VC)) dut (.*);

  sfn_bench #(.NUM_VC(NUM_VC)) bench (.*);

  // Vouch marks of both links, for the setup check of half_swapped alone
  always @*
    bench.vouch_probe = {dut.g_link[1].u_multilane.rx_vouch, dut.g_link[0].u_multilane.rx_vouch};

endmodule
