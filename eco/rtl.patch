diff --git a/rtl/birdwing_sfn.sv b/rtl/birdwing_sfn.sv
index 20b3c57..b4641a0 100644
--- a/rtl/birdwing_sfn.sv
+++ b/rtl/birdwing_sfn.sv
@@ -351,6 +351,7 @@ module birdwing_sfn #(
   logic [1:0] ev_replay;
   logic [1:0] ev_frame_tx;
   logic [1:0] ev_link_code_error;
+  logic [1:0] window_end;
   logic [1:0] ev_frame_rx;
   logic [1:0] ev_duplicate;
 
@@ -461,7 +462,8 @@ module birdwing_sfn #(
       .nack_tx_event       (ev_nack_tx[l]),
       .replay_event        (ev_replay[l]),
       .frame_tx_event      (ev_frame_tx[l]),
-      .code_error_event    (ev_link_code_error[l])
+      .code_error_event    (ev_link_code_error[l]),
+      .window_end          (window_end[l])
     );
   end
 
@@ -703,6 +705,7 @@ module birdwing_sfn #(
     .free_slots            (free_slots),
     .credit_overflow_event (ev_credit_overflow),
     .restart               (restart),
+    .window_end            (window_end[0]),
     .pool_copying          (pool_copying)
   );
 
diff --git a/rtl/dlink.sv b/rtl/dlink.sv
index a5233cc..2f7d130 100644
--- a/rtl/dlink.sv
+++ b/rtl/dlink.sv
@@ -94,7 +94,8 @@ module dlink
   output logic                   nack_tx_event,
   output logic                   replay_event,
   output logic                   frame_tx_event,
-  output logic                   code_error_event
+  output logic                   code_error_event,
+  output logic                   window_end
 );
 
   localparam int QUEUE_DEPTH = 5;
@@ -945,6 +946,9 @@ module dlink
 
   assign refresh_timer = {refresh_high, refresh_low};
 
+  // Use windows of the receive pool, every 512 cycles of the free-running count
+  assign window_end = refresh_timer[8:0] == 9'd0;
+
   // Report and FCT repeats. Reports come every 16 cycles while answering, for the quiet time after
   // it and after the link comes up, FCTs every 128 cycles in the window after the exchange.
   assign report_tick = refresh_timer == 10'd0
diff --git a/rtl/vc_rx.sv b/rtl/vc_rx.sv
index 4c92311..0d34719 100644
--- a/rtl/vc_rx.sv
+++ b/rtl/vc_rx.sv
@@ -3,10 +3,11 @@
 // and the slot joins a linked list per VC; m_axis reads the lists in order, moves round robin
 // between VCs at frame ends, and frees each slot after its last read. Staying on one VC until
 // tlast would deadlock when the packet's next frame waits for credit that other frames return.
-// Every VC keeps one slot of its own and the shared slots are granted one at a time to busy
-// VCs, and the counts of committed slots are kept exact so that a copy always finds a slot.
-// A VC that stops with shared credit is asked for it by RETURN after 1024 idle cycles, and the
-// slots go back to the shared count only when its RETURN_ACK shows that the sender gave them up.
+// Every VC keeps one slot of its own, and the shared slots are granted one at a time to VCs whose
+// accepts in the last two 512-cycle windows show that they use what they hold. The counts of
+// committed slots are kept exact so that a copy always finds a slot. A VC that holds more than
+// its use allows, with no slot in use, is asked for the credit by RETURN at every window end, and
+// the slots go back to the shared count only when its RETURN_ACK shows that the sender gave them up.
 // A node restart returns every VC to its reset grant of one slot and keeps the slots in use, so
 // the frames in the pool are still delivered. Until they leave, the shared count can stand below
 // zero, and a frame that then finds no room waits in the accept queue or is refused as a gap.
@@ -47,6 +48,7 @@ module vc_rx #(parameter int NUM_VC = 4) (
   output logic [4:0]             free_slots,
   output logic [1:0]             credit_overflow_event,
   input  logic                   restart,
+  input  logic                   window_end,
   output logic                   pool_copying
 );
 
@@ -511,7 +513,6 @@ module vc_rx #(parameter int NUM_VC = 4) (
   logic [NUM_VC-1:0][7:0] granted;
   logic [NUM_VC-1:0][4:0] outstanding;
   logic [NUM_VC-1:0][4:0] committed;
-  logic [NUM_VC-1:0][9:0] recent;
   logic [4:0]             spare;
   logic                   spare_positive;
   logic                   spare_three;
@@ -656,14 +657,17 @@ module vc_rx #(parameter int NUM_VC = 4) (
     spare_restart = 5'(SHARED) - pool_use;
   end
 
-  // Shared slot clock, for the spare count, the recent-accept timers and the shared grants. It
-  // runs for an accept, a release, a restart, a grant on offer, a RETURN due or its RETURN_ACK
-  // applied, and while any timer counts down.
+  // Shared slot clock, for the spare count, the use counts and the shared grants. It runs for an
+  // accept, a release, a restart, a grant on offer, a RETURN due or its RETURN_ACK applied, and
+  // while any VC has a use counted, which every VC that may take a shared grant has.
   logic share_load;
   logic share_clk;
+  logic share_go;
+  logic use_held;
 
-  assign share_load = acc_valid | (recent != '0) | share_valid | out_active | (return_apply != '0)
-                      | (return_gain != '0) | (return_due != '0) | (return_wait != '0) | restart | ~rst_n;
+  assign share_load = acc_valid | use_held | share_valid | out_active | (return_apply != '0)
+                      | (return_gain != '0) | (return_due != '0) | (return_wait != '0)
+                      | restart | ~rst_n;
 
   clock_gate u_share_gate (
     .clk         (clk),
@@ -748,56 +752,116 @@ module vc_rx #(parameter int NUM_VC = 4) (
     end
   end
 
-  // A VC that is idle, with no slot in use and shared credit outstanding, is due a RETURN. The
-  // recent-accept timer then counts the 1024 cycles to the next one, with return_wait set so that
-  // the VC takes no shared grant meanwhile, and stops once a RETURN_ACK has taken the credit.
+  // use of the pool per VC
+  // use_count counts quarter slots accepted in the current window and use_last keeps the allowance
+  // of the window before. A frame accepted at the window end counts in the new window.
+  logic [NUM_VC-1:0][4:0] use_count;
+  logic [NUM_VC-1:0][2:0] use_last;
+  logic [NUM_VC-1:0][2:0] use_slots;
+  logic [NUM_VC-1:0][2:0] allowance;
+  logic [NUM_VC-1:0][4:0] bound;
+  logic [NUM_VC-1:0]      use_load;
+  logic [2:0]             accept_quarters;
+
+  // ceil(n / 16) from the low six bits, since a frame has 1 to 64 words and bit 6 of its length is
+  // not kept on the way to the merge
+  logic [5:0] accept_words_less_one;
+
+  assign accept_words_less_one = acc_len[5:0] - 6'd1;
+  assign accept_quarters       = 3'(accept_words_less_one[5:4]) + 3'd1;
+
+  always_comb begin
+    use_held = 1'b0;
+    for (int v = 0; v < NUM_VC; v++) begin
+      use_slots[v] = use_count[v][4:2] + 3'(use_count[v][1:0] != 2'd0);
+      allowance[v] = (use_slots[v] > use_last[v]) ? use_slots[v] : use_last[v];
+      bound[v]     = (5'(allowance[v]) + 5'd1 < 5'(CAP)) ? 5'(allowance[v]) + 5'd1 : 5'(CAP);
+      use_load[v]  = accept_hit[v] || (window_end && (use_count[v] != '0 || use_last[v] != '0));
+      use_held     = use_held | use_count[v] != '0 | use_last[v] != '0;
+    end
+  end
+
+  // Each VC's use registers behind a gate of their own, clocked at an accept of the VC, at a window
+  // end while its use is not 0, at a restart and in reset
+  for (genvar v = 0; v < NUM_VC; v++) begin : g_use
+    logic use_clk;
+
+    clock_gate u_use_gate (
+      .clk         (share_clk),
+      .enable      (use_load[v] | restart | ~rst_n),
+      .test_enable (scan_en),
+      .gclk        (use_clk)
+    );
+
+    always_ff @(posedge use_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        use_count[v] <= '0;
+        use_last[v]  <= '0;
+      end else if (restart) begin
+        use_count[v] <= '0;
+        use_last[v]  <= '0;
+      end else if (window_end) begin
+        use_count[v] <= accept_hit[v] ? 5'(accept_quarters) : 5'd0;
+        use_last[v]  <= use_slots[v];
+      end else if (6'(use_count[v]) + 6'(accept_quarters) > 6'd28) begin
+        use_count[v] <= 5'd28;
+      end else begin
+        use_count[v] <= use_count[v] + 5'(accept_quarters);
+      end
+    end
+  end
+
+  // A VC with no slot in use and more than one credit outstanding is due a RETURN when it holds
+  // more than its bound. return_wait then keeps it from shared grants until an accept, a RETURN_ACK
+  // that leaves it with a slot in use or one credit, the next window end or a restart, so the
+  // RETURN repeats at every window end while it is due.
   always_comb begin
     for (int v = 0; v < NUM_VC; v++) begin
       return_idle[v] = outstanding[v] > 5'd1 && committed[v] == outstanding[v];
-      return_due[v]  = return_idle[v] && recent[v] == '0 && !accept_hit[v];
+      return_due[v]  = return_idle[v] && committed[v] > bound[v] && !return_wait[v] && !accept_hit[v];
     end
   end
 
   always_ff @(posedge share_clk or negedge rst_n) begin
     if (!rst_n) begin
-      recent         <= '0;
       return_wait    <= '0;
       return_request <= '0;
     end else begin
       for (int v = 0; v < NUM_VC; v++) begin
-        if (accept_hit[v]) begin
-          recent[v]      <= '1;
+        if (restart || accept_hit[v])
           return_wait[v] <= 1'b0;
-        end else if (return_due[v]) begin
-          recent[v]      <= '1;
+        else if (return_due[v])
           return_wait[v] <= 1'b1;
-        end else if (return_wait[v] && !return_idle[v]) begin
-          recent[v]      <= '0;
+        else if (return_wait[v] && (!return_idle[v] || window_end))
           return_wait[v] <= 1'b0;
-        end else if (recent[v] != '0) begin
-          recent[v] <= recent[v] - 10'd1;
-        end
       end
       return_request <= restart ? '0 : return_due;
     end
   end
 
   // shared grants, decided every other cycle so that each sees the last one applied
+  // The grant goes to the highest allowance among the VCs that may take one, and round robin from
+  // the VC served last between equal allowances.
   logic [NUM_VC-1:0] share_eligible;
+  logic [2:0]        share_top;
   logic              share_any;
   logic [VC_W-1:0]   share_pick;
   logic [VC_W-1:0]   share_candidate;
-  logic              share_go;
 
   always_comb begin
-    for (int v = 0; v < NUM_VC; v++)
-      share_eligible[v] = recent[v] != '0 && !return_wait[v] && committed[v] != '0 && committed[v] < 5'(CAP);
+    share_top = '0;
+    for (int v = 0; v < NUM_VC; v++) begin
+      share_eligible[v] = !return_wait[v] && committed[v] != '0 && committed[v] < 5'(CAP)
+                          && committed[v] <= 5'(allowance[v]);
+      if (share_eligible[v] && allowance[v] > share_top)
+        share_top = allowance[v];
+    end
     share_any       = 1'b0;
     share_pick      = share_last_served;
     share_candidate = '0;
     for (int i = NUM_VC; i >= 1; i--) begin
       share_candidate = share_last_served + VC_W'(i);
-      if (share_eligible[share_candidate]) begin
+      if (share_eligible[share_candidate] && allowance[share_candidate] == share_top) begin
         share_any  = 1'b1;
         share_pick = share_candidate;
       end
