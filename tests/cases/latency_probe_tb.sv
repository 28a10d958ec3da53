// Lane-to-core latency of the aligned word, on the sign-off bench with the lanes of each link in step
`timescale 1ns/1ps

// Follows the words of one link from its two lane ports to the aligned word register. Lane
// control words (INIT1, INIT2, ALIGN, SKIP) stop before the register and the elastic buffer
// inserts and drops IDLE, so only the other words are matched, in order on each lane.
// Port words are queued only while the link is up. A word that was already in flight when the
// link came up is not in the queue, so each lane may miss until its first match.
module latency_probe #(
  parameter int LINK = 0,
  parameter int LIMIT_CYCLES = 12
) (
  input logic             core_clk,
  input logic [1:0]       lane_clk,
  input logic [1:0][15:0] lane_data,
  input logic [1:0][1:0]  lane_k,
  input logic             link_up,
  input logic             word_valid,
  input logic [31:0]      word_data,
  input logic [3:0]       word_k
);

  localparam int QUEUE_DEPTH = 64;

  function automatic bit matched_kind(input logic [1:0] k, input logic [15:0] data);
    if (k != 2'b01 || data[7:0] != 8'hBC)
      return 1'b1;
    return !(data[15:8] inside {8'h11, 8'h22, 8'h33, 8'h44, 8'h55});
  endfunction

  // Words at the lane ports, each with the time of the rx_clk edge that samples it
  logic [17:0] port_word [2][$];
  realtime     port_time [2][$];

  for (genvar h = 0; h < 2; h++) begin : g_half
    always @(posedge lane_clk[h]) begin
      if (!link_up) begin
        port_word[h].delete();
        port_time[h].delete();
      end else if (matched_kind(lane_k[h], lane_data[h])) begin
        port_word[h].push_back({lane_k[h], lane_data[h]});
        port_time[h].push_back($realtime);
        if (port_word[h].size() > QUEUE_DEPTH) begin
          void'(port_word[h].pop_front());
          void'(port_time[h].pop_front());
        end
      end
    end
  end

  // Core edges
  realtime last_edge = 0.0;
  realtime period = 0.0;

  always @(posedge core_clk) begin
    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // Aligned words, read half a cycle after the edge that loaded them
  int      words = 0;
  int      faults = 0;
  int      worst_cycles = 0;
  realtime worst_ns = 0.0;
  realtime worst_at = 0.0;
  bit [1:0] in_order = 2'b00;

  always @(negedge core_clk) begin
    if (!link_up)
      in_order = 2'b00;
    if (word_valid && period > 0.0) begin
      for (int h = 0; h < 2; h++) begin
        logic [17:0] word;
        int          index;
        word = {word_k[2 * h +: 2], word_data[16 * h +: 16]};
        if (!matched_kind(word[17:16], word[15:0]))
          continue;
        index = 0;
        while (index < port_word[h].size() && port_word[h][index] != word)
          index++;
        if (index == port_word[h].size()) begin
          if (in_order[h] && faults++ < 10)
            $display("[%0t] link %0d lane %0d: aligned word %05h was not seen at the port", $time, LINK, 2 * LINK + h, word);
        end else begin
          realtime latency;
          int      cycles;
          if (index > 0 && in_order[h] && faults++ < 10)
            $display("[%0t] link %0d lane %0d: %0d port words missing before %05h", $time, LINK, 2 * LINK + h, index, word);
          latency = last_edge - port_time[h][index];
          cycles = int'($ceil(latency / period - 0.001));
          words++;
          if (cycles > worst_cycles || (cycles == worst_cycles && latency > worst_ns)) begin
            worst_cycles = cycles;
            worst_ns = latency;
            worst_at = last_edge;
          end
          if (cycles > LIMIT_CYCLES && faults++ < 10)
            $display("[%0t] link %0d lane %0d: word %05h took %0d core cycles (%0.3f ns)",
                     $time, LINK, 2 * LINK + h, word, cycles, latency);
          repeat (index + 1) begin
            void'(port_word[h].pop_front());
            void'(port_time[h].pop_front());
          end
          in_order[h] = 1'b1;
        end
      end
    end
  end

  final begin
    $display("FIGURE lane_to_word_words_link%0d %0d", LINK, words);
    $display("FIGURE lane_to_word_cycles_link%0d %0d", LINK, worst_cycles);
    $display("FIGURE lane_to_word_ns_link%0d %0.3f at %0.0f ns", LINK, worst_ns, worst_at);
    if (words == 0)
      $error("latency probe FAIL: no word of link %0d reached the aligned word register", LINK);
    else if (faults > 0)
      $error("latency probe FAIL: %0d faults on link %0d", faults, LINK);
    else
      $display("latency probe PASS link %0d", LINK);
  end

endmodule

// Sign-off bench with the probes. The word delays of the two lanes of a link are made equal
// before the bench starts, and +phase_ns and +phase_step_ns place lane N's clock at
// phase + N * step (modulo 10 ns).
module latency_probe_tb;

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

  birdwing_sfn dut (.*);

  sfn_bench bench (.*);

  // Lanes in step
  initial begin
    real phase;
    real step;
    if (!$value$plusargs("phase_ns=%f", phase))
      phase = 1.3;
    if (!$value$plusargs("phase_step_ns=%f", step))
      step = 2.4;
    bench.lane_delay = '{4, 4, 4, 4};
    for (int n = 0; n < 4; n++) begin
      bench.lane_phase_ns[n] = phase + n * step;
      while (bench.lane_phase_ns[n] >= 10.0)
        bench.lane_phase_ns[n] -= 10.0;
    end
    $display("lane phases %0.2f %0.2f %0.2f %0.2f ns, word delays %0d %0d %0d %0d",
             bench.lane_phase_ns[0], bench.lane_phase_ns[1], bench.lane_phase_ns[2], bench.lane_phase_ns[3],
             bench.lane_delay[0], bench.lane_delay[1], bench.lane_delay[2], bench.lane_delay[3]);
  end

  // Aligned word of each link. On the routed netlist (LATENCY_NETLIST) the taps are the Q pins of
  // the flops that hold these registers, listed by scripts/latency_taps.py.
  logic [1:0]       link_up;
  logic [1:0]       word_valid;
  logic [1:0][31:0] word_data;
  logic [1:0][3:0]  word_k;

`ifdef LATENCY_NETLIST
  `include "latency_taps.svh"
`else
  for (genvar l = 0; l < 2; l++) begin : g_tap
    assign link_up[l]    = dut.g_link[l].u_multilane.link_up;
    assign word_valid[l] = dut.g_link[l].u_multilane.rx_valid;
    assign word_data[l]  = dut.g_link[l].u_multilane.rx_data;
    assign word_k[l]     = dut.g_link[l].u_multilane.rx_k;
  end
`endif

  for (genvar l = 0; l < 2; l++) begin : g_probe
    latency_probe #(.LINK(l)) probe (
      .core_clk   (core_clk),
      .lane_clk   ({bench.rx_clk[2 * l + 1], bench.rx_clk[2 * l]}),
      .lane_data  ({bench.rx_data[2 * l + 1], bench.rx_data[2 * l]}),
      .lane_k     ({bench.rx_k[2 * l + 1], bench.rx_k[2 * l]}),
      .link_up    (link_up[l]),
      .word_valid (word_valid[l]),
      .word_data  (word_data[l]),
      .word_k     (word_k[l])
    );
  end

endmodule
