Release 1.1 testbench change: the model's count of clipped points in each run's last correcting pass,
its NAME_clipped.hex case stream, and the CLIPPED checks of the full-chip testbench.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index cc391f8..8ef183a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -139,9 +139,11 @@ def make_case(name, width, height, passes=1, gain=model.DEFAULT_GAIN, floor=mode
 
     stat_frames is a list of pixel frames for dma_spix. engine_points is
     the first pass's input, or None for no engine run. front_frames is a
-    list of (pixels, beats) for dma_fpix and dma_blur.
+    list of (pixels, beats) for dma_fpix and dma_blur. Returns the clip
+    counts (full open, floor) of the engine run's last pass, or None.
     """
     engine = engine_points is not None
+    clips = None
     config = [width, height, passes, gain, floor] + kernel_words(kh) + kernel_words(kv)
     config += [len(stat_frames), len(front_frames), int(engine), rin_source, blur_source]
     write_hex(name, "cfg", config, 8)
@@ -166,6 +168,8 @@ def make_case(name, width, height, passes=1, gain=model.DEFAULT_GAIN, floor=mode
         if rin_source == SOURCE_FILE:
             write_hex(name, "rin", model.records(engine_points), 20)
         write_hex(name, "rout", rout, 20)
+        clips = model.run_clip_counts(engine_points, results, width, height, kh, kv, floor)
+        write_hex(name, "clipped", [sum(clips)], 8)
 
     # front solver
     if front_frames:
@@ -184,6 +188,7 @@ def make_case(name, width, height, passes=1, gain=model.DEFAULT_GAIN, floor=mode
             write_hex(name, "blur", blur, 8)
         write_hex(name, "front", front, 9)
         write_hex(name, "rear", rear, 3)
+    return clips
 
 
 def shown_frame(pixels, width, height, passes, kh=model.DEFAULT_KERNEL, kv=model.DEFAULT_KERNEL,
@@ -304,9 +309,11 @@ def main():
 
     # floor clipping and zero kernel taps
     width, height = 12, 4
-    make_case("edge_floor", width, height, passes=3, gain=0x7FF, floor=0xFFF,
-              kh=(4095, 0, 0, 0, 0), kv=(2048, 1024, 0, 0, 0),
-              engine_points=random_points(rng, width, height, high=True))
+    floor_clips = make_case("edge_floor", width, height, passes=3, gain=0x7FF, floor=0xFFF,
+                            kh=(4095, 0, 0, 0, 0), kv=(2048, 1024, 0, 0, 0),
+                            engine_points=random_points(rng, width, height, high=True))
+    if min(floor_clips) == 0:
+        sys.exit("gen_cases: edge_floor must clip at full open and at the floor in its last pass")
 
     # all-black frame, zero targets and blur, a reciprocal of one LSB
     width, height = 4, 2
@@ -338,6 +345,19 @@ def main():
     make_case("tall", width, height, passes=1,
               engine_points=random_points(rng, width, height))
 
+    # flat field that settles in two passes at the largest gain, so that
+    # the third pass clips nowhere
+    width, height = 8, 4
+    flat = [[(0, 1600, 800 * 16)] * width for _ in range(height)]
+    flat_clips = make_case("flat", width, height, passes=3, gain=0xFFF, floor=4, engine_points=flat)
+    if sum(model.clip_counts(flat, width, height)) == 0 or sum(flat_clips) != 0:
+        sys.exit("gen_cases: the flat case must clip in its first pass and nowhere in its last")
+
+    # blur pass alone
+    rng = random.Random(9)
+    width, height = 8, 3
+    make_case("edge_blur", width, height, passes=0, engine_points=random_points(rng, width, height, high=True))
+
     write_readme()
 
 
@@ -358,7 +378,9 @@ one file for each stream that it uses, one hexadecimal word a line in
 stream order. The configuration holds W, H, PASSES, GAIN, FLOOR, the six
 kernel registers, the numbers of statistics and front frames, whether the
 engine runs, and whether the first pass and the blur stream are fed back
-from the block's own outputs (1) or read from the case files (0).
+from the block's own outputs (1) or read from the case files (0). A case
+that runs the engine also has ``NAME_clipped.hex``, the value that
+``CLIPPED`` must read after its run.
 """
     with open(os.path.join(CASE_DIR, "README.rst"), "w") as handle:
         handle.write(text)
diff --git a/model/tdls_model.py b/model/tdls_model.py
index f09e578..d735d3a 100644
--- a/model/tdls_model.py
+++ b/model/tdls_model.py
@@ -154,6 +154,43 @@ def frame_passes(points, width, height, passes=DEFAULT_PASSES, kh=DEFAULT_KERNEL
     return results, blur_pass(current, width, height, kh, kv)
 
 
+# ==================================================================
+# Clipped points
+# ==================================================================
+
+def clip_counts(points, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL, floor=DEFAULT_FLOOR):
+    """Points of one correcting pass that clip at full open and at the floor."""
+    estimates = [[point[2] for point in line] for line in points]
+    blurred = blur_image(estimates, width, height, kh, kv, height)
+    full_open = 0
+    at_floor = 0
+    for r in range(height):
+        for c in range(width):
+            value = residual(points[r][c][1], blurred[r][c], floor)
+            full_open += value > 0
+            at_floor += value < 0
+    return full_open, at_floor
+
+
+def run_clip_counts(points, results, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL,
+                    floor=DEFAULT_FLOOR):
+    """Clip counts of the last correcting pass of a run, (0, 0) with PASSES = 0.
+
+    points is the first pass's input and results the output of every
+    correcting pass, as frame_passes returns them.
+    """
+    if not results:
+        return (0, 0)
+    last_input = results[-2] if len(results) > 1 else points
+    return clip_counts(last_input, width, height, kh, kv, floor)
+
+
+def clipped_register(points, results, width, height, kh=DEFAULT_KERNEL, kv=DEFAULT_KERNEL,
+                     floor=DEFAULT_FLOOR):
+    """CLIPPED after a run: points whose residual was not zero in its last pass."""
+    return sum(run_clip_counts(points, results, width, height, kh, kv, floor))
+
+
 # ==================================================================
 # Front solver
 # ==================================================================
diff --git a/tb/tenaya_dls_tb.sv b/tb/tenaya_dls_tb.sv
index f31e5d3..b2b27d1 100644
--- a/tb/tenaya_dls_tb.sv
+++ b/tb/tenaya_dls_tb.sv
@@ -24,6 +24,7 @@ module tenaya_dls_tb;
   localparam logic [11:0] ADDR_GAIN        = 12'h020;
   localparam logic [11:0] ADDR_FLOOR       = 12'h024;
   localparam logic [11:0] ADDR_KH01        = 12'h028;
+  localparam logic [11:0] ADDR_CLIPPED     = 12'h040;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h080;
   localparam logic [11:0] ADDR_BIST_ADDR0  = 12'h084;
 
@@ -202,8 +203,12 @@ module tenaya_dls_tb;
   realtime    last_trst_change;
 
   // Case configuration
+  string       cases_dir;
   string       case_name;
   logic [31:0] cfg_mem [32];
+  logic [31:0] clipped_mem [1];
+  logic [31:0] case_clipped;
+  logic [31:0] clipped_held;
   int          width;
   int          height;
   int          passes;
@@ -995,6 +1000,16 @@ module tenaya_dls_tb;
     end
   endtask
 
+  // CLIPPED holds the count of the last run that ended, 0 after reset
+  task automatic check_clipped(input string what);
+    ahb_expect(ADDR_CLIPPED, clipped_held, 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic clipped_after_run(input string what);
+    clipped_held = case_clipped;
+    check_clipped(what);
+  endtask
+
   // ================================================================
   // TAP access
   // ================================================================
@@ -1089,6 +1104,7 @@ module tenaya_dls_tb;
 
   // Bench rules after the block has left reset
   task automatic after_fabric_reset();
+    clipped_held = 32'h0;
     bist_window = 1'b0;
     eng_idle    = 1'b1;
     stat_off    = 1'b1;
@@ -1119,7 +1135,7 @@ module tenaya_dls_tb;
   // ================================================================
 
   function automatic string case_file(input string name, input string stream);
-    return $sformatf("tests/cases/%s_%s.hex", name, stream);
+    return $sformatf("%s/%s_%s.hex", cases_dir, name, stream);
   endfunction
 
   task automatic load_case(input string name);
@@ -1162,6 +1178,15 @@ module tenaya_dls_tb;
         $readmemh(case_file(name, "rin"), rin_mem);
       end
       $readmemh(case_file(name, "rout"), expected_rout);
+
+      // an impossible count stays if the file is missing or empty
+      clipped_mem[0] = 32'hFFFF_FFFF;
+      $readmemh(case_file(name, "clipped"), clipped_mem);
+      case_clipped = clipped_mem[0];
+      if (case_clipped > 32'h000F_FFFF) begin
+        $display("BENCH FAIL case %s has no CLIPPED value in %s", name, case_file(name, "clipped"));
+        $finish;
+      end
     end
     if (front_frames > 0) begin
       $readmemh(case_file(name, "fpix"), fpix_mem);
@@ -1255,6 +1280,7 @@ module tenaya_dls_tb;
       ahb_write(ADDR_IRQ_STATUS, 32'h1);
       ahb_expect(ADDR_STATUS, 32'h0, 32'h1, "engine busy after its blur pass");
       eng_idle = 1'b1;
+      clipped_after_run($sformatf("%s CLIPPED after its run", case_name));
     end
   endtask
 
@@ -1381,6 +1407,9 @@ module tenaya_dls_tb;
         fail($sformatf("flat field estimate at the clamp in record %0d", i));
       end
     end
+
+    // settled by the last pass, so CLIPPED falls from every point to 0
+    run_case("flat", 20000);
   endtask
 
   // ================================================================
@@ -1394,6 +1423,9 @@ module tenaya_dls_tb;
     run_case("edge_960x1", 40000);
     run_case("edge_sat", 40000);
     run_case("edge_floor", 20000);
+
+    // PASSES = 0 after a run that clipped, so CLIPPED must fall to 0
+    run_case("edge_blur", 20000);
     run_case("edge_black", 20000);
 
     // the smallest size again, straight after a large one
@@ -1537,6 +1569,7 @@ module tenaya_dls_tb;
     ahb_expect(12'h034, 32'h0380_0460, 32'hFFFF_FFFF, what);
     ahb_expect(12'h038, 32'h0080_01C0, 32'hFFFF_FFFF, what);
     ahb_expect(12'h03C, 32'h0000_0010, 32'hFFFF_FFFF, what);
+    ahb_expect(ADDR_CLIPPED, 32'h0, 32'hFFFF_FFFF, what);
     ahb_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, what);
     for (int i = 0; i < 10; i++) begin
       ahb_expect(ADDR_BIST_ADDR0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, what);
@@ -1603,6 +1636,7 @@ module tenaya_dls_tb;
     values[11] = 32'h0;
     ahb_write(ADDR_ID, 32'h0);
     ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    ahb_write(ADDR_CLIPPED, 32'hFFFF_FFFF);
     ahb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
     for (int i = 0; i < 10; i++) begin
       ahb_write(ADDR_BIST_ADDR0 + 12'(4 * i), 32'hFFFF_FFFF);
@@ -1613,7 +1647,7 @@ module tenaya_dls_tb;
     for (int i = 0; i < 12; i++) begin
       logic [11:0] addr;
       case (i)
-        0:  addr = 12'h040;
+        0:  addr = 12'h044;
         1:  addr = 12'h07C;
         2:  addr = 12'h0AC;
         3:  addr = 12'h0FC;
@@ -1753,6 +1787,7 @@ module tenaya_dls_tb;
     wait_case_outputs(20000);
     repeat (10) @(posedge clk);
     ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after the engine finished");
+    clipped_after_run("CLIPPED after the engine finished");
     if (ahb_irq) begin
       fail("ahb_irq high with IRQ_ENABLE[0] clear");
     end
@@ -1765,6 +1800,106 @@ module tenaya_dls_tb;
     ahb_write(ADDR_IRQ_ENABLE, 32'h0);
   endtask
 
+  // CLIPPED is read back to back across the end of a run, with two cases
+  // that leave different counts taking turns. Each case runs twice with
+  // the reads one cycle apart, so that the edge E that sets IRQ_STATUS[0]
+  // ends the wait state of one read and the data phase of another. A read
+  // whose address phase is taken before E returns the old count.
+  task automatic test_clipped_update();
+    string       names [2];
+    int          slots [3];
+    logic [31:0] data [64];
+    longint      read_edge [64];
+    logic        resp;
+    int          waits;
+    logic        early;
+    int          reads;
+    int          after_irq;
+    longint      update_edge;
+    logic [31:0] held;
+    logic [31:0] expected;
+    int          met_wait;
+    int          met_end;
+
+    names    = '{"edge_4x1", "small"};
+    met_wait = 0;
+    met_end  = 0;
+    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
+    for (int run = 0; run < 4; run++) begin
+      load_case(names[run % 2]);
+      held = clipped_held;
+      start_case(1'b1, 32'h0);
+      while (rout_got < rout_total - 4) begin
+        @(posedge clk);
+      end
+      repeat (run / 2) @(posedge clk);
+
+      // Three reads are kept posted, because the next address phase is
+      // taken at the edge that ends a read, before its waiter wakes.
+      reads     = 0;
+      after_irq = 0;
+      u_ahb.post(ADDR_CLIPPED, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[0]);
+      u_ahb.post(ADDR_CLIPPED, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[1]);
+      while (after_irq < 4 && reads < 64) begin
+        u_ahb.post(ADDR_CLIPPED, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[(reads + 2) % 3]);
+        u_ahb.wait_slot(slots[reads % 3], data[reads], resp, waits, early);
+        read_edge[reads] = u_ahb.slot_end(slots[reads % 3]);
+        if (resp || waits != 1) begin
+          fail($sformatf("CLIPPED read %0d: response %0d after %0d wait states", reads, resp, waits));
+        end
+        if (reads > 0 && read_edge[reads] != read_edge[reads - 1] + 2) begin
+          fail($sformatf("CLIPPED reads %0d and %0d not back to back", reads - 1, reads));
+        end
+        reads = reads + 1;
+        if (ahb_irq) begin
+          after_irq = after_irq + 1;
+        end
+      end
+      u_ahb.wait_slot(slots[reads % 3], expected, resp, waits, early);
+      u_ahb.wait_slot(slots[(reads + 1) % 3], expected, resp, waits, early);
+
+      // ahb_irq rises two edges after the update
+      update_edge = -1;
+      for (longint e = cycle - 60; e < cycle - 1; e++) begin
+        if (irq_history[(e - 1) % 64] == 0 && irq_history[e % 64] != 0) begin
+          update_edge = e - 2;
+        end
+      end
+      if (update_edge < 0 || read_edge[0] >= update_edge || read_edge[reads - 1] <= update_edge + 2) begin
+        fail($sformatf("%s: CLIPPED reads from edge %0d to %0d miss the update at edge %0d", case_name,
+                       read_edge[0], read_edge[reads - 1], update_edge));
+      end
+      for (int i = 0; i < reads; i++) begin
+        expected = read_edge[i] <= update_edge + 1 ? held : case_clipped;
+        if (read_edge[i] == update_edge) begin
+          met_end = met_end + 1;
+        end
+        if (read_edge[i] == update_edge + 1) begin
+          met_wait = met_wait + 1;
+        end
+        if (trace_on) begin
+          $display("clipped: %s read ending at edge %0d, update at %0d: %h", case_name, read_edge[i],
+                   update_edge, data[i]);
+        end
+        if (data[i] !== expected) begin
+          fail($sformatf("%s: CLIPPED read ending %0d edges after the update reads %h, expected %h", case_name,
+                         read_edge[i] - update_edge, data[i], expected));
+        end
+      end
+      wait_case(20000);
+      end_case(32'h0);
+    end
+    if (met_wait == 0 || met_end == 0) begin
+      fail($sformatf("update met %0d reads in their wait state and %0d at their end, expected both", met_wait,
+                     met_end));
+    end
+
+    // read-only with a count held
+    ahb_write(ADDR_CLIPPED, ~clipped_held);
+    check_clipped("CLIPPED after a write");
+    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
   // Waits for every output of the case, leaving IRQ_STATUS alone
   task automatic wait_case_outputs(input longint limit);
     longint start;
@@ -1793,6 +1928,7 @@ module tenaya_dls_tb;
       ctrl_write(CTRL_ENG_START);
       repeat (10) @(posedge clk);
       ahb_expect(ADDR_STATUS, 32'h0, 32'h1, $sformatf("engine busy after a start at size %h", sizes[i]));
+      check_clipped($sformatf("CLIPPED after a start refused at size %h", sizes[i]));
       check_err(32'h80, $sformatf("engine start at size %h", sizes[i]));
     end
 
@@ -1913,6 +2049,7 @@ module tenaya_dls_tb;
     ahb_write(ADDR_IRQ_STATUS, data);
     eng_idle = 1'b1;
     rin_go   = 1'b0;
+    clipped_after_run("CLIPPED after a run with the other units stopped");
   endtask
 
   // Transfers during reset get ERROR, and the first after it is served
@@ -1952,6 +2089,7 @@ module tenaya_dls_tb;
     test_registers_access();
     test_back_to_back();
     test_interrupts();
+    test_clipped_update();
     test_sizes();
     test_config_timing();
     test_sof_errors();
@@ -2716,6 +2854,8 @@ module tenaya_dls_tb;
     last_tck_fall     = 0.0;
     last_trst_change  = 0.0;
     case_name         = "none";
+    case_clipped      = 32'h0;
+    clipped_held      = 32'h0;
     width             = 4;
     height            = 1;
     passes            = 1;
@@ -2827,6 +2967,9 @@ module tenaya_dls_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
     trace_on = $test$plusargs("trace");
     seed_streams();
     high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 438e8cd..048bf2c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,4 +13,6 @@ one file for each stream that it uses, one hexadecimal word a line in
 stream order. The configuration holds W, H, PASSES, GAIN, FLOOR, the six
 kernel registers, the numbers of statistics and front frames, whether the
 engine runs, and whether the first pass and the blur stream are fed back
-from the block's own outputs (1) or read from the case files (0).
+from the block's own outputs (1) or read from the case files (0). A case
+that runs the engine also has ``NAME_clipped.hex``, the value that
+``CLIPPED`` must read after its run.
