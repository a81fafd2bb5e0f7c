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
diff --git a/tb/unit/eng_tb.sv b/tb/unit/eng_tb.sv
index 794acfc..0f98b88 100644
--- a/tb/unit/eng_tb.sv
+++ b/tb/unit/eng_tb.sv
@@ -48,6 +48,7 @@ module eng_tb #(
   logic              err_sof;
   logic              err_refused;
   logic              err_size;
+  logic [19:0]       clip_count;
   logic              rin_valid = 1'b0;
   logic              rin_ready;
   logic              rin_sof   = 1'b0;
@@ -90,6 +91,7 @@ module eng_tb #(
     .err_sof        (err_sof),
     .err_refused    (err_refused),
     .err_size       (err_size),
+    .clip_count     (clip_count),
     .dma_rin_valid  (rin_valid),
     .dma_rin_ready  (rin_ready),
     .dma_rin_sof    (rin_sof),
@@ -137,7 +139,7 @@ module eng_tb #(
   // Vectors
   // ================================================================
 
-  logic [63:0] cfg [12];
+  logic [63:0] cfg [13];
   logic [79:0] rin_vectors  [MAX_RECORDS];
   logic [81:0] rout_vectors [MAX_RECORDS];
   string       directory;
@@ -150,6 +152,7 @@ module eng_tb #(
   int          rout_total;
   int          sof_fault;
   int          row_records;
+  int          clip_total;
 
   // ================================================================
   // Counters and checks
@@ -164,6 +167,7 @@ module eng_tb #(
   int     sof_errors = 0;
   int     refused_pulses = 0;
   int     size_pulses = 0;
+  int     clip_at_done = -1;
   bit     running = 1'b0;
   longint row_start [MAX_RECORDS];
   longint run_start;
@@ -180,6 +184,7 @@ module eng_tb #(
     if (done) begin
       done_pulses++;
       run_end = cycle;
+      clip_at_done = int'(clip_count);
     end
   end
 
@@ -284,6 +289,7 @@ module eng_tb #(
     rout_total  = int'(cfg[10]);
     sof_fault   = (cfg[11] == 64'hFFFFFFFF) ? -1 : int'(cfg[11]);
     row_records = width / 2;
+    clip_total  = int'(cfg[12]);
 
     // reset
     repeat (5) @(posedge clk);
@@ -399,6 +405,7 @@ module eng_tb #(
     expect_count("output record", rout_index, rout_total);
     expect_count("err_sof", sof_errors, (sof_fault >= 0) ? 1 : 0);
     expect_count("mismatched record", mismatches, 0);
+    expect_count("clipped point", clip_at_done, clip_total);
 
     // first record handshakes of consecutive rows within each pass
     worst = 0;
@@ -417,8 +424,8 @@ module eng_tb #(
       end
     end
 
-    $display("RESULT %s LANES=%0d W=%0d H=%0d passes=%0d records_in=%0d records_out=%0d cycles=%0d row_cycles_max=%0d mid_pass_max=%0d over %0d rows",
-             directory, LANES, width, height, passes, rin_index, rout_index, run_end - run_start,
+    $display("RESULT %s LANES=%0d W=%0d H=%0d passes=%0d records_in=%0d records_out=%0d clipped=%0d cycles=%0d row_cycles_max=%0d mid_pass_max=%0d over %0d rows",
+             directory, LANES, width, height, passes, rin_index, rout_index, clip_at_done, run_end - run_start,
              worst, steady, rows_checked);
     if (errors == 0 && mismatches == 0) begin
       $display("PASS %s", directory);
diff --git a/tb/unit/eng_vectors.py b/tb/unit/eng_vectors.py
index 97693dd..dbc8706 100644
--- a/tb/unit/eng_vectors.py
+++ b/tb/unit/eng_vectors.py
@@ -90,6 +90,17 @@ def write_case(directory, case, rng, corrupt):
     for index, record in enumerate(model.blur_records(beats)):
         expected.append((1, index == 0, record))
 
+    # points whose residual is non-zero in the last correcting pass
+    clipped = 0
+    if passes > 0:
+        last = inputs[passes - 1]
+        estimates = [[point[2] for point in line] for line in last]
+        blurred = model.blur_image(estimates, width, height, kh, kv, height)
+        for r in range(height):
+            for c in range(width):
+                if model.residual(last[r][c][1], blurred[r][c], floor) != 0:
+                    clipped += 1
+
     if corrupt:
         kind_bit, sof, record = expected[len(expected) // 2]
         expected[len(expected) // 2] = (kind_bit, sof, record ^ (1 << 5))
@@ -99,7 +110,7 @@ def write_case(directory, case, rng, corrupt):
     with open(os.path.join(path, "cfg.hex"), "w") as handle:
         for value in (width, height, passes, gain, floor, pack_kernel(kh), pack_kernel(kv),
                       gap, stall, len(records_in), len(expected),
-                      0xFFFFFFFF if sof_fault is None else sof_fault):
+                      0xFFFFFFFF if sof_fault is None else sof_fault, clipped):
             handle.write(f"{value:x}\n")
     with open(os.path.join(path, "rin.hex"), "w") as handle:
         for record in records_in:
diff --git a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
index fdb05f6..2ee7318 100644
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -51,6 +51,7 @@ module regs_tb;
 
   logic        eng_busy;
   logic        eng_done;
+  logic [19:0] eng_clip_count;
   logic [4:0]  eng_pass;
   logic [9:0]  eng_row;
   logic        stat_active;
@@ -94,6 +95,7 @@ module regs_tb;
     .bist_start     (bist_start),
     .eng_busy       (eng_busy),
     .eng_done       (eng_done),
+    .eng_clip_count (eng_clip_count),
     .eng_pass       (eng_pass),
     .eng_row        (eng_row),
     .stat_active    (stat_active),
@@ -170,12 +172,24 @@ module regs_tb;
     end
   endtask
 
+  // CLIPPED takes the count on the edge that samples eng_done
+  logic [19:0] clipped_expected;
+
+  always @(posedge clk) begin
+    if (rst_sync_n !== 1'b1) begin
+      clipped_expected = '0;
+    end else if (eng_done) begin
+      clipped_expected = eng_clip_count;
+    end
+  end
+
   // plain registers only; status, ERR and IRQ_STATUS are computed
   function automatic logic [31:0] expected(input int word);
     logic [31:0] value;
     value = model[word];
     case (word)
       'h008 >> 2: value = {6'd0, eng_row, 7'd0, eng_pass, bist_busy, fs_active, stat_active, eng_busy};
+      'h040 >> 2: value = {12'd0, clipped_expected};
       'h080 >> 2: value = {18'd0, bist_fail_map, 1'b0, bist_pass, bist_done, bist_busy};
       default: begin
         if (word >= ('h084 >> 2) && word <= ('h0A8 >> 2)) begin
@@ -380,6 +394,7 @@ module regs_tb;
     eng_busy       = 1'($urandom);
     eng_pass       = 5'($urandom);
     eng_row        = 10'($urandom);
+    eng_clip_count = 20'($urandom);
     stat_active    = 1'($urandom);
     fs_active      = 1'($urandom);
     bist_busy      = 1'($urandom);
@@ -419,6 +434,8 @@ module regs_tb;
     logic [31:0] data;
     logic [31:0] value;
     int          starts;
+    logic [19:0] clip_old;
+    logic [19:0] clip_new;
     if ($test$plusargs("bad_expectation")) begin
       bad_expectation = 1;
     end
@@ -627,6 +644,34 @@ module regs_tb;
       check(!irq, "irq not cleared");
     end
 
+    // CLIPPED against a done pulse in each cycle around a read of it
+    for (int offset = 0; offset < 4; offset++) begin
+      clip_old = 20'(offset + 1) * 20'h1_1111;
+      clip_new = clip_old ^ 20'hF_0F0F;
+      @(negedge clk);
+      eng_clip_count = clip_old;
+      pulse(0, 8'h00);
+      eng_clip_count = clip_new;
+      fork
+        read(12'h040, data);
+        begin
+          // offset 1 puts the pulse in the read's wait state
+          @(negedge clk);
+          repeat (offset) @(negedge clk);
+          eng_done = 1'b1;
+          @(negedge clk);
+          eng_done = 1'b0;
+        end
+      join
+      value = {12'd0, (offset == 0) ? clip_new : clip_old};
+      check(data === value, $sformatf("CLIPPED with done %0d cycles after the address phase: %h, expected %h",
+                                      offset, data, value));
+      read_check(12'h040, {12'd0, clip_new}, "CLIPPED after done");
+    end
+    write(12'h040, 32'hFFFF_FFFF);
+    read_check(12'h040, {12'd0, clipped_expected}, "CLIPPED after a write");
+    write(12'h00C, 32'h0000_0007);
+
     // transfers during reset get ERROR and have no effect
     @(negedge clk);
     rst_n = 1'b0;
