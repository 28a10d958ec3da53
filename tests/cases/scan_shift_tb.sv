// Scan shift through every chain of the laid-out netlist
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 64;

  logic clock = 1'b0;
  always #(PERIOD_NS / 2) clock = ~clock;

  logic        scan_en = 1'b1;
  logic [3:0]  rx_lock = '0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  birdwing_sfn dut (
    .core_clk       (clock),
    .cfg_clk        (clock),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .rx_clk0        (clock),
    .rx_data0       ('0),
    .rx_k0          ('0),
    .rx_lock0       (rx_lock[0]),
    .rx_clk1        (clock),
    .rx_data1       ('0),
    .rx_k1          ('0),
    .rx_lock1       (rx_lock[1]),
    .rx_clk2        (clock),
    .rx_data2       ('0),
    .rx_k2          ('0),
    .rx_lock2       (rx_lock[2]),
    .rx_clk3        (clock),
    .rx_data3       ('0),
    .rx_k3          ('0),
    .rx_lock3       (rx_lock[3]),
    .tx_clk0        (),
    .tx_data0       (),
    .tx_k0          (),
    .tx_clk1        (),
    .tx_data1       (),
    .tx_k1          (),
    .tx_clk2        (),
    .tx_data2       (),
    .tx_k2          (),
    .tx_clk3        (),
    .tx_data3       (),
    .tx_k3          (),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .s_axis_tdest   ('0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .m_axis_tdest   (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shifted stream of one chain
  // A marker with the chain's number comes first, so that a chain one or more flops too long or
  // too short, or joined to another chain, fails even where 0011 would repeat in step.
  function automatic logic stream_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 4'(chain)};
    if (index < MARKER_BITS) return marker[MARKER_BITS - 1 - index];
    return ((index + chain) % 4) >= 2;
  endfunction

  int longest;
  int errors;
  int compared;
  int probe_ones [PROBES];

  always @(posedge clock) begin
    for (int probe = 0; probe < PROBES; probe++) begin
      if (probe_q[probe] === 1'b1) probe_ones[probe]++;
    end
  end

  // One flush of every chain at once
  // scan_in[c] takes bit k just before rising edge k, so at the falling edge k the last flop of a
  // chain of length L shows bit k - L.
  task automatic flush(input string name, input bit toggle_lock);
    int stream_bits;
    int flush_errors;
    int flush_compared;
    logic expected;

    stream_bits = longest + MARKER_BITS + PATTERN_BITS;
    flush_errors = 0;
    flush_compared = 0;
    for (int probe = 0; probe < PROBES; probe++) probe_ones[probe] = 0;

    @(negedge clock);
    for (int k = 0; k < stream_bits + longest; k++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (k >= SCAN_LENGTH[chain] && k - SCAN_LENGTH[chain] < stream_bits) begin
          expected = stream_bit(chain, k - SCAN_LENGTH[chain]);
          flush_compared++;
          if (scan_out[chain] !== expected) begin
            flush_errors++;
            if (flush_errors <= 8) begin
              $display("%s: chain %0d bit %0d out %b, expected %b", name, chain, k - SCAN_LENGTH[chain],
                       scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = k < stream_bits ? stream_bit(chain, k) : 1'b0;
      end
      if (toggle_lock) rx_lock = 4'($urandom);
      @(negedge clock);
    end

    $display("%s: %0d bits compared on %0d chains, %0d mismatches", name, flush_compared, SCAN_CHAINS,
             flush_errors);
    for (int probe = 0; probe < PROBES; probe++) begin
      $display("%s: %s held 1 for %0d cycles", name, PROBE_NAME[probe], probe_ones[probe]);
      if (probe_ones[probe] == 0) begin
        $error("%s: no 1 was shifted through %s", name, PROBE_NAME[probe]);
      end
    end
    errors += flush_errors;
    compared += flush_compared;
  endtask

  initial begin
    longest = 0;
    foreach (SCAN_LENGTH[chain]) longest = SCAN_LENGTH[chain] > longest ? SCAN_LENGTH[chain] : longest;
    $display("scan shift: %0d chains, %0d flops, longest chain %0d", SCAN_CHAINS, SCAN_FLOPS, longest);

    rx_lock = 4'b0000;
    flush("rx_lock low", 1'b0);
    rx_lock = 4'b1111;
    flush("rx_lock high", 1'b0);
    flush("rx_lock random", 1'b1);

    // Functional mode
    scan_en = 1'b0;
    @(negedge clock);
    if (scan_out !== '0) begin
      $display("scan_out is %b with scan_en low", scan_out);
      errors++;
    end

    if (compared == 0) $fatal(1, "scan shift compared no bit");
    if (errors != 0) begin
      $error("scan shift FAIL: %0d of %0d bits differ", errors, compared);
    end else begin
      $display("scan shift PASS: %0d bits compared", compared);
    end
    $finish;
  end

endmodule
