// Four-state reset and shift check of a gate-level netlist
`timescale 1ns/10ps

// Watches one asynchronous reset or set pin of a flip-flop or latch
module reset_pin_watch (input wire pin);

  initial four_state_tb.reset_pins++;

  always @(pin) begin
    if (four_state_tb.shift_watch) begin
      four_state_tb.reset_changes++;
      if (four_state_tb.reset_changes <= 10) $display("[%0t] %m: reset pin went to %b in shift", $time, pin);
    end
  end

  always @(posedge four_state_tb.shift_watch) begin
    if (pin !== 1'b1) begin
      four_state_tb.reset_asserted++;
      if (four_state_tb.reset_asserted <= 10) $display("[%0t] %m: reset pin is %b at the start of shift", $time, pin);
    end
  end

endmodule

bind sg13g2_dfrbp_1   reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_dfrbp_2   reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_dfrbpq_1  reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_dfrbpq_2  reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_sdfrbp_1  reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_sdfrbp_2  reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_sdfrbpq_1 reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_sdfrbpq_2 reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_sdfbbp_1  reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_sdfbbp_1  reset_pin_watch u_set_watch (.pin(SET_B));
bind sg13g2_dlhr_1    reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_dlhrq_1   reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_dllr_1    reset_pin_watch u_reset_watch (.pin(RESET_B));
bind sg13g2_dllrq_1   reset_pin_watch u_reset_watch (.pin(RESET_B));

module four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int SHIFT_CYCLES = 600;

  int reset_pins = 0;
  int reset_changes = 0;
  int reset_asserted = 0;
  bit shift_watch = 0;

  // Clocks
  // Functional: core_clk 10 ns, cfg_clk 20 ns with rising edges aligned, rx_clkN 10 ns a quarter
  // period later. Shift: every clock at 40 ns in phase.
  bit shift_clocks = 0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [3:0] rx_clk = '0;

  initial forever begin
    if (shift_clocks) begin
      core_clk = 1; cfg_clk = 1; rx_clk = '1;
      #20 core_clk = 0; cfg_clk = 0; rx_clk = '0;
      #20;
    end else begin
      core_clk = 1; cfg_clk = 1;
      #2.5 rx_clk = '1;
      #2.5 core_clk = 0;
      #2.5 rx_clk = '0;
      #2.5 core_clk = 1; cfg_clk = 0;
      #2.5 rx_clk = '1;
      #2.5 core_clk = 0;
      #2.5 rx_clk = '0;
      #2.5;
    end
  end

  // Ports
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] rx_lock = '0;
  logic [3:0][15:0] rx_data = '0;
  logic [3:0][1:0] rx_k = '0;
  logic [15:0] scan_in = '0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  logic [2:0] s_axis_tdest = '0;
  logic m_axis_tready = 0;

  wire [3:0] tx_clk;
  wire [3:0][15:0] tx_data;
  wire [3:0][1:0] tx_k;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [2:0] m_axis_tdest;
  wire [15:0] scan_out;
  wire irq;

  wire [11:0] awaddr;
  wire awvalid;
  wire awready;
  wire [31:0] wdata;
  wire [3:0] wstrb;
  wire wvalid;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  wire bready;
  wire [11:0] araddr;
  wire arvalid;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  wire rready;

  birdwing_sfn dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_data0       (rx_data[0]),
    .rx_k0          (rx_k[0]),
    .rx_lock0       (rx_lock[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_data1       (rx_data[1]),
    .rx_k1          (rx_k[1]),
    .rx_lock1       (rx_lock[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_data2       (rx_data[2]),
    .rx_k2          (rx_k[2]),
    .rx_lock2       (rx_lock[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_data3       (rx_data[3]),
    .rx_k3          (rx_k[3]),
    .rx_lock3       (rx_lock[3]),
    .tx_clk0        (tx_clk[0]),
    .tx_data0       (tx_data[0]),
    .tx_k0          (tx_k[0]),
    .tx_clk1        (tx_clk[1]),
    .tx_data1       (tx_data[1]),
    .tx_k1          (tx_k[1]),
    .tx_clk2        (tx_clk[2]),
    .tx_data2       (tx_data[2]),
    .tx_k2          (tx_k[2]),
    .tx_clk3        (tx_clk[3]),
    .tx_data3       (tx_data[3]),
    .tx_k3          (tx_k[3]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sfn_axil_master u_axil (
    .cfg_clk (cfg_clk),
    .awaddr  (awaddr),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wvalid  (wvalid),
    .wready  (wready),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready),
    .araddr  (araddr),
    .arvalid (arvalid),
    .arready (arready),
    .rdata   (rdata),
    .rresp   (rresp),
    .rvalid  (rvalid),
    .rready  (rready)
  );

  // Control outputs
  // Handshakes, responses, the interrupt and the lane words with their clocks. tdata, tdest and
  // rdata count only while their valid is high, so they may be unknown here.
  localparam int CONTROLS = 13;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "irq",
    "tx_clkN", "tx_dataN and tx_kN"};

  function automatic logic [CONTROLS-1:0] controls_unknown();
    return {$isunknown({tx_data, tx_k}), $isunknown(tx_clk), $isunknown(irq), $isunknown(rresp),
            $isunknown(rvalid), $isunknown(arready), $isunknown(bresp), $isunknown(bvalid),
            $isunknown(wready), $isunknown(awready), $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid),
            $isunknown(s_axis_tready)};
  endfunction

  bit check_controls = 0;
  int control_checks = 0;
  int control_errors [CONTROLS];

  always @(negedge core_clk) begin
    if (check_controls) begin
      logic [CONTROLS-1:0] unknown;
      unknown = controls_unknown();
      control_checks++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (control_errors[index] == 0) $display("[%0t] %s is unknown", $time, CONTROL_NAME[index]);
          control_errors[index]++;
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  int failures = 0;
  int expected_pins;

  initial begin
    logic [1:0] response;
    logic [31:0] value;

    if (!$value$plusargs("reset_pins=%d", expected_pins) || expected_pins <= 0) begin
      $fatal(1, "+reset_pins=N (the reset and set pins of the netlist, at least 1) is not given");
    end

    // Reset from an unknown state
    // The core and management resets reach their flops two cycles after the port falls.
    core_cycles(4);
    check_controls = 1;
    core_cycles(RESET_CYCLES - 4);
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_cycles(4);
    rx_lock = '1;
    core_cycles(RUN_CYCLES);

    // LANE_RESET of lanes 0 and 1 set ahead of the shift
    for (int lane = 0; lane < 4; lane++) begin
      u_axil.write(12'h020 + 12'(4 * lane), lane < 2 ? 32'h3 : 32'h2, 4'hF, response);
      if (response !== 2'b00) begin
        $error("write of LANE_CTRL %0d answered %b", lane, response);
        failures++;
      end
      u_axil.read(12'h020 + 12'(4 * lane), value, response);
      if (response !== 2'b00 || value[0] !== (lane < 2)) begin
        $error("LANE_CTRL %0d reads %h (%b)", lane, value, response);
        failures++;
      end
    end
    core_cycles(20);
    check_controls = 0;

    $display("after reset: %0d cycles, every control output checked at each falling core_clk edge",
             control_checks);
    foreach (control_errors[index]) begin
      if (control_errors[index] != 0) begin
        $error("%s unknown in %0d of %0d cycles", CONTROL_NAME[index], control_errors[index], control_checks);
        failures++;
      end
    end

    // Shift
    test_mode = 1;
    core_cycles(4);
    shift_clocks = 1;
    core_cycles(4);
    scan_en = 1;
    shift_watch = 1;
    repeat (SHIFT_CYCLES) begin
      @(negedge core_clk);
      scan_in = 16'($urandom);
      rx_lock = 4'($urandom);
      foreach (rx_data[lane]) rx_data[lane] = 16'($urandom);
      foreach (rx_k[lane]) rx_k[lane] = 2'($urandom);
      s_axis_tdata = $urandom;
      {s_axis_tvalid, s_axis_tlast, s_axis_tdest, m_axis_tready} = 6'($urandom);
    end
    shift_watch = 0;
    scan_en = 0;

    $display("shift: %0d cycles, %0d reset pins watched (%0d in the netlist), %0d not released, %0d changes",
             SHIFT_CYCLES, reset_pins, expected_pins, reset_asserted, reset_changes);
    if (reset_pins != expected_pins) begin
      $error("%0d reset pins watched, the netlist has %0d", reset_pins, expected_pins);
      failures++;
    end
    if (reset_asserted != 0) begin
      $error("%0d reset pins were not 1 when the shift began", reset_asserted);
      failures++;
    end
    if (reset_changes != 0) begin
      $error("reset pins changed %0d times in shift", reset_changes);
      failures++;
    end
    if (u_axil.errors != 0) failures++;

    if (failures == 0) $display("four-state PASS");
    else $error("four-state FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
