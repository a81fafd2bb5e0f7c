// ------------------------------------------------------------------
// eng_tb.sv
// Unit testbench of eng_top against model vectors
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module eng_tb #(
  parameter int LANES = 2
);

  localparam int MAX_RECORDS = 65536;

  // ================================================================
  // Clock, reset and gate
  // ================================================================

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic eng_clk;
  logic start = 1'b0;
  logic busy;

  always #0.5 clk = ~clk;

  tdls_clock_gate u_gate (
    .clk     (clk),
    .enable  (busy | start | ~rst_sync_n),
    .scan_en (1'b0),
    .gclk    (eng_clk)
  );

  // ================================================================
  // Engine and memories
  // ================================================================

  logic [9:0]        cfg_width  = 10'd8;
  logic [9:0]        cfg_height = 10'd3;
  logic [4:0]        cfg_passes = 5'd0;
  logic [11:0]       cfg_gain   = 12'd0;
  logic [11:0]       cfg_floor  = 12'd0;
  logic [59:0]       cfg_kh     = 60'd0;
  logic [59:0]       cfg_kv     = 60'd0;
  logic              bist_busy  = 1'b0;
  logic              done;
  logic [4:0]        pass_index;
  logic [9:0]        row_index;
  logic              err_sof;
  logic              err_refused;
  logic              err_size;
  logic [19:0]       clip_count;
  logic              rin_valid = 1'b0;
  logic              rin_ready;
  logic              rin_sof   = 1'b0;
  logic [79:0]       rin_data  = 80'd0;
  logic              rout_valid;
  logic              rout_ready = 1'b0;
  logic              rout_sof;
  logic              rout_kind;
  logic [79:0]       rout_data;
  logic [3:0]        ls_ce;
  logic [3:0]        ls_we;
  logic [3:0][7:0]   ls_addr;
  logic [3:0][127:0] ls_wdata;
  logic [3:0][127:0] ls_rdata;
  logic [3:0]        ds_ce;
  logic [3:0]        ds_we;
  logic [3:0][7:0]   ds_addr;
  logic [3:0][127:0] ds_wdata;
  logic [3:0][127:0] ds_rdata;
  logic [7:0]        mismatch_unused;

  eng_top #(
    .LANES (LANES)
  ) dut (
    .clk            (eng_clk),
    .rst_sync_n     (rst_sync_n),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_passes     (cfg_passes),
    .cfg_gain       (cfg_gain),
    .cfg_floor      (cfg_floor),
    .cfg_kh         (cfg_kh),
    .cfg_kv         (cfg_kv),
    .start          (start),
    .bist_busy      (bist_busy),
    .busy           (busy),
    .done           (done),
    .pass_index     (pass_index),
    .row_index      (row_index),
    .err_sof        (err_sof),
    .err_refused    (err_refused),
    .err_size       (err_size),
    .clip_count     (clip_count),
    .dma_rin_valid  (rin_valid),
    .dma_rin_ready  (rin_ready),
    .dma_rin_sof    (rin_sof),
    .dma_rin_data   (rin_data),
    .dma_rout_valid (rout_valid),
    .dma_rout_ready (rout_ready),
    .dma_rout_sof   (rout_sof),
    .dma_rout_kind  (rout_kind),
    .dma_rout_data  (rout_data),
    .ls_ce          (ls_ce),
    .ls_we          (ls_we),
    .ls_addr        (ls_addr),
    .ls_wdata       (ls_wdata),
    .ls_rdata       (ls_rdata),
    .ds_ce          (ds_ce),
    .ds_we          (ds_we),
    .ds_addr        (ds_addr),
    .ds_wdata       (ds_wdata),
    .ds_rdata       (ds_rdata)
  );

  genvar m;

  generate
    for (m = 0; m < 4; m++) begin : g_mem
      tdls_sram_256x128 u_ls (
        .clk (clk), .func_ce (ls_ce[m]), .func_we (ls_we[m]), .func_addr (ls_addr[m]),
        .func_wdata (ls_wdata[m]), .rdata (ls_rdata[m]),
        .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0),
        .bist_wbit (1'b0), .bist_cmp (1'b0), .bist_ebit (1'b0),
        .bist_mismatch (mismatch_unused[m])
      );

      tdls_sram_256x128 u_ds (
        .clk (clk), .func_ce (ds_ce[m]), .func_we (ds_we[m]), .func_addr (ds_addr[m]),
        .func_wdata (ds_wdata[m]), .rdata (ds_rdata[m]),
        .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0),
        .bist_wbit (1'b0), .bist_cmp (1'b0), .bist_ebit (1'b0),
        .bist_mismatch (mismatch_unused[4 + m])
      );
    end
  endgenerate

  // ================================================================
  // Vectors
  // ================================================================

  logic [63:0] cfg [13];
  logic [79:0] rin_vectors  [MAX_RECORDS];
  logic [81:0] rout_vectors [MAX_RECORDS];
  string       directory;
  int          width;
  int          height;
  int          passes;
  int          gap;
  int          stall;
  int          rin_total;
  int          rout_total;
  int          sof_fault;
  int          row_records;
  int          clip_total;

  // ================================================================
  // Counters and checks
  // ================================================================

  longint cycle = 0;
  int     errors = 0;
  int     rin_index = 0;
  int     rout_index = 0;
  int     mismatches = 0;
  int     done_pulses = 0;
  int     sof_errors = 0;
  int     refused_pulses = 0;
  int     size_pulses = 0;
  int     clip_at_done = -1;
  bit     running = 1'b0;
  longint row_start [MAX_RECORDS];
  longint run_start;
  longint run_end;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (err_sof) sof_errors++;
    if (err_refused) refused_pulses++;
    if (err_size) size_pulses++;
    if (done) begin
      done_pulses++;
      run_end = cycle;
      clip_at_done = int'(clip_count);
    end
  end

  // record source with random gaps
  always @(posedge clk) begin
    if (!running) begin
      rin_valid <= 1'b0;
    end else begin
      if (rin_valid && rin_ready) begin
        if (rin_index % row_records == 0) begin
          row_start[rin_index / row_records] = cycle;
        end
        rin_index++;
      end
      if (!rin_valid || rin_ready) begin
        if (rin_index < rin_total && $urandom_range(99) >= gap) begin
          rin_valid <= 1'b1;
          rin_data  <= rin_vectors[rin_index];
          rin_sof   <= ((rin_index % (row_records * height)) == 0) ^ (rin_index == sof_fault);
        end else begin
          rin_valid <= 1'b0;
        end
      end
    end
  end

  // record sink with random backpressure and stream checks
  logic        held_valid = 1'b0;
  logic [81:0] held_word;

  always @(posedge clk) begin
    logic [81:0] word;
    word = {rout_kind, rout_sof, rout_data};
    if (rout_valid && rout_ready) begin
      if (rout_index >= rout_total) begin
        $display("ERROR: extra output record %0d %h", rout_index, word);
        errors++;
      end else if (word !== rout_vectors[rout_index]) begin
        if (mismatches < 8) begin
          $display("ERROR: record %0d got %h expected %h", rout_index, word, rout_vectors[rout_index]);
        end
        mismatches++;
      end
      rout_index++;
    end
    if (held_valid && rst_sync_n && (!rout_valid || word !== held_word)) begin
      $display("ERROR: dma_rout changed while stalled at record %0d", rout_index);
      errors++;
    end
    held_valid <= rout_valid && !rout_ready;
    held_word  <= word;
    rout_ready <= running && ($urandom_range(99) >= stall);
  end

  // ================================================================
  // Sequence
  // ================================================================

  // Flattened first, because Icarus misjudges $isunknown on a
  // concatenation that holds a packed array.
  logic [39:0] control_outputs;

  assign control_outputs = {busy, done, err_sof, err_refused, err_size, rin_ready, rout_valid,
                            rout_sof, rout_kind, ls_ce, ls_we, ds_ce, ds_we, pass_index, row_index};

  // stimulus from the initial block changes on the falling edge
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      $display("ERROR: %s count %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  initial begin
    longint limit;
    longint worst;
    longint delta;
    longint steady;
    int     rows_checked;
    int     reset_at;

    if (!$value$plusargs("dir=%s", directory)) begin
      $display("ERROR: no +dir");
      $finish;
    end
    $readmemh({directory, "/cfg.hex"}, cfg);
    $readmemh({directory, "/rin.hex"}, rin_vectors);
    $readmemh({directory, "/rout.hex"}, rout_vectors);
    width       = int'(cfg[0]);
    height      = int'(cfg[1]);
    passes      = int'(cfg[2]);
    gap         = int'(cfg[7]);
    stall       = int'(cfg[8]);
    rin_total   = int'(cfg[9]);
    rout_total  = int'(cfg[10]);
    sof_fault   = (cfg[11] == 64'hFFFFFFFF) ? -1 : int'(cfg[11]);
    row_records = width / 2;
    clip_total  = int'(cfg[12]);

    // reset
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (3) @(posedge clk);

    // no control output is unknown once reset is released
    if ($isunknown(control_outputs)) begin
      $display("ERROR: control output unknown after reset: %b", control_outputs);
      errors++;
    end

    // refused and out-of-range starts leave the engine idle
    @(negedge clk);
    cfg_width  = 10'd6;
    cfg_height = 10'd3;
    pulse_start();
    cfg_width  = 10'd8;
    cfg_height = 10'd0;
    pulse_start();
    cfg_width  = 10'd964;
    cfg_height = 10'd3;
    pulse_start();
    cfg_height = 10'd541;
    cfg_width  = 10'd8;
    pulse_start();
    bist_busy  = 1'b1;
    cfg_height = 10'd3;
    pulse_start();
    @(negedge clk);
    bist_busy  = 1'b0;
    repeat (3) @(posedge clk);
    expect_count("err_size", size_pulses, 4);
    expect_count("err_refused", refused_pulses, 1);
    if (busy) begin
      $display("ERROR: busy after refused starts");
      errors++;
    end

    // optional reset in mid-run, after which the run is repeated from the start
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      @(negedge clk);
      cfg_width  = 10'(width);
      cfg_height = 10'(height);
      cfg_passes = 5'(passes);
      cfg_gain   = 12'(cfg[3]);
      cfg_floor  = 12'(cfg[4]);
      cfg_kh     = 60'(cfg[5]);
      cfg_kv     = 60'(cfg[6]);
      running    = 1'b1;
      pulse_start();
      repeat (reset_at) @(posedge clk);
      @(negedge clk);
      rst_sync_n = 1'b0;
      running    = 1'b0;
      repeat (4) begin
        @(posedge clk);
        if (rin_ready || rout_valid) begin
          $display("ERROR: stream handshake possible during reset");
          errors++;
        end
      end
      @(negedge clk);
      rst_sync_n = 1'b1;
      if (busy) begin
        $display("ERROR: busy after reset");
        errors++;
      end
      rin_index   = 0;
      rout_index  = 0;
      mismatches  = 0;
      sof_errors  = 0;
      done_pulses = 0;
      repeat (2) @(posedge clk);
    end

    // the run
    @(negedge clk);
    cfg_width  = 10'(width);
    cfg_height = 10'(height);
    cfg_passes = 5'(passes);
    cfg_gain   = 12'(cfg[3]);
    cfg_floor  = 12'(cfg[4]);
    cfg_kh     = 60'(cfg[5]);
    cfg_kv     = 60'(cfg[6]);
    running    = 1'b1;
    run_start = cycle;
    pulse_start();

    // a start while busy is refused and changes nothing
    @(negedge clk);
    cfg_width = 10'd4;
    repeat (7) @(posedge clk);
    pulse_start();
    expect_count("err_refused", refused_pulses, 2);

    limit = cycle + 64'd4000 + 64'(passes + 1) * 64'(height + 6) * 64'(width / 2 + 2) * 64'(12 / LANES);
    while (done_pulses == 0 && cycle < limit) begin
      @(posedge clk);
    end
    @(posedge clk);
    if (busy) begin
      $display("ERROR: busy still high after done");
      errors++;
    end
    repeat (50) @(posedge clk);
    @(negedge clk);
    running = 1'b0;

    expect_count("done", done_pulses, 1);
    expect_count("input record", rin_index, rin_total);
    expect_count("output record", rout_index, rout_total);
    expect_count("err_sof", sof_errors, (sof_fault >= 0) ? 1 : 0);
    expect_count("mismatched record", mismatches, 0);
    expect_count("clipped point", clip_at_done, clip_total);

    // first record handshakes of consecutive rows within each pass
    worst = 0;
    steady = 0;
    rows_checked = 0;
    for (int pass = 0; pass <= passes; pass++) begin
      for (int row = 1; row < height; row++) begin
        delta = row_start[pass * height + row] - row_start[pass * height + row - 1];
        if (width >= 64) begin
          $display("ROW pass %0d row %0d first record at %0d, %0d cycles after row %0d",
                   pass, row, row_start[pass * height + row] - run_start, delta, row - 1);
        end
        if (delta > worst) worst = delta;
        if (row >= 2 && delta > steady) steady = delta;
        rows_checked++;
      end
    end

    $display("RESULT %s LANES=%0d W=%0d H=%0d passes=%0d records_in=%0d records_out=%0d clipped=%0d cycles=%0d row_cycles_max=%0d mid_pass_max=%0d over %0d rows",
             directory, LANES, width, height, passes, rin_index, rout_index, clip_at_done, run_end - run_start,
             worst, steady, rows_checked);
    if (errors == 0 && mismatches == 0) begin
      $display("PASS %s", directory);
    end else begin
      $display("FAIL %s errors=%0d mismatches=%0d", directory, errors, mismatches);
    end
    $finish;
  end

endmodule
