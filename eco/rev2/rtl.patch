--- a/rtl/sct_ahb_slave.sv
+++ b/rtl/sct_ahb_slave.sv
@@ -22,6 +22,7 @@
 
   // configuration copy, core domain
   output logic         cfg_run,
+  output logic         cfg_freeze,
   output logic [7:0]   cfg_thresh,
   output logic [3:0]   cfg_cov_shift,
   output logic [15:0]  cfg_dir_floor,
@@ -43,7 +44,7 @@
   input  logic [15:0]  slot_ref
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5343_5401;
+  localparam logic [31:0] BLOCK_ID = 32'h5343_5402;
   localparam logic [15:0] CONFIG_WORDS = 16'h0F7E;
 
   localparam logic [1:0] OP_CONFIG = 2'd0;
@@ -159,6 +160,7 @@
 
   // register file
   logic        ctrl_run;
+  logic        ctrl_freeze;
   logic [7:0]  thresh;
   logic [3:0]  cov_shift;
   logic [15:0] dir_floor;
@@ -178,12 +180,14 @@
   always_ff @(posedge hclk or negedge fabric_rst_n) begin
     if (!fabric_rst_n) begin
       ctrl_run <= 1'b0;
+      ctrl_freeze <= 1'b0;
       thresh <= 8'h20;
       cov_shift <= 4'd3;
       irq_enable <= '0;
     end else begin
       if (written[1]) begin
         ctrl_run <= ahb_hwdata[0];
+        ctrl_freeze <= ahb_hwdata[1];
       end
       if (written[2]) begin
         thresh <= ahb_hwdata[7:0];
@@ -257,7 +261,7 @@
   function automatic logic [31:0] config_value(input logic [3:0] word_index);
     case (word_index)
       4'd0: config_value = BLOCK_ID;
-      4'd1: config_value = {31'd0, ctrl_run};
+      4'd1: config_value = {30'd0, ctrl_freeze, ctrl_run};
       4'd2: config_value = {24'd0, thresh};
       4'd3: config_value = {28'd0, cov_shift};
       4'd4: config_value = {16'd0, dir_floor};
@@ -426,6 +430,7 @@
     .bridge_rdata (bridge_rdata),
     .irq_level    (irq_level),
     .cfg_run      (cfg_run),
+    .cfg_freeze   (cfg_freeze),
     .cfg_thresh   (cfg_thresh),
     .cfg_cov_shift(cfg_cov_shift),
     .cfg_dir_floor(cfg_dir_floor),
--- a/rtl/sct_dir_track.sv
+++ b/rtl/sct_dir_track.sv
@@ -6,6 +6,7 @@
   // run control
   input  logic         start,
   input  logic [15:0]  cfg_dir_floor,
+  input  logic         cfg_freeze,
 
   // covariance read port
   output logic         rd_req,
@@ -78,6 +79,7 @@
   logic [5:0]  step;
   logic [3:0]  user;
   logic [15:0] floor_value;
+  logic        freeze_value;
   logic        restart;
   logic [2:0]  issue_i;
   logic [2:0]  issue_j;
@@ -113,15 +115,16 @@
   logic [7:0]  y_load;
   logic [7:0]  y_clk;
 
-  // norms, where zero counts as below any floor so that nothing divides by zero
+  // norms, where zero counts as below any floor so that nothing divides by zero, and a
+  // frozen update passes neither test
   logic [42:0] max_norm;
   logic [23:0] diag_max;
   logic [2:0]  diag_index;
   logic        norm_pass;
   logic        diag_pass;
 
-  assign norm_pass = (max_norm != '0) & (max_norm >= {13'd0, floor_value, 14'd0});
-  assign diag_pass = (diag_max != '0) & ($signed(25'($signed(diag_max))) >= $signed({9'd0, floor_value}));
+  assign norm_pass = ~freeze_value & (max_norm != '0) & (max_norm >= {13'd0, floor_value, 14'd0});
+  assign diag_pass = ~freeze_value & (diag_max != '0) & ($signed(25'($signed(diag_max))) >= $signed({9'd0, floor_value}));
 
   // reciprocal of the normalised norm
   logic [5:0]  shift_amount;
@@ -160,6 +163,7 @@
       step <= '0;
       user <= '0;
       floor_value <= '0;
+      freeze_value <= 1'b0;
       restart <= 1'b0;
       issue_i <= '0;
       issue_j <= '0;
@@ -188,6 +192,7 @@
             step <= '0;
             user <= '0;
             floor_value <= cfg_dir_floor;
+            freeze_value <= cfg_freeze;
             dir_mask <= '0;
           end
         end
--- a/rtl/sct_reg_bridge.sv
+++ b/rtl/sct_reg_bridge.sv
@@ -14,6 +14,7 @@
 
   // configuration copy
   output logic         cfg_run,
+  output logic         cfg_freeze,
   output logic [7:0]   cfg_thresh,
   output logic [3:0]   cfg_cov_shift,
   output logic [15:0]  cfg_dir_floor,
@@ -102,12 +103,14 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       cfg_run <= 1'b0;
+      cfg_freeze <= 1'b0;
       cfg_thresh <= 8'h20;
       cfg_cov_shift <= 4'd3;
       irq_enable <= '0;
     end else begin
       if (config_take && index == 4'd1) begin
         cfg_run <= data[0];
+        cfg_freeze <= data[1];
       end
       if (config_take && index == 4'd2) begin
         cfg_thresh <= data[7:0];
--- a/rtl/sct_top.sv
+++ b/rtl/sct_top.sv
@@ -51,6 +51,7 @@
   logic         link_ok;
 
   logic         cfg_run;
+  logic         cfg_freeze;
   logic [7:0]   cfg_thresh;
   logic [3:0]   cfg_cov_shift;
   logic [15:0]  cfg_dir_floor;
@@ -390,6 +391,7 @@
     .scan_en(scan_en),
     .start(cov_done),
     .cfg_dir_floor(cfg_dir_floor),
+    .cfg_freeze(cfg_freeze),
     .rd_req(cov_rd_req),
     .rd_entry(cov_rd_entry),
     .rd_data(cov_rd_data),
@@ -422,6 +424,7 @@
     .ahb_hresp(ahb_hresp),
     .ahb_irq(ahb_irq),
     .cfg_run(cfg_run),
+    .cfg_freeze(cfg_freeze),
     .cfg_thresh(cfg_thresh),
     .cfg_cov_shift(cfg_cov_shift),
     .cfg_dir_floor(cfg_dir_floor),
