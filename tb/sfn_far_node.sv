`timescale 1ns/1ps
// Far node: the other end of both links, with its own transmit clock
module sfn_far_node
  import sfn_ref_model::*;
  import sfn_scoreboard_pkg::*;
#(
  parameter int NUM_VC = 4,
  parameter int RX_ENDPOINT = ENDPOINT_FAR,
  parameter int TX_ENDPOINT = ENDPOINT_NODE
) (
  input  logic             rx_side_clk,
  input  logic [3:0]       tx_clk,
  input  logic [3:0][15:0] tx_data,
  input  logic [3:0][1:0]  tx_k,
  output logic             far_clk,
  output logic [3:0][15:0] lane_data,
  output logic [3:0][1:0]  lane_k,
  output logic [3:0][63:0] lane_tag
);

  // Settings that the bench changes
  real    period_ns = 10.0;
  int     rx_delay [4] = '{4, 4, 4, 4};
  bit     rx_cut [4] = '{0, 0, 0, 0};
  int     corrupt_rx_data [2] = '{0, 0};
  int     corrupt_ack [2] = '{0, 0};
  int     corrupt_fct [2] = '{0, 0};
  int     empty_frames [2] = '{0, 0};
  int     long_frames [2] = '{0, 0};
  bit     hold_ack = 0;
  bit     nack_probe = 0;
  bit     tx_enable = 1;
  int     retry_timeout = 1024;
  int     grant_window = 8;
  bit     grant_pool = 0;
  bit     auto_traffic = 0;
  int     traffic_vc_mask = 0;
  int     min_length = 1;
  int     max_length = 64;
  int     queue_words = 128;
  bit     lane_restart [4] = '{0, 0, 0, 0};
  bit     quiet = 0;
  bit     trace_fct = 0;
  bit     trace_restart = 0;
  int     restart_interval = 12;
  int     answer_delay = 0;
  bit     report_first = 0;
  int     report_interval = 1024;
  int     fct_delay = 0;
  int     stale_link = -1;
  bit     log_vcs = 0;
  bit     fct_hold = 0;
  bit     report_hold = 0;
  bit     ack_first = 0;
  int     ack_delay = 0;
  bit     lose_answers_out [2] = '{0, 0};
  bit     lose_answers_in [2] = '{0, 0};
  int     lose_data_word [2] = '{0, 0};
  int     data_high = -1;
  bit     refresh_request [2] = '{0, 0};
  bit     return_ack_request [2] = '{0, 0};
  bit     idle_request [2] = '{0, 0};
  bit     return_ack_hold [2] = '{0, 0};
  bit     grant_hold = 0;

  // Statistics
  int     crc_errors [2];
  int     code_errors [2];
  int     gaps [2];
  int     nacks_sent [2];
  int     nacks_shadowed [2];
  int     nacks_received [2];
  logic [7:0] nack_arrival_seq [2];
  longint nack_arrival_cycle [2] = '{-1, -1};
  int     acks_received [2];
  int     accepted [2];
  int     duplicates [2];
  int     short_duplicates [2];
  int     frames_sent [2];
  int     short_frames_sent [2];
  int     replays [2];
  int     timeouts [2];
  int     deskew_errors [2];
  int     link_downs [2];
  int     credit_violations;
  int     ignored_frames [2];
  int     restarts_received [2];
  int     restart_acks_received [2];
  int     restart_acks_sent [2];
  int     restart_acks_refused [2];
  int     answers_received [2];
  int     reports_ignored [2];
  int     restarts_dropped [2];
  int     answers_refused [2];
  int     answers_lost [2];
  int     reports_sent_restarting;
  int     frames_created;
  longint stall_window;
  longint stall_credit;
  longint idle_words [2];
  int     protocol_errors;
  int     probe_seq;
  bit     probe_failed [2];
  bit     replay_watch [2];
  longint words_accepted;
  longint accept_cycle;
  longint new_words [2] = '{0, 0};
  real    new_end_ns [2] = '{0.0, 0.0};
  logic [7:0] new_seq [2] = '{8'd255, 8'd255};
  longint words_queued;
  int     packets_queued;

  // Refusals of frames sent within credit and retry timeouts, judged from what reached the node's ports
  localparam int JUDGE_SETTLE_CYCLES = 2048;
  localparam int JUDGE_PATH_CYCLES = 8;
  int     refused_within_credit = 0;
  int     refusals_explained = 0;
  int     refusals_settling = 0;
  int     timeouts_counted = 0;
  int     timeouts_explained = 0;
  int     frames_delivered = 0;
  int     frames_delivered_good = 0;
  int     frame_id [256];
  int     next_frame_id = 1;
  logic [63:0] word_tag [2];
  int     tx_count [2] = '{0, 0};
  bit     tx_restart_ok [2];
  bit     tx_bad [2];
  bit     tx_last_valid [2] = '{0, 0};
  logic [7:0] tx_last_seq [2];
  logic [63:0] lane_end [4][$];
  longint hit_cycle [2] = '{0, 0};
  longint start_cycle [2] = '{0, 0};
  longint end_cycle [2] = '{0, 0};
  logic [19:0] start_count [2] = '{0, 0};
  bit     chain_ok [2] = '{0, 0};
  logic [7:0] chain_seq [2];
  int     delivered_id [2][256];
  bit     delivered_good [2][256];
  bit     delivered_spoilt [2][256];
  longint delivered_cycle [2][256];
  longint settle_cycle = -100000;
  bit     settle_armed = 0;
  bit     reset_together = 0;
  longint disturb_cycle = 0;

  // Frames that reach the node while its pool is full and m_axis stalls after a restart, from the first
  // core reset of the case until the frames held from before it have left m_axis (reset_far_stalled)
  longint stall_start = -1;
  longint stall_end = -1;
  int     refusals_stalled = 0;
  int     timeouts_stalled = 0;

  // Protocol state
  sfn_retry_model retry = new();
  sfn_tx_credit   tx_credit = new(8'd0);
  sfn_rx_credit   rx_credit = new(8);

  logic [1:0]  lane_state [4];
  int          lane_count [4];
  int          lane_run [4];
  bit          lane_seen_init2 [4];
  logic [17:0] capture [4][$];
  logic [17:0] deskew_queue [4][$];
  bit          deskewed [2];
  bit          link_up [2];
  bit          replay_on_up [2];

  bit          in_frame [2];
  logic [2:0]  rx_vc [2];
  logic [15:0] rx_crc [2];
  logic [31:0] rx_words [2][$];

  logic [7:0]  expected_seq;
  bit          accepted_now;
  int          accepted_length [256];
  longint      rx_cycle;
  logic [7:0]  nack_last_seq [2];
  longint      nack_last_cycle [2];

  bit          ack_pending [2];
  logic [7:0]  ack_value;
  bit          nack_pending [2];
  logic [7:0]  nack_value [2];
  bit          fct_pending [2][8];
  int          fct_next [2];
  int          fct_timer [2];

  bit          sending [2];
  logic [7:0]  tx_seq [2];
  int          tx_index [2];
  int          tx_length [2];
  logic [15:0] tx_crc [2];
  bit          rd_pending [2];
  logic [7:0]  rd_target [2];
  int          retry_timer [2];
  logic [7:0]  timer_rel [2];
  logic [7:0]  align_count;
  int          copy_next;

  logic [32:0] source [8][$];

  // Node restart, this side. The epoch is kept across this side's core reset and advanced by it,
  // far_epoch is the node's epoch as this side recorded it, and quiet_left counts down the quiet time.
  // restart_count counts this side's restarts since its core reset.
  localparam int QUIET_CYCLES = 128;
  localparam int ANSWERING_REPORT_CYCLES = 16;
  localparam int ANSWERING_FCT_CYCLES = 128;
  localparam int FAST_FCT_SPAN = 1024;
  localparam int LINK_UP_REPORT_CYCLES = 512;
  bit          restarting;
  bit          holding;
  bit          answering;
  bit          heard [2];
  logic [6:0]  epoch;
  logic [6:0]  far_epoch;
  int          quiet_left;
  logic [7:0]  restart_count;
  bit          restart_waiting;
  int          restart_wait;
  logic [6:0]  restart_epoch;
  bit          answer_pending [2];
  logic [6:0]  answer_echo [2];
  bit          report_pending [2];
  bit          report_early [2];
  int          report_timer;
  int          up_reports_left [2];
  int          restart_timer [2];
  bit          fct_waiting;
  int          fct_wait;
  bit          ack_waiting;
  int          ack_wait;
  int          fct_fast_left;
  logic [35:0] stale_words [2][$];

  // Node restart, as the far node expects the node to behave. The node counts as restarting from its
  // reset until this side sends an answer that echoes its epoch, and as holding from its answer on a
  // link until this side sends its first FCT. That answer, after this side's own reset, can only
  // follow a restart of the node, which node_restarts_seen counts. Words on a link are judged only once the link has gone
  // down after the node's reset, because words sent before it may still be in flight. The node's
  // epoch is node_epoch, or one more while it has not been seen since a reset of both its domains.
  // node_may_record holds the epochs of this side that the node can have taken as its far_epoch
  // since its reset, and an answer must echo an epoch that this side sent in a RESTART at most
  // ECHO_AGE_NS before.
  localparam real ECHO_AGE_NS = 2000.0;
  bit          node_restarting;
  bit          node_fresh [2];
  bit          node_may_restart [2];
  bit          node_holding_watch;
  bit          node_holding [2];
  logic [6:0]  node_epoch;
  int          node_epoch_span;
  bit [127:0]  node_may_record;
  bit          node_echo_seen [2];
  logic [6:0]  node_echo [2];
  int          node_restart_gap [2];
  real         restart_sent_ns [128];
  int          node_restarts_seen;
  bit          node_restart_counted;

  // The node's answers, judged from the words at its receive ports, which the bench passes on. The
  // window opens at the node's reset or at the restart that this side's reset calls for. It closes
  // when an FCT reaches the node on a link that it has shown up and must have heard: by the answer
  // that ended its restarting, or by a RESTART_ACK of this side's epoch echoing the node's epoch that
  // reached it at least QUIET_NS after that answer or after the node's first answer following its
  // restart. The node may answer only after a RESTART has reached it, and no later than
  // ANSWER_LATE_NS after the window closed, which covers the receive path (12 cycles), the decision
  // and the transmit word queue. After its reset the node answers only on the link that brought the
  // RESTART, within ANSWER_RECENT_NS, so an answer on another link shows a restart. A RESTART that reaches the node LATE_RESTART_NS after the close
  // cannot be answered in time, because the receive path alone takes 7 cycles, so those show that
  // the check was met. The echo of each RESTART_ACK is kept as it is sent (port_acks), because only
  // the lower lane of a link is watched at the port.
  localparam real ANSWER_LATE_NS = 240.0;
  localparam real ANSWER_RECENT_NS = 400.0;
  localparam real LATE_RESTART_NS = 140.0;
  localparam real QUIET_NS = 1380.0;
  bit          window_restart;
  bit          window_open;
  real         window_close_ns;
  bit          port_restart [2];
  bit          port_heard [2];
  real         port_quiet_ns;
  real         port_answering_ns;
  bit          node_link_shown [2];
  logic [14:0] port_acks [2][$];
  real         port_acks_ns [2][$];
  int          late_restarts;
  real         late_restart_ns;
  real         answer_lag_ns;
  real         restart_port_ns [2];
  real         answer_delay_max_ns;

  // While the node is answering, and for the quiet time after it has taken its first word, it must send
  // a RESTART_ACK on every up link every 16 cycles. This is judged at this side's receive links from the
  // node's leaving restarting, or its first answer after a restart, until QUIET_CYCLES after a data link
  // word of this side has reached it on a link that has brought any RESTART_ACK of this side's epoch
  // (answering_close), the earliest that it can take one. ANSWERING_SLACK covers words queued ahead and
  // ALIGN and SKIP.
  localparam int ANSWERING_SLACK = 8;
  bit          answering_watch;
  bit          answering_close;
  longint      answering_close_cycle;
  bit          port_epoch_ack [2];
  longint      answering_ack_cycle [2];

  // For FAST_FCT_SPAN cycles after leaving restarting, and after holding clears, the node sends its FCTs
  // every 128 cycles. The span starts at the node's first FCT on either link after its RESTART_ACK on
  // that link in the window, and FCT_SPAN_MARGIN covers the difference of the two links' paths.
  localparam int FCT_SPAN_MARGIN = 48;
  longint      fct_span_start;
  bit          fct_span_link [2];
  longint      fct_last_cycle [2];

  // A RESTART of this side's epoch that reaches the node while it must answer it is owed an answer on
  // its link within ANSWER_DUE_NS: after the node's reset on a link that it has shown up, and after its
  // restart from its first answer on. Those that reach it less than OWED_GRACE_NS before the window
  // closes are let go, since the node may take the closing word first and drop the answer.
  localparam real ANSWER_DUE_NS = 400.0;
  localparam real OWED_GRACE_NS = 200.0;
  bit          port_live [2];
  bit          port_cut [2] = '{0, 0};
  real         owed_from_ns;
  real         owed_ns [2][$];
  int          owed_answered;

  // Reports: while this side's link is up, the bench has seen the node's side up, and the node is not
  // restarting, no more than 1024 cycles plus REPORT_MARGIN may pass between two RESTART_ACKs
  localparam int REPORT_MARGIN = 64;
  bit          report_watch [2];
  int          report_gap [2];
  int          report_gap_max [2];

  // After the bench has taken the node's side of a link down and restored it, the node sends its reports
  // there every 16 cycles for 512 cycles from its own link up, which lies within UP_FIRST_CYCLES of this
  // side's (an ALIGN of each side). The first RESTART or RESTART_ACK within UP_FIRST_CYCLES of this side's
  // link up opens a watch of UP_WATCH_CYCLES, which ends inside the node's 512 cycles in either order.
  // A RESTART restarts the count, as a restarting node sends no report.
  localparam int UP_FIRST_CYCLES = 320;
  localparam int UP_WATCH_CYCLES = 192;
  bit          up_watch_armed [2] = '{0, 0};
  bit          up_watch_open [2] = '{0, 0};
  longint      up_far_cycle [2];
  longint      up_watch_start [2];
  longint      up_watch_last [2];
  int          up_watches [2] = '{0, 0};

  // Set by the bench once its first reset has acted, because the node's outputs are random before that
  bit          started;

  // Stale frames: when each number was first covered by an intact ACK, and when each link's frame began
  localparam real STALE_NS = 4000.0;
  real         ack_time [256];
  bit          ack_timed [256];
  logic [7:0]  ack_covered;
  real         sof_time [2];
  int          packet_id [8];
  logic [2:0]  accepted_vcs [$];

  // Credit return, both roles. RETURN and RETURN_ACK words wait per link and VC. The corrupt counts
  // spoil the next words of their kind on a link: this side's as they leave, the node's as they arrive.
  bit          return_pending [2][8];
  bit          return_ack_pending [2][8];
  int          corrupt_return [2] = '{0, 0};
  int          corrupt_return_ack [2] = '{0, 0};
  int          corrupt_node_return [2] = '{0, 0};
  int          corrupt_node_return_ack [2] = '{0, 0};
  string       credit_fault = "";
  bit          credit_fault_done;
  int          returns_sent [2];
  int          returns_received [2];
  int          return_acks_sent [2];
  int          return_acks_received [2];
  int          credits_given_back;
  int          credits_freed;
  longint      vc_words [8] = '{default: 0};

  // The node's credit return as this side judges it, all times in rx_cycle. A frame counts as accepted
  // by the node before one of its RETURNs when an ACK covering it arrived on the RETURN's link at least
  // RETURN_WAIT cycles earlier, because one link keeps the order of its words and a RETURN may wait that
  // long behind other control words. A RETURN_ACK of this side counts as taken by the node before a
  // RETURN when it left RETURN_ROUND cycles before that RETURN arrived, on a link that had then been up,
  // heard and watched by the bench for LINK_SETTLED cycles and stayed so. The node's grant is bounded
  // by the next FCT of the VC on the RETURN's link.
  localparam int RETURN_WAIT = 64;
  localparam int RETURN_ROUND = 512;
  localparam int LINK_SETTLED = 2048;
  localparam int CHECK_SPAN = 2048;

  // The node's use windows, whose phase this side cannot see. Frames whose first end word left within
  // USE_SPAN cycles of a RETURN's arrival and that the node had accepted fall into its current window or
  // the last one. A repeat of a RETURN waits for a window end, less REPEAT_SLACK for the words queued
  // ahead of it, and a frame whose end word left up to FRAME_SLACK cycles before the earlier RETURN
  // arrived can still have been accepted after it was sent.
  localparam int WINDOW_CYCLES = 512;
  localparam int USE_SPAN = 512;
  localparam int REPEAT_SLACK = 64;
  localparam int FRAME_SLACK = 256;
  longint      m_axis_words [8] = '{default: 0};
  longint      frame_eof_cycle [256];
  longint      ack_arrival_cycle [2][$];
  logic [7:0]  ack_arrival_value [2][$];
  logic [7:0]  known_seq [2];
  int          known_frames [2][8];
  longint      known_words [2][8];
  longint      known_use_eof [2][8][$];
  int          known_use_quarters [2][8][$];
  longint      last_frame_end [8];
  longint      return_last [2][8];
  longint      return_before [2][8];
  int          return_repeats;
  int          vc_returns [8] = '{default: 0};
  longint      vc_return_first [8] = '{default: -1};
  int          return_bound_max;
  longint      settled_from [2];
  longint      evidence_cycle [2][8][$];
  logic [7:0]  evidence_count [2][8][$];
  logic [7:0]  returned_known [8];
  bit          node_return_counted [2][8];
  logic [7:0]  node_return_count [2][8];
  longint      check_cycle [2][8][$];
  int          check_frames [2][8][$];
  logic [7:0]  check_returned [2][8][$];
  int          check_bound [2][8][$];
  int          return_checks;
  int          return_checks_dropped;
  int          return_outstanding_min;

  // RETURN_ACK copies that the node may have missed. The node takes a count only when the other link
  // confirms it, or a second count from the same link while the other is down, so a copy that this side
  // spoilt, or that left on a link within RETURN_PATH cycles before or during a hit by a disturbance,
  // leaves the node waiting for the next intact copy on that link. Until one has left and RETURN_ROUND
  // cycles have passed, no evidence of that VC counts as taken.
  localparam int RETURN_PATH = 64;
  longint      ack_copy_cycle [2][8];
  bit          ack_doubt [2][8];
  longint      ack_intact_cycle [2][8];
  int          ack_doubts;

  function automatic void return_ack_copy(input int l, input int v, input bit spoilt);
    ack_copy_cycle[l][v] = rx_cycle;
    if (spoilt || (hit_cycle[l] > 0 && rx_cycle - hit_cycle[l] <= 1)) begin
      if (!ack_doubt[l][v])
        ack_doubts++;
      ack_doubt[l][v] = 1;
      ack_intact_cycle[l][v] = -1;
    end else if (ack_doubt[l][v] && ack_intact_cycle[l][v] < 0)
      ack_intact_cycle[l][v] = rx_cycle;
  endfunction

  // Every receive cycle: a hit that follows a copy closely, and the end of a doubt
  function automatic void return_ack_doubt_tick();
    for (int l = 0; l < 2; l++)
      for (int v = 0; v < 8; v++) begin
        if (ack_copy_cycle[l][v] >= 0 && hit_cycle[l] > 0 && hit_cycle[l] >= ack_copy_cycle[l][v] &&
            hit_cycle[l] - ack_copy_cycle[l][v] <= RETURN_PATH) begin
          if (!ack_doubt[l][v])
            ack_doubts++;
          ack_doubt[l][v] = 1;
          ack_intact_cycle[l][v] = -1;
        end
        if (ack_doubt[l][v] && ack_intact_cycle[l][v] >= 0 && rx_cycle - ack_intact_cycle[l][v] >= RETURN_ROUND)
          ack_doubt[l][v] = 0;
      end
  endfunction

  function automatic void return_ack_doubt_reset();
    for (int l = 0; l < 2; l++)
      for (int v = 0; v < 8; v++) begin
        ack_copy_cycle[l][v] = -1;
        ack_doubt[l][v] = 0;
        ack_intact_cycle[l][v] = -1;
      end
  endfunction

  // With spoil_apart set, this side holds a RETURN or RETURN_ACK that it is to spoil until the link's frame
  // has ended, so that it fails no frame of its own. A word of the node that arrives inside a frame is
  // spoilt only when no frame of the node has had a word spoilt on the other link in the last SPOIL_APART
  // cycles, and otherwise the next word of its kind is. The two copies of a frame pass within a frame
  // length and the skew of the links, so one copy of every frame arrives intact. Both copies spoilt would
  // leave the frame to a retry timeout, because a NACK that arrives while its frame is still being sent
  // is ignored.
  localparam int SPOIL_APART = 256;
  bit          spoil_apart = 0;
  longint      spoil_frame_cycle [2] = '{-100000, -100000};

  function automatic bit spoil_held(input int l, input int left);
    return spoil_apart && left > 0 && sending[l];
  endfunction

  function automatic bit node_spoil_allowed(input int l);
    if (!spoil_apart || !in_frame[l])
      return 1;
    if (rx_cycle - spoil_frame_cycle[1 - l] < SPOIL_APART)
      return 0;
    spoil_frame_cycle[l] = rx_cycle;
    return 1;
  endfunction

  // Far transmit clock
  // Edges are placed from a running sum, because a half period such as 5.0005 ns rounds to whole picoseconds
  // at every relative delay and would move the clock by 100 ppm.
  real edge_ns = 0.0;

  initial begin
    far_clk = 1'b0;
    forever begin
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime);
      far_clk = ~far_clk;
    end
  end

  // Capture of the node's lane words in the middle of the bit cell, from the end of the first reset
  for (genvar n = 0; n < 4; n++) begin : g_capture
    always @(negedge tx_clk[n]) begin
      if (started) begin
        if (!lane_word_legal({tx_k[n], tx_data[n]}))
          error($sformatf("lane %0d sent an undefined word %05h", n, {tx_k[n], tx_data[n]}));
        capture[n].push_back({tx_k[n], tx_data[n]});
        if (capture[n].size() > 80)
          void'(capture[n].pop_front());
        if (n % 2 == 0 && tx_k[n] == 2'b01 && tx_data[n][7:0] inside {K_RESTART, K_RESTART_ACK}) begin
          node_link_shown[n / 2] = 1;
          port_live[n / 2] = !port_cut[n / 2];
          if (tx_data[n][7:0] == K_RESTART_ACK && tx_data[n][15])
            node_answer(n / 2, tx_data[n + 1][14:8]);
        end
      end
    end
  end

  // An answer of the node at its transmit port
  function automatic void node_answer(input int l, input logic [6:0] echo);
    real lag;
    real delay;
    // Only an answer that echoes this side's new epoch follows the node's restart, which starts its quiet time
    if (window_restart && window_open && port_quiet_ns < 0.0 && echo == epoch) begin
      port_quiet_ns = $realtime;
      port_answering_ns = $realtime;
    end
    if (echo == epoch) begin
      if (window_restart && window_open && owed_from_ns < 0.0)
        owed_from_ns = $realtime;
      owed_answered += owed_ns[l].size();
      owed_ns[l].delete();
    end
    lag = $realtime - window_close_ns;
    delay = $realtime - restart_port_ns[l];
    if (port_restart[l] && delay > answer_delay_max_ns && delay < 1000.0)
      answer_delay_max_ns = delay;
    if (window_restart ? !(port_restart[0] || port_restart[1]) : !port_restart[l])
      error($sformatf("link %0d: the node sent an answer, but no RESTART has reached it since its %0s", l,
                      window_restart ? "restart was due" : "reset"));
    else if (!window_restart && delay > ANSWER_RECENT_NS)
      error($sformatf("link %0d: the node sent an answer %0.0f ns after the last RESTART reached it there", l, delay));
    else if (!window_open && lag > ANSWER_LATE_NS)
      error($sformatf("link %0d: the node sent an answer %0.0f ns after a data link word of this side reached it", l, lag));
    else if (!window_open && lag > answer_lag_ns)
      answer_lag_ns = lag;
  endfunction

  // Link words of this side as they reach the node's receive port of a link's lower lane. P is not
  // known on a lane at byte offset 1, and the oldest RESTART_ACK sent is then taken.
  function automatic void port_word(input int l, input logic [7:0] kchar, input logic [7:0] p, input bit p_known);
    logic [14:0] sent;
    bit          found;
    if (!started)
      return;
    case (kchar)
      K_RESTART: begin
        port_restart[l] = 1;
        restart_port_ns[l] = $realtime;
        if (window_open && p_known && p[6:0] == epoch && port_live[l] && owed_from_ns >= 0.0)
          owed_ns[l].push_back($realtime);
        if (!window_open && $realtime - window_close_ns > LATE_RESTART_NS) begin
          late_restarts++;
          if ($realtime - window_close_ns > late_restart_ns)
            late_restart_ns = $realtime - window_close_ns;
        end
      end
      K_RESTART_ACK: begin
        found = 0;
        while (!found && port_acks[l].size() > 0) begin
          sent = port_acks[l].pop_front();
          found = ($realtime - port_acks_ns[l].pop_front() < ECHO_AGE_NS) && (!p_known || sent[14:7] == p);
        end
        if (found && sent[13:7] == epoch) begin
          port_epoch_ack[l] = 1;
          if (!window_restart && sent[14] && port_answering_ns < 0.0 && node_epoch_possible(sent[6:0]))
            port_answering_ns = $realtime;
          if (node_link_shown[l] && node_epoch_possible(sent[6:0])) begin
            if (!window_restart && sent[14] && port_quiet_ns < 0.0) begin
              port_quiet_ns = $realtime;
              port_heard[l] = 1;
            end else if (port_quiet_ns >= 0.0 && $realtime - port_quiet_ns >= QUIET_NS)
              port_heard[l] = 1;
          end
        end
      end
      K_SOF, K_ACK, K_NACK, K_FCT: begin
        if (port_epoch_ack[l] && port_answering_ns >= 0.0 && !answering_close) begin
          answering_close = 1;
          answering_close_cycle = rx_cycle;
        end
        if (window_open && port_heard[l] && node_link_shown[l]) begin
          window_open = 0;
          window_close_ns = $realtime;
          for (int k = 0; k < 2; k++)
            while (owed_ns[k].size() != 0 && owed_ns[k][$] > window_close_ns - OWED_GRACE_NS)
              void'(owed_ns[k].pop_back());
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void error(input string text);
    protocol_errors++;
    if (!quiet || protocol_errors <= 10)
      $display("[%0t] FAR NODE ERROR %s", $time, text);
  endfunction

  // Core reset of the far node: every buffer, sequence and credit state, and its lanes to RESET
  function automatic void core_reset();
    if (settle_armed)
      settle_cycle = rx_cycle;
    tx_last_valid = '{0, 0};
    for (int v = 0; v < 8; v++)
      board.allow_loss(TX_ENDPOINT, v);
    epoch = epoch + 7'd1;
    restarting = 1;
    holding = 0;
    answering = 0;
    far_epoch = 0;
    quiet_left = 0;
    restart_count = 0;
    restart_waiting = 0;
    fct_waiting = 0;
    ack_waiting = 0;
    fct_fast_left = 0;
    report_timer = 0;
    for (int l = 0; l < 2; l++) begin
      heard[l] = 0;
      node_fresh[l] = 1;
      answer_pending[l] = 0;
      report_pending[l] = 0;
      report_early[l] = 0;
      up_reports_left[l] = 0;
      restart_timer[l] = restart_interval;
      stale_words[l].delete();
    end
    ack_covered = 8'd255;
    for (int i = 0; i < 256; i++)
      ack_timed[i] = 0;
    retry.restart();
    new_seq = '{8'd255, 8'd255};
    tx_credit.restart(8'd0);
    rx_credit.window = grant_window;
    rx_credit.pool = grant_pool;
    rx_credit.num_vc = NUM_VC;
    rx_credit.restart();
    credit_restart();
    expected_seq = 0;
    probe_seq = -1;
    align_count = 0;
    copy_next = 0;
    for (int n = 0; n < 4; n++) begin
      lane_state[n] = STATE_RESET;
      lane_count[n] = 0;
      lane_run[n] = 0;
      lane_seen_init2[n] = 0;
      capture[n].delete();
      deskew_queue[n].delete();
    end
    for (int l = 0; l < 2; l++) begin
      deskewed[l] = 0;
      link_up[l] = 0;
      replay_on_up[l] = 0;
      in_frame[l] = 0;
      rx_words[l].delete();
      ack_pending[l] = 0;
      nack_pending[l] = 0;
      nack_last_seq[l] = 0;
      nack_last_cycle[l] = -100000;
      probe_failed[l] = 0;
      replay_watch[l] = 0;
      sending[l] = 0;
      rd_pending[l] = 0;
      retry_timer[l] = 0;
      timer_rel[l] = 0;
      fct_next[l] = 0;
      fct_timer[l] = 0;
      for (int v = 0; v < 8; v++)
        fct_pending[l][v] = 0;
    end
    for (int v = 0; v < 8; v++)
      source[v].delete();
  endfunction

  // What the far node expects of the node after the node's reset, where neither node restarts
  // A RESTART that reached the node just before this side's reset may still be answered after it
  function automatic void open_window(input bit restart);
    window_restart = restart;
    window_open = 1;
    port_quiet_ns = -1.0;
    port_answering_ns = -1.0;
    answering_watch = 0;
    answering_close = 0;
    fct_span_start = -1;
    owed_from_ns = restart ? -1.0 : $realtime;
    for (int l = 0; l < 2; l++) begin
      answering_ack_cycle[l] = -1;
      fct_span_link[l] = 0;
      fct_last_cycle[l] = -1;
      port_live[l] = 0;
      owed_ns[l].delete();
      port_restart[l] = restart && $realtime - restart_port_ns[l] < ANSWER_LATE_NS;
      port_heard[l] = 0;
      port_epoch_ack[l] = 0;
      node_link_shown[l] = 0;
    end
  endfunction

  // A core reset of the node alone advances its epoch, and a reset of both its domains clears it
  function automatic void node_reset(input bit both_domains = 0);
    if (settle_armed)
      settle_cycle = rx_cycle;
    node_restarting = 1;
    if (both_domains) begin
      node_epoch = 0;
      node_epoch_span = 1;
    end else
      node_epoch = node_epoch + 7'd1;
    node_holding_watch = 0;
    node_may_record = '0;
    for (int l = 0; l < 2; l++) begin
      node_fresh[l] = !link_up[l];
      node_may_restart[l] = 1;
      node_holding[l] = 0;
      node_echo_seen[l] = 0;
      node_restart_gap[l] = -1;
    end
    credit_judge_reset(1);
    open_window(0);
  endfunction

  function automatic void expect_node_restart();
    node_restarting = 0;
    node_holding_watch = 1;
    node_restart_counted = 0;
    for (int l = 0; l < 2; l++) begin
      node_fresh[l] = 1;
      node_may_restart[l] = 0;
      node_holding[l] = 0;
      node_restart_gap[l] = -1;
    end
    credit_judge_reset(0);
    open_window(1);
  endfunction

  function automatic bit node_epoch_possible(input logic [6:0] value);
    return int'(7'(value - node_epoch)) <= node_epoch_span;
  endfunction

  // Restart on a RESTART: sequence numbers, frame table and credit back to reset, unacknowledged frames lost
  function automatic void restart();
    if (settle_armed)
      settle_cycle = rx_cycle;
    tx_last_valid = '{0, 0};
    restart_count = restart_count + 8'd1;
    far_epoch = restart_epoch;
    heard[0] = 0;
    heard[1] = 0;
    holding = 1;
    answering = 1;
    quiet_left = QUIET_CYCLES;
    restart_waiting = 0;
    ack_waiting = 0;
    if (!quiet || trace_restart)
      $display("[%0t] far node restarts for the node's epoch %0d, frames %0d to %0d lost", $time, far_epoch, retry.rel,
               retry.wr - 8'd1);
    for (int v = 0; v < 8; v++)
      board.allow_loss(TX_ENDPOINT, v, source[v].size());
    ack_covered = 8'd255;
    for (int i = 0; i < 256; i++)
      ack_timed[i] = 0;
    retry.restart();
    new_seq = '{8'd255, 8'd255};
    tx_credit.restart(8'd0);
    rx_credit.restart(1);
    credit_restart();
    expected_seq = 0;
    copy_next = 0;
    for (int l = 0; l < 2; l++) begin
      sending[l] = 0;
      rd_pending[l] = 0;
      replay_on_up[l] = 0;
      retry_timer[l] = 0;
      timer_rel[l] = 0;
      ack_pending[l] = 0;
      nack_pending[l] = 0;
      nack_last_cycle[l] = -100000;
      for (int v = 0; v < 8; v++)
        fct_pending[l][v] = 0;
      fct_timer[l] = 0;
      if (link_up[l]) begin
        answer_pending[l] = 1;
        answer_echo[l] = far_epoch;
      end
    end
  endfunction

  initial begin
    started = 0;
    for (int n = 0; n < 4; n++)
      {lane_k[n], lane_data[n]} = lane_control(TYPE_INIT1);
    for (int l = 0; l < 2; l++) begin
      crc_errors[l] = 0;
      code_errors[l] = 0;
      gaps[l] = 0;
      nacks_sent[l] = 0;
      nacks_shadowed[l] = 0;
      nacks_received[l] = 0;
      acks_received[l] = 0;
      accepted[l] = 0;
      duplicates[l] = 0;
      short_duplicates[l] = 0;
      frames_sent[l] = 0;
      short_frames_sent[l] = 0;
      replays[l] = 0;
      timeouts[l] = 0;
      deskew_errors[l] = 0;
      link_downs[l] = 0;
      ignored_frames[l] = 0;
      restarts_received[l] = 0;
      restart_acks_received[l] = 0;
      restart_acks_sent[l] = 0;
      restart_acks_refused[l] = 0;
      answers_received[l] = 0;
      reports_ignored[l] = 0;
      restarts_dropped[l] = 0;
      answers_refused[l] = 0;
      answers_lost[l] = 0;
      report_watch[l] = 0;
      report_gap[l] = 0;
      report_gap_max[l] = 0;
    end
    late_restarts = 0;
    owed_answered = 0;
    node_restarts_seen = 0;
    reports_sent_restarting = 0;
    late_restart_ns = 0.0;
    restart_port_ns = '{-1.0e6, -1.0e6};
    answer_lag_ns = 0.0;
    answer_delay_max_ns = 0.0;
    window_close_ns = 0.0;
    credit_violations = 0;
    frames_created = 0;
    stall_window = 0;
    stall_credit = 0;
    idle_words[0] = 0;
    idle_words[1] = 0;
    protocol_errors = 0;
    words_accepted = 0;
    words_queued = 0;
    packets_queued = 0;
    rx_cycle = 0;
    for (int v = 0; v < 8; v++)
      packet_id[v] = 0;
    link_up[0] = 0;
    link_up[1] = 0;
    for (int e = 0; e < 128; e++)
      restart_sent_ns[e] = -1.0;
    epoch = 0;
    core_reset();
    node_reset(1);
  end

  // Packets to send; each is registered with the scoreboard at once
  function automatic void queue_packet(input int vc, input int length);
    logic [31:0] word;
    for (int i = 0; i < length; i++) begin
      word = {vc[2:0], 1'b1, packet_id[vc][11:0], i[7:0], 8'($urandom)};
      if (data_high >= 0)
        word[31:24] = 8'(data_high);
      source[vc].push_back({i == length - 1, word});
      board.add(TX_ENDPOINT, vc, word, i == length - 1);
    end
    packet_id[vc]++;
    packets_queued++;
    words_queued += length;
  endfunction

  // Receive side, in the node's transmit clock
  function automatic void lane_reset(input int n);
    if (lane_state[n] == STATE_ACTIVE && !quiet)
      $display("[%0t] far node lane %0d leaves ACTIVE", $time, n);
    lane_state[n] = STATE_RESET;
    lane_count[n] = 0;
    lane_run[n] = 0;
    lane_seen_init2[n] = 0;
  endfunction

  // A lane sent to RESET by lane_restart stays there for lane_hold of its own cycles when that is
  // above 16, and the hold is used up when the lane leaves RESET
  int lane_hold [4] = '{0, 0, 0, 0};

  function automatic bit lane_held(input int n);
    if (lane_count[n] < lane_hold[n])
      return 1;
    lane_hold[n] = 0;
    return 0;
  endfunction

  function automatic void lane_step(input int n, input bit present, input logic [17:0] word);
    word_kind_t kind;
    if (lane_restart[n]) begin
      lane_restart[n] = 0;
      lane_reset(n);
      return;
    end
    if (!present) begin
      if (lane_state[n] != STATE_RESET)
        lane_reset(n);
      return;
    end
    kind = lane_kind(word);
    lane_count[n]++;
    case (lane_state[n])
      STATE_RESET: begin
        if (lane_count[n] >= 16 && !lane_held(n)) begin
          lane_state[n] = STATE_STARTED;
          lane_count[n] = 0;
          lane_run[n] = 0;
        end
      end
      STATE_STARTED: begin
        lane_run[n] = (kind == WORD_INIT1 || kind == WORD_INIT2) ? lane_run[n] + 1 : 0;
        if (lane_run[n] >= 2) begin
          lane_state[n] = STATE_CONNECTING;
          lane_count[n] = 0;
          lane_run[n] = 0;
          lane_seen_init2[n] = 0;
        end else if (lane_count[n] >= 4096)
          lane_reset(n);
      end
      STATE_CONNECTING: begin
        if (kind == WORD_INIT2) begin
          lane_run[n]++;
          lane_seen_init2[n] = 1;
        end else
          lane_run[n] = 0;
        if (lane_run[n] >= 4 || (lane_seen_init2[n] && kind inside {WORD_IDLE, WORD_ALIGN, WORD_SKIP}))
          lane_state[n] = STATE_ACTIVE;
        else if (lane_count[n] >= 4096)
          lane_reset(n);
      end
      default: begin
        if (kind == WORD_INIT1)
          lane_reset(n);
      end
    endcase
  endfunction

  function automatic void send_nack(input int l);
    if (restarting)
      return;
    if (nack_last_seq[l] == expected_seq && rx_cycle - nack_last_cycle[l] < 512)
      return;
    nack_last_seq[l] = expected_seq;
    nack_last_cycle[l] = rx_cycle;
    nack_pending[l] = 1;
    nack_value[l] = expected_seq;
    nacks_sent[l]++;

    // A NACK past the probe frame sent before that frame's replay arrives may find the node's rd
    // already back at the probe frame, and the node then ignores it
    if (replay_watch[l] && expected_seq != probe_seq[7:0])
      nacks_shadowed[l]++;
  endfunction

  function automatic void frame_failed(input int l);
    crc_errors[l]++;
    in_frame[l] = 0;
    rx_words[l].delete();
    send_nack(l);
  endfunction

  function automatic void ack_both();
    ack_value = expected_seq - 8'd1;
    ack_pending[0] = 1;
    ack_pending[1] = 1;
  endfunction

  function automatic void frame_offered(input int l, input logic [7:0] seq, input logic last);
    int     length;
    merge_t verdict;
    length = rx_words[l].size();
    verdict = merge_judge(seq, expected_seq);

    // One frame a cycle enters the receive pool, so link 1 loses to link 0
    if (verdict == MERGE_ACCEPT && accepted_now)
      verdict = MERGE_GAP;
    case (verdict)
      MERGE_ACCEPT: begin
        accepted_now = 1;
        if (!rx_credit.accept(rx_vc[l], length)) begin
          credit_violations++;
          error(credit_violation(l, seq, rx_vc[l]));
        end
        for (int i = 0; i < length; i++)
          board.deliver(RX_ENDPOINT, rx_vc[l], rx_words[l][i], last && i == length - 1);
        words_accepted += length;
        accept_cycle = rx_cycle;
        vc_words[rx_vc[l]] += length;
        if (log_vcs)
          accepted_vcs.push_back(rx_vc[l]);
        accepted_length[seq] = length;
        accepted[l]++;
        expected_seq = expected_seq + 8'd1;
        ack_both();
        if (!grant_hold && rx_credit.regrant(rx_vc[l]))
          for (int k = 0; k < 2; k++)
            fct_pending[k][rx_vc[l]] = 1;
      end
      MERGE_DUPLICATE: begin
        duplicates[l]++;
        if (length != accepted_length[seq])
          short_duplicates[l]++;
        ack_both();
      end
      default: begin
        gaps[l]++;
        send_nack(l);
      end
    endcase
  endfunction

  // The NACK probe fails, once on each link, the first good frame E that lies at least two past the
  // oldest number the node can still hold unreleased and has bit 1 set, then watches that each link
  // replays from E and never from an older frame.
  function automatic bit probe_frame(input int l, input logic [7:0] seq);
    if (nack_probe && probe_seq < 0 && seq == expected_seq && seq[1] && seq_distance(seq, ack_covered) >= 8'd3)
      probe_seq = int'(seq);
    if (probe_seq < 0 || seq != probe_seq[7:0] || probe_failed[l] || seq != expected_seq)
      return 0;
    probe_failed[l] = 1;
    replay_watch[l] = 1;
    $display("[%0t] far node: frame %0d failed on link %0d, last ACK sent %0d", $time, seq, l, ack_covered);
    return 1;
  endfunction

  function automatic void ack_received(input int l, input logic [7:0] seq);
    acks_received[l]++;
    credit_ack_seen(l, seq);
    void'(retry.ack(seq));
  endfunction

  function automatic void nack_received(input int l, input logic [7:0] seq);
    int target;
    nacks_received[l]++;
    nack_arrival_seq[l] = seq;
    nack_arrival_cycle[l] = rx_cycle;
    if (nacks_received[l] <= 4)
      $display("[%0t] far node: NACK %0d received on link %0d", $time, seq, l);
    target = retry.nack_target(l, seq);
    if (target >= 0) begin
      rd_pending[l] = 1;
      rd_target[l] = target[7:0];
    end
  endfunction

  function automatic string kind_name(input word_kind_t kind);
    case (kind)
      WORD_DATA: return "a data word";
      WORD_SOF:  return "SOF";
      WORD_EOF:  return "EOF";
      WORD_EOS:  return "EOS";
      WORD_ACK:  return "ACK";
      WORD_NACK: return "NACK";
      WORD_FCT:  return "FCT";
      default:   return "a word";
    endcase
  endfunction

  // The node's words after its reset or its restart. A restarting node sends nothing of the data link
  // layer but RESTART and answers.
  function automatic void judge_node(input int l, input word_kind_t kind);
    if (!node_fresh[l] || kind inside {WORD_INIT1, WORD_INIT2, WORD_IDLE, WORD_ALIGN, WORD_SKIP, WORD_CODE_ERROR})
      return;
    if (node_restarting)
      error($sformatf("link %0d: the node sent %s while it should be restarting, before any answer reached it", l,
                      kind_name(kind)));
    else if (node_holding[l] && kind inside {WORD_SOF, WORD_FCT})
      error($sformatf("link %0d: the node sent %s while it should be holding", l, kind_name(kind)));
    if (kind == WORD_FCT && fct_span_link[l]) begin
      if (fct_span_start < 0)
        fct_span_start = rx_cycle;
      fct_last_cycle[l] = rx_cycle;
    end
    node_may_restart[l] = 0;
  endfunction

  function automatic void queue_stale(input int l);
    logic [15:0] crc;
    if (!link_up[l])
      return;
    for (int v = 0; v < NUM_VC; v++)
      stale_words[l].push_back(fct_word(v[2:0], rx_credit.grant[v]));
    stale_words[l].push_back(ack_word(expected_seq - 8'd1));
    stale_words[l].push_back(sof_word(3'd0));
    crc = crc_byte(16'hFFFF, 8'h00);
    for (int i = 0; i < 4; i++) begin
      stale_words[l].push_back({4'b0000, 24'hDEAD00, i[7:0]});
      crc = crc_word(crc, {24'hDEAD00, i[7:0]});
    end
    stale_words[l].push_back(end_word(1'b1, 8'd0, crc_close(crc, 8'd0, 1'b1)));
    if (!quiet || trace_restart)
      $display("[%0t] far node: stale FCT, ACK and frame 0 sent on link %0d before the restart", $time, l);
  endfunction

  // The node's epoch in its restart words
  function automatic void judge_node_epoch(input int l, input logic [6:0] value, input string what);
    if (!node_epoch_possible(value))
      error($sformatf("link %0d: %s from the node carries epoch %0d, the node should be at %0d%s", l, what, value,
                      node_epoch, node_epoch_span > 0 ? " or one more" : ""));
    else begin
      node_epoch = value;
      node_epoch_span = 0;
    end
  endfunction

  // While restarting every RESTART is answered. Otherwise a RESTART of the recorded epoch is answered
  // while answering, any other restarts this side once quiet has run out, and the rest are dropped.
  function automatic void restart_received(input int l, input logic [6:0] value);
    restarts_received[l]++;
    if (node_fresh[l]) begin
      if (!node_may_restart[l])
        error($sformatf("link %0d: RESTART from the node, which should not be restarting", l));
      judge_node_epoch(l, value, "RESTART");
    end
    node_restart_gap[l] = 0;
    if (restart_waiting)
      return;
    if (restarting || (answering && value == far_epoch)) begin
      answer_pending[l] = 1;
      answer_echo[l] = value;
    end else if (quiet_left == 0) begin
      restart_waiting = 1;
      restart_epoch = value;
      restart_wait = answer_delay;
      if (report_first)
        for (int k = 0; k < 2; k++)
          if (link_up[k]) begin
            report_pending[k] = 1;
            report_early[k] = 1;
          end
      if (!quiet || trace_restart)
        $display("[%0t] far node: RESTART %0d on link %0d, restart in %0d cycles", $time, value, l, restart_wait);
    end else
      restarts_dropped[l]++;
  endfunction

  // An answer must echo an epoch of a recent RESTART of this side. A report must echo an epoch that the
  // node can have recorded, and never an older one than the report before it on the link.
  function automatic void judge_node_ack(input int l, input logic [6:0] value, input bit answer, input logic [6:0] echo);
    if (!node_fresh[l])
      return;
    judge_node_epoch(l, value, answer ? "an answer" : "a report");
    if (answer) begin
      if (restart_sent_ns[echo] < 0.0 || $realtime - restart_sent_ns[echo] > ECHO_AGE_NS)
        error($sformatf("link %0d: the node's answer echoes epoch %0d, which this side has not sent in a RESTART in the last %0.0f ns",
                        l, echo, ECHO_AGE_NS));
      return;
    end
    if (node_restarting)
      error($sformatf("link %0d: report from the node while it should be restarting", l));
    else if (!node_may_record[echo])
      error($sformatf("link %0d: the node's report echoes epoch %0d, which it cannot have recorded (this side is at %0d)",
                      l, echo, epoch));
    else if (node_echo_seen[l] && 7'(echo - node_echo[l]) >= 7'd64)
      error($sformatf("link %0d: the node's report echoes epoch %0d after %0d on the same link", l, echo, node_echo[l]));
    node_echo_seen[l] = 1;
    node_echo[l] = echo;
  endfunction

  // The ACK of ack_first on every up link, which covers no frame of the node
  function automatic void send_ack_first();
    ack_waiting = 0;
    for (int k = 0; k < 2; k++)
      if (link_up[k]) begin
        ack_value = expected_seq - 8'd1;
        ack_pending[k] = 1;
      end
  endfunction

  // A restarting side takes only answers that echo its epoch. Otherwise a RESTART_ACK with the recorded
  // epoch and an echo of its own is taken, apart from the quiet time while answering.
  function automatic void restart_ack_received(input int l, input logic [7:0] p, input logic [15:0] q);
    bit         answer;
    logic [6:0] value;
    logic [6:0] echo;
    answer = p[7];
    value = p[6:0];
    echo = q[14:8];
    restart_acks_received[l]++;
    if (answer)
      answers_received[l]++;
    if (trace_restart)
      $display("[%0t] far node: RESTART_ACK %0s %0d echo %0d on link %0d (restarting %0d, recorded %0d, epoch %0d)", $time,
               answer ? "answer" : "report", value, echo, l, restarting, far_epoch, epoch);
    judge_node_ack(l, value, answer, echo);
    if (node_holding_watch && node_fresh[l] && answer) begin
      node_holding[l] = 1;
      answering_watch = 1;
      if (!node_restart_counted)
        node_restarts_seen++;
      node_restart_counted = 1;
    end
    if (node_fresh[l] && answering_watched())
      answering_ack_cycle[l] = rx_cycle;
    if (node_fresh[l] && answering_watch)
      fct_span_link[l] = 1;
    if (answer && lose_answers_in[l]) begin
      answers_lost[l]++;
      return;
    end
    if (restarting && !answer)
      reports_ignored[l]++;
    else if (restarting && echo != epoch)
      answers_refused[l]++;
    else if (restarting) begin
      if (!quiet || trace_restart)
        $display("[%0t] far node: answer of epoch %0d on link %0d ends its restart state", $time, value, l);
      far_epoch = value;
      heard[l] = 1;
      restarting = 0;
      answering = 1;
      quiet_left = QUIET_CYCLES;
      fct_waiting = 1;
      fct_wait = fct_delay;
      fct_fast_left = FAST_FCT_SPAN;
      ack_waiting = ack_first;
      ack_wait = ack_delay;
      if (ack_waiting && ack_wait == 0)
        send_ack_first();
      if (node_holding_watch)
        for (int v = 0; v < 8; v++)
          board.allow_loss(RX_ENDPOINT, v);
    end else if (value == far_epoch && echo == epoch && !(answering && quiet_left > 0))
      heard[l] = 1;
    else
      restart_acks_refused[l]++;
  endfunction

  // Credit return: this side's state after its own restart or core reset
  function automatic void credit_restart();
    for (int l = 0; l < 2; l++) begin
      for (int v = 0; v < 8; v++) begin
        return_pending[l][v] = 0;
        return_ack_pending[l][v] = 0;
      end
      ack_arrival_cycle[l].delete();
      ack_arrival_value[l].delete();
    end
    credit_judge_reset(0);
  endfunction

  // What this side knows of the node's counts, forgotten whenever either side's counts go back to reset.
  // The node's accept times and its m_axis slots only go with the node's own reset.
  function automatic void credit_judge_reset(input bit node_core_reset);
    for (int l = 0; l < 2; l++) begin
      // ACKs that the node sent before its own core reset still arrive until this side restarts, and
      // they cover frames that left m_axis before the reset or were lost in it, so they must not count
      known_seq[l] = node_core_reset ? retry.wr - 8'd1 : 8'd255;
      ack_arrival_cycle[l].delete();
      ack_arrival_value[l].delete();
      for (int v = 0; v < 8; v++) begin
        known_frames[l][v] = 0;
        node_return_counted[l][v] = 0;
        evidence_cycle[l][v].delete();
        evidence_count[l][v].delete();
        check_cycle[l][v].delete();
        check_frames[l][v].delete();
        check_returned[l][v].delete();
        check_bound[l][v].delete();
        known_use_eof[l][v].delete();
        known_use_quarters[l][v].delete();
        return_last[l][v] = -1;
        return_before[l][v] = -1;
        if (node_core_reset)
          known_words[l][v] = m_axis_words[v];
      end
    end
    for (int v = 0; v < 8; v++)
      returned_known[v] = 0;
    return_ack_doubt_reset();
  endfunction

  function automatic void credit_ack_seen(input int l, input logic [7:0] seq);
    ack_arrival_cycle[l].push_back(rx_cycle);
    ack_arrival_value[l].push_back(seq);
  endfunction

  // Frames that an ACK covers count as accepted once the ACK is RETURN_WAIT cycles old
  function automatic void credit_ack_known(input int l, input logic [7:0] seq);
    logic [7:0] ahead;
    logic [7:0] frame;
    int         vc;
    ahead = seq - known_seq[l];
    if (ahead == 0 || ahead >= 8'd128 || ahead > 8'(retry.wr - 8'd1 - known_seq[l]))
      return;
    for (int i = 1; i <= int'(ahead); i++) begin
      frame = known_seq[l] + 8'(i);
      vc = retry.frame_vc[frame];
      known_frames[l][vc]++;
      known_words[l][vc] += retry.frame_len[frame];
      known_use_eof[l][vc].push_back(frame_eof_cycle[frame]);
      known_use_quarters[l][vc].push_back((retry.frame_len[frame] + 15) / 16);
    end
    known_seq[l] = seq;
  endfunction

  // First time each frame's end word leaves this side, on either link, and the last end word of each VC
  function automatic void credit_word_sent(input logic [35:0] word);
    if (word[35:32] != 4'b0001 || !(word[7:0] inside {K_EOF, K_EOS}))
      return;
    if (frame_eof_cycle[word[15:8]] < 0)
      frame_eof_cycle[word[15:8]] = rx_cycle;
    last_frame_end[retry.frame_vc[word[15:8]]] = rx_cycle;
  endfunction

  // The least bound that the node's use allows, from the frames that it had accepted within USE_SPAN
  // cycles. Those frames fall into two windows at most, so one of the two holds at least half of their
  // quarters, each window's count saturating at 28.
  function automatic int use_bound(input int l, input int vc);
    int quarters;
    int allowance;
    int cap;
    while (known_use_eof[l][vc].size() != 0 && known_use_eof[l][vc][0] < rx_cycle - USE_SPAN) begin
      void'(known_use_eof[l][vc].pop_front());
      void'(known_use_quarters[l][vc].pop_front());
    end
    quarters = 0;
    foreach (known_use_quarters[l][vc][i])
      quarters += known_use_quarters[l][vc][i];
    quarters = (quarters + 1) / 2;
    if (quarters > 28)
      quarters = 28;
    allowance = (quarters + 3) / 4;
    cap = NUM_VC <= 2 ? 8 : NUM_VC <= 4 ? 7 : 6;
    return allowance + 1 < cap ? allowance + 1 : cap;
  endfunction

  // The RETURN_ACK of every VC that has given credit back goes again with the FCT refresh
  function automatic void credit_refresh(input int l);
    for (int v = 0; v < NUM_VC; v++)
      if (tx_credit.returned[v] != 0)
        return_ack_pending[l][v] = 1;
  endfunction

  // RETURN_ACK and RETURN words go out after FCTs and ahead of frames
  // A RETURN_ACK waits while the bench holds them on its link, as behind a far node's slower queue
  function automatic bit credit_word(input int l, output logic [35:0] word);
    for (int v = 0; v < NUM_VC; v++)
      if (return_ack_pending[l][v] && !return_ack_hold[l] && !spoil_held(l, corrupt_return_ack[l])) begin
        return_ack_pending[l][v] = 0;
        return_acks_sent[l]++;
        word = return_ack_word(v[2:0], tx_credit.returned[v]);
        return_ack_copy(l, v, corrupt_return_ack[l] > 0);
        if (corrupt_return_ack[l] > 0) begin
          corrupt_return_ack[l]--;
          word[16] = ~word[16];
        end else if (settled_from[l] >= 0 && rx_cycle - settled_from[l] >= LINK_SETTLED) begin
          evidence_cycle[l][v].push_back(rx_cycle);
          evidence_count[l][v].push_back(tx_credit.returned[v]);
        end
        return 1;
      end
    for (int v = 0; v < NUM_VC; v++)
      if (return_pending[l][v] && !spoil_held(l, corrupt_return[l])) begin
        return_pending[l][v] = 0;
        returns_sent[l]++;
        word = return_word(v[2:0]);
        if (corrupt_return[l] > 0) begin
          corrupt_return[l]--;
          word[16] = ~word[16];
        end
        return 1;
      end
    return 0;
  endfunction

  // The node's RETURN and RETURN_ACK as they arrive: corruption, and the faults that show the judge failing
  function automatic logic [35:0] credit_arrival(input int l, input logic [35:0] word);
    logic [2:0] vc;
    logic [7:0] count;
    if (word[35:32] != 4'b0001 || word[7:0] != K_FCT)
      return word;
    vc = word[10:8];
    if (word[15:14] == 2'b01 && corrupt_node_return[l] > 0 && node_spoil_allowed(l)) begin
      corrupt_node_return[l]--;
      word[16] = ~word[16];
    end
    if (word[15:14] == 2'b01 && credit_fault == "return_vc" && !credit_fault_done && NUM_VC < 8) begin
      credit_fault_done = 1;
      $display("[%0t] far node: fault %s, RETURN VC %0d on link %0d taken as VC 7", $time, credit_fault, vc, l);
      word = return_word(3'd7);
    end
    if (word[15:14] != 2'b10)
      return word;
    if (corrupt_node_return_ack[l] > 0 && node_spoil_allowed(l)) begin
      corrupt_node_return_ack[l]--;
      word[16] = ~word[16];
      return word;
    end
    count = word[23:16];
    if (credit_fault == "return_ack_back" && !credit_fault_done && node_return_counted[l][vc] &&
        count != 8'd0) begin
      credit_fault_done = 1;
      count = node_return_count[l][vc] - 8'd1;
    end
    if (credit_fault == "return_ack_excess" && !credit_fault_done && count != rx_credit.returned[vc]) begin
      credit_fault_done = 1;
      count = rx_credit.returned[vc] + 8'(rx_credit.outstanding(vc)) + 8'd1;
    end
    if (count != word[23:16]) begin
      $display("[%0t] far node: fault %s, RETURN_ACK VC %0d count %0d on link %0d taken as %0d", $time,
               credit_fault, vc, word[23:16], l, count);
      word[31:16] = credit_check(word[15:8], count);
    end
    return word;
  endfunction

  // A RETURN from the node: judged against the rules for an idle VC, then served as the sender
  function automatic void node_return(input int l, input logic [2:0] vc);
    returns_received[l]++;
    if (trace_fct)
      $display("[%0t] far node link %0d RETURN VC %0d, credit %0d, %0d words waiting", $time, l, vc,
               tx_credit.credit(vc), source[vc].size());
    if (vc >= NUM_VC) begin
      error($sformatf("link %0d: RETURN for VC %0d, which the node does not have", l, vc));
      return;
    end
    vc_returns[vc]++;
    if (vc_return_first[vc] < 0)
      vc_return_first[vc] = rx_cycle;
    if (known_words[l][vc] > m_axis_words[vc])
      error($sformatf("link %0d: RETURN for VC %0d while %0d words of frames that the node had accepted had not left m_axis",
                      l, vc, known_words[l][vc] - m_axis_words[vc]));

    // With no frame of the VC in between, only the first RETURN can come inside a window, and every
    // repeat after the next waits for a window end of its own
    if (return_before[l][vc] >= 0 && last_frame_end[vc] < return_before[l][vc] - FRAME_SLACK) begin
      return_repeats++;
      if (rx_cycle - return_last[l][vc] < WINDOW_CYCLES - REPEAT_SLACK)
        error($sformatf("link %0d: RETURN for VC %0d %0d cycles after the one before, with no frame of that VC since the one before that",
                        l, vc, rx_cycle - return_last[l][vc]));
    end
    return_before[l][vc] = return_last[l][vc];
    return_last[l][vc] = rx_cycle;

    check_cycle[l][vc].push_back(rx_cycle);
    check_frames[l][vc].push_back(known_frames[l][vc]);
    check_returned[l][vc].push_back(returned_known[vc]);
    check_bound[l][vc].push_back(use_bound(l, vc));
    if (source[vc].size() == 0)
      credits_given_back += tx_credit.give_back(vc);
    return_ack_pending[0][vc] = 1;
    return_ack_pending[1][vc] = 1;
  endfunction

  // The node's grant, bounded by its next FCT on the link of a RETURN, and its outstanding credit then
  function automatic void credit_fct_seen(input int l, input logic [2:0] vc, input logic [7:0] count);
    logic [7:0] most;
    while (check_cycle[l][vc].size() != 0) begin
      most = count - 8'(check_frames[l][vc][0]) - check_returned[l][vc][0];
      return_checks++;
      if (int'(most) < return_outstanding_min)
        return_outstanding_min = int'(most);
      if (check_bound[l][vc][0] > return_bound_max)
        return_bound_max = check_bound[l][vc][0];
      if (most <= 8'd1)
        error($sformatf("link %0d: RETURN for VC %0d while the node had at most %0d credit outstanding (grant %0d, %0d frames accepted, %0d returned)",
                        l, vc, most, count, check_frames[l][vc][0], check_returned[l][vc][0]));
      else if (int'(most) <= check_bound[l][vc][0])
        error($sformatf("link %0d: RETURN for VC %0d while the node had at most %0d credits outstanding, and its use allowed at least %0d (grant %0d, %0d frames accepted, %0d returned)",
                        l, vc, most, check_bound[l][vc][0], count, check_frames[l][vc][0], check_returned[l][vc][0]));
      void'(check_cycle[l][vc].pop_front());
      void'(check_frames[l][vc].pop_front());
      void'(check_returned[l][vc].pop_front());
      void'(check_bound[l][vc].pop_front());
    end
  endfunction

  // A RETURN_ACK from the node: its count only moves forward on a link, and it never frees more than
  // this side's receiver has outstanding
  function automatic void node_return_ack(input int l, input logic [2:0] vc, input logic [7:0] count);
    return_acks_received[l]++;
    if (trace_fct)
      $display("[%0t] far node link %0d RETURN_ACK VC %0d count %0d, R' %0d, outstanding %0d", $time, l, vc,
               count, rx_credit.returned[vc], rx_credit.outstanding(vc));
    if (node_return_counted[l][vc] && seq_distance(count, node_return_count[l][vc]) >= 8'd128)
      error($sformatf("link %0d: RETURN_ACK for VC %0d with count %0d after %0d on the same link", l, vc, count,
                      node_return_count[l][vc]));
    node_return_counted[l][vc] = 1;
    node_return_count[l][vc] = count;
    if (vc >= NUM_VC)
      return;
    if (seq_distance(count, rx_credit.returned[vc]) < 8'd128 &&
        int'(seq_distance(count, rx_credit.returned[vc])) > rx_credit.outstanding(vc))
      error($sformatf("link %0d: RETURN_ACK for VC %0d gives back %0d credits, this side had %0d outstanding", l, vc,
                      seq_distance(count, rx_credit.returned[vc]), rx_credit.outstanding(vc)));
    credits_freed += rx_credit.take_return(vc, count);
  endfunction

  // Every receive cycle: RETURNs due, ACKs that have become old enough, and the links' settled state
  function automatic void credit_tick();
    logic [7:0] due;
    due = rx_credit.return_due();
    return_ack_doubt_tick();
    for (int v = 0; v < NUM_VC; v++)
      if (due[v]) begin
        return_pending[0][v] = 1;
        return_pending[1][v] = 1;
      end
    for (int l = 0; l < 2; l++) begin
      while (ack_arrival_cycle[l].size() != 0 && rx_cycle - ack_arrival_cycle[l][0] >= RETURN_WAIT) begin
        credit_ack_known(l, ack_arrival_value[l][0]);
        void'(ack_arrival_cycle[l].pop_front());
        void'(ack_arrival_value[l].pop_front());
      end
      if (!link_up[l] || !heard[l] || restarting || !report_watch[l]) begin
        settled_from[l] = -1;
        for (int v = 0; v < 8; v++) begin
          evidence_cycle[l][v].delete();
          evidence_count[l][v].delete();
        end
      end else if (settled_from[l] < 0)
        settled_from[l] = rx_cycle;
      for (int v = 0; v < 8; v++) begin
        while (evidence_cycle[l][v].size() != 0 && rx_cycle - evidence_cycle[l][v][0] >= RETURN_ROUND &&
               !ack_doubt[0][v] && !ack_doubt[1][v]) begin
          if (seq_distance(evidence_count[l][v][0], returned_known[v]) < 8'd128)
            returned_known[v] = evidence_count[l][v][0];
          void'(evidence_cycle[l][v].pop_front());
          void'(evidence_count[l][v].pop_front());
        end
        while (check_cycle[l][v].size() != 0 && rx_cycle - check_cycle[l][v][0] > CHECK_SPAN) begin
          return_checks_dropped++;
          void'(check_cycle[l][v].pop_front());
          void'(check_frames[l][v].pop_front());
          void'(check_returned[l][v].pop_front());
          void'(check_bound[l][v].pop_front());
        end
      end
    end
  endfunction

  // A frame that came without credit: beyond the grant, or on credit the node had given back
  function automatic string credit_violation(input int l, input logic [7:0] seq, input logic [2:0] vc);
    logic [7:0] granted;
    granted = rx_credit.grant[vc] - rx_credit.accepted[vc] + 8'd1;
    if (granted != 0 && granted < 8'd128)
      return $sformatf("link %0d: frame %0d on VC %0d came on credit that the node had returned (R' %0d)", l, seq, vc,
                       rx_credit.returned[vc]);
    return $sformatf("link %0d: frame %0d on VC %0d came beyond the grant", l, seq, vc);
  endfunction

  function automatic void print_credit_statistics();
    $display("far node credit return: RETURN sent %0d %0d received %0d %0d, RETURN_ACK sent %0d %0d received %0d %0d, credits given back %0d, freed %0d",
             returns_sent[0], returns_sent[1], returns_received[0], returns_received[1], return_acks_sent[0],
             return_acks_sent[1], return_acks_received[0], return_acks_received[1], credits_given_back, credits_freed);
    $display("far node credit return: %0d RETURNs of the node judged against its next FCT (least bound %0d, highest use bound %0d), %0d left undecided, %0d repeats judged against the window",
             return_checks, return_outstanding_min, return_bound_max, return_checks_dropped, return_repeats);
    if (ack_doubts != 0)
      $display("far node credit return: %0d RETURN_ACK copies that the node may have missed held back the evidence of their VC",
               ack_doubts);
    if (credit_fault != "")
      $display("far node credit return: fault %s %0s", credit_fault, credit_fault_done ? "injected" : "never injected");
  endfunction

  initial begin
    void'($value$plusargs("credit_fault=%s", credit_fault));
    credit_fault_done = 0;
    credits_given_back = 0;
    credits_freed = 0;
    return_checks = 0;
    return_checks_dropped = 0;
    return_outstanding_min = 256;
    return_bound_max = 0;
    return_repeats = 0;
    ack_doubts = 0;
    return_ack_doubt_reset();
    for (int v = 0; v < 8; v++)
      last_frame_end[v] = -100000;
    for (int l = 0; l < 2; l++) begin
      returns_sent[l] = 0;
      returns_received[l] = 0;
      return_acks_sent[l] = 0;
      return_acks_received[l] = 0;
      settled_from[l] = -1;
      for (int v = 0; v < 8; v++) begin
        known_words[l][v] = 0;
        return_last[l][v] = -1;
        return_before[l][v] = -1;
      end
    end
    for (int i = 0; i < 256; i++)
      frame_eof_cycle[i] = -1;
  end

  // The first word taken through the heard gate ends answering and starts the quiet time again
  function automatic void word_taken();
    if (!answering)
      return;
    answering = 0;
    quiet_left = QUIET_CYCLES;
    answer_pending[0] = 0;
    answer_pending[1] = 0;
  endfunction

  function automatic void link_word(input int l, input logic [35:0] word);
    word_kind_t kind;
    logic [7:0]  p;
    logic [15:0] q;
    if (corrupt_rx_data[l] > 0 && in_frame[l] && word[35:32] == 4'b0000) begin
      word[0] = ~word[0];
      corrupt_rx_data[l]--;
    end
    word = credit_arrival(l, word);
    kind = link_kind(word);
    p = word[15:8];
    q = word[31:16];
    if (node_side_pending[l] && !(kind inside {WORD_IDLE, WORD_ALIGN, WORD_SKIP, WORD_INIT1, WORD_INIT2, WORD_CODE_ERROR}))
      node_side_seen(l, rx_cycle - (rx_delay[2 * l] < rx_delay[2 * l + 1] ? rx_delay[2 * l] : rx_delay[2 * l + 1]) -
                        NODE_TX_CYCLES, 1);
    if (kind inside {WORD_RESTART, WORD_RESTART_ACK}) begin
      report_gap[l] = 0;
      if (up_watch_open[l]) begin
        if (up_watch_start[l] < 0 && rx_cycle - up_far_cycle[l] > UP_FIRST_CYCLES)
          up_watch_open[l] = 0;
        else if (up_watch_start[l] < 0) begin
          up_watch_start[l] = rx_cycle;
          up_watches[l]++;
        end
        up_watch_last[l] = rx_cycle;
      end
    end
    if (kind == WORD_CODE_ERROR && word[35:32] == 4'b0001 && word[7:0] inside {K_RESTART, K_RESTART_ACK})
      error($sformatf("link %0d: %0s with the wrong check word, P %02h Q %04h", l,
                      word[7:0] == K_RESTART ? "RESTART" : "RESTART_ACK", p, q));
    if (kind == WORD_RESTART) begin
      restart_received(l, p[6:0]);
      return;
    end
    if (kind == WORD_RESTART_ACK) begin
      restart_ack_received(l, p, q);
      return;
    end
    judge_node(l, kind);

    // Nothing else is taken while restarting or from a link that has not brought RESTART_ACK
    if (restarting || !heard[l]) begin
      case (kind)
        WORD_EOF, WORD_EOS: ignored_frames[l]++;
        WORD_NACK:          nacks_received[l]++;
        WORD_CODE_ERROR:    code_errors[l]++;
        default: ;
      endcase
      return;
    end
    if (kind inside {WORD_SOF, WORD_EOF, WORD_EOS, WORD_ACK, WORD_NACK, WORD_FCT, WORD_RETURN, WORD_RETURN_ACK} ||
        (kind == WORD_DATA && in_frame[l]))
      word_taken();
    if (kind inside {WORD_EOF, WORD_EOS} && !in_frame[l])
      ignored_frames[l]++;
    case (kind)
      WORD_SOF: begin
        if (in_frame[l])
          frame_failed(l);
        in_frame[l] = 1;
        sof_time[l] = $realtime;
        rx_vc[l] = p[2:0];
        rx_crc[l] = crc_byte(16'hFFFF, p);
        rx_words[l].delete();
      end
      WORD_DATA: begin
        if (in_frame[l]) begin
          if (rx_words[l].size() >= FRAME_WORDS)
            frame_failed(l);
          else begin
            rx_words[l].push_back(word[31:0]);
            rx_crc[l] = crc_word(rx_crc[l], word[31:0]);
          end
        end
      end
      WORD_EOF, WORD_EOS: begin
        if (in_frame[l] && ack_timed[p] && sof_time[l] - ack_time[p] > STALE_NS)
          error($sformatf("link %0d began frame %0d %0.0f ns after it was acknowledged", l, p, sof_time[l] - ack_time[p]));
        if (in_frame[l] && replay_watch[l]) begin
          if (p == probe_seq[7:0])
            replay_watch[l] = 0;
          else if (seq_distance(p, probe_seq[7:0]) >= 8'd128)
            error($sformatf("link %0d replayed frame %0d after NACK %0d", l, p, probe_seq));
        end
        if (in_frame[l]) begin
          in_frame[l] = 0;
          if (q != crc_close(rx_crc[l], p, kind == WORD_EOF) || rx_words[l].size() == 0)
            frame_failed(l);
          else if (probe_frame(l, p))
            frame_failed(l);
          else
            frame_offered(l, p, kind == WORD_EOF);
        end
      end
      WORD_ACK:  ack_received(l, p);
      WORD_NACK: begin
        refusal_judge(l, p);
        nack_received(l, p);
      end
      WORD_FCT: begin
        bit taken;
        taken = tx_credit.fct(p[2:0], q[7:0]);
        if (holding)
          fct_fast_left = FAST_FCT_SPAN;
        holding = 0;
        if (trace_fct)
          $display("[%0t] far node link %0d FCT VC %0d count %0d %s, sent %0d", $time, l, p[2:0], q[7:0],
                   taken ? "taken" : "ignored", tx_credit.sent[p[2:0]]);
        credit_fct_seen(l, p[2:0], q[7:0]);
      end
      WORD_RETURN:     node_return(l, p[2:0]);
      WORD_RETURN_ACK: node_return_ack(l, p[2:0], q[7:0]);
      WORD_CODE_ERROR: begin
        code_errors[l]++;
        if (in_frame[l])
          frame_failed(l);
      end
      default: ;
    endcase
  endfunction

  function automatic void link_lost(input int l);
    if (node_side_pending[l])
      node_side_seen(l, rx_cycle, 0);
    hit_cycle[l] = rx_cycle;
    disturb_cycle = rx_cycle;
    if (link_up[l]) begin
      link_downs[l]++;
      if (!quiet)
        $display("[%0t] far node link %0d down", $time, l);
    end
    if (in_frame[l])
      frame_failed(l);
    link_up[l] = 0;
    up_reports_left[l] = 0;
    up_watch_open[l] = 0;
    deskewed[l] = 0;
    node_fresh[l] = 1;
    node_restart_gap[l] = -1;
    answering_ack_cycle[l] = -1;
    fct_last_cycle[l] = -1;
  endfunction

  // The bench takes the node's side of a link down: RESTARTs that reach it then are owed nothing
  // until the bench restores it, since the node still sends for a few cycles after the cut
  function automatic void port_down(input int l);
    port_cut[l] = 1;
    port_live[l] = 0;
    owed_ns[l].delete();
    up_watch_armed[l] = 1;
    up_watch_open[l] = 0;
  endfunction

  function automatic bit answering_watched();
    return answering_watch && (!answering_close || rx_cycle < answering_close_cycle + QUIET_CYCLES);
  endfunction

  function automatic void link_step(input int l, input bit present [4], input logic [17:0] word [4]);
    int a;
    int b;
    logic [17:0] wa;
    logic [17:0] wb;
    a = 2 * l;
    b = 2 * l + 1;
    if (lane_state[a] != STATE_ACTIVE || lane_state[b] != STATE_ACTIVE) begin
      link_lost(l);
      deskew_queue[a].delete();
      deskew_queue[b].delete();
      return;
    end
    if (present[a])
      deskew_queue[a].push_back(word[a]);
    if (present[b])
      deskew_queue[b].push_back(word[b]);
    if (!deskewed[l]) begin
      while (deskew_queue[a].size() > 0 && lane_kind(deskew_queue[a][0]) != WORD_ALIGN)
        void'(deskew_queue[a].pop_front());
      while (deskew_queue[b].size() > 0 && lane_kind(deskew_queue[b][0]) != WORD_ALIGN)
        void'(deskew_queue[b].pop_front());
      if (deskew_queue[a].size() > 0 && deskew_queue[b].size() > 0)
        deskewed[l] = 1;
      if (deskew_queue[a].size() > 8 || deskew_queue[b].size() > 8) begin
        deskew_queue[a].delete();
        deskew_queue[b].delete();
      end
    end
    if (!deskewed[l] || deskew_queue[a].size() == 0 || deskew_queue[b].size() == 0)
      return;
    wa = deskew_queue[a].pop_front();
    wb = deskew_queue[b].pop_front();
    if ((lane_kind(wa) == WORD_ALIGN) != (lane_kind(wb) == WORD_ALIGN)) begin
      deskew_errors[l]++;
      link_lost(l);
      return;
    end
    if (!link_up[l]) begin
      link_up[l] = 1;
      replay_on_up[l] = 1;
      node_side_pending[l] = 1;
      up_reports_left[l] = LINK_UP_REPORT_CYCLES;
      if (up_watch_armed[l] && !port_cut[l]) begin
        up_watch_armed[l] = 0;
        up_watch_open[l] = 1;
        up_far_cycle[l] = rx_cycle;
        up_watch_start[l] = -1;
      end
      if (!restarting)
        report_pending[l] = 1;
      if (!quiet)
        $display("[%0t] far node link %0d up", $time, l);
    end

    // The node repeats RESTART at least every 16 cycles while it restarts
    if (node_restart_gap[l] >= 0)
      node_restart_gap[l]++;
    link_word(l, {wb[17:16], wa[17:16], wb[15:0], wa[15:0]});
    if (node_restarting && node_restart_gap[l] > 16) begin
      error($sformatf("link %0d: no RESTART from the restarting node for %0d cycles", l, node_restart_gap[l]));
      node_restart_gap[l] = -1;
    end
  endfunction

  always @(posedge rx_side_clk) begin
    bit          present [4];
    logic [17:0] word [4];
    logic [7:0]  granted;
    rx_cycle++;
    accepted_now = 0;
    if (!started || restarting || node_restarting) begin
      if (settle_armed && !reset_together)
        settle_cycle = rx_cycle;
    end else begin
      settle_armed = 1;
      reset_together = 0;
    end
    if (!link_up[0] || !link_up[1] || rx_cut[0] || rx_cut[1] || rx_cut[2] || rx_cut[3])
      disturb_cycle = rx_cycle;
    if (started) begin
      for (int n = 0; n < 4; n++) begin
        present[n] = 0;
        word[n] = 0;
        if (rx_cut[n])
          capture[n].delete();
        while (capture[n].size() > rx_delay[n] + 2)
          void'(capture[n].pop_front());
        if (capture[n].size() > rx_delay[n]) begin
          word[n] = capture[n].pop_front();
          present[n] = 1;
        end
        lane_step(n, present[n], word[n]);
      end
      for (int l = 0; l < 2; l++) begin
        link_step(l, present, word);
        if (answering_watched() && link_up[l] && answering_ack_cycle[l] >= 0 &&
            rx_cycle - answering_ack_cycle[l] > ANSWERING_REPORT_CYCLES + ANSWERING_SLACK) begin
          error($sformatf("link %0d: no RESTART_ACK from the node for %0d cycles while it should be answering or quiet", l,
                          rx_cycle - answering_ack_cycle[l]));
          answering_ack_cycle[l] = -1;
        end
        if (link_up[l] && fct_last_cycle[l] >= 0 && rx_cycle < fct_span_start + FAST_FCT_SPAN - FCT_SPAN_MARGIN &&
            rx_cycle - fct_last_cycle[l] > ANSWERING_FCT_CYCLES + ANSWERING_SLACK) begin
          error($sformatf("link %0d: no FCT from the node for %0d cycles, %0d cycles after its first FCT of the exchange", l,
                          rx_cycle - fct_last_cycle[l], fct_last_cycle[l] - fct_span_start));
          fct_last_cycle[l] = -1;
        end
        while (owed_ns[l].size() != 0 && $realtime - owed_ns[l][0] > ANSWER_DUE_NS) begin
          error($sformatf("link %0d: a RESTART of epoch %0d reached the node at %0.0f ns while it should answer it, and no answer followed within %0.0f ns",
                          l, epoch, owed_ns[l][0], ANSWER_DUE_NS));
          void'(owed_ns[l].pop_front());
        end
        if (up_watch_open[l] && up_watch_start[l] >= 0) begin
          if (rx_cycle >= up_watch_start[l] + UP_WATCH_CYCLES)
            up_watch_open[l] = 0;
          else if (!node_restarting && rx_cycle - up_watch_last[l] > ANSWERING_REPORT_CYCLES + ANSWERING_SLACK) begin
            error($sformatf("link %0d: no RESTART_ACK from the node for %0d cycles, %0d cycles after this side of the link came up",
                            l, rx_cycle - up_watch_last[l], rx_cycle - up_far_cycle[l]));
            up_watch_open[l] = 0;
          end
        end
        if (!link_up[l] || !report_watch[l] || node_restarting)
          report_gap[l] = 0;
        else if (++report_gap[l] > report_interval + REPORT_MARGIN) begin
          error($sformatf("link %0d: no RESTART_ACK from the node for %0d cycles", l, report_gap[l]));
          report_gap[l] = 0;
        end
        if (report_gap[l] > report_gap_max[l])
          report_gap_max[l] = report_gap[l];
      end
      granted = rx_credit.tick();
      for (int v = 0; v < NUM_VC; v++)
        if (granted[v]) begin
          fct_pending[0][v] = 1;
          fct_pending[1][v] = 1;
        end
      credit_tick();
    end
  end

  // Transmit side, in the far clock
  function automatic void copy_frame();
    int vc;
    int length;
    logic [7:0] seq;
    if (!retry.can_copy()) begin
      stall_window++;
      return;
    end
    for (int i = 0; i < NUM_VC; i++) begin
      vc = (copy_next + i) % NUM_VC;
      if (source[vc].size() == 0 || tx_credit.credit(vc) == 0 || tx_credit.credit(vc) >= 128)
        continue;
      seq = retry.wr;
      length = 0;
      retry.frame_last[seq] = 0;
      while (length < FRAME_WORDS && source[vc].size() > 0 && !retry.frame_last[seq]) begin
        logic [32:0] entry;
        entry = source[vc].pop_front();
        retry.frame_data[seq][length] = entry[31:0];
        retry.frame_last[seq] = entry[32];
        length++;
      end
      retry.frame_vc[seq] = vc[2:0];
      frame_eof_cycle[seq] = -1;
      retry.frame_len[seq] = length;
      frame_id[seq] = next_frame_id;
      next_frame_id++;
      retry.wr = retry.wr + 8'd1;
      frames_created++;
      tx_credit.take(vc);
      copy_next = (vc + 1) % NUM_VC;
      return;
    end
    for (int v = 0; v < NUM_VC; v++)
      if (source[v].size() != 0) begin
        stall_credit++;
        break;
      end
  endfunction

  // Tag of a frame word on its way to the node: valid, end word, start of a chain, spoilt at the source,
  // sequence number, transmission count on the link and frame identity
  function automatic logic [63:0] frame_tag(input int l, input logic [7:0] seq, input bit end_word, input bit restart_ok,
                                            input bit bad);
    return {1'b1, end_word, restart_ok, bad, seq, 20'(tx_count[l]), 32'(frame_id[seq])};
  endfunction

  // A frame reached the node once both lanes of its link have delivered its end word. It is good when
  // nothing disturbed the link since the frame before and it continues a chain of good frames from a
  // frame that the node held or expected.
  function automatic void lane_delivered(input int n, input logic [63:0] tag);
    if (!tag[63])
      return;
    if (!tag[62] && tag[51:32] != start_count[n / 2]) begin
      start_count[n / 2] = tag[51:32];
      start_cycle[n / 2] = rx_cycle;
    end
    if (!tag[62])
      return;
    for (int i = 0; i < lane_end[n ^ 1].size(); i++)
      if (lane_end[n ^ 1][i] == tag) begin
        lane_end[n ^ 1] = lane_end[n ^ 1][i + 1:$];
        frame_delivered(n / 2, tag);
        return;
      end
    lane_end[n].push_back(tag);
    if (lane_end[n].size() > 16)
      void'(lane_end[n].pop_front());
  endfunction

  // Frames that reach the node after this side of a link came up, but before the node's side did, are
  // lost there as in a link loss. The node sends only IDLE, ALIGN and SKIP while its side is down, so
  // its first other word after this side came up left it with its side up. Frames delivered until that
  // word arrives are held, and those that reached the node no later than its arrival less the shorter
  // receive delay of the link's lanes and NODE_TX_CYCLES count as hit.
  localparam int NODE_TX_CYCLES = 1;

  typedef struct {
    logic [63:0] tag;
    longint      start;
    longint      at;
    longint      previous_end;
    bit          hit;
    bit          released;
  } delivery_t;

  bit        node_side_pending [2] = '{0, 0};
  longint    node_side_up [2] = '{-1000, -1000};
  delivery_t node_side_held [2][$];
  int        node_side_frames = 0;

  function automatic void frame_delivered(input int l, input logic [63:0] tag);
    delivery_t frame;
    frame.tag = tag;
    frame.start = start_cycle[l];
    frame.at = rx_cycle;
    frame.previous_end = end_cycle[l];
    frame.hit = hit_cycle[l] >= start_cycle[l] - 2 || hit_cycle[l] > end_cycle[l];
    frame.released = !retry.unreleased(tag[59:52]) || tag[59:52] == retry.rel;
    end_cycle[l] = rx_cycle;
    if (node_side_pending[l])
      node_side_held[l].push_back(frame);
    else
      frame_judged(l, frame);
  endfunction

  function automatic void node_side_seen(input int l, input longint up, input bit word);
    if (!quiet && word)
      $display("[%0t] far node: node's side of link %0d up by cycle %0d, %0d frames held until then", $time, l, up,
               node_side_held[l].size());
    node_side_pending[l] = 0;
    node_side_up[l] = up;
    while (node_side_held[l].size() > 0)
      frame_judged(l, node_side_held[l].pop_front());
  endfunction

  function automatic void frame_judged(input int l, input delivery_t frame);
    logic [7:0] seq;
    bit         continued;
    bit         hit;
    bit         early;
    seq = frame.tag[59:52];
    early = node_side_up[l] >= frame.start - 2 || node_side_up[l] > frame.previous_end;
    if (early && !frame.hit)
      node_side_frames++;
    hit = frame.hit || early;
    continued = frame.tag[61] || frame.released || (chain_ok[l] && seq == chain_seq[l] + 8'd1);
    if (!quiet && chain_ok[l] && !(continued && !hit && !frame.tag[60]))
      $display("[%0t] far node: chain of link %0d broken at frame %0d (continued %0d hit %0d spoilt %0d)", $time, l, seq,
               continued, hit, frame.tag[60]);
    chain_ok[l] = continued && !hit && !frame.tag[60];
    chain_seq[l] = seq;
    delivered_id[l][seq] = int'(frame.tag[31:0]);
    delivered_good[l][seq] = chain_ok[l];
    delivered_spoilt[l][seq] = hit || frame.tag[60];
    delivered_cycle[l][seq] = frame.at;
    frames_delivered++;
    if (chain_ok[l])
      frames_delivered_good++;
  endfunction

  function automatic bit delivered_good_since(input int l, input logic [7:0] seq, input longint latest);
    return retry.unreleased(seq) && delivered_id[l][seq] == frame_id[seq] && delivered_good[l][seq] &&
           delivered_cycle[l][seq] <= latest;
  endfunction

  // A frame that fails names the node's expected frame E in its NACK. When the other link has already
  // brought frame S - 1 good, E is S, so a spoilt copy of S - 1 on this link ends in NACK S even though
  // frame S itself reaches the node intact. That NACK is let go when the good S - 1 on the other link
  // reached the node at least JUDGE_PATH_CYCLES before the NACK arrived, and the spoilt copy no more
  // than NACK_LATENCY cycles before it. The order of the two copies at the ports is not judged, because
  // the receive paths of the two links differ by the fills of their elastic buffers and deskew queues.
  localparam int NACK_LATENCY = 64;

  function automatic bit spoilt_before(input int l, input logic [7:0] seq);
    logic [7:0] previous_seq;
    int         other;
    previous_seq = seq - 8'd1;
    other = 1 - l;
    return delivered_spoilt[l][previous_seq] && delivered_id[l][previous_seq] == frame_id[previous_seq] &&
           delivered_good[other][previous_seq] && delivered_id[other][previous_seq] == frame_id[previous_seq] &&
           delivered_cycle[other][previous_seq] <= rx_cycle - JUDGE_PATH_CYCLES &&
           rx_cycle - delivered_cycle[l][previous_seq] <= NACK_LATENCY;
  endfunction

  function automatic bit in_stall(input longint when);
    return stall_start >= 0 && when >= stall_start && (stall_end < 0 || when <= stall_end);
  endfunction

  // A NACK of a frame that reached the node good on that link is a refusal of a frame sent within credit
  function automatic void refusal_judge(input int l, input logic [7:0] seq);
    if (!delivered_good_since(l, seq, rx_cycle - JUDGE_PATH_CYCLES) || spoilt_before(l, seq)) begin
      refusals_explained++;
      if (!quiet)
        $display("[%0t] far node: NACK %0d on link %0d explained: frame %0d of %0d, reached the node as %0d, good %0d, %0d cycles before",
                 $time, seq, l, frame_id[seq], retry.unreleased(seq), delivered_id[l][seq], delivered_good[l][seq],
                 rx_cycle - delivered_cycle[l][seq]);
    end else if (settle_armed && delivered_cycle[l][seq] <= settle_cycle + JUDGE_SETTLE_CYCLES)
      refusals_settling++;
    else if (in_stall(delivered_cycle[l][seq]))
      refusals_stalled++;
    else begin
      refused_within_credit++;
      if (refused_within_credit <= 10)
        $display("[%0t] far node: NACK %0d on link %0d refuses frame %0d, which reached the node intact and in sequence %0d cycles before",
                 $time, seq, l, seq, rx_cycle - delivered_cycle[l][seq]);
    end
  endfunction

  // A retry timeout with the oldest frame delivered good on a link is one that no injected fault explains
  function automatic void timeout_judge(input int l);
    logic [7:0] seq;
    bit         good;
    seq = retry.rel;
    good = 0;
    for (int k = 0; k < 2; k++)
      if (delivered_good_since(k, seq, rx_cycle) && (!settle_armed || delivered_cycle[k][seq] > settle_cycle + JUDGE_SETTLE_CYCLES))
        good = 1;
    if (!good || rx_cycle - retry_timeout <= disturb_cycle ||
        (settle_armed && rx_cycle - retry_timeout <= settle_cycle + JUDGE_SETTLE_CYCLES))
      timeouts_explained++;
    else if (in_stall(rx_cycle - retry_timeout))
      timeouts_stalled++;
    else begin
      timeouts_counted++;
      if (timeouts_counted <= 10)
        $display("[%0t] far node: retry timeout on link %0d with frame %0d unacknowledged, which reached the node intact and in sequence",
                 $time, l, seq);
    end
  endfunction

  function automatic logic [35:0] frame_word(input int l);
    logic [7:0]  seq;
    logic [35:0] word;
    logic        last;
    if (sending[l]) begin
      seq = tx_seq[l];
      last = retry.frame_last[seq];
      if (!retry.unreleased(seq) && tx_length[l] == retry.frame_len[seq] && tx_index[l] > 0) begin
        sending[l] = 0;
        short_frames_sent[l]++;
        frames_sent[l]++;
        retry.rd[l] = retry.rel;
        word_tag[l] = frame_tag(l, seq, 1, 1, tx_bad[l]);
        return end_word(last, seq, crc_close(tx_crc[l], seq, last));
      end
      while (tx_index[l] < tx_length[l]) begin
        if (tx_index[l] < retry.frame_len[seq])
          word = {4'b0000, retry.frame_data[seq][tx_index[l]]};
        else
          word = {4'b0000, 16'hA5A5, 16'(tx_index[l])};
        tx_crc[l] = crc_word(tx_crc[l], word[31:0]);
        tx_index[l]++;

        // A data word lost on the way: the node gets the next word in its place
        if (lose_data_word[l] > 0 && tx_index[l] <= retry.frame_len[seq]) begin
          lose_data_word[l]--;
          tx_bad[l] = 1;
          $display("[%0t] far node: word %0d of frame %0d lost on link %0d", $time, tx_index[l] - 1, seq, l);
          continue;
        end
        word_tag[l] = frame_tag(l, seq, 0, 0, 0);
        return word;
      end
      sending[l] = 0;
      word_tag[l] = frame_tag(l, seq, 1, tx_restart_ok[l], tx_bad[l]);
      frames_sent[l]++;
      retry.rd[l] = seq + 8'd1;

      // Data words of frames sent on the link for the first time, for the bench's rx figure
      if (seq_distance(seq, new_seq[l]) != 8'd0 && seq_distance(seq, new_seq[l]) < 8'd128) begin
        new_seq[l] = seq;
        new_words[l] += retry.frame_len[seq];
        new_end_ns[l] = $realtime;
      end
      return end_word(last, seq, crc_close(tx_crc[l], seq, last));
    end
    if (replay_on_up[l]) begin
      replay_on_up[l] = 0;
      rd_pending[l] = 0;
      retry.rd[l] = retry.rel;
    end else if (rd_pending[l]) begin
      rd_pending[l] = 0;
      retry.rd[l] = rd_target[l];
      replays[l]++;
    end
    retry.clamp(l);
    if (retry.rd[l] == retry.wr) begin
      idle_words[l]++;
      return lane_pair(TYPE_IDLE);
    end
    seq = retry.rd[l];
    sending[l] = 1;
    tx_seq[l] = seq;
    tx_index[l] = 0;
    tx_length[l] = retry.frame_len[seq];

    // A frame that follows a jump of rd, or that is not past the release pointer, is one that the node
    // already holds or expects next
    tx_count[l]++;
    tx_restart_ok[l] = !tx_last_valid[l] || seq != tx_last_seq[l] + 8'd1 || !retry.unreleased(seq) || seq == retry.rel;
    tx_last_valid[l] = 1;
    tx_last_seq[l] = seq;
    tx_bad[l] = 0;

    // Frames that the node must fail like a bad CRC
    if (empty_frames[l] > 0) begin
      empty_frames[l]--;
      tx_length[l] = 0;
      tx_bad[l] = 1;
    end else if (long_frames[l] > 0) begin
      long_frames[l]--;
      tx_length[l] = FRAME_WORDS + 1;
      tx_bad[l] = 1;
    end
    if (tx_length[l] != retry.frame_len[seq])
      $display("[%0t] far node: frame %0d sent with %0d data words on link %0d", $time, seq, tx_length[l], l);
    tx_crc[l] = crc_byte(16'hFFFF, {5'b0, retry.frame_vc[seq]});
    word_tag[l] = frame_tag(l, seq, 0, 0, 0);
    return sof_word(retry.frame_vc[seq]);
  endfunction

  // The numbers that an intact ACK covers for the first time, each with half the sequence space ahead cleared
  function automatic void ack_sent(input logic [7:0] seq);
    while (seq_distance(seq, ack_covered) != 0 && seq_distance(seq, ack_covered) < 8'd128) begin
      ack_covered = ack_covered + 8'd1;
      ack_time[ack_covered] = $realtime;
      ack_timed[ack_covered] = 1;
      ack_timed[8'(ack_covered + 8'd128)] = 0;
    end
  endfunction

  function automatic void port_sent(input int l, input logic [14:0] word);
    port_acks[l].push_back(word);
    port_acks_ns[l].push_back($realtime);
    if (port_acks[l].size() > 64) begin
      void'(port_acks[l].pop_front());
      void'(port_acks_ns[l].pop_front());
    end
  endfunction

  // Grants held back while grant_hold is set, as by a receiver whose buffers do not free, are made at
  // its release
  function automatic void grant_release();
    grant_hold = 0;
    for (int v = 0; v < NUM_VC; v++)
      if (rx_credit.regrant(v)) begin
        fct_pending[0][v] = 1;
        fct_pending[1][v] = 1;
      end
  endfunction

  // A refresh that the bench asks for starts right behind a data word, so it falls inside a frame
  logic [35:0] last_sent [2];

  function automatic void requested_refresh(input int l);
    if (last_sent[l][35:32] != 4'b0000 || !sending[l])
      return;
    if (refresh_request[l])
      for (int v = 0; v < NUM_VC; v++)
        fct_pending[l][v] = 1;
    if (return_ack_request[l])
      credit_refresh(l);
    refresh_request[l] = 0;
    return_ack_request[l] = 0;
  endfunction

  function automatic logic [35:0] link_tx_word(input int l);
    logic [35:0] word;
    if (align_count == 8'd0)
      return lane_pair(TYPE_ALIGN);
    if (align_count == 8'd128)
      return lane_pair(TYPE_SKIP);
    if (!link_up[l]) begin
      sending[l] = 0;
      return lane_pair(TYPE_IDLE);
    end
    // One IDLE that the bench asks for, inside a frame or not, as a comma placed where it wants one
    if (idle_request[l]) begin
      idle_request[l] = 0;
      return lane_pair(TYPE_IDLE);
    end
    if (stale_words[l].size() != 0)
      return stale_words[l].pop_front();
    // Answers wait for a restart that is due, since it sends its own. An early report echoes the epoch
    // of the RESTART that called for the restart, so that only its answer bit tells it from an answer.
    if (answer_pending[l] && !restart_waiting && lose_answers_out[l]) begin
      answer_pending[l] = 0;
      answers_lost[l]++;
    end
    if (answer_pending[l] && !restart_waiting) begin
      answer_pending[l] = 0;
      restart_acks_sent[l]++;
      if (trace_restart)
        $display("[%0t] far node: answer %0d echo %0d sent on link %0d", $time, epoch, answer_echo[l], l);
      if (node_epoch_possible(answer_echo[l])) begin
        if (node_restarting && !window_restart)
          answering_watch = 1;
        node_restarting = 0;
        node_may_record[epoch] = 1;
      end
      port_sent(l, {1'b1, epoch, answer_echo[l]});
      return restart_ack_word(epoch, 1'b1, answer_echo[l]);
    end
    if (report_pending[l] && !restarting && !report_hold) begin
      logic [6:0] echo;
      echo = report_early[l] ? restart_epoch : far_epoch;
      report_pending[l] = 0;
      report_early[l] = 0;
      restart_acks_sent[l]++;
      if (trace_restart)
        $display("[%0t] far node: report %0d echo %0d sent on link %0d", $time, epoch, echo, l);
      if (node_restarting)
        reports_sent_restarting++;
      port_sent(l, {1'b0, epoch, echo});
      return restart_ack_word(epoch, 1'b0, echo);
    end
    if (restarting) begin
      if (restart_timer[l] < restart_interval)
        return lane_pair(TYPE_IDLE);
      restart_timer[l] = 0;
      restart_sent_ns[epoch] = $realtime;
      node_may_record[epoch] = 1;
      return restart_word(epoch);
    end
    if (nack_pending[l]) begin
      nack_pending[l] = 0;
      return nack_word(nack_value[l]);
    end
    if (ack_pending[l] && !hold_ack) begin
      ack_pending[l] = 0;
      word = ack_word(ack_value);
      if (corrupt_ack[l] > 0) begin
        corrupt_ack[l]--;
        word[24] = ~word[24];
        tx_bad[l] |= sending[l];
      end else
        ack_sent(ack_value);
      return word;
    end
    requested_refresh(l);
    for (int i = 0; i < NUM_VC && !holding && !fct_waiting && !fct_hold; i++) begin
      int v;
      v = (fct_next[l] + i) % NUM_VC;
      if (fct_pending[l][v]) begin
        node_holding_watch = 0;
        node_holding[0] = 0;
        node_holding[1] = 0;
        fct_pending[l][v] = 0;
        fct_next[l] = (v + 1) % NUM_VC;
        word = fct_word(v[2:0], rx_credit.grant[v]);
        if (corrupt_fct[l] > 0) begin
          corrupt_fct[l]--;
          word[16] = ~word[16];
          tx_bad[l] |= sending[l];
        end
        return word;
      end
    end
    if (!holding && !fct_hold && credit_word(l, word))
      return word;
    if (holding || (!tx_enable && !sending[l]))
      return lane_pair(TYPE_IDLE);
    return frame_word(l);
  endfunction

  function automatic void timers(input int l);
    restart_timer[l]++;
    fct_timer[l]++;
    if (fct_timer[l] >= ((fct_fast_left > 0 && !holding) ? ANSWERING_FCT_CYCLES : 512)) begin
      fct_timer[l] = 0;
      for (int v = 0; v < NUM_VC; v++)
        fct_pending[l][v] = 1;
      credit_refresh(l);
    end
    if (!link_up[l] || retry.outstanding() == 0 || retry.rel != timer_rel[l]) begin
      retry_timer[l] = 0;
      timer_rel[l] = retry.rel;
    end else if (++retry_timer[l] >= retry_timeout) begin
      retry_timer[l] = 0;
      timeouts[l]++;
      timeout_judge(l);
      rd_pending[l] = 1;
      rd_target[l] = retry.rel;
    end
  endfunction

  always @(posedge far_clk) begin
    logic [35:0] word [2];
    if (auto_traffic)
      for (int v = 0; v < NUM_VC; v++)
        if (traffic_vc_mask[v] && source[v].size() < queue_words)
          queue_packet(v, min_length + int'($urandom % (max_length - min_length + 1)));
    copy_frame();
    // Old words go out on the stale link in the last cycles before the restart
    if (restart_waiting) begin
      if (restart_wait > 0) begin
        restart_wait--;
        if (restart_wait == 0 && stale_link >= 0)
          queue_stale(stale_link);
      end else if (stale_words[0].size() == 0 && stale_words[1].size() == 0)
        restart();
    end
    if (fct_waiting) begin
      if (fct_wait > 0)
        fct_wait--;
      else begin
        fct_waiting = 0;
        for (int l = 0; l < 2; l++)
          for (int v = 0; v < NUM_VC; v++)
            fct_pending[l][v] = 1;
      end
    end
    if (ack_waiting) begin
      if (ack_wait > 0)
        ack_wait--;
      else
        send_ack_first();
    end
    if (quiet_left > 0)
      quiet_left--;
    if (fct_fast_left > 0)
      fct_fast_left--;
    if (restarting)
      report_timer = 0;
    else if (++report_timer >= ((answering || quiet_left > 0) ? ANSWERING_REPORT_CYCLES : report_interval)) begin
      report_timer = 0;
      for (int l = 0; l < 2; l++)
        if (link_up[l])
          report_pending[l] = 1;
    end

    // Reports every 16 cycles after a link comes up, since the node's side may come up later
    for (int l = 0; l < 2; l++)
      if (up_reports_left[l] > 0) begin
        up_reports_left[l]--;
        if (up_reports_left[l] % ANSWERING_REPORT_CYCLES == 0 && link_up[l] && !restarting)
          report_pending[l] = 1;
      end
    for (int l = 0; l < 2; l++) begin
      timers(l);
      word_tag[l] = 0;
      word[l] = link_tx_word(l);
      last_sent[l] = word[l];
      credit_word_sent(word[l]);
    end
    align_count <= align_count + 8'd1;
    for (int n = 0; n < 4; n++) begin
      lane_tag[n] <= 0;
      case (lane_state[n])
        STATE_RESET, STATE_STARTED: {lane_k[n], lane_data[n]} <= lane_control(TYPE_INIT1);
        STATE_CONNECTING:           {lane_k[n], lane_data[n]} <= lane_control(TYPE_INIT2);
        default: begin
          lane_tag[n] <= word_tag[n / 2];
          if (n % 2 == 0)
            {lane_k[n], lane_data[n]} <= {word[n / 2][33:32], word[n / 2][15:0]};
          else
            {lane_k[n], lane_data[n]} <= {word[n / 2][35:34], word[n / 2][31:16]};
        end
      endcase
    end
  end

  function automatic void print_statistics();
    $display("far node: epoch %0d, %0d restarts since its reset, node's epoch %0d, restarting %0d answering %0d holding %0d heard %0d %0d",
             epoch, restart_count, far_epoch, restarting, answering, holding, heard[0], heard[1]);
    $display("far node: %0d frames made, copy stalled %0d cycles by the window and %0d by credit, idle words %0d %0d",
             frames_created, stall_window, stall_credit, idle_words[0], idle_words[1]);
    for (int l = 0; l < 2; l++)
      $display("far node link %0d: accepted %0d duplicates %0d (short %0d) crc %0d code %0d gaps %0d nacks sent %0d received %0d sent %0d (short %0d) replays %0d timeouts %0d downs %0d ignored %0d RESTART %0d RESTART_ACK received %0d sent %0d",
               l, accepted[l], duplicates[l], short_duplicates[l], crc_errors[l], code_errors[l], gaps[l],
               nacks_sent[l], nacks_received[l], frames_sent[l], short_frames_sent[l], replays[l], timeouts[l], link_downs[l],
               ignored_frames[l], restarts_received[l], restart_acks_received[l], restart_acks_sent[l]);
    for (int l = 0; l < 2; l++) begin
      $display("far node link %0d: %0d answers among the RESTART_ACKs received, %0d reports and %0d answers of another echo ignored while restarting, %0d RESTARTs dropped, longest gap between the node's RESTART_ACKs %0d cycles",
               l, answers_received[l], reports_ignored[l], answers_refused[l], restarts_dropped[l], report_gap_max[l]);
      if (answers_lost[l] != 0)
        $display("far node link %0d: %0d answers lost on purpose", l, answers_lost[l]);
      if (restart_acks_refused[l] != 0)
        $display("far node link %0d: %0d RESTART_ACKs refused while not restarting", l, restart_acks_refused[l]);
    end
    $display("far node: %0d reports sent to the restarting node, %0d RESTARTs owed an answer and answered", reports_sent_restarting,
             owed_answered);
    $display("far node: reports every 16 cycles after the link came up judged %0d times on link 0 and %0d on link 1",
             up_watches[0], up_watches[1]);
    $display("far node: %0d RESTARTs reached the node from %0.0f to %0.0f ns after an FCT, latest answer %0.0f ns after an FCT, answers at most %0.0f ns after the last RESTART on their link",
             late_restarts, LATE_RESTART_NS, late_restart_ns, answer_lag_ns, answer_delay_max_ns);
    print_credit_statistics();
  endfunction

endmodule
