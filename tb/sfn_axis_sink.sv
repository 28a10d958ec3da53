`timescale 1ns/1ps
// m_axis sink: checks each word against the scoreboard of its tdest, and that VCs change only between frames
module sfn_axis_sink
  import sfn_scoreboard_pkg::*;
  import sfn_ref_model::*;
(
  input  logic        clk,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [2:0]  tdest,
  output logic        tready
);

  int     stall_percent = 0;
  bit     ignore = 1;
  longint words = 0;
  longint dest_words [8] = '{default: 0};
  longint dest_frames [8] = '{default: 0};
  longint dest_starts [8] = '{default: 0};
  int     errors = 0;
  int     vc_switches = 0;

  // Words of the open packet on each VC, and the VC whose frame is open
  int         packet_words [8] = '{default: 0};
  bit         frame_open = 0;
  logic [2:0] frame_dest = 0;

  initial begin
    tready = 1;
    forever begin
      @(posedge clk);
      #1;
      tready = stall_percent == 0 || int'($urandom % 100) >= stall_percent;
    end
  end

  always @(negedge clk) begin
    if (ignore) begin
      frame_open = 0;
      packet_words = '{default: 0};
    end else if (tvalid && tready) begin
      if (frame_open && tdest != frame_dest) begin
        errors++;
        if (errors <= 10)
          $display("[%0t] m_axis moved from VC %0d to VC %0d after word %0d of a frame", $time, frame_dest, tdest,
                   packet_words[frame_dest] % FRAME_WORDS);
      end
      if (words > 0 && tdest != frame_dest)
        vc_switches++;
      if (!frame_open)
        dest_starts[tdest]++;
      board.deliver(ENDPOINT_NODE, tdest, tdata, tlast);
      words++;
      dest_words[tdest]++;
      packet_words[tdest] = tlast ? 0 : packet_words[tdest] + 1;
      frame_open = !tlast && packet_words[tdest] % FRAME_WORDS != 0;
      if (!frame_open)
        dest_frames[tdest]++;
      frame_dest = tdest;
    end
  end

endmodule
