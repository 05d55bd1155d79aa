rtl/ as released in 1.2 (commit a85974d), from the mended rtl/; written by make base-patch
diff --git b/rtl/sct_ahb_slave.sv a/rtl/sct_ahb_slave.sv
index 378eb5e..ac08174 100644
--- b/rtl/sct_ahb_slave.sv
+++ a/rtl/sct_ahb_slave.sv
@@ -55,6 +55,7 @@ module sct_ahb_slave (
   logic fabric_rst_n;
   logic core_ok;
   logic core_up;
+  logic bridge_clear_n;
 
   sct_reset_sync u_fabric_rst (
     .clk      (hclk),
@@ -70,6 +71,14 @@ module sct_ahb_slave (
     .rst_n_out(core_ok)
   );
 
+  // either pin clears the handshake, through one synchroniser so that the two releases cannot meet in a gate
+  sct_reset_sync u_bridge_rst (
+    .clk      (hclk),
+    .rst_n_in (hresetn_raw & core_rst_n_raw),
+    .test_mode(test_mode),
+    .rst_n_out(bridge_clear_n)
+  );
+
   // The bus state machine samples the core reset as a level, so the reset copy passes one more synchroniser to lose its asynchronous assertion.
   sct_sync #(.RESET_VALUE(1'b1)) u_core_up (
     .clk  (hclk),
@@ -78,16 +87,6 @@ module sct_ahb_slave (
     .q    (core_up)
   );
 
-  // The bridge opens on a copy that resets low: opened on the reset value, it could close again and drop a transfer that the core half has already taken.
-  logic core_open;
-
-  sct_sync u_core_open (
-    .clk  (hclk),
-    .rst_n(fabric_rst_n),
-    .d    (core_ok),
-    .q    (core_open)
-  );
-
   // address phase
   logic accept;
   logic size_ok;
@@ -283,29 +282,26 @@ module sct_ahb_slave (
   logic [3:0]  pick;
   logic        sync_pending;
   logic        access_sent;
-  logic        bridge_open;
-  logic [3:0]  last_sent;
   logic        launch;
   logic [37:0] launch_word;
 
   sct_sync u_ack_sync (
     .clk  (hclk),
-    .rst_n(fabric_rst_n),
+    .rst_n(bridge_clear_n),
     .d    (bridge_ack),
     .q    (ack_sync)
   );
 
   assign bridge_idle = ~bridge_req & ~ack_sync;
   assign core_done = bridge_req & ack_sync & access_sent;
-  assign launch = bridge_open & core_up & bridge_idle & (|dirty | sync_pending | (waiting & ~access_sent));
+  assign launch = bridge_idle & (|dirty | sync_pending | (waiting & ~access_sent));
 
-  // copies go first, in turn from the word after the last one sent, so that a word written
-  // again and again cannot hold back the others
+  // copies go first, lowest word first
   always_comb begin
-    pick = last_sent;
-    for (int step = 15; step >= 1; step--) begin
-      if (dirty[4'(last_sent + 4'(step))]) begin
-        pick = 4'(last_sent + 4'(step));
+    pick = '0;
+    for (int i = 15; i >= 0; i--) begin
+      if (dirty[i]) begin
+        pick = 4'(i);
       end
     end
   end
@@ -320,26 +316,13 @@ module sct_ahb_slave (
     end
   end
 
-  // The core reset clears this half through core_open, at an hclk edge, so that core_done and the
-  // launch never move between edges while ready and the response gate sample them.
-  always_ff @(posedge hclk or negedge fabric_rst_n) begin
-    if (!fabric_rst_n) begin
-      bridge_open <= 1'b0;
+  always_ff @(posedge hclk or negedge bridge_clear_n) begin
+    if (!bridge_clear_n) begin
       bridge_req <= 1'b0;
       dirty <= CONFIG_WORDS;
       sync_pending <= 1'b1;
       access_sent <= 1'b0;
-      last_sent <= 4'd15;
-    end else if (!bridge_open) begin
-      bridge_open <= core_open;
-      bridge_req <= 1'b0;
-      dirty <= CONFIG_WORDS;
-      sync_pending <= 1'b1;
-      access_sent <= 1'b0;
-      last_sent <= 4'd15;
     end else begin
-      bridge_open <= core_open;
-
       if (launch) begin
         bridge_req <= 1'b1;
       end else if (ack_sync) begin
@@ -348,7 +331,6 @@ module sct_ahb_slave (
 
       if (launch && |dirty) begin
         dirty <= (dirty & ~(16'd1 << pick)) | written;
-        last_sent <= pick;
       end else begin
         dirty <= dirty | written;
       end
@@ -445,50 +427,4 @@ module sct_ahb_slave (
     .slot_ref     (slot_ref)
   );
 
-`ifndef SYNTHESIS
-  // a register starts unknown: checks begin only after a reset has been seen
-  logic checks_on = 1'b0;
-
-  always_ff @(posedge hclk or negedge fabric_rst_n) begin
-    if (!fabric_rst_n) begin
-      checks_on <= 1'b0;
-    end else begin
-      checks_on <= 1'b1;
-    end
-  end
-
-  // core_done moves only at a rising hclk edge, but for the fabric reset, which clears ready with it
-  realtime hclk_edge = 0.0;
-
-  always @(posedge hclk) hclk_edge = $realtime;
-
-  always @(core_done) begin
-    if (checks_on && fabric_rst_n) begin
-      a_done_at_edge: assert ($realtime == hclk_edge);
-    end
-  end
-
-  // A written word is sent within ten transfers of up to ten cycles: the one under way and the
-  // nine other words go first. copy_wait counts the edges since its oldest write not yet sent.
-  int copy_wait [16];
-
-  always @(posedge hclk) begin
-    for (int i = 0; i < 16; i++) begin
-      if (!checks_on || !fabric_rst_n || !bridge_open) begin
-        copy_wait[i] = 0;
-      end else begin
-        if (copy_wait[i] > 0 && launch && |dirty && pick == 4'(i)) begin
-          copy_wait[i] = 0;
-        end else if (copy_wait[i] > 0 && copy_wait[i] <= 100) begin
-          copy_wait[i]++;
-          a_copy_sent: assert (copy_wait[i] <= 100);
-        end
-        if (written[i] && copy_wait[i] == 0) begin
-          copy_wait[i] = 1;
-        end
-      end
-    end
-  end
-`endif
-
 endmodule
diff --git b/rtl/sct_code_gen.sv a/rtl/sct_code_gen.sv
index 46dceb4..6338e24 100644
--- b/rtl/sct_code_gen.sv
+++ a/rtl/sct_code_gen.sv
@@ -142,9 +142,6 @@ module sct_code_gen
   logic          sent_clk;
   logic [1:0]    sent_match;
   logic [1:0]    sent_close;
-  logic          leave;
-  logic          pending_keep;
-  logic [1:0]    sent_keep;
   logic          pick;
   logic [AGE_BITS-1:0] pick_age;
 
@@ -325,14 +322,6 @@ module sct_code_gen
     sent_age_next[1] = age_step(go_midamble ? sent_age[0] : sent_age[1], chip_seen);
   end
 
-  // A slot whose chip 854 has not arrived when the core leaves the stream is abandoned:
-  // its sent entry and pending window close, since the chips that follow are the next
-  // slot's, and its decisions are then dropped as stale.
-  assign leave = current_live & ~joined;
-  assign pending_keep = ~leave | (pending_age_next >= FIELD2_END_AGE);
-  assign sent_keep[0] = ~leave | (sent_age_next[0] >= FIELD2_END_AGE);
-  assign sent_keep[1] = ~leave | (sent_age_next[1] >= FIELD2_END_AGE);
-
   // pending midamble window
   sct_clock_gate u_pending_gate (
     .clk(clk),
@@ -354,7 +343,7 @@ module sct_code_gen
       pending_age <= '0;
       sent_age <= '0;
     end else begin
-      pending_valid <= window_done | (pending_valid & ~go_midamble & pending_keep);
+      pending_valid <= window_done | (pending_valid & ~go_midamble);
       pending_age <= pending_age_next;
       sent_age <= sent_age_next;
     end
@@ -391,9 +380,9 @@ module sct_code_gen
     if (!rst_n) begin
       sent_open <= '0;
     end else if (go_midamble) begin
-      sent_open <= {sent_open[0] & ~sent_close[0], 1'b1} & sent_keep;
+      sent_open <= {sent_open[0] & ~sent_close[0], 1'b1};
     end else begin
-      sent_open <= sent_open & ~sent_close & sent_keep;
+      sent_open <= sent_open & ~sent_close;
     end
   end
 
diff --git b/rtl/sct_reg_bridge.sv a/rtl/sct_reg_bridge.sv
index 25a4852..4cf8d9b 100644
--- b/rtl/sct_reg_bridge.sv
+++ a/rtl/sct_reg_bridge.sv
@@ -42,7 +42,6 @@ module sct_reg_bridge (
 
   // fabric reset seen from the core
   logic fabric_ok;
-  logic fabric_up;
   logic clear_n;
 
   sct_reset_sync u_fabric_rst (
@@ -52,18 +51,7 @@ module sct_reg_bridge (
     .rst_n_out(fabric_ok)
   );
 
-  // The fabric reset reaches the handshake one more synchroniser later, at a core edge, so that
-  // take never falls between edges under the copies and the STATUS clear that it enables.
-  sct_sync u_fabric_up (
-    .clk  (core_clk),
-    .rst_n(core_rst_n),
-    .d    (fabric_ok),
-    .q    (fabric_up)
-  );
-
-  // In test mode the pin's reset stands alone, since fabric_up is then a scan flop whose shifted value
-  // would clear the handshake flops in the chains.
-  assign clear_n = core_rst_n & (fabric_up | test_mode);
+  assign clear_n = core_rst_n & fabric_ok;
 
   // handshake
   logic       req_sync;
@@ -222,28 +210,4 @@ module sct_reg_bridge (
     end
   end
 
-`ifndef SYNTHESIS
-  // a register starts unknown: checks begin only after a reset has been seen
-  logic checks_on = 1'b0;
-
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      checks_on <= 1'b0;
-    end else begin
-      checks_on <= 1'b1;
-    end
-  end
-
-  // take moves only at a rising core edge, but for the core reset, which clears what it enables
-  realtime core_edge = 0.0;
-
-  always @(posedge core_clk) core_edge = $realtime;
-
-  always @(take) begin
-    if (checks_on && core_rst_n) begin
-      a_take_at_edge: assert ($realtime == core_edge);
-    end
-  end
-`endif
-
 endmodule
