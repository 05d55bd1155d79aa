--- a/tb/sct_tb.sv
+++ b/tb/sct_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] MIDAMBLE_ADDR = 12'h020;
   localparam logic [11:0] STATUS_ADDR = 12'h040;
   localparam logic [11:0] SLOT_ADDR = 12'h044;
-  localparam logic [31:0] ID_VALUE = 32'h5343_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5343_5402;
 
   localparam logic [6:0] SHORT = 7'h01;
   localparam logic [6:0] LONG = 7'h02;
@@ -130,9 +130,12 @@
 
   // run settings
   string test_name = "workload";
+  // the bench runs from the project's root, and revision 2's cases lie in its source copy
+  string cases_dir = "build/rev2/src/tests/cases/";
   string case_name = "workload";
   string case_list [$];
   int seed = 1;
+  int reset_core_slots = 2;
   real core_period = 7.8125;
   real link_period = 32.552;
   real hclk_period = 10.0;
@@ -158,6 +161,7 @@
   logic [191:0] smp_mem [0:MAX_CHIPS-1];
   logic [63:0] dec_mem [0:MAX_SLOTS*DEC_WORDS-1];
   logic [7:0] decided_mem [0:MAX_SLOTS-1];
+  logic [7:0] freeze_mem [0:MAX_SLOTS-1];
   logic [128:0] rec_mem [0:MAX_RECORD_WORDS-1];
   logic [31:0] count_mem [0:1];
   int case_slots = 0;
@@ -171,6 +175,8 @@
   int case_mid_rec [MAX_SLOTS];
   int case_ref_rec [MAX_SLOTS];
   int case_dec [MAX_SLOTS];
+  bit case_freeze [MAX_SLOTS];
+  bit freeze_now = 1'b0;
 
   // expected records
   int arm_count = 0;
@@ -344,10 +350,12 @@
     int position;
     int words;
     int decided_count;
-    dir = {"tests/cases/", name, "/"};
+    int file;
+    dir = {cases_dir, name, "/"};
     for (int i = 0; i < MAX_CHIPS; i++) smp_mem[i] = '0;
     for (int i = 0; i < MAX_SLOTS * DEC_WORDS; i++) dec_mem[i] = '0;
     for (int i = 0; i < MAX_SLOTS; i++) decided_mem[i] = '0;
+    for (int i = 0; i < MAX_SLOTS; i++) freeze_mem[i] = '0;
     for (int i = 0; i < MAX_RECORD_WORDS; i++) rec_mem[i] = '0;
     count_mem[0] = '0;
     count_mem[1] = '0;
@@ -370,6 +378,21 @@
     end
     $readmemh({dir, "records.hex"}, rec_mem, 0, case_words - 1);
 
+    // FREEZE at the start of each slot's direction update, 0 throughout where the case has no file
+    file = $fopen({dir, "freeze.hex"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      $readmemh({dir, "freeze.hex"}, freeze_mem, 0, case_slots - 1);
+    end
+    for (int c = 0; c < case_slots; c++) begin
+      if (freeze_mem[c] > 8'd1) begin
+        fail($sformatf("case %s: FREEZE of slot %0d is %h", name, c, freeze_mem[c]));
+        finish_bench();
+      end
+      case_freeze[c] = freeze_mem[c][0];
+    end
+    freeze_now = case_freeze[0];
+
     // split the records and index them by slot
     for (int c = 0; c < MAX_SLOTS; c++) begin
       case_mid_rec[c] = -1;
@@ -418,6 +441,12 @@
         finish_bench();
       end
     end
+    for (int c = 1; c < case_slots; c++) begin
+      if (case_freeze[c] != case_freeze[c - 1] && case_dec[c - 1] < 0) begin
+        fail($sformatf("case %s: FREEZE changes at slot %0d, after a slot without decisions", name, c));
+        finish_bench();
+      end
+    end
     note($sformatf("case %s: %0d slots, %0d decided, %0d records", name, case_slots, decided_count, rec_count));
     if (case_limit < case_slots) begin
       case_slots = case_limit;
@@ -1063,10 +1092,10 @@
     reg_write(SCRAMBLE_ADDR, cfg_mem[3]);
     for (int i = 0; i < 4; i++) reg_write(MIDAMBLE_ADDR + 12'(4 * i), cfg_mem[4 + i]);
     reg_write(IRQ_EN_ADDR, irq_enable);
-    reg_write(CTRL_ADDR, 32'h1);
+    reg_write(CTRL_ADDR, {30'd0, freeze_now, 1'b1});
     reg_expect(THRESH_ADDR, thresh_zero ? 32'h0 : cfg_mem[0], 32'hFFFF_FFFF, "THRESH read back");
     reg_expect(MIDAMBLE_ADDR + 12'hC, cfg_mem[7], 32'hFFFF_FFFF, "MIDAMBLE3 read back");
-    reg_expect(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, "CTRL read back");
+    reg_expect(CTRL_ADDR, {30'd0, freeze_now, 1'b1}, 32'hFFFF_FFFF, "CTRL read back");
 
     // the bridge copies before it serves this read, so the core has the configuration after it
     status_read(value);
@@ -1238,6 +1267,39 @@
     if (epoch == jd_epoch) link_gate = 1 << 30;
   endtask
 
+  // FREEZE for case slot c is written while the direction words of slot c - 1 leave, so in the
+  // update of that slot, and must take effect at the next
+  task automatic drive_freeze();
+    int epoch;
+    int arm;
+    int word;
+    logic [31:0] value;
+    epoch = jd_epoch;
+    for (int c = 1; c < case_slots && epoch == jd_epoch; c++) begin
+      if (case_freeze[c] == case_freeze[c - 1]) continue;
+      arm = ref_arm[c - 1];
+      while (epoch == jd_epoch && arm_state[arm] == PENDING &&
+             !(cur_len >= 259 && cur_words[0][16] && cur_words[0][15:0] == 16'(design_slot(c - 1)))) @(posedge core_clk);
+      if (epoch != jd_epoch) break;
+      if (arm_state[arm] != PENDING) begin
+        fail($sformatf("refined record of case slot %0d ended before FREEZE could be written in its update", c - 1));
+        continue;
+      end
+      word = cur_len;
+      freeze_now = case_freeze[c];
+      reg_write(CTRL_ADDR, {30'd0, freeze_now, 1'b1});
+
+      // the bridge copies ahead of a core register read, so the core has FREEZE after it
+      status_read(value);
+      if (epoch == jd_epoch && !(arm_state[arm] == PENDING && cur_len >= 259)) begin
+        fail($sformatf("FREEZE %0d for case slot %0d reached the core after the update of the slot before had ended",
+                       freeze_now, c));
+      end
+      note($sformatf("FREEZE %0d written during the direction update of slot %0d, from record word %0d to %0d",
+                     freeze_now, design_slot(c - 1), word, cur_len));
+    end
+  endtask
+
   function automatic longint unsigned worst_refine_cycles();
     longint unsigned worst;
     longint unsigned span;
@@ -1311,6 +1373,7 @@
     fork
       jd_natural(offer_chip, 1'b1, -1);
       gate_link();
+      drive_freeze();
     join_none
     start_case_traffic(1'b0);
     finish_case(real'(case_slots) * 250.0);
@@ -1438,7 +1501,7 @@
     // reset values
     addresses = '{CTRL_ADDR, THRESH_ADDR, COV_SHIFT_ADDR, DIR_FLOOR_ADDR, SCRAMBLE_ADDR, IRQ_EN_ADDR,
                   MIDAMBLE_ADDR, MIDAMBLE_ADDR + 12'h4, MIDAMBLE_ADDR + 12'h8, MIDAMBLE_ADDR + 12'hC, SLOT_ADDR};
-    masks = '{32'h1, 32'hFF, 32'hF, 32'hFFFF, 32'hFFFF, 32'h7F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+    masks = '{32'h3, 32'hFF, 32'hF, 32'hFFFF, 32'hFFFF, 32'h7F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
               32'hFFFF_FFFF, 32'hFFFF_FFFF};
     resets = '{32'h0, 32'h20, 32'h3, 32'h100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
     unmapped = '{12'h01C, 12'h030, 12'h03C, 12'h048, 12'h04C, 12'h100, 12'hFFC};
@@ -1622,15 +1685,17 @@
     check_slot_register(design_slot(case_slots - 1), design_slot(last_decided()));
   endtask
 
-  // reset of the core alone during a refined record, with traffic on every port
+  // reset of the core alone during a refined record, with traffic on every port and FREEZE as
+  // the case sets it for slot 0
   task automatic test_reset_core();
-    case_limit = 2;
+    case_limit = reset_core_slots;
     link_spacing = link_fast_spacing;
     load_case(case_name);
     arm_case_records();
     fork
       jd_natural(0, 1'b1, -1);
       gate_link();
+      drive_freeze();
     join_none
     start_case_traffic(1'b0);
     wait_refined_words(100, 300.0);
@@ -1664,6 +1729,7 @@
     fork
       jd_natural(0, 1'b1, -1);
       gate_link();
+      drive_freeze();
     join_none
     begin
       logic [31:0] value;
@@ -1673,6 +1739,10 @@
       note($sformatf("STATUS read in the first cycle after the core reset: response %0d", response));
       if (response == OKAY && (value[6:0] & ~STALE) != '0) fail($sformatf("STATUS after core reset is %h", value));
     end
+
+    // the register file keeps FREEZE, and the copy after the reset takes it to the core for the
+    // first update, which the records show
+    reg_expect(CTRL_ADDR, {30'd0, freeze_now, 1'b1}, 32'hFFFF_FFFF, "CTRL after the core reset");
     wait_decisions_taken(100.0);
     expect_status(STALE, 200.0, "decision slot offered in the first cycle after core reset");
     finish_case(real'(case_slots) * 250.0);
@@ -1697,6 +1767,11 @@
     jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
     wait_decisions_taken(50.0);
     dec_taken[0] = 1'b1;
+
+    // FREEZE set during the refinement, ahead of its direction update
+    freeze_now = 1'b1;
+    reg_write(CTRL_ADDR, 32'h3);
+    reg_expect(CTRL_ADDR, 32'h3, 32'hFFFF_FFFF, "CTRL with FREEZE set before the fabric reset");
     wait_refined_words(100, 200.0);
     fork
       begin
@@ -1708,6 +1783,7 @@
     repeat (2) @(posedge hclk);
     #(random_below(10000) * 0.001);
     hresetn = 1'b0;
+    freeze_now = 1'b0;
     freeze_arms_before(1);
     offset_known = 1'b0;
     offset_lo = 0;
@@ -1728,8 +1804,21 @@
     reg_expect(SCRAMBLE_ADDR, 32'h0, 32'hFFFF_FFFF, "SCRAMBLE after the fabric reset");
     reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after the fabric reset");
     reg_expect(IRQ_EN_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after the fabric reset");
-    configure(1'b0);
+
+    // The reset values reach the core ahead of this read. Slot 0 has not sent the taps of its
+    // last pass yet, so its direction update is still to come, and without FREEZE its record
+    // must equal the case's. The configuration is written only after that record.
+    begin
+      logic [31:0] value;
+      status_read(value);
+      if (value[17] !== 1'b1 || arm_state[ref_arm[0]] != PENDING || cur_len > 240) begin
+        fail($sformatf("STATUS %h at refined record word %0d: reset values not copied before the last pass of slot 0",
+                       value, cur_len));
+      end
+      note($sformatf("reset values copied by refined record word %0d of slot 0", cur_len));
+    end
     wait_arm(ref_arm[0], 250.0, "refined record of slot 0");
+    configure(1'b0);
     expect_status(STALE, 100.0, "decision slot offered in the first cycle after the fabric reset");
     if (verbose) begin
       logic [31:0] value;
@@ -2485,9 +2574,11 @@
     real watchdog;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("slots=%d", reset_core_slots));
     void'($value$plusargs("period_ns=%f", core_period));
     case_name = "workload";
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", cases_dir));
     split_cases(case_name);
     if (case_list.size() == 0) case_list.push_back("workload");
     case_name = case_list[0];
