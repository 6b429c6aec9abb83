--- a/rtl/pwc.sv
+++ b/rtl/pwc.sv
@@ -95,6 +95,7 @@ module pwc #(
   logic         cfg_full_en;
   logic         cfg_age_en;
   logic [7:0]   cfg_age_threshold;
+  logic         cfg_probe_first;
   logic         cmd_flush;
   logic         cmd_done;
 
@@ -206,7 +207,7 @@ module pwc #(
   logic         sweep_busy;
 
   // APB side of the crossings
-  logic [2:0]   apb_ctrl;
+  logic [3:0]   apb_ctrl;
   logic [7:0]   apb_age;
   logic         apb_cfg_write;
   logic         apb_flush;
@@ -256,6 +257,7 @@ module pwc #(
     .cfg_full_en          (cfg_full_en),
     .cfg_age_en           (cfg_age_en),
     .cfg_age_threshold    (cfg_age_threshold),
+    .cfg_probe_first      (cfg_probe_first),
     .head_valid           (head_valid),
     .head_addr            (head_addr),
     .head_take            (head_take),
@@ -505,6 +507,7 @@ module pwc #(
     .cfg_full_en       (cfg_full_en),
     .cfg_age_en        (cfg_age_en),
     .cfg_age_threshold (cfg_age_threshold),
+    .cfg_probe_first   (cfg_probe_first),
     .cmd_flush         (cmd_flush),
     .cmd_done          (cmd_done),
     .count_beat        (count_beat),
--- a/rtl/pwc_apb.sv
+++ b/rtl/pwc_apb.sv
@@ -19,7 +19,7 @@ module pwc_apb (
   output logic         apb_pready,
   output logic         apb_pslverr,
 
-  output logic [2:0]   apb_ctrl,
+  output logic [3:0]   apb_ctrl,
   output logic [7:0]   apb_age,
   output logic         apb_cfg_write,
   output logic         apb_flush,
@@ -43,7 +43,7 @@ module pwc_apb (
   localparam logic [9:0] WORD_BEATS  = 10'h004;
   localparam logic [9:0] WORD_LAST   = 10'h00A;
 
-  localparam logic [2:0] CTRL_RESET  = 3'b011;
+  localparam logic [3:0] CTRL_RESET  = 4'b0011;
   localparam logic [7:0] AGE_RESET   = 8'h10;
 
   logic reset_q;
@@ -81,7 +81,7 @@ module pwc_apb (
   logic       write_age_q;
   logic       issue_flush_q;
   logic [2:0] counter_index_q;
-  logic [2:0] ctrl_q;
+  logic [3:0] ctrl_q;
   logic [7:0] age_q;
   logic [31:0] prdata_q;
 
@@ -168,7 +168,7 @@ module pwc_apb (
       counter_index_q <= 3'(word - WORD_BEATS);
       prdata_q        <= '0;
       if (!apb_pwrite && is_ctrl) begin
-        prdata_q <= {29'd0, ctrl_q};
+        prdata_q <= {28'd0, ctrl_q};
       end
       if (!apb_pwrite && is_age) begin
         prdata_q <= {24'd0, age_q};
@@ -189,12 +189,14 @@ module pwc_apb (
   // Configuration
   // ==========================================================================
 
+  // CTRL bit 3, PROBE_FIRST, is cleared through its data input like the
+  // other bits, and no reset gates it on the way to the core.
   always_ff @(posedge gated_clk) begin
     if (reset_q) begin
       ctrl_q <= CTRL_RESET;
       age_q  <= AGE_RESET;
     end else if (access_end && write_ctrl_q) begin
-      ctrl_q <= apb_pwdata[2:0];
+      ctrl_q <= apb_pwdata[3:0];
     end else if (access_end && write_age_q) begin
       age_q <= apb_pwdata[7:0];
     end
--- a/rtl/pwc_cdc.sv
+++ b/rtl/pwc_cdc.sv
@@ -17,6 +17,7 @@ module pwc_cdc (
   output logic         cfg_full_en,
   output logic         cfg_age_en,
   output logic [7:0]   cfg_age_threshold,
+  output logic         cfg_probe_first,
   output logic         cmd_flush,
   input  logic         cmd_done,
   input  logic         count_beat,
@@ -28,7 +29,7 @@ module pwc_cdc (
   input  logic         count_meta_evict,
 
   // APB side
-  input  logic [2:0]   apb_ctrl,
+  input  logic [3:0]   apb_ctrl,
   input  logic [7:0]   apb_age,
   input  logic         apb_cfg_write,
   input  logic         apb_flush,
@@ -130,12 +131,14 @@ module pwc_cdc (
       cfg_full_en       <= 1'b1;
       cfg_age_en        <= 1'b0;
       cfg_age_threshold <= 8'h10;
+      cfg_probe_first   <= 1'b0;
     end else if (cfg_load) begin
       cfg_toggle_seen   <= cfg_toggle_core;
       cfg_compress_en   <= apb_ctrl[0];
       cfg_full_en       <= apb_ctrl[1];
       cfg_age_en        <= apb_ctrl[2];
       cfg_age_threshold <= apb_age;
+      cfg_probe_first   <= apb_ctrl[3];
     end
   end
 
--- a/rtl/pwc_tracker.sv
+++ b/rtl/pwc_tracker.sv
@@ -13,6 +13,7 @@ module pwc_tracker #(
   input  logic         cfg_full_en,
   input  logic         cfg_age_en,
   input  logic [7:0]   cfg_age_threshold,
+  input  logic         cfg_probe_first,
 
   // Queue head to I1
   input  logic         head_valid,
@@ -367,8 +368,11 @@ module pwc_tracker #(
     end
   end
 
+  // CTRL.PROBE_FIRST clears the turn beside the reset, so that every
+  // selection from the next edge on ranks a probe hit first, as release 1.0
+  // did. It stays off the selection paths that the turn's masks drive.
   always_ff @(posedge clk) begin
-    if (reset_q) begin
+    if (reset_q || cfg_probe_first) begin
       command_turn_q <= 1'b0;
     end else if (sel_load) begin
       command_turn_q <= probe_first && command_any && !probe_command_any;
