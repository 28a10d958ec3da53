`timescale 1ns/1ps
// s_axis packet source; every accepted word goes to the scoreboard
module sfn_axis_source
  import sfn_scoreboard_pkg::*;
#(
  parameter int NUM_VC = 4
) (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic [2:0]  tdest,
  input  logic        tready
);

  bit     enable = 0;
  bit     hold = 0;
  bit     trace = 0;
  int     vc_mask = 'hF;
  int     min_length = 1;
  int     max_length = 64;
  int     gap_percent = 0;
  int     max_outstanding = 0;
  int     invalid_packets = 0;
  int     packets_left = -1;
  longint words_accepted = 0;
  longint dest_words [8] = '{default: 0};
  longint invalid_words = 0;
  int     packets_started = 0;

  // Mixed traffic: each VC of trickle_mask offers a packet of 1 to 16 words every trickle_period
  // cycles, ahead of the full frames of the VCs of busy_mask
  int     trickle_mask = 0;
  int     busy_mask = 0;
  int     trickle_period [8] = '{default: 1000};
  longint trickle_due [8] = '{default: 0};
  longint clock_count = 0;

  bit          busy = 0;
  bit          ready_seen = 0;
  int          length;
  int          index;
  logic [2:0]  dest;
  logic [15:0] packet_id = 0;
  int          next_vc = 0;

  always @(negedge clk)
    ready_seen = tready;

  function automatic void abort();
    busy = 0;
    tvalid = 0;
  endfunction

  function automatic void start_packet();
    int v;
    if (trickle_mask != 0 || busy_mask != 0) begin
      start_mixed();
      return;
    end
    if (invalid_packets > 0) begin
      invalid_packets--;
      dest = 3'(NUM_VC + ($urandom % (8 - NUM_VC)));
    end else begin
      v = next_vc;
      for (int i = 0; i < 8; i++) begin
        v = (next_vc + i) % NUM_VC;
        if (vc_mask[v])
          break;
      end
      next_vc = (v + 1) % NUM_VC;
      dest = v[2:0];
    end
    length = min_length + int'($urandom % (max_length - min_length + 1));
    index = 0;
    busy = 1;
    packet_id++;
    packets_started++;
  endfunction

  function automatic void start_mixed();
    int v;
    for (int i = 0; i < NUM_VC; i++)
      if (trickle_mask[i] && clock_count >= trickle_due[i]) begin
        trickle_due[i] += trickle_period[i];
        dest = i[2:0];
        length = 1 + int'($urandom % 16);
        index = 0;
        busy = 1;
        packet_id++;
        packets_started++;
        return;
      end
    if (busy_mask == 0)
      return;
    v = next_vc;
    for (int i = 0; i < NUM_VC; i++) begin
      v = (next_vc + i) % NUM_VC;
      if (busy_mask[v])
        break;
    end
    next_vc = (v + 1) % NUM_VC;
    dest = v[2:0];
    length = 64;
    index = 0;
    busy = 1;
    packet_id++;
    packets_started++;
  endfunction

  initial begin
    bit taken;
    tdata = 0;
    tvalid = 0;
    tlast = 0;
    tdest = 0;
    forever begin
      @(posedge clk);
      clock_count++;
      taken = tvalid && ready_seen;
      if (taken) begin
        if (trace)
          $display("[%0t] s_axis word %08h dest %0d last %0d", $time, tdata, tdest, tlast);
        words_accepted++;
        dest_words[tdest]++;
        if (int'(tdest) < NUM_VC)
          board.add(ENDPOINT_FAR, tdest, tdata, tlast);
        else
          invalid_words++;
        index++;
        if (tlast)
          busy = 0;
      end
      #1;
      if (tvalid && !taken)
        continue;
      tvalid = 0;
      if (hold)
        continue;
      // With max_outstanding set, a packet waits while that many words are still on their way
      if (!busy && enable && packets_left != 0 &&
          (max_outstanding == 0 || board.outstanding(ENDPOINT_FAR) < max_outstanding)) begin
        start_packet();
        if (packets_left > 0)
          packets_left--;
      end
      if (busy && (gap_percent == 0 || int'($urandom % 100) >= gap_percent)) begin
        tvalid = 1;
        tdest = dest;
        tlast = index == length - 1;
        tdata = {dest, 1'b0, packet_id[11:0], index[7:0], 8'($urandom)};
      end
    end
  end

endmodule
