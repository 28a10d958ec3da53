`timescale 1ns/1ps
// Birdwing-SFN testbench: the far node model, lane channels, streams, management and the tests
module sfn_bench
  import sfn_ref_model::*;
  import sfn_scoreboard_pkg::*;
#(
  parameter int NUM_VC = 4
) (
  output logic        core_clk,
  output logic        cfg_clk,
  output logic        core_rst_n,
  output logic        cfg_rst_n,
  output logic        rx_clk0,
  output logic [15:0] rx_data0,
  output logic [1:0]  rx_k0,
  output logic        rx_lock0,
  output logic        rx_clk1,
  output logic [15:0] rx_data1,
  output logic [1:0]  rx_k1,
  output logic        rx_lock1,
  output logic        rx_clk2,
  output logic [15:0] rx_data2,
  output logic [1:0]  rx_k2,
  output logic        rx_lock2,
  output logic        rx_clk3,
  output logic [15:0] rx_data3,
  output logic [1:0]  rx_k3,
  output logic        rx_lock3,
  input  logic        tx_clk0,
  input  logic [15:0] tx_data0,
  input  logic [1:0]  tx_k0,
  input  logic        tx_clk1,
  input  logic [15:0] tx_data1,
  input  logic [1:0]  tx_k1,
  input  logic        tx_clk2,
  input  logic [15:0] tx_data2,
  input  logic [1:0]  tx_k2,
  input  logic        tx_clk3,
  input  logic [15:0] tx_data3,
  input  logic [1:0]  tx_k3,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  output logic        s_axis_tlast,
  output logic [2:0]  s_axis_tdest,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  input  logic        m_axis_tlast,
  input  logic [2:0]  m_axis_tdest,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic        irq,
  output logic        test_mode,
  output logic        scan_en,
  output logic [15:0] scan_in,
  input  logic [15:0] scan_out
);

  // Clocks and resets
  real  period_ns = 10.0;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Functional mode, apart from one check of the reset sources in test_mode
  logic test_mode_level = 1'b0;

  assign test_mode = test_mode_level;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // Lane ports as arrays
  logic [3:0]       rx_clk;
  logic [3:0][15:0] rx_data;
  logic [3:0][1:0]  rx_k;
  logic [3:0]       rx_lock = 4'b0000;
  logic [3:0]       tx_clk;
  logic [3:0][15:0] tx_data;
  logic [3:0][1:0]  tx_k;

  assign {rx_clk3, rx_clk2, rx_clk1, rx_clk0} = rx_clk;
  assign {rx_data3, rx_data2, rx_data1, rx_data0} = rx_data;
  assign {rx_k3, rx_k2, rx_k1, rx_k0} = rx_k;
  assign {rx_lock3, rx_lock2, rx_lock1, rx_lock0} = rx_lock;
  assign tx_clk = {tx_clk3, tx_clk2, tx_clk1, tx_clk0};
  assign tx_data = {tx_data3, tx_data2, tx_data1, tx_data0};
  assign tx_k = {tx_k3, tx_k2, tx_k1, tx_k0};

  // Far node and the four lanes towards the node
  logic             far_clk;
  logic [3:0][15:0] far_data;
  logic [3:0][1:0]  far_k;
  logic [3:0][63:0] far_tag;
  logic [3:0][63:0] node_tag;

  sfn_far_node #(.NUM_VC(NUM_VC)) far (
    .rx_side_clk (core_clk),
    .tx_clk      (tx_clk),
    .tx_data     (tx_data),
    .tx_k        (tx_k),
    .far_clk     (far_clk),
    .lane_data   (far_data),
    .lane_k      (far_k),
    .lane_tag    (far_tag)
  );

  real  lane_period_ns [4] = '{10.0, 10.0, 10.0, 10.0};
  real  lane_phase_ns [4] = '{1.3, 6.1, 3.7, 8.9};
  real  lane_data_delay_ns [4] = '{2.0, 4.5, 3.2, 2.6};
  int   lane_delay [4] = '{4, 8, 6, 4};
  logic [3:0] lane_running = 4'b0000;
  logic [3:0] lane_stopped = 4'b0000;
  logic [3:0] lane_byte_shift = 4'b0000;
  logic [3:0] lane_keep_words = 4'b0000;
  logic [3:0] lane_code_errors = 4'b0000;
  int   lane_corrupt [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    sfn_lane_channel channel (
      .far_clk       (far_clk),
      .word_data     (far_data[n]),
      .word_k        (far_k[n]),
      .word_tag      (far_tag[n]),
      .period_ns     (lane_period_ns[n]),
      .phase_ns      (lane_phase_ns[n]),
      .data_delay_ns (lane_data_delay_ns[n]),
      .delay_words   (lane_delay[n]),
      .running       (lane_running[n]),
      .stopped       (lane_stopped[n]),
      .byte_shift    (lane_byte_shift[n]),
      .keep_words    (lane_keep_words[n]),
      .code_errors   (lane_code_errors[n]),
      .corrupt_total (lane_corrupt[n]),
      .rx_clk        (rx_clk[n]),
      .rx_data       (rx_data[n]),
      .rx_k          (rx_k[n]),
      .rx_tag        (node_tag[n])
    );
  end

  sfn_axis_source #(.NUM_VC(NUM_VC)) source (
    .clk    (core_clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tdest  (s_axis_tdest),
    .tready (s_axis_tready)
  );

  sfn_axis_sink sink (
    .clk    (core_clk),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tdest  (m_axis_tdest),
    .tready (m_axis_tready)
  );

  sfn_axil_master axil (
    .cfg_clk (cfg_clk),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  sfn_mib_model mib = new(NUM_VC);

  // Bookkeeping
  string  test_name = "workload";
  int     failures = 0;
  longint cycle = 0;
  bit     monitors_on = 0;
  int     core_release_cycle = -1000;
  longint run_start_cycle = 0;

  always @(posedge core_clk)
    cycle++;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40)
      $display("[%0t] FAIL %s", $time, text);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // Ports in reset take nothing; a reset reaches the flip-flops two cycles after the port
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;

  always @(negedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (monitors_on && s_axis_tready && !test_mode_level && (core_reset_cycles > 2 || (core_rst_n && cycle - core_release_cycle <= 1)))
      fail("s_axis_tready high while core_rst_n is asserted or in the first cycle after it");
    if (monitors_on && s_axis_tready && test_mode_level && core_reset_cycles > 0)
      fail("s_axis_tready high while core_rst_n is asserted in test_mode");
  end

  always @(negedge cfg_clk) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (monitors_on && cfg_reset_cycles > 2 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite handshake while cfg_rst_n is asserted");
  end

  // After a link reset command both lanes of the link send INIT1 from the same word on
  bit [1:0] link_reset_watch = 2'b00;

  always @(negedge core_clk)
    for (int l = 0; l < 2; l++)
      if (link_reset_watch[l]) begin
        bit lower_init;
        bit upper_init;
        lower_init = {tx_k[2 * l], tx_data[2 * l]} == lane_control(TYPE_INIT1);
        upper_init = {tx_k[2 * l + 1], tx_data[2 * l + 1]} == lane_control(TYPE_INIT1);
        if (lower_init != upper_init)
          fail($sformatf("link %0d after its link reset command: lane %0d sends %05h and lane %0d sends %05h",
                         l, 2 * l, {tx_k[2 * l], tx_data[2 * l]}, 2 * l + 1, {tx_k[2 * l + 1], tx_data[2 * l + 1]}));
        if (lower_init || upper_init)
          link_reset_watch[l] = 0;
      end

  // When the node first sends an FCT after its reset, and when the far node's old frame words reach
  // lane 3 after that reset
  real node_fct_ns = 0.0;
  real stale_ns = 0.0;

  always @(negedge core_clk)
    if (monitors_on && node_fct_ns == 0.0 && tx_k[0][0] && tx_data[0][7:0] == K_FCT)
      node_fct_ns = $realtime;

  always @(posedge rx_clk[3])
    if (stale_ns == 0.0 && rx_k[3] == 2'b00 && rx_data[3] == 16'hDEAD)
      stale_ns = $realtime;

  // The far node's words at the node's lower-lane ports while port_watch is set: its first ACK, FCT
  // and word of the data link layer on each link, whether the node must have heard the link when that
  // ACK arrived, and its reports. Also the node's first FCT on lane 0 in that time.
  bit  port_watch = 0;
  real port_ack_ns [2];
  real port_fct_ns [2];
  real port_word_ns [2];
  bit  port_ack_heard [2];
  real port_report_ns [2][$];
  real node_watched_fct_ns;

  task automatic port_watch_start();
    for (int l = 0; l < 2; l++) begin
      port_ack_ns[l] = 0.0;
      port_fct_ns[l] = 0.0;
      port_word_ns[l] = 0.0;
      port_ack_heard[l] = 0;
      port_report_ns[l].delete();
    end
    node_watched_fct_ns = 0.0;
    port_watch = 1;
  endtask

  for (genvar l = 0; l < 2; l++) begin : g_port_log
    always @(posedge rx_clk[2 * l])
      if (port_watch && rx_k[2 * l] == 2'b01) begin
        if (port_word_ns[l] == 0.0 && rx_data[2 * l][7:0] inside {K_SOF, K_ACK, K_NACK, K_FCT})
          port_word_ns[l] = $realtime;
        if (port_ack_ns[l] == 0.0 && rx_data[2 * l][7:0] == K_ACK) begin
          port_ack_ns[l] = $realtime;
          port_ack_heard[l] = far.port_heard[l];
        end
        if (port_fct_ns[l] == 0.0 && rx_data[2 * l][7:0] == K_FCT && rx_data[2 * l][15:14] == 2'b00)
          port_fct_ns[l] = $realtime;
        if (rx_data[2 * l][7:0] == K_RESTART_ACK && !rx_data[2 * l][15])
          port_report_ns[l].push_back($realtime);
      end
  end

  always @(negedge core_clk)
    if (port_watch && node_watched_fct_ns == 0.0 && tx_k[0][0] && tx_data[0][7:0] == K_FCT && tx_data[0][15:14] == 2'b00)
      node_watched_fct_ns = $realtime;

  // Restart words and FCTs of the far node at the node's receive ports, for the judge of its answers
  for (genvar l = 0; l < 2; l++) begin : g_port
    always @(posedge rx_clk[2 * l])
      if (rx_k[2 * l] == 2'b01)
        far.port_word(l, rx_data[2 * l][7:0], rx_data[2 * l][15:8], 1);
      else if (rx_k[2 * l] == 2'b10)
        far.port_word(l, rx_data[2 * l][15:8], 8'h00, 0);
  end

  // Frames as they reach the node's lane ports, and what disturbs a link there: a channel that drops,
  // inserts or alters a word, a lane without bit lock, a byte offset, a core reset, test_mode and any
  // write of a command or of the link and lane configuration
  for (genvar n = 0; n < 4; n++) begin : g_delivery
    always @(posedge rx_clk[n])
      far.lane_delivered(n, node_tag[n]);
  end

  int   lane_disturbances [4] = '{0, 0, 0, 0};
  logic [3:0] lane_shift_seen = 4'b0000;

  // A lane clock outside the 100 ppm of the interface makes its channel insert IDLE words into that
  // lane alone, which the elastic buffer passes on, so the lane falls a word behind its partner and
  // frames spoil inside the node until it locks on ALIGN again or the lane resets on EB_OVERFLOW.
  // The link counts as hit while the clock is out of range, for two ALIGN periods and the receive path
  // after it comes back, and for one ALIGN period and the receive path after the far node's side is up.
  localparam int CLOCK_SLIP_SETTLE = 2 * 256 + 64;
  localparam int CLOCK_SLIP_UP = 256 + 64;
  bit     [1:0] clock_slip = 2'b00;
  longint       clock_slip_back [2] = '{0, 0};
  longint       clock_slip_up [2] = '{0, 0};
  int           clock_slips = 0;

  function automatic bit lane_clock_in_range(input int n);
    real offset;
    offset = lane_period_ns[n] - period_ns;
    if (offset < 0)
      offset = -offset;
    return offset <= 1.0e-4 * period_ns * 1.0001;
  endfunction

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      int count;
      count = n == 0 ? g_lane[0].channel.disturbances : n == 1 ? g_lane[1].channel.disturbances :
              n == 2 ? g_lane[2].channel.disturbances : g_lane[3].channel.disturbances;
      if (count != lane_disturbances[n] || !rx_lock[n] || lane_byte_shift[n] != lane_shift_seen[n] || lane_stopped[n] ||
          lane_code_errors[n] || !core_rst_n || test_mode_level)
        far.hit_cycle[n / 2] = far.rx_cycle;
      lane_disturbances[n] = count;
      lane_shift_seen[n] = lane_byte_shift[n];
    end

    // Clock slip held until the lanes are back in range and the link has had time to lock again
    for (int l = 0; l < 2; l++) begin
      if (!lane_clock_in_range(2 * l) || !lane_clock_in_range(2 * l + 1)) begin
        if (!clock_slip[l])
          clock_slips++;
        clock_slip[l] = 1;
        clock_slip_back[l] = far.rx_cycle;
      end
      if (!far.link_up[l])
        clock_slip_up[l] = far.rx_cycle;
      if (clock_slip[l]) begin
        far.hit_cycle[l] = far.rx_cycle;
        far.disturb_cycle = far.rx_cycle;
        if (far.rx_cycle - clock_slip_back[l] > CLOCK_SLIP_SETTLE && far.rx_cycle - clock_slip_up[l] > CLOCK_SLIP_UP)
          clock_slip[l] = 0;
      end
    end
  end

  function automatic void node_side_write(input logic [11:0] address, input logic [31:0] data);
    if ((address == REG_CMD && data != 0) ||
        ((address == REG_LINK_CTRL || (address >= REG_LANE_CTRL && address < REG_LANE_CTRL + 12'h10)) &&
         longint'(data) != mib.expected(address))) begin
      far.hit_cycle = '{far.rx_cycle, far.rx_cycle};
      far.disturb_cycle = far.rx_cycle;
    end
  endfunction

  // RX_OVERFLOW as the bench reads it in LINK_FLAGS, once per setting of the flag. A write that clears
  // the flag reads it first. A flag cleared by cfg_rst_n before any read is not counted.
  int       rx_overflows = 0;
  bit [1:0] rx_overflow_seen = 2'b00;

  function automatic void rx_overflow_note(input logic [31:0] flags);
    for (int l = 0; l < 2; l++)
      if (flags[8 * l + LINK_RX_OVERFLOW] && !rx_overflow_seen[l]) begin
        rx_overflows++;
        rx_overflow_seen[l] = 1;
        $display("[%0t] RX_OVERFLOW set on link %0d (LINK_FLAGS %08h)", $time, l, flags);
      end
  endfunction

  always @(negedge cfg_rst_n)
    rx_overflow_seen = 2'b00;

  // Register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil.read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("read of %03h answered %0d", address, response));
    else if (address == REG_LINK_FLAGS)
      rx_overflow_note(data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] cleared;
    logic [31:0] flags;
    cleared = 2'b00;
    for (int l = 0; l < 2; l++)
      cleared[l] = address == REG_LINK_FLAGS && data[8 * l + LINK_RX_OVERFLOW] && strobe[l];
    if (cleared != 2'b00) begin
      axil.read(REG_LINK_FLAGS, flags, response);
      if (response != 2'b00)
        fail($sformatf("read of LINK_FLAGS before clearing answered %0d", response));
      rx_overflow_note(flags);
    end
    axil.write(address, data, strobe, response);
    if (response != 2'b00)
      fail($sformatf("write of %03h answered %0d", address, response));
    else begin
      node_side_write(address, data);
      mib.write(address, data, strobe);
      rx_overflow_seen &= ~cleared;
    end
  endtask

  // The counts of every run: refusals of frames sent within credit, retry timeouts of the far node and
  // RX_OVERFLOW, each with the events that an injected fault or a restart explains
  task automatic credit_judge_end();
    logic [31:0] flags;
    logic [1:0]  response;
    if (cfg_rst_n) begin
      axil.read(REG_LINK_FLAGS, flags, response);
      if (response != 2'b00)
        fail($sformatf("final read of LINK_FLAGS answered %0d", response));
      else
        rx_overflow_note(flags);
    end else
      fail("LINK_FLAGS not read at the end: cfg_rst_n is asserted");
    $display("far node judge: %0d frames reached the node, %0d of them intact and in sequence; NACKs explained %0d, in a restart's settling time %0d; retry timeouts explained %0d; lane clocks out of range %0d; NACKs and retry timeouts with the pool full after a restart %0d %0d; frames before the node's side of the link came up %0d",
             far.frames_delivered, far.frames_delivered_good, far.refusals_explained, far.refusals_settling,
             far.timeouts_explained, clock_slips, far.refusals_stalled, far.timeouts_stalled, far.node_side_frames);
    $display("FIGURE refused_within_credit %0d", far.refused_within_credit);
    $display("FIGURE retry_timeouts %0d", far.timeouts_counted);
    $display("FIGURE rx_overflow %0d", rx_overflows);
    if (far.refused_within_credit != 0)
      fail($sformatf("%0d refusals of frames that the far node sent within credit and that reached the node intact and in sequence",
                     far.refused_within_credit));
    if (far.timeouts_counted != 0)
      fail($sformatf("%0d retry timeouts of the far node that no injected fault explains", far.timeouts_counted));
    if (rx_overflows != 0)
      fail($sformatf("RX_OVERFLOW raised %0d times", rx_overflows));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic check_model_registers();
    longint value;
    for (int a = 0; a < 12'h120; a += 4) begin
      value = mib.expected(a[11:0]);
      if (value >= 0)
        expect_reg(a[11:0], value[31:0]);
    end
  endtask

  task automatic check_flags(input logic [15:0] lane_allowed, input logic [16:0] link_allowed, input string when);
    logic [31:0] lane_flags;
    logic [31:0] link_flags;
    reg_read(REG_LANE_FLAGS, lane_flags);
    reg_read(REG_LINK_FLAGS, link_flags);
    if ((lane_flags & ~{16'h0, lane_allowed}) != 0)
      fail($sformatf("%s: LANE_FLAGS %08h, allowed %04h", when, lane_flags, lane_allowed));
    if ((link_flags & ~{15'h0, link_allowed}) != 0)
      fail($sformatf("%s: LINK_FLAGS %08h, allowed %05h", when, link_flags, link_allowed));
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data[15:0]);
  endtask

  // Lane harness
  task automatic lanes_start();
    lane_running = 4'b1111;
    cycles(4);
    rx_lock = 4'b1111;
  endtask

  task automatic wait_links_up(input logic [1:0] links, input int limit = 4000);
    logic [31:0] status [2];
    int waited;
    waited = 0;
    forever begin
      cfg_cycles(10);
      waited += 20;
      status[0] = 0;
      status[1] = 0;
      for (int l = 0; l < 2; l++)
        if (links[l])
          reg_read(REG_LINK_STATUS + 4 * l, status[l]);
      if ((!links[0] || (status[0][0] && far.link_up[0])) && (!links[1] || (status[1][0] && far.link_up[1]))) begin
        for (int l = 0; l < 2; l++)
          if (links[l] && !far.report_watch[l]) begin
            far.report_watch[l] = 1;
            far.report_gap[l] = 0;
          end
        break;
      end
      if (waited > limit) begin
        fail($sformatf("links %b not up after %0d cycles (status %08h %08h, far %0d %0d)",
                       links, waited, status[0], status[1], far.link_up[0], far.link_up[1]));
        break;
      end
    end
  endtask

  // Resets
  task automatic reset_all();
    longint settle;
    core_rst_n = 0;
    cfg_rst_n = 0;
    cycles(12);
    @(posedge cfg_clk);
    #1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_release_cycle = int'(cycle);
    frames_at_reset = sink.dest_frames;

    // Both pools are empty after a reset of both nodes, so no refusal is let go after it
    settle = far.settle_cycle;
    far.core_reset();
    far.node_reset(1);
    far.settle_cycle = settle;
    far.reset_together = 1;
    far.started = 1;
    monitors_on = 1;
    sink.ignore = 0;
    mib.core_reset();
    mib.mgmt_reset();
  endtask

  task automatic bring_up();
    reset_all();
    lanes_start();
    wait_links_up(2'b11);
  endtask

  task automatic traffic(input bit on, input int node_vc_mask = 'hF, input int far_vc_mask = 'hF,
                         input int min_length = 1, input int max_length = 200);
    source.vc_mask = node_vc_mask;
    source.min_length = min_length;
    source.max_length = max_length;
    source.enable = on && node_vc_mask != 0;
    far.traffic_vc_mask = far_vc_mask;
    far.min_length = min_length;
    far.max_length = max_length;
    far.auto_traffic = on && far_vc_mask != 0;
  endtask

  task automatic drain(input int limit = 20000);
    int waited;
    traffic(0);
    waited = 0;
    while (board.outstanding(ENDPOINT_FAR) != 0 || board.outstanding(ENDPOINT_NODE) != 0 || source.busy) begin
      cycles(50);
      waited += 50;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d words for the far node, %0d for m_axis",
                       board.outstanding(ENDPOINT_FAR), board.outstanding(ENDPOINT_NODE)));
        break;
      end
    end
  endtask

  // Counters of the node against what the far node saw
  task automatic check_frame_counters();
    int sent;
    int seen;
    int accepted_total;
    int value;
    accepted_total = 0;
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_FRAMES_SENT + 4 * l, sent);
      seen = far.accepted[l] + far.duplicates[l] + far.crc_errors[l] + far.gaps[l] + far.ignored_frames[l];
      if (sent != seen)
        fail($sformatf("FRAMES_SENT %0d is %0d, the far node saw %0d frames on link %0d", l, sent, seen, l));
      read_counter(REG_FRAMES_ACCEPTED + 4 * l, value);
      accepted_total += value;
      read_counter(REG_NACKS_SENT + 4 * l, value);
      if (value != far.nacks_received[l])
        fail($sformatf("NACKS_SENT %0d is %0d, the far node received %0d", l, value, far.nacks_received[l]));
    end
    if (accepted_total != far.frames_created)
      fail($sformatf("FRAMES_ACCEPTED add up to %0d, the far node made %0d frames", accepted_total, far.frames_created));
  endtask

  task automatic check_clean_channel(input string when);
    int value;
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_CRC_ERRORS + 4 * l, value);
      if (value != 0)
        fail($sformatf("%s: CRC_ERRORS %0d is %0d", when, l, value));
      read_counter(REG_NACKS_SENT + 4 * l, value);
      if (value != 0)
        fail($sformatf("%s: NACKS_SENT %0d is %0d", when, l, value));
      if (far.crc_errors[l] != 0 || far.nacks_sent[l] != 0 || far.code_errors[l] != 0)
        fail($sformatf("%s: far node saw %0d CRC errors, %0d code errors and sent %0d NACKs on link %0d",
                       when, far.crc_errors[l], far.code_errors[l], far.nacks_sent[l], l));
    end
  endtask

  // Throughput over a window of the core clock
  task automatic measure(input int window, output real tx_rate, output real rx_rate);
    longint tx_start;
    longint rx_start;
    tx_start = far.words_accepted;
    rx_start = sink.words;
    cycles(window);
    tx_rate = 72.0 * real'(far.words_accepted - tx_start) / real'(window);
    rx_rate = 72.0 * real'(sink.words - rx_start) / real'(window);
  endtask

  // Window of a power measurement, with the words moved in it and both links up at each end
  longint power_cycle;
  longint power_tx_words;
  longint power_rx_words;
  real    power_tx_rate;
  real    power_rx_rate;

  task automatic power_links_up(input string name);
    logic [31:0] status;
    for (int l = 0; l < 2; l++) begin
      reg_read(REG_LINK_STATUS + 4 * l, status);
      if (!status[0] || !far.link_up[l])
        fail($sformatf("%s window: link %0d down (LINK_STATUS %08h)", name, l, status));
    end
  endtask

  // With at_accept the window opens and closes as the far node accepts a frame, so that the transmit
  // words are not counted a frame at a time at its edges
  task automatic wait_far_accept();
    longint words;
    words = far.words_accepted;
    while (far.words_accepted == words)
      cycles(1);
  endtask

  task automatic power_window_start(input string name, input bit at_accept = 0);
    power_links_up(name);
    if (at_accept)
      wait_far_accept();
    @(posedge core_clk);
    #1;
    power_cycle = cycle;
    power_tx_words = far.words_accepted;
    power_rx_words = sink.words;
    $display("FIGURE %s_start_ns %0d", name, longint'($realtime));
  endtask

  task automatic power_window_end(input string name, input bit at_accept = 0);
    longint length;
    longint tx_words;
    longint rx_words;
    if (at_accept)
      wait_far_accept();
    @(posedge core_clk);
    #1;
    length = cycle - power_cycle;
    tx_words = far.words_accepted - power_tx_words;
    rx_words = sink.words - power_rx_words;
    $display("FIGURE %s_end_ns %0d", name, longint'($realtime));
    $display("FIGURE %s_cycles %0d", name, length);
    $display("FIGURE %s_tx_words %0d", name, tx_words);
    $display("FIGURE %s_rx_words %0d", name, rx_words);
    power_tx_rate = 72.0 * real'(tx_words) / real'(length);
    power_rx_rate = 72.0 * real'(rx_words) / real'(length);
    $display("FIGURE %s_tx_words_per_72 %0.2f", name, power_tx_rate);
    $display("FIGURE %s_rx_words_per_72 %0.2f", name, power_rx_rate);
    power_links_up(name);
  endtask

  // Tests
  // VCs served round robin: with the retry buffer full, frames queue on every VC, and once an ACK
  // frees the buffer the frames must leave one VC after the other
  task automatic vc_service_order();
    int frames;
    int waited;
    frames = 16 / NUM_VC - 1;
    if (frames > 3)
      frames = 3;
    reg_write(REG_RETRY_TIMEOUT, 32'd8000);
    far.hold_ack = 1;
    source.vc_mask = 'hF;
    source.min_length = FRAME_WORDS;
    source.max_length = FRAME_WORDS;
    source.packets_left = MAX_OUTSTANDING;
    source.enable = 1;
    wait_window_full(3000);
    source.next_vc = 0;
    source.min_length = frames * FRAME_WORDS;
    source.max_length = frames * FRAME_WORDS;
    source.packets_left = NUM_VC;
    while (source.packets_left != 0 || source.busy)
      cycles(10);
    source.enable = 0;
    cycles(20);
    far.accepted_vcs.delete();
    far.log_vcs = 1;
    far.hold_ack = 0;
    waited = 0;
    while (far.accepted_vcs.size() < frames * NUM_VC && waited < 4000) begin
      cycles(10);
      waited += 10;
    end
    far.log_vcs = 0;
    $display("[%0t] VC service order after the retry buffer was full: %p", $time, far.accepted_vcs);
    if (far.accepted_vcs.size() < frames * NUM_VC)
      fail($sformatf("VC service: %0d of %0d frames arrived", far.accepted_vcs.size(), frames * NUM_VC));
    for (int i = NUM_VC; i < far.accepted_vcs.size(); i++)
      if (far.accepted_vcs[i] != far.accepted_vcs[i - NUM_VC]) begin
        fail($sformatf("VC service not round robin: frame %0d of the queued ones is on VC %0d, frame %0d on VC %0d",
                       i - NUM_VC, far.accepted_vcs[i - NUM_VC], i, far.accepted_vcs[i]));
        break;
      end
    for (int i = 1; i < NUM_VC && i < far.accepted_vcs.size(); i++)
      if (far.accepted_vcs[i] != 3'((far.accepted_vcs[i - 1] + 1) % NUM_VC))
        fail($sformatf("VC service not round robin: VC %0d follows VC %0d", far.accepted_vcs[i], far.accepted_vcs[i - 1]));
    source.packets_left = -1;
    reg_write(REG_RETRY_TIMEOUT, 32'd1024);
    drain();
  endtask

  // Words that the far node receives per 72 cycles (transmit), or that leave m_axis (receive). The
  // window opens 1000 cycles after VC 0's shared credit has come back to its receiver and VC 1 has
  // moved its first word, which covers the freed slots being granted and used and the backlog that
  // a hold of m_axis leaves, and it lasts 2880 cycles. The return is complete when VC 0 has no word
  // left to move and its receiver holds one slot for it after the sender gave credit back: the far
  // node's own count on transmit, VC_STATUS 0 on receive. return_cycles counts from VC 0's last word
  // to that point.
  task automatic return_window(input bit transmit, input int window, output real rate, output longint return_cycles);
    longint last_word;
    longint last_count;
    longint count;
    longint start;
    logic [31:0] status;
    bit     pending;
    bit     done;
    int     waited;
    waited = 0;
    last_word = cycle;
    last_count = -1;
    forever begin
      count = transmit ? far.vc_words[0] : sink.dest_words[0];
      if (count != last_count) begin
        last_count = count;
        last_word = cycle;
      end
      pending = transmit ? source.dest_words[1] == 0 || board.expected[ENDPOINT_FAR][0].size() != 0
                         : far.source[0].size() != 0 || board.expected[ENDPOINT_NODE][0].size() != 0;
      done = 0;
      if (!pending && transmit)
        done = far.rx_credit.returned[0] != 0 && far.rx_credit.held(0) == 1;
      else if (!pending && far.tx_credit.returned[0] != 0) begin
        reg_read(REG_VC_STATUS, status);
        done = status[15:8] == 8'd1;
      end
      if (done || waited >= 8000)
        break;
      cycles(10);
      waited += 10;
    end
    return_cycles = cycle - last_word;
    if (!done)
      fail($sformatf("%s: VC 0's shared credit did not come back within 8000 cycles of the switch",
                     transmit ? "transmit" : "receive"));
    while ((transmit ? source.dest_words[1] : sink.dest_words[1]) == 0 && waited < 10000) begin
      cycles(1);
      waited++;
    end
    cycles(1000);
    start = transmit ? far.words_accepted : sink.words;
    cycles(window);
    rate = 72.0 * real'((transmit ? far.words_accepted : sink.words) - start) / real'(window);
  endtask

  task automatic show_vc_credit(input string when);
    logic [31:0] status;
    for (int v = 0; v < 2; v++) begin
      reg_read(REG_VC_STATUS + 4 * v, status);
      $display("[%0t] VC_STATUS %0d %s: transmit credit %0d, receive slots granted and unused %0d; far node: credit %0d, slots held %0d",
               $time, v, when, status[7:0], status[15:8], far.tx_credit.credit(v), far.rx_credit.held(v));
    end
    reg_read(REG_NODE_STATUS, status);
    $display("[%0t] NODE_STATUS %s: free receive slots %0d", $time, when, status[20:16]);
  endtask

  // m_axis words per VC, for the far node's judge of the node's RETURNs
  always @(negedge core_clk)
    far.m_axis_words = sink.dest_words;

  // Slots that the node holds for a trickling VC, counted from below: the grant that the far node has
  // taken, less the credit it gave back and the frames that have left m_axis since the reset. The grant
  // lags the node's own, so this is never more than what the node held a few tens of cycles earlier.
  bit [7:0] trickle_watch = 0;
  int       trickle_held_max [8] = '{default: 0};
  longint   frames_at_reset [8] = '{default: 0};

  always @(negedge core_clk)
    for (int v = 0; v < NUM_VC; v++)
      if (trickle_watch[v]) begin
        logic [7:0] held;
        held = far.tx_credit.grant[v] - far.tx_credit.returned[v] - 8'(sink.dest_frames[v] - frames_at_reset[v]);
        if (held < 8'd128 && int'(held) > trickle_held_max[v]) begin
          trickle_held_max[v] = int'(held);
          if (held > 8'd2)
            fail($sformatf("trickling VC %0d holds at least %0d slots at the node", v, held));
        end
      end

  // Credit kept by a VC that stops, and its return. Both nodes start again from reset, and the far
  // node's receiver grants by the specification's rule. VC 0 runs alone until it holds every slot that
  // the rule lets it hold, then stops for good, and VC 1 carries all traffic once VC 0's shared credit
  // has come back. VC 0 then starts again on the credit it kept. With lost_return each of the four
  // return words is spoilt once on one link, never in both copies of one frame (spoil_apart), and
  // once VC 0's words have left m_axis the far node sends one more VC 0 frame while m_axis is held
  // low for 1,500 cycles. That frame holds its slot past two window ends, after which VC 0's use
  // allows it no shared slot, while VC 0 may still have shared credit outstanding, so the node must
  // hold its RETURN until the slot drains.
  task automatic vc_switch(input bit lost_return = 0);
    real    tx_rate;
    real    rx_rate;
    longint tx_return;
    longint rx_return;
    longint tx_words;
    longint rx_words;
    int     waited;
    int     value;
    string  name;
    name = lost_return ? "lost_return" : "vc_switch";
    far.grant_pool = 1;
    reset_all();
    wait_links_up(2'b11);
    traffic(1, 'h1, 'h1, 256, 256);
    cycles(2000);
    waited = 0;
    while (far.rx_credit.held(0) < far.rx_credit.cap() && waited < 2000) begin
      cycles(1);
      waited++;
    end
    show_vc_credit("at the switch");
    if (lost_return) begin
      far.spoil_apart = 1;
      far.corrupt_return_ack[0] = 1;
      far.corrupt_return[1] = 1;
      far.corrupt_node_return[0] = 1;
      far.corrupt_node_return_ack[1] = 1;
    end
    traffic(1, 'h2, 'h2, 256, 256);
    fork
      return_window(1, 2880, tx_rate, tx_return);
      return_window(0, 2880, rx_rate, rx_return);
      if (lost_return) begin
        while (far.source[0].size() != 0 || board.expected[ENDPOINT_NODE][0].size() != 0)
          cycles(1);
        cycles(100);
        sink.stall_percent = 100;
        far.queue_packet(0, FRAME_WORDS);
        cycles(1500);
        sink.stall_percent = 0;
      end
    join
    show_vc_credit("after the window");
    tx_words = source.dest_words[0];
    rx_words = sink.dest_words[0];
    $display("FIGURE tx_return_cycles_%s %0d", name, tx_return);
    $display("FIGURE rx_return_cycles_%s %0d", name, rx_return);
    $display("FIGURE tx_words_per_72_%s %0.2f", name, tx_rate);
    $display("FIGURE rx_words_per_72_%s %0.2f", name, rx_rate);
    if (tx_rate < 64.0 || rx_rate < 64.0)
      fail($sformatf("throughput below 64 words in 72 cycles on VC 1 after VC 0 stopped (tx %0.2f rx %0.2f)", tx_rate, rx_rate));

    // VC 0 starts again on the credit it kept. The far node's pool stops draining for 1,500 cycles
    // from VC 0's first packet on s_axis, so that it soon grants nothing and the node's VC 0 runs
    // out of credit. Only VC 0 enters s_axis meanwhile, because a VC 1 packet waiting for credit
    // would hold up the stream. Then both VCs run both ways.
    traffic(1, 'h1, 'h3, 256, 256);
    waited = 0;
    while (!(source.busy && source.dest == 0) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    far.rx_credit.drain_hold = 1;
    cycles(1500);
    far.rx_credit.drain_hold = 0;
    traffic(1, 'h3, 'h3, 256, 256);
    cycles(1000);
    if (source.dest_words[0] == tx_words || sink.dest_words[0] == rx_words)
      fail("VC 0 moved no word when it started again after its return");
    drain();
    if (!lost_return) begin
      check_clean_channel("VC switch");
      check_flags(16'h0, 17'h0, "VC switch");
    end else begin
      if (far.corrupt_return[1] + far.corrupt_return_ack[0] + far.corrupt_node_return[0] + far.corrupt_node_return_ack[1] != 0)
        fail($sformatf("lost return: words left to spoil, RETURN %0d RETURN_ACK %0d towards the node, RETURN %0d RETURN_ACK %0d from it",
                       far.corrupt_return[1], far.corrupt_return_ack[0], far.corrupt_node_return[0], far.corrupt_node_return_ack[1]));
      for (int n = 0; n < 4; n += 2) begin
        read_counter(REG_CODE_ERRORS + 4 * n, value);
        if (value != 1)
          fail($sformatf("lost return: CODE_ERRORS %0d is %0d after one spoilt word", n, value));
      end
      // A spoilt word inside a frame fails that frame as well, so each link may see one CRC error each way
      for (int l = 0; l < 2; l++) begin
        read_counter(REG_CRC_ERRORS + 4 * l, value);
        if (value > 1 || far.crc_errors[l] > 1 || far.code_errors[l] != 1)
          fail($sformatf("lost return: link %0d CRC_ERRORS %0d, far node %0d CRC errors and %0d code errors, one word spoilt each way",
                         l, value, far.crc_errors[l], far.code_errors[l]));
      end
      check_flags(16'h0101, 17'h0_0505, "lost return");
    end
  endtask

  // Receive pools at rest. A VC with no accept for two windows has an allowance of 0, so it is asked
  // for its credit at the second window end at the latest. Past that, a round trip and a RETURN_ACK
  // refresh, each VC holds exactly its own slot, granted and unused, and no frame holds a slot: VC_STATUS
  // shows 1 for every VC and NODE_STATUS 16 free receive slots. The far node's pool must hold the same.
  localparam int SETTLE_CYCLES = 2 * 512 + 400 + 1024 + 200;

  task automatic check_pool_at_rest(input string when);
    logic [31:0] status;
    for (int v = 0; v < NUM_VC; v++) begin
      reg_read(REG_VC_STATUS + 4 * v, status);
      if (status[15:8] != 8'd1)
        fail($sformatf("%s: VC_STATUS %0d shows %0d receive slots granted and unused, not 1", when, v, status[15:8]));
      if (far.rx_credit.held(v) != 1)
        fail($sformatf("%s: the far node holds %0d slots for VC %0d, not 1", when, far.rx_credit.held(v), v));
    end
    reg_read(REG_NODE_STATUS, status);
    if (status[20:16] != 5'(POOL_SLOTS))
      fail($sformatf("%s: NODE_STATUS shows %0d free receive slots, not %0d", when, status[20:16], POOL_SLOTS));
    if (far.rx_credit.shared_free() != POOL_SLOTS - NUM_VC)
      fail($sformatf("%s: the far node has %0d shared slots free, not %0d", when, far.rx_credit.shared_free(),
                     POOL_SLOTS - NUM_VC));
    $display("[%0t] %s: pools at rest, VC_STATUS 1 on every VC and %0d free receive slots", $time, when, status[20:16]);
  endtask

  // Every VC gives back its shared credit both ways, and then the node's pool must account for every
  // frame that waits in it while m_axis is held low.
  task automatic pool_after_returns();
    logic [7:0]  node_returned [8];
    logic [7:0]  far_returned [8];
    int          frames;
    int          in_use;
    for (int v = 0; v < NUM_VC; v++) begin
      node_returned[v] = far.tx_credit.returned[v];
      far_returned[v] = far.rx_credit.returned[v];
    end
    traffic(1, 'hF, 'hF, 64, 64);
    cycles(500);
    drain();
    cycles(SETTLE_CYCLES);
    for (int v = 0; v < NUM_VC; v++) begin
      if (far.tx_credit.returned[v] == node_returned[v])
        fail($sformatf("VC %0d gave no credit back to the node's receiver after the traffic stopped", v));
      if (far.rx_credit.returned[v] == far_returned[v])
        fail($sformatf("VC %0d gave no credit back to the far node's receiver after the traffic stopped", v));
    end
    check_pool_at_rest("after the returns");
    pool_contention();

    // One short frame on every VC first, so that each release of an own slot has come before the fill
    for (int v = 0; v < NUM_VC; v++)
      far.queue_packet(v, 1);
    cycles(300);
    drain();
    sink.stall_percent = 100;
    pool_fill("m_axis held low after the returns", 0, 2, in_use);

    // A core reset of the far node restarts the node with those frames still in its pool. Its shared
    // count must leave room for them, so the pool must account for them beside the new frames.
    far_reset();
    wait_links_up(2'b11);
    wait_exchange("pool after returns");
    pool_fill("m_axis held low after a restart", in_use, 1, frames);

    // Once the old frames have left, the pool fills again from what the restart left
    sink.stall_percent = 0;
    drain();
    sink.stall_percent = 100;
    pool_fill("m_axis held low after the old frames left", 0, 2, frames);
    sink.stall_percent = 0;
    drain();
    check_flags(16'h4444, 17'h0_1010, "pool after returns");
  endtask

  // Slots that the node holds per VC, counted from below from a point at which every VC holds exactly
  // its own slot: the grant that the far node has taken, less the credit it gave back and the frames
  // that have begun to leave m_axis. A slot is freed once the last word of its frame is read out, and
  // up to five words may still wait for m_axis then, so a frame counts as gone from its first word.
  // The count stays below the node's only for frames of six words or more.
  bit         pool_watch = 0;
  bit         pool_watch_failed = 0;
  logic [7:0] pool_base [8];
  int         pool_limit [8] = '{default: POOL_SLOTS};
  int         pool_held_max [8];
  int         pool_total_max = 0;

  function automatic int pool_held(input int v);
    logic [7:0] count;
    count = far.tx_credit.grant[v] - far.tx_credit.returned[v] - 8'(sink.dest_starts[v]) - pool_base[v];
    return int'($signed(count)) + 1;
  endfunction

  function automatic void pool_watch_start();
    for (int v = 0; v < NUM_VC; v++) begin
      pool_base[v] = far.tx_credit.grant[v] - far.tx_credit.returned[v] - 8'(sink.dest_starts[v]);
      pool_held_max[v] = 1;
    end
    pool_total_max = NUM_VC;
    pool_watch_failed = 0;
    pool_watch = 1;
  endfunction

  always @(negedge core_clk)
    if (pool_watch) begin
      int total;
      total = 0;
      for (int v = 0; v < NUM_VC; v++) begin
        int held;
        held = pool_held(v);
        total += held;
        if (held > pool_held_max[v])
          pool_held_max[v] = held;
        if (held > pool_limit[v] && !pool_watch_failed) begin
          pool_watch_failed = 1;
          fail($sformatf("VC %0d holds at least %0d slots at the node, at most %0d allowed", v, held, pool_limit[v]));
        end
      end
      if (total > pool_total_max)
        pool_total_max = total;
      if (total > POOL_SLOTS && !pool_watch_failed) begin
        pool_watch_failed = 1;
        fail($sformatf("the node holds at least %0d receive slots for the far node, more than its pool of %0d", total,
                       POOL_SLOTS));
      end
    end

  // Contention for the shared slots. The VCs below the last send 6-word frames back to back with m_axis
  // high, which earns them more slots than the pool has, so each freed slot goes at once to the VC of the
  // highest allowance. The last VC, with a frame every 600 cycles and an allowance of 1, must never get a
  // shared slot, and its frame leaving its own slot alone must not free one. Once m_axis is held low
  // and no credit moves, every free slot must be promised to some VC.
  task automatic pool_contention();
    logic [31:0] status;
    int          credit;
    int          promised;
    int          total;
    int          probe;
    probe = NUM_VC - 1;
    pool_watch_start();
    traffic(1, 'h0, (1 << probe) - 1, 6, 6);
    cycles(1500);
    $display("[%0t] contention: at most %0d slots held before VC %0d sends", $time, pool_total_max, probe);
    if (pool_total_max != POOL_SLOTS)
      fail($sformatf("contention: VCs 0 to %0d held at most %0d slots with VC %0d's own, not the whole pool", probe - 1,
                     pool_total_max, probe));

    pool_limit[probe] = 1;
    for (int i = 0; i < 5; i++) begin
      far.queue_packet(probe, 6);
      cycles(600);
    end

    sink.stall_percent = 100;
    cycles(800);
    total = 0;
    promised = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      credit = far.tx_credit.credit(v);
      reg_read(REG_VC_STATUS + 4 * v, status);
      total += pool_held(v);
      promised += int'(status[15:8]);
      $display("[%0t] contention: VC %0d holds %0d slots, at most %0d, with %0d credit at the far node and %0d in VC_STATUS",
               $time, v, pool_held(v), pool_held_max[v], credit, status[15:8]);
      if (int'(status[15:8]) != credit)
        fail($sformatf("contention with m_axis held low: VC %0d has %0d credit at the far node and %0d in VC_STATUS", v,
                       credit, status[15:8]));
    end
    reg_read(REG_NODE_STATUS, status);
    $display("[%0t] contention: %0d slots held, at most %0d, %0d free receive slots, %0d of them promised", $time, total,
             pool_total_max, status[20:16], promised);
    if (int'(status[20:16]) != promised)
      fail($sformatf("contention with m_axis held low: %0d free receive slots but %0d promised in VC_STATUS, where every free slot must be promised",
                     status[20:16], promised));

    traffic(0);
    sink.stall_percent = 0;
    pool_limit[probe] = POOL_SLOTS;
    drain();
    pool_watch = 0;
    cycles(SETTLE_CYCLES);
    check_pool_at_rest("after the contention");
  endtask

  // Fill the pool with m_axis held low. Each VC climbs by a slot per accepted full frame until the
  // first window end, where its use starts again from the one or two frames that it could still send,
  // so the climb stops there and the pool stays part full. Once nothing moves every VC must have used
  // all its credit, and the free slots must be the pool less the frames that wait in it, those from
  // before (held) and those that the far node sent since. A VC whose slots are all free gets a shared
  // slot with its first accept, so it sends at least two frames (least).
  task automatic pool_fill(input string when, input int held, input int least, output int in_use);
    logic [7:0]  frames_before [8];
    logic [31:0] status;
    int          frames;
    for (int v = 0; v < NUM_VC; v++)
      frames_before[v] = far.tx_credit.sent[v];
    for (int v = 0; v < NUM_VC; v++)
      for (int i = 0; i <= far.rx_credit.cap(); i++)
        far.queue_packet(v, FRAME_WORDS);
    cycles(2500);
    in_use = held;
    for (int v = 0; v < NUM_VC; v++) begin
      frames = int'(8'(far.tx_credit.sent[v] - frames_before[v]));
      in_use += frames;
      reg_read(REG_VC_STATUS + 4 * v, status);
      if (status[15:8] != 8'd0 || far.tx_credit.credit(v) != 0 || frames < least)
        fail($sformatf("%s: VC_STATUS %0d shows %0d slots granted and unused, the far node has %0d credit and sent %0d frames",
                       when, v, status[15:8], far.tx_credit.credit(v), frames));
    end
    reg_read(REG_NODE_STATUS, status);
    $display("[%0t] %s: %0d free receive slots, %0d frames waiting", $time, when, status[20:16], in_use);
    if (int'(status[20:16]) != POOL_SLOTS - in_use)
      fail($sformatf("%s: NODE_STATUS shows %0d free receive slots with %0d frames waiting in the pool", when,
                     status[20:16], in_use));
  endtask

  // One full frame from the far node after an idle gap, so that its copy into the pool runs with no
  // other frame accepted or queued. Its words must leave m_axis within FRAME_LATENCY cycles of the
  // packet being queued: frame (68), harness (8), receive path (15), merge and copy (67) and m_axis (64)
  // come to 222. With m_axis held low, the copy is long over when m_axis is released, and the frame must
  // then leave within FRAME_WORDS + 16 cycles.
  localparam int FRAME_LATENCY = 300;

  task automatic idle_frame(input int vc, input bit stalled);
    longint words_before;
    int     waited;
    int     limit;
    cycles(300);
    words_before = sink.dest_words[vc];
    if (stalled)
      sink.stall_percent = 100;
    far.queue_packet(vc, FRAME_WORDS);
    if (stalled) begin
      cycles(FRAME_LATENCY);
      if (sink.dest_words[vc] != words_before)
        fail($sformatf("VC %0d: m_axis moved a word while tready was low", vc));
      sink.stall_percent = 0;
    end
    limit = stalled ? FRAME_WORDS + 16 : FRAME_LATENCY;
    waited = 0;
    while (sink.dest_words[vc] - words_before < FRAME_WORDS && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (sink.dest_words[vc] - words_before < FRAME_WORDS)
      fail($sformatf("VC %0d: %0d of %0d words of a frame after an idle gap left m_axis within %0d cycles%s", vc,
                     sink.dest_words[vc] - words_before, FRAME_WORDS, limit, stalled ? " of tready rising" : ""));
    else
      $display("[%0t] VC %0d: frame after an idle gap left m_axis %0d cycles after %0s", $time, vc, waited,
               stalled ? "tready rose" : "it was queued");
  endtask

  task automatic test_workload();
    real tx_rate [3];
    real rx_rate [3];
    real tx_min;
    real rx_min;
    int  window;
    if (!$value$plusargs("window=%d", window))
      window = 2880;
    bring_up();

    // One VC first, before other VCs hold shared credit
    traffic(1, 'h1, 'h1, 256, 256);
    cycles(1000);
    power_window_start("workload");
    measure(window, tx_rate[0], rx_rate[0]);
    traffic(1, 'hF, 'hF, 64, 64);
    cycles(1000);
    measure(window, tx_rate[1], rx_rate[1]);
    traffic(1, 'hF, 'hF, 256, 256);
    cycles(1000);
    measure(window, tx_rate[2], rx_rate[2]);
    power_window_end("workload");
    $display("VC 0, 256-word packets: tx %0.2f rx %0.2f words per 72 cycles over %0d cycles", tx_rate[0], rx_rate[0], window);
    $display("four VCs, 64-word packets: tx %0.2f rx %0.2f", tx_rate[1], rx_rate[1]);
    $display("four VCs, 256-word packets: tx %0.2f rx %0.2f", tx_rate[2], rx_rate[2]);
    tx_min = tx_rate[0] < tx_rate[1] ? tx_rate[0] : tx_rate[1];
    rx_min = rx_rate[0] < rx_rate[1] ? rx_rate[0] : rx_rate[1];
    $display("FIGURE tx_words_per_72 %0.2f", tx_min);
    $display("FIGURE rx_words_per_72 %0.2f", rx_min);
    $display("FIGURE tx_words_per_72_single_vc %0.2f", tx_rate[0]);
    $display("FIGURE rx_words_per_72_single_vc %0.2f", rx_rate[0]);
    $display("FIGURE tx_words_per_72_long_packets %0.2f", tx_rate[2]);
    $display("FIGURE rx_words_per_72_long_packets %0.2f", rx_rate[2]);
    if (tx_min < 64.0 || rx_min < 64.0)
      fail("throughput below 64 words in 72 cycles");
    if (tx_rate[2] < 64.0 || rx_rate[2] < 64.0)
      fail("throughput below 64 words in 72 cycles with 256-word packets on four VCs");

    // Random lengths with gaps and stalls
    traffic(1, 'hF, 'hF, 1, 200);
    source.gap_percent = 20;
    sink.stall_percent = 20;
    cycles(1500);
    source.gap_percent = 0;
    sink.stall_percent = 0;
    drain();

    // One-word frames, each into an idle receive path
    for (int v = 0; v < NUM_VC; v++) begin
      far.queue_packet(v, 1);
      cycles(300);
    end
    drain();

    // Full frames, each copied into an idle receive path with m_axis ready, then held low until the copy is over
    for (int v = 0; v < NUM_VC; v++) begin
      idle_frame(v, 0);
      idle_frame(v, 1);
    end
    drain();
    vc_service_order();
    check_clean_channel("workload");
    check_frame_counters();
    check_flags(16'h0, 17'h0, "workload");
    vc_switch();
    pool_after_returns();
  endtask

  task automatic test_idle();
    int window;
    int value;
    longint      quiet_cycle;
    int          waited;
    if (!$value$plusargs("window=%d", window))
      window = 3000;
    bring_up();

    // The window opens only after the bring-up's repeats, the FCTs every 128 cycles for 1024 cycles after
    // leaving restarting and the reports every 16 cycles for 512 cycles after a link comes up, which are
    // not idle traffic. The 200 cycles to spare cover the answer's way to the node and the link polling.
    quiet_cycle = cycle + 512 + 200;
    waited = 0;
    while ((far.restarting || far.node_restarting) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (far.restarting || far.node_restarting)
      fail("idle: the node or the far node still restarting 3000 cycles after the links came up");
    if (cycle + 1024 + 200 > quiet_cycle)
      quiet_cycle = cycle + 1024 + 200;
    cycles(int'(quiet_cycle - cycle));
    power_window_start("idle");
    cycles(window);
    power_window_end("idle");
    if (sink.words != 0 || far.words_accepted != 0)
      fail("user words moved in the idle run");
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_FRAMES_SENT + 4 * l, value);
      if (value != 0 || far.frames_sent[l] != 0)
        fail($sformatf("link %0d sent %0d frames and the far node %0d in the idle run", l, value, far.frames_sent[l]));
    end
    check_clean_channel("idle");
    check_flags(16'h0, 17'h0, "idle");

    idle_grants();
    vc_stops(1, 1);
    vc_stops(2, 0);
    vc_trickles(3, 200, 8, 4096);
    check_flags(16'h0, 17'h0, "idle, VCs that stop and trickle");
  endtask

  // With no frame yet every VC holds only its own slot (FCT count 1). A full frame held in the pool
  // by m_axis shows use enough for one shared slot, so FCT 2 must follow its accept. Two short frames
  // 2,000 cycles apart on another VC must both arrive, the first leaving the VC with credit again.
  task automatic idle_grants();
    logic [31:0] status;
    int          waited;
    for (int v = 0; v < NUM_VC; v++) begin
      reg_read(REG_VC_STATUS + 4 * v, status);
      if (status[15:8] != 8'd1 || far.tx_credit.grant[v] != 8'd1)
        fail($sformatf("idle: VC %0d shows %0d slots granted and unused and the far node took FCT %0d, not 1 and 1", v,
                       status[15:8], far.tx_credit.grant[v]));
    end

    sink.stall_percent = 100;
    far.queue_packet(1, FRAME_WORDS);
    waited = 0;
    while (far.tx_credit.grant[1] == 8'd1 && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (far.tx_credit.grant[1] != 8'd2)
      fail($sformatf("idle: FCT %0d for VC 1 within 400 cycles of a full frame held in the pool, not 2", far.tx_credit.grant[1]));
    else
      $display("[%0t] VC 1: FCT 2 %0d cycles after a full frame was queued with m_axis held low", $time, waited);
    cycles(200);
    sink.stall_percent = 0;
    drain();

    for (int i = 0; i < 2; i++) begin
      far.queue_packet(0, 4);
      cycles(400);
      if (sink.dest_frames[0] - frames_at_reset[0] != i + 1 || far.tx_credit.grant[0] == 8'd1)
        fail($sformatf("idle: %0d of %0d short frames of VC 0 left m_axis, and the far node took FCT %0d", 
                       sink.dest_frames[0] - frames_at_reset[0], i + 1, far.tx_credit.grant[0]));
      cycles(1600);
    end
  endtask

  // A VC of the far node that sends full frames back to back and stops. Its use climbs to the cap
  // while it sends, and the node grants ahead of its frames, so it still holds promised slots when it
  // stops. Once two windows have passed without an accept its allowance is 0 and its bound one slot,
  // so it must be asked back by RETURN and end with exactly one slot granted and unused. With hold,
  // m_axis is held low for 1,800 cycles, past two window ends, once the last frame has begun to leave,
  // and no RETURN may come while that frame holds its slot, but one must follow once it has left.
  localparam int STOP_FRAMES = 24;
  localparam int RETURN_LATE = 2 * 512 + 100;

  task automatic vc_stops(input int vc, input bit hold);
    logic [31:0] status;
    logic [7:0]  grant;
    logic [7:0]  returned;
    longint      words;
    longint      last_word;
    longint      release_cycle;
    int          returns;
    int          waited;
    string       name;
    name = $sformatf("VC %0d stops%s", vc, hold ? " with m_axis held low" : "");
    words = sink.dest_words[vc];
    returned = far.tx_credit.returned[vc];
    for (int i = 0; i < STOP_FRAMES; i++)
      far.queue_packet(vc, FRAME_WORDS);
    waited = 0;
    while (far.source[vc].size() != 0 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (hold) begin
      while (sink.dest_words[vc] - words <= (STOP_FRAMES - 1) * FRAME_WORDS && waited < 8000) begin
        cycles(1);
        waited++;
      end
      sink.stall_percent = 100;
      returns = far.vc_returns[vc];
      cycles(1800);
      reg_read(REG_VC_STATUS + 4 * vc, status);
      grant = far.tx_credit.grant[vc];
      if (far.vc_returns[vc] != returns)
        fail($sformatf("%s: %0d RETURNs while its frames held their slots", name, far.vc_returns[vc] - returns));
      if (status[15:8] <= 1)
        fail($sformatf("%s: only %0d slots granted and unused while its frames wait, so the case shows no return", name,
                       status[15:8]));
      sink.stall_percent = 0;
      release_cycle = cycle;
    end
    waited = 0;
    while (sink.dest_words[vc] - words < STOP_FRAMES * FRAME_WORDS && waited < 4000) begin
      cycles(1);
      waited++;
    end
    last_word = cycle;
    returns = far.vc_returns[vc];
    waited = 0;
    while (far.vc_returns[vc] == returns && waited < RETURN_LATE) begin
      cycles(1);
      waited++;
    end
    if (far.vc_returns[vc] == returns)
      fail($sformatf("%s: no RETURN within %0d cycles of its last word leaving m_axis", name, RETURN_LATE));
    else
      $display("[%0t] %s: first RETURN %0d cycles after its last word left m_axis%s", $time, name, waited,
               hold ? $sformatf(", %0d after m_axis rose", cycle - release_cycle) : "");
    if (hold && far.vc_returns[vc] != returns && cycle - release_cycle > FRAME_WORDS + 200)
      fail($sformatf("%s: RETURN %0d cycles after m_axis rose, though nothing but its frames kept it", name,
                     cycle - release_cycle));

    // Two window ends past the last accept, a round trip and a RETURN_ACK refresh
    cycles(int'(last_word + RETURN_LATE + 400 + 1024 - cycle));
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_VC_STATUS + 4 * vc, status);
      if (status[15:8] != 8'd1 || far.tx_credit.credit(vc) != 1)
        fail($sformatf("%s: %0d slots granted and unused and %0d credit at the far node %0d cycles after its last word, not 1",
                       name, status[15:8], far.tx_credit.credit(vc), cycle - last_word));
      cycles(256);
    end
    if (far.tx_credit.returned[vc] == returned)
      fail($sformatf("%s: gave no credit back", name));
    if (hold && far.tx_credit.grant[vc] != grant)
      fail($sformatf("%s: granted from %0d to %0d after its allowance had fallen to 0", name, grant, far.tx_credit.grant[vc]));
    $display("[%0t] %s: %0d RETURN words on the two links, %0d credits given back", $time, name, far.vc_returns[vc] - returns + 1,
             far.tx_credit.returned[vc] - returned);
  endtask

  // A VC of the far node that sends a short frame every period cycles. Its use shows at most 4
  // quarters in a window, so the node holds at most 2 slots for it.
  task automatic vc_trickles(input int vc, input int period, input int words, input int length);
    logic [31:0] status;
    int          start;
    trickle_watch[vc] = 1;
    start = int'(cycle);
    while (cycle - start < length) begin
      far.queue_packet(vc, words);
      cycles(period);
      reg_read(REG_VC_STATUS + 4 * vc, status);
      if (status[15:8] > 8'd2)
        fail($sformatf("trickling VC %0d shows %0d slots granted and unused", vc, status[15:8]));
    end
    trickle_watch[vc] = 0;
    $display("[%0t] VC %0d trickling every %0d cycles: at most %0d slots held", $time, vc, period, trickle_held_max[vc]);
    drain();
  endtask

  task automatic wait_window_full(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_NODE_STATUS, status);
      if (seq_t'(status[7:0] - status[15:8]) == 8'd15)
        break;
      waited += 4;
      if (waited > limit) begin
        fail($sformatf("retry buffer not full, NODE_STATUS %08h", status));
        break;
      end
    end
  endtask

  task automatic drop_link(input int l, input bit stop_clocks);
    far.port_down(l);
    for (int n = 2 * l; n < 2 * l + 2; n++) begin
      rx_lock[n] = 0;
      lane_stopped[n] = stop_clocks;
      far.rx_cut[n] = 1;
    end
  endtask

  task automatic restore_link(input int l);
    far.port_cut[l] = 0;
    for (int n = 2 * l; n < 2 * l + 2; n++) begin
      lane_stopped[n] = 0;
      far.rx_cut[n] = 0;
    end
    cycles(8);
    for (int n = 2 * l; n < 2 * l + 2; n++)
      rx_lock[n] = 1;
  endtask

  // Link 0's skew changed while it runs idle. FCTs and reports are held, so that the link words taken
  // before the next ALIGN, which pair words one apart, are IDLE on both lanes. A control word split
  // across two link words fails its check bytes, which counts as a code error of the lower lane.
  task automatic wait_deskew_error(input string when);
    logic [31:0] flags;
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_LINK_FLAGS, flags);
      if (flags[LINK_DESKEW_ERROR])
        break;
      waited += 4;
      if (waited > 800) begin
        fail($sformatf("%s: no DESKEW_ERROR on link 0", when));
        break;
      end
    end
    reg_write(REG_LINK_FLAGS, 32'h0000_0008);
  endtask

  // Link 0 goes down at the node alone while the far node's side stays up and sees no RESTART_ACK,
  // so its report watch on link 0 rests until the bench has read the link up again
  task automatic skew_changes();
    logic [31:0] status;
    far.fct_hold = 1;
    far.report_hold = 1;
    cycles(20);

    // Lower lane leads by fewer words, then the upper lane leads. A channel keeps its delay within
    // two words, so only a step of two or more moves the lane.
    far.report_watch[0] = 0;
    lane_delay[0] = lane_delay[0] + 2;
    wait_deskew_error("skew of link 0 down by two words");
    wait_links_up(2'b11);
    far.report_watch[0] = 0;
    lane_delay[0] = lane_delay[1] + 2;
    wait_deskew_error("upper lane of link 0 two words ahead");
    wait_links_up(2'b11);

    // Nine words of skew overflow the deskew queue and keep the link down
    far.report_watch[0] = 0;
    lane_delay[0] = lane_delay[1] + 9;
    wait_deskew_error("skew of nine words");
    cycles(600);
    wait_deskew_error("skew of nine words, next ALIGN");
    reg_read(REG_LINK_STATUS, status);
    if (status[0])
      fail($sformatf("link 0 up with nine words of skew (LINK_STATUS %08h)", status));
    lane_delay[0] = lane_delay[1] - 4;
    wait_links_up(2'b11);
    far.fct_hold = 0;
    far.report_hold = 0;
  endtask

  task automatic test_link_drop();
    int value;
    bring_up();
    reg_write(REG_RETRY_TIMEOUT, 32'd600);
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(800);

    // Link 1 lost with the retry buffer full
    far.hold_ack = 1;
    wait_window_full(3000);
    drop_link(1, 1);
    cycles(100);
    far.hold_ack = 0;
    cycles(2000);
    restore_link(1);
    wait_links_up(2'b11);
    cycles(1000);

    // Link 0 lost by bit lock alone
    far.hold_ack = 1;
    wait_window_full(3000);
    drop_link(0, 0);
    cycles(100);
    far.hold_ack = 0;
    cycles(1500);
    restore_link(0);
    wait_links_up(2'b11);
    cycles(600);
    drain();
    check_flags(16'h4444, 17'h0_3737, "link drop");

    // Skew changes on link 0 take only the link down, and traffic runs on after them
    skew_changes();
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(1000);
    drain();
    check_flags(16'h4444, 17'h0_3737, "skew changes");
    for (int n = 0; n < 4; n++) begin
      read_counter(REG_LANE_DOWNS + 4 * n, value);
      if (value != 1)
        fail($sformatf("LANE_DOWNS %0d is %0d after one loss of its link", n, value));
    end
    expect_reg(REG_LINK_FLAGS, 32'h0000_1010, 32'h0000_1010);
  endtask

  // A core-domain write that must either fail with no effect or take effect once
  task automatic config_write_check(input logic [11:0] address, input logic [31:0] value, input bit must_fail, input string when);
    logic [1:0]  response;
    logic [31:0] data;
    axil.write(address, value, 4'hF, response);
    if (response == 2'b00)
      node_side_write(address, value);
    if (response == 2'b00 && !must_fail)
      mib.write(address, value, 4'hF);
    else if (response != 2'b10)
      fail($sformatf("%s: write of %03h answered %0d", when, address, response));
    if (address != REG_CMD) begin
      reg_read(address, data);
      if (data != mib.expected(address))
        fail($sformatf("%s: %03h reads %08h after a write answered %0d, expected %08h",
                       when, address, data, response, mib.expected(address)));
    end
  endtask

  logic [11:0] config_registers [7] = '{REG_CMD, REG_RETRY_TIMEOUT, REG_LINK_CTRL,
                                        REG_LANE_CTRL, REG_LANE_CTRL + 4, REG_LANE_CTRL + 8, REG_LANE_CTRL + 12};
  logic [31:0] config_values [7] = '{32'h3, 32'h0000_0555, 32'h0000_0001, 32'h6, 32'h6, 32'h6, 32'h6};

  task automatic core_reset_pulse(input int offset, input int target);
    core_rst_n = 0;
    far.core_reset();
    far.node_reset();
    for (int v = 0; v < 8; v++)
      board.allow_loss(ENDPOINT_FAR, v);
    sink.ignore = 1;

    // Hold the source in reset, because the node takes words for two more cycles and loses them
    source.abort();
    source.hold = 1;
    mib.core_reset();
    cfg_cycles(3);
    for (int r = 0; r < 7; r++)
      config_write_check(config_registers[r], config_values[r] ^ 32'h2, 1, "during core reset");
    @(posedge cfg_clk);
    #1;
    core_rst_n = 1;
    core_release_cycle = int'(cycle);
    source.hold = 0;
    if (offset > 0)
      cfg_cycles(offset);
    config_write_check(config_registers[target], config_values[target], 0,
                       $sformatf("cfg cycle %0d after core reset", offset + 1));
    sink.ignore = 0;
  endtask

  // The far node's side of the exchange is over: it has left restarting, answering and holding, and
  // has heard both links with the node's epoch
  task automatic wait_exchange(input string when, input int limit = 3000);
    int waited;
    waited = 0;
    while (far.restarting || far.holding || far.answering || far.restart_waiting || far.fct_waiting ||
           !far.heard[0] || !far.heard[1]) begin
      cycles(10);
      waited += 10;
      if (waited > limit) begin
        fail($sformatf("%s: restart exchange not over after %0d cycles (restarting %0d answering %0d holding %0d heard %0d %0d)",
                       when, waited, far.restarting, far.answering, far.holding, far.heard[0], far.heard[1]));
        break;
      end
    end
    $display("[%0t] %s: exchange over, far node epoch %0d with %0d restarts, node epoch %0d", $time, when, far.epoch,
             far.restart_count, far.far_epoch);
    if (far.far_epoch != far.node_epoch || far.node_epoch_span != 0)
      fail($sformatf("%s: the far node recorded the node's epoch as %0d, expected %0d", when, far.far_epoch, far.node_epoch));
  endtask

  task automatic clear_channel_counts();
    for (int l = 0; l < 2; l++) begin
      far.crc_errors[l] = 0;
      far.nacks_sent[l] = 0;
      far.code_errors[l] = 0;
      reg_write(REG_CRC_ERRORS + 4 * l, 32'h0);
      reg_write(REG_NACKS_SENT + 4 * l, 32'h0);
    end
  endtask

  // core_rst_n on the node alone, with one write during it, or with cfg_rst_n too, which returns the
  // node's epoch to its power-up value
  task automatic node_reset_alone(input bit both_domains = 0);
    far.node_reset(both_domains);
    restarts_owed = 0;
    restarts_base = far.node_restarts_seen;
    core_rst_n = 0;
    if (both_domains)
      cfg_rst_n = 0;
    sink.ignore = 1;
    source.abort();
    source.hold = 1;
    for (int v = 0; v < 8; v++)
      board.allow_loss(ENDPOINT_FAR, v);
    mib.core_reset();
    cfg_cycles(3);
    if (both_domains) begin
      mib.mgmt_reset();
      cfg_cycles(3);
    end else
      config_write_check(REG_RETRY_TIMEOUT, 32'd700, 1, "during the node's own core reset");
    @(posedge cfg_clk);
    #1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_release_cycle = int'(cycle);
    source.hold = 0;
    sink.ignore = 0;
  endtask

  // The far node's own core reset. A node that has left restarting owes a restart, and one that has
  // not yet been sent an answer for its epoch goes on as restarting.
  // Restarts of the node that the far node's resets call for since the case began, or since the
  // node's own latest reset, which makes it restarting instead
  bit node_restarted = 0;
  int restarts_owed = 0;
  int restarts_base = 0;

  task automatic far_reset();
    bit restart_owed;
    restart_owed = !far.node_restarting;
    far.core_reset();
    if (restart_owed) begin
      far.expect_node_restart();
      node_restarted = 1;
      restarts_owed++;
    end
  endtask

  // Both nodes from power-up with the traffic drained first, and links held down through it
  task automatic power_up(input logic [1:0] links_down, input int lane_delays [4]);
    traffic(0);
    drain();
    lane_delay = lane_delays;
    for (int l = 0; l < 2; l++)
      if (links_down[l])
        drop_link(l, 0);
    reset_all();
    restarts_owed = 0;
    restarts_base = far.node_restarts_seen;
    traffic(1, 'hF, 'hF, 64, 64);
  endtask

  task automatic wait_node_status(input bit restarting, input string when, input int limit = 3000);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_NODE_STATUS, status);
      if (status[25] == restarting)
        break;
      cycles(2);
      waited += 8;
      if (waited > limit) begin
        fail($sformatf("%s: NODE_STATUS %08h, restarting is not %0d after %0d cycles", when, status, restarting, waited));
        break;
      end
    end
  endtask

  // One link alone carries the traffic both ways: the other is lost by bit lock, and the node and
  // the far node can reach 64 words in 72 cycles on it only if both have heard it. The far node counts
  // a frame's words at its accept, so tx is taken from the last accept before the window to the last
  // one in it, which keeps a short window free of the step of one frame.
  // Both ends send a report every 16 cycles for 512 cycles after a link comes up, and the FCT of every
  // VC every 128 cycles for 1024 cycles after an exchange, which take words from the frames. The window
  // therefore starts UP_REPORT_SETTLE cycles after both links were last seen up, FCT_REPEAT_SETTLE
  // cycles after the exchange was seen over, and never less than ALONE_SETTLE after the drop.
  localparam int ALONE_SETTLE = 200;
  localparam int ALONE_WINDOW = 576;
  localparam int UP_REPORT_SETTLE = 528;
  localparam int FCT_REPEAT_SETTLE = 1152;
  // The heard check counts from HEARD_SETTLE cycles after the drop. An FCT count that reached the node
  // on the remaining link just before the drop, whose copy on the dropped link was cut, is taken only
  // at that link's next ALIGN pair in step, up to 256 cycles later. Right after a restart a VC holds
  // one or two credits, so such a VC stops, and once its ring is full s_axis stops for every VC. The
  // 448 cycles cover that ALIGN period and 64 for a count still on its way at the drop (32 words of
  // harness, 4 of skew, the lane path and dlink), with margin. The check counts a frame's words at its end. Over
  // 400 cycles, less about 100 before the first frame on the new credit reaches the far node and up
  // to 72 for the frame still open at the end, 64 words in 72 cycles give 202 words, and we ask for
  // three full frames. An unheard link passes no frame to m_axis.
  localparam int HEARD_SETTLE = 448;
  localparam int HEARD_FLOW_CYCLES = 400;
  localparam int HEARD_FLOW_WORDS = 192;
  longint links_up_cycle = 0;
  longint exchange_cycle = 0;

  longint m_axis_count = 0;

  always @(posedge core_clk)
    if (m_axis_tvalid && m_axis_tready)
      m_axis_count++;

  // Words per 72 cycles on link l alone, from frame end to frame end: tx at the far node's accepts, and
  // rx at the ends of the frames that the far node sends on the link for the first time. m_axis gives
  // out frames from the receive pool by VC in turn, whose timing would put up to a few tens of cycles
  // of noise on a short window, and the scoreboard sees every one of those words leave m_axis.
  task automatic measure_frames(input int l, input int window, output real tx_rate, output real rx_rate);
    longint tx_words;
    longint tx_cycle;
    longint rx_words;
    real    rx_ns;
    tx_words = far.words_accepted;
    tx_cycle = far.accept_cycle;
    rx_words = far.new_words[l];
    rx_ns = far.new_end_ns[l];
    measure(window, tx_rate, rx_rate);
    if (far.accept_cycle > tx_cycle)
      tx_rate = 72.0 * real'(far.words_accepted - tx_words) / real'(far.accept_cycle - tx_cycle);
    if (far.new_end_ns[l] > rx_ns)
      rx_rate = 72.0 * real'(far.new_words[l] - rx_words) * period_ns / (far.new_end_ns[l] - rx_ns);
  endtask

  task automatic link_alone_check(input int l, input string name, input bit last = 0);
    real    tx_rate;
    real    rx_rate;
    longint settle;
    traffic(1, 'hF, 'hF, 64, 64);
    drop_link(1 - l, 0);
    settle = links_up_cycle + UP_REPORT_SETTLE - cycle;
    if (exchange_cycle + FCT_REPEAT_SETTLE - cycle > settle)
      settle = exchange_cycle + FCT_REPEAT_SETTLE - cycle;
    cycles(settle > ALONE_SETTLE ? int'(settle) : ALONE_SETTLE);
    measure_frames(l, ALONE_WINDOW, tx_rate, rx_rate);
    $display("FIGURE reset_%s_link%0d_tx_words_per_72 %0.2f", name, l, tx_rate);
    $display("FIGURE reset_%s_link%0d_rx_words_per_72 %0.2f", name, l, rx_rate);
    if (tx_rate < 64.0 || rx_rate < 64.0)
      fail($sformatf("%s: traffic over link %0d alone below 64 words in 72 cycles (tx %0.2f rx %0.2f)", name, l, tx_rate, rx_rate));

    // After the last window the traffic drains while the link comes back
    if (last)
      traffic(0);
    restore_link(1 - l);
    wait_links_up(2'b11);
    links_up_cycle = cycle;
  endtask

  // A link alone must carry frames both ways at once, which it can only if both nodes have heard it
  task automatic link_heard_check(input int l, input string name);
    longint tx_start;
    longint rx_start;
    traffic(1, 'hF, 'hF, 64, 64);
    drop_link(1 - l, 0);
    cycles(HEARD_SETTLE);
    tx_start = far.words_accepted;
    rx_start = m_axis_count;
    cycles(HEARD_FLOW_CYCLES);
    $display("[%0t] %s: link %0d alone carried %0d words to the far node and %0d to m_axis in %0d cycles from %0d after the drop",
             $time, name, l, far.words_accepted - tx_start, m_axis_count - rx_start, HEARD_FLOW_CYCLES, HEARD_SETTLE);
    if (far.words_accepted - tx_start < HEARD_FLOW_WORDS || m_axis_count - rx_start < HEARD_FLOW_WORDS)
      fail($sformatf("%s: link %0d alone carried %0d words to the far node and %0d to m_axis in %0d cycles from %0d after the drop, fewer than %0d",
                     name, l, far.words_accepted - tx_start, m_axis_count - rx_start, HEARD_FLOW_CYCLES, HEARD_SETTLE,
                     HEARD_FLOW_WORDS));
    restore_link(1 - l);
    wait_links_up(2'b11);
    links_up_cycle = cycle;
  endtask

  int case_count = 0;

  // Every case ends alike: the exchange over with both links heard, traffic on both links with no CRC
  // error or NACK, each link alone at full rate, and every packet queued since the reset delivered
  // once and in order. A link that comes up while the node is answering and quiet is refused its
  // report and heard at the next one, which comes every 16 cycles until 128 cycles after the far node
  // has taken its first word, so traffic runs on both links for HEARD_WAIT cycles before either is dropped.
  localparam int HEARD_WAIT = 200;

  // After a restart of the node, frames already in its receive pool are still delivered while every
  // VC is granted its slot again, so a frame may find no room and be answered with NACK as a gap
  // (Node restart). Only CRC errors are then counted against the case.
  task automatic case_end(input string name);
    int          errors_before;
    int          value;
    logic [31:0] flags;
    longint      start;
    longint      alone_start;
    longint      drain_start;
    errors_before = board.errors;
    start = cycle;
    wait_links_up(2'b11);
    wait_exchange(name);
    links_up_cycle = cycle;
    exchange_cycle = cycle;
    clear_channel_counts();
    reg_write(REG_LINK_FLAGS, 32'h0000_FFFF);
    if (far.node_restarts_seen - restarts_base != restarts_owed)
      fail($sformatf("%s: the node restarted %0d times for %0d resets of the far node that called for it", name,
                     far.node_restarts_seen - restarts_base, restarts_owed));
    traffic(1, 'hF, 'hF, 64, 64);
    cycles(HEARD_WAIT);
    if (!node_restarted)
      check_clean_channel(name);
    else begin
      reg_read(REG_LINK_FLAGS, flags);
      for (int l = 0; l < 2; l++) begin
        read_counter(REG_NACKS_SENT + 4 * l, value);
        $display("[%0t] %s: %0d NACKs on link %0d after the node's restart, LINK_FLAGS %08h", $time, name, value, l, flags);
        read_counter(REG_CRC_ERRORS + 4 * l, value);
        if (value != 0 || flags[8 * l + LINK_CRC_ERROR] || far.crc_errors[l] != 0)
          fail($sformatf("%s: CRC errors on link %0d after the node's restart (CRC_ERRORS %0d, far node %0d)", name, l,
                         value, far.crc_errors[l]));
      end
    end
    node_restarted = 0;
    restarts_owed = 0;
    restarts_base = far.node_restarts_seen;
    alone_start = cycle;
    link_heard_check(case_count % 2, name);
    link_alone_check(1 - case_count % 2, name, 1);
    case_count++;
    drain_start = cycle;
    drain();
    $display("[%0t] %s: %0d cycles to the exchange's end, %0d with both links, %0d for the links alone, %0d to drain",
             $time, name, alone_start - start - HEARD_WAIT, HEARD_WAIT, drain_start - alone_start, cycle - drain_start);
    if (board.errors != errors_before)
      fail($sformatf("%s: %0d scoreboard errors", name, board.errors - errors_before));
  endtask

  task automatic mid_traffic();
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(200);
  endtask

  // Both nodes reset together, as at power-up, and each register in each of the first three cfg cycles
  task automatic case_both_together();
    logic [31:0] flags;
    mid_traffic();
    for (int offset = 0; offset < 3; offset++)
      for (int r = 0; r < 7; r++)
        core_reset_pulse(offset, r);
    reg_write(REG_RETRY_TIMEOUT, 32'd1024);
    reg_write(REG_LINK_CTRL, 32'h3);
    for (int n = 0; n < 4; n++)
      reg_write(REG_LANE_CTRL + 4 * n, 32'h2);
    check_model_registers();
    reg_read(REG_LINK_FLAGS, flags);
    if (!flags[LINK_TDEST_INVALID])
      fail("TDEST_INVALID cleared by a core reset");
    case_end("both_together");
  endtask

  // The node alone, while the far node keeps its state. The far node sends a report on both links
  // that echoes the node's new epoch when the first RESTART arrives, restarts 100 cycles later and
  // sends old words on link 1 just before. Link 0 goes down once the node has left restarting.
  task automatic case_node_alone();
    logic [7:0] restarts_before;
    int         waited;
    mid_traffic();
    $display("[%0t] core_rst_n on the node alone", $time);
    far.answer_delay = 100;
    far.report_first = 1;
    far.stale_link = 1;
    restarts_before = far.restart_count;
    node_reset_alone();
    node_fct_ns = 0.0;
    stale_ns = 0.0;
    waited = 0;
    while ((far.restart_count == restarts_before || far.holding) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("node reset alone: far node restarts %0d, holding %0d after 4000 cycles", far.restart_count, far.holding));
    drop_link(0, 0);
    cycles(300);
    restore_link(0);
    wait_links_up(2'b11);
    wait_exchange("node_alone");
    check_model_registers();
    far.answer_delay = 0;
    far.report_first = 0;
    far.stale_link = -1;
    $display("[%0t] node alone: first FCT of the node at %0.0f ns, old frame words of the far node on lane 3 at %0.0f ns",
             $time, node_fct_ns, stale_ns);
    if (stale_ns == 0.0 || node_fct_ns == 0.0 || stale_ns < node_fct_ns)
      fail("node reset alone: the far node's old words did not reach link 1 after the node had left restarting");
    if (far.restart_count != restarts_before + 8'd1)
      fail($sformatf("the far node restarted %0d times after one core reset of the node", far.restart_count - restarts_before));
    case_end("node_alone");
  endtask

  // The far node's own core reset: the node restarts once and holds until the far node's FCT, which
  // the far node sends 600 cycles after it takes the node's answer. The node is then still answering
  // when its 512 cycles of link-up reports have run out, so that its reports while answering and in
  // the quiet time after the FCT are seen on their own.
  task automatic case_far_alone();
    mid_traffic();
    $display("[%0t] core reset of the far node alone", $time);
    far.fct_delay = 600;
    far_reset();
    wait_links_up(2'b11);
    wait_exchange("far_alone");
    far.fct_delay = 0;
    case_end("far_alone");
  endtask

  // The far node's core reset with link 1 held down, an ACK 300 cycles after the far node leaves
  // restarting and its FCTs 600 cycles after. The node hears link 0 after its quiet time, so the ACK
  // ends its answering, and the FCT comes after the quiet time that the ACK started, with no other
  // restart word in that cycle, since link 0 alone is up. Taking the FCT must end holding: the node's
  // FCTs are due within 128 cycles of it (FCT_DUE_NS adds the receive path and the words queued
  // ahead), and a frame's worth of words must then flow each way on link 0 alone. The receive credit
  // after a restart is one slot per VC at first, so the far node's frames come slowly (192 words in
  // 400 cycles are seen).
  localparam real FCT_DUE_NS = 1520.0;
  localparam real ACK_QUIET_NS = 1440.0;

  task automatic case_far_ack();
    longint tx_start;
    longint rx_start;
    int     waited;
    int     errors_before;
    errors_before = board.errors;
    mid_traffic();
    $display("[%0t] core reset of the far node alone with link 1 down, its ACK 300 cycles and its FCTs 600 cycles after the exchange", $time);
    drop_link(1, 0);
    cycles(50);
    far.ack_first = 1;
    far.ack_delay = 300;
    far.fct_delay = 600;
    far_reset();
    waited = 0;
    while (far.restarting && waited < 3000) begin
      cycles(1);
      waited++;
    end
    port_watch_start();
    waited = 0;
    while (port_fct_ns[0] == 0.0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    tx_start = far.words_accepted;
    rx_start = m_axis_count;
    cycles(HEARD_FLOW_CYCLES);
    port_watch = 0;
    far.ack_first = 0;
    far.ack_delay = 0;
    far.fct_delay = 0;
    $display("[%0t] far_ack: the far node's ACK reached the node at %0.0f ns and its FCT at %0.0f ns, the node's first FCT left at %0.0f ns; link 0 alone carried %0d words to the far node and %0d to m_axis in %0d cycles",
             $time, port_ack_ns[0], port_fct_ns[0], node_watched_fct_ns, far.words_accepted - tx_start,
             m_axis_count - rx_start, HEARD_FLOW_CYCLES);
    if (port_ack_ns[0] == 0.0 || port_fct_ns[0] == 0.0 || !port_ack_heard[0] || port_fct_ns[0] - port_ack_ns[0] < ACK_QUIET_NS)
      fail($sformatf("far_ack: the ACK did not reach the node on a heard link %0.0f ns or more before the FCT (ACK %0.0f ns, heard %0d, FCT %0.0f ns)",
                     ACK_QUIET_NS, port_ack_ns[0], port_ack_heard[0], port_fct_ns[0]));
    else if (node_watched_fct_ns == 0.0 || node_watched_fct_ns - port_fct_ns[0] > FCT_DUE_NS)
      fail($sformatf("far_ack: no FCT from the node on link 0 within %0.0f ns of the far node's first FCT, so it stayed holding",
                     FCT_DUE_NS));
    if (far.words_accepted - tx_start < FRAME_WORDS || m_axis_count - rx_start < FRAME_WORDS)
      fail($sformatf("far_ack: link 0 alone carried %0d words to the far node and %0d to m_axis in %0d cycles after the FCT, fewer than %0d",
                     far.words_accepted - tx_start, m_axis_count - rx_start, HEARD_FLOW_CYCLES, FRAME_WORDS));

    // The last case ends shorter: its own window stands in for the heard and link-alone checks
    restore_link(1);
    wait_links_up(2'b11);
    wait_exchange("far_ack");
    if (far.node_restarts_seen - restarts_base != restarts_owed)
      fail($sformatf("far_ack: the node restarted %0d times for %0d resets of the far node that called for it",
                     far.node_restarts_seen - restarts_base, restarts_owed));
    node_restarted = 0;
    restarts_owed = 0;
    restarts_base = far.node_restarts_seen;
    drain();
    if (board.errors != errors_before)
      fail($sformatf("far_ack: %0d scoreboard errors", board.errors - errors_before));
  endtask

  // Both reset within a few cycles, in each order, so that both are restarting during the exchange.
  // In the first the far node sends an ACK as it leaves restarting and its FCTs 200 cycles later, so
  // that the node's answering ends on the ACK. RESTARTs still on their way on link 1 then reach it in
  // its quiet time and must not be answered, which a node that ends answering only on an FCT would do.
  task automatic case_both_near();
    mid_traffic();
    $display("[%0t] core reset of the node, of the far node 20 cycles later", $time);
    far.ack_first = 1;
    far.fct_delay = 200;
    node_reset_alone();
    cycles(20);
    far_reset();
    wait_links_up(2'b11);
    wait_exchange("both_near, node first");
    far.ack_first = 0;
    far.fct_delay = 0;
    mid_traffic();
    $display("[%0t] core reset of the far node, of the node 20 cycles later", $time);
    far_reset();
    cycles(20);
    node_reset_alone();
    case_end("both_near");
  endtask

  // The far node resets with link 1 towards it held down, so that it hears link 0 only, and the node
  // resets before link 1 comes up
  task automatic case_one_link_heard();
    logic [7:0] restarts_before;
    int         waited;
    mid_traffic();
    $display("[%0t] core reset of the far node alone, link 1 towards it held down", $time);
    far.rx_cut[2] = 1;
    far.rx_cut[3] = 1;
    far_reset();
    waited = 0;
    while ((far.restarting || far.holding || far.fct_waiting || !far.heard[0]) && waited < 3000) begin
      cycles(10);
      waited += 10;
    end
    if (waited >= 3000 || far.heard[1])
      fail($sformatf("far node reset with link 1 held: restarting %0d holding %0d heard %0d %0d after %0d cycles",
                     far.restarting, far.holding, far.heard[0], far.heard[1], waited));
    $display("[%0t] far node heard link 0 only, node epoch %0d; core_rst_n on the node alone", $time, far.far_epoch);
    cycles(300);
    restarts_before = far.restart_count;
    node_reset_alone();
    waited = 0;
    while ((far.restart_count == restarts_before || far.holding) && waited < 3000) begin
      cycles(10);
      waited += 10;
    end
    if (waited >= 3000)
      fail($sformatf("node reset after the far node heard link 0 only: far node restarts %0d, holding %0d",
                     far.restart_count, far.holding));
    cycles(200);
    far.rx_cut[2] = 0;
    far.rx_cut[3] = 0;
    wait_links_up(2'b11);
    wait_exchange("one_link_heard");
    if (far.restart_count != restarts_before + 8'd1)
      fail($sformatf("the far node restarted %0d times after one core reset of the node", far.restart_count - restarts_before));
    case_end("one_link_heard");
  endtask

  // Link 1 towards the far node 32 words long, so that it stays up there after the node's reset and
  // still brings the node's words from before it
  task automatic case_late_link();
    far.rx_delay = '{4, 4, 32, 32};
    wait_links_up(2'b11);
    mid_traffic();
    $display("[%0t] core_rst_n on the node alone, link 1 late at the far node", $time);
    node_reset_alone();
    case_end("late_link");
    far.rx_delay = '{4, 4, 4, 4};
    wait_links_up(2'b11);
  endtask

  // A core reset while VC 0 gives its shared credit back. VC 0 runs alone both ways until the far
  // node's receiver holds every slot that the rule lets it hold, VC 1 then carries the traffic, and
  // the node is reset as its first RETURN reaches the far node (the node as receiver), or the far node
  // as the node's next RETURN_ACK reaches it (the node as sender: a RETURN_ACK carries R, and the node
  // must clear R in its restart). No CREDIT_OVERFLOW may follow, the far node judges every frame
  // against its grant, and VC 1 alone must reach 64 words in 72 cycles after the reset.
  task automatic case_return_reset(input bit far_side);
    string       name;
    int          waited;
    int          returns_before;
    real         tx_rate;
    real         rx_rate;
    longint      settle;
    logic [31:0] flags;
    name = far_side ? "far_return" : "node_return";
    traffic(1, 'h1, 'h1, 256, 256);
    waited = 0;
    while (far.rx_credit.held(0) < far.rx_credit.cap() && waited < 3000) begin
      cycles(1);
      waited++;
    end
    traffic(1, 'h2, 'h2, 256, 256);
    waited = 0;
    returns_before = far_side ? far.return_acks_received[0] + far.return_acks_received[1]
                              : far.returns_received[0] + far.returns_received[1];
    while ((far_side ? far.return_acks_received[0] + far.return_acks_received[1]
                     : far.returns_received[0] + far.returns_received[1]) == returns_before && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("%s: no return word of VC 0 within 3000 cycles of the switch", name));
    if (far_side) begin
      $display("[%0t] core reset of the far node as the node's next RETURN_ACK arrives, %0d cycles after the switch",
               $time, waited);
      far_reset();
    end else begin
      $display("[%0t] core reset of the node as its first RETURN of VC 0 arrives, %0d cycles after the switch", $time, waited);
      node_reset_alone();
    end
    wait_links_up(2'b11);
    wait_exchange(name);
    links_up_cycle = cycle;
    exchange_cycle = cycle;

    // VC 1 goes on alone and must find the shared slots that VC 0 was giving back free again
    settle = exchange_cycle + FCT_REPEAT_SETTLE - cycle;
    cycles(int'(settle));
    measure_frames(0, ALONE_WINDOW, tx_rate, rx_rate);
    $display("FIGURE reset_%s_vc1_tx_words_per_72 %0.2f", name, tx_rate);
    $display("FIGURE reset_%s_vc1_rx_words_per_72 %0.2f", name, rx_rate);
    if (tx_rate < 64.0 || rx_rate < 64.0)
      fail($sformatf("%s: VC 1 alone below 64 words in 72 cycles after the reset (tx %0.2f rx %0.2f)", name, tx_rate, rx_rate));
    reg_read(REG_LINK_FLAGS, flags);
    if (flags[LINK_CREDIT_OVERFLOW] || flags[8 + LINK_CREDIT_OVERFLOW])
      fail($sformatf("%s: CREDIT_OVERFLOW after the reset, LINK_FLAGS %08h", name, flags));
    case_end(name);
  endtask

  // Three core resets of the far node while m_axis stalls with the pool filled by credit (design
  // review, DR-62). After each restart the far node sends on every VC within its new credit.
  // The node may hold at most four of them waiting for a slot, refuses the rest as gaps and raises no
  // CREDIT_OVERFLOW. Those refusals and the retry timeouts that follow them are outside what credit
  // covers (Birdwing-SFN specification, Merge), so the far node's judge lets go the frames that reach
  // the node from the first reset until the frames held from before it have left m_axis.
  task automatic case_far_stalled();
    logic [31:0] status;
    logic [31:0] flags;
    int          free_before;
    int          waiting;
    int          waited;
    longint      words_before;
    longint      released_words;
    longint      frames_before [8];
    traffic(0);
    drain();
    sink.stall_percent = 100;
    for (int v = 0; v < NUM_VC; v++)
      for (int i = 0; i < 6; i++)
        far.queue_packet(v, FRAME_WORDS);
    waited = 0;
    do begin
      cycles(100);
      waited += 100;
      reg_read(REG_NODE_STATUS, status);
    end while (status[20:16] > 5'd4 && waited < 8000);
    cycles(600);
    reg_read(REG_NODE_STATUS, status);
    // The far node's credit takes 12 to 14 of the 16 slots, since the node keeps shared slots back
    free_before = int'(status[20:16]);
    $display("[%0t] reset_far_stalled: %0d free receive slots after %0d cycles with m_axis stalled", $time, free_before,
             waited);
    if (free_before > 4)
      fail($sformatf("reset_far_stalled: %0d pool slots still free before the resets", free_before));
    waiting = 0;
    far.stall_start = far.rx_cycle;
    far.stall_end = -1;
    for (int r = 0; r < 3; r++) begin
      $display("[%0t] reset_far_stalled: core reset %0d of the far node with m_axis stalled", $time, r + 1);
      far_reset();
      wait_links_up(2'b11);
      wait_exchange("reset_far_stalled");
      for (int v = 0; v < NUM_VC; v++)
        for (int i = 0; i < 4; i++)
          far.queue_packet(v, 1);
      cycles(1500);
      waiting += int'(far.retry.rel);
      reg_read(REG_NODE_STATUS, status);
      $display("[%0t] reset_far_stalled: %0d frames accepted since the first reset, %0d free receive slots, far node sent %0d frames",
               $time, waiting, status[20:16], int'(far.retry.wr));
      if (status[20:16] != 5'd0)
        fail($sformatf("reset_far_stalled: NODE_STATUS shows %0d free receive slots with m_axis stalled", status[20:16]));
      if (waiting > free_before + 4)
        fail($sformatf("reset_far_stalled: %0d frames accepted with %0d slots free after %0d restarts, so more than four wait",
                       waiting, free_before, r + 1));
    end
    reg_read(REG_LINK_FLAGS, flags);
    if (flags[LINK_CREDIT_OVERFLOW] || flags[8 + LINK_CREDIT_OVERFLOW])
      fail($sformatf("reset_far_stalled: CREDIT_OVERFLOW with m_axis stalled, LINK_FLAGS %08h", flags));

    // m_axis released: the frames held from before the resets leave first, then those that waited
    words_before = sink.words;
    sink.stall_percent = 0;
    waited = 0;
    while (sink.words - words_before < (POOL_SLOTS - free_before) * FRAME_WORDS && waited < 4000) begin
      cycles(1);
      waited++;
    end
    far.stall_end = far.rx_cycle;
    released_words = sink.words - words_before;
    if (sink.words - words_before < (POOL_SLOTS - free_before) * FRAME_WORDS)
      fail($sformatf("reset_far_stalled: %0d words left m_axis in %0d cycles of tready rising", sink.words - words_before,
                     waited));
    drain();
    for (int v = 0; v < NUM_VC; v++)
      frames_before[v] = sink.dest_frames[v];
    traffic(1, 'hF, 'hF, 1, 64);
    cycles(3000);
    for (int v = 0; v < NUM_VC; v++)
      if (sink.dest_frames[v] == frames_before[v])
        fail($sformatf("reset_far_stalled: no frame on VC %0d after m_axis was released", v));
    reg_read(REG_LINK_FLAGS, flags);
    if (flags[LINK_CREDIT_OVERFLOW] || flags[8 + LINK_CREDIT_OVERFLOW])
      fail($sformatf("reset_far_stalled: CREDIT_OVERFLOW after the resets, LINK_FLAGS %08h", flags));
    $display("FIGURE reset_far_stalled_waiting_frames %0d", waiting - free_before);
    $display("FIGURE reset_far_stalled_refusals %0d", far.refusals_stalled);
    $display("[%0t] reset_far_stalled: %0d frames waited for a slot, %0d refusals and %0d retry timeouts let go, %0d words in %0d cycles of tready rising",
             $time, waiting - free_before, far.refusals_stalled, far.timeouts_stalled, released_words, waited);
    case_end("reset_far_stalled");
  endtask

  // Power-up with the link that brings the node's first RESTART lost at once, and back 300 cycles later
  task automatic case_link_lost_exchange();
    int restarts_before [2];
    int waited;
    int lost;
    restarts_before = far.restarts_received;
    power_up(2'b00, '{4, 4, 32, 32});
    waited = 0;
    lost = -1;
    while (lost < 0 && waited < 3000) begin
      cycles(1);
      waited++;
      for (int l = 0; l < 2; l++)
        if (lost < 0 && far.restarts_received[l] != restarts_before[l])
          lost = l;
    end
    if (lost < 0)
      fail("link lost during the exchange: no RESTART after 3000 cycles");
    else begin
      $display("[%0t] link %0d lost during the power-up exchange", $time, lost);
      drop_link(lost, 0);
      cycles(300);
      restore_link(lost);
    end
    case_end("link_lost_exchange");
  endtask

  // Two core resets of the node in quick succession: the second as soon as the far node has
  // restarted for the first, with its answers on their way
  task automatic case_node_twice();
    logic [7:0] restarts_before;
    int         waited;
    mid_traffic();
    $display("[%0t] two core resets of the node in quick succession", $time);
    restarts_before = far.restart_count;
    node_reset_alone();
    waited = 0;
    while (far.restart_count == restarts_before && waited < 3000) begin
      cycles(1);
      waited++;
    end
    cycles(4);
    node_reset_alone();
    case_end("node_twice");
  endtask

  // Two core resets of the far node in quick succession: the second as soon as it has taken the
  // node's answer to the first, so that the node restarts again within its quiet time
  task automatic case_far_twice();
    int waited;
    mid_traffic();
    $display("[%0t] two core resets of the far node in quick succession", $time);
    far_reset();
    waited = 0;
    while (far.restarting && waited < 3000) begin
      cycles(1);
      waited++;
    end
    far_reset();
    case_end("far_twice");
  endtask

  // Both domains of the node reset together, so that its epoch returns to its power-up value while
  // the far node still holds the old one
  task automatic case_node_power();
    mid_traffic();
    $display("[%0t] core_rst_n and cfg_rst_n on the node, far node epoch %0d, node epoch %0d", $time, far.epoch,
             far.far_epoch);
    node_reset_alone(1);
    case_end("node_power");
    $display("[%0t] node power-up: epoch %0d", $time, far.far_epoch);
  endtask

  // The failing cases of the restart model (Node restart model, cases A to F), with the node in the
  // role of the node that broke the rules. Each starts from a reset of both nodes together.
  task automatic wait_far_restarting(input bit value, input string when);
    int waited;
    waited = 0;
    while (far.restarting != value && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (far.restarting != value)
      fail($sformatf("%s: the far node's restarting is not %0d after 3000 cycles", when, value));
  endtask

  task automatic wait_link_status(input int l, input string when);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      reg_read(REG_LINK_STATUS + 4 * l, status);
      if (status[0] && far.link_up[l])
        break;
      waited += 8;
      if (waited > 3000) begin
        fail($sformatf("%s: link %0d not up", when, l));
        break;
      end
    end
  endtask

  // A: the node leaves restarting on link 0 with link 1 down, answers the still restarting far node
  // on link 1 when it comes up, and link 0 is lost and comes back. The far node then takes an answer
  // on link 1, and its last RESTARTs on link 0, from the 32-word harness, reach the node afterwards.
  // The node must answer them on link 0 alone, since a restart would answer on both links.
  task automatic case_a();
    real left_ns;
    int  waited;
    far.lose_answers_in = '{1, 1};
    power_up(2'b10, '{32, 32, 4, 4});
    wait_node_status(0, "case A, power-up on link 0");
    restore_link(1);
    wait_link_status(1, "case A");
    cycles(60);
    drop_link(0, 0);
    cycles(100);
    restore_link(0);
    wait_link_status(0, "case A");
    cycles(20);
    far.lose_answers_in[1] = 0;
    wait_far_restarting(0, "case A");
    left_ns = $realtime;
    waited = 0;
    while (far.restart_port_ns[0] < left_ns && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (far.restart_port_ns[0] < left_ns)
      fail("case A: no RESTART of the ended exchange reached the node on link 0");
    far.lose_answers_in[0] = 0;
    if (far.restart_count != 0)
      fail($sformatf("case A: the far node restarted %0d times", far.restart_count));
    case_end("case_a");
  endtask

  // B: as A, with a core reset of the far node in place of the loss of link 0, before link 1 comes up
  task automatic case_b();
    far.lose_answers_in = '{1, 1};
    power_up(2'b10, '{32, 32, 4, 4});
    wait_node_status(0, "case B, power-up on link 0");
    far_reset();
    far.lose_answers_in = '{0, 0};
    cycles(50);
    restore_link(1);
    case_end("case_b");
  endtask

  // C: both leave restarting at power-up, the far node's FCTs are held so that the node stays
  // answering, and the far node resets with link 0 towards the node 32 words long, so that link 0
  // stays up at the node while link 1 goes down at once
  task automatic case_c();
    int waited;
    far.fct_hold = 1;
    power_up(2'b00, '{32, 32, 4, 4});
    traffic(1, 'hF, 'h0, 64, 64);
    wait_node_status(0, "case C, power-up");
    waited = 0;
    while ((far.restarting || far.answering) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    cycles(100);
    far_reset();
    far.fct_hold = 0;
    case_end("case_c");
  endtask

  // D: link 0 down at power-up, the far node leaves restarting on link 1 while its answers are lost,
  // the node resets, and the far node resets just after it has restarted and answered, so that the
  // restarting node takes that answer from before the far node's reset on its 32-word link 1
  task automatic case_d();
    int waited;
    far.lose_answers_out = '{1, 1};
    power_up(2'b01, '{4, 4, 32, 32});
    wait_far_restarting(0, "case D, power-up on link 1");
    cycles(50);
    node_reset_alone();
    far.lose_answers_out = '{0, 0};
    waited = 0;
    while (far.node_restarting && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (far.node_restarting)
      fail("case D: the far node sent no answer to the node's RESTART");
    cycles(2);
    far_reset();
    wait_node_status(0, "case D, the old answer");
    if (far.link_up[1])
      fail("case D: the node left restarting only after the far node's reset, not on the answer from before it");
    restore_link(0);
    case_end("case_d");
  endtask

  // E: the node leaves restarting at power-up on link 0 with link 1 down and sends its FCTs, the far
  // node resets, link 0 goes down and up at the node, and link 1 comes up for the first time
  task automatic case_e();
    int waited;
    power_up(2'b10, '{32, 32, 4, 4});
    waited = 0;
    while ((far.restarting || far.answering) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    far_reset();
    wait_link_status(0, "case E");
    restore_link(1);
    case_end("case_e");
  endtask

  // F: the exchange ends on link 1 with link 0 down and the far node's FCTs held, link 0 comes up at
  // the node, and the far node resets with link 1 towards the node 32 words long
  task automatic case_f();
    far.fct_hold = 1;
    power_up(2'b01, '{4, 4, 32, 32});
    traffic(1, 'hF, 'h0, 64, 64);
    wait_node_status(0, "case F, power-up on link 1");
    wait_far_restarting(0, "case F, power-up on link 1");
    restore_link(0);
    wait_link_status(0, "case F");
    far_reset();
    far.fct_hold = 0;
    case_end("case_f");
  endtask

  task automatic test_reset_core();
    logic [31:0] flags;

    // Link 1 towards the node has the longest harness, so that what the far node sends on it just
    // before a restart arrives after the RESTART_ACK on link 0. Both sources keep fewer words waiting,
    // enough for full rate on one link, so that each case drains in a few hundred cycles.
    lane_delay = '{4, 4, 32, 32};
    source.max_outstanding = 320;
    far.queue_words = FRAME_WORDS;
    bring_up();
    source.invalid_packets = 1;
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(1500);
    reg_read(REG_LINK_FLAGS, flags);
    if (!flags[LINK_TDEST_INVALID])
      fail("TDEST_INVALID not set by a packet to VC 4 or above");

    case_both_together();
    case_node_alone();
    case_far_alone();
    case_both_near();
    case_one_link_heard();
    case_late_link();
    case_node_twice();
    case_far_twice();
    reg_read(REG_LINK_FLAGS, flags);
    if (!flags[LINK_TDEST_INVALID])
      fail("TDEST_INVALID cleared by the node's core reset");
    case_node_power();
    case_link_lost_exchange();
    case_a();
    case_b();
    case_c();
    case_d();
    case_e();
    case_f();

    // The far node's receiver grants by the specification's rule from here on, so that it asks for
    // credit back, which takes effect at its next core reset
    far.grant_pool = 1;
    power_up(2'b00, '{4, 4, 32, 32});
    wait_links_up(2'b11);
    wait_exchange("power-up for the credit return");
    case_return_reset(0);
    case_return_reset(1);
    case_far_ack();
    case_far_stalled();

    // A RESTART still on its way on link 1 after the far node left restarting must have reached the
    // node too late to be answered, and reports must have reached it while it was restarting
    if (far.late_restarts == 0)
      fail("no RESTART reached the node after it had taken an FCT, so the answer rule went unchecked");
    if (far.reports_sent_restarting == 0)
      fail("no report reached the node while it was restarting");
  endtask

  task automatic cfg_reset_pulse(input int offset, input int target, input bit probe);
    if (probe)
      axil.probe(1);
    cfg_rst_n = 0;
    mib.mgmt_reset();
    cfg_cycles(4);
    if (probe)
      axil.probe(0);
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1;
    if (offset > 0)
      cfg_cycles(offset);
    config_write_check(config_registers[target], config_values[target], 0,
                       $sformatf("cfg cycle %0d after cfg reset", offset + 1));
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0]  response;
    bring_up();
    reg_write(REG_RETRY_TIMEOUT, 32'h0000_0300);
    reg_write(REG_LANE_IRQ_MASK, 32'h0000_FFFF);
    reg_write(REG_LINK_IRQ_MASK, 32'h0001_FFFF);
    source.invalid_packets = 1;
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(1000);
    reg_read(REG_LINK_FLAGS, data);
    if (!data[LINK_TDEST_INVALID] || !irq)
      fail($sformatf("TDEST_INVALID %0d and irq %0d before the cfg reset", data[LINK_TDEST_INVALID], irq));

    // Mid-traffic, with an access in the first cycle after
    axil.probe(1);
    cfg_rst_n = 0;
    mib.mgmt_reset();
    cfg_cycles(5);
    axil.probe(0);
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1;
    axil.read(REG_RETRY_TIMEOUT, data, response);
    if (response != 2'b00 || data != 32'h300)
      fail($sformatf("first read after cfg reset gave %08h answer %0d", data, response));
    if (irq)
      fail("irq high after cfg reset");
    check_model_registers();
    check_flags(16'h0, 17'h0, "after cfg reset");
    for (int a = REG_CODE_ERRORS; a < REG_FRAMES_SENT; a += 4) begin
      reg_read(a[11:0], data);
      if (data != 0)
        fail($sformatf("counter %03h reads %0d after cfg reset", a, data));
    end

    // Each register in each of the first three cfg cycles
    config_values[2] = 32'h3;
    for (int offset = 0; offset < 3; offset++)
      for (int r = 1; r < 7; r++)
        cfg_reset_pulse(offset, r, r == 1);
    cycles(1500);
    drain();
    check_clean_channel("cfg reset");
    check_flags(16'h0, 17'h0, "cfg reset");
  endtask

  task automatic test_reset_lane();
    logic [31:0] data;
    logic [1:0]  response;
    int          value;
    bring_up();
    reg_write(REG_RETRY_TIMEOUT, 32'd600);
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(600);
    for (int n = 0; n < 4; n++) begin
      // Bit lock lost
      rx_lock[n] = 0;
      cycles(40);
      @(posedge cfg_clk);
      #1;
      rx_lock[n] = 1;
      axil.read(REG_LANE_STATUS + 4 * n, data, response);
      if (response != 2'b00 || data[1:0] == STATE_ACTIVE)
        fail($sformatf("lane %0d status %08h answer %0d in the first cycle after bit lock", n, data, response));
      wait_links_up(2'b11);
      cycles(300);

      // LANE_RESET, with writes while it is held
      reg_write(REG_LANE_CTRL + 4 * n, 32'h3);
      cfg_cycles(4);
      reg_read(REG_LANE_STATUS + 4 * n, data);
      if (data[1:0] != STATE_RESET || data[3] || data[7:4] != 0 || data[9:8] != 0)
        fail($sformatf("lane %0d status %08h while LANE_RESET is set", n, data));
      config_write_check(REG_RETRY_TIMEOUT, 32'd700, 0, "during LANE_RESET");
      reg_write(REG_LANE_CTRL + 4 * n, 32'h2);
      config_write_check(REG_RETRY_TIMEOUT, 32'd600, 0, "first cycle after LANE_RESET");
      wait_links_up(2'b11);
      cycles(300);
      read_counter(REG_LANE_DOWNS + 4 * n, value);
      if (value != 2)
        fail($sformatf("LANE_DOWNS %0d is %0d after two lane resets", n, value));
    end

    // Link reset command in mid-traffic, which takes both lanes of the link to RESET at once
    for (int l = 0; l < 2; l++) begin
      link_reset_watch[l] = 1;
      reg_write(REG_CMD, 32'h1 << l);
      wait_links_up(2'b11);
      if (link_reset_watch[l])
        fail($sformatf("link %0d sent no INIT1 after its link reset command", l));
      link_reset_watch[l] = 0;
      cycles(300);
    end
    drain();
    check_flags(16'h4444, 17'h0_3737, "lane resets");
    expect_reg(REG_LANE_FLAGS, 32'h4444, 32'h4444);
  endtask

  task automatic nack_probe_wait(input int limit);
    int waited;
    waited = 0;
    while (far.probe_seq < 0 || !far.probe_failed[0] || !far.probe_failed[1] || far.replay_watch[0] || far.replay_watch[1]) begin
      cycles(10);
      waited += 10;
      if (waited > limit) begin
        fail($sformatf("NACK probe: frame %0d failed on links %0d %0d, replay still awaited on %0d %0d",
                       far.probe_seq, far.probe_failed[0], far.probe_failed[1], far.replay_watch[0], far.replay_watch[1]));
        break;
      end
    end
  endtask

  // Link 0 towards the far node is eight words longer than link 1 in this run. With equal links the far
  // node judges link 0 first in a cycle, so it accepts link 0's copy of a frame that fails on link 1
  // and its NACK names the next frame, which the node ignores when it has not sent it yet.
  task automatic test_errors();
    int value;
    int nacks_before [2];
    int shadowed_before [2];
    int nacks;
    int shadowed;
    far.rx_delay = '{12, 12, 4, 4};
    bring_up();
    reg_write(REG_RETRY_TIMEOUT, 32'd901);
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(600);

    // CRC error towards the node on link 0 while link 1 runs
    lane_corrupt[0] = 1;
    cycles(600);
    read_counter(REG_CRC_ERRORS, value);
    if (value != 1)
      fail($sformatf("CRC_ERRORS 0 is %0d after one corrupted word", value));
    read_counter(REG_CRC_ERRORS + 4, value);
    if (value != 0)
      fail($sformatf("CRC_ERRORS 1 is %0d with a clean link 1", value));
    if (far.nacks_received[0] == 0)
      fail("no NACK on link 0 after a CRC error");

    // CRC error towards the far node on link 1
    far.corrupt_rx_data[1] = 1;
    cycles(600);
    read_counter(REG_REPLAYS + 4, value);
    if (value == 0)
      fail("no replay on link 1 after its NACK");

    // NACK and replay with the retry buffer full
    far.hold_ack = 1;
    far.corrupt_rx_data[0] = 1;
    far.corrupt_rx_data[1] = 1;
    wait_window_full(4000);
    cycles(1200);
    far.hold_ack = 0;
    cycles(600);
    expect_reg(REG_LINK_FLAGS, 32'h0000_2020, 32'h0000_2020);

    // NACK of a frame past the release pointer, with ACKs held and no timeout in the way
    reg_write(REG_RETRY_TIMEOUT, 32'd8000);
    far.hold_ack = 1;
    cycles(50);
    for (int l = 0; l < 2; l++) begin
      reg_write(REG_REPLAYS + 4 * l, 32'h0);
      nacks_before[l] = far.nacks_sent[l];
      shadowed_before[l] = far.nacks_shadowed[l];
    end
    far.nack_probe = 1;
    nack_probe_wait(3000);
    far.nack_probe = 0;
    far.hold_ack = 0;
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_REPLAYS + 4 * l, value);
      nacks = far.nacks_sent[l] - nacks_before[l];
      shadowed = far.nacks_shadowed[l] - shadowed_before[l];
      if (value > nacks || value < nacks - shadowed)
        fail($sformatf("REPLAYS %0d is %0d after %0d NACKs with no timeout, %0d of them sent before the replay of the failed frame arrived",
                       l, value, nacks, shadowed));
    end
    reg_write(REG_RETRY_TIMEOUT, 32'd901);
    cycles(400);

    // Corrupted ACK and FCT words
    far.corrupt_ack[0] = 1;
    far.corrupt_ack[1] = 1;
    cycles(400);
    far.corrupt_fct[0] = 6;
    far.corrupt_fct[1] = 6;
    cycles(1400);

    // Frames of no data word and of 65 words towards the node, each with a good CRC
    while (far.corrupt_ack[0] + far.corrupt_ack[1] + far.corrupt_fct[0] + far.corrupt_fct[1] != 0)
      cycles(50);
    cycles(100);
    reg_write(REG_CRC_ERRORS, 32'h0);
    reg_write(REG_CRC_ERRORS + 4, 32'h0);
    far.empty_frames[0] = 1;
    cycles(400);
    far.long_frames[1] = 1;
    cycles(400);
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_CRC_ERRORS + 4 * l, value);
      if (value != 1)
        fail($sformatf("CRC_ERRORS %0d is %0d after one frame of %0d words", l, value, l == 0 ? 0 : 65));
    end
    drain();
    for (int n = 0; n < 4; n += 2) begin
      read_counter(REG_CODE_ERRORS + 4 * n, value);
      if (value == 0)
        fail($sformatf("CODE_ERRORS %0d is 0 after corrupted ACK and FCT words", n));
    end
    check_flags(16'h0101, 17'h0_2727, "errors");
    expect_reg(REG_LINK_FLAGS, 32'h0000_0505, 32'h0000_0505);
    check_frame_counters();

    // Code error flags clear on a write of 1
    expect_reg(REG_LANE_FLAGS, 32'h0000_0101, 32'h0000_0101);
    reg_write(REG_LANE_FLAGS, 32'h0000_0101);
    expect_reg(REG_LANE_FLAGS, 32'h0000_0000, 32'h0000_0101);
    clear_counters("errors");
    nack_after_reset();
  endtask

  // Frame 0 fails on both links, by a corrupted data word on each lower lane, and each link must answer
  // NACK 0 within NACK_LATENCY cycles of that word reaching the node: the frame's last words, the receive
  // path (12), the waiting NACK register, the harness (4) and the far node's deskew.
  localparam int NACK_LATENCY = 64;
  localparam int NACK_HOLDOFF = 512;

  function automatic int lower_lane_corrupted(input int l);
    return l == 0 ? g_lane[0].channel.corrupted : g_lane[2].channel.corrupted;
  endfunction

  task automatic first_frame_fails(input string when, output longint arrival [2]);
    longint     start;
    longint     corrupted_cycle [2];
    logic [7:0] seq [2];
    start = far.rx_cycle;
    for (int l = 0; l < 2; l++) begin
      corrupted_cycle[l] = -1;
      arrival[l] = -1;
    end
    lane_corrupt[0]++;
    lane_corrupt[2]++;
    far.queue_packet(1, 4);
    while ((arrival[0] < 0 || arrival[1] < 0) && far.rx_cycle - start < 2000) begin
      cycles(1);
      for (int l = 0; l < 2; l++) begin
        if (corrupted_cycle[l] < 0 && lower_lane_corrupted(l) == lane_corrupt[2 * l])
          corrupted_cycle[l] = far.rx_cycle;
        if (arrival[l] < 0 && corrupted_cycle[l] >= 0 && far.nack_arrival_cycle[l] >= corrupted_cycle[l]) begin
          arrival[l] = far.nack_arrival_cycle[l];
          seq[l] = far.nack_arrival_seq[l];
        end
      end
    end
    for (int l = 0; l < 2; l++)
      if (arrival[l] < 0)
        fail($sformatf("%s: no NACK on link %0d after frame 0 failed there", when, l));
      else
        nack_judge(when, l, seq[l], arrival[l] - corrupted_cycle[l]);
  endtask

  function automatic void nack_judge(input string when, input int l, input logic [7:0] seq, input longint latency);
    $display("[%0t] %s: NACK %0d on link %0d reached the far node %0d cycles after the corrupted word reached the node",
             $time, when, seq, l, latency);
    if (seq != 8'd0)
      fail($sformatf("%s: link %0d answered a failed frame 0 with NACK %0d", when, l, seq));
    if (latency > NACK_LATENCY)
      fail($sformatf("%s: NACK on link %0d came %0d cycles after the corrupted word, limit %0d", when, l, latency,
                     NACK_LATENCY));
  endfunction

  // After a reset of both nodes the node takes words only on the link whose answer ended its
  // restarting (first), until it has taken a word there and then a report of the far node on the
  // other (Node restart). Frame 0 fails on both links, and the first link must answer NACK 0. Its
  // replay is spoilt too, so that E stays at 0, and a frame of VC 2 is spoilt on the other link once
  // a report has reached the node there HEARD_AFTER_NS after the far node's first word on the first
  // link. The receive path of up to 15 cycles (HEARD_PATH_NS) then makes the link heard, and that
  // frame must also be answered with NACK 0. When frame 0 reaches the other link after it is heard,
  // both links answer it and no frame of VC 2 is needed.
  localparam real HEARD_AFTER_NS = 160.0;
  localparam real HEARD_PATH_NS = 150.0;

  task automatic frames_fail_after_reset(output longint arrival [2]);
    longint     start;
    longint     corrupted_cycle [2];
    logic [7:0] seq [2];
    int         first;
    int         other;
    real        heard_ns;
    string      when;
    start = far.rx_cycle;
    for (int l = 0; l < 2; l++) begin
      corrupted_cycle[l] = -1;
      arrival[l] = -1;
    end
    first = -1;
    other = -1;
    heard_ns = 0.0;
    lane_corrupt[0]++;
    lane_corrupt[2]++;
    far.queue_packet(1, 4);
    while ((arrival[0] < 0 || arrival[1] < 0) && far.rx_cycle - start < 2000) begin
      cycles(1);
      for (int l = 0; l < 2; l++) begin
        if (corrupted_cycle[l] < 0 && lower_lane_corrupted(l) == lane_corrupt[2 * l])
          corrupted_cycle[l] = far.rx_cycle;
        if (arrival[l] < 0 && corrupted_cycle[l] >= 0 && far.nack_arrival_cycle[l] >= corrupted_cycle[l]) begin
          arrival[l] = far.nack_arrival_cycle[l];
          seq[l] = far.nack_arrival_seq[l];
          nack_judge(l == other ? "after the reset, once heard" : "after the reset", l, seq[l],
                     arrival[l] - corrupted_cycle[l]);
          if (first < 0) begin
            first = l;
            lane_corrupt[2 * l]++;
          end
        end
      end

      // The other link is heard at the first report that reaches the node after it took a word
      if (first >= 0 && other < 0 && arrival[1 - first] < 0 && port_word_ns[first] > 0.0)
        foreach (port_report_ns[1 - first][i])
          if (heard_ns == 0.0 && port_report_ns[1 - first][i] >= port_word_ns[first] + HEARD_AFTER_NS)
            heard_ns = port_report_ns[1 - first][i] + HEARD_PATH_NS;
      if (heard_ns > 0.0 && other < 0 && $realtime >= heard_ns) begin
        other = 1 - first;
        corrupted_cycle[other] = -1;
        lane_corrupt[2 * other]++;
        far.queue_packet(2, 4);
        $display("[%0t] link %0d is heard after the reset, frame of VC 2 spoilt there", $time, other);
      end
    end
    for (int l = 0; l < 2; l++)
      if (arrival[l] < 0)
        fail($sformatf("after the reset: no NACK on link %0d after a frame failed there%s", l,
                       l == other ? " once it was heard" : ""));
  endtask

  // The NACK hold-off is core state, so a core reset clears it. The node answers a failed frame 0 with
  // NACK 0 on both links and is reset at once, and frame 0 fails again as soon as the exchange lets the
  // far node send. Each link must answer NACK 0 again as soon as it is heard, although the NACK 0 before
  // the reset is less than 512 cycles old.
  task automatic nack_after_reset();
    longint     first [2];
    longint     second [2];
    int         waited;
    traffic(0);
    node_reset_alone();
    wait_links_up(2'b11);
    wait_exchange("NACK hold-off, first reset");
    first_frame_fails("before the reset", first);

    // Both nodes are reset, because a restart of the far node alone would hold its frames for the
    // quiet time and its FCT refresh, which leaves the second NACK outside the hold-off
    far_reset();
    node_reset_alone();
    waited = 0;
    while (far.restarting && waited < 2000) begin
      cycles(1);
      waited++;
    end
    port_watch_start();
    frames_fail_after_reset(second);
    port_watch = 0;
    for (int l = 0; l < 2; l++)
      if (first[l] >= 0 && second[l] >= 0) begin
        $display("[%0t] link %0d: NACK 0 after the reset came %0d cycles after NACK 0 before it", $time, l,
                 second[l] - first[l]);
        if (second[l] - first[l] >= NACK_HOLDOFF - 16)
          fail($sformatf("link %0d: the second NACK 0 came %0d cycles after the first, outside the hold-off it should test",
                         l, second[l] - first[l]));
      end
    wait_links_up(2'b11);
    wait_exchange("NACK hold-off, second reset");
    drain();
  endtask

  // With the links idle, every counter clears on a write and stays at 0
  task automatic clear_counters(input string when);
    int value;
    int cleared;
    cleared = 0;
    for (int a = REG_CODE_ERRORS; a < REG_DUPLICATES + 8; a += 4) begin
      read_counter(a[11:0], value);
      if (value != 0)
        cleared++;
      reg_write(a[11:0], 32'h0, 4'b0001 << ((a / 4) % 4));
      expect_reg(a[11:0], 32'h0);
    end
    $display("%s: %0d counters were not 0 before their clear", when, cleared);
  endtask

  task automatic skewed_lanes();
    if (far.period_ns > 10.0)
      lane_delay = '{8, 4, 6, 10};
    else
      lane_delay = '{4, 8, 10, 6};
    far.rx_delay = '{12, 8, 4, 8};
    lane_byte_shift = 4'b0110;
    for (int n = 0; n < 4; n++)
      lane_period_ns[n] = far.period_ns;
  endtask

  task automatic test_offset();
    real tx_rate;
    real rx_rate;
    int  window;
    if (!$value$plusargs("window=%d", window))
      window = 10000;
    skewed_lanes();
    bring_up();
    traffic(1, 'hF, 'hF, 64, 64);
    cycles(600);
    measure(window, tx_rate, rx_rate);
    $display("far node at %0.3f ns: tx %0.2f rx %0.2f words per 72 cycles", far.period_ns, tx_rate, rx_rate);
    for (int n = 0; n < 4; n++)
      expect_reg(REG_LANE_STATUS + 4 * n, {22'h0, lane_byte_shift[n], 9'h10F}, 32'h0000_030F);
    if (tx_rate < 64.0 || rx_rate < 64.0)
      fail("throughput below 64 words in 72 cycles");
    drain();
    check_clean_channel("clock offset");
    check_flags(16'h0, 17'h0, "clock offset");
    check_frame_counters();

    // Every lane moves to the other byte offset while it runs, with no lane reset
    far.report_watch = '{0, 0};
    lane_byte_shift = ~lane_byte_shift;
    cycles(300);
    wait_links_up(2'b11);
    for (int n = 0; n < 4; n++)
      expect_reg(REG_LANE_STATUS + 4 * n, {22'h0, lane_byte_shift[n], 9'h10F}, 32'h0000_030F);
  endtask

  task automatic test_fast_lane();
    skewed_lanes();
    bring_up();
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(400);

    // One lane clock 1% fast
    $display("[%0t] lane 3 clock 1%% fast", $time);
    far.report_watch[1] = 0;
    lane_period_ns[3] = far.period_ns * 0.99;
    cycles(600);
    lane_period_ns[3] = far.period_ns;
    cycles(1200);
    wait_links_up(2'b11);
    drain();
    expect_reg(REG_LANE_FLAGS, 32'h0000_2000, 32'h0000_2000);
    check_flags(16'hFFFF, 17'h0_FFFF, "fast lane");
  endtask

  // Lane 1 must reach the state named, stay in it without progress for the 4096 cycles of the
  // initialization timeout, raise INIT_TIMEOUT once it returns to RESET, and never read ACTIVE
  task automatic init_timeout_check(input logic [1:0] state, input string when);
    logic [31:0] data;
    logic [31:0] flags;
    longint      entered;
    int          waited;
    waited = 0;
    do begin
      reg_read(REG_LANE_STATUS + 4, data);
      waited++;
    end while (data[1:0] != state && waited < 200);
    entered = cycle;
    if (data[1:0] != state)
      fail($sformatf("%s: LANE_STATUS 1 reads %08h, never state %0d", when, data, state));
    expect_reg(REG_LANE_FLAGS, 32'h0, 32'h0000_0080);
    flags = 0;
    while (!flags[7] && cycle - entered < 6000) begin
      cycles(50);
      reg_read(REG_LANE_STATUS + 4, data);
      if (data[1:0] == STATE_ACTIVE)
        fail($sformatf("%s: LANE_STATUS 1 reads %08h", when, data));
      reg_read(REG_LANE_FLAGS, flags);
    end
    $display("[%0t] %s: INIT_TIMEOUT of lane 1 read %0d cycles after it read state %0d", $time, when, cycle - entered,
             state);
    if (cycle - entered < 3900 || cycle - entered > 4300)
      fail($sformatf("%s: INIT_TIMEOUT of lane 1 read %0d cycles after state %0d, not at the timeout of 4096", when,
                     cycle - entered, state));
    reg_write(REG_LANE_FLAGS, 32'h0000_0080);
  endtask

  task automatic test_management();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          value;
    reset_all();
    check_model_registers();
    for (int v = NUM_VC; v < 8; v++)
      expect_reg(REG_VC_STATUS + 4 * v, 32'h0);
    for (int a = REG_CODE_ERRORS; a < REG_DUPLICATES + 8; a += 4)
      expect_reg(a[11:0], 32'h0);
    expect_reg(12'h014, 32'h0);
    expect_reg(12'h300, 32'h0);
    expect_reg(12'hFFC, 32'h0);
    lanes_start();
    wait_links_up(2'b11);
    for (int n = 0; n < 4; n++)
      expect_reg(REG_LANE_STATUS + 4 * n, 32'h0000_010F, 32'h0000_010F);
    for (int l = 0; l < 2; l++)
      expect_reg(REG_LINK_STATUS + 4 * l, 32'h3, 32'h3);
    expect_reg(REG_NODE_STATUS, 32'h0100_0000, 32'h0100_0000);

    // RW with byte enables, RO and unmapped writes ignored
    reg_write(REG_RETRY_TIMEOUT, 32'hFFFF_1234);
    reg_write(REG_RETRY_TIMEOUT, 32'h0000_56AB, 4'b0001);
    reg_write(REG_LANE_IRQ_MASK, 32'h0000_A5A5);
    reg_write(REG_LINK_IRQ_MASK, 32'h0001_0000);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CAPS, 32'h0);
    reg_write(12'h014, 32'hFFFF_FFFF);
    check_model_registers();
    expect_reg(REG_RETRY_TIMEOUT, 32'h0000_12AB);
    reg_write(REG_LANE_IRQ_MASK, 32'h0);
    reg_write(REG_RETRY_TIMEOUT, 32'd1024);

    // Write and read in one cycle
    fork
      axil.write(REG_RETRY_TIMEOUT, 32'd1500, 4'hF, write_response);
      axil.read(REG_RETRY_TIMEOUT, read_data, read_response);
    join
    if (write_response != 2'b00 || read_data != 32'd1500)
      fail($sformatf("write and read in one cycle: answer %0d, read %0d", write_response, read_data));
    mib.write(REG_RETRY_TIMEOUT, 32'd1500, 4'hF);

    // Interrupt from a masked flag
    source.invalid_packets = 1;
    traffic(1, 'hF, 'hF, 1, 64);
    cycles(400);
    expect_reg(REG_LINK_FLAGS, 32'h0001_0000);
    expect_reg(REG_IRQ_STATUS, 32'h2);
    if (!irq)
      fail("irq low with TDEST_INVALID set and enabled");
    reg_write(REG_LINK_IRQ_MASK, 32'h0);
    cfg_cycles(2);
    expect_reg(REG_IRQ_STATUS, 32'h0);
    if (irq)
      fail("irq high with its mask cleared");
    reg_write(REG_LINK_IRQ_MASK, 32'h0001_0000);
    reg_write(REG_LINK_FLAGS, 32'h0000_FFFF);
    expect_reg(REG_LINK_FLAGS, 32'h0001_0000);
    reg_write(REG_LINK_FLAGS, 32'h0001_0000, 4'b1011);
    expect_reg(REG_LINK_FLAGS, 32'h0001_0000);
    reg_write(REG_LINK_FLAGS, 32'h0001_0000, 4'b0100);
    cfg_cycles(2);
    expect_reg(REG_LINK_FLAGS, 32'h0);
    if (irq)
      fail("irq high after its flag was cleared");

    // Link reset command: one LANE_DOWN per lane, counters hold and clear
    drain();
    reg_write(REG_LANE_IRQ_MASK, 32'h0000_0400);
    reg_write(REG_CMD, 32'h2);
    expect_reg(REG_CMD, 32'h0);
    wait_links_up(2'b11);
    expect_reg(REG_LANE_FLAGS, 32'h0000_4400);
    expect_reg(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_LINK_FLAGS, 32'h0000_1000);
    for (int n = 0; n < 4; n++)
      expect_reg(REG_LANE_DOWNS + 4 * n, n >= 2 ? 32'd1 : 32'd0);
    reg_write(REG_LANE_DOWNS + 8, 32'h0, 4'b0000);
    expect_reg(REG_LANE_DOWNS + 8, 32'd1);
    reg_write(REG_LANE_DOWNS + 8, 32'h0, 4'b0010);
    expect_reg(REG_LANE_DOWNS + 8, 32'd0);
    reg_write(REG_LANE_FLAGS, 32'h0000_4400);
    reg_write(REG_LINK_FLAGS, 32'h0000_1000);
    expect_reg(REG_IRQ_STATUS, 32'h0);

    // Link disable holds both lanes in RESET
    reg_write(REG_LINK_CTRL, 32'h1);
    cycles(200);
    expect_reg(REG_LANE_STATUS + 8, 32'h0, 32'h3);
    expect_reg(REG_LINK_STATUS + 4, 32'h0, 32'h1);
    reg_write(REG_LINK_CTRL, 32'h3);
    wait_links_up(2'b11);

    // Lane status while the lane clock stands still
    lane_stopped[1] = 1;
    for (int i = 0; i < 60; i++) begin
      logic [1:0] response;
      axil.read(REG_LANE_STATUS + 4, data, response);
      if (response != 2'b00)
        fail("LANE_STATUS 1 read failed with its clock stopped");
    end
    if (data[1:0] == STATE_ACTIVE || data[3] || !data[2])
      fail($sformatf("LANE_STATUS 1 reads %08h with its clock stopped", data));
    expect_reg(REG_LANE_STATUS, 32'h0000_010F, 32'h0000_010F);
    expect_reg(REG_LANE_FLAGS, 32'h0000_0060, 32'h0000_00FF);
    lane_stopped[1] = 0;
    wait_links_up(2'b11);

    // Initialization timeout in STARTED, with the lane clock stopped and bit lock held
    reg_write(REG_LANE_FLAGS, 32'h0000_00F0);
    lane_stopped[1] = 1;
    init_timeout_check(STATE_STARTED, "no lane word");
    lane_stopped[1] = 0;

    // Initialization timeout in CONNECTING, with the far lane held in RESET so that it sends only INIT1
    far.rx_cut[1] = 1;
    init_timeout_check(STATE_CONNECTING, "INIT1 alone");
    far.rx_cut[1] = 0;
    wait_links_up(2'b11);
    reg_write(REG_LANE_FLAGS, 32'h0000_00F0);

    // Code errors on a lane that gets an unknown K character in every idle word
    lane_code_errors[1] = 1;
    lane_code_errors[3] = 1;
    cycles(2000);
    lane_code_errors[1] = 0;
    lane_code_errors[3] = 0;
    for (int n = 1; n < 4; n += 2) begin
      read_counter(REG_CODE_ERRORS + 4 * n, value);
      if (value < 1000)
        fail($sformatf("CODE_ERRORS %0d is %0d after 2000 cycles of code errors", n, value));
    end
    read_counter(REG_CODE_ERRORS, value);
    if (value != 0)
      fail($sformatf("CODE_ERRORS 0 is %0d on a clean lane", value));
    check_frame_counters();
    clear_counters("management");
  endtask

  task automatic test_release();
    int value;
    lane_delay = '{30, 30, 30, 30};
    far.rx_delay = '{30, 30, 2, 2};
    bring_up();
    traffic(1, 'h1, 'h0, 256, 256);
    cycles(800);
    for (int i = 0; i < 6; i++) begin
      cycles(200 + 37 * i);
      far.corrupt_rx_data[1] = 1;
      cycles(500);
    end
    drain();
    far.print_statistics();
    if (far.short_duplicates[1] == 0)
      fail("no frame of link 1 was ended early by a release");
    check_frame_counters();
  endtask

  // In test_mode neither bit lock nor LANE_RESET resets a lane
  task automatic test_test_mode();
    logic [31:0] data;
    test_mode_level = 1;
    bring_up();
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(300);
    rx_lock[0] = 0;
    reg_write(REG_LANE_CTRL + 4, 32'h3);
    cycles(300);
    reg_read(REG_LANE_STATUS, data);
    if (data[1:0] != STATE_ACTIVE)
      fail($sformatf("lane 0 status %08h in test_mode with bit lock low", data));
    reg_read(REG_LANE_STATUS + 4, data);
    if (data[1:0] != STATE_ACTIVE)
      fail($sformatf("lane 1 status %08h in test_mode with LANE_RESET set", data));
    expect_reg(REG_LINK_STATUS, 32'h1, 32'h1);
    for (int n = 0; n < 2; n++)
      expect_reg(REG_LANE_DOWNS + 4 * n, 32'h0);
    rx_lock[0] = 1;
    reg_write(REG_LANE_CTRL + 4, 32'h2);
    wait_links_up(2'b11);
    drain();
  endtask

  // Busy and trickling VCs together, both ways. One VC sends full frames back to back, and the others
  // of the mix send a frame of 1 to 16 words every P cycles, P from 200 to 1,000, drawn again until
  // the trickling frames fit on the link: ceil(2048 / P) frames each in 2,048 cycles, 1.61 times that
  // above P = 512, together at most 12, 10 or 7 at NUM_VC = 2, 4 or 8. The mix has one, two and one
  // trickling VCs there, since three never fit at NUM_VC = 8 and the draw would not end. The trickling
  // VCs run for five windows before the busy VC starts, its climb gets 2,000 cycles, and the measure
  // takes 4,096, two refresh periods of each node.
  localparam int MIXED_LEAD = 5 * 512;
  localparam int MIXED_CLIMB = 2000;
  localparam int MIXED_WINDOW = 4096;

  // The far node's processor side of the trickling VCs
  int     far_trickle_mask = 0;
  int     far_trickle_period [8];
  longint far_trickle_due [8];

  always @(posedge core_clk)
    for (int v = 0; v < NUM_VC; v++)
      if (far_trickle_mask[v] && cycle >= far_trickle_due[v]) begin
        far.queue_packet(v, 1 + int'($urandom % 16));
        far_trickle_due[v] += far_trickle_period[v];
      end

  task automatic test_mixed();
    int     trickling;
    int     limit;
    int     period [8];
    real    load;
    longint due [8];
    int     mask;
    int     window;
    int     value;
    int     crc_errors [2];
    int     code_errors [2];
    int     nacks_sent [2];
    longint window_end;
    logic [31:0] status;
    if (!$value$plusargs("window=%d", window))
      window = MIXED_WINDOW;
    trickling = NUM_VC <= 2 ? 1 : NUM_VC <= 4 ? 2 : 1;
    limit = NUM_VC <= 2 ? 12 : NUM_VC <= 4 ? 10 : 7;
    do begin
      load = 0.0;
      for (int v = 1; v <= trickling; v++) begin
        period[v] = 200 + int'($urandom % 801);
        load += real'((2048 + period[v] - 1) / period[v]) * (period[v] > 512 ? 1.61 : 1.0);
      end
    end while (load > real'(limit));
    mask = 0;
    for (int v = 1; v <= trickling; v++) begin
      mask |= 1 << v;
      source.trickle_period[v] = period[v];
      $display("mixed: VC %0d trickling every %0d cycles", v, period[v]);
    end
    $display("mixed: VC 0 busy, %0d trickling VCs, link load %0.2f of %0d", trickling, load, limit);

    // The workload run's harness, also when this case follows another in one run
    lane_delay = '{4, 8, 6, 4};
    far.rx_delay = '{4, 4, 4, 4};
    far.grant_pool = 1;
    bring_up();
    for (int l = 0; l < 2; l++) begin
      crc_errors[l] = far.crc_errors[l];
      code_errors[l] = far.code_errors[l];
      nacks_sent[l] = far.nacks_sent[l];
    end
    cycles(1500);

    // Trickling VCs first, then the busy VC beside them
    for (int v = 1; v <= trickling; v++) begin
      due[v] = cycle + int'($urandom % period[v]);
      source.trickle_due[v] = source.clock_count + (due[v] - cycle);
    end
    source.trickle_mask = mask;
    source.busy_mask = 0;
    source.enable = 1;
    trickle_watch = 8'(mask);
    for (int v = 1; v <= trickling; v++) begin
      far_trickle_period[v] = period[v];
      far_trickle_due[v] = due[v];
    end
    far_trickle_mask = mask;
    cycles(MIXED_LEAD);
    source.busy_mask = 1;
    far.traffic_vc_mask = 1;
    far.min_length = FRAME_WORDS;
    far.max_length = FRAME_WORDS;
    far.auto_traffic = 1;
    cycles(MIXED_CLIMB);
    power_window_start("mixed", 1);

    // Halfway through, a VC that has sent nothing sends one 1-word frame. Its use of one quarter gives it
    // an allowance of 1 and a bound of 2 slots, and it may take a shared slot only where no VC of more
    // use may, so it must never show more than 2 granted and unused.
    window_end = cycle + window;
    cycles(window / 2);
    if (trickling + 1 < NUM_VC) begin
      far.queue_packet(trickling + 1, 1);
      while (cycle < window_end) begin
        reg_read(REG_VC_STATUS + 4 * (trickling + 1), status);
        if (status[15:8] > 8'd2)
          fail($sformatf("mixed: VC %0d shows %0d slots granted and unused after one 1-word frame", trickling + 1,
                         status[15:8]));
        cycles(32);
      end
    end
    cycles(int'(window_end - cycle));
    power_window_end("mixed", 1);
    far_trickle_mask = 0;
    trickle_watch = 0;
    $display("FIGURE mixed_tx_words_per_72_num_vc_%0d %0.2f", NUM_VC, power_tx_rate);
    $display("FIGURE mixed_rx_words_per_72_num_vc_%0d %0.2f", NUM_VC, power_rx_rate);
    for (int v = 1; v <= trickling; v++)
      $display("mixed: VC %0d held at most %0d slots at the node", v, trickle_held_max[v]);
    if (power_tx_rate < 64.0 || power_rx_rate < 64.0)
      fail($sformatf("mixed traffic below 64 words in 72 cycles (tx %0.2f rx %0.2f)", power_tx_rate, power_rx_rate));

    source.trickle_mask = 0;
    source.busy_mask = 0;
    drain();

    // The far node's counts run on from the runs before this one
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_CRC_ERRORS + 4 * l, value);
      if (value != 0 || far.crc_errors[l] != crc_errors[l] || far.nacks_sent[l] != nacks_sent[l] ||
          far.code_errors[l] != code_errors[l])
        fail($sformatf("mixed: link %0d CRC_ERRORS %0d, and the far node saw %0d CRC errors and %0d code errors and sent %0d NACKs",
                       l, value, far.crc_errors[l] - crc_errors[l], far.code_errors[l] - code_errors[l],
                       far.nacks_sent[l] - nacks_sent[l]));
    end
    check_flags(16'h0, 17'h0, "mixed");
  endtask

  // The contention case on its own, for the NUM_VC builds
  task automatic test_contention();
    lane_delay = '{4, 8, 6, 4};
    far.rx_delay = '{4, 4, 4, 4};
    far.grant_pool = 1;
    bring_up();
    traffic(1, (1 << NUM_VC) - 1, (1 << NUM_VC) - 1, 64, 64);
    cycles(500);
    drain();
    cycles(SETTLE_CYCLES);
    check_pool_at_rest("before the contention");
    pool_contention();
  endtask

  // Short frames back to back beside full frames
  localparam int SHORT_SETTLE = 3000;
  localparam int SHORT_WINDOW = 8192;
  localparam int SHORT_LOSS_CYCLES = 1000;

  bit short_feed = 0;
  int short_length [8] = '{1, 1, 1, 1, 1, 1, 1, 1};

  always @(posedge core_clk)
    if (short_feed)
      for (int v = 0; v < NUM_VC; v++)
        if (v == NUM_VC - 1) begin
          if (far.source[v].size() < 2 * FRAME_WORDS)
            far.queue_packet(v, FRAME_WORDS);
        end else if (far.source[v].size() < 2 * 10) begin
          far.queue_packet(v, short_length[v]);
          short_length[v] = short_length[v] % 10 + 1;
        end

  // Lower bounds of the direction and the busy VC (Birdwing-SFN interface, Throughput, Short frames)
  function automatic real short_direction_bound();
    return NUM_VC == 2 ? 67.22 : NUM_VC == 4 ? 64.40 : 60.76;
  endfunction

  function automatic real short_busy_bound();
    return NUM_VC == 2 ? 61.90 : NUM_VC == 4 ? 51.20 : 37.94;
  endfunction

  // The far node sends frames of 1 to 10 words in turn on every VC but the last and full frames on the
  // last, back to back as its credit allows, and the node sends nothing. With lost_word one data word
  // on link 1, whose copy of a frame reaches the node first, is lost 1,000 cycles into the window.
  task automatic test_short_frames(input bit lost_word);
    string  name;
    longint words [8];
    int     timeouts [2];
    longint start;
    longint total;
    real    rate;
    real    busy_rate;
    name = lost_word ? "short_frames_lost_word" : "short_frames";
    lane_delay = '{4, 8, 6, 4};
    far.rx_delay = '{4, 4, 4, 4};
    sink.stall_percent = 0;
    traffic(0);
    bring_up();
    clear_channel_counts();
    cycles(1000);
    short_feed = 1;
    cycles(SHORT_SETTLE);
    for (int l = 0; l < 2; l++)
      timeouts[l] = far.timeouts[l];
    for (int v = 0; v < NUM_VC; v++)
      words[v] = sink.dest_words[v];
    start = cycle;
    if (lost_word) begin
      cycles(SHORT_LOSS_CYCLES);
      far.lose_data_word[1] = 1;
      cycles(SHORT_WINDOW - SHORT_LOSS_CYCLES);
      if (far.lose_data_word[1] != 0)
        fail("short frames: no data word was lost on link 1");
    end else
      cycles(SHORT_WINDOW);

    total = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      $display("FIGURE %s_rx_words_per_72_vc_%0d %0.2f", name, v,
               72.0 * real'(sink.dest_words[v] - words[v]) / real'(cycle - start));
      total += sink.dest_words[v] - words[v];
    end
    rate = 72.0 * real'(total) / real'(cycle - start);
    busy_rate = 72.0 * real'(sink.dest_words[NUM_VC - 1] - words[NUM_VC - 1]) / real'(cycle - start);
    $display("FIGURE %s_rx_words_per_72 %0.2f", name, rate);
    $display("FIGURE %s_busy_vc_rx_words_per_72 %0.2f", name, busy_rate);
    for (int l = 0; l < 2; l++)
      if (far.timeouts[l] != timeouts[l])
        fail($sformatf("short frames: the far node waited for its retry timeout %0d times on link %0d in the window",
                       far.timeouts[l] - timeouts[l], l));
    if (rate < short_direction_bound())
      fail($sformatf("short frames: %0.2f words in 72 cycles, below %0.2f", rate, short_direction_bound()));
    if (busy_rate < short_busy_bound())
      fail($sformatf("short frames: busy VC %0.2f words in 72 cycles, below %0.2f", busy_rate, short_busy_bound()));
    short_feed = 0;
    drain();
    if (!lost_word)
      check_clean_channel("short frames");
  endtask

  // One VC over the longest harness, for the NUM_VC builds
  task automatic test_single_vc();
    real tx_rate;
    real rx_rate;
    lane_delay = '{32, 32, 32, 32};
    far.rx_delay = '{32, 32, 32, 32};
    far.grant_pool = 1;
    bring_up();
    traffic(1, 'h1, 'h1, 256, 256);
    cycles(1500);
    measure(5760, tx_rate, rx_rate);
    $display("FIGURE tx_words_per_72_num_vc_%0d %0.2f", NUM_VC, tx_rate);
    $display("FIGURE rx_words_per_72_num_vc_%0d %0.2f", NUM_VC, rx_rate);
    if (tx_rate < 64.0 || rx_rate < 64.0)
      fail("single-VC throughput below 64 words in 72 cycles");
    drain();
    check_clean_channel("single VC");
  endtask

  // Link layer disturbances
  // Words that the node puts on the lower lane of each link, for the counters and the retry timeout
  int link_sof_words [2] = '{0, 0};
  int link_end_words [2] = '{0, 0};
  int link_nack_words [2] = '{0, 0};

  always @(negedge core_clk)
    for (int l = 0; l < 2; l++)
      if (monitors_on && tx_k[2 * l] == 2'b01)
        case (tx_data[2 * l][7:0])
          K_SOF:        link_sof_words[l]++;
          K_EOF, K_EOS: link_end_words[l]++;
          K_NACK:       link_nack_words[l]++;
          default: ;
        endcase

  // A one-word change of a harness or a byte slip spoils the link's words at the node until it has
  // locked again, which can take two ALIGN periods and the receive path, so the link counts as hit
  // for that long, as for a lane clock out of range
  int link_hit_left [2] = '{0, 0};

  always @(negedge core_clk)
    for (int l = 0; l < 2; l++)
      if (link_hit_left[l] > 0) begin
        link_hit_left[l]--;
        far.hit_cycle[l] = far.rx_cycle;
        far.disturb_cycle = far.rx_cycle;
      end

  function automatic int channel_disturbances(input int n);
    return n == 0 ? g_lane[0].channel.disturbances : n == 1 ? g_lane[1].channel.disturbances :
           n == 2 ? g_lane[2].channel.disturbances : g_lane[3].channel.disturbances;
  endfunction

  // A channel holds between delay + 1 and delay + 2 words when it hands one on, so the delay is moved a
  // word at a time until the channel inserts an IDLE word or drops one. The link can then go down at the
  // node alone, which delays its reports, so the report watch rests until the link is read up again.
  task automatic harness_step(input int n, input bit grow);
    int disturbed;
    disturbed = channel_disturbances(n);
    link_hit_left[n / 2] = CLOCK_SLIP_SETTLE;
    far.report_watch[n / 2] = 0;
    for (int attempt = 0; attempt < 4 && channel_disturbances(n) == disturbed; attempt++) begin
      lane_delay[n] += grow ? 1 : -1;
      cycles(3);
    end
    if (channel_disturbances(n) != disturbed + 1)
      fail($sformatf("lane %0d harness step: the channel moved %0d words, not one", n, channel_disturbances(n) - disturbed));
  endtask

  // Transmit credit at every VC against the far node's own count of what it granted and has not seen
  // used or given back. That count is taken as its highest value over the read, because the node's
  // credit can only lag it.
  int  credit_high [8];
  int  credit_excess = -1000;
  bit  credit_watch = 0;

  always @(negedge core_clk)
    if (credit_watch)
      for (int v = 0; v < NUM_VC; v++)
        if (far.rx_credit.outstanding(v) > credit_high[v])
          credit_high[v] = far.rx_credit.outstanding(v);

  task automatic credit_bound_check(input string when);
    logic [31:0] status;
    for (int v = 0; v < NUM_VC; v++)
      credit_high[v] = far.rx_credit.outstanding(v);
    credit_watch = 1;
    for (int v = 0; v < NUM_VC; v++) begin
      reg_read(REG_VC_STATUS + 4 * v, status);
      if (int'(status[7:0]) - credit_high[v] > credit_excess)
        credit_excess = int'(status[7:0]) - credit_high[v];
      if (int'(status[7:0]) > credit_high[v])
        fail($sformatf("%s: VC_STATUS %0d shows transmit credit %0d, the far node has granted %0d not yet used (G %0d A %0d R' %0d)",
                       when, v, status[7:0], credit_high[v], far.rx_credit.grant[v], far.rx_credit.accepted[v],
                       far.rx_credit.returned[v]));
    end
    credit_watch = 0;
  endtask

  // Both ends' counts, with traffic stopped and the FCT and RETURN_ACK refreshes through
  task automatic credit_agree_check(input string when);
    logic [31:0] status;
    for (int v = 0; v < NUM_VC; v++) begin
      reg_read(REG_VC_STATUS + 4 * v, status);
      if (int'(status[7:0]) != far.rx_credit.outstanding(v))
        fail($sformatf("%s: VC_STATUS %0d shows transmit credit %0d, the far node has %0d outstanding", when, v,
                       status[7:0], far.rx_credit.outstanding(v)));
      if (int'(status[15:8]) != far.tx_credit.credit(v))
        fail($sformatf("%s: VC_STATUS %0d shows %0d receive slots promised, the far node holds %0d credits", when, v,
                       status[15:8], far.tx_credit.credit(v)));
    end
  endtask

  // One round of the spliced-word case: the credit of every VC, then the rest of the round's cycles, then
  // the far node's grant and the progress of every VC
  longint spliced_vc_words [8];
  int     spliced_violations = 0;

  task automatic spliced_round(input string when, input longint start, input int length);
    credit_bound_check(when);
    if (cycle - start < length)
      cycles(int'(length - (cycle - start)));
    if (far.credit_violations != spliced_violations) begin
      fail($sformatf("%s: the node sent %0d frames beyond the far node's grant", when,
                     far.credit_violations - spliced_violations));
      spliced_violations = far.credit_violations;
    end
    for (int v = 0; v < NUM_VC; v++) begin
      if (far.vc_words[v] == spliced_vc_words[v])
        fail($sformatf("%s: no frame of VC %0d reached the far node in %0d cycles", when, v, length));
      spliced_vc_words[v] = far.vc_words[v];
    end
  endtask

  localparam int SPLICE_PERIOD = 700;
  localparam int SPLICE_SLIPS = 150;
  localparam int SPLICE_STEPS = 40;

  task automatic test_spliced_words();
    int slips;
    int steps;
    bring_up();
    traffic(1, (1 << NUM_VC) - 1, (1 << NUM_VC) - 1, 1, 4);
    cycles(1000);
    for (int v = 0; v < NUM_VC; v++)
      spliced_vc_words[v] = far.vc_words[v];
    spliced_violations = far.credit_violations;

    // Byte slips of lane 1, one byte doubled and the next one lost
    slips = 0;
    for (int round = 0; round < SPLICE_SLIPS && failures == 0; round++) begin
      longint start;
      start = cycle;
      lane_byte_shift[1] = !lane_byte_shift[1];
      link_hit_left[0] = CLOCK_SLIP_SETTLE;
      far.report_watch[0] = 0;
      slips++;
      spliced_round($sformatf("byte slip %0d of lane 1", slips), start, SPLICE_PERIOD);
    end

    // Lane 3 a word later, then a word earlier again
    steps = 0;
    for (int round = 0; round < SPLICE_STEPS && failures == 0; round++) begin
      longint start;
      start = cycle;
      harness_step(3, round % 2 == 0);
      steps++;
      spliced_round($sformatf("harness step %0d of lane 3", steps), start, SPLICE_PERIOD);
    end
    $display("FIGURE spliced_words_slips %0d", slips);
    $display("FIGURE spliced_words_harness_steps %0d", steps);
    $display("FIGURE spliced_words_credit_excess %0d", credit_excess);

    drain();
    cycles(1200);
    wait_links_up(2'b11);
    credit_agree_check("after the slips");
  endtask

  // Link 0 alone with rare FCTs. The far node's grant of VC v is set to 16 + v and the node then sends
  // nothing, so only the refresh brings a VC's count, every 512 cycles, and two FCTs of the refresh in
  // a row differ as their VCs do. As the check byte is ~(count ^ P ^ K), the check byte of one joined
  // with the count byte of the next passes as count 51 for the second VC. Lane 1 slips a byte inside
  // the refresh and back a few words later, each slip ending at the next IDLE with a code error, so
  // the skew is as before, the link stays up and a pending count would meet its link's next vouch.
  localparam int LONE_GRANT_BASE = 16;
  localparam int LONE_ROUNDS = 40;
  localparam int LONE_CHECK_DELAY = 450;

  task automatic lone_grants(input int base, input string name);
    bring_up();
    cycles(500);
    for (int v = 0; v < NUM_VC; v++) begin
      source.vc_mask = 1 << v;
      source.min_length = 1;
      source.max_length = 1;
      source.packets_left = int'(8'(base - 8 + v - int'(far.rx_credit.accepted[v])));
      source.enable = source.packets_left != 0;
      while (source.packets_left != 0 || source.busy)
        cycles(1);
    end
    source.packets_left = -1;
    drain();
    cycles(1200);
    for (int v = 0; v < NUM_VC; v++)
      if (int'(far.rx_credit.grant[v]) != base + v)
        fail($sformatf("%s: the far node's grant of VC %0d is %0d, not %0d", name, v, far.rx_credit.grant[v], base + v));
    credit_agree_check($sformatf("%s with the grants set", name));
  endtask

  // The channel's next two words on lane 1 are upper halves of FCTs
  function automatic bit lone_refresh_next();
    int found;
    if (g_lane[1].channel.queue.size() < 2)
      return 0;
    found = 0;
    for (int i = 0; i < 2; i++)
      for (int v = 0; v < NUM_VC; v++) begin
        logic [35:0] word;
        word = fct_word(3'(v), far.rx_credit.grant[v]);
        if (g_lane[1].channel.queue[i] == {word[35:34], word[31:16]})
          found++;
      end
    return found == 2;
  endfunction

  task automatic test_spliced_lone();
    int          slips;
    int          rounds_up;
    logic [31:0] flags;
    lone_grants(LONE_GRANT_BASE, "spliced_lone");
    drop_link(1, 0);
    cycles(1000);

    // Two slips in each refresh of link 0, judged after the next ALIGN pair
    slips = 0;
    rounds_up = 0;
    for (int round = 0; round < LONE_ROUNDS && failures == 0; round++) begin
      longint start;
      int     waited;
      reg_write(REG_LINK_FLAGS, 32'h0000_FFFF);
      waited = 0;
      do begin
        @(negedge rx_clk[1]);
        waited++;
      end while (!lone_refresh_next() && waited < 1100);
      if (waited >= 1100) begin
        fail("spliced_lone: no refresh of link 0 on lane 1 within 1,100 words");
        break;
      end
      start = cycle;
      lane_byte_shift[1] = !lane_byte_shift[1];
      link_hit_left[0] = CLOCK_SLIP_SETTLE;
      far.report_watch[0] = 0;
      repeat (NUM_VC + 4)
        @(negedge rx_clk[1]);
      lane_byte_shift[1] = !lane_byte_shift[1];
      slips += 2;
      cycles(int'(start + LONE_CHECK_DELAY - cycle));
      credit_bound_check($sformatf("byte slips %0d and %0d of lane 1 with link 1 down", slips - 1, slips));
      reg_read(REG_LINK_FLAGS, flags);
      if (!flags[LINK_LINK_DOWN])
        rounds_up++;
    end
    $display("FIGURE spliced_lone_slips %0d", slips);
    $display("FIGURE spliced_lone_rounds_link_up %0d", rounds_up);
    $display("FIGURE spliced_lone_credit_excess %0d", credit_excess);
    if (rounds_up == 0)
      fail("spliced_lone: link 0 went down in every round, so no pending count could meet a vouch");

    restore_link(1);
    wait_links_up(2'b11);
    cycles(1200);
    credit_agree_check("after the slips with link 1 down");
  endtask

  // Refresh repeated inside one out-of-step stretch
  // The node sends 8 + v one-word frames on VC v, so the far node's grants are 16 + v, and then
  // nothing. The far node sends 64-word frames back to back on both links with data bits 31:24 at
  // 16 ^ 0x23. Just after an ALIGN or SKIP on lane 1 its byte offset slips, and the far node sends the
  // FCT of every VC on both links in mid-frame, and again REFRESH_REPEAT cycles later. Lane 1's next
  // comma is 128 words away, so both refreshes reach link 0 spliced, each FCT with count 0x33 and a
  // check byte that passes, and no code error comes before the second. Link 1 stays in step.
  localparam int REFRESH_BASE = 16;
  localparam int REFRESH_ROUNDS = 16;
  localparam int REFRESH_REPEAT = 55;
  localparam int REFRESH_CHECK = 250;
  localparam int REFRESH_SETTLE = 300;
  localparam int REFRESH_PROBE_FRAMES = 12;

  // Lane 1's words as comma alignment forms them from the port, and the spliced refreshes among them
  // until the comma that ends the stretch
  logic [17:0] lane1_port_last = 18'h0;
  bit          lane1_offset = 0;
  bit          lane1_realign = 0;
  logic [17:0] lane1_aligned = 18'h0;
  int          lane1_words = 0;
  int          lane1_aligns = 0;
  int          lane1_marks = 0;
  int          lane1_realigns = 0;
  logic [7:0]  refresh_end_type = 8'h00;
  bit          refresh_watch = 0;
  int          refresh_run = 0;
  int          refresh_next = 0;
  int          refresh_spliced = 0;
  logic [15:0] return_splice = 16'h0;
  int          return_run = 0;
  int          return_spliced = 0;

  always @(negedge rx_clk[1]) begin
    logic [17:0] word;
    int          v;
    word = {rx_k[1], rx_data[1]};
    lane1_realign = 0;
    if (word[16] && word[7:0] == K_COMMA) begin
      lane1_realign = lane1_offset;
      lane1_offset = 0;
    end
    lane1_aligned = lane1_offset ? {word[16], lane1_port_last[17], word[7:0], lane1_port_last[15:8]} : word;
    if (word[17] && word[15:8] == K_COMMA)
      lane1_offset = 1;
    lane1_port_last = word;

    // Counts for the cases that wait on lane 1's port
    lane1_words++;
    if (lane1_aligned == lane_control(TYPE_ALIGN))
      lane1_aligns++;
    if (lane1_aligned[17])
      lane1_marks++;
    if (lane1_realign)
      lane1_realigns++;

    // A comma in the low byte at offset 1 also ends the stretch
    if (refresh_watch) begin
      v = int'(lane1_aligned[15:8]) - REFRESH_BASE;
      if (lane1_aligned[17] || lane1_realign) begin
        refresh_watch = 0;
        refresh_end_type = lane1_realign ? word[15:8] : 8'h00;
      end else if (lane1_aligned[16] == 1'b0 && lane1_aligned[7:0] == 8'(REFRESH_BASE ^ 'h23) && v >= 0 && v < NUM_VC) begin
        if (refresh_run != 0 && v != refresh_next)
          refresh_run = 0;
        refresh_run++;
        refresh_next = (v + 1) % NUM_VC;
        if (refresh_run == NUM_VC) begin
          refresh_spliced++;
          refresh_run = 0;
        end
      end else
        refresh_run = 0;

      // A spliced RETURN_ACK stands alone between data words, and a run of equal words is one packet's data
      if (lane1_aligned == {2'b00, return_splice})
        return_run++;
      else begin
        if (return_run == 1)
          return_spliced++;
        return_run = 0;
      end
    end
  end

  task automatic refresh_round(input int slip, output bit spliced);
    string when;

    // Link 0 up again and the hold of the last code error over, just after a periodic refresh, so that
    // the next one comes well after the stretch
    wait_links_up(2'b11, 6000);
    cycles(REFRESH_SETTLE);
    while (far.fct_timer[0] > 32)
      cycles(1);

    // Slip and both refreshes
    do
      @(negedge rx_clk[1]);
    while (lane1_aligned != lane_control(TYPE_ALIGN) && lane1_aligned != lane_control(TYPE_SKIP));
    lane_byte_shift[1] = !lane_byte_shift[1];
    link_hit_left[0] = CLOCK_SLIP_SETTLE;
    far.report_watch[0] = 0;
    refresh_spliced = 0;
    refresh_run = 0;
    refresh_watch = 1;
    far.refresh_request = '{1, 1};
    cycles(REFRESH_REPEAT);
    far.refresh_request = '{1, 1};
    cycles(REFRESH_CHECK - REFRESH_REPEAT);
    refresh_watch = 0;
    far.refresh_request = '{0, 0};
    spliced = refresh_spliced >= 2;
    when = $sformatf("byte slip %0d of lane 1 with %0d spliced refreshes before its comma", slip, refresh_spliced);
    credit_bound_check(when);
  endtask

  // Each VC offers more frames than the far node has granted while the far node holds its grants, so a
  // transmit credit above the grant sends frames that the far node must refuse
  task automatic grant_probe(input string when, input string figure = "spliced_refresh_beyond_grant");
    int violations;
    violations = far.credit_violations;
    far.grant_hold = 1;
    source.vc_mask = (1 << NUM_VC) - 1;
    source.min_length = 1;
    source.max_length = 1;
    source.packets_left = REFRESH_PROBE_FRAMES * NUM_VC;
    source.enable = 1;
    cycles(1500);
    if (far.credit_violations != violations)
      fail($sformatf("%s: the node sent %0d frames beyond the far node's grant", when, far.credit_violations - violations));
    $display("FIGURE %s %0d", figure, far.credit_violations - violations);
    far.grant_release();
    while (source.packets_left != 0 || source.busy)
      cycles(1);
    source.packets_left = -1;
    source.enable = 0;
  endtask

  task automatic test_spliced_refresh();
    int slips;
    int spliced_rounds;
    bit spliced;
    lone_grants(REFRESH_BASE, "spliced_refresh");
    far.data_high = REFRESH_BASE ^ 'h23;
    traffic(1, 0, (1 << NUM_VC) - 1, 64, 64);
    cycles(2000);

    slips = 0;
    spliced_rounds = 0;
    for (int round = 0; round < REFRESH_ROUNDS && failures == 0; round++) begin
      slips++;
      refresh_round(slips, spliced);
      if (spliced)
        spliced_rounds++;
    end
    $display("FIGURE spliced_refresh_slips %0d", slips);
    $display("FIGURE spliced_refresh_rounds_spliced %0d", spliced_rounds);
    $display("FIGURE spliced_refresh_credit_excess %0d", credit_excess);
    if (failures == 0 && spliced_rounds < REFRESH_ROUNDS / 2)
      fail($sformatf("spliced_refresh: both refreshes reached lane 1 spliced before its comma in %0d of %0d rounds",
                     spliced_rounds, slips));

    grant_probe("spliced_refresh after the slips");
    far.data_high = -1;
    drain();
    cycles(1200);
    wait_links_up(2'b11);
    credit_agree_check("after the spliced refreshes");
  endtask

  // Lane 1 back from offset 1 inside one ALIGN period
  // Grants and traffic as in spliced_refresh. Lane 1 slips a byte just after an ALIGN, and an IDLE that
  // the far node sends at once ends that stretch with a K flag on byte 1, a code error, so the lane runs
  // at offset 1 and a word behind lane 0. Once the hold of that code error is over it slips back, and the
  // far node sends its refresh in mid-frame on both links and again REFRESH_REPEAT cycles later, both
  // reaching link 0 spliced. The next comma lands in the low byte of lane 1: the ALIGN in even rounds, and
  // in odd rounds an IDLE that the far node sends after the second refresh, ahead of the ALIGN. The two
  // slips leave the skew as it was, so the ALIGN pair after the spliced counts is in step and only a mark
  // on that comma keeps it from vouching for them. A single slip from offset 1 would not do, because the
  // word that it loses takes the deskew down at that ALIGN pair. The rounds run with both links up and
  // then with link 1 lost by bit lock. From the first slip to the credit check the far node holds its
  // reports and its RETURN_ACKs on link 0, which at NUM_VC = 8 the node calls for often, because such a
  // word a word out of step or spliced fails its check and would hold the link, so no count would pend.
  localparam int OFFSET_ROUNDS = 12;
  localparam int OFFSET_LEAD = 4;
  localparam int OFFSET_MARK_LIMIT = 40;
  localparam int OFFSET_HOLD = 128;
  localparam int OFFSET_END_LIMIT = 180;
  localparam int OFFSET_CHECK = 48;

  // A round is set up when the IDLE came back marked, link 0 stayed up through the hold, both refreshes
  // reached lane 1 spliced and the intended comma ended the stretch in the low byte
  task automatic offset_round(input string when, input bit end_on_align, input logic [1:0] links, output bit set_up);
    int          start;
    int          marks;
    int          mark_word;
    int          realigns;
    logic [31:0] flags;
    bit          stayed_up;
    logic [7:0]  expected_type;
    string       comma;
    set_up = 0;
    wait_links_up(links, 6000);
    cycles(REFRESH_SETTLE);
    reg_write(REG_LINK_FLAGS, 32'h0000_FFFF);

    // An ALIGN at lane 1's port whose ALIGN period holds no periodic refresh of link 0 from the marked IDLE
    // to the slip back, since an FCT a word out of step there fails its check and would hold the link
    do begin
      start = lane1_aligns;
      wait (lane1_aligns != start);
    end while (far.fct_timer[0] < 8 || far.fct_timer[0] > 340);

    // First slip, ended by the far node's IDLE
    start = lane1_words;
    wait (lane1_words >= start + OFFSET_LEAD);
    marks = lane1_marks;
    lane_byte_shift[1] = 1;
    far.idle_request[0] = 1;
    far.return_ack_hold[0] = 1;
    far.report_hold = 1;
    link_hit_left[0] = CLOCK_SLIP_SETTLE;
    far.report_watch[0] = 0;
    start = lane1_words;
    wait (lane1_marks != marks || lane1_words >= start + OFFSET_MARK_LIMIT);
    if (lane1_marks == marks) begin
      $display("[%0t] %s: no comma in the high byte of lane 1 within %0d words of the slip", $time, when, OFFSET_MARK_LIMIT);
      far.idle_request[0] = 0;
      far.return_ack_hold[0] = 0;
      far.report_hold = 0;
      lane_byte_shift[1] = 0;
      return;
    end
    mark_word = lane1_words;

    // Hold over with link 0 up
    wait (lane1_words >= mark_word + OFFSET_HOLD - 40);
    reg_read(REG_LINK_FLAGS, flags);
    stayed_up = !flags[LINK_LINK_DOWN];
    wait (lane1_words >= mark_word + OFFSET_HOLD);

    // Slip back and both refreshes
    realigns = lane1_realigns;
    lane_byte_shift[1] = 0;
    link_hit_left[0] = CLOCK_SLIP_SETTLE;
    refresh_spliced = 0;
    refresh_run = 0;
    refresh_end_type = 8'h00;
    refresh_watch = 1;
    far.refresh_request = '{1, 1};
    cycles(REFRESH_REPEAT);
    far.refresh_request = '{1, 1};
    if (!end_on_align) begin
      cycles(NUM_VC + 8);
      far.idle_request[0] = 1;
    end
    start = lane1_words;
    wait (!refresh_watch || lane1_words >= start + OFFSET_END_LIMIT);
    refresh_watch = 0;
    far.refresh_request = '{0, 0};
    far.idle_request[0] = 0;

    // The ALIGN pair that follows, then the credit
    if (!end_on_align) begin
      start = lane1_aligns;
      wait (lane1_aligns != start || lane1_words >= mark_word + 2 * 256);
    end
    cycles(OFFSET_CHECK);
    far.return_ack_hold[0] = 0;
    far.report_hold = 0;
    expected_type = end_on_align ? TYPE_ALIGN : TYPE_IDLE;
    set_up = stayed_up && lane1_realigns != realigns && refresh_end_type == expected_type && refresh_spliced >= 2;
    if (!set_up)
      $display("[%0t] %s not set up: link 0 up through the hold %0d, comma in the low byte %0d of type %02h (%02h wanted), %0d spliced refreshes",
               $time, when, stayed_up, lane1_realigns != realigns, refresh_end_type, expected_type, refresh_spliced);
    comma = end_on_align ? "ALIGN" : "an IDLE";
    credit_bound_check($sformatf("%s, %s next, %0d spliced refreshes", when, comma, refresh_spliced));
  endtask

  task automatic test_spliced_offset();
    int    slips;
    int    set_up_rounds [2] = '{0, 0};
    int    first_round;
    bit    set_up;
    string when;
    // Rounds before +offset_from=N are left out, so that a later kind of round can be seen failing alone
    first_round = 0;
    void'($value$plusargs("offset_from=%d", first_round));
    lone_grants(REFRESH_BASE, "spliced_offset");
    far.data_high = REFRESH_BASE ^ 'h23;
    traffic(1, 0, (1 << NUM_VC) - 1, 64, 64);
    cycles(2000);

    slips = 0;
    for (int phase = 0; phase < 2 && failures == 0; phase++) begin
      set_up_rounds[phase] = 0;
      if (phase == 1) begin
        drop_link(1, 0);
        cycles(1000);
      end
      for (int round = 0; round < OFFSET_ROUNDS && failures == 0; round++) begin
        if (phase * OFFSET_ROUNDS + round < first_round)
          continue;
        slips += 2;
        when = $sformatf("byte slips %0d and %0d of lane 1", slips - 1, slips);
        if (phase == 1)
          when = {when, " with link 1 down"};
        offset_round(when, round % 2 == 0, phase == 1 ? 2'b01 : 2'b11, set_up);
        if (set_up)
          set_up_rounds[phase]++;
      end
      if (failures == 0 && first_round == 0 && set_up_rounds[phase] < OFFSET_ROUNDS / 2)
        fail($sformatf("spliced_offset: %0d of %0d rounds %s were set up, too few to judge the mark",
                       set_up_rounds[phase], OFFSET_ROUNDS, phase == 1 ? "with link 1 down" : "with both links up"));
    end
    $display("FIGURE spliced_offset_slips %0d", slips);
    $display("FIGURE spliced_offset_rounds_set_up %0d", set_up_rounds[0]);
    $display("FIGURE spliced_offset_lone_rounds_set_up %0d", set_up_rounds[1]);
    $display("FIGURE spliced_offset_credit_excess %0d", credit_excess);

    restore_link(1);
    wait_links_up(2'b11, 6000);
    grant_probe("spliced_offset after the slips", "spliced_offset_beyond_grant");
    far.data_high = -1;
    drain();
    cycles(1200);
    wait_links_up(2'b11);
    credit_agree_check("after the slips from offset 1");
  endtask

  // RETURN_ACK refresh repeated inside one out-of-step stretch
  // The far node sends full frames on VC RETURNS_VC until the node asks its credit back, and again,
  // until its returned count R has a check byte that a data word of high byte D = R ^ 0xA3 ^ VC passes
  // and D is 1 to 127 ahead of R. The far node then sends 64-word frames with that high byte on every
  // other VC, and after each slip of lane 1 it repeats the RETURN_ACK of the VC in mid-frame, twice in
  // the stretch, each reaching link 0 with count D. The far node's credit for a VC is never above the
  // receive slots that the node shows promised to it, since the node promises before it grants.
  localparam int RETURNS_VC = 1;
  localparam int RETURNS_CYCLES_MAX = 12;

  int returned_low [8];
  bit returned_watch = 0;

  always @(negedge core_clk)
    if (returned_watch)
      for (int v = 0; v < NUM_VC; v++)
        if (far.tx_credit.credit(v) < returned_low[v])
          returned_low[v] = far.tx_credit.credit(v);

  task automatic promise_check(input string when);
    logic [31:0] status;
    for (int v = 0; v < NUM_VC; v++) begin
      returned_low[v] = far.tx_credit.credit(v);
      returned_watch = 1;
      reg_read(REG_VC_STATUS + 4 * v, status);
      returned_watch = 0;
      if (returned_low[v] > int'(status[15:8]))
        fail($sformatf("%s: VC_STATUS %0d shows %0d receive slots promised, the far node holds %0d credits for the VC (R %0d)",
                       when, v, status[15:8], returned_low[v], far.tx_credit.returned[v]));
    end
  endtask

  task automatic test_spliced_refresh_returns();
    logic [7:0] count;
    logic [7:0] high;
    int         rounds;
    int         slips;
    int         spliced_rounds;
    bit         ahead;
    bring_up();
    ahead = 0;
    for (rounds = 0; rounds < RETURNS_CYCLES_MAX && !ahead; rounds++) begin
      traffic(1, 0, 1 << RETURNS_VC, 64, 64);
      cycles(2500);
      traffic(0);
      cycles(3000);
      count = far.tx_credit.returned[RETURNS_VC];
      high = count ^ 8'hA3 ^ 8'(RETURNS_VC);
      ahead = 8'(high - count) != 0 && 8'(high - count) < 8'd128;
      $display("[%0t] credit return %0d of VC %0d: R %0d, D %02h", $time, rounds, RETURNS_VC, count, high);
    end
    if (!ahead)
      fail($sformatf("no returned count of VC %0d in %0d rounds gave a spliced count ahead of it", RETURNS_VC, rounds));
    promise_check("spliced_refresh_returns before the slips");

    far.data_high = high;
    return_splice = {count, high};
    traffic(1, 0, ((1 << NUM_VC) - 1) & ~(1 << RETURNS_VC), 64, 64);
    cycles(2000);
    slips = 0;
    spliced_rounds = 0;
    for (int round = 0; round < REFRESH_ROUNDS && failures == 0 && ahead; round++) begin
      slips++;
      wait_links_up(2'b11, 6000);
      cycles(REFRESH_SETTLE);
      while (far.fct_timer[0] > 32)
        cycles(1);
      do
        @(negedge rx_clk[1]);
      while (lane1_aligned != lane_control(TYPE_ALIGN) && lane1_aligned != lane_control(TYPE_SKIP));
      lane_byte_shift[1] = !lane_byte_shift[1];
      link_hit_left[0] = CLOCK_SLIP_SETTLE;
      far.report_watch[0] = 0;
      return_spliced = 0;
      return_run = 0;
      refresh_watch = 1;
      far.return_ack_request = '{1, 1};
      cycles(REFRESH_REPEAT);
      far.return_ack_request = '{1, 1};
      cycles(REFRESH_CHECK - REFRESH_REPEAT);
      refresh_watch = 0;
      far.return_ack_request = '{0, 0};
      if (return_spliced >= 2)
        spliced_rounds++;
      promise_check($sformatf("byte slip %0d of lane 1 with RETURN_ACK count %0d of VC %0d", slips, count, RETURNS_VC));
    end
    $display("FIGURE spliced_refresh_returns_slips %0d", slips);
    $display("FIGURE spliced_refresh_returns_rounds_spliced %0d", spliced_rounds);
    $display("FIGURE spliced_refresh_returns_returned %0d", count);
    if (failures == 0 && spliced_rounds < REFRESH_ROUNDS / 2)
      fail($sformatf("spliced_refresh_returns: both RETURN_ACKs reached lane 1 spliced before its comma in %0d of %0d rounds",
                     spliced_rounds, slips));
    far.data_high = -1;
    drain();
    cycles(1200);
    wait_links_up(2'b11);
    credit_agree_check("after the spliced RETURN_ACK refreshes");
  endtask

  // Frames must leave at the smallest retry timeouts, where replays follow each other closely
  localparam int SHORT_RETRY_FIRST_SOF = 300;
  localparam int SHORT_RETRY_DELIVERY = 2000;

  task automatic test_short_retry();
    bring_up();
    cycles(500);
    for (int value = 0; value < 4; value++) begin
      int sof_base [2];
      int first_sof;
      int delivered;
      longint start;
      reg_write(REG_RETRY_TIMEOUT, value);
      sof_base = link_sof_words;
      start = cycle;
      first_sof = -1;
      delivered = -1;
      source.packets_left = 3;
      traffic(1, 'hF, 0, 64, 64);
      while (cycle - start < SHORT_RETRY_DELIVERY) begin
        cycles(1);
        if (first_sof < 0 && link_sof_words[0] != sof_base[0] && link_sof_words[1] != sof_base[1])
          first_sof = int'(cycle - start);
        if (source.packets_left == 0 && !source.busy && board.outstanding(ENDPOINT_FAR) == 0) begin
          delivered = int'(cycle - start);
          break;
        end
      end
      $display("FIGURE short_retry_%0d_first_sof_cycles %0d", value, first_sof);
      $display("FIGURE short_retry_%0d_delivery_cycles %0d", value, delivered);
      if (first_sof < 0 || first_sof > SHORT_RETRY_FIRST_SOF)
        fail($sformatf("RETRY_TIMEOUT %0d: no SOF on both links within %0d cycles of the packets (SOF words %0d and %0d)",
                       value, SHORT_RETRY_FIRST_SOF, link_sof_words[0] - sof_base[0], link_sof_words[1] - sof_base[1]));
      if (delivered < 0)
        fail($sformatf("RETRY_TIMEOUT %0d: %0d words of three 64-word packets not at the far node within %0d cycles",
                       value, board.outstanding(ENDPOINT_FAR), SHORT_RETRY_DELIVERY));
      reg_write(REG_RETRY_TIMEOUT, 32'd1024);
      drain();
      source.packets_left = -1;
      cycles(200);
    end
  endtask

  // NACKS_SENT and FRAMES_SENT against the words on the lanes, with link 0 losing deskew in mid-frame
  localparam int SENT_ROUNDS = 80;
  localparam int SENT_QUIET_ROUNDS = 20;

  int sent_counter_nacks [2];
  int sent_counter_frames [2];

  task automatic sent_counts_check(input string when);
    for (int l = 0; l < 2; l++) begin
      read_counter(REG_NACKS_SENT + 4 * l, sent_counter_nacks[l]);
      if (sent_counter_nacks[l] != link_nack_words[l])
        fail($sformatf("%s: NACKS_SENT %0d is %0d, the node put %0d NACK words on lane %0d", when, l,
                       sent_counter_nacks[l], link_nack_words[l], 2 * l));
      read_counter(REG_FRAMES_SENT + 4 * l, sent_counter_frames[l]);
      if (sent_counter_frames[l] != link_end_words[l])
        fail($sformatf("%s: FRAMES_SENT %0d is %0d, the node put %0d EOF and EOS words on lane %0d", when, l,
                       sent_counter_frames[l], link_end_words[l], 2 * l));
    end
  endtask

  // Quiet point: no packet on its way and every frame of the node released, so no counted word is still
  // to leave
  task automatic sent_quiet_point(input string when);
    logic [31:0] status;
    int waited;
    drain();
    waited = 0;
    forever begin
      reg_read(REG_NODE_STATUS, status);
      if (status[7:0] == status[15:8] && far.retry.outstanding() == 0)
        break;
      cycles(20);
      waited += 20;
      if (waited > 4000) begin
        fail($sformatf("%s: frames still unreleased after 4000 cycles (NODE_STATUS %08h)", when, status));
        break;
      end
    end
    cycles(100);
    sent_counts_check(when);
  endtask

  task automatic test_sent_counts();
    int lane;
    bit grow;
    int rounds;
    bring_up();
    cycles(500);
    for (int l = 0; l < 2; l++) begin
      reg_write(REG_NACKS_SENT + 4 * l, 0);
      reg_write(REG_FRAMES_SENT + 4 * l, 0);
    end
    link_nack_words = '{0, 0};
    link_end_words = '{0, 0};

    // Lane 0 later, lane 1 earlier, lane 0 earlier, lane 1 later, so the skew stays within four words
    rounds = 0;
    while (rounds < SENT_ROUNDS && failures == 0) begin
      traffic(1, (1 << NUM_VC) - 1, (1 << NUM_VC) - 1, 64, 64);
      for (int round = 0; round < SENT_QUIET_ROUNDS; round++) begin
        cycles(1500 + int'($urandom % 301));
        while (!(far.sending[0] && far.tx_index[0] >= 16 && far.tx_index[0] < 48))
          cycles(1);
        lane = rounds % 2;
        grow = rounds % 4 == 0 || rounds % 4 == 3;
        harness_step(lane, grow);
        rounds++;
      end
      cycles(1000);
      wait_links_up(2'b11);
      sent_quiet_point($sformatf("after %0d harness steps", rounds));
    end
    $display("FIGURE sent_counts_rounds %0d", rounds);
    for (int l = 0; l < 2; l++) begin
      $display("FIGURE sent_counts_link%0d_nack_words %0d", l, link_nack_words[l]);
      $display("FIGURE sent_counts_link%0d_nacks_sent %0d", l, sent_counter_nacks[l]);
      $display("FIGURE sent_counts_link%0d_end_words %0d", l, link_end_words[l]);
      $display("FIGURE sent_counts_link%0d_frames_sent %0d", l, sent_counter_frames[l]);
    end
  endtask

  // Lane layer cases
  function automatic void lane_swap(input int n, input logic [17:0] word);
    case (n)
      0: begin
        g_lane[0].channel.swap_word = word;
        g_lane[0].channel.swap_count = 1;
      end
      1: begin
        g_lane[1].channel.swap_word = word;
        g_lane[1].channel.swap_count = 1;
      end
      2: begin
        g_lane[2].channel.swap_word = word;
        g_lane[2].channel.swap_count = 1;
      end
      default: begin
        g_lane[3].channel.swap_word = word;
        g_lane[3].channel.swap_count = 1;
      end
    endcase
  endfunction

  function automatic int lane_swaps_left(input int n);
    return n == 0 ? g_lane[0].channel.swap_count : n == 1 ? g_lane[1].channel.swap_count :
           n == 2 ? g_lane[2].channel.swap_count : g_lane[3].channel.swap_count;
  endfunction

  real core_rise_ns = 0.0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  // Lane resets of both ends at a given spacing. Link 0's harness is 23 words towards the node and
  // 21 back. At cycle 0 rx_lock1 is low for one core cycle, and the far node's lane 1 goes to RESET
  // for 16 of its cycles at cycle spacing (before the node's reset when spacing is negative).
  // After the later reset each end takes RESET, two harness round trips with the receive paths for
  // STARTED and CONNECTING, and an ALIGN period for deskew, about 1,900 cycles with a generous RESET
  // at the node. An end that misses the other's training retrains after the initialization timeout
  // of 4,096 cycles, so link 0 must be up within 8,000 cycles, and must then stay up with no lane
  // leaving ACTIVE for LIVELOCK_WATCH cycles.
  localparam int LIVELOCK_UP_LIMIT = 8000;
  localparam int LIVELOCK_WATCH = 4000;

  int livelock_stuck = 0;
  int livelock_up_max = 0;

  task automatic livelock_round(input int spacing);
    logic [31:0] status;
    longint      start;
    int          downs [2];
    bit          up;

    // Both links up before the resets
    reg_read(REG_LINK_STATUS, status);
    if (!status[0] || !far.link_up[0])
      bring_up();
    cycles(300);
    reg_write(REG_LANE_DOWNS, 32'h0);
    reg_write(REG_LANE_DOWNS + 4, 32'h0);
    far.report_watch[0] = 0;

    // The two resets
    if (spacing < 0) begin
      far.lane_restart[1] = 1;
      cycles(-spacing);
    end
    @(posedge core_clk);
    #1;
    start = cycle;
    rx_lock[1] = 0;
    @(posedge core_clk);
    #1;
    rx_lock[1] = 1;
    if (spacing > 0) begin
      cycles(spacing - 1);
      far.lane_restart[1] = 1;
    end
    cycles(100);

    // Link 0 up within the bound
    up = 0;
    while (!up && cycle - start < LIVELOCK_UP_LIMIT) begin
      cfg_cycles(10);
      reg_read(REG_LINK_STATUS, status);
      up = status[0] && far.link_up[0];
    end
    if (!up) begin
      livelock_stuck++;
      reg_read(REG_LANE_DOWNS + 4, status);
      fail($sformatf("lane resets %0d cycles apart: link 0 not up %0d cycles after them, lane 1 left ACTIVE %0d times",
                     spacing, cycle - start, status[15:0]));
      bring_up();
      return;
    end
    if (cycle - start > livelock_up_max)
      livelock_up_max = int'(cycle - start);
    $display("[%0t] lane resets %0d cycles apart: link 0 up %0d cycles after them", $time, spacing, cycle - start);

    // No lane leaves ACTIVE once the link is up
    reg_write(REG_LANE_DOWNS, 32'h0);
    reg_write(REG_LANE_DOWNS + 4, 32'h0);
    far.report_watch[0] = 1;
    far.report_gap[0] = 0;
    cycles(LIVELOCK_WATCH);
    read_counter(REG_LANE_DOWNS, downs[0]);
    read_counter(REG_LANE_DOWNS + 4, downs[1]);
    reg_read(REG_LINK_STATUS, status);
    if (downs[0] != 0 || downs[1] != 0 || !status[0])
      fail($sformatf("lane resets %0d cycles apart: LANE_DOWNS 0 and 1 read %0d and %0d in the %0d cycles after link 0 came up, LINK_STATUS 0 %08h",
                     spacing, downs[0], downs[1], LIVELOCK_WATCH, status));
  endtask

  task automatic test_lane_livelock();
    int spacings [7] = '{61, 46, 55, 70, -48, -59, -70};
    lane_delay = '{23, 23, 6, 4};
    far.rx_delay = '{21, 21, 8, 8};
    bring_up();
    foreach (spacings[i])
      livelock_round(spacings[i]);
    $display("FIGURE lane_livelock_rounds %0d", $size(spacings));
    $display("FIGURE lane_livelock_stuck_rounds %0d", livelock_stuck);
    $display("FIGURE lane_livelock_up_cycles_max %0d", livelock_up_max);
  endtask

  // Fills of both lanes of link l, read in pairs every FILL_STEP cycles over FILL_WINDOW cycles, four
  // SKIP periods. Compensation acts only at a SKIP, so a fill may stand at 4 or 0 from a step of its
  // lane clock until the next SKIP, and two lanes may stand two apart while they carry out one order
  // each at its own SKIP. A pair fails only when every read shows it outside for FILL_PERSIST cycles,
  // a SKIP period with the skew, the synchronizer and the read.
  localparam int FILL_WINDOW = 1100;
  localparam int FILL_STEP = 48;
  localparam int FILL_PERSIST = 320;

  int fill_rounds = 0;
  int fill_failed_rounds = 0;
  int fill_difference_max = 0;

  task automatic fill_window(input int l, input string when);
    logic [31:0] status [2];
    longint      start;
    int          fill [2];
    int          difference;
    bit          outside;
    longint      outside_since;
    bit          failed;
    start = cycle;
    outside_since = -1;
    failed = 0;
    while (cycle - start < FILL_WINDOW) begin
      reg_read(REG_LANE_STATUS + 8 * l, status[0]);
      reg_read(REG_LANE_STATUS + 8 * l + 4, status[1]);
      fill[0] = int'(status[0][7:4]);
      fill[1] = int'(status[1][7:4]);
      difference = fill[0] > fill[1] ? fill[0] - fill[1] : fill[1] - fill[0];
      outside = fill[0] < 1 || fill[0] > 3 || fill[1] < 1 || fill[1] > 3 || difference > 1;
      if (!outside)
        outside_since = -1;
      else if (outside_since < 0)
        outside_since = cycle;
      if (outside && cycle - outside_since >= FILL_PERSIST) begin
        if (difference > fill_difference_max)
          fill_difference_max = difference;
        if (!failed)
          fail($sformatf("%s: LANE_STATUS %0d and %0d read fills %0d and %0d (%08h %08h) with link %0d up, outside for %0d cycles",
                         when, 2 * l, 2 * l + 1, fill[0], fill[1], status[0], status[1], l, cycle - outside_since));
        failed = 1;
      end
      cycles(FILL_STEP);
    end
    fill_rounds++;
    if (failed)
      fill_failed_rounds++;
  endtask

  // Once the link is up, fills in the band and no EB_OVERFLOW with every clock in range
  task automatic fill_round(input int l, input string when);
    logic [31:0] flags;
    wait_links_up(2'b11, 8000);
    reg_write(REG_LANE_FLAGS, 32'h0000_2222);
    fill_window(l, when);
    reg_read(REG_LANE_FLAGS, flags);
    if ((flags & 32'h0000_2222) != 0)
      fail($sformatf("%s: LANE_FLAGS %08h, EB_OVERFLOW with every lane clock in range", when, flags));
  endtask

  // One rx_clk edge left out with bit lock held: the lane's words are one later and none is lost
  task automatic lane_stop_once(input int n);
    @(posedge rx_clk[n]);
    #1;
    lane_stopped[n] = 1;
    #(lane_period_ns[n] + 4.0);
    lane_stopped[n] = 0;
    lane_delay[n] = lane_delay[n] + 1;
  endtask

  task automatic test_fill_level();
    int  holds [2] = '{24000, 20000};
    int  off_cycles [4] = '{1500, 2600, 1900, 3300};
    real period [2] = '{9.999, 10.001};
    int  n;

    // Far node's lanes of link 0 held in RESET, at both ends of the clock range
    for (int s = 0; s < 2; s++) begin
      far.period_ns = period[s];
      for (int m = 0; m < 4; m++)
        lane_period_ns[m] = period[s];
      lane_delay = '{4, 6, 4, 8};
      far.rx_delay = '{8, 8, 8, 8};
      bring_up();
      cycles(600);
      far.report_watch[0] = 0;
      far.lane_hold[0] = holds[s];
      far.lane_hold[1] = holds[s];
      far.lane_restart[0] = 1;
      far.lane_restart[1] = 1;
      cycles(holds[s] + 100);
      fill_round(0, $sformatf("far node at %0.3f ns, lanes 0 and 1 held in RESET for %0d cycles", period[s], holds[s]));
    end

    // rx_clk2, then rx_clk3, stands still for one cycle, which moves link 1's skew by a word
    for (int stop = 0; stop < 12; stop++) begin
      n = stop < 6 ? 2 : 3;
      far.report_watch[1] = 0;
      lane_stop_once(n);
      cycles(600);
      fill_round(1, $sformatf("rx_clk%0d stopped for one cycle (stop %0d)", n, stop + 1));
    end

    // Link 1's lane clocks 1% off, then back in range
    for (int r = 0; r < 4; r++) begin
      far.report_watch[1] = 0;
      lane_period_ns[2] = far.period_ns * (r % 2 == 0 ? 1.01 : 0.99);
      lane_period_ns[3] = lane_period_ns[2];
      cycles(off_cycles[r]);
      lane_period_ns[2] = far.period_ns;
      lane_period_ns[3] = far.period_ns;
      cycles(600);
      fill_round(1, $sformatf("link 1's lane clocks 1%% %s for %0d cycles", r % 2 == 0 ? "slow" : "fast", off_cycles[r]));
    end
    $display("FIGURE fill_level_rounds %0d", fill_rounds);
    $display("FIGURE fill_level_failed_rounds %0d", fill_failed_rounds);
    $display("FIGURE fill_level_difference_max %0d", fill_difference_max);
  endtask

  // Link 0's far clock far out of range
  // Both lane clocks of link 0 run at OPEN_SLOW_NS for OPEN_SLOW_CYCLES with traffic both ways, and the
  // channels keep every word, as from a far node whose own clock is slow, so link 0's lanes lag the far
  // node by about 45 words afterwards. The lanes run dry and restart and deskew is lost. After the last
  // restart both lanes pass a repeat at fill 2, a drop is named for both at fill 3, and the fills fall
  // to 1 on lane 0 and 2 on lane 1 before the clocks come back to 10 ns, ahead of the SKIP that the drop
  // names. At 10.1 ns this bench's lane phases never give a drop before deskew, so the clocks run 2%
  // slow, and these fills come with slow times from about 2,285 to 2,312 cycles.
  // Link 0 must come up within OPEN_UP_LIMIT cycles: RESET, two training round trips and one
  // initialization timeout of 4,096 cycles for an end that missed the other's training, two SKIP
  // periods to bring both lanes to fill 2 and an ALIGN period to deskew, with margin.
  localparam real OPEN_SLOW_NS = 10.2;
  localparam int  OPEN_SLOW_CYCLES = 2295;
  localparam int  OPEN_UP_LIMIT = 8000;
  localparam int  OPEN_TRAFFIC_WINDOW = 2000;

  // Setup read at the ports while the clocks run slow
  // LANE_STATUS 0 and 1 are read in turn, and LINK_STATUS 0 every other turn, 20 to 30 cycles a turn. Each
  // lane must read fill 3 with link 0 neither up nor deskewed at the last link read, after the last read
  // that found its read side stopped, since the
  // drop is named for both lanes at fill 3 after their last restart. The last three reads end just
  // before the clocks come back and must give fill 1 on lane 0 and 2 on lane 1 with link 0 not deskewed.
  // A run that misses either has not made the order that release 2.1 cannot leave, and fails.
  int open_return_fill [2];
  int open_slow_cycles = OPEN_SLOW_CYCLES;

  task automatic open_order_setup(input longint start, output bit fill3_seen, output bit return_fills);
    logic [31:0] link_status;
    logic [31:0] lane_status [2];
    longint      read_start;
    int          read_cycles;
    bit          fill3 [2];
    int          turn;
    bit          trace;
    trace = $test$plusargs("open_trace");
    fill3 = '{0, 0};
    read_cycles = 0;
    turn = 0;
    while (cycle - start + 7 * read_cycles + 4 < open_slow_cycles) begin
      read_start = cycle;
      if (turn % 2 == 0)
        reg_read(REG_LINK_STATUS, link_status);
      reg_read(REG_LANE_STATUS, lane_status[0]);
      reg_read(REG_LANE_STATUS + 4, lane_status[1]);
      if ((int'(cycle - read_start) + 2) / (turn % 2 == 0 ? 3 : 2) > read_cycles)
        read_cycles = (int'(cycle - read_start) + 2) / (turn % 2 == 0 ? 3 : 2);
      turn++;
      if (trace)
        $display("[%0t] open_order: cycle %0d LINK_STATUS 0 %08h LANE_STATUS 0 %08h 1 %08h", $time, cycle - start,
                 link_status, lane_status[0], lane_status[1]);
      for (int n = 0; n < 2; n++)
        if (!lane_status[n][3])
          fill3[n] = 0;
        else if (link_status[1:0] == 2'b00 && lane_status[n][7:4] == 4'd3)
          fill3[n] = 1;
    end
    fill3_seen = fill3[0] && fill3[1];

    // Last reads, lane 0 last
    if (cycle - start + 3 * read_cycles + 2 < open_slow_cycles)
      cycles(int'(open_slow_cycles - 3 * read_cycles - 2 - (cycle - start)));
    reg_read(REG_LINK_STATUS, link_status);
    reg_read(REG_LANE_STATUS + 4, lane_status[1]);
    reg_read(REG_LANE_STATUS, lane_status[0]);
    open_return_fill[0] = int'(lane_status[0][7:4]);
    open_return_fill[1] = int'(lane_status[1][7:4]);
    return_fills = open_return_fill[0] == 1 && open_return_fill[1] == 2 && !link_status[1];
    $display("[%0t] open_order: %0d cycles before the clocks come back LANE_STATUS 0 %08h 1 %08h LINK_STATUS 0 %08h, fill 3 after the last stop on lane 0 %0d lane 1 %0d",
             $time, open_slow_cycles - int'(cycle - start), lane_status[0], lane_status[1], link_status, fill3[0], fill3[1]);
    if (cycle - start > open_slow_cycles)
      fail($sformatf("open_order: the setup reads ran %0d cycles past the slow window", cycle - start - open_slow_cycles));
  endtask

  task automatic test_open_order();
    logic [31:0] link_status;
    logic [31:0] lane_status [2];
    longint      back;
    longint      slow_start;
    int          node_frames [2];
    int          far_frames;
    bit          up;
    bit          fill3_seen;
    bit          return_fills;
    // +open_slow_cycles=N shortens or lengthens the slow stretch, to see the setup checks fail
    void'($value$plusargs("open_slow_cycles=%d", open_slow_cycles));
    far.period_ns = 10.0;
    for (int n = 0; n < 4; n++)
      lane_period_ns[n] = 10.0;
    bring_up();
    traffic(1, (1 << NUM_VC) - 1, (1 << NUM_VC) - 1, 1, 200);
    cycles(2000);

    far.report_watch[0] = 0;
    lane_keep_words[1:0] = 2'b11;
    lane_period_ns[0] = OPEN_SLOW_NS;
    lane_period_ns[1] = OPEN_SLOW_NS;
    slow_start = cycle;
    open_order_setup(slow_start, fill3_seen, return_fills);
    if (cycle - slow_start < open_slow_cycles)
      cycles(int'(open_slow_cycles - (cycle - slow_start)));
    lane_period_ns[0] = 10.0;
    lane_period_ns[1] = 10.0;
    back = cycle;
    $display("FIGURE open_order_return_fill_lane0 %0d", open_return_fill[0]);
    $display("FIGURE open_order_return_fill_lane1 %0d", open_return_fill[1]);
    if (!fill3_seen)
      fail($sformatf("open_order not set up: LANE_STATUS 0 and 1 did not both read fill 3 with link 0 down and not deskewed after their read sides last stopped in the %0d slow cycles",
                     open_slow_cycles));
    if (!return_fills)
      fail($sformatf("open_order not set up: LANE_STATUS 0 and 1 read fills %0d and %0d as the clocks came back, not 1 and 2 with link 0 not deskewed",
                     open_return_fill[0], open_return_fill[1]));

    // Link 0 up with both lanes ACTIVE
    up = 0;
    while (!up && cycle - back < OPEN_UP_LIMIT) begin
      cfg_cycles(10);
      reg_read(REG_LINK_STATUS, link_status);
      reg_read(REG_LANE_STATUS, lane_status[0]);
      reg_read(REG_LANE_STATUS + 4, lane_status[1]);
      up = link_status[0] && lane_status[0][1:0] == STATE_ACTIVE && lane_status[1][1:0] == STATE_ACTIVE && far.link_up[0];
    end
    $display("FIGURE open_order_up_cycles %0d", up ? cycle - back : -1);
    if (!up) begin
      fail($sformatf("link 0 not up %0d cycles after its lane clocks came back from %0.3f ns after %0d cycles: LINK_STATUS 0 %08h, LANE_STATUS 0 %08h, LANE_STATUS 1 %08h",
                     cycle - back, OPEN_SLOW_NS, open_slow_cycles, link_status, lane_status[0], lane_status[1]));
      $display("FIGURE open_order_link0_frames 0");
    end else begin
      // Frames on link 0 both ways
      wait_links_up(2'b11);
      read_counter(REG_FRAMES_ACCEPTED, node_frames[0]);
      read_counter(REG_DUPLICATES, node_frames[1]);
      node_frames[0] = -(node_frames[0] + node_frames[1]);
      far_frames = -(far.accepted[0] + far.duplicates[0]);
      cycles(OPEN_TRAFFIC_WINDOW);
      read_counter(REG_DUPLICATES, node_frames[1]);
      node_frames[0] += node_frames[1];
      read_counter(REG_FRAMES_ACCEPTED, node_frames[1]);
      node_frames[0] += node_frames[1];
      far_frames += far.accepted[0] + far.duplicates[0];
      $display("FIGURE open_order_link0_frames %0d", node_frames[0] + far_frames);
      if (node_frames[0] == 0 || far_frames == 0)
        fail($sformatf("link 0 up again, but in %0d cycles the node took %0d frames from it and the far node %0d",
                       OPEN_TRAFFIC_WINDOW, node_frames[0], far_frames));
    end
    drain();
  endtask

  // Bit lock lost and regained in traffic. Only LANE_DOWN of the lanes that lost it may set, and
  // LINK_DOWN with the frame events of a link loss on their links, never EB_OVERFLOW. A drop of 100
  // cycles or more must read the lane status at its reset value while it lasts.
  int lock_rounds = 0;
  int lock_overflows = 0;

  task automatic lock_judge(input logic [3:0] lanes, input bit must_drop, input string when);
    logic [31:0] lane_flags;
    logic [31:0] link_flags;
    logic [15:0] lane_allowed;
    logic [16:0] link_allowed;
    logic [15:0] lane_needed;
    logic [16:0] link_needed;
    lane_allowed = 0;
    link_allowed = 0;
    lane_needed = 0;
    link_needed = 0;
    for (int n = 0; n < 4; n++)
      if (lanes[n]) begin
        lane_allowed[4 * n + LANE_LANE_DOWN] = 1;
        link_allowed[8 * (n / 2) +: 8] = 8'h37;
        if (must_drop) begin
          lane_needed[4 * n + LANE_LANE_DOWN] = 1;
          link_needed[8 * (n / 2) + LINK_LINK_DOWN] = 1;
        end
      end

    // Flags once the links are back
    cycles(300);
    wait_links_up(2'b11, 6000);
    lock_settled = 1;
    cycles(100);
    reg_read(REG_LANE_FLAGS, lane_flags);
    reg_read(REG_LINK_FLAGS, link_flags);
    lock_rounds++;
    if ((lane_flags & 32'h0000_2222) != 0)
      lock_overflows++;
    if ((lane_flags[15:0] & ~lane_allowed) != 0 || (lane_flags[15:0] & lane_needed) != lane_needed)
      fail($sformatf("%s: LANE_FLAGS %08h, LANE_DOWN %04h allowed and %04h required", when, lane_flags, lane_allowed,
                     lane_needed));
    if ((link_flags[16:0] & ~link_allowed) != 0 || (link_flags[16:0] & link_needed) != link_needed)
      fail($sformatf("%s: LINK_FLAGS %08h, %05h allowed and %05h required", when, link_flags, link_allowed, link_needed));
    reg_write(REG_LANE_FLAGS, 32'h0000_FFFF);
    reg_write(REG_LINK_FLAGS, 32'h0001_FFFF);
  endtask

  // Frames that have passed the node's ports but not its receive path when bit lock falls are lost
  // with the lane reset, so the far node's refusal judge lets go those that reached the ports up to
  // 16 cycles after the fall
  function automatic void lock_let_go();
    longint from;
    from = far.rx_cycle + 16 - far.JUDGE_SETTLE_CYCLES;
    if (far.settle_cycle < from)
      far.settle_cycle = from;
  endfunction

  // With both links down at the node, the ACKs that the far node sent from LOCK_ACK_FLIGHT_NS before
  // the fall until the links are up again can be lost on both, so a replay of the frames they cover
  // is no fault
  localparam real LOCK_ACK_FLIGHT_NS = 600.0;
  bit lock_settled = 1;

  task automatic lock_forget_acks(input real from_ns);
    while (!lock_settled) begin
      for (int i = 0; i < 256; i++)
        if (far.ack_timed[i] && far.ack_time[i] >= from_ns)
          far.ack_timed[i] = 0;
      cycles(1);
    end
  endtask

  task automatic lock_round(input logic [3:0] lanes, input real low_ns, input real offset_ns, input bit must_drop,
                            input string when);
    logic [31:0] status;
    logic [1:0]  response;
    real         fall;
    int          first;
    first = -1;
    for (int n = 3; n >= 0; n--)
      if (lanes[n]) begin
        first = n;
        far.report_watch[n / 2] = 0;
      end

    // The drop, placed from a core_clk edge
    @(posedge core_clk);
    #(offset_ns);
    rx_lock = rx_lock & ~lanes;
    fall = $realtime;
    lock_let_go();
    if (lanes[1:0] != 0 && lanes[3:2] != 0) begin
      lock_settled = 0;
      fork
        lock_forget_acks(fall - LOCK_ACK_FLIGHT_NS);
      join_none
    end
    far.hit_cycle = '{far.rx_cycle, far.rx_cycle};
    far.disturb_cycle = far.rx_cycle;
    if (low_ns >= 1000.0) begin
      #(300.0);
      axil.read(REG_LANE_STATUS + 4 * first, status, response);
      if (response != 2'b00 || status[9:0] != 0)
        fail($sformatf("%s: LANE_STATUS %0d reads %08h (answer %0d) while bit lock is low", when, first, status, response));
      #(low_ns - ($realtime - fall));
    end else
      #(low_ns);
    rx_lock = rx_lock | lanes;
    far.hit_cycle = '{far.rx_cycle, far.rx_cycle};
    lock_judge(lanes, must_drop, when);
  endtask

  // A pulse on lane n between two rising edges, of core_clk and of rx_clkn
  task automatic lock_pulse_between(input int n, input real low_ns, input string when);
    real rise;
    real core_next;
    real lane_next;
    real start;
    far.report_watch[n / 2] = 0;
    @(posedge rx_clk[n]);
    rise = $realtime;
    core_next = core_rise_ns + period_ns;
    if (core_next <= rise)
      core_next += period_ns;
    lane_next = rise + lane_period_ns[n];
    if (core_next >= lane_next || core_next - rise >= lane_next - core_next)
      start = rise + ((core_next < lane_next ? core_next : lane_next) - rise - low_ns) / 2.0;
    else
      start = core_next + (lane_next - core_next - low_ns) / 2.0;
    #(start - $realtime);
    rx_lock[n] = 0;
    far.hit_cycle[n / 2] = far.rx_cycle;
    far.disturb_cycle = far.rx_cycle;
    lock_let_go();
    #(low_ns);
    rx_lock[n] = 1;
    lock_judge(4'b0001 << n, 0, when);
  endtask

  task automatic test_lock_drop();
    int  together [6] = '{20, 45, 260, 900, 2500, 5000};
    real phase [6] = '{0.4, 3.3, 7.1, 9.6, 5.2, 1.8};
    int  alone [4] = '{30, 400, 1500, 120};
    real short_ns [8] = '{0.1, 0.35, 0.6, 0.9, 1.2, 1.5, 1.8, 2.0};
    real pulse_ns [8] = '{1.0, 2.3, 3.5, 4.8, 6.0, 7.2, 8.6, 10.0};
    bring_up();
    reg_write(REG_RETRY_TIMEOUT, 32'd600);
    traffic(1, 'hF, 'hF, 1, 200);
    cycles(600);
    reg_write(REG_LANE_FLAGS, 32'h0000_FFFF);
    reg_write(REG_LINK_FLAGS, 32'h0001_FFFF);

    // All four lanes together
    foreach (together[i])
      lock_round(4'b1111, 10.0 * together[i], phase[i], 1, $sformatf("rx_lock0 to 3 low for %0d cycles", together[i]));

    // One lane alone
    foreach (alone[n])
      lock_round(4'b0001 << n, 10.0 * alone[n], phase[n + 1], 1, $sformatf("rx_lock%0d low for %0d cycles", n, alone[n]));

    // Shorter than a core cycle, holding no edge of core_clk or of the lane clock
    foreach (short_ns[i])
      lock_pulse_between(i % 4, short_ns[i], $sformatf("rx_lock%0d low for %0.2f ns between clock edges", i % 4,
                                                      short_ns[i]));

    // One to ten nanoseconds at several phases
    foreach (pulse_ns[i])
      lock_round(4'b0001 << ((i + 1) % 4), pulse_ns[i], phase[i % 6], 0,
                 $sformatf("rx_lock%0d low for %0.1f ns", (i + 1) % 4, pulse_ns[i]));
    drain();
    $display("FIGURE lock_drop_rounds %0d", lock_rounds);
    $display("FIGURE lock_drop_eb_overflow_rounds %0d", lock_overflows);
  endtask

  // One bad lane word in place of an IDLE while the other lane of the link carries IDLE. Each must
  // count exactly one code error, on its own lane.
  task automatic test_code_error_once();
    int          order [4] = '{0, 2, 1, 3};
    logic [17:0] bad [2] = '{{2'b01, 16'h123C}, {2'b10, 16'h1200}};
    int          count;
    int          count_max;
    bring_up();
    cycles(300);
    count_max = 0;
    foreach (order[i])
      for (int w = 0; w < 2; w++) begin
        for (int m = 0; m < 4; m++)
          reg_write(REG_CODE_ERRORS + 4 * m, 32'h0);
        lane_swap(order[i], bad[w]);
        cycles(200);
        if (lane_swaps_left(order[i]) != 0)
          fail($sformatf("lane %0d: no IDLE word was replaced", order[i]));
        for (int m = 0; m < 4; m++) begin
          read_counter(REG_CODE_ERRORS + 4 * m, count);
          if (m == order[i] && count > count_max)
            count_max = count;
          if (count != (m == order[i] ? 1 : 0))
            fail($sformatf("word %05h on lane %0d: CODE_ERRORS %0d is %0d, expected %0d", bad[w], order[i], m, count,
                           m == order[i] ? 1 : 0));
        end
      end
    $display("FIGURE code_error_once_words 8");
    $display("FIGURE code_error_once_count_max %0d", count_max);
  endtask

  // Credit returns on a spliced link
  // The far node's pool grants by use and its VCs start and stop, so the node asks credit back often
  // and the far node's RETURN_ACKs cross link 0 while lane 1's byte offset slips. The slots that the
  // node promises a VC are judged against the far node's credit taken RETURNS_LAG cycles apart, so
  // that grants, frames and RETURN_ACKs still on their way, and a refresh that brings them again, are
  // allowed for. The far node's 8-bit counts wrap within that time on a busy VC, so the bench adds up
  // their steps.
  localparam int RETURNS_SLIPS = 200;
  localparam int RETURNS_LAG = 1024;
  localparam int RETURNS_STALL = 2000;
  localparam int RETURNS_SETTLE = 2648;

  typedef struct {
    longint     due;
    int         vc;
    int         promised;
    longint     sent;
    longint     returned;
  } returns_check_t;

  logic [7:0]     returns_seen [3][8];
  longint         returns_total [3][8];
  longint         returns_sent_history [8][2048];
  longint         returns_back_history [8][2048];
  returns_check_t returns_checks [$];
  bit             returns_watch = 0;
  bit             returns_sweeping = 0;
  longint         returns_progress [8];
  longint         returns_frames [8];
  bit [7:0]       returns_stalled = 0;
  bit [7:0]       returns_overpromised = 0;
  bit [7:0]       returns_overcredited = 0;
  int             returns_wait_max = 0;
  int             returns_excess = -1000;
  int             returns_judged = 0;
  int             returns_last_promised [8] = '{default: -1};

  always @(negedge core_clk)
    if (returns_watch) begin
      for (int v = 0; v < NUM_VC; v++) begin
        returns_total[0][v] += 8'(far.tx_credit.grant[v] - returns_seen[0][v]);
        returns_total[1][v] += 8'(far.tx_credit.sent[v] - returns_seen[1][v]);
        returns_total[2][v] += 8'(far.tx_credit.returned[v] - returns_seen[2][v]);
        returns_seen[0][v] = far.tx_credit.grant[v];
        returns_seen[1][v] = far.tx_credit.sent[v];
        returns_seen[2][v] = far.tx_credit.returned[v];
        returns_sent_history[v][cycle % 2048] = returns_total[1][v];
        returns_back_history[v][cycle % 2048] = returns_total[2][v];

        // Frames waiting at the far node must move
        if (far.source[v].size() == 0 || sink.dest_frames[v] != returns_frames[v]) begin
          returns_progress[v] = cycle;
          returns_frames[v] = sink.dest_frames[v];
        end else begin
          if (int'(cycle - returns_progress[v]) > returns_wait_max)
            returns_wait_max = int'(cycle - returns_progress[v]);
          if (cycle - returns_progress[v] > RETURNS_STALL && !returns_stalled[v]) begin
            returns_stalled[v] = 1;
            fail($sformatf("VC %0d: %0d words wait at the far node and no frame of the VC has left m_axis for %0d cycles (VC_STATUS promised at last read %0d, far node credit %0d: G %0d S %0d R %0d)",
                           v, far.source[v].size(), RETURNS_STALL, returns_last_promised[v], far.tx_credit.credit(v),
                           far.tx_credit.grant[v], far.tx_credit.sent[v], far.tx_credit.returned[v]));
          end
        end
      end

      // Slots promised against the far node's credit: its grant RETURNS_LAG cycles after the read, its
      // frames and returned count RETURNS_LAG cycles before it
      while (returns_checks.size() != 0 && returns_checks[0].due <= cycle) begin
        returns_check_t check;
        int             bound;
        check = returns_checks.pop_front();
        bound = int'(returns_total[0][check.vc] - check.sent - check.returned);
        returns_judged++;
        if (check.promised - bound > returns_excess)
          returns_excess = check.promised - bound;
        if (check.promised > bound && !returns_overpromised[check.vc]) begin
          returns_overpromised[check.vc] = 1;
          fail($sformatf("VC_STATUS %0d shows %0d receive slots promised, the far node holds at most %0d credits for the VC (G %0d, and S %0d and R %0d from %0d cycles before the read, counted from the start of the watch)",
                         check.vc, check.promised, bound, returns_total[0][check.vc], check.sent, check.returned,
                         RETURNS_LAG));
        end
      end
    end

  // The node sends nothing, so its transmit credit can only lag the far node's count of it
  task automatic returns_sweep();
    logic [31:0]    status;
    longint         start;
    int             granted;
    returns_check_t check;
    while (returns_sweeping)
      for (int v = 0; v < NUM_VC; v++) begin
        start = cycle;
        check.vc = v;
        check.sent = returns_sent_history[v][(start - RETURNS_LAG) % 2048];
        check.returned = returns_back_history[v][(start - RETURNS_LAG) % 2048];
        granted = far.rx_credit.outstanding(v);
        reg_read(REG_VC_STATUS + 4 * v, status);
        if (far.rx_credit.outstanding(v) > granted)
          granted = far.rx_credit.outstanding(v);
        if (int'(status[7:0]) > granted && !returns_overcredited[v]) begin
          returns_overcredited[v] = 1;
          fail($sformatf("VC_STATUS %0d shows transmit credit %0d, the far node has %0d granted and not given back",
                         v, status[7:0], granted));
        end
        check.promised = int'(status[15:8]);
        check.due = cycle + RETURNS_LAG;
        returns_last_promised[v] = check.promised;
        returns_checks.push_back(check);
      end
  endtask

  // A VC is on for three rounds and off for three, and the VCs are out of step
  function automatic int returns_mask(input int round);
    int mask;
    mask = 0;
    for (int v = 0; v < NUM_VC; v++)
      if ((round + 2 * v) % 6 < 3)
        mask |= 1 << v;
    return mask;
  endfunction

  task automatic test_spliced_returns();
    int slips;
    int returns;
    far.grant_pool = 1;
    far.queue_words = 16;
    bring_up();
    traffic(1, 0, returns_mask(0), 1, 4);
    cycles(1000);
    for (int v = 0; v < NUM_VC; v++) begin
      returns_progress[v] = cycle;
      returns_frames[v] = sink.dest_frames[v];
      returns_seen[0][v] = far.tx_credit.grant[v];
      returns_seen[1][v] = far.tx_credit.sent[v];
      returns_seen[2][v] = far.tx_credit.returned[v];
      returns_total[0][v] = int'(far.tx_credit.grant[v]);
      returns_total[1][v] = int'(far.tx_credit.sent[v]);
      returns_total[2][v] = int'(far.tx_credit.returned[v]);
    end
    returns_watch = 1;
    cycles(RETURNS_LAG);
    returns_sweeping = 1;
    fork
      returns_sweep();
    join_none

    // Byte slips of lane 1 while the VCs take turns, on past a fault of the transmit credit
    slips = 0;
    for (int round = 0; round < RETURNS_SLIPS && returns_overpromised == 0 && returns_stalled == 0; round++) begin
      far.traffic_vc_mask = returns_mask(round + 1);
      lane_byte_shift[1] = !lane_byte_shift[1];
      link_hit_left[0] = CLOCK_SLIP_SETTLE;
      far.report_watch[0] = 0;
      slips++;
      cycles(SPLICE_PERIOD);
    end
    returns_sweeping = 0;
    cycles(RETURNS_LAG + 200);
    returns_watch = 0;
    if (returns_judged == 0)
      fail("no read of VC_STATUS was judged");
    returns = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      returns += far.vc_returns[v];
      if (far.vc_returns[v] == 0)
        fail($sformatf("VC %0d never gave credit back", v));
    end
    $display("FIGURE spliced_returns_slips %0d", slips);
    $display("FIGURE spliced_returns_returns %0d", returns);
    $display("FIGURE spliced_returns_promise_excess %0d", returns_excess);
    $display("FIGURE spliced_returns_wait_max %0d", returns_wait_max);
    $display("spliced returns: %0d reads of VC_STATUS judged", returns_judged);

    drain();
    cycles(RETURNS_SETTLE);
    wait_links_up(2'b11);
    credit_agree_check("after the slips with credit returns");
  endtask

  // Far side of link 1 silent
  // The far node's lane 2 drops 16 words, so lane 3 lags it by more than the far node's deskew queue
  // holds. Its link 1 stays down with both lanes ACTIVE and sends only IDLE, ALIGN and SKIP, while the
  // node's side of link 1 stays up and heard. Lane 3 drops 16 words in turn to end it, because a delay
  // that grows leaves the lane without a word and resets it.
  localparam int HALF_LINK_SKEW = 16;
  localparam int HALF_LINK_SETTLE = 2000;
  localparam int HALF_LINK_WINDOW = 4000;
  localparam int HALF_LINK_WINDOWS = 2;
  localparam real HALF_LINK_TX_FLOOR = 60.0;

  task automatic half_link_state(input string when);
    logic [31:0] status;
    reg_read(REG_LINK_STATUS + 4, status);
    if (!status[0])
      fail($sformatf("%s: LINK_STATUS 1 reads %08h, the node's side of link 1 is down", when, status));
    if (far.link_up[1])
      fail($sformatf("%s: the far node's link 1 is up with lane 3 %0d words behind lane 2", when, HALF_LINK_SKEW));
    if (far.lane_state[2] != STATE_ACTIVE || far.lane_state[3] != STATE_ACTIVE)
      fail($sformatf("%s: the far node's lanes 2 and 3 are not both ACTIVE", when));
  endtask

  task automatic test_half_link();
    real tx_rate;
    real rx_rate;
    real tx_min;
    real rx_min;
    far.rx_delay = '{4, 4, 4 + HALF_LINK_SKEW, 4 + HALF_LINK_SKEW};
    bring_up();
    traffic(1, (1 << NUM_VC) - 1, (1 << NUM_VC) - 1, 64, 64);
    cycles(2000);

    // The link counts as hit until it is up again at the far node
    link_hit_left[1] = 1_000_000;
    far.rx_delay[2] = 4;
    cycles(HALF_LINK_SETTLE);
    half_link_state("fault settled");

    tx_min = 1.0e9;
    rx_min = 1.0e9;
    for (int window = 0; window < HALF_LINK_WINDOWS; window++) begin
      measure(HALF_LINK_WINDOW, tx_rate, rx_rate);
      $display("[%0t] half link window %0d: %0.2f words in 72 to the far node, %0.2f from it", $time, window,
               tx_rate, rx_rate);
      if (tx_rate < tx_min)
        tx_min = tx_rate;
      if (rx_rate < rx_min)
        rx_min = rx_rate;
      half_link_state($sformatf("window %0d", window));
    end
    $display("FIGURE half_link_tx_words_per_72_min %0.2f", tx_min);
    $display("FIGURE half_link_rx_words_per_72_min %0.2f", rx_min);
    if (tx_min < HALF_LINK_TX_FLOOR)
      fail($sformatf("transmit moved %0.2f words in 72 cycles in a window of %0d with the far side of link 1 silent, at least %0.0f required",
                     tx_min, HALF_LINK_WINDOW, HALF_LINK_TX_FLOOR));

    // Lanes of link 1 equal again
    far.rx_delay[3] = 4;
    wait_links_up(2'b11);
    link_hit_left[1] = CLOCK_SLIP_SETTLE;
    drain();
    cycles(1200);
    wait_links_up(2'b11);
    credit_agree_check("after the far side of link 1 came back");
  endtask

  // Far side of link 0 silent, with both links' ALIGN pairs in one cycle
  // As half_link with the links swapped: the far node's lane 0 drops 16 words, so its link 0 stays down
  // with both lanes ACTIVE and sends no FCT, and its last count of the busy VC is left pending in the
  // node. Link 1's harness mirrors link 0's (lane 2 as lane 1, lane 3 as lane 0), so the later lane of
  // each link has the same delay and phase, and both ALIGN pairs leave the node's deskew in one cycle.
  // VC 1 alone sends full frames, so its grant moves on link 1 alone at the vouch that link 0 shares.
  localparam int SWAPPED_VC = 1;
  localparam int SWAPPED_ALIGN_PHASE = 96;
  localparam int SWAPPED_SETTLE = 2000;
  localparam int SWAPPED_WINDOW = 2000;
  localparam int SWAPPED_WINDOWS_MAX = 20;
  localparam int SWAPPED_GRANT_PAST = 320;
  localparam real SWAPPED_TX_FLOOR = 60.0;
  localparam real SWAPPED_PAIRED_FLOOR = 0.9;
  localparam int SWAPPED_HOLD_PAST = 192;
  localparam int SWAPPED_HOLD = 1500;
  localparam int SWAPPED_HOLD_SETTLE = 600;

  // Vouch marks of the node's links, set from the design by birdwing_sfn_vc_tb and left at 0 by the
  // sign-off bench. They only confirm the setup.
  logic [1:0] vouch_probe = 2'b00;
  bit         swapped_probe = 0;
  int         swapped_vouches [2] = '{0, 0};
  int         swapped_paired = 0;

  always @(negedge core_clk)
    if (swapped_probe) begin
      for (int l = 0; l < 2; l++)
        if (vouch_probe[l])
          swapped_vouches[l]++;
      if (vouch_probe == 2'b11)
        swapped_paired++;
    end

  // The far node's grant of the busy VC without wraps, and its last count of that VC on link 0 as it
  // leaves the far node's lane ports
  bit         swapped_watch = 0;
  longint     swapped_grant = 0;
  logic [7:0] swapped_grant_last;
  longint     swapped_last_count = 0;
  int         swapped_link0_fcts = 0;

  always @(negedge core_clk)
    if (swapped_watch) begin
      swapped_grant += longint'(8'(far.rx_credit.grant[SWAPPED_VC] - swapped_grant_last));
      swapped_grant_last = far.rx_credit.grant[SWAPPED_VC];
    end

  // Link 1's counts of that VC beyond link 0's last one before link 1's next ALIGN, which the vouch of
  // that ALIGN pair takes ahead of link 0's count
  int         swapped_counts_before_align = 0;
  bit         swapped_align_seen = 0;

  always @(negedge far_clk)
    if (swapped_watch) begin
      if (far_k[0] == 2'b01 && far_data[0] == {8'(SWAPPED_VC), K_FCT} &&
          far.lane_state[0] == STATE_ACTIVE && far.lane_state[1] == STATE_ACTIVE) begin
        swapped_last_count = swapped_grant - longint'(8'(far.rx_credit.grant[SWAPPED_VC] - far_data[1][7:0]));
        swapped_link0_fcts++;
        swapped_counts_before_align = 0;
        swapped_align_seen = 0;
      end
      if (far_k[2] == 2'b01 && far_data[2] == {8'(SWAPPED_VC), K_FCT} && far_data[3][7:0] != 8'(swapped_last_count) &&
          !swapped_align_seen)
        swapped_counts_before_align++;
      if ({far_k[2], far_data[2]} == lane_control(TYPE_ALIGN))
        swapped_align_seen = 1;
    end

  task automatic swapped_state(input string when);
    logic [31:0] status;
    reg_read(REG_LINK_STATUS, status);
    if (!status[0])
      fail($sformatf("half_swapped not set up at %s: LINK_STATUS 0 reads %08h, the node's side of link 0 is down",
                     when, status));
    if (far.link_up[0])
      fail($sformatf("half_swapped not set up at %s: the far node's link 0 is up with lane 1 %0d words behind lane 0",
                     when, HALF_LINK_SKEW));
    if (far.lane_state[0] != STATE_ACTIVE || far.lane_state[1] != STATE_ACTIVE)
      fail($sformatf("half_swapped not set up at %s: the far node's lanes 0 and 1 are not both ACTIVE", when));
  endtask

  // The far node holds its grants while the busy VC keeps offering frames, so a transmit credit above
  // the grant shows as frames beyond it
  int swapped_beyond = 0;

  task automatic swapped_hold(input string when);
    int violations;
    violations = far.credit_violations;
    far.grant_hold = 1;
    cycles(SWAPPED_HOLD);
    if (far.credit_violations != violations)
      fail($sformatf("%s: the node sent %0d frames beyond the far node's grant while it held its grants for %0d cycles",
                     when, far.credit_violations - violations, SWAPPED_HOLD));
    swapped_beyond += far.credit_violations - violations;
    far.grant_release();
  endtask

  task automatic test_half_swapped();
    real    tx_rate;
    real    tx_min;
    real    paired_share;
    longint past;
    int     windows;
    int     violations;
    int     fcts_settled;
    int     most;
    int     align_phase;
    bit     held;

    lane_delay = '{4, 8, 8, 4};
    lane_phase_ns = '{1.3, 6.1, 6.1, 1.3};
    lane_data_delay_ns = '{2.0, 4.5, 4.5, 2.0};
    far.rx_delay = '{4 + HALF_LINK_SKEW, 4 + HALF_LINK_SKEW, 4, 4};

    // The far node's marker count starts 96 cycles on from the node's, which puts its ALIGN about 200
    // cycles after the node's ALIGN reaches it. Its link 0 goes down at that arrival, so link 1 brings
    // several counts of the busy VC between link 0's last count and the next ALIGN pair.
    if (!$value$plusargs("swapped_align_phase=%d", align_phase))
      align_phase = SWAPPED_ALIGN_PHASE;
    reset_all();
    far.align_count = 8'(align_phase);
    lanes_start();
    wait_links_up(2'b11);
    traffic(1, 1 << SWAPPED_VC, 0, 64, 64);
    cycles(1500);
    swapped_grant_last = far.rx_credit.grant[SWAPPED_VC];
    swapped_grant = longint'(swapped_grant_last);
    swapped_watch = 1;
    cycles(500);
    if (swapped_link0_fcts == 0)
      fail($sformatf("half_swapped not set up: the far node sent no FCT of VC %0d on link 0 in 500 cycles", SWAPPED_VC));

    // Far side of link 0 silent; the link counts as hit until it is up again at the far node
    link_hit_left[0] = 1_000_000;
    swapped_probe = 1;
    far.rx_delay[0] = 4;
    cycles(SWAPPED_SETTLE);
    swapped_state("fault settled");
    fcts_settled = swapped_link0_fcts;
    violations = far.credit_violations;

    // Windows of traffic until the far node's grant is well over a wrap past link 0's last count
    tx_min = 1.0e9;
    windows = 0;
    held = 0;
    past = swapped_grant - swapped_last_count;
    while (past < SWAPPED_GRANT_PAST && windows < SWAPPED_WINDOWS_MAX) begin
      longint start;
      longint words;
      int     window_failures;
      start = cycle;
      words = far.words_accepted;

      // VC_STATUS read over and over, until a read fails in this window
      window_failures = failures;
      while (cycle - start < SWAPPED_WINDOW) begin
        past = swapped_grant - swapped_last_count;
        if (failures == window_failures)
          credit_bound_check($sformatf("grant of VC %0d %0d past link 0's last count", SWAPPED_VC, past));
        cycles(50);
      end
      tx_rate = 72.0 * real'(far.words_accepted - words) / real'(cycle - start);
      past = swapped_grant - swapped_last_count;
      $display("[%0t] half swapped window %0d: %0.2f words in 72 to the far node, grant of VC %0d %0d past link 0's last count",
               $time, windows, tx_rate, SWAPPED_VC, past);
      if (tx_rate < tx_min)
        tx_min = tx_rate;
      if (far.credit_violations != violations)
        fail($sformatf("window %0d with the far side of link 0 silent: the node sent %0d frames beyond the far node's grant",
                       windows, far.credit_violations - violations));
      violations = far.credit_violations;
      swapped_state($sformatf("window %0d", windows));
      windows++;
      if (!held && past >= SWAPPED_HOLD_PAST) begin
        swapped_hold($sformatf("grant of VC %0d %0d past link 0's last count", SWAPPED_VC, past));
        held = 1;
        violations = far.credit_violations;
        cycles(SWAPPED_HOLD_SETTLE);
      end
    end
    swapped_hold($sformatf("grant of VC %0d %0d past link 0's last count", SWAPPED_VC, swapped_grant - swapped_last_count));
    swapped_probe = 0;
    swapped_watch = 0;

    most = swapped_vouches[0] > swapped_vouches[1] ? swapped_vouches[0] : swapped_vouches[1];
    paired_share = real'(swapped_paired) / real'(most > 0 ? most : 1);
    $display("half swapped: %0d and %0d vouches on links 0 and 1, %0d in one cycle", swapped_vouches[0], swapped_vouches[1],
             swapped_paired);
    $display("FIGURE half_swapped_vouches_paired_percent %0.1f", 100.0 * paired_share);
    $display("FIGURE half_swapped_counts_before_align %0d", swapped_counts_before_align);
    $display("FIGURE half_swapped_grant_past_last_count %0d", past);
    $display("FIGURE half_swapped_tx_words_per_72_min %0.2f", tx_min);
    $display("FIGURE half_swapped_credit_excess %0d", credit_excess);
    $display("FIGURE half_swapped_beyond_grant %0d", swapped_beyond);
    if (paired_share < SWAPPED_PAIRED_FLOOR || swapped_vouches[0] < windows * SWAPPED_WINDOW / 512)
      fail($sformatf("half_swapped not set up: %0d of %0d vouches of link 0 and %0d of link 1 fell in one cycle",
                     swapped_paired, swapped_vouches[0], swapped_vouches[1]));
    if (swapped_counts_before_align == 0)
      fail($sformatf("half_swapped not set up: link 1 brought no count of VC %0d beyond link 0's last one before its next ALIGN",
                     SWAPPED_VC));
    if (swapped_link0_fcts != fcts_settled)
      fail($sformatf("half_swapped not set up: the far node sent an FCT of VC %0d on link 0 after the fault had settled",
                     SWAPPED_VC));
    if (past < SWAPPED_GRANT_PAST)
      fail($sformatf("the far node's grant of VC %0d moved %0d past link 0's last count in %0d windows of %0d cycles, at least %0d required",
                     SWAPPED_VC, past, windows, SWAPPED_WINDOW, SWAPPED_GRANT_PAST));
    if (tx_min < SWAPPED_TX_FLOOR)
      fail($sformatf("transmit moved %0.2f words in 72 cycles in a window of %0d with the far side of link 0 silent, at least %0.0f required",
                     tx_min, SWAPPED_WINDOW, SWAPPED_TX_FLOOR));

    // Lanes of link 0 equal again
    far.rx_delay[1] = 4;
    wait_links_up(2'b11);
    link_hit_left[0] = CLOCK_SLIP_SETTLE;
    drain();
    cycles(1200);
    wait_links_up(2'b11);
    credit_agree_check("after the far side of link 0 came back");
  endtask

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("timeout_cycles=%d", limit))
      limit = 200000;
    #(real'(limit) * 10.0);
    $display("[%0t] watchdog: %0d cycles", $time, limit);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real far_period;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("far_period_ns=%f", far_period))
      far.period_ns = far_period;
    else
      far.period_ns = 9.999;
    for (int n = 0; n < 4; n++)
      lane_period_ns[n] = far.period_ns;
    far.quiet = !$test$plusargs("far_verbose");
    far.trace_fct = $test$plusargs("trace_fct");
    far.trace_restart = $test$plusargs("trace_restart");
    axil.trace = $test$plusargs("trace_axil");
    source.trace = $test$plusargs("trace_axis");
    $display("test %s, core_clk %0.3f ns, far node %0.3f ns", test_name, period_ns, far.period_ns);
    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "link_drop":  test_link_drop();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "reset_lane": begin
        test_reset_lane();
        test_fast_lane();
      end
      "errors":     test_errors();
      "offset":     test_offset();
      "fast_lane":  test_fast_lane();
      "management": begin
        test_management();
        test_test_mode();
      end
      "release":    begin
        test_release();
        test_mixed();
      end
      "vc_switch":  begin
        lanes_start();
        vc_switch();
      end
      "vc_switch_lost_return": begin
        lanes_start();
        vc_switch(1);
      end
      "single_vc":  test_single_vc();
      "mixed":      test_mixed();
      "short_frames": begin
        test_short_frames(0);
        test_short_frames(1);
      end
      "short_frames_lost_word": test_short_frames(1);
      "contention": test_contention();
      "test_mode":  test_test_mode();
      "spliced_words": test_spliced_words();
      "spliced_lone": test_spliced_lone();
      "spliced_refresh": test_spliced_refresh();
      "spliced_offset": test_spliced_offset();
      "spliced_refresh_returns": test_spliced_refresh_returns();
      "short_retry": test_short_retry();
      "sent_counts": test_sent_counts();
      "lane_livelock": test_lane_livelock();
      "fill_level": test_fill_level();
      "open_order": test_open_order();
      "lock_drop": test_lock_drop();
      "code_error_once": test_code_error_once();
      "spliced_returns": test_spliced_returns();
      "half_link": test_half_link();
      "half_swapped": test_half_swapped();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    credit_judge_end();
    board.final_check();
    if (g_lane[0].channel.illegal_words + g_lane[1].channel.illegal_words +
        g_lane[2].channel.illegal_words + g_lane[3].channel.illegal_words != 0)
      fail("the far node sent words that the interface does not define");
    far.print_statistics();
    $display("FIGURE cycles %0d", cycle);
    $display("scoreboard: %0d packets to the far node, %0d on m_axis, %0d errors, %0d and %0d words lost to resets",
             board.packets_checked[ENDPOINT_FAR], board.packets_checked[ENDPOINT_NODE], board.errors,
             board.words_lost[ENDPOINT_FAR], board.words_lost[ENDPOINT_NODE]);
    if (failures == 0 && board.errors == 0 && far.protocol_errors == 0 && axil.errors == 0 && sink.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// Sign-off bench, with the design at its default parameters
module birdwing_sfn_tb;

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

endmodule
