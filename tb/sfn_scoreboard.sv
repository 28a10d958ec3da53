`timescale 1ns/1ps
// Packet scoreboard: expected words per endpoint and VC, checked in order as they arrive
package sfn_scoreboard_pkg;

  localparam int ENDPOINT_FAR = 0;
  localparam int ENDPOINT_NODE = 1;

  class sfn_scoreboard;
    // {resets before the word was queued, last, data} per endpoint and VC
    logic [48:0] expected [2][8][$];
    int          resets [2][8];
    int          closed [2][8];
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
        for (int v = 0; v < 8; v++) begin
          resets[e][v] = 0;
          closed[e][v] = 0;
        end
      end
    endfunction

    function void add(input int endpoint, input int vc, input logic [31:0] data, input logic last);
      expected[endpoint][vc].push_back({16'(resets[endpoint][vc]), last, data});
      if (last)
        packets_sent[endpoint]++;
    endfunction

    function void report(input string text);
      errors++;
      if (errors <= 20)
        $display("[%0t] SCOREBOARD %s", $time, text);
    endfunction

    // A reset lets go the words of a VC that are still expected, apart from the last keep of them.
    // Every reset loses one run of words at most, and a run is closed by the first word that arrives
    // behind it. A word queued after a reset also shows that the reset is over, so what follows it
    // must arrive. Words queued before a second reset can still be lost after a run of the first is
    // closed, because a frame sent before the second reset may arrive after it.
    function void allow_loss(input int endpoint, input int vc, input int keep = 0);
      int count;
      resets[endpoint][vc]++;
      count = expected[endpoint][vc].size();
      for (int i = (count > keep ? count - keep : 0); i < count; i++)
        expected[endpoint][vc][i][48:33] = 16'(resets[endpoint][vc]);
    endfunction

    function bit lossy(input int endpoint, input int vc, input logic [48:0] entry);
      return int'(entry[48:33]) < resets[endpoint][vc] && closed[endpoint][vc] < resets[endpoint][vc];
    endfunction

    function void deliver(input int endpoint, input int vc, input logic [31:0] data, input logic last);
      logic [48:0] want;
      int          found;
      if (vc > 7 || expected[endpoint][vc].size() == 0) begin
        report($sformatf("%s: unexpected word %08h last %0d on VC %0d", name[endpoint], data, last, vc));
        return;
      end
      want = expected[endpoint][vc][0];
      if (want[32:0] != {last, data} && lossy(endpoint, vc, want)) begin
        found = -1;
        for (int i = 1; i < expected[endpoint][vc].size() && lossy(endpoint, vc, expected[endpoint][vc][i - 1]); i++)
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
        closed[endpoint][vc]++;
        want = expected[endpoint][vc][0];
      end
      void'(expected[endpoint][vc].pop_front());
      if (want[32:0] != {last, data})
        report($sformatf("%s: VC %0d word %08h last %0d, expected %08h last %0d",
                         name[endpoint], vc, data, last, want[31:0], want[32]));
      if (int'(want[48:33]) > closed[endpoint][vc])
        closed[endpoint][vc] = int'(want[48:33]);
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
          if (!lossy(endpoint, v, expected[endpoint][v][i]))
            count++;
      return count;
    endfunction

    function void final_check();
      for (int e = 0; e < 2; e++)
        for (int v = 0; v < 8; v++) begin
          foreach (expected[e][v][i])
            if (!lossy(e, v, expected[e][v][i])) begin
              report($sformatf("%s: %0d words of VC %0d never arrived, first %08h",
                               name[e], expected[e][v].size() - i, v, expected[e][v][i][31:0]));
              break;
            end
          while (expected[e][v].size() != 0 && lossy(e, v, expected[e][v][0])) begin
            void'(expected[e][v].pop_front());
            words_lost[e]++;
          end
        end
    endfunction
  endclass

  sfn_scoreboard board = new();

endpackage
