`timescale 1ns/1ps
// Packet scoreboard: expected words per endpoint and VC, checked in order as they arrive
package sfn_scoreboard_pkg;

  localparam int ENDPOINT_FAR = 0;
  localparam int ENDPOINT_NODE = 1;

  class sfn_scoreboard;
    // {lossy, last, data} per endpoint and VC
    logic [33:0] expected [2][8][$];
    bit          may_skip [2][8];
    int          packets_sent [2];
    int          packets_checked [2];
    longint      words_checked [2];
    longint      words_lost [2];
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
        words_lost[e] = 0;
        for (int v = 0; v < 8; v++)
          may_skip[e][v] = 0;
      end
    endfunction

    function void add(input int endpoint, input int vc, input logic [31:0] data, input logic last);
      expected[endpoint][vc].push_back({1'b0, last, data});
      if (last)
        packets_sent[endpoint]++;
    endfunction

    function void report(input string text);
      errors++;
      if (errors <= 20)
        $display("[%0t] SCOREBOARD %s", $time, text);
    endfunction

    // A reset lets the words of a VC that are still expected, apart from the last keep of them, go as one
    // run. The first word that arrives behind such a run closes it, so the rest must then all arrive.
    function void allow_loss(input int endpoint, input int vc, input int keep = 0);
      int count;
      count = expected[endpoint][vc].size() - keep;
      for (int i = 0; i < count; i++)
        expected[endpoint][vc][i][33] = 1'b1;
      may_skip[endpoint][vc] = count > 0;
    endfunction

    function void deliver(input int endpoint, input int vc, input logic [31:0] data, input logic last);
      logic [33:0] want;
      int          found;
      if (vc > 7 || expected[endpoint][vc].size() == 0) begin
        report($sformatf("%s: unexpected word %08h last %0d on VC %0d", name[endpoint], data, last, vc));
        return;
      end
      want = expected[endpoint][vc][0];
      if (want[32:0] != {last, data} && want[33] && may_skip[endpoint][vc]) begin
        found = -1;
        for (int i = 1; i < expected[endpoint][vc].size() && expected[endpoint][vc][i - 1][33]; i++)
          if (expected[endpoint][vc][i][32:0] == {last, data}) begin
            found = i;
            break;
          end
        if (found < 0) begin
          report($sformatf("%s: VC %0d word %08h last %0d is neither expected next (%08h) nor behind words that a reset may lose",
                           name[endpoint], vc, data, last, want[31:0]));
          return;
        end
        repeat (found)
          void'(expected[endpoint][vc].pop_front());
        words_lost[endpoint] += found;
        for (int i = 0; i < expected[endpoint][vc].size(); i++)
          expected[endpoint][vc][i][33] = 1'b0;
        may_skip[endpoint][vc] = 0;
        want = expected[endpoint][vc][0];
      end
      void'(expected[endpoint][vc].pop_front());
      if (want[32:0] != {last, data})
        report($sformatf("%s: VC %0d word %08h last %0d, expected %08h last %0d",
                         name[endpoint], vc, data, last, want[31:0], want[32]));
      words_checked[endpoint]++;
      if (last)
        packets_checked[endpoint]++;
    endfunction

    // Words that must still arrive
    function int outstanding(input int endpoint);
      int count;
      count = 0;
      for (int v = 0; v < 8; v++)
        foreach (expected[endpoint][v][i])
          if (!expected[endpoint][v][i][33])
            count++;
      return count;
    endfunction

    function void final_check();
      for (int e = 0; e < 2; e++)
        for (int v = 0; v < 8; v++) begin
          foreach (expected[e][v][i])
            if (!expected[e][v][i][33]) begin
              report($sformatf("%s: %0d words of VC %0d never arrived, first %08h",
                               name[e], expected[e][v].size() - i, v, expected[e][v][i][31:0]));
              break;
            end
          while (expected[e][v].size() != 0 && expected[e][v][0][33]) begin
            void'(expected[e][v].pop_front());
            words_lost[e]++;
          end
        end
    endfunction
  endclass

  sfn_scoreboard board = new();

endpackage
