diff -ruN a/tb/birdwing_sfn_tb.sv b/tb/birdwing_sfn_tb.sv
--- a/tb/birdwing_sfn_tb.sv
+++ b/tb/birdwing_sfn_tb.sv
@@ -422,6 +422,7 @@
     core_rst_n = 1;
     cfg_rst_n = 1;
     core_release_cycle = int'(cycle);
+    frames_at_reset = sink.dest_frames;
     far.core_reset();
     far.node_reset(1);
     far.started = 1;
@@ -516,6 +517,8 @@
   longint power_cycle;
   longint power_tx_words;
   longint power_rx_words;
+  real    power_tx_rate;
+  real    power_rx_rate;
 
   task automatic power_links_up(input string name);
     logic [31:0] status;
@@ -526,8 +529,19 @@
     end
   endtask
 
-  task automatic power_window_start(input string name);
+  // With at_accept the window opens and closes as the far node accepts a frame, so that the transmit
+  // words are not counted a frame at a time at its edges
+  task automatic wait_far_accept();
+    longint words;
+    words = far.words_accepted;
+    while (far.words_accepted == words)
+      cycles(1);
+  endtask
+
+  task automatic power_window_start(input string name, input bit at_accept = 0);
     power_links_up(name);
+    if (at_accept)
+      wait_far_accept();
     @(posedge core_clk);
     #1;
     power_cycle = cycle;
@@ -536,10 +550,12 @@
     $display("FIGURE %s_start_ns %0d", name, longint'($realtime));
   endtask
 
-  task automatic power_window_end(input string name);
+  task automatic power_window_end(input string name, input bit at_accept = 0);
     longint length;
     longint tx_words;
     longint rx_words;
+    if (at_accept)
+      wait_far_accept();
     @(posedge core_clk);
     #1;
     length = cycle - power_cycle;
@@ -549,8 +565,10 @@
     $display("FIGURE %s_cycles %0d", name, length);
     $display("FIGURE %s_tx_words %0d", name, tx_words);
     $display("FIGURE %s_rx_words %0d", name, rx_words);
-    $display("FIGURE %s_tx_words_per_72 %0.2f", name, 72.0 * real'(tx_words) / real'(length));
-    $display("FIGURE %s_rx_words_per_72 %0.2f", name, 72.0 * real'(rx_words) / real'(length));
+    power_tx_rate = 72.0 * real'(tx_words) / real'(length);
+    power_rx_rate = 72.0 * real'(rx_words) / real'(length);
+    $display("FIGURE %s_tx_words_per_72 %0.2f", name, power_tx_rate);
+    $display("FIGURE %s_rx_words_per_72 %0.2f", name, power_rx_rate);
     power_links_up(name);
   endtask
 
@@ -673,14 +691,33 @@
   always @(negedge core_clk)
     far.m_axis_words = sink.dest_words;
 
+  // Slots that the node holds for a trickling VC, counted from below: the grant that the far node has
+  // taken, less the credit it gave back and the frames that have left m_axis since the reset. The grant
+  // lags the node's own, so this is never more than what the node held a few tens of cycles earlier.
+  bit [7:0] trickle_watch = 0;
+  int       trickle_held_max [8] = '{default: 0};
+  longint   frames_at_reset [8] = '{default: 0};
+
+  always @(negedge core_clk)
+    for (int v = 0; v < NUM_VC; v++)
+      if (trickle_watch[v]) begin
+        logic [7:0] held;
+        held = far.tx_credit.grant[v] - far.tx_credit.returned[v] - 8'(sink.dest_frames[v] - frames_at_reset[v]);
+        if (held < 8'd128 && int'(held) > trickle_held_max[v]) begin
+          trickle_held_max[v] = int'(held);
+          if (held > 8'd2)
+            fail($sformatf("trickling VC %0d holds at least %0d slots at the node", v, held));
+        end
+      end
+
   // Credit kept by a VC that stops, and its return. Both nodes start again from reset, and the far
   // node's receiver grants by the specification's rule. VC 0 runs alone until it holds every slot that
   // the rule lets it hold, then stops for good, and VC 1 carries all traffic once VC 0's shared credit
   // has come back. VC 0 then starts again on the credit it kept. With lost_return each of the four
   // return words is spoilt once on one link, and once VC 0's words have left m_axis the far node
   // sends one more VC 0 frame while m_axis is held low for 1,500 cycles. That frame holds its slot
-  // past VC 0's 1024 idle cycles while VC 0 has shared credit outstanding, so the node must hold its
-  // RETURN until the slot drains.
+  // past two window ends, after which VC 0's use allows it no shared slot, while VC 0 may still have
+  // shared credit outstanding, so the node must hold its RETURN until the slot drains.
   task automatic vc_switch(input bit lost_return = 0);
     real    tx_rate;
     real    rx_rate;
@@ -774,10 +811,11 @@
     end
   endtask
 
-  // Receive pools at rest. Once every VC has been idle past its return, a round trip and a RETURN_ACK
+  // Receive pools at rest. A VC with no accept for two windows has an allowance of 0, so it is asked
+  // for its credit at the second window end at the latest. Past that, a round trip and a RETURN_ACK
   // refresh, each VC holds exactly its own slot, granted and unused, and no frame holds a slot: VC_STATUS
   // shows 1 for every VC and NODE_STATUS 16 free receive slots. The far node's pool must hold the same.
-  localparam int SETTLE_CYCLES = 1024 + 400 + 1024 + 200;
+  localparam int SETTLE_CYCLES = 2 * 512 + 400 + 1024 + 200;
 
   task automatic check_pool_at_rest(input string when);
     logic [31:0] status;
@@ -797,13 +835,15 @@
     $display("[%0t] %s: pools at rest, VC_STATUS 1 on every VC and %0d free receive slots", $time, when, status[20:16]);
   endtask
 
-  // Every VC gives back its shared credit both ways, and then the node's pool must fill completely
-  // while m_axis is held low. A return that lost a shared slot on the way leaves free slots that no
-  // VC can be granted, so NODE_STATUS stays above 0.
+  // Every VC gives back its shared credit both ways, and then the node's pool must account for every
+  // frame that waits in it while m_axis is held low.
   task automatic pool_after_returns();
     logic [7:0]  node_returned [8];
     logic [7:0]  far_returned [8];
+    logic [7:0]  frames_before [8];
     logic [31:0] status;
+    int          frames;
+    int          in_use;
     for (int v = 0; v < NUM_VC; v++) begin
       node_returned[v] = far.tx_credit.returned[v];
       far_returned[v] = far.rx_credit.returned[v];
@@ -820,22 +860,32 @@
     end
     check_pool_at_rest("after the returns");
 
-    // Fill the pool
+    // Fill the pool with m_axis held low. Each VC climbs by a slot per accepted full frame until the
+    // first window end, where its use starts again from the one or two frames that it could still send,
+    // so the climb stops there and the pool stays part full. Once nothing moves every VC must have used
+    // all its credit, and the free slots must be the pool less the frames that the far node sent.
+    for (int v = 0; v < NUM_VC; v++)
+      frames_before[v] = far.tx_credit.sent[v];
     sink.stall_percent = 100;
     for (int v = 0; v < NUM_VC; v++)
       for (int i = 0; i <= far.rx_credit.cap(); i++)
-        far.queue_packet(v, 1);
-    cycles(1500);
-    reg_read(REG_NODE_STATUS, status);
-    $display("[%0t] m_axis held low after the returns: %0d free receive slots", $time, status[20:16]);
-    if (status[20:16] != 5'd0)
-      fail($sformatf("pool not full with m_axis held low: NODE_STATUS shows %0d free receive slots after the returns", status[20:16]));
+        far.queue_packet(v, FRAME_WORDS);
+    cycles(2500);
+    in_use = 0;
     for (int v = 0; v < NUM_VC; v++) begin
+      frames = int'(8'(far.tx_credit.sent[v] - frames_before[v]));
+      in_use += frames;
       reg_read(REG_VC_STATUS + 4 * v, status);
-      if (status[15:8] != 8'd0 || far.tx_credit.credit(v) != 0)
-        fail($sformatf("pool full: VC_STATUS %0d shows %0d slots granted and unused, the far node has %0d credit",
-                       v, status[15:8], far.tx_credit.credit(v)));
+      if (status[15:8] != 8'd0 || far.tx_credit.credit(v) != 0 || frames < 2)
+        fail($sformatf("m_axis held low: VC_STATUS %0d shows %0d slots granted and unused, the far node has %0d credit and sent %0d frames",
+                       v, status[15:8], far.tx_credit.credit(v), frames));
     end
+    reg_read(REG_NODE_STATUS, status);
+    $display("[%0t] m_axis held low after the returns: %0d free receive slots, %0d frames waiting", $time, status[20:16],
+             in_use);
+    if (int'(status[20:16]) != POOL_SLOTS - in_use)
+      fail($sformatf("m_axis held low: NODE_STATUS shows %0d free receive slots with %0d frames waiting in the pool",
+                     status[20:16], in_use));
     sink.stall_percent = 0;
     drain();
     check_flags(16'h0, 17'h0, "pool after returns");
@@ -948,10 +998,6 @@
   task automatic test_idle();
     int window;
     int value;
-    logic [31:0] held;
-    logic [31:0] data;
-    logic [7:0]  grant;
-    int          returns;
     longint      quiet_cycle;
     int          waited;
     if (!$value$plusargs("window=%d", window))
@@ -985,25 +1031,112 @@
     check_clean_channel("idle");
     check_flags(16'h0, 17'h0, "idle");
 
-    // Shared slots go only to a VC that accepted a frame in the last 1024 cycles. Once it has been idle
-    // that long it gets none when its frames leave, and gives back all its credit but one, though not
-    // before its slots are free.
-    sink.stall_percent = 100;
-    for (int i = 0; i < 3; i++)
-      far.queue_packet(1, FRAME_WORDS);
-    cycles(1800);
-    reg_read(REG_VC_STATUS + 4, held);
-    grant = far.tx_credit.grant[1];
-    returns = far.returns_received[0] + far.returns_received[1];
-    sink.stall_percent = 0;
+    vc_stops(1, 1);
+    vc_stops(2, 0);
+    vc_trickles(3, 4096);
+    check_flags(16'h0, 17'h0, "idle, VCs that stop and trickle");
+  endtask
+
+  // A VC of the far node that sends full frames back to back and stops. Its use climbs to the cap
+  // while it sends, and the node grants ahead of its frames, so it still holds promised slots when it
+  // stops. Once two windows have passed without an accept its allowance is 0 and its bound one slot,
+  // so it must be asked back by RETURN and end with exactly one slot granted and unused. With hold,
+  // m_axis is held low for 1,800 cycles, past two window ends, once the last frame has begun to leave,
+  // and no RETURN may come while that frame holds its slot, but one must follow once it has left.
+  localparam int STOP_FRAMES = 24;
+  localparam int RETURN_LATE = 2 * 512 + 100;
+
+  task automatic vc_stops(input int vc, input bit hold);
+    logic [31:0] status;
+    logic [7:0]  grant;
+    logic [7:0]  returned;
+    longint      words;
+    longint      last_word;
+    longint      release_cycle;
+    int          returns;
+    int          waited;
+    string       name;
+    name = $sformatf("VC %0d stops%s", vc, hold ? " with m_axis held low" : "");
+    words = sink.dest_words[vc];
+    returned = far.tx_credit.returned[vc];
+    for (int i = 0; i < STOP_FRAMES; i++)
+      far.queue_packet(vc, FRAME_WORDS);
+    waited = 0;
+    while (far.source[vc].size() != 0 && waited < 4000) begin
+      cycles(1);
+      waited++;
+    end
+    if (hold) begin
+      while (sink.dest_words[vc] - words <= (STOP_FRAMES - 1) * FRAME_WORDS && waited < 8000) begin
+        cycles(1);
+        waited++;
+      end
+      sink.stall_percent = 100;
+      returns = far.vc_returns[vc];
+      cycles(1800);
+      reg_read(REG_VC_STATUS + 4 * vc, status);
+      grant = far.tx_credit.grant[vc];
+      if (far.vc_returns[vc] != returns)
+        fail($sformatf("%s: %0d RETURNs while its frames held their slots", name, far.vc_returns[vc] - returns));
+      if (status[15:8] <= 1)
+        fail($sformatf("%s: only %0d slots granted and unused while its frames wait, so the case shows no return", name,
+                       status[15:8]));
+      sink.stall_percent = 0;
+      release_cycle = cycle;
+    end
+    waited = 0;
+    while (sink.dest_words[vc] - words < STOP_FRAMES * FRAME_WORDS && waited < 4000) begin
+      cycles(1);
+      waited++;
+    end
+    last_word = cycle;
+    returns = far.vc_returns[vc];
+    waited = 0;
+    while (far.vc_returns[vc] == returns && waited < RETURN_LATE) begin
+      cycles(1);
+      waited++;
+    end
+    if (far.vc_returns[vc] == returns)
+      fail($sformatf("%s: no RETURN within %0d cycles of its last word leaving m_axis", name, RETURN_LATE));
+    else
+      $display("[%0t] %s: first RETURN %0d cycles after its last word left m_axis%s", $time, name, waited,
+               hold ? $sformatf(", %0d after m_axis rose", cycle - release_cycle) : "");
+    if (hold && far.vc_returns[vc] != returns && cycle - release_cycle > FRAME_WORDS + 200)
+      fail($sformatf("%s: RETURN %0d cycles after m_axis rose, though nothing but its frames kept it", name,
+                     cycle - release_cycle));
+
+    // Two window ends past the last accept, a round trip and a RETURN_ACK refresh
+    cycles(int'(last_word + RETURN_LATE + 400 + 1024 - cycle));
+    for (int i = 0; i < 4; i++) begin
+      reg_read(REG_VC_STATUS + 4 * vc, status);
+      if (status[15:8] != 8'd1 || far.tx_credit.credit(vc) != 1)
+        fail($sformatf("%s: %0d slots granted and unused and %0d credit at the far node %0d cycles after its last word, not 1",
+                       name, status[15:8], far.tx_credit.credit(vc), cycle - last_word));
+      cycles(256);
+    end
+    if (far.tx_credit.returned[vc] == returned)
+      fail($sformatf("%s: gave no credit back", name));
+    if (hold && far.tx_credit.grant[vc] != grant)
+      fail($sformatf("%s: granted from %0d to %0d after its allowance had fallen to 0", name, grant, far.tx_credit.grant[vc]));
+    $display("[%0t] %s: %0d RETURN words on the two links, %0d credits given back", $time, name, far.vc_returns[vc] - returns + 1,
+             far.tx_credit.returned[vc] - returned);
+  endtask
+
+  // A VC of the far node that sends a frame of 1 to 16 words every P cycles, P from 200 to 1,000. Its
+  // use shows at most 4 quarters in a window, so the node holds at most 2 slots for it.
+  task automatic vc_trickles(input int vc, input int length);
+    int period;
+    int start;
+    period = 200 + int'($urandom % 801);
+    trickle_watch[vc] = 1;
+    start = int'(cycle);
+    while (cycle - start < length) begin
+      far.queue_packet(vc, 1 + int'($urandom % 16));
+      cycles(period);
+    end
+    trickle_watch[vc] = 0;
+    $display("[%0t] VC %0d trickling every %0d cycles: at most %0d slots held", $time, vc, period, trickle_held_max[vc]);
     drain();
-    cycles(400);
-    reg_read(REG_VC_STATUS + 4, data);
-    if (held[15:8] <= 1 || data[15:8] != 1 || far.tx_credit.grant[1] != grant || far.tx_credit.returned[1] != held[15:8] - 1)
-      fail($sformatf("VC 1 has %0d slots granted and unused while its frames wait and %0d after they leave; the far node's grant moved from %0d to %0d and it gave back %0d",
-                     held[15:8], data[15:8], grant, far.tx_credit.grant[1], far.tx_credit.returned[1]));
-    if (returns != 0)
-      fail($sformatf("the node sent %0d RETURNs while the frames of VC 1 held its slots", returns));
   endtask
 
   task automatic wait_window_full(input int limit);
@@ -2653,6 +2786,120 @@
     drain();
   endtask
 
+  // Busy and trickling VCs together, both ways. One VC sends full frames back to back, and the others
+  // of the mix send a frame of 1 to 16 words every P cycles, P from 200 to 1,000, drawn again until
+  // the trickling frames fit on the link: ceil(2048 / P) frames each in 2,048 cycles, 1.76 times that
+  // above P = 512, together at most 22, 20 or 16 at NUM_VC = 2, 4 or 8. The trickling VCs run for
+  // five windows before the busy VC starts, its climb gets 2,000 cycles, and the measure takes 4,096,
+  // two refresh periods of each node.
+  localparam int MIXED_LEAD = 5 * 512;
+  localparam int MIXED_CLIMB = 2000;
+  localparam int MIXED_WINDOW = 4096;
+
+  // The far node's processor side of the trickling VCs
+  int     far_trickle_mask = 0;
+  int     far_trickle_period [8];
+  longint far_trickle_due [8];
+
+  always @(posedge core_clk)
+    for (int v = 0; v < NUM_VC; v++)
+      if (far_trickle_mask[v] && cycle >= far_trickle_due[v]) begin
+        far.queue_packet(v, 1 + int'($urandom % 16));
+        far_trickle_due[v] += far_trickle_period[v];
+      end
+
+  task automatic test_mixed();
+    int     trickling;
+    int     limit;
+    int     period [8];
+    real    load;
+    longint due [8];
+    int     mask;
+    int     window;
+    int     value;
+    int     crc_errors [2];
+    int     code_errors [2];
+    int     nacks_sent [2];
+    if (!$value$plusargs("window=%d", window))
+      window = MIXED_WINDOW;
+    trickling = NUM_VC <= 2 ? 1 : NUM_VC <= 4 ? 2 : 3;
+    limit = NUM_VC <= 2 ? 22 : NUM_VC <= 4 ? 20 : 16;
+    do begin
+      load = 0.0;
+      for (int v = 1; v <= trickling; v++) begin
+        period[v] = 200 + int'($urandom % 801);
+        load += real'((2048 + period[v] - 1) / period[v]) * (period[v] > 512 ? 1.76 : 1.0);
+      end
+    end while (load > real'(limit));
+    mask = 0;
+    for (int v = 1; v <= trickling; v++) begin
+      mask |= 1 << v;
+      source.trickle_period[v] = period[v];
+      $display("mixed: VC %0d trickling every %0d cycles", v, period[v]);
+    end
+    $display("mixed: VC 0 busy, %0d trickling VCs, link load %0.2f of %0d", trickling, load, limit);
+
+    // The workload run's harness, also when this case follows another in one run
+    lane_delay = '{4, 8, 6, 4};
+    far.rx_delay = '{4, 4, 4, 4};
+    far.grant_pool = 1;
+    bring_up();
+    for (int l = 0; l < 2; l++) begin
+      crc_errors[l] = far.crc_errors[l];
+      code_errors[l] = far.code_errors[l];
+      nacks_sent[l] = far.nacks_sent[l];
+    end
+    cycles(1500);
+
+    // Trickling VCs first, then the busy VC beside them
+    for (int v = 1; v <= trickling; v++) begin
+      due[v] = cycle + int'($urandom % period[v]);
+      source.trickle_due[v] = source.clock_count + (due[v] - cycle);
+    end
+    source.trickle_mask = mask;
+    source.busy_mask = 0;
+    source.enable = 1;
+    trickle_watch = 8'(mask);
+    for (int v = 1; v <= trickling; v++) begin
+      far_trickle_period[v] = period[v];
+      far_trickle_due[v] = due[v];
+    end
+    far_trickle_mask = mask;
+    cycles(MIXED_LEAD);
+    source.busy_mask = 1;
+    far.traffic_vc_mask = 1;
+    far.min_length = FRAME_WORDS;
+    far.max_length = FRAME_WORDS;
+    far.auto_traffic = 1;
+    cycles(MIXED_CLIMB);
+    power_window_start("mixed", 1);
+    cycles(window);
+    power_window_end("mixed", 1);
+    far_trickle_mask = 0;
+    trickle_watch = 0;
+    $display("FIGURE mixed_tx_words_per_72_num_vc_%0d %0.2f", NUM_VC, power_tx_rate);
+    $display("FIGURE mixed_rx_words_per_72_num_vc_%0d %0.2f", NUM_VC, power_rx_rate);
+    for (int v = 1; v <= trickling; v++)
+      $display("mixed: VC %0d held at most %0d slots at the node", v, trickle_held_max[v]);
+    if (power_tx_rate < 64.0 || power_rx_rate < 64.0)
+      fail($sformatf("mixed traffic below 64 words in 72 cycles (tx %0.2f rx %0.2f)", power_tx_rate, power_rx_rate));
+
+    source.trickle_mask = 0;
+    source.busy_mask = 0;
+    drain();
+
+    // The far node's counts run on from the runs before this one
+    for (int l = 0; l < 2; l++) begin
+      read_counter(REG_CRC_ERRORS + 4 * l, value);
+      if (value != 0 || far.crc_errors[l] != crc_errors[l] || far.nacks_sent[l] != nacks_sent[l] ||
+          far.code_errors[l] != code_errors[l])
+        fail($sformatf("mixed: link %0d CRC_ERRORS %0d, and the far node saw %0d CRC errors and %0d code errors and sent %0d NACKs",
+                       l, value, far.crc_errors[l] - crc_errors[l], far.code_errors[l] - code_errors[l],
+                       far.nacks_sent[l] - nacks_sent[l]));
+    end
+    check_flags(16'h0, 17'h0, "mixed");
+  endtask
+
   // One VC over the longest harness, for the NUM_VC builds
   task automatic test_single_vc();
     real tx_rate;
@@ -2712,7 +2959,10 @@
         test_management();
         test_test_mode();
       end
-      "release":    test_release();
+      "release":    begin
+        test_release();
+        test_mixed();
+      end
       "vc_switch":  begin
         lanes_start();
         vc_switch();
@@ -2722,6 +2972,7 @@
         vc_switch(1);
       end
       "single_vc":  test_single_vc();
+      "mixed":      test_mixed();
       "test_mode":  test_test_mode();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/sfn_axis_sink.sv b/tb/sfn_axis_sink.sv
--- a/tb/sfn_axis_sink.sv
+++ b/tb/sfn_axis_sink.sv
@@ -16,6 +16,7 @@
   bit     ignore = 1;
   longint words = 0;
   longint dest_words [8] = '{default: 0};
+  longint dest_frames [8] = '{default: 0};
   int     errors = 0;
   int     vc_switches = 0;
 
@@ -51,6 +52,8 @@
       dest_words[tdest]++;
       packet_words[tdest] = tlast ? 0 : packet_words[tdest] + 1;
       frame_open = !tlast && packet_words[tdest] % FRAME_WORDS != 0;
+      if (!frame_open)
+        dest_frames[tdest]++;
       frame_dest = tdest;
     end
   end
diff -ruN a/tb/sfn_axis_source.sv b/tb/sfn_axis_source.sv
--- a/tb/sfn_axis_source.sv
+++ b/tb/sfn_axis_source.sv
@@ -28,6 +28,14 @@
   longint invalid_words = 0;
   int     packets_started = 0;
 
+  // Mixed traffic: each VC of trickle_mask offers a packet of 1 to 16 words every trickle_period
+  // cycles, ahead of the full frames of the VCs of busy_mask
+  int     trickle_mask = 0;
+  int     busy_mask = 0;
+  int     trickle_period [8] = '{default: 1000};
+  longint trickle_due [8] = '{default: 0};
+  longint clock_count = 0;
+
   bit          busy = 0;
   bit          ready_seen = 0;
   int          length;
@@ -46,6 +54,10 @@
 
   function automatic void start_packet();
     int v;
+    if (trickle_mask != 0 || busy_mask != 0) begin
+      start_mixed();
+      return;
+    end
     if (invalid_packets > 0) begin
       invalid_packets--;
       dest = 3'(NUM_VC + ($urandom % (8 - NUM_VC)));
@@ -66,6 +78,36 @@
     packets_started++;
   endfunction
 
+  function automatic void start_mixed();
+    int v;
+    for (int i = 0; i < NUM_VC; i++)
+      if (trickle_mask[i] && clock_count >= trickle_due[i]) begin
+        trickle_due[i] += trickle_period[i];
+        dest = i[2:0];
+        length = 1 + int'($urandom % 16);
+        index = 0;
+        busy = 1;
+        packet_id++;
+        packets_started++;
+        return;
+      end
+    if (busy_mask == 0)
+      return;
+    v = next_vc;
+    for (int i = 0; i < NUM_VC; i++) begin
+      v = (next_vc + i) % NUM_VC;
+      if (busy_mask[v])
+        break;
+    end
+    next_vc = (v + 1) % NUM_VC;
+    dest = v[2:0];
+    length = 64;
+    index = 0;
+    busy = 1;
+    packet_id++;
+    packets_started++;
+  endfunction
+
   initial begin
     bit taken;
     tdata = 0;
@@ -74,6 +116,7 @@
     tdest = 0;
     forever begin
       @(posedge clk);
+      clock_count++;
       taken = tvalid && ready_seen;
       if (taken) begin
         if (trace)
diff -ruN a/tb/sfn_far_node.sv b/tb/sfn_far_node.sv
--- a/tb/sfn_far_node.sv
+++ b/tb/sfn_far_node.sv
@@ -334,7 +334,17 @@
   localparam int RETURN_WAIT = 64;
   localparam int RETURN_ROUND = 512;
   localparam int LINK_SETTLED = 2048;
-  localparam int IDLE_CYCLES = 1024;
+  localparam int CHECK_SPAN = 2048;
+
+  // The node's use windows, whose phase this side cannot see. Frames whose first end word left within
+  // USE_SPAN cycles of a RETURN's arrival and that the node had accepted fall into its current window or
+  // the last one. A repeat of a RETURN waits for a window end, less REPEAT_SLACK for the words queued
+  // ahead of it, and a frame whose end word left up to FRAME_SLACK cycles before the earlier RETURN
+  // arrived can still have been accepted after it was sent.
+  localparam int WINDOW_CYCLES = 512;
+  localparam int USE_SPAN = 512;
+  localparam int REPEAT_SLACK = 64;
+  localparam int FRAME_SLACK = 256;
   longint      m_axis_words [8] = '{default: 0};
   longint      frame_eof_cycle [256];
   longint      ack_arrival_cycle [2][$];
@@ -342,7 +352,15 @@
   logic [7:0]  known_seq [2];
   int          known_frames [2][8];
   longint      known_words [2][8];
-  longint      known_eof [2][8];
+  longint      known_use_eof [2][8][$];
+  int          known_use_quarters [2][8][$];
+  longint      last_frame_end [8];
+  longint      return_last [2][8];
+  longint      return_before [2][8];
+  int          return_repeats;
+  int          vc_returns [8] = '{default: 0};
+  longint      vc_return_first [8] = '{default: -1};
+  int          return_bound_max;
   longint      settled_from [2];
   longint      evidence_cycle [2][8][$];
   logic [7:0]  evidence_count [2][8][$];
@@ -352,6 +370,7 @@
   longint      check_cycle [2][8][$];
   int          check_frames [2][8][$];
   logic [7:0]  check_returned [2][8][$];
+  int          check_bound [2][8][$];
   int          return_checks;
   int          return_checks_dropped;
   int          return_outstanding_min;
@@ -1114,10 +1133,13 @@
         check_cycle[l][v].delete();
         check_frames[l][v].delete();
         check_returned[l][v].delete();
-        if (node_core_reset) begin
+        check_bound[l][v].delete();
+        known_use_eof[l][v].delete();
+        known_use_quarters[l][v].delete();
+        return_last[l][v] = -1;
+        return_before[l][v] = -1;
+        if (node_core_reset)
           known_words[l][v] = m_axis_words[v];
-          known_eof[l][v] = -100000;
-        end
       end
     end
     for (int v = 0; v < 8; v++)
@@ -1142,16 +1164,41 @@
       vc = retry.frame_vc[frame];
       known_frames[l][vc]++;
       known_words[l][vc] += retry.frame_len[frame];
-      if (frame_eof_cycle[frame] > known_eof[l][vc])
-        known_eof[l][vc] = frame_eof_cycle[frame];
+      known_use_eof[l][vc].push_back(frame_eof_cycle[frame]);
+      known_use_quarters[l][vc].push_back((retry.frame_len[frame] + 15) / 16);
     end
     known_seq[l] = seq;
   endfunction
 
-  // First time each frame's end word leaves this side, on either link
+  // First time each frame's end word leaves this side, on either link, and the last end word of each VC
   function automatic void credit_word_sent(input logic [35:0] word);
-    if (word[35:32] == 4'b0001 && word[7:0] inside {K_EOF, K_EOS} && frame_eof_cycle[word[15:8]] < 0)
+    if (word[35:32] != 4'b0001 || !(word[7:0] inside {K_EOF, K_EOS}))
+      return;
+    if (frame_eof_cycle[word[15:8]] < 0)
       frame_eof_cycle[word[15:8]] = rx_cycle;
+    last_frame_end[retry.frame_vc[word[15:8]]] = rx_cycle;
+  endfunction
+
+  // The least bound that the node's use allows, from the frames that it had accepted within USE_SPAN
+  // cycles. Those frames fall into two windows at most, so one of the two holds at least half of their
+  // quarters, each window's count saturating at 28.
+  function automatic int use_bound(input int l, input int vc);
+    int quarters;
+    int allowance;
+    int cap;
+    while (known_use_eof[l][vc].size() != 0 && known_use_eof[l][vc][0] < rx_cycle - USE_SPAN) begin
+      void'(known_use_eof[l][vc].pop_front());
+      void'(known_use_quarters[l][vc].pop_front());
+    end
+    quarters = 0;
+    foreach (known_use_quarters[l][vc][i])
+      quarters += known_use_quarters[l][vc][i];
+    quarters = (quarters + 1) / 2;
+    if (quarters > 28)
+      quarters = 28;
+    allowance = (quarters + 3) / 4;
+    cap = NUM_VC <= 2 ? 8 : NUM_VC <= 4 ? 7 : 6;
+    return allowance + 1 < cap ? allowance + 1 : cap;
   endfunction
 
   // The RETURN_ACK of every VC that has given credit back goes again with the FCT refresh
@@ -1242,15 +1289,28 @@
       error($sformatf("link %0d: RETURN for VC %0d, which the node does not have", l, vc));
       return;
     end
-    if (rx_cycle - known_eof[l][vc] < IDLE_CYCLES)
-      error($sformatf("link %0d: RETURN for VC %0d %0d cycles after a frame of that VC that the node had accepted left this side",
-                      l, vc, rx_cycle - known_eof[l][vc]));
+    vc_returns[vc]++;
+    if (vc_return_first[vc] < 0)
+      vc_return_first[vc] = rx_cycle;
     if (known_words[l][vc] > m_axis_words[vc])
       error($sformatf("link %0d: RETURN for VC %0d while %0d words of frames that the node had accepted had not left m_axis",
                       l, vc, known_words[l][vc] - m_axis_words[vc]));
+
+    // With no frame of the VC in between, only the first RETURN can come inside a window, and every
+    // repeat after the next waits for a window end of its own
+    if (return_before[l][vc] >= 0 && last_frame_end[vc] < return_before[l][vc] - FRAME_SLACK) begin
+      return_repeats++;
+      if (rx_cycle - return_last[l][vc] < WINDOW_CYCLES - REPEAT_SLACK)
+        error($sformatf("link %0d: RETURN for VC %0d %0d cycles after the one before, with no frame of that VC since the one before that",
+                        l, vc, rx_cycle - return_last[l][vc]));
+    end
+    return_before[l][vc] = return_last[l][vc];
+    return_last[l][vc] = rx_cycle;
+
     check_cycle[l][vc].push_back(rx_cycle);
     check_frames[l][vc].push_back(known_frames[l][vc]);
     check_returned[l][vc].push_back(returned_known[vc]);
+    check_bound[l][vc].push_back(use_bound(l, vc));
     if (source[vc].size() == 0)
       credits_given_back += tx_credit.give_back(vc);
     return_ack_pending[0][vc] = 1;
@@ -1265,12 +1325,18 @@
       return_checks++;
       if (int'(most) < return_outstanding_min)
         return_outstanding_min = int'(most);
+      if (check_bound[l][vc][0] > return_bound_max)
+        return_bound_max = check_bound[l][vc][0];
       if (most <= 8'd1)
         error($sformatf("link %0d: RETURN for VC %0d while the node had at most %0d credit outstanding (grant %0d, %0d frames accepted, %0d returned)",
                         l, vc, most, count, check_frames[l][vc][0], check_returned[l][vc][0]));
+      else if (int'(most) <= check_bound[l][vc][0])
+        error($sformatf("link %0d: RETURN for VC %0d while the node had at most %0d credits outstanding, and its use allowed at least %0d (grant %0d, %0d frames accepted, %0d returned)",
+                        l, vc, most, check_bound[l][vc][0], count, check_frames[l][vc][0], check_returned[l][vc][0]));
       void'(check_cycle[l][vc].pop_front());
       void'(check_frames[l][vc].pop_front());
       void'(check_returned[l][vc].pop_front());
+      void'(check_bound[l][vc].pop_front());
     end
   endfunction
 
@@ -1325,11 +1391,12 @@
           void'(evidence_cycle[l][v].pop_front());
           void'(evidence_count[l][v].pop_front());
         end
-        while (check_cycle[l][v].size() != 0 && rx_cycle - check_cycle[l][v][0] > 2 * IDLE_CYCLES) begin
+        while (check_cycle[l][v].size() != 0 && rx_cycle - check_cycle[l][v][0] > CHECK_SPAN) begin
           return_checks_dropped++;
           void'(check_cycle[l][v].pop_front());
           void'(check_frames[l][v].pop_front());
           void'(check_returned[l][v].pop_front());
+          void'(check_bound[l][v].pop_front());
         end
       end
     end
@@ -1349,8 +1416,8 @@
     $display("far node credit return: RETURN sent %0d %0d received %0d %0d, RETURN_ACK sent %0d %0d received %0d %0d, credits given back %0d, freed %0d",
              returns_sent[0], returns_sent[1], returns_received[0], returns_received[1], return_acks_sent[0],
              return_acks_sent[1], return_acks_received[0], return_acks_received[1], credits_given_back, credits_freed);
-    $display("far node credit return: %0d RETURNs of the node judged against its next FCT (least bound %0d), %0d left undecided",
-             return_checks, return_outstanding_min, return_checks_dropped);
+    $display("far node credit return: %0d RETURNs of the node judged against its next FCT (least bound %0d, highest use bound %0d), %0d left undecided, %0d repeats judged against the window",
+             return_checks, return_outstanding_min, return_bound_max, return_checks_dropped, return_repeats);
     if (credit_fault != "")
       $display("far node credit return: fault %s %0s", credit_fault, credit_fault_done ? "injected" : "never injected");
   endfunction
@@ -1363,6 +1430,10 @@
     return_checks = 0;
     return_checks_dropped = 0;
     return_outstanding_min = 256;
+    return_bound_max = 0;
+    return_repeats = 0;
+    for (int v = 0; v < 8; v++)
+      last_frame_end[v] = -100000;
     for (int l = 0; l < 2; l++) begin
       returns_sent[l] = 0;
       returns_received[l] = 0;
@@ -1371,7 +1442,8 @@
       settled_from[l] = -1;
       for (int v = 0; v < 8; v++) begin
         known_words[l][v] = 0;
-        known_eof[l][v] = -100000;
+        return_last[l][v] = -1;
+        return_before[l][v] = -1;
       end
     end
     for (int i = 0; i < 256; i++)
diff -ruN a/tb/sfn_ref_model.sv b/tb/sfn_ref_model.sv
--- a/tb/sfn_ref_model.sv
+++ b/tb/sfn_ref_model.sv
@@ -306,28 +306,37 @@
 
   // Receive credit of the receiver: grants sent, frames accepted and credits returned. By default each VC
   // is granted up to a window of its own. With pool set it follows the specification's grant rule instead:
-  // every VC keeps one of the 16 slots, and the others are granted one a cycle to a VC that accepted a
-  // frame in the last 1024 cycles and has fewer slots in use or promised than its cap. A slot stays in use until
-  // the frame's words have drained at one word a cycle, in the order of acceptance, unless drain_hold
-  // stops the drain. A VC that has been
-  // idle for 1024 cycles with no slot in use and more than one credit outstanding asks for its credit back,
-  // again every 1024 cycles while that lasts, and its shared slots are free once a RETURN_ACK moves R'.
+  // every VC keeps one of the 16 slots, and the others are granted by use. Use is counted in quarter
+  // slots per 512-cycle window of a free-running count, and a shared slot goes one every other cycle to
+  // the VC with the highest allowance that holds at most its allowance. A slot stays in use until the
+  // frame's words have drained at one word a cycle, in the order of acceptance, unless drain_hold stops
+  // the drain. A VC that holds more than its bound with no slot in use and more than one credit
+  // outstanding asks for its credit back, and again at every window end while that lasts.
   class sfn_rx_credit;
     logic [7:0] grant [8];
     logic [7:0] accepted [8];
     logic [7:0] returned [8];
-    int         return_timer [8];
     int         window;
     bit         pool;
     bit         drain_hold;
     int         num_vc;
     int         in_use [8];
-    longint     last_accept [8];
     int         drain_vc [$];
     int         drain_words [$];
     int         next_shared;
     longint     now;
 
+    // Use by window. The window count runs freely from the core reset, and a restart leaves it alone.
+    int         window_count;
+    bit         window_end;
+    int         use_quarters [8];
+    int         use_last [8];
+    int         quarters_now [8];
+    bit         accept_now [8];
+    bit         return_wait [8];
+    bit         grant_turn;
+    logic [7:0] due;
+
     function new(input int slots);
       window = slots;
       pool = 0;
@@ -343,16 +352,21 @@
         grant[v] = 8'd1;
         accepted[v] = 0;
         returned[v] = 0;
-        return_timer[v] = 0;
+        use_quarters[v] = 0;
+        use_last[v] = 0;
+        quarters_now[v] = 0;
+        accept_now[v] = 0;
+        return_wait[v] = 0;
       end
+      due = 0;
       if (!keep_slots) begin
-        for (int v = 0; v < 8; v++) begin
+        for (int v = 0; v < 8; v++)
           in_use[v] = 0;
-          last_accept[v] = -100000;
-        end
         drain_vc.delete();
         drain_words.delete();
         next_shared = 0;
+        window_count = 0;
+        grant_turn = 0;
       end
     endfunction
 
@@ -369,6 +383,17 @@
       return num_vc <= 2 ? 8 : num_vc <= 4 ? 7 : 6;
     endfunction
 
+    // ceil(quarters / 4) of the current window or the figure kept from the last one, whichever is more
+    function int allowance(input int vc);
+      int current;
+      current = (use_quarters[vc] + 3) / 4;
+      return current > use_last[vc] ? current : use_last[vc];
+    endfunction
+
+    function int bound(input int vc);
+      return allowance(vc) + 1 < cap() ? allowance(vc) + 1 : cap();
+    endfunction
+
     function int shared_free();
       int used;
       used = 0;
@@ -385,9 +410,10 @@
       accepted[vc] = accepted[vc] + 8'd1;
       if (pool) begin
         in_use[vc]++;
-        last_accept[vc] = now;
         drain_vc.push_back(vc);
         drain_words.push_back(length);
+        quarters_now[vc] += (length + 15) / 16;
+        accept_now[vc] = 1;
       end
       return ok;
     endfunction
@@ -404,13 +430,24 @@
       return 1;
     endfunction
 
-    // One cycle of the pool: drain a word, grant the own slot of every VC that holds none, and one
-    // shared slot. Returns the VCs whose grant changed.
+    function bit may_share(input int vc);
+      return !return_wait[vc] && held(vc) >= 1 && held(vc) < cap() && held(vc) <= allowance(vc);
+    endfunction
+
+    // One cycle of the pool: drain a word, grant the own slot of every VC that holds none, one shared
+    // slot every other cycle, the RETURNs due, and the use counts last. The grants and RETURNs of a
+    // cycle see the allowance from before its accepts and its window end. Returns the VCs whose grant
+    // changed.
     function logic [7:0] tick();
       logic [7:0] changed;
       int         v;
+      int         top;
+      int         pick;
       changed = 0;
+      due = 0;
       now++;
+      window_count = (window_count + 1) % 1024;
+      window_end = window_count % 512 == 0;
       if (!pool)
         return changed;
       if (drain_words.size() != 0 && !drain_hold) begin
@@ -426,40 +463,60 @@
           grant[i] = grant[i] + 8'd1;
           changed[i] = 1;
         end
-      if (shared_free() > 0)
+
+      // Shared grant: highest allowance first, round robin between equals
+      grant_turn = !grant_turn;
+      if (grant_turn && shared_free() > 0) begin
+        top = -1;
+        pick = -1;
         for (int i = 0; i < num_vc; i++) begin
           v = (next_shared + i) % num_vc;
-          if (held(v) >= 1 && held(v) < cap() && now - last_accept[v] < 1024) begin
-            grant[v] = grant[v] + 8'd1;
-            changed[v] = 1;
-            next_shared = (v + 1) % num_vc;
-            break;
+          if (may_share(v) && allowance(v) > top) begin
+            top = allowance(v);
+            pick = v;
           end
         end
+        if (pick >= 0) begin
+          grant[pick] = grant[pick] + 8'd1;
+          changed[pick] = 1;
+          next_shared = (pick + 1) % num_vc;
+        end
+      end
+
+      // RETURNs due, and the waits for their answers
+      for (int i = 0; i < num_vc; i++) begin
+        if (!accept_now[i] && !return_wait[i] && returnable(i)) begin
+          due[i] = 1;
+          return_wait[i] = 1;
+        end else if (accept_now[i] || (return_wait[i] && (window_end || in_use[i] != 0 || outstanding(i) <= 1)))
+          return_wait[i] = 0;
+      end
+
+      // Use counts, a frame accepted at the window end counting in the new window
+      for (int i = 0; i < 8; i++) begin
+        if (window_end) begin
+          use_last[i] = (use_quarters[i] + 3) / 4;
+          use_quarters[i] = quarters_now[i];
+        end else
+          use_quarters[i] += quarters_now[i];
+        if (use_quarters[i] > 28)
+          use_quarters[i] = 28;
+        quarters_now[i] = 0;
+        accept_now[i] = 0;
+      end
       return changed;
     endfunction
 
-    function bit idle(input int vc);
-      return now - last_accept[vc] >= 1024 && in_use[vc] == 0 && outstanding(vc) > 1 && outstanding(vc) < 128;
+    // Above the bound with no slot in use and more than one credit outstanding
+    function bit returnable(input int vc);
+      if (in_use[vc] != 0 || outstanding(vc) <= 1 || outstanding(vc) >= 128)
+        return 0;
+      return held(vc) > bound(vc);
     endfunction
 
     // After tick: the VCs that send RETURN in this cycle
     function logic [7:0] return_due();
-      logic [7:0] due;
-      due = 0;
-      if (!pool)
-        return due;
-      for (int v = 0; v < num_vc; v++) begin
-        if (!idle(v))
-          return_timer[v] = 0;
-        else if (return_timer[v] > 0)
-          return_timer[v]--;
-        else begin
-          due[v] = 1;
-          return_timer[v] = 1023;
-        end
-      end
-      return due;
+      return pool ? due : 8'd0;
     endfunction
 
     // A RETURN_ACK count 1 to 127 ahead of R' frees that many credits; returns how many, else 0
