Release 1.1 RTL change: the read-only CLIPPED register at 0x040, the number of rear points
with a non-zero residual in the last correcting pass, loaded when the engine run ends.

diff --git a/rtl/eng_correct.sv b/rtl/eng_correct.sv
index 03ecbe3..19d01db 100644
--- a/rtl/eng_correct.sv
+++ b/rtl/eng_correct.sv
@@ -14,7 +14,8 @@ module eng_correct (
   input  logic [1:0][6:0] floor_one,
   input  logic [1:0][6:0] floor_two,
   input  logic [1:0][6:0] floor_negate,
-  output logic [39:0]     result
+  output logic [39:0]     result,
+  output logic            clipped
 );
 
   // ================================================================
@@ -101,6 +102,7 @@ module eng_correct (
   logic [11:0]        target_2;
   logic [15:0]        estimate_2;
   logic [11:0]        error_2;
+  logic               clip_2;
 
   assign floor_product = floor_pair[0] + floor_pair[1];
   assign shortfall     = signed'({1'b0, target_1, 4'd0}) - signed'({1'b0, floor_product[27:12]});
@@ -118,6 +120,7 @@ module eng_correct (
     target_2   <= target_1;
     estimate_2 <= estimate_1;
     error_2    <= error_1;
+    clip_2     <= ~blur_pass_1 & (above_1 | shortfall[16]);
   end
 
   // ================================================================
@@ -138,6 +141,7 @@ module eng_correct (
   logic [8:0][29:0]   gain_terms;
   logic [1:0][29:0]   gain_pair;
   logic [11:0]        target_3;
+  logic               clip_3;
 
   eng_booth #(
     .XW     (17),
@@ -169,6 +173,7 @@ module eng_correct (
 
   always_ff @(posedge clk) begin
     target_3 <= target_2;
+    clip_3   <= clip_2;
   end
 
   // ================================================================
@@ -184,6 +189,7 @@ module eng_correct (
   assign remainder = total[11:0] ^ 12'h800;
 
   always_ff @(posedge clk) begin
+    clipped <= clip_3;
     if (total[29]) begin
       result <= {12'd0, target_3, 16'd0};
     end else if (total[28]) begin
diff --git a/rtl/eng_top.sv b/rtl/eng_top.sv
index f74c8c1..8ab5525 100644
--- a/rtl/eng_top.sv
+++ b/rtl/eng_top.sv
@@ -26,6 +26,7 @@ module eng_top #(
   output logic              err_sof,
   output logic              err_refused,
   output logic              err_size,
+  output logic [19:0]       clip_count,
 
   input  logic              dma_rin_valid,
   output logic              dma_rin_ready,
@@ -409,6 +410,7 @@ module eng_top #(
 
   logic [LANES-1:0][39:0] centre_points;
   logic [LANES-1:0][39:0] corrected;
+  logic [LANES-1:0]       clipped;
 
   eng_delay #(
     .WIDTH (40 * LANES),
@@ -462,7 +464,8 @@ module eng_top #(
         .floor_one    (floor_one[2 * lane +: 2]),
         .floor_two    (floor_two[2 * lane +: 2]),
         .floor_negate (floor_negate[2 * lane +: 2]),
-        .result       (corrected[lane])
+        .result       (corrected[lane]),
+        .clipped      (clipped[lane])
       );
     end
   endgenerate
@@ -491,6 +494,34 @@ module eng_top #(
     .q   ({point_sof, point_kind, point_index})
   );
 
+  // ================================================================
+  // Clipped points of the last correcting pass
+  // ================================================================
+
+  // The count restarts with the first record of every correcting pass
+  // and holds through the blur pass, so at done it belongs to the last
+  // correcting pass. begin_run clears it for a run with no such pass.
+  logic [2:0] point_clips;
+
+  always_comb begin
+    point_clips = 3'd0;
+    for (int i = 0; i < LANES; i++) begin
+      point_clips = point_clips + 3'(clipped[i]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n | begin_run) begin
+      clip_count <= 20'd0;
+    end else if (point_valid & ~point_kind) begin
+      if (point_sof) begin
+        clip_count <= 20'(point_clips);
+      end else begin
+        clip_count <= clip_count + 20'(point_clips);
+      end
+    end
+  end
+
   // ================================================================
   // Records out
   // ================================================================
diff --git a/rtl/regs_file.sv b/rtl/regs_file.sv
index 78044dd..0de6621 100644
--- a/rtl/regs_file.sv
+++ b/rtl/regs_file.sv
@@ -30,6 +30,7 @@ module regs_file (
 
   input  logic        eng_busy,
   input  logic        eng_done,
+  input  logic [19:0] eng_clip_count,
   input  logic [4:0]  eng_pass,
   input  logic [9:0]  eng_row,
   input  logic        stat_active,
@@ -63,6 +64,7 @@ module regs_file (
   localparam logic [9:0]  ADDR_KV01        = 10'h00D;
   localparam logic [9:0]  ADDR_KV23        = 10'h00E;
   localparam logic [9:0]  ADDR_KV4         = 10'h00F;
+  localparam logic [9:0]  ADDR_CLIPPED     = 10'h010;
   localparam logic [9:0]  ADDR_BIST_STATUS = 10'h020;
   localparam logic [9:0]  ADDR_BIST_ADDR0  = 10'h021;
 
@@ -245,6 +247,21 @@ module regs_file (
   assign irq_status = {|err_q, irq_bist_q, irq_eng_q};
   assign ahb_irq    = irq_q & rst_sync_n;
 
+  // ================================================================
+  // Clipped points
+  // ================================================================
+
+  // loaded on the edge that sets the engine done bit
+  logic [19:0] clipped_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      clipped_q <= 20'd0;
+    end else if (eng_done) begin
+      clipped_q <= eng_clip_count;
+    end
+  end
+
   // ================================================================
   // Read multiplexer
   // ================================================================
@@ -268,6 +285,7 @@ module regs_file (
       ADDR_KV01:        read_data = {4'd0, kv_q[1], 4'd0, kv_q[0]};
       ADDR_KV23:        read_data = {4'd0, kv_q[3], 4'd0, kv_q[2]};
       ADDR_KV4:         read_data = {20'd0, kv_q[4]};
+      ADDR_CLIPPED:     read_data = {12'd0, clipped_q};
       ADDR_BIST_STATUS: read_data = {18'd0, bist_fail_map, 1'b0, bist_pass, bist_done, bist_busy};
       default:          read_data = '0;
     endcase
diff --git a/rtl/regs_top.sv b/rtl/regs_top.sv
index a065bae..0ec6765 100644
--- a/rtl/regs_top.sv
+++ b/rtl/regs_top.sv
@@ -33,6 +33,7 @@ module regs_top (
 
   input  logic        eng_busy,
   input  logic        eng_done,
+  input  logic [19:0] eng_clip_count,
   input  logic [4:0]  eng_pass,
   input  logic [9:0]  eng_row,
   input  logic        stat_active,
@@ -96,6 +97,7 @@ module regs_top (
     .bist_start     (bist_start),
     .eng_busy       (eng_busy),
     .eng_done       (eng_done),
+    .eng_clip_count (eng_clip_count),
     .eng_pass       (eng_pass),
     .eng_row        (eng_row),
     .stat_active    (stat_active),
diff --git a/rtl/tenaya_dls.sv b/rtl/tenaya_dls.sv
index 690a11a..b23472a 100644
--- a/rtl/tenaya_dls.sv
+++ b/rtl/tenaya_dls.sv
@@ -157,6 +157,7 @@ module tenaya_dls #(
   logic [59:0] cfg_kv;
 
   logic        eng_done;
+  logic [19:0] eng_clip_count;
   logic [4:0]  eng_pass;
   logic [9:0]  eng_row;
   logic        bist_done;
@@ -213,6 +214,7 @@ module tenaya_dls #(
     .bist_start     (bist_start_ahb),
     .eng_busy       (eng_busy),
     .eng_done       (eng_done),
+    .eng_clip_count (eng_clip_count),
     .eng_pass       (eng_pass),
     .eng_row        (eng_row),
     .stat_active    (cfg_stat_en | stat_busy),
@@ -365,6 +367,7 @@ module tenaya_dls #(
     .err_sof          (err_rin_sof),
     .err_refused      (err_eng_refused),
     .err_size         (err_eng_size),
+    .clip_count       (eng_clip_count),
     .dma_rin_valid    (dma_rin_valid),
     .dma_rin_ready    (dma_rin_ready),
     .dma_rin_sof      (dma_rin_sof),
