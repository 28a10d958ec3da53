`timescale 1ns/1ps
// Unit bench of one link's receive path: two lane_rx, two lane_ctrl and one multilane
module lane_link_tb;
  import sfn_pkg::*;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real CORE_EDGE_NS   = 5.0;
  localparam int  RING           = 1024;
  localparam int  ARM_LEAD       = 40;
  localparam int  STEER_EDGES    = 12;
  localparam real STEER_MAX_NS   = 1.5;
  localparam real STEP_MAX_NS    = 5.0;
  localparam int  CONFIGS        = 8;
  localparam int  PERIODS        = 40;
  localparam logic [15:0] UPPER_MASK = 16'h5A3C;

  // Core clock and reset

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;
  longint cycle = 0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // Lane and link signals

  logic [1:0]       rx_lock = 2'b00;
  wire  [1:0]       lane_clear;
  wire  [1:0]       comp_drop;
  wire  [1:0]       comp_repeat;
  wire  [1:0]       comp_done;
  wire  [1:0]       skip_seen;
  wire  [1:0][15:0] word_data;
  wire  [1:0][1:0]  word_k;
  wire  [1:0]       word_valid;
  wire  [1:0][3:0]  fill;
  wire  [1:0]       running;
  wire  [1:0]       overflow_event;
  wire  [1:0]       code_error_event;
  wire  [1:0][1:0]  rx_status;
  wire  [1:0][1:0]  lane_state;
  wire  [1:0]       lane_active;
  wire  [1:0]       lane_down_event;
  wire  [1:0]       init_timeout_event;
  wire  [1:0][15:0] tx_lane_data;
  wire  [1:0][1:0]  tx_lane_k;
  wire  [1:0]       tx_clk;
  wire  [1:0][15:0] tx_data;
  wire  [1:0][1:0]  tx_k;
  wire  [31:0]      link_data;
  wire  [3:0]       link_k;
  wire              link_valid;
  wire              link_up;
  wire              deskewed;
  wire              deskew_error;

  // Settings of the far node and the harness, per configuration
  real far_period_ns = 10.0;
  int  harness [2] = '{4, 4};
  real data_delay_ns [2] = '{2.0, 4.5};
  real phase_target [2] = '{1.0, 6.0};
  bit  phase_set [2] = '{0, 0};
  longint far_start = 0;
  longint edge_base [2] = '{0, 0};

  // Far node

  typedef enum int {FAR_RESET, FAR_STARTED, FAR_CONNECTING, FAR_ACTIVE} far_state_t;

  far_state_t  far_state [2];
  int          far_timer [2];
  int          far_run [2];
  bit          far_init2_seen [2];
  bit          data_on = 1'b0;
  longint      far_count = 0;
  logic [17:0] far_ring [2][RING];
  logic [15:0] lfsr = 16'hACE1;
  logic [15:0] seq_sent = 16'h0000;

  function automatic logic [17:0] lane_control(input logic [7:0] word_type);
    return {2'b01, word_type, K_COMMA};
  endfunction

  // Phase steps

  typedef enum int {STEP_DELAY, STEP_ADVANCE} step_t;

  bit     trace = 1'b0;
  bit     trials_on = 1'b0;
  bit     trial_armed [2] = '{0, 0};
  longint trial_edge [2];
  step_t  trial_step [2];
  real    trial_margin [2];
  real    trial_overshoot [2];
  int     trials = 0;
  int     trials_aborted = 0;
  int     lead_lane = -1;

  // Fill band of compensation (Birdwing-SFN specification, Clock compensation). Both fills at 3 or
  // more, or either at 4 or more, call for a drop, and either at 1 or less for a repeat.
  function automatic bit compensation_due(input logic [3:0] fill0, input logic [3:0] fill1);
    return (fill0 >= 4'd3 && fill1 >= 4'd3) || fill0 >= 4'd4 || fill1 >= 4'd4 || fill0 <= 4'd1 || fill1 <= 4'd1;
  endfunction

  // A trial steps the clock of the leading lane across a core_clk edge at the buffer write of its
  // SKIP (delay, the fill falls) or of the word after it (advance, the fill rises), so that the
  // read side sees the new fill in the cycle in which it consumes that SKIP. Every fourth trial is
  // placed one edge earlier or later. The step is chosen from the fills, so that they never differ
  // by more than one: 2 and 2 take a delay, 2 and 3 an advance, 3 and 2 a delay that evens them.
  function automatic void arm_trial(input longint skip_index);
    int lane;
    int other;
    int offset;
    if (!trials_on || lead_lane < 0)
      return;
    lane = lead_lane;
    other = 1 - lane;
    if (fill[lane] == 4'd2 && fill[other] == 4'd2) begin
      trial_step[lane] = STEP_DELAY;
      offset = 0;
    end else if (fill[lane] == 4'd2 && fill[other] == 4'd3) begin
      trial_step[lane] = STEP_ADVANCE;
      offset = 1;
    end else if (fill[lane] == 4'd3 && fill[other] == 4'd2) begin
      trial_step[lane] = STEP_DELAY;
      offset = 0;
    end else begin
      return;
    end
    if (trials % 4 == 3)
      offset += (trials % 8 == 3) ? -1 : 1;
    trial_edge[lane] = skip_index + edge_base[lane] + harness[lane] + 1 + offset;
    trial_margin[lane] = 0.4 + 0.15 * real'(trials % 7);
    trial_overshoot[lane] = 0.3 + 0.1 * real'((trials * 37) % 27);
    trial_armed[lane] = 1'b1;
    if (trace)
      $display("[%0t] trial %0d on lane %0d: %s at edge %0d, fills %0d and %0d", $time, trials, lane,
               trial_step[lane].name(), trial_edge[lane], fill[0], fill[1]);
    trials++;
  endfunction

  // Place of an edge after the last core_clk edge before it, 0 to 10 ns
  function automatic real core_phase(input real time_ns);
    real relative;
    relative = time_ns - CORE_EDGE_NS;
    return relative - CORE_PERIOD_NS * $floor(relative / CORE_PERIOD_NS);
  endfunction

  function automatic real clamp(input real value, input real limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  // Step of lane n's edge number edge_index, which would fall at nominal_ns
  function automatic real phase_step(input int n, input longint edge_index, input real nominal_ns);
    real phase;
    real step;
    real target;
    phase = core_phase(nominal_ns);
    // The first edge of a configuration carries far word far_start less the harness
    if (phase_set[n]) begin
      phase_set[n] = 1'b0;
      edge_base[n] = edge_index - far_start;
      step = phase_target[n] - phase;
      if (step <= 0.0)
        step += CORE_PERIOD_NS;
      return step;
    end
    if (!trial_armed[n] || edge_index < trial_edge[n] - STEER_EDGES)
      return 0.0;
    if (edge_index < trial_edge[n]) begin
      target = (trial_step[n] == STEP_DELAY) ? CORE_PERIOD_NS - trial_margin[n] : trial_margin[n];
      return clamp(target - phase, STEER_MAX_NS);
    end
    trial_armed[n] = 1'b0;
    if (trial_step[n] == STEP_DELAY)
      step = CORE_PERIOD_NS - phase + trial_overshoot[n];
    else
      step = -(phase + trial_overshoot[n]);
    if (step > STEP_MAX_NS || step < -STEP_MAX_NS) begin
      trials_aborted++;
      return 0.0;
    end
    return step;
  endfunction

  // Link words of far cycle far_count, one lane word per lane
  function automatic void far_generate();
    int          position;
    bit          both_active;
    bit          data_word;
    logic [17:0] word;
    position = int'(far_count % 256);
    both_active = (far_state[0] == FAR_ACTIVE) && (far_state[1] == FAR_ACTIVE);
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    data_word = both_active && data_on && position != 0 && position != 128 && lfsr[2:0] != 3'd0;
    for (int n = 0; n < 2; n++) begin
      case (far_state[n])
        FAR_ACTIVE: begin
          if (position == 0)
            word = lane_control(T_ALIGN);
          else if (position == 128)
            word = lane_control(T_SKIP);
          else if (data_word)
            word = {2'b00, (n == 0) ? seq_sent : seq_sent ^ UPPER_MASK};
          else
            word = lane_control(T_IDLE);
        end
        FAR_CONNECTING: word = lane_control(T_INIT2);
        default:        word = lane_control(T_INIT1);
      endcase
      far_ring[n][far_count % RING] = word;
    end
    if (data_word)
      seq_sent++;
    if (position == 128 - ARM_LEAD)
      arm_trial(far_count + ARM_LEAD);
    far_count++;
  endfunction

  function automatic logic [17:0] far_word(input int n, input longint index);
    if (index < 0)
      return lane_control(T_INIT1);
    while (far_count <= index)
      far_generate();
    return far_ring[n][index % RING];
  endfunction

  // Far lane initialization on the node's lane words (Birdwing-SFN interface, Link behaviour)
  always @(negedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      bit init1;
      bit init2;
      bit marker;
      init1  = (tx_k[n] == 2'b01) && (tx_data[n] == {T_INIT1, K_COMMA});
      init2  = (tx_k[n] == 2'b01) && (tx_data[n] == {T_INIT2, K_COMMA});
      marker = (tx_k[n] == 2'b01) && (tx_data[n] == {T_IDLE, K_COMMA} || tx_data[n] == {T_ALIGN, K_COMMA}
                                      || tx_data[n] == {T_SKIP, K_COMMA});
      case (far_state[n])
        FAR_RESET: begin
          far_timer[n]++;
          if (far_timer[n] >= 16) begin
            far_state[n] = FAR_STARTED;
            far_run[n] = 0;
          end
        end
        FAR_STARTED: begin
          far_run[n] = (init1 || init2) ? far_run[n] + 1 : 0;
          if (far_run[n] == 2) begin
            far_state[n] = FAR_CONNECTING;
            far_run[n] = 0;
            far_init2_seen[n] = 1'b0;
          end
        end
        FAR_CONNECTING: begin
          far_run[n] = init2 ? far_run[n] + 1 : 0;
          far_init2_seen[n] |= init2;
          if (far_run[n] == 4 || (marker && far_init2_seen[n]))
            far_state[n] = FAR_ACTIVE;
        end
        default: begin
          if (init1) begin
            far_state[n] = FAR_STARTED;
            far_run[n] = 0;
          end
        end
      endcase
    end
  end

  // Lanes: recovered clock, data 2.0 to 4.5 ns after its edge, and the receive units

  longint edge_count [2] = '{0, 0};

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic        clk = 1'b0;
    logic [15:0] data = 16'h0000;
    logic [1:0]  k = 2'b00;

    // Edges come from a running sum, so that a period of 9.999 ns is not rounded at every edge
    initial begin
      real         edge_ns;
      real         next_ns;
      real         fall_ns;
      logic [17:0] word;
      edge_ns = 1.0 + 3.7 * n;
      forever begin
        #(edge_ns - $realtime);
        clk = 1'b1;
        edge_count[n]++;
        next_ns = edge_ns + far_period_ns;
        next_ns += phase_step(n, edge_count[n] + 1, next_ns);
        if (trace && trial_armed[n])
          $display("[%0t] lane %0d edge %0d, next at %0.3f (phase %0.3f)", $time, n, edge_count[n] + 1, next_ns, core_phase(next_ns));
        word = far_word(n, edge_count[n] + 1 - edge_base[n] - harness[n]);
        fall_ns = edge_ns + (next_ns - edge_ns) / 2.0;
        if (data_delay_ns[n] < fall_ns - edge_ns) begin
          #(data_delay_ns[n]);
          {k, data} = word;
          #(fall_ns - $realtime);
          clk = 1'b0;
        end else begin
          #(fall_ns - $realtime);
          clk = 1'b0;
          #(edge_ns + data_delay_ns[n] - $realtime);
          {k, data} = word;
        end
        edge_ns = next_ns;
      end
    end

    lane_rx u_rx (
      .rx_clk           (clk),
      .rx_data          (data),
      .rx_k             (k),
      .rx_lock          (rx_lock[n]),
      .clk              (core_clk),
      .rst_n            (rst_n),
      .rst_port_n       (core_rst_n),
      .test_mode        (1'b0),
      .scan_en          (1'b0),
      .lane_reset       (1'b0),
      .lane_clear       (lane_clear[n]),
      .lock_sync        (),
      .comp_drop        (comp_drop[n]),
      .comp_repeat      (comp_repeat[n]),
      .comp_done        (comp_done[n]),
      .skip_seen        (skip_seen[n]),
      .word_data        (word_data[n]),
      .word_k           (word_k[n]),
      .word_valid       (word_valid[n]),
      .fill             (fill[n]),
      .running          (running[n]),
      .overflow_event   (overflow_event[n]),
      .code_error_event (code_error_event[n]),
      .rx_status        (rx_status[n])
    );

    lane_ctrl u_ctrl (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .lane_clear         (lane_clear[n]),
      .auto_start         (1'b1),
      .lane_start         (1'b0),
      .link_enable        (1'b1),
      .link_reset         (1'b0),
      .rx_word_data       (word_data[n]),
      .rx_word_k          (word_k[n]),
      .rx_word_valid      (word_valid[n]),
      .rx_running         (running[n]),
      .tx_word_data       (tx_lane_data[n]),
      .tx_word_k          (tx_lane_k[n]),
      .state              (lane_state[n]),
      .active             (lane_active[n]),
      .lane_down_event    (lane_down_event[n]),
      .init_timeout_event (init_timeout_event[n]),
      .tx_clk             (tx_clk[n]),
      .tx_data            (tx_data[n]),
      .tx_k               (tx_k[n])
    );
  end

  multilane u_multilane (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .lane_active        (lane_active),
    .lane_word_data     (word_data),
    .lane_word_k        (word_k),
    .lane_word_valid    (word_valid),
    .lane_fill          (fill),
    .comp_drop          (comp_drop),
    .comp_repeat        (comp_repeat),
    .comp_done          (comp_done),
    .skip_seen          (skip_seen),
    .rx_data            (link_data),
    .rx_k               (link_k),
    .rx_valid           (link_valid),
    .link_up            (link_up),
    .deskewed           (deskewed),
    .deskew_error_event (deskew_error),
    .tx_data            (32'h0000_0000),
    .tx_k               (4'h0),
    .tx_valid           (1'b0),
    .tx_ready           (),
    .tx_lane_data       (tx_lane_data),
    .tx_lane_k          (tx_lane_k)
  );

  // Checks

  int  failures = 0;
  bit  checking = 1'b0;
  bit  up_seen = 1'b0;
  bit  first_word = 1'b1;
  logic [15:0] seq_expected;
  int  words_checked = 0;
  int  compensations [2];
  longint last_skip [2];
  longint lead_cycles = 0;
  bit  due_before = 1'b0;
  logic [1:0][3:0] fill_before;
  int  cases = 0;
  int  cases_drop = 0;
  int  cases_repeat = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("[%0t] cycle %0d: ERROR %s", $time, cycle, message);
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if (overflow_event != 2'b00)
        fail($sformatf("EB_OVERFLOW on lanes %b, fills %0d and %0d", overflow_event, fill[0], fill[1]));
      if (code_error_event != 2'b00)
        fail($sformatf("code error on lanes %b", code_error_event));
      if (up_seen) begin
        if (!link_up)
          fail("the link went down");
        if (lane_active != 2'b11)
          fail($sformatf("a lane left ACTIVE, states %0d and %0d", lane_state[0], lane_state[1]));
        if (deskew_error)
          fail("DESKEW_ERROR");
        for (int n = 0; n < 2; n++)
          if (fill[n] < 4'd1 || fill[n] > 4'd4)
            fail($sformatf("lane %0d fill %0d outside 1 to 4", n, fill[n]));
      end
    end
  end

  // Aligned words: data words only, both halves from one link word, in order with none lost
  always @(posedge core_clk) begin
    if (checking && link_valid) begin
      if (link_k != 4'h0)
        fail($sformatf("aligned word %08h with K flags %b", link_data, link_k));
      else if (link_data[31:16] != (link_data[15:0] ^ UPPER_MASK))
        fail($sformatf("aligned word %08h: the lanes are out of step", link_data));
      else if (!first_word && link_data[15:0] != seq_expected)
        fail($sformatf("aligned word %0d where %0d was next", link_data[15:0], seq_expected));
      first_word = 1'b0;
      seq_expected = link_data[15:0] + 16'd1;
      words_checked++;
    end
  end

  // Compensation due in a cycle in which the leading lane consumes its SKIP, the other lane not yet
  always @(posedge core_clk) begin
    bit due;
    due = compensation_due(fill[0], fill[1]);
    if (checking && deskewed) begin
      // Lanes that consume their SKIPs in one cycle give no case, and trials then go to lane 0
      if (skip_seen == 2'b11 && lead_lane < 0)
        lead_lane = 0;
      for (int n = 0; n < 2; n++) begin
        if (skip_seen[n] && !skip_seen[1-n] && cycle - last_skip[1-n] > 128) begin
          if (lead_lane < 0)
            lead_lane = n;
          if (due && !due_before) begin
            cases++;
            if (fill[0] <= 4'd1 || fill[1] <= 4'd1)
              cases_repeat++;
            else
              cases_drop++;
          end
        end
        if (skip_seen[n] && cycle - last_skip[1-n] <= 128) begin
          if (trace)
            $display("[%0t] lane %0d consumed its SKIP %0d cycles after lane %0d", $time, n, cycle - last_skip[1-n], 1 - n);
          if (cycle - last_skip[1-n] > lead_cycles)
            lead_cycles = cycle - last_skip[1-n];
        end
      end
    end
    if (trace && checking && (fill != fill_before || skip_seen != 0 || comp_done != 0 || comp_drop != 0 || comp_repeat != 0))
      $display("[%0t] cycle %0d: fills %0d %0d, skip %b, drop %b, repeat %b, done %b, deskewed %b", $time, cycle,
               fill[0], fill[1], skip_seen, comp_drop, comp_repeat, comp_done, deskewed);
    fill_before = fill;
    for (int n = 0; n < 2; n++) begin
      if (skip_seen[n])
        last_skip[n] = cycle;
      if (checking && comp_done[n])
        compensations[n]++;
    end
    due_before = due;
  end

  // Configurations: far node period, harness per lane in words, lane phases and data delays

  real config_period [CONFIGS] = '{9.999, 10.001, 9.999, 10.001, 10.0, 9.999, 10.001, 9.999};
  int  config_harness0 [CONFIGS] = '{4, 7, 5, 4, 6, 4, 8, 5};
  int  config_harness1 [CONFIGS] = '{6, 4, 4, 8, 4, 7, 5, 5};
  real config_phase0 [CONFIGS] = '{1.3, 6.1, 3.7, 8.9, 0.7, 4.4, 9.2, 2.5};
  real config_phase1 [CONFIGS] = '{6.1, 2.2, 8.8, 5.0, 3.3, 7.9, 1.6, 2.5};

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic run_config(input int index);
    int start_cases;
    int start_trials;
    int start_aborted;
    int start_failures;
    int start_words;
    longint up_cycle;
    start_cases = cases;
    start_trials = trials;
    start_aborted = trials_aborted;
    start_failures = failures;
    lead_cycles = 0;

    // Reset, new harness and phases
    checking = 1'b0;
    up_seen = 1'b0;
    trials_on = 1'b0;
    data_on = 1'b0;
    lead_lane = -1;
    core_rst_n = 1'b0;
    far_period_ns = config_period[index];
    harness[0] = config_harness0[index];
    harness[1] = config_harness1[index];
    phase_target[0] = config_phase0[index];
    phase_target[1] = config_phase1[index];
    data_delay_ns[0] = 2.0 + 0.3 * index;
    data_delay_ns[1] = 4.5 - 0.3 * index;
    far_start = far_count + 16;
    phase_set[0] = 1'b1;
    phase_set[1] = 1'b1;
    for (int n = 0; n < 2; n++) begin
      far_state[n] = FAR_RESET;
      far_timer[n] = 0;
      far_run[n] = 0;
      compensations[n] = 0;
      last_skip[n] = -1000;
    end
    cycles(20);
    rx_lock = 2'b11;
    cycles(4);
    core_rst_n = 1'b1;
    wait (rst_n);
    @(posedge core_clk);
    checking = 1'b1;
    first_word = 1'b1;
    start_words = words_checked;

    // Lane initialization, then deskew on ALIGN
    fork
      wait (link_up);
      cycles(2000);
    join_any
    disable fork;
    if (!link_up) begin
      fail($sformatf("the link is not up 2000 cycles after the reset, lane states %0d and %0d",
                     lane_state[0], lane_state[1]));
      return;
    end
    up_cycle = cycle;
    if (rx_status[0] != 2'b01 || rx_status[1] != 2'b01)
      fail($sformatf("lane status %b and %b, not aligned at offset 0", rx_status[0], rx_status[1]));
    @(posedge core_clk);
    up_seen = 1'b1;
    data_on = 1'b1;

    // The first SKIP after deskew shows which lane leads
    fork
      wait (lead_lane >= 0);
      cycles(600);
    join_any
    disable fork;
    if (lead_lane < 0) begin
      fail("no SKIP seen on the lanes after deskew");
      return;
    end
    trials_on = 1'b1;
    cycles(PERIODS * 256);
    trials_on = 1'b0;
    cycles(600);

    // Drain
    data_on = 1'b0;
    cycles(300);
    if (words_checked == start_words)
      fail("no aligned word came out");
    else if (seq_expected != seq_sent)
      fail($sformatf("the last aligned word was %0d of %0d sent", seq_expected - 16'd1, seq_sent - 16'd1));
    if (compensations[0] != compensations[1])
      fail($sformatf("%0d compensations on lane 0 and %0d on lane 1", compensations[0], compensations[1]));
    if (compensations[0] == 0)
      fail("no compensation took place");
    $display("config %0d: far node %0.3f ns, harness %0d and %0d words, up at cycle %0d, lane %0d leads by up to %0d cycles, %0d trials (%0d aborted), %0d cases, %0d compensations per lane, %0d words, %0d errors",
             index, far_period_ns, harness[0], harness[1], up_cycle, lead_lane, lead_cycles,
             trials - start_trials, trials_aborted - start_aborted, cases - start_cases,
             compensations[0], words_checked - start_words, failures - start_failures);
    checking = 1'b0;
    up_seen = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(real'(CONFIGS * (PERIODS * 256 + 5000)) * CORE_PERIOD_NS);
    $display("[%0t] watchdog", $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    trace = $test$plusargs("trace");
    for (int n = 0; n < 2; n++)
      far_state[n] = FAR_RESET;
    for (int index = 0; index < CONFIGS; index++)
      run_config(index);
    $display("FIGURE lane_skip_cases %0d", cases);
    $display("FIGURE lane_skip_cases_drop %0d", cases_drop);
    $display("FIGURE lane_skip_cases_repeat %0d", cases_repeat);
    $display("FIGURE lane_trials %0d", trials);
    $display("FIGURE lane_words_checked %0d", words_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
