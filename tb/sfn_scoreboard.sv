`timescale 1ns/1ps
// Packet scoreboard: expected words per endpoint and VC, checked in order as they arrive
package sfn_scoreboard_pkg;

  localparam int ENDPOINT_FAR = 0;
  localparam int ENDPOINT_NODE = 1;

  class sfn_scoreboard;
    // {last, data} per endpoint and VC
    logic [32:0] expected [2][8][$];
    int          packets_sent [2];
    int          packets_checked [2];
    longint      words_checked [2];
    int          errors;
    string       name [2];

    function new();
      name[ENDPOINT_FAR] = "far node";
      name[ENDPOINT_NODE] = "m_axis";
      errors = 0;
      for (int e = 0; e < 2; e++) begin
        packets_sent[e] = 0;
        packets_checked[e] = 0;
        words_checked[e] = 0;
      end
    endfunction

    function void add(input int endpoint, input int vc, input logic [31:0] data, input logic last);
      expected[endpoint][vc].push_back({last, data});
      if (last)
        packets_sent[endpoint]++;
    endfunction

    function void report(input string text);
      errors++;
      if (errors <= 20)
        $display("[%0t] SCOREBOARD %s", $time, text);
    endfunction

    function void deliver(input int endpoint, input int vc, input logic [31:0] data, input logic last);
      logic [32:0] want;
      if (vc > 7 || expected[endpoint][vc].size() == 0) begin
        report($sformatf("%s: unexpected word %08h last %0d on VC %0d", name[endpoint], data, last, vc));
        return;
      end
      want = expected[endpoint][vc].pop_front();
      if (want != {last, data})
        report($sformatf("%s: VC %0d word %08h last %0d, expected %08h last %0d",
                         name[endpoint], vc, data, last, want[31:0], want[32]));
      words_checked[endpoint]++;
      if (last)
        packets_checked[endpoint]++;
    endfunction

    function int outstanding(input int endpoint);
      int count;
      count = 0;
      for (int v = 0; v < 8; v++)
        count += expected[endpoint][v].size();
      return count;
    endfunction

    // Words in flight are lost by a core reset of both nodes
    function void flush();
      for (int e = 0; e < 2; e++)
        for (int v = 0; v < 8; v++)
          expected[e][v].delete();
    endfunction

    function void final_check();
      for (int e = 0; e < 2; e++)
        for (int v = 0; v < 8; v++)
          if (expected[e][v].size() != 0)
            report($sformatf("%s: %0d words of VC %0d never arrived, first %08h",
                             name[e], expected[e][v].size(), v, expected[e][v][0][31:0]));
    endfunction
  endclass

  sfn_scoreboard board = new();

endpackage
