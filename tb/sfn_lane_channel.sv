`timescale 1ns/1ps
// One lane from the far node to the node: harness delay, skew, recovered clock and its phase
module sfn_lane_channel
  import sfn_ref_model::*;
(
  input  logic        far_clk,
  input  logic [15:0] word_data,
  input  logic [1:0]  word_k,
  input  logic [63:0] word_tag,
  input  real         period_ns,
  input  real         phase_ns,
  input  real         data_delay_ns,
  input  int          delay_words,
  input  logic        running,
  input  logic        stopped,
  input  logic        byte_shift,
  input  logic        keep_words,
  input  logic        code_errors,
  input  int          corrupt_total,
  output logic        rx_clk,
  output logic [15:0] rx_data,
  output logic [1:0]  rx_k,
  output logic [63:0] rx_tag
);

  int  corrupted = 0;
  int  underflows = 0;
  int  illegal_words = 0;

  // Every word that the channel drops, inserts or alters, and every edge of a stopped clock, for the
  // far node's judge of which frames reached the node intact
  int  disturbances = 0;
  bit  delivering = 0;

  logic [17:0] queue [$];
  logic [63:0] tags [$];
  logic [63:0] tag;
  logic [17:0] previous;
  int          swap_count = 0;
  logic [17:0] swap_word = 18'h0;

  always @(posedge far_clk) begin
    queue.push_back({word_k, word_data});
    tags.push_back(word_tag);
    if (queue.size() > 80 && !keep_words) begin
      void'(queue.pop_front());
      void'(tags.pop_front());
      if (delivering)
        disturbances++;
    end
  end

  // With keep_words no word is dropped, as from a far node whose own clock is slow, and the harness
  // delay grows instead
  function automatic logic [17:0] next_word();
    logic [17:0] word;
    while (queue.size() > delay_words + 2 && !keep_words) begin
      void'(queue.pop_front());
      void'(tags.pop_front());
      if (delivering)
        disturbances++;
    end
    delivering = 1;
    tag = 0;
    if (queue.size() > delay_words) begin
      word = queue.pop_front();
      tag = tags.pop_front();
      if (!lane_word_legal(word)) begin
        illegal_words++;
        if (illegal_words <= 4)
          $display("[%0t] lane channel: the far node sent an undefined word %05h", $time, word);
      end
    end else begin
      word = lane_control(TYPE_IDLE);
      underflows++;
      disturbances++;
    end
    if (corrupted < corrupt_total && word[17:16] == 2'b00) begin
      word[3] = ~word[3];
      corrupted++;
      disturbances++;
    end
    if (code_errors && lane_kind(word) == WORD_IDLE) begin
      word[7:0] = 8'hF7;
      disturbances++;
    end

    // Next IDLE replaced once by swap_word, set with swap_count
    if (swap_count > 0 && lane_kind(word) == WORD_IDLE) begin
      word = swap_word;
      swap_count--;
      disturbances++;
    end
    if (byte_shift) begin
      logic [17:0] shifted;
      shifted = {word[16], previous[17], word[7:0], previous[15:8]};
      previous = word;
      return shifted;
    end
    previous = word;
    return word;
  endfunction

  // Edges from a running sum, as in the far node, so the period is exact on average
  real edge_ns;

  initial begin
    logic [17:0] word;
    rx_clk = 1'b0;
    rx_data = 16'h0000;
    rx_k = 2'b00;
    rx_tag = 0;
    previous = 0;
    wait (running);
    edge_ns = $realtime + phase_ns;
    forever begin
      #(edge_ns - $realtime);
      if (stopped) begin
        rx_clk = 1'b0;
        disturbances++;
      end else begin
        rx_clk = 1'b1;
        word = next_word();
        #(data_delay_ns);
        {rx_k, rx_data} = word;
        rx_tag = tag;
        #(edge_ns + period_ns / 2.0 - $realtime);
        rx_clk = 1'b0;
      end
      edge_ns += period_ns;
    end
  end

endmodule
