// ------------------------------------------------------------------
// tenaya_dls_tb.sv
// Self-checking top-level testbench of tenaya_dls
// ------------------------------------------------------------------

module tenaya_dls_tb;

  // ================================================================
  // Sizes and addresses
  // ================================================================

  localparam int PIX_MAX = 49152;
  localparam int REC_MAX = 32768;
  localparam int ROW_MAX = 4096;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_ERR         = 12'h014;
  localparam logic [11:0] ADDR_REAR_SIZE   = 12'h018;
  localparam logic [11:0] ADDR_PASSES      = 12'h01C;
  localparam logic [11:0] ADDR_GAIN        = 12'h020;
  localparam logic [11:0] ADDR_FLOOR       = 12'h024;
  localparam logic [11:0] ADDR_KH01        = 12'h028;
  localparam logic [11:0] ADDR_CLIPPED     = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h080;
  localparam logic [11:0] ADDR_BIST_ADDR0  = 12'h084;

  localparam logic [31:0] ID_VALUE     = 32'h7D15_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D15_0F0F;

  localparam logic [31:0] CTRL_ENG_START  = 32'h1;
  localparam logic [31:0] CTRL_STAT_EN    = 32'h2;
  localparam logic [31:0] CTRL_FS_EN      = 32'h4;
  localparam logic [31:0] CTRL_BIST_START = 32'h8;

  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_BIST_RESULT = 4'h9;
  localparam logic [3:0] IR_BYPASS      = 4'hF;

  localparam int FRONT_LATENCY  = 6;
  localparam int OUTPUT_CREDITS = 18;

  // ================================================================
  // Clocks, resets and the block
  // ================================================================

  logic clk;
  logic rst_n;
  logic trst_n;
  real  period_ns;
  real  high_ns;
  real  low_ns;

  logic        dma_spix_valid;
  logic        dma_spix_ready;
  logic        dma_spix_sof;
  logic [47:0] dma_spix_data;
  logic        dma_fpix_valid;
  logic        dma_fpix_ready;
  logic        dma_fpix_sof;
  logic [47:0] dma_fpix_data;
  logic        dma_blur_valid;
  logic        dma_blur_ready;
  logic        dma_blur_sof;
  logic [31:0] dma_blur_data;
  logic        dma_rin_valid;
  logic        dma_rin_ready;
  logic        dma_rin_sof;
  logic [79:0] dma_rin_data;
  logic        dma_rout_valid;
  logic        dma_rout_ready;
  logic        dma_rout_sof;
  logic        dma_rout_kind;
  logic [79:0] dma_rout_data;
  logic        dma_tgt_valid;
  logic        dma_tgt_ready;
  logic        dma_tgt_sof;
  logic [79:0] dma_tgt_data;
  logic        panel_front_valid;
  logic        panel_front_ready;
  logic        panel_front_sof;
  logic [35:0] panel_front_data;
  logic        panel_rear_valid;
  logic        panel_rear_ready;
  logic        panel_rear_sof;
  logic [11:0] panel_rear_data;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        tck;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        scan_mode;
  logic [15:0] scan_out;

  tenaya_dls dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .dma_spix_valid    (dma_spix_valid),
    .dma_spix_ready    (dma_spix_ready),
    .dma_spix_sof      (dma_spix_sof),
    .dma_spix_data     (dma_spix_data),
    .dma_fpix_valid    (dma_fpix_valid),
    .dma_fpix_ready    (dma_fpix_ready),
    .dma_fpix_sof      (dma_fpix_sof),
    .dma_fpix_data     (dma_fpix_data),
    .dma_blur_valid    (dma_blur_valid),
    .dma_blur_ready    (dma_blur_ready),
    .dma_blur_sof      (dma_blur_sof),
    .dma_blur_data     (dma_blur_data),
    .dma_rin_valid     (dma_rin_valid),
    .dma_rin_ready     (dma_rin_ready),
    .dma_rin_sof       (dma_rin_sof),
    .dma_rin_data      (dma_rin_data),
    .dma_rout_valid    (dma_rout_valid),
    .dma_rout_ready    (dma_rout_ready),
    .dma_rout_sof      (dma_rout_sof),
    .dma_rout_kind     (dma_rout_kind),
    .dma_rout_data     (dma_rout_data),
    .dma_tgt_valid     (dma_tgt_valid),
    .dma_tgt_ready     (dma_tgt_ready),
    .dma_tgt_sof       (dma_tgt_sof),
    .dma_tgt_data      (dma_tgt_data),
    .panel_front_valid (panel_front_valid),
    .panel_front_ready (panel_front_ready),
    .panel_front_sof   (panel_front_sof),
    .panel_front_data  (panel_front_data),
    .panel_rear_valid  (panel_rear_valid),
    .panel_rear_ready  (panel_rear_ready),
    .panel_rear_sof    (panel_rear_sof),
    .panel_rear_data   (panel_rear_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .tck               (tck),
    .trst_n            (trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  tb_ahb_master u_ahb (
    .clk       (clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  tb_jtag_host u_jtag (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // ================================================================
  // Bench state
  // ================================================================

  string      test_name;
  int         seed;
  longint     cycle;
  longint     watchdog_cycles;
  int         errors;
  logic       checks_on;
  logic [3:0] reset_history;
  realtime    last_clk_rise;
  realtime    last_tck_fall;
  realtime    last_tck_rise;
  realtime    last_trst_change;
  int         tck_rises;
  int         rises_at_fall;
  realtime    rst_fall_time;
  logic       rst_fall_at_edge;

  // Case configuration
  string       cases_dir;
  string       case_name;
  logic [31:0] cfg_mem [32];
  logic [31:0] clipped_mem [1];
  logic [31:0] case_clipped;
  logic [31:0] clipped_held;
  int          width;
  int          height;
  int          passes;
  int          stat_frames;
  int          front_frames;
  logic        engine_on;
  logic        rin_feedback;
  logic        blur_feedback;
  int          records_per_pass;
  int          pixels_per_frame;
  int          beats_per_frame;
  int          cells_per_frame;
  logic [31:0] err_expected;

  // Stream totals and counts
  int spix_total;
  int fpix_total;
  int blur_total;
  int rin_total;
  int tgt_total;
  int rout_total;
  int front_total;
  int rear_total;
  int spix_sent;
  int fpix_sent;
  int blur_sent;
  int rin_sent;
  int tgt_got;
  int rout_got;
  int front_got;
  int rear_got;

  // Source and sink control
  logic spix_go;
  logic fpix_go;
  logic blur_go;
  logic rin_go;
  int   source_percent;
  int   source_longest;
  int   sink_percent;
  int   sink_longest;
  int   panel_percent;
  int   panel_longest;
  int   bad_sof_spix;
  int   bad_sof_fpix;
  int   bad_sof_blur;
  int   bad_sof_rin;
  logic tgt_block;
  logic rout_block;

  // Rules that depend on what the bench has started
  logic       bist_window;
  logic       eng_idle;
  logic       stat_off;
  logic       fs_off;
  logic       drop_ok;
  logic [3:0] tap_instruction;

  // Vectors and frame memory
  logic [47:0] spix_mem  [PIX_MAX];
  logic [47:0] fpix_mem  [PIX_MAX];
  logic [35:0] expected_front [PIX_MAX];
  longint      fpix_time [PIX_MAX];
  logic [79:0] expected_tgt   [REC_MAX];
  logic [79:0] tgt_mem   [REC_MAX];
  logic [79:0] rin_mem   [REC_MAX];
  logic [79:0] expected_rout  [REC_MAX];
  logic [79:0] rout_mem  [REC_MAX];
  logic [31:0] blur_mem  [REC_MAX];
  logic [11:0] expected_rear  [REC_MAX];

  // Figures
  longint  rin_row_time  [ROW_MAX];
  longint  fpix_row_time [ROW_MAX];
  longint  front_latency_max;
  realtime peak_from_ns;
  realtime peak_to_ns;
  longint  irq_history [64];

  // ================================================================
  // Utility functions
  // ================================================================

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Random gaps, in bursts of up to longest cycles. Returns the pause bit,
  // the hold count and the generator state, packed, so that every stream
  // keeps its own state in plain variables.
  function automatic logic [64:0] pace(input logic [31:0] state, input int hold, input int percent,
                                       input int longest);
    logic [31:0] value;
    value = next_random(state);
    if (hold > 0) begin
      return {1'b1, 32'(hold - 1), value};
    end
    if (percent > 0 && value % 100 < percent) begin
      return {1'b1, 32'(next_random(value) % longest), value};
    end
    return {1'b0, 32'h0, value};
  endfunction

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  function automatic real larger(input real a, input real b);
    return a > b ? a : b;
  endfunction

  function automatic real smaller(input real a, input real b);
    return a < b ? a : b;
  endfunction

  // ================================================================
  // Cycle count and reset history
  // ================================================================

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    cycle                   <= cycle + 1;
    reset_history           <= {reset_history[2:0], rst_n};
    irq_history[cycle % 64] <= longint'(ahb_irq);
  end

  always @(negedge tck) begin
    last_tck_fall = $realtime;
  end

  // Rising tck edges, and the count when rst_n last fell. A fall in the
  // same time step as an edge leaves its edge numbers open by one.
  always @(posedge tck) begin
    last_tck_rise = $realtime;
    tck_rises     = tck_rises + 1;
    if ($realtime == rst_fall_time) begin
      rst_fall_at_edge = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    rises_at_fall    = tck_rises;
    rst_fall_time    = $realtime;
    rst_fall_at_edge = (last_tck_rise == $realtime);
  end

  // The block enters and leaves reset two or three edges after rst_n
  // moves, so a cycle is surely in reset when the rst_n samples two and
  // three edges back were both low. In scan mode rst_n acts directly, and
  // a cycle is in reset once the registers have seen one low edge.
  function automatic logic in_reset();
    if (scan_mode) begin
      return !rst_n && !reset_history[0];
    end
    return !reset_history[1] && !reset_history[2];
  endfunction

  // ================================================================
  // Statistics pixel source
  // ================================================================

  logic [31:0] spix_random;
  int          spix_hold;

  always @(posedge clk) begin
    logic        handshake;
    logic        pause;
    logic [64:0] step;
    int          next;
    handshake = dma_spix_valid && dma_spix_ready;
    next      = spix_sent + (handshake ? 1 : 0);
    if (handshake) begin
      spix_sent <= next;
    end
    if (!spix_go) begin
      dma_spix_valid <= 1'b0;
    end else if (handshake || !dma_spix_valid) begin
      step = pace(spix_random, spix_hold, source_percent, source_longest);
      spix_random <= step[31:0];
      spix_hold   <= int'(step[63:32]);
      pause = step[64];
      if (!pause && next < spix_total) begin
        dma_spix_valid <= 1'b1;
        dma_spix_data  <= spix_mem[next];
        dma_spix_sof   <= (next % pixels_per_frame == 0) ^ (next == bad_sof_spix);
      end else begin
        dma_spix_valid <= 1'b0;
      end
    end
  end

  // ================================================================
  // Front pixel source and blur order rules
  // ================================================================

  logic [31:0] fpix_random;
  int          fpix_hold;

  always @(posedge clk) begin
    logic        handshake;
    logic        pause;
    logic [64:0] step;
    int          next;
    int          frame;
    int          index;
    int          y;
    int          x;
    handshake = dma_fpix_valid && dma_fpix_ready;
    next      = fpix_sent + (handshake ? 1 : 0);
    if (handshake) begin
      fpix_sent <= next;
      if (fpix_sent < PIX_MAX) begin
        fpix_time[fpix_sent] <= cycle;
      end
      frame = fpix_sent / pixels_per_frame;
      index = fpix_sent % pixels_per_frame;
      y     = index / (4 * width);
      x     = index % (4 * width);
      if (x == 0 && frame * 4 * height + y < ROW_MAX) begin
        fpix_row_time[frame * 4 * height + y] <= cycle;
      end

      // blur row 0 before pixel (0, 0), beat (r + 1, c) before pixel (4r + 1, 4c)
      if (checks_on && index == 0 && blur_sent < frame * beats_per_frame + width) begin
        fail($sformatf("front pixel (0, 0) of frame %0d accepted with %0d blur beats of row 0 held",
                       frame, blur_sent - frame * beats_per_frame));
      end
      if (checks_on && y % 4 == 1 && x % 4 == 0
          && blur_sent <= frame * beats_per_frame + ((y - 1) / 4 + 1) * width + x / 4) begin
        fail($sformatf("front pixel (%0d, %0d) accepted before blur beat (%0d, %0d)",
                       y, x, (y - 1) / 4 + 1, x / 4));
      end
    end
    if (!fpix_go) begin
      dma_fpix_valid <= 1'b0;
    end else if (handshake || !dma_fpix_valid) begin
      step = pace(fpix_random, fpix_hold, source_percent, source_longest);
      fpix_random <= step[31:0];
      fpix_hold   <= int'(step[63:32]);
      pause = step[64];
      if (!pause && next < fpix_total) begin
        dma_fpix_valid <= 1'b1;
        dma_fpix_data  <= fpix_mem[next];
        dma_fpix_sof   <= (next % pixels_per_frame == 0) ^ (next == bad_sof_fpix);
      end else begin
        dma_fpix_valid <= 1'b0;
      end
    end
  end

  // ================================================================
  // Blur beat source
  // ================================================================

  logic [31:0] blur_random;
  int          blur_hold;

  function automatic logic blur_available(input int index);
    if (!blur_feedback) begin
      return 1'b1;
    end
    return rout_got > passes * records_per_pass + index / 2;
  endfunction

  function automatic logic [31:0] blur_beat(input int index);
    logic [79:0] record;
    if (!blur_feedback) begin
      return blur_mem[index];
    end
    record = rout_mem[passes * records_per_pass + index / 2];
    return index % 2 == 1 ? record[63:32] : record[31:0];
  endfunction

  always @(posedge clk) begin
    logic        handshake;
    logic        pause;
    logic [64:0] step;
    int          next;
    int          frame;
    int          index;
    int          row;
    int          column;
    int          pixel;
    handshake = dma_blur_valid && dma_blur_ready;
    next      = blur_sent + (handshake ? 1 : 0);
    if (handshake) begin
      blur_sent <= next;

      // at most four beats ahead of front pixel (4r + 1, 4c)
      frame  = blur_sent / beats_per_frame;
      index  = blur_sent % beats_per_frame;
      row    = index / width;
      column = index % width;
      pixel  = frame * pixels_per_frame + (4 * (row - 1) + 1) * 4 * width + 4 * column;
      if (checks_on && row >= 1 && fpix_sent < pixel - 20) begin
        fail($sformatf("blur beat (%0d, %0d) accepted %0d pixels ahead of front pixel (%0d, %0d)",
                       row, column, pixel - fpix_sent, 4 * (row - 1) + 1, 4 * column));
      end
    end
    if (!blur_go) begin
      dma_blur_valid <= 1'b0;
    end else if (handshake || !dma_blur_valid) begin
      step = pace(blur_random, blur_hold, source_percent, source_longest);
      blur_random <= step[31:0];
      blur_hold   <= int'(step[63:32]);
      pause = step[64];
      if (!pause && next < blur_total && blur_available(next)) begin
        dma_blur_valid <= 1'b1;
        dma_blur_data  <= blur_beat(next);
        dma_blur_sof   <= (next % beats_per_frame == 0) ^ (next == bad_sof_blur);
      end else begin
        dma_blur_valid <= 1'b0;
      end
    end
  end

  // ================================================================
  // Record source, fed from the files or from the block's own outputs
  // ================================================================

  logic [31:0] rin_random;
  int          rin_hold;

  function automatic logic rin_available(input int index);
    int pass;
    pass = index / records_per_pass;
    if (pass == 0) begin
      return !rin_feedback || tgt_got > index;
    end
    return rout_got > index - records_per_pass;
  endfunction

  function automatic logic [79:0] rin_record(input int index);
    int pass;
    pass = index / records_per_pass;
    if (pass == 0) begin
      return rin_feedback ? tgt_mem[index] : rin_mem[index];
    end
    return rout_mem[index - records_per_pass];
  endfunction

  always @(posedge clk) begin
    logic        handshake;
    logic        pause;
    logic [64:0] step;
    int          next;
    int          pass;
    int          index;
    handshake = dma_rin_valid && dma_rin_ready;
    next      = rin_sent + (handshake ? 1 : 0);
    if (handshake) begin
      rin_sent <= next;
      pass  = rin_sent / records_per_pass;
      index = rin_sent % records_per_pass;
      if (index % (width / 2) == 0 && pass * height + index / (width / 2) < ROW_MAX) begin
        rin_row_time[pass * height + index / (width / 2)] <= cycle;
      end
    end
    if (!rin_go) begin
      dma_rin_valid <= 1'b0;
    end else if (handshake || !dma_rin_valid) begin
      step = pace(rin_random, rin_hold, source_percent, source_longest);
      rin_random <= step[31:0];
      rin_hold   <= int'(step[63:32]);
      pause = step[64];
      if (!pause && next < rin_total && rin_available(next)) begin
        dma_rin_valid <= 1'b1;
        dma_rin_data  <= rin_record(next);
        dma_rin_sof   <= (next % records_per_pass == 0) ^ (next == bad_sof_rin);
      end else begin
        dma_rin_valid <= 1'b0;
      end
    end
  end

  // ================================================================
  // Target record sink
  // ================================================================

  logic [31:0] tgt_random;
  int          tgt_hold;
  logic        tgt_last_valid;
  logic        tgt_last_ready;
  logic        tgt_last_sof;
  logic [79:0] tgt_last_data;

  always @(posedge clk) begin
    logic        pause;
    logic [64:0] step;
    logic        expect_sof;
    if (checks_on) begin
      if (tgt_last_valid && !tgt_last_ready && !in_reset() && !drop_ok
          && (!dma_tgt_valid || dma_tgt_data != tgt_last_data || dma_tgt_sof != tgt_last_sof)) begin
        fail("dma_tgt changed or dropped a beat before its transfer");
      end
      if (dma_tgt_valid && dma_tgt_ready) begin
        if (tgt_got >= tgt_total) begin
          fail($sformatf("unexpected target record %0d: %h", tgt_got, dma_tgt_data));
        end else begin
          expect_sof = tgt_got % records_per_pass == 0;
          if (dma_tgt_data !== expected_tgt[tgt_got] || dma_tgt_sof !== expect_sof) begin
            fail($sformatf("%s target record %0d: expected %h sof %0d, got %h sof %0d", case_name,
                           tgt_got, expected_tgt[tgt_got], expect_sof, dma_tgt_data, dma_tgt_sof));
          end
          tgt_mem[tgt_got] <= dma_tgt_data;
        end
        tgt_got <= tgt_got + 1;
      end
    end
    tgt_last_valid <= dma_tgt_valid;
    tgt_last_ready <= dma_tgt_ready;
    tgt_last_sof   <= dma_tgt_sof;
    tgt_last_data  <= dma_tgt_data;
    step = pace(tgt_random, tgt_hold, sink_percent, sink_longest);
    tgt_random <= step[31:0];
    tgt_hold   <= int'(step[63:32]);
    pause = step[64];
    dma_tgt_ready <= !pause && !tgt_block;
  end

  // ================================================================
  // Pass result sink
  // ================================================================

  logic [31:0] rout_random;
  int          rout_hold;
  logic        rout_last_valid;
  logic        rout_last_ready;
  logic        rout_last_sof;
  logic        rout_last_kind;
  logic [79:0] rout_last_data;

  always @(posedge clk) begin
    logic        pause;
    logic [64:0] step;
    logic        expect_sof;
    logic        expect_kind;
    int          blur_start;
    if (checks_on) begin
      if (rout_last_valid && !rout_last_ready && !in_reset() && !drop_ok
          && (!dma_rout_valid || dma_rout_data != rout_last_data || dma_rout_sof != rout_last_sof
              || dma_rout_kind != rout_last_kind)) begin
        fail("dma_rout changed or dropped a beat before its transfer");
      end
      if (dma_rout_valid && dma_rout_ready) begin
        blur_start = passes * records_per_pass;
        if (rout_got >= rout_total) begin
          fail($sformatf("unexpected output record %0d: %h", rout_got, dma_rout_data));
        end else begin
          expect_kind = rout_got >= blur_start;
          expect_sof  = expect_kind ? rout_got == blur_start : rout_got % records_per_pass == 0;
          if (dma_rout_data !== expected_rout[rout_got] || dma_rout_sof !== expect_sof
              || dma_rout_kind !== expect_kind) begin
            fail($sformatf("%s output record %0d (pass %0d): expected %h sof %0d kind %0d, got %h sof %0d kind %0d",
                           case_name, rout_got, rout_got / records_per_pass, expected_rout[rout_got], expect_sof,
                           expect_kind, dma_rout_data, dma_rout_sof, dma_rout_kind));
          end
          rout_mem[rout_got] <= dma_rout_data;
        end
        rout_got <= rout_got + 1;
      end
    end
    rout_last_valid <= dma_rout_valid;
    rout_last_ready <= dma_rout_ready;
    rout_last_sof   <= dma_rout_sof;
    rout_last_kind  <= dma_rout_kind;
    rout_last_data  <= dma_rout_data;
    step = pace(rout_random, rout_hold, sink_percent, sink_longest);
    rout_random <= step[31:0];
    rout_hold   <= int'(step[63:32]);
    pause = step[64];
    dma_rout_ready <= !pause && !rout_block;
  end

  // ================================================================
  // Front panel sink and front latency
  // ================================================================

  logic [31:0] front_random;
  int          front_hold;
  logic        front_last_valid;
  logic        front_last_ready;
  logic        front_last_sof;
  logic [35:0] front_last_data;
  logic        front_offered;
  longint      front_prev_done;

  always @(posedge clk) begin
    logic        pause;
    logic [64:0] step;
    logic        handshake;
    logic        expect_sof;
    longint      accepted;
    longint      expected;
    handshake = panel_front_valid && panel_front_ready;
    if (checks_on) begin
      if (front_last_valid && !front_last_ready && !in_reset() && !drop_ok
          && (!panel_front_valid || panel_front_data != front_last_data
              || panel_front_sof != front_last_sof)) begin
        fail("panel_front changed or dropped a pixel before its transfer");
      end

      // offered at t + 6, or after the previous pixel leaves the queue
      if (panel_front_valid && !front_offered && front_got < front_total && !drop_ok) begin
        if (front_got >= fpix_sent) begin
          fail($sformatf("front output %0d offered before its pixel was accepted", front_got));
        end else begin
          accepted = fpix_time[front_got];
          expected = later(accepted + FRONT_LATENCY, front_prev_done + 1);
          if (cycle != expected) begin
            fail($sformatf("front output %0d offered in cycle %0d, expected %0d (pixel accepted in %0d)",
                           front_got, cycle, expected, accepted));
          end
          if (cycle - accepted > front_latency_max) begin
            front_latency_max = cycle - accepted;
          end
        end
      end

      if (handshake) begin
        if (front_got >= front_total) begin
          fail($sformatf("unexpected front output %0d: %h", front_got, panel_front_data));
        end else begin
          expect_sof = front_got % pixels_per_frame == 0;
          if (panel_front_data !== expected_front[front_got] || panel_front_sof !== expect_sof) begin
            fail($sformatf("%s front output %0d (row %0d, column %0d): expected %h sof %0d, got %h sof %0d",
                           case_name, front_got, front_got % pixels_per_frame / (4 * width),
                           front_got % (4 * width), expected_front[front_got], expect_sof,
                           panel_front_data, panel_front_sof));
          end
        end
        front_got       <= front_got + 1;
        front_prev_done <= cycle;
      end
    end
    front_offered    <= panel_front_valid && !handshake;
    front_last_valid <= panel_front_valid;
    front_last_ready <= panel_front_ready;
    front_last_sof   <= panel_front_sof;
    front_last_data  <= panel_front_data;
    step = pace(front_random, front_hold, panel_percent, panel_longest);
    front_random <= step[31:0];
    front_hold   <= int'(step[63:32]);
    pause = step[64];
    panel_front_ready <= !pause;
  end

  // ================================================================
  // Rear panel sink and rear cell offset
  // ================================================================

  logic [31:0] rear_random;
  int          rear_hold;
  logic        rear_last_valid;
  logic        rear_last_ready;
  logic        rear_last_sof;
  logic [11:0] rear_last_data;
  logic        rear_offered;
  longint      rear_prev_done;

  function automatic int rear_pixel(input int index);
    int frame;
    int place;
    frame = index / cells_per_frame;
    place = index % cells_per_frame;
    return frame * pixels_per_frame + (4 * (place / width) + 1) * 4 * width + 4 * (place % width);
  endfunction

  always @(posedge clk) begin
    logic        pause;
    logic [64:0] step;
    logic        handshake;
    logic        expect_sof;
    int          pixel;
    longint      expected;
    handshake = panel_rear_valid && panel_rear_ready;
    if (checks_on) begin
      if (rear_last_valid && !rear_last_ready && !in_reset() && !drop_ok
          && (!panel_rear_valid || panel_rear_data != rear_last_data || panel_rear_sof != rear_last_sof)) begin
        fail("panel_rear changed or dropped a cell before its transfer");
      end

      // rear cell (r, c) offered in the cycle after front pixel (4r + 1, 4c)
      if (panel_rear_valid && !rear_offered && rear_got < rear_total && !drop_ok) begin
        pixel = rear_pixel(rear_got);
        if (pixel >= fpix_sent) begin
          fail($sformatf("rear cell %0d offered before front pixel %0d was accepted", rear_got, pixel));
        end else begin
          expected = later(fpix_time[pixel] + 1, rear_prev_done + 1);
          if (cycle != expected) begin
            fail($sformatf("rear cell %0d offered in cycle %0d, expected %0d (front pixel %0d accepted in %0d)",
                           rear_got, cycle, expected, pixel, fpix_time[pixel]));
          end
        end
      end

      if (handshake) begin
        if (rear_got >= rear_total) begin
          fail($sformatf("unexpected rear cell %0d: %h", rear_got, panel_rear_data));
        end else begin
          expect_sof = rear_got % cells_per_frame == 0;
          if (panel_rear_data !== expected_rear[rear_got] || panel_rear_sof !== expect_sof) begin
            fail($sformatf("%s rear cell %0d: expected %h sof %0d, got %h sof %0d", case_name, rear_got,
                           expected_rear[rear_got], expect_sof, panel_rear_data, panel_rear_sof));
          end
        end
        rear_got       <= rear_got + 1;
        rear_prev_done <= cycle;
      end
    end
    rear_offered    <= panel_rear_valid && !handshake;
    rear_last_valid <= panel_rear_valid;
    rear_last_ready <= panel_rear_ready;
    rear_last_sof   <= panel_rear_sof;
    rear_last_data  <= panel_rear_data;
    step = pace(rear_random, rear_hold, panel_percent, panel_longest);
    rear_random <= step[31:0];
    rear_hold   <= int'(step[63:32]);
    pause = step[64];
    panel_rear_ready <= !pause;
  end

  // ================================================================
  // Handshake times for the peak window
  // ================================================================

  realtime spix_ns [PIX_MAX];
  realtime fpix_ns [PIX_MAX];
  realtime rin_ns  [REC_MAX];
  realtime rout_ns [REC_MAX];

  always @(posedge clk) begin
    if (dma_spix_valid && dma_spix_ready && spix_sent < PIX_MAX) begin
      spix_ns[spix_sent] <= $realtime;
    end
    if (dma_fpix_valid && dma_fpix_ready && fpix_sent < PIX_MAX) begin
      fpix_ns[fpix_sent] <= $realtime;
    end
    if (dma_rin_valid && dma_rin_ready && rin_sent < REC_MAX) begin
      rin_ns[rin_sent] <= $realtime;
    end
    if (dma_rout_valid && dma_rout_ready && rout_got < REC_MAX) begin
      rout_ns[rout_got] <= $realtime;
    end
  end

  // ================================================================
  // Interface rules
  // ================================================================

  logic any_input_ready;
  logic any_output_valid;

  assign any_input_ready  = dma_spix_ready | dma_fpix_ready | dma_blur_ready | dma_rin_ready;
  assign any_output_valid = dma_rout_valid | dma_tgt_valid | panel_front_valid | panel_rear_valid;

  logic ahb_error_first;

  always @(posedge clk) begin
    if (checks_on) begin

      // nothing moves while the block is in reset
      if (in_reset()) begin
        assert (!any_input_ready)
          else fail($sformatf("input ready high in reset (spix %0d fpix %0d blur %0d rin %0d)",
                              dma_spix_ready, dma_fpix_ready, dma_blur_ready, dma_rin_ready));
        assert (!any_output_valid)
          else fail($sformatf("output valid high in reset (rout %0d tgt %0d front %0d rear %0d)",
                              dma_rout_valid, dma_tgt_valid, panel_front_valid, panel_rear_valid));
        assert (!ahb_irq) else fail("ahb_irq high in reset");
        assert (ahb_hrdata == 32'h0) else fail($sformatf("ahb_hrdata %h in reset", ahb_hrdata));
        assert (ahb_hreadyout || ahb_hresp) else fail("AHB wait state in reset");
      end

      // two-cycle ERROR response
      if (ahb_error_first) begin
        assert (ahb_hresp && ahb_hreadyout) else fail("ERROR response without its second cycle");
      end else if (ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response without its first cycle");
      end

      // inputs held off while BIST owns the macros
      if (bist_window) begin
        assert (!any_input_ready)
          else fail($sformatf("input ready high while BIST runs (spix %0d fpix %0d blur %0d rin %0d)",
                              dma_spix_ready, dma_fpix_ready, dma_blur_ready, dma_rin_ready));
      end

      // idle units take nothing
      if (eng_idle) begin
        assert (!dma_rin_ready) else fail("dma_rin_ready high while the engine is idle");
      end
      if (stat_off) begin
        assert (!(dma_spix_valid && dma_spix_ready)) else fail("pixel taken on dma_spix with stat_en clear");
      end
      if (fs_off) begin
        assert (!(dma_fpix_valid && dma_fpix_ready)) else fail("pixel taken on dma_fpix with fs_en clear");
        assert (!(dma_blur_valid && dma_blur_ready)) else fail("beat taken on dma_blur with fs_en clear");
      end

    end
    ahb_error_first <= ahb_hresp && !ahb_hreadyout;
  end

  // Handshake trace for debugging, with +trace
  logic trace_on;
  logic ahb_hsel_data;

  always @(posedge clk) begin
    if (trace_on) begin
      if (dma_spix_valid && dma_spix_ready) $display("trace %0d spix %0d %h", cycle, spix_sent, dma_spix_data);
      if (dma_fpix_valid && dma_fpix_ready) $display("trace %0d fpix %0d %h", cycle, fpix_sent, dma_fpix_data);
      if (dma_blur_valid && dma_blur_ready) $display("trace %0d blur %0d %h", cycle, blur_sent, dma_blur_data);
      if (dma_rin_valid && dma_rin_ready) $display("trace %0d rin %0d %h", cycle, rin_sent, dma_rin_data);
      if (dma_tgt_valid && dma_tgt_ready) $display("trace %0d tgt %0d %h", cycle, tgt_got, dma_tgt_data);
      if (dma_rout_valid && dma_rout_ready) $display("trace %0d rout %0d %h", cycle, rout_got, dma_rout_data);
      if (panel_front_valid && panel_front_ready) $display("trace %0d front %0d %h", cycle, front_got, panel_front_data);
      if (panel_rear_valid && panel_rear_ready) $display("trace %0d rear %0d %h", cycle, rear_got, panel_rear_data);
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) $display("trace %0d ahb %s %h", cycle, ahb_hwrite ? "write" : "read", ahb_haddr);
      if (ahb_hready && ahb_hsel_data) $display("trace %0d ahb data w %h r %h resp %0d", cycle, ahb_hwdata, ahb_hrdata, ahb_hresp);
    end
  end

  always @(posedge clk) begin
    if (ahb_hready) begin
      ahb_hsel_data <= ahb_hsel && ahb_htrans[1];
    end
  end

  // Handshake outputs change only at clock edges, even when rst_n moves
  // between them. Scan mode is the exception, where rst_n gates them directly.
  always @(dma_spix_ready or dma_fpix_ready or dma_blur_ready or dma_rin_ready
           or dma_rout_valid or dma_tgt_valid or panel_front_valid or panel_rear_valid
           or ahb_hreadyout or ahb_hresp or ahb_irq) begin
    if (checks_on && !scan_mode && $realtime != last_clk_rise) begin
      fail($sformatf("handshake output changed at %0t, between clock edges", $realtime));
    end
  end

  always @(tap_tdo) begin
    if (checks_on && $realtime != last_tck_fall && $realtime != last_trst_change) begin
      fail($sformatf("tap_tdo changed at %0t, not on a falling edge of tck", $realtime));
    end
  end

  // ================================================================
  // AHB-Lite transfers
  // ================================================================

  task automatic ahb_transfer(input logic [11:0] addr, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic resp,
                              output int waits, output logic early);
    int slot;
    u_ahb.post(addr, write, size, wdata, 2'b10, 1'b1, 0, slot);
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;
    ahb_transfer(addr, 1'b1, 3'd2, data, rdata, resp, waits, early);
    if (resp || waits != 0) begin
      fail($sformatf("write %h to %h: response %0d after %0d wait states", data, addr, resp, waits));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    int   waits;
    logic early;
    ahb_transfer(addr, 1'b0, 3'd2, 32'h0, data, resp, waits, early);
    if (resp || waits != 1) begin
      fail($sformatf("read of %h: response %0d after %0d wait states", addr, resp, waits));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
    end
  endtask

  task automatic ahb_expect_error(input logic [11:0] addr, input logic write, input logic [2:0] size,
                                  input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;
    ahb_transfer(addr, write, size, wdata, rdata, resp, waits, early);
    if (!resp || !early || waits != 1) begin
      fail($sformatf("%s: %s of %h size %0d gave response %0d, first cycle %0d, %0d wait states",
                     what, write ? "write" : "read", addr, size, resp, early, waits));
    end
  endtask

  // CTRL write that keeps the bench's own rules in step
  task automatic ctrl_write(input logic [31:0] value);
    if (value[1]) begin
      stat_off = 1'b0;
    end
    if (value[2]) begin
      fs_off = 1'b0;
    end
    ahb_write(ADDR_CTRL, value);
    repeat (2) @(posedge clk);
    if (!value[1]) begin
      stat_off = 1'b1;
    end
    if (!value[2]) begin
      fs_off = 1'b1;
    end
  endtask

  task automatic check_err(input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(ADDR_ERR, data);
    if (data !== expected) begin
      fail($sformatf("%s: ERR reads %h, expected %h", what, data, expected));
    end
    if (data != 32'h0) begin
      ahb_write(ADDR_ERR, data);
    end
  endtask

  // CLIPPED holds the count of the last run that ended, 0 after reset
  task automatic check_clipped(input string what);
    ahb_expect(ADDR_CLIPPED, clipped_held, 32'hFFFF_FFFF, what);
  endtask

  task automatic clipped_after_run(input string what);
    clipped_held = case_clipped;
    check_clipped(what);
  endtask

  // ================================================================
  // TAP access
  // ================================================================

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    u_jtag.shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b", captured));
    end
    tap_instruction = code;
  endtask

  task automatic tap_dr(input logic [127:0] data, input int bits, output logic [127:0] captured);
    u_jtag.shift_dr(data, bits, captured);
  endtask

  // Polls BIST_CTRL until no request is pending and returns the capture.
  task automatic tap_poll(output logic [3:0] status);
    logic [127:0] captured;
    int           tries;
    if (tap_instruction != IR_BIST_CTRL) begin
      tap_ir(IR_BIST_CTRL);
    end
    tries = 0;
    do begin
      tap_dr(128'h0, 4, captured);
      tries = tries + 1;
    end while (captured[0] && tries < 40);
    status = captured[3:0];
    if (captured[0]) begin
      fail("TAP request still pending after 40 polls");
    end
  endtask

  // Sends a command and leaves tck stopped in Run-Test/Idle
  task automatic tap_send(input logic [3:0] command);
    logic [127:0] captured;
    if (tap_instruction != IR_BIST_CTRL) begin
      tap_ir(IR_BIST_CTRL);
    end
    tap_dr({124'h0, command}, 4, captured);
  endtask

  task automatic tap_complete(input logic [3:0] command, output logic [3:0] status);
    tap_poll(status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("TAP command %b finished with BIST_CTRL %b", command, status));
    end
  endtask

  task automatic tap_command(input logic [3:0] command, output logic [3:0] status);
    tap_send(command);
    tap_complete(command, status);
  endtask

  task automatic tap_read_result(output logic [102:0] result);
    logic [127:0] captured;
    tap_ir(IR_BIST_RESULT);
    tap_dr(128'h0, 103, captured);
    result = captured[102:0];
  endtask

  task automatic tap_result(output logic [102:0] result);
    logic [3:0] status;
    tap_command(4'b0010, status);
    tap_read_result(result);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [127:0] captured;
    tap_dr(128'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %h", what, captured[31:0]));
    end
  endtask

  // ================================================================
  // Resets
  // ================================================================

  // rst_n falls and rises a quarter period after an edge, so that it is
  // sampled low at exactly cycles edges.
  task automatic fabric_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
  endtask

  // The minimum length of rst_n while tck runs, 4 tck cycles, in clk cycles
  function automatic int reset_cycles_running();
    return int'($ceil(8.0 * u_jtag.half_ns / period_ns));
  endfunction

  // rst_n changes while tck is low, a quarter clk period after a clk edge
  task automatic set_rst_n(input logic value);
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = value;
  endtask

  // Bench rules after the block has left reset
  task automatic after_fabric_reset();
    clipped_held = 32'h0;
    bist_window = 1'b0;
    eng_idle    = 1'b1;
    stat_off    = 1'b1;
    fs_off      = 1'b1;
    drop_ok     = 1'b0;
  endtask

  task automatic test_reset(input real length_ns);
    trst_n           = 1'b0;
    last_trst_change = $realtime;
    #(length_ns * 1ns);
    trst_n           = 1'b1;
    last_trst_change = $realtime;
    tap_instruction  = IR_IDCODE;
  endtask

  task automatic stop_streams();
    spix_go = 1'b0;
    fpix_go = 1'b0;
    blur_go = 1'b0;
    rin_go  = 1'b0;
    @(posedge clk);
    @(posedge clk);
  endtask

  // ================================================================
  // Cases
  // ================================================================

  function automatic string case_file(input string name, input string stream);
    return $sformatf("%s/%s_%s.hex", cases_dir, name, stream);
  endfunction

  task automatic load_case(input string name);
    case_name       = name;
    $readmemh(case_file(name, "cfg"), cfg_mem);
    width            = int'(cfg_mem[0]);
    height           = int'(cfg_mem[1]);
    passes           = int'(cfg_mem[2]);
    stat_frames      = int'(cfg_mem[11]);
    front_frames     = int'(cfg_mem[12]);
    engine_on        = cfg_mem[13][0];
    rin_feedback     = cfg_mem[14][0];
    blur_feedback    = cfg_mem[15][0];
    records_per_pass = height * width / 2;
    pixels_per_frame = 16 * height * width;
    beats_per_frame  = (height + 1) * width;
    cells_per_frame  = height * width;

    spix_total  = stat_frames * pixels_per_frame;
    tgt_total   = stat_frames * records_per_pass;
    rin_total   = engine_on ? (passes + 1) * records_per_pass : 0;
    rout_total  = engine_on ? passes * records_per_pass + (height + 1) * width / 2 : 0;
    fpix_total  = front_frames * pixels_per_frame;
    blur_total  = front_frames * beats_per_frame;
    front_total = front_frames * pixels_per_frame;
    rear_total  = front_frames * cells_per_frame;

    if (spix_total > PIX_MAX || fpix_total > PIX_MAX || rout_total > REC_MAX || tgt_total > REC_MAX
        || blur_total > REC_MAX || rear_total > REC_MAX) begin
      $display("BENCH FAIL case %s does not fit the bench memories", name);
      $finish;
    end

    if (stat_frames > 0) begin
      $readmemh(case_file(name, "spix"), spix_mem);
      $readmemh(case_file(name, "tgt"), expected_tgt);
    end
    if (engine_on) begin
      if (!rin_feedback) begin
        $readmemh(case_file(name, "rin"), rin_mem);
      end
      $readmemh(case_file(name, "rout"), expected_rout);

      // an impossible count stays if the file is missing or empty
      clipped_mem[0] = 32'hFFFF_FFFF;
      $readmemh(case_file(name, "clipped"), clipped_mem);
      case_clipped = clipped_mem[0];
      if (case_clipped > 32'h000F_FFFF) begin
        $display("BENCH FAIL case %s has no CLIPPED value in %s", name, case_file(name, "clipped"));
        $finish;
      end
    end
    if (front_frames > 0) begin
      $readmemh(case_file(name, "fpix"), fpix_mem);
      if (!blur_feedback) begin
        $readmemh(case_file(name, "blur"), blur_mem);
      end
      $readmemh(case_file(name, "front"), expected_front);
      $readmemh(case_file(name, "rear"), expected_rear);
    end
    err_expected = 32'h0;
  endtask

  task automatic write_config(input logic [31:0] words [32]);
    ahb_write(ADDR_REAR_SIZE, (words[1] << 16) | words[0]);
    ahb_write(ADDR_PASSES, words[2]);
    ahb_write(ADDR_GAIN, words[3]);
    ahb_write(ADDR_FLOOR, words[4]);
    for (int i = 0; i < 6; i++) begin
      ahb_write(ADDR_KH01 + 12'(4 * i), words[5 + i]);
    end
  endtask

  task automatic reset_counts();
    spix_sent         = 0;
    fpix_sent         = 0;
    blur_sent         = 0;
    rin_sent          = 0;
    tgt_got           = 0;
    rout_got          = 0;
    front_got         = 0;
    rear_got          = 0;
    front_latency_max = 0;
    for (int i = 0; i < ROW_MAX; i++) begin
      rin_row_time[i]  = 0;
      fpix_row_time[i] = 0;
    end
  endtask

  // Sources are offered before the units are started, so that the first
  // beat waits for its ready.
  task automatic start_case(input logic configure, input logic [31:0] keep);
    reset_counts();
    spix_go = stat_frames > 0;
    fpix_go = front_frames > 0;
    blur_go = front_frames > 0;
    rin_go  = engine_on;
    if (configure) begin
      write_config(cfg_mem);
    end
    if (engine_on) begin
      eng_idle = 1'b0;
    end
    ctrl_write(keep | (engine_on ? CTRL_ENG_START : 32'h0) | (stat_frames > 0 ? CTRL_STAT_EN : 32'h0)
               | (front_frames > 0 ? CTRL_FS_EN : 32'h0));
  endtask

  function automatic logic case_outputs_done();
    return tgt_got >= tgt_total && rout_got >= rout_total && front_got >= front_total
           && rear_got >= rear_total && spix_sent >= spix_total && fpix_sent >= fpix_total
           && blur_sent >= blur_total && rin_sent >= rin_total;
  endfunction

  task automatic wait_case(input longint limit);
    longint      start;
    logic [31:0] data;
    start = cycle;
    while (!case_outputs_done() && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!case_outputs_done()) begin
      fail($sformatf("%s stalled: spix %0d/%0d fpix %0d/%0d blur %0d/%0d rin %0d/%0d tgt %0d/%0d rout %0d/%0d front %0d/%0d rear %0d/%0d",
                     case_name, spix_sent, spix_total, fpix_sent, fpix_total, blur_sent, blur_total,
                     rin_sent, rin_total, tgt_got, tgt_total, rout_got, rout_total, front_got, front_total,
                     rear_got, rear_total));
      ahb_read(ADDR_STATUS, data);
      $display("  STATUS %h", data);
      ahb_read(ADDR_ERR, data);
      $display("  ERR %h", data);
      return;
    end

    // engine done shortly after its last record
    if (engine_on) begin
      start = cycle;
      do begin
        ahb_read(ADDR_IRQ_STATUS, data);
      end while (!data[0] && cycle - start < 200);
      if (!data[0]) begin
        fail($sformatf("%s: IRQ_STATUS %h 200 cycles after the last output record", case_name, data));
      end
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1, "engine busy after its blur pass");
      eng_idle = 1'b1;
      clipped_after_run($sformatf("%s CLIPPED after its run", case_name));
    end
  endtask

  task automatic end_case(input logic [31:0] keep);
    repeat (20) @(posedge clk);
    $display("case %s: %0d target, %0d pass, %0d front and %0d rear outputs checked", case_name,
             tgt_got, rout_got, front_got, rear_got);
    stop_streams();
    check_err(err_expected, case_name);
    ctrl_write(keep);
  endtask

  task automatic run_case(input string name, input longint limit);
    load_case(name);
    start_case(1'b1, 32'h0);
    wait_case(limit);
    end_case(32'h0);
  endtask

  // ================================================================
  // Run: workload
  // ================================================================

  // STATUS while the engine runs, busy with a pass count that only rises
  task automatic watch_status();
    logic [31:0] data;
    int          last_pass;
    last_pass = 0;
    while (rout_got < rout_total) begin
      repeat (97) @(posedge clk);
      ahb_read(ADDR_STATUS, data);
      if (rout_got < rout_total && (!data[0] || int'(data[8:4]) < last_pass || int'(data[8:4]) > passes
                                    || int'(data[25:16]) > height + 5)) begin
        fail($sformatf("STATUS %h with %0d of %0d output records", data, rout_got, rout_total));
      end
      last_pass = int'(data[8:4]);
    end
    if (last_pass != passes) begin
      fail($sformatf("STATUS showed pass %0d last, expected the blur pass %0d", last_pass, passes));
    end
  endtask

  function automatic int within_peak(input realtime time_ns);
    return int'(time_ns >= peak_from_ns && time_ns <= peak_to_ns);
  endfunction

  task automatic test_workload();
    longint row_cycles;
    longint front_row_cycles;
    int     first;
    int     last;
    int     engine_rows;
    real    engine_cycles;
    int     spix_within;
    int     fpix_within;
    int     rin_within;
    int     rout_within;

    load_case("workload");
    start_case(1'b1, 32'h0);
    fork
      wait_case(200000);
      watch_status();
    join
    end_case(32'h0);

    // middle rows of every pass
    row_cycles = 0;
    first      = height > 2 ? 1 : 0;
    last       = height > 2 ? height - 2 : 0;
    for (int pass = 0; pass <= passes; pass++) begin
      for (int row = first; row <= last; row++) begin
        row_cycles = later(row_cycles, rin_row_time[pass * height + row + 1] - rin_row_time[pass * height + row]);
      end
    end

    // middle front rows
    front_row_cycles = 0;
    for (int y = 1; y < 4 * height - 2; y++) begin
      front_row_cycles = later(front_row_cycles, fpix_row_time[y + 1] - fpix_row_time[y]);
    end

    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE front_row_cycles %0d", front_row_cycles);
    $display("FIGURE front_latency %0d", front_latency_max);
    if (row_cycles > 485 || row_cycles < width / 2) begin
      fail($sformatf("row_cycles %0d outside %0d to 485", row_cycles, width / 2));
    end
    if (front_row_cycles > 3878 || front_row_cycles < 4 * width) begin
      fail($sformatf("front_row_cycles %0d outside %0d to 3878", front_row_cycles, 4 * width));
    end
    if (front_latency_max != FRONT_LATENCY) begin
      fail($sformatf("front latency %0d with the panels ready", front_latency_max));
    end

    // Peak window, from the last of the engine and the two pixel streams
    // to start until the first of them ends. Power is taken over it.
    peak_from_ns = larger(larger(spix_ns[0], fpix_ns[0]), rin_ns[0]);
    peak_to_ns   = smaller(smaller(spix_ns[spix_total - 1], fpix_ns[fpix_total - 1]), rout_ns[rout_total - 1]);
    spix_within  = 0;
    fpix_within  = 0;
    rin_within   = 0;
    rout_within  = 0;
    for (int i = 0; i < spix_total; i++) begin
      spix_within += within_peak(spix_ns[i]);
    end
    for (int i = 0; i < fpix_total; i++) begin
      fpix_within += within_peak(fpix_ns[i]);
    end
    for (int i = 0; i < rin_total; i++) begin
      rin_within += within_peak(rin_ns[i]);
    end
    for (int i = 0; i < rout_total; i++) begin
      rout_within += within_peak(rout_ns[i]);
    end
    engine_rows   = passes * (height + 4) + height + 5;
    engine_cycles = (rout_ns[rout_total - 1] - rin_ns[0]) / period_ns + 1.0;

    $display("FIGURE peak_from_ns %0.3f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.3f", peak_to_ns);
    $display("workload: peak window %0.3f ns, %0.0f cycles", peak_to_ns - peak_from_ns,
             (peak_to_ns - peak_from_ns) / period_ns + 1.0);
    $display("workload: in the window spix %0d, fpix %0d, rin %0d, rout %0d handshakes", spix_within,
             fpix_within, rin_within, rout_within);
    $display("workload: engine ran %0d passes and the blur pass, %0d rows in %0.0f cycles (%0.1f a row)", passes,
             engine_rows, engine_cycles, engine_cycles / engine_rows);
    if (fpix_within * 10 < pixels_per_frame * 9) begin
      fail($sformatf("peak window holds %0d of the front frame's %0d pixels, under 90%%", fpix_within,
                     pixels_per_frame));
    end
  endtask

  // ================================================================
  // Run: frame
  // ================================================================

  task automatic test_frame();
    run_case("frame", 100000);
  endtask

  // ================================================================
  // Run: converge
  // ================================================================

  task automatic test_converge();
    int          centre;
    int          estimate;
    int          previous;
    logic [79:0] record;

    run_case("converge", 50000);

    // centre point of every correcting pass
    centre   = (height / 2) * (width / 2) + (width / 2) / 2;
    previous = 0;
    for (int pass = 0; pass < passes; pass++) begin
      record   = rout_mem[pass * records_per_pass + centre];
      estimate = int'(record[15:0]);
      $display("converge: pass %0d centre estimate %0d", pass, estimate);
      if (estimate < previous || estimate > 16 * 1600) begin
        fail($sformatf("flat field estimate %0d after pass %0d (previous %0d)", estimate, pass, previous));
      end
      previous = estimate;
    end
    if (16 * 1600 - previous >= 16 * 1600 / 50) begin
      fail($sformatf("flat field estimate %0d has not settled toward %0d", previous, 16 * 1600));
    end
    for (int i = 0; i < passes * records_per_pass; i++) begin
      if (rout_mem[i][15:0] == 16'hFFFF || rout_mem[i][55:40] == 16'hFFFF) begin
        fail($sformatf("flat field estimate at the clamp in record %0d", i));
      end
    end

    // settled by the last pass, so CLIPPED falls from every point to 0
    run_case("flat", 20000);
  endtask

  // ================================================================
  // Run: edges
  // ================================================================

  task automatic test_edges();
    run_case("edge_4x1", 20000);
    run_case("edge_4x11", 40000);
    run_case("edge_40x2", 40000);
    run_case("edge_960x1", 40000);
    run_case("edge_sat", 40000);
    run_case("edge_floor", 20000);

    // PASSES = 0 after a run that clipped, so CLIPPED must fall to 0
    run_case("edge_blur", 20000);
    run_case("edge_black", 20000);

    // the smallest size again, straight after a large one
    run_case("edge_4x1", 20000);

    // random kernels, gains and floors
    run_case("kernel_a", 20000);
    run_case("kernel_b", 20000);
    run_case("kernel_c", 20000);
    run_case("kernel_d", 20000);
    run_case("kernel_e", 20000);
    run_case("kernel_f", 20000);
  endtask

  // ================================================================
  // Run: stalls
  // ================================================================

  task automatic test_stalls();
    source_percent = seed % 2 == 1 ? 25 : 40;
    source_longest = seed % 2 == 1 ? 4 : 30;
    sink_percent   = seed % 2 == 1 ? 25 : 40;
    sink_longest   = seed % 2 == 1 ? 4 : 30;
    panel_percent  = seed % 2 == 1 ? 10 : 30;
    panel_longest  = seed % 2 == 1 ? 3 : 20;
    run_case("stall", 300000);
    run_case("frame", 200000);
    run_case("edge_4x1", 50000);

    // sources stall, panels never do
    panel_percent = 0;
    run_case("stall", 300000);

    // full-rate sources against long output stalls, so that every output
    // queue fills and the input readies must hold it off
    source_percent = 0;
    sink_percent   = 20;
    sink_longest   = seed % 2 == 1 ? 60 : 150;
    panel_percent  = 20;
    panel_longest  = seed % 2 == 1 ? 60 : 150;
    run_case("stall", 600000);

    test_long_blocks();
  endtask

  // Outputs held off for longer than their queues and pipelines can absorb,
  // with every source at full rate. Target records are held from the end
  // of a final pixel row, so that records of that block row are still
  // queued when the next final row starts. Engine outputs are held from
  // the first output record, with most of the pass still to come.
  task automatic test_long_blocks();
    int last;
    int still;
    sink_percent  = 0;
    panel_percent = 0;

    load_case("stall");
    start_case(1'b1, 32'h0);
    while (spix_sent < 4 * width * 4) begin
      @(posedge clk);
    end
    tgt_block = 1'b1;
    last      = spix_sent;
    still     = 0;
    while (still < 200) begin
      @(posedge clk);
      still = spix_sent == last ? still + 1 : 0;
      last  = spix_sent;
    end
    tgt_block = 1'b0;
    wait_case(200000);
    end_case(32'h0);

    // Target records held from the first pixel at one group a row, so
    // that every final pixel row starts with records of the block rows
    // above still queued.
    load_case("edge_4x11");
    tgt_block = 1'b1;
    start_case(1'b1, 32'h0);
    last  = spix_sent;
    still = 0;
    while (still < 200) begin
      @(posedge clk);
      still = spix_sent == last ? still + 1 : 0;
      last  = spix_sent;
    end
    $display("statistics held at %0d pixels with %0d target records held back", spix_sent, tgt_total - tgt_got);
    tgt_block = 1'b0;
    wait_case(50000);
    end_case(32'h0);

    load_case("tall");
    start_case(1'b1, 32'h0);
    while (rout_got < 1) begin
      @(posedge clk);
    end
    rout_block = 1'b1;
    repeat (600) @(posedge clk);
    check_rout_burst();
    wait_case(200000);
    end_case(32'h0);
  endtask

  // After a long output stall the queue and the output register hold one
  // record for each of the 18 credits, and they leave in consecutive cycles.
  task automatic check_rout_burst();
    int first;
    int start;

    first = rout_got;
    rout_block = 1'b0;
    start = cycle;
    while (rout_got == first && cycle - start < 100) begin
      @(posedge clk);
    end
    repeat (OUTPUT_CREDITS - 1) @(posedge clk);
    if (rout_got - first != OUTPUT_CREDITS) begin
      fail($sformatf("%0d output records in the %0d cycles after a long dma_rout stall, expected one a cycle",
                     rout_got - first, OUTPUT_CREDITS));
    end
  endtask

  // ================================================================
  // Run: regs
  // ================================================================

  task automatic check_reset_values(input string what);
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_ERR, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_REAR_SIZE, 32'h021C_03C0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_PASSES, 32'h0000_000C, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_GAIN, 32'h0000_0800, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_FLOOR, 32'h0000_0004, 32'hFFFF_FFFF, what);
    ahb_expect(12'h028, 32'h0380_0460, 32'hFFFF_FFFF, what);
    ahb_expect(12'h02C, 32'h0080_01C0, 32'hFFFF_FFFF, what);
    ahb_expect(12'h030, 32'h0000_0010, 32'hFFFF_FFFF, what);
    ahb_expect(12'h034, 32'h0380_0460, 32'hFFFF_FFFF, what);
    ahb_expect(12'h038, 32'h0080_01C0, 32'hFFFF_FFFF, what);
    ahb_expect(12'h03C, 32'h0000_0010, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_CLIPPED, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    for (int i = 0; i < 10; i++) begin
      ahb_expect(ADDR_BIST_ADDR0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, what);
    end
  endtask

  // Read-write registers with their implemented bits
  logic [11:0] rw_addr [12];
  logic [31:0] rw_mask [12];
  logic [31:0] rw_reset [12];

  task automatic rw_table();
    rw_addr[0]  = ADDR_IRQ_ENABLE; rw_mask[0]  = 32'h0000_0007; rw_reset[0]  = 32'h0000_0000;
    rw_addr[1]  = ADDR_REAR_SIZE;  rw_mask[1]  = 32'h03FF_03FC; rw_reset[1]  = 32'h021C_03C0;
    rw_addr[2]  = ADDR_PASSES;     rw_mask[2]  = 32'h0000_001F; rw_reset[2]  = 32'h0000_000C;
    rw_addr[3]  = ADDR_GAIN;       rw_mask[3]  = 32'h0000_0FFF; rw_reset[3]  = 32'h0000_0800;
    rw_addr[4]  = ADDR_FLOOR;      rw_mask[4]  = 32'h0000_0FFF; rw_reset[4]  = 32'h0000_0004;
    rw_addr[5]  = 12'h028;         rw_mask[5]  = 32'h0FFF_0FFF; rw_reset[5]  = 32'h0380_0460;
    rw_addr[6]  = 12'h02C;         rw_mask[6]  = 32'h0FFF_0FFF; rw_reset[6]  = 32'h0080_01C0;
    rw_addr[7]  = 12'h030;         rw_mask[7]  = 32'h0000_0FFF; rw_reset[7]  = 32'h0000_0010;
    rw_addr[8]  = 12'h034;         rw_mask[8]  = 32'h0FFF_0FFF; rw_reset[8]  = 32'h0380_0460;
    rw_addr[9]  = 12'h038;         rw_mask[9]  = 32'h0FFF_0FFF; rw_reset[9]  = 32'h0080_01C0;
    rw_addr[10] = 12'h03C;         rw_mask[10] = 32'h0000_0FFF; rw_reset[10] = 32'h0000_0010;
    rw_addr[11] = ADDR_CTRL;       rw_mask[11] = 32'h0000_0006; rw_reset[11] = 32'h0000_0000;
  endtask

  task automatic check_rw_values(input logic [31:0] values [12], input string what);
    for (int i = 0; i < 12; i++) begin
      ahb_expect(rw_addr[i], values[i], 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic test_registers_access();
    logic [31:0] values [12];
    logic [31:0] pattern;

    rw_table();
    check_reset_values("reset value");

    // read-write bits, each pattern on every register
    for (int p = 0; p < 3; p++) begin
      pattern = p == 0 ? 32'hFFFF_FFFF : (p == 1 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5);
      for (int i = 0; i < 11; i++) begin
        ahb_write(rw_addr[i], pattern);
        values[i] = pattern & rw_mask[i];
      end
      values[11] = 32'h0;
      check_rw_values(values, $sformatf("pattern %h", pattern));
    end

    // CTRL enables read back, start bits read 0, at a valid size
    ahb_write(ADDR_REAR_SIZE, 32'h021C_03C0);
    ctrl_write(CTRL_STAT_EN | CTRL_FS_EN | 32'hFFFF_FFF0);
    ahb_expect(ADDR_CTRL, CTRL_STAT_EN | CTRL_FS_EN, 32'hFFFF_FFFF, "CTRL enables");
    ahb_expect(ADDR_STATUS, 32'h6, 32'h0000_000F, "STATUS with both units enabled");
    ctrl_write(32'h0);
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL cleared");

    // read-only registers ignore writes
    for (int i = 0; i < 11; i++) begin
      ahb_write(rw_addr[i], rw_reset[i]);
      values[i] = rw_reset[i];
    end
    values[11] = 32'h0;
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_CLIPPED, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 10; i++) begin
      ahb_write(ADDR_BIST_ADDR0 + 12'(4 * i), 32'hFFFF_FFFF);
    end
    check_reset_values("read-only after writes");

    // unmapped words read 0 and take no write, aliases included
    for (int i = 0; i < 12; i++) begin
      logic [11:0] addr;
      case (i)
        0:  addr = 12'h044;
        1:  addr = 12'h07C;
        2:  addr = 12'h0AC;
        3:  addr = 12'h0FC;
        4:  addr = 12'h104;
        5:  addr = 12'h118;
        6:  addr = 12'h220;
        7:  addr = 12'h404;
        8:  addr = 12'h818;
        9:  addr = 12'h880;
        10: addr = 12'hC14;
        default: addr = 12'hFFC;
      endcase
      ahb_write(addr, 32'hFFFF_FFFF);
      ahb_expect(addr, 32'h0, 32'hFFFF_FFFF, "unmapped word");
    end
    check_rw_values(values, "after writes to unmapped words");
    check_reset_values("after writes to unmapped words");

    // narrow and unaligned transfers, ERROR and no effect
    ahb_expect_error(ADDR_GAIN, 1'b1, 3'd0, 32'hFFFF_FFFF, "byte write");
    ahb_expect_error(ADDR_GAIN, 1'b1, 3'd1, 32'hFFFF_FFFF, "halfword write");
    ahb_expect_error(ADDR_GAIN + 12'h1, 1'b1, 3'd2, 32'hFFFF_FFFF, "unaligned write");
    ahb_expect_error(ADDR_GAIN + 12'h2, 1'b1, 3'd2, 32'hFFFF_FFFF, "unaligned write");
    ahb_expect_error(ADDR_GAIN + 12'h3, 1'b1, 3'd0, 32'hFFFF_FFFF, "unaligned byte write");
    ahb_expect_error(ADDR_GAIN, 1'b1, 3'd3, 32'hFFFF_FFFF, "doubleword write");
    ahb_expect_error(ADDR_CTRL, 1'b1, 3'd0, CTRL_BIST_START | CTRL_ENG_START, "byte start");
    ahb_expect_error(ADDR_ID, 1'b0, 3'd0, 32'h0, "byte read");
    ahb_expect_error(ADDR_ID, 1'b0, 3'd1, 32'h0, "halfword read");
    ahb_expect_error(ADDR_ID + 12'h2, 1'b0, 3'd2, 32'h0, "unaligned read");
    ahb_expect_error(12'h040, 1'b1, 3'd0, 32'h0, "byte write to an unmapped word");
    ahb_expect_error(ADDR_ERR, 1'b1, 3'd1, 32'hFFFF_FFFF, "halfword write to ERR");
    check_reset_values("after narrow and unaligned transfers");
  endtask

  // Transfers back to back, with IDLE, BUSY, an ERROR and another slave between them
  task automatic test_back_to_back();
    int          slots [16];
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;

    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h111, 2'b10, 1'b1, 0, slots[0]);
    u_ahb.post(ADDR_GAIN, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[1]);
    u_ahb.post(ADDR_FLOOR, 1'b1, 3'd2, 32'h222, 2'b10, 1'b1, 0, slots[2]);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h333, 2'b11, 1'b1, 0, slots[3]);
    u_ahb.post(ADDR_FLOOR, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[4]);
    u_ahb.post(ADDR_GAIN, 1'b0, 3'd2, 32'h0, 2'b11, 1'b1, 0, slots[5]);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd0, 32'h444, 2'b10, 1'b1, 0, slots[6]);
    u_ahb.post(ADDR_GAIN, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[7]);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h555, 2'b00, 1'b1, 0, slots[8]);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h666, 2'b01, 1'b1, 0, slots[9]);
    u_ahb.post(ADDR_ID, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[10]);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h777, 2'b10, 1'b0, 3, slots[11]);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h888, 2'b10, 1'b1, 0, slots[12]);
    u_ahb.post(ADDR_GAIN, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[13]);
    for (int i = 0; i < 14; i++) begin
      logic [31:0] expected;
      logic        expect_resp;
      int          expect_waits;
      u_ahb.wait_slot(slots[i], rdata, resp, waits, early);
      expected     = 32'h0;
      expect_resp  = 1'b0;
      expect_waits = 0;
      case (i)
        1:  begin expected = 32'h111; expect_waits = 1; end
        4:  begin expected = 32'h222; expect_waits = 1; end
        5:  begin expected = 32'h333; expect_waits = 1; end
        6:  begin expect_resp = 1'b1; expect_waits = 1; end
        7:  begin expected = 32'h333; expect_waits = 1; end
        10: begin expected = ID_VALUE; expect_waits = 1; end
        13: begin expected = 32'h888; expect_waits = 1; end
        default: ;
      endcase
      if (i != 11 && (resp !== expect_resp || waits != expect_waits
                      || (expect_waits == 1 && !expect_resp && rdata !== expected))) begin
        fail($sformatf("back-to-back transfer %0d: data %h response %0d waits %0d, expected %h %0d %0d",
                       i, rdata, resp, waits, expected, expect_resp, expect_waits));
      end
    end
    ahb_write(ADDR_GAIN, 32'h800);
    ahb_write(ADDR_FLOOR, 32'h4);
  endtask

  // ahb_irq follows IRQ_STATUS and IRQ_ENABLE one cycle after either
  task automatic check_irq_step(input int slot, input logic old_level, input logic new_level, input string what);
    longint      edge_done;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    edge_done = u_ahb.slot_end(slot);
    repeat (3) @(posedge clk);
    if (irq_history[(edge_done + 1) % 64] != longint'(old_level) || irq_history[(edge_done + 2) % 64] != longint'(new_level)) begin
      fail($sformatf("%s: ahb_irq %0d, %0d in the two cycles after the write, expected %0d, %0d", what,
                     irq_history[(edge_done + 1) % 64], irq_history[(edge_done + 2) % 64], old_level, new_level));
    end
  endtask

  task automatic test_interrupts();
    int          slot;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;

    // ERR[7] from a refused start sets IRQ_STATUS[2]
    ahb_write(ADDR_REAR_SIZE, 32'h0001_0000);
    ctrl_write(CTRL_ENG_START);
    ahb_expect(ADDR_ERR, 32'h80, 32'hFFFF_FFFF, "engine start with width 0");
    ahb_expect(ADDR_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS with ERR set");
    if (ahb_irq) begin
      fail("ahb_irq high with IRQ_ENABLE clear");
    end
    u_ahb.post(ADDR_IRQ_ENABLE, 1'b1, 3'd2, 32'h4, 2'b10, 1'b1, 0, slot);
    check_irq_step(slot, 1'b0, 1'b1, "IRQ_ENABLE[2] set");

    // IRQ_STATUS[2] follows ERR and ignores its own write
    ahb_write(ADDR_IRQ_STATUS, 32'h4);
    ahb_expect(ADDR_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS[2] written while ERR is set");
    ahb_write(ADDR_ERR, 32'h0);
    ahb_expect(ADDR_ERR, 32'h80, 32'hFFFF_FFFF, "ERR after writing 0");
    u_ahb.post(ADDR_ERR, 1'b1, 3'd2, 32'h80, 2'b10, 1'b1, 0, slot);
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    repeat (4) @(posedge clk);
    ahb_expect(ADDR_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after W1C");
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after ERR cleared");
    if (ahb_irq) begin
      fail("ahb_irq high after ERR cleared");
    end

    // engine done, enable and clear
    ahb_write(ADDR_REAR_SIZE, 32'h0021_03C0);
    load_case("small");
    start_case(1'b1, 32'h0);
    wait_case_outputs(20000);
    repeat (10) @(posedge clk);
    ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after the engine finished");
    clipped_after_run("CLIPPED after the engine finished");
    if (ahb_irq) begin
      fail("ahb_irq high with IRQ_ENABLE[0] clear");
    end
    u_ahb.post(ADDR_IRQ_ENABLE, 1'b1, 3'd2, 32'h1, 2'b10, 1'b1, 0, slot);
    check_irq_step(slot, 1'b0, 1'b1, "IRQ_ENABLE[0] set");
    u_ahb.post(ADDR_IRQ_STATUS, 1'b1, 3'd2, 32'h1, 2'b10, 1'b1, 0, slot);
    check_irq_step(slot, 1'b1, 1'b0, "IRQ_STATUS[0] cleared");
    eng_idle = 1'b1;
    end_case(32'h0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // CLIPPED is read back to back across the end of a run, with two cases
  // that leave different counts taking turns. Each case runs twice with
  // the reads one cycle apart, so that the edge E that sets IRQ_STATUS[0]
  // ends the wait state of one read and the data phase of another. A read
  // whose address phase is taken before E returns the old count.
  task automatic test_clipped_update();
    string       names [2];
    int          slots [3];
    logic [31:0] data [64];
    longint      read_edge [64];
    logic        resp;
    int          waits;
    logic        early;
    int          reads;
    int          after_irq;
    longint      update_edge;
    logic [31:0] held;
    logic [31:0] expected;
    int          met_wait;
    int          met_end;

    names    = '{"edge_4x1", "small"};
    met_wait = 0;
    met_end  = 0;
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int run = 0; run < 4; run++) begin
      load_case(names[run % 2]);
      held = clipped_held;
      start_case(1'b1, 32'h0);
      while (rout_got < rout_total - 4) begin
        @(posedge clk);
      end
      repeat (run / 2) @(posedge clk);

      // Three reads are kept posted, because the next address phase is
      // taken at the edge that ends a read, before its waiter wakes.
      reads     = 0;
      after_irq = 0;
      u_ahb.post(ADDR_CLIPPED, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[0]);
      u_ahb.post(ADDR_CLIPPED, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[1]);
      while (after_irq < 4 && reads < 64) begin
        u_ahb.post(ADDR_CLIPPED, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slots[(reads + 2) % 3]);
        u_ahb.wait_slot(slots[reads % 3], data[reads], resp, waits, early);
        read_edge[reads] = u_ahb.slot_end(slots[reads % 3]);
        if (resp || waits != 1) begin
          fail($sformatf("CLIPPED read %0d: response %0d after %0d wait states", reads, resp, waits));
        end
        if (reads > 0 && read_edge[reads] != read_edge[reads - 1] + 2) begin
          fail($sformatf("CLIPPED reads %0d and %0d not back to back", reads - 1, reads));
        end
        reads = reads + 1;
        if (ahb_irq) begin
          after_irq = after_irq + 1;
        end
      end
      u_ahb.wait_slot(slots[reads % 3], expected, resp, waits, early);
      u_ahb.wait_slot(slots[(reads + 1) % 3], expected, resp, waits, early);

      // ahb_irq rises two edges after the update
      update_edge = -1;
      for (longint e = cycle - 60; e < cycle - 1; e++) begin
        if (irq_history[(e - 1) % 64] == 0 && irq_history[e % 64] != 0) begin
          update_edge = e - 2;
        end
      end
      if (update_edge < 0 || read_edge[0] >= update_edge || read_edge[reads - 1] <= update_edge + 2) begin
        fail($sformatf("%s: CLIPPED reads from edge %0d to %0d miss the update at edge %0d", case_name,
                       read_edge[0], read_edge[reads - 1], update_edge));
      end
      for (int i = 0; i < reads; i++) begin
        expected = read_edge[i] <= update_edge + 1 ? held : case_clipped;
        if (read_edge[i] == update_edge) begin
          met_end = met_end + 1;
        end
        if (read_edge[i] == update_edge + 1) begin
          met_wait = met_wait + 1;
        end
        if (trace_on) begin
          $display("clipped: %s read ending at edge %0d, update at %0d: %h", case_name, read_edge[i],
                   update_edge, data[i]);
        end
        if (data[i] !== expected) begin
          fail($sformatf("%s: CLIPPED read ending %0d edges after the update reads %h, expected %h", case_name,
                         read_edge[i] - update_edge, data[i], expected));
        end
      end
      wait_case(20000);
      end_case(32'h0);
    end
    if (met_wait == 0 || met_end == 0) begin
      fail($sformatf("update met %0d reads in their wait state and %0d at their end, expected both", met_wait,
                     met_end));
    end

    // read-only with a count held
    ahb_write(ADDR_CLIPPED, ~clipped_held);
    check_clipped("CLIPPED after a write");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Waits for every output of the case, leaving IRQ_STATUS alone
  task automatic wait_case_outputs(input longint limit);
    longint start;
    start = cycle;
    while (!case_outputs_done() && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!case_outputs_done()) begin
      fail($sformatf("%s stalled before its last output", case_name));
    end
  endtask

  // Sizes out of range leave the unit idle
  task automatic test_sizes();
    logic [31:0] sizes [8];
    sizes[0] = 32'h0001_0000;
    sizes[1] = 32'h0001_03C4;
    sizes[2] = 32'h0001_03FC;
    sizes[3] = 32'h0000_0004;
    sizes[4] = 32'h021D_0004;
    sizes[5] = 32'h03FF_0004;
    sizes[6] = 32'h021D_03C4;
    sizes[7] = 32'h03FF_03FC;
    for (int i = 0; i < 8; i++) begin
      ahb_write(ADDR_REAR_SIZE, sizes[i]);
      ctrl_write(CTRL_ENG_START);
      repeat (10) @(posedge clk);
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1, $sformatf("engine busy after a start at size %h", sizes[i]));
      check_clipped($sformatf("CLIPPED after a start refused at size %h", sizes[i]));
      check_err(32'h80, $sformatf("engine start at size %h", sizes[i]));
    end

    // statistics unit and front solver refuse at the first beat of a frame
    load_case("small");
    ahb_write(ADDR_REAR_SIZE, 32'h0002_0000);
    reset_counts();
    tgt_total   = 0;
    front_total = 0;
    rear_total  = 0;
    spix_go     = 1'b1;
    fpix_go     = 1'b1;
    blur_go     = 1'b1;
    ctrl_write(CTRL_STAT_EN);
    repeat (40) @(posedge clk);
    check_err(32'h80, "statistics frame at width 0");
    ctrl_write(CTRL_FS_EN);
    repeat (40) @(posedge clk);
    check_err(32'h80, "front frame at width 0");
    ctrl_write(32'h0);
    stop_streams();

    // largest size taken, pass ended by a reset
    ahb_write(ADDR_REAR_SIZE, 32'h021C_03C0);
    eng_idle = 1'b0;
    ctrl_write(CTRL_ENG_START);
    repeat (10) @(posedge clk);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h1, "engine busy at the largest size");
    check_err(32'h0, "engine start at the largest size");
    fabric_reset(4);
    repeat (3) @(posedge clk);
    after_fabric_reset();
    check_reset_values("after a reset in a full-size pass");
  endtask

  // Configuration written while a case runs is used by the next start
  task automatic test_config_timing();
    logic [31:0] words [32];
    logic [31:0] status;
    logic [31:0] enables;

    $readmemh(case_file("cfgb", "cfg"), words);
    load_case("cfga");
    start_case(1'b1, 32'h0);
    enables = CTRL_STAT_EN | CTRL_FS_EN;
    while (rout_got < records_per_pass / 2) begin
      @(posedge clk);
    end
    write_config(words);

    // a second start while the engine runs is refused
    ctrl_write(enables | CTRL_ENG_START);
    ahb_read(ADDR_STATUS, status);
    if (status[3:0] != 4'h7) begin
      fail($sformatf("STATUS %h while all three units run", status));
    end
    err_expected = 32'h10;
    wait_case(100000);
    end_case(enables);

    load_case("cfgb");
    start_case(1'b0, enables);
    wait_case(100000);
    end_case(32'h0);
  endtask

  // Wrong sof bits set ERR and change nothing else
  task automatic test_sof_errors();
    for (int position = 0; position < 2; position++) begin
      load_case("small");
      bad_sof_spix = position;
      bad_sof_fpix = position;
      bad_sof_blur = position;
      bad_sof_rin  = position == 0 ? 0 : records_per_pass + 1;
      start_case(1'b1, 32'h0);
      err_expected = 32'hF;
      wait_case(40000);
      end_case(32'h0);
      bad_sof_spix = -1;
      bad_sof_fpix = -1;
      bad_sof_blur = -1;
      bad_sof_rin  = -1;
    end
  endtask

  // Clearing an enable drops the frame, and the next frame is whole
  task automatic test_unit_stop();
    load_case("small");
    start_case(1'b1, 32'h0);
    while (fpix_sent < pixels_per_frame / 2 || spix_sent < pixels_per_frame / 2) begin
      @(posedge clk);
    end
    drop_ok = 1'b1;
    ctrl_write(32'h0);
    spix_go = 1'b0;
    fpix_go = 1'b0;
    blur_go = 1'b0;
    wait_case_outputs_engine(20000);
    drop_ok = 1'b0;
    check_err(32'h0, "units stopped in mid-frame");
    ahb_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS after the units were stopped");
    run_case("small", 40000);
  endtask

  // Lets the engine finish a case whose other streams were stopped
  task automatic wait_case_outputs_engine(input longint limit);
    longint      start;
    logic [31:0] data;
    start = cycle;
    while (rout_got < rout_total && cycle - start < limit) begin
      @(posedge clk);
    end
    if (rout_got < rout_total) begin
      fail("engine stalled after the other units were stopped");
    end
    repeat (10) @(posedge clk);
    ahb_read(ADDR_IRQ_STATUS, data);
    ahb_write(ADDR_IRQ_STATUS, data);
    eng_idle = 1'b1;
    rin_go   = 1'b0;
    clipped_after_run("CLIPPED after a run with the other units stopped");
  endtask

  // Transfers during reset get ERROR, and the first after it is served
  task automatic test_reset_responses();
    int          slot;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;

    ahb_write(ADDR_GAIN, 32'h123);
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    ahb_expect_error(ADDR_GAIN, 1'b1, 3'd2, 32'h456, "write in reset");
    ahb_expect_error(ADDR_ID, 1'b0, 3'd2, 32'h0, "read in reset");
    ahb_expect_error(ADDR_CTRL, 1'b1, 3'd2, CTRL_ENG_START | CTRL_STAT_EN, "start in reset");
    repeat (2) @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;

    // The block leaves reset by the third edge, and this address phase
    // falls in the cycle after it.
    repeat (2) @(posedge clk);
    #(period_ns * 0.5 * 1ns);
    u_ahb.post(ADDR_ID, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slot);
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    if (resp || waits != 1 || rdata !== ID_VALUE) begin
      fail($sformatf("first read after reset: %h, response %0d, %0d wait states", rdata, resp, waits));
    end
    after_fabric_reset();
    check_reset_values("after a reset with transfers in it");
  endtask

  task automatic test_regs();
    test_registers_access();
    test_back_to_back();
    test_interrupts();
    test_clipped_update();
    test_sizes();
    test_config_timing();
    test_sof_errors();
    test_unit_stop();
    test_reset_responses();
  endtask

  // ================================================================
  // Run: bist
  // ================================================================

  task automatic wait_bist_done(input string what);
    logic [31:0] data;
    longint      start;
    start = cycle;
    do begin
      repeat (8) @(posedge clk);
      ahb_read(ADDR_STATUS, data);
    end while (data[3] && cycle - start < 5000);
    if (data[3]) begin
      fail($sformatf("%s: BIST still busy after 5000 cycles", what));
    end
  endtask

  task automatic check_bist_pass(input string what);
    logic [31:0] data;
    ahb_expect(ADDR_BIST_STATUS, 32'h6, 32'hFFFF_FFFF, what);
    for (int i = 0; i < 10; i++) begin
      ahb_expect(ADDR_BIST_ADDR0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, what);
    end
    ahb_read(ADDR_IRQ_STATUS, data);
    if (!data[1]) begin
      fail($sformatf("%s: IRQ_STATUS %h after BIST", what, data));
    end
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
  endtask

  task automatic check_tap_result(input logic [102:0] result, input logic [2:0] flags, input string what);
    if (result[2:0] !== flags || result[102:3] !== '0) begin
      fail($sformatf("%s: BIST_RESULT %h, expected flags %b and no failure", what, result, flags));
    end
  endtask

  task automatic test_bist();
    int           slot;
    longint       start_edge;
    longint       done_edge;
    logic [31:0]  rdata;
    logic         resp;
    int           waits;
    logic         early;
    logic [3:0]   status;
    logic [102:0] result;

    ahb_write(ADDR_IRQ_ENABLE, 32'h2);

    // AHB start, every stream offered, units enabled during the run
    load_case("small");
    write_config(cfg_mem);
    reset_counts();
    spix_go = 1'b1;
    fpix_go = 1'b1;
    blur_go = 1'b1;
    rin_go  = 1'b1;
    u_ahb.post(ADDR_CTRL, 1'b1, 3'd2, CTRL_BIST_START, 2'b10, 1'b1, 0, slot);
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    start_edge = u_ahb.slot_end(slot);
    repeat (2) @(posedge clk);
    bist_window = 1'b1;
    ahb_expect(ADDR_STATUS, 32'h8, 32'hF, "STATUS during BIST");
    ahb_expect(ADDR_BIST_STATUS, 32'h1, 32'h7, "BIST_STATUS during BIST");
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    check_err(32'h40, "second AHB start during BIST");
    ahb_write(ADDR_CTRL, CTRL_ENG_START);
    check_err(32'h10, "engine start during BIST");
    ctrl_write(CTRL_STAT_EN | CTRL_FS_EN);
    repeat (100) @(posedge clk);
    ahb_expect(ADDR_STATUS, 32'hE, 32'hF, "STATUS with units enabled during BIST");
    while (!ahb_irq && cycle - start_edge < 5000) begin
      @(posedge clk);
    end
    done_edge = cycle;
    if (!ahb_irq) begin
      fail("BIST did not finish within 5000 cycles");
    end

    // ahb_irq follows done by a cycle or two, and the readies may rise
    // as soon as busy falls, so the window closes before the irq edge.
    bist_window = 1'b0;
    $display("FIGURE bist_cycles %0d", done_edge - start_edge);
    if (done_edge - start_edge > 2999) begin
      fail($sformatf("BIST took %0d cycles", done_edge - start_edge));
    end
    check_bist_pass("AHB start");
    ahb_expect(ADDR_STATUS, 32'h6, 32'hF, "STATUS after BIST");

    // the units now take the frames that waited
    rin_go     = 1'b0;
    engine_on  = 1'b0;
    rin_total  = 0;
    rout_total = 0;
    wait_case_outputs(40000);
    end_case(32'h0);

    // TAP start and TAP status while an AHB run goes on
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    bist_window = 1'b1;
    tap_command(4'b0001, status);
    if (!status[3]) begin
      fail($sformatf("TAP start during BIST: BIST_CTRL %b", status));
    end
    check_err(32'h40, "TAP start during BIST");
    tap_result(result);
    check_tap_result(result, 3'b001, "TAP status during an AHB run");
    wait_bist_done("AHB run with TAP starts");
    bist_window = 1'b0;
    tap_result(result);
    check_tap_result(result, 3'b110, "TAP status after an AHB run");
    check_bist_pass("AHB start with a TAP start ignored");

    // refused while a unit is enabled or the engine is busy
    ctrl_write(CTRL_STAT_EN);
    ahb_write(ADDR_CTRL, CTRL_STAT_EN | CTRL_BIST_START);
    repeat (5) @(posedge clk);
    ahb_expect(ADDR_STATUS, 32'h0, 32'h8, "BIST busy after a start refused");
    check_err(32'h20, "BIST start with stat_en set");
    ctrl_write(CTRL_FS_EN);
    tap_command(4'b0001, status);
    if (!status[3]) begin
      fail($sformatf("TAP start with fs_en set: BIST_CTRL %b", status));
    end
    ahb_expect(ADDR_STATUS, 32'h0, 32'h8, "BIST busy after a TAP start refused");
    check_err(32'h20, "TAP BIST start with fs_en set");
    ctrl_write(32'h0);
    load_case("small");
    start_case(1'b1, 32'h0);
    ahb_write(ADDR_CTRL, CTRL_STAT_EN | CTRL_FS_EN | CTRL_BIST_START);
    err_expected = 32'h20;
    wait_case(40000);
    end_case(32'h0);
    ahb_expect(ADDR_BIST_STATUS, 32'h6, 32'hFFFF_FFFF, "BIST_STATUS after starts refused");

    // TAP start and TAP results
    tap_command(4'b0001, status);
    if (status[3]) begin
      fail($sformatf("TAP start refused: BIST_CTRL %b", status));
    end
    bist_window = 1'b1;
    tap_result(result);
    check_tap_result(result, 3'b001, "TAP status during a TAP run");
    wait_bist_done("TAP run");
    bist_window = 1'b0;
    tap_result(result);
    check_tap_result(result, 3'b110, "TAP status after a TAP run");
    check_bist_pass("TAP start");
    check_err(32'h0, "TAP start");

    // TAP status snapshot taken at the request
    test_bist_snapshot();

    // AHB and TAP starts around the same clk cycle
    test_bist_both();
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // The clk side copies the status when it takes a status request. tck
  // stops after each request here, so the TAP side loads the copy only
  // when polling starts, after the BIST status has moved on.
  task automatic test_bist_snapshot();
    logic [3:0]   status;
    logic [102:0] result;

    // request before an AHB start
    tap_send(4'b0010);
    repeat (40) @(posedge clk);
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    bist_window = 1'b1;
    ahb_expect(ADDR_STATUS, 32'h8, 32'h8, "BIST started after a TAP status request");
    tap_complete(4'b0010, status);
    tap_read_result(result);
    check_tap_result(result, 3'b110, "TAP status requested before an AHB start");
    wait_bist_done("AHB run after a TAP status request");
    bist_window = 1'b0;
    check_bist_pass("AHB run after a TAP status request");

    // request during an AHB run
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    bist_window = 1'b1;
    tap_send(4'b0010);
    ahb_expect(ADDR_STATUS, 32'h8, 32'h8, "BIST running after a TAP status request");
    wait_bist_done("AHB run with a TAP status request in it");
    bist_window = 1'b0;
    tap_complete(4'b0010, status);
    tap_read_result(result);
    check_tap_result(result, 3'b001, "TAP status requested during a run that ended before the poll");
    check_bist_pass("AHB run with a TAP status request in it");
    check_err(32'h0, "TAP status requests around AHB runs");
  endtask

  // The AHB start lands k edges after the TAP update, which covers both
  // the falling edge in Update-DR and the rising edge that leaves it. Whichever reaches
  // the controller second is ignored and flagged, and starts in the same
  // cycle give one run with neither flagged.
  task automatic test_bist_both();
    logic [127:0] captured;
    logic [3:0]   status;
    logic [31:0]  err;
    int           unflagged;
    int           order;
    int           slot;

    unflagged = 0;
    order     = 0;
    if (tap_instruction != IR_BIST_CTRL) begin
      tap_ir(IR_BIST_CTRL);
    end
    for (int k = 0; k < 24; k++) begin
      fork
        begin
          u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
          u_jtag.update_dr();
          u_jtag.idle(1);
        end
        begin
          @(u_jtag.update_count);
          repeat (k) @(posedge clk);
          #(period_ns * 0.5 * 1ns);
          u_ahb.post(ADDR_CTRL, 1'b1, 3'd2, CTRL_BIST_START, 2'b10, 1'b1, 0, slot);
        end
      join
      tap_poll(status);
      wait_bist_done($sformatf("AHB start %0d cycles after the TAP update", k));
      ahb_read(ADDR_ERR, err);
      ahb_write(ADDR_ERR, err);
      check_bist_pass($sformatf("AHB start %0d cycles after the TAP update", k));
      ahb_expect(ADDR_STATUS, 32'h0, 32'h8, $sformatf("second run at offset %0d", k));
      if (trace_on) begin
        $display("bist: AHB start %0d cycles after the TAP update: ERR %h, TAP start flagged %0d", k, err, status[3]);
      end
      if (err == 32'h0 && !status[3]) begin
        unflagged = unflagged + 1;
      end else if (err != 32'h40) begin
        fail($sformatf("AHB start %0d cycles after the TAP update: ERR %h", k, err));
      end

      // AHB first means the TAP start was the ignored one, and the order flips once
      if (err == 32'h40 && status[3] && order > 0) begin
        fail($sformatf("TAP start ignored at offset %0d after AHB starts were", k));
      end
      if (err == 32'h40 && !status[3]) begin
        order = 1;
      end
    end
    if (unflagged > 1 || (order > 0 && unflagged != 1)) begin
      fail($sformatf("%0d offsets gave runs with neither start flagged", unflagged));
    end
    $display("bist: %0d of 24 offsets met in the same cycle", unflagged);
  endtask

  // ================================================================
  // Run: bistfault
  // ================================================================

  // The macro models take their stuck cells from +memory_fault, one
  // entry MACRO:WORD:BIT:VALUE for each faulty macro, and a stuck cell
  // at word A is reported at A.
  task automatic test_bist_fault();
    string        macro_name [10];
    string        list;
    string        entry;
    int           start;
    int           macro;
    int           colon;
    logic [9:0]   fail_map;
    logic [8:0]   expected [10];
    logic [102:0] result;

    macro_name = '{"u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_ds0", "u_ds1", "u_ds2", "u_ds3", "u_bs", "u_ss"};
    fail_map   = '0;
    for (int i = 0; i < 10; i++) begin
      expected[i] = '0;
    end

    // expected result from the fault list
    if (!$value$plusargs("memory_fault=%s", list)) begin
      fail("bistfault needs +memory_fault");
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        entry = list.substr(start, i - 1);
        start = i + 1;
        colon = 0;
        while (colon < entry.len() && entry[colon] != ":") begin
          colon = colon + 1;
        end
        macro = -1;
        for (int m = 0; m < 10; m++) begin
          if (entry.substr(0, colon - 1) == macro_name[m]) begin
            macro = m;
          end
        end
        if (macro < 0 || fail_map[macro]) begin
          fail($sformatf("fault entry '%s' names no macro or a second fault in one", entry));
        end else begin
          fail_map[macro] = 1'b1;
          expected[macro] = {1'b1, 8'(entry.substr(colon + 1, entry.len() - 1).atoi())};
        end
      end
    end

    // AHB start and result
    bist_window = 1'b1;
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    wait_bist_done("run with stuck cells");
    bist_window = 1'b0;
    ahb_expect(ADDR_BIST_STATUS, {18'h0, fail_map, 4'h2}, 32'hFFFF_FFFF, "BIST_STATUS with stuck cells");
    for (int i = 0; i < 10; i++) begin
      ahb_expect(ADDR_BIST_ADDR0 + 12'(4 * i), {23'h0, expected[i]}, 32'hFFFF_FFFF,
                 $sformatf("BIST_ADDR%0d with stuck cells", i));
    end

    // TAP result
    tap_result(result);
    if (result[2:0] !== 3'b010 || result[12:3] !== fail_map) begin
      fail($sformatf("BIST_RESULT flags %b and fail map %b, expected 010 and %b", result[2:0], result[12:3], fail_map));
    end
    for (int i = 0; i < 10; i++) begin
      if (result[13 + 9 * i +: 9] !== expected[i]) begin
        fail($sformatf("BIST_RESULT address of macro %0d reads %h, expected %h", i, result[13 + 9 * i +: 9], expected[i]));
      end
    end

    // a fabric reset clears the result
    fabric_reset(4);
    repeat (3) @(posedge clk);
    after_fabric_reset();
    ahb_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
    for (int i = 0; i < 10; i++) begin
      ahb_expect(ADDR_BIST_ADDR0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("BIST_ADDR%0d after reset", i));
    end
    tap_result(result);
    if (result !== '0) begin
      fail($sformatf("BIST_RESULT %h after reset, expected 0", result));
    end
  endtask

  // ================================================================
  // Run: resets
  // ================================================================

  // Starts a case and returns once every stream is in mid-traffic.
  task automatic start_mid_traffic();
    load_case("mid");
    start_case(1'b1, 32'h0);
    while (rout_got < records_per_pass + 3 || front_got < 300 || tgt_got < 3) begin
      @(posedge clk);
    end
  endtask

  // Restarts the sources on beat 0 in the first cycle out of reset and
  // runs the small case from there.
  task automatic run_after_reset(input string what);
    load_case("small");
    reset_counts();
    spix_go = 1'b1;
    fpix_go = 1'b1;
    blur_go = 1'b1;
    rin_go  = 1'b1;
    check_reset_values(what);
    start_case(1'b1, 32'h0);
    wait_case(40000);
    end_case(32'h0);
  endtask

  task automatic test_resets();
    logic [127:0] captured;
    logic [3:0]   status;
    logic [102:0] result;
    int           slot;
    logic [31:0]  rdata;
    logic         resp;
    int           waits;
    logic         early;

    // fabric reset alone in mid-traffic, TAP instruction kept
    tap_ir(IR_BYPASS);
    start_mid_traffic();
    fabric_reset(4);
    first_cycle_access("fabric reset in mid-traffic");
    tap_dr(128'h5, 3, captured);
    if (captured[2:0] !== 3'b010) begin
      fail($sformatf("BYPASS after a fabric reset shifted out %b", captured[2:0]));
    end
    run_after_reset("fabric reset in mid-traffic");

    // a second fabric reset, this time in the blur pass
    load_case("mid");
    start_case(1'b1, 32'h0);
    while (rout_got < passes * records_per_pass + 5) begin
      @(posedge clk);
    end
    fabric_reset(4);
    first_cycle_access("fabric reset in the blur pass");
    run_after_reset("fabric reset in the blur pass");

    // test reset alone in mid-traffic, clk side untouched
    load_case("mid");
    start_case(1'b1, 32'h0);
    while (rout_got < records_per_pass + 3 || front_got < 300) begin
      @(posedge clk);
    end
    test_reset(10.0);
    @(posedge clk);
    #(period_ns * 0.5 * 1ns);
    u_ahb.post(ADDR_ID, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slot);
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    if (resp || waits != 1 || rdata !== ID_VALUE) begin
      fail("AHB read in the first cycle after a test reset");
    end
    tap_release_to_shift_dr("test reset in mid-traffic");
    wait_case(100000);
    end_case(32'h0);

    // both resets together in mid-traffic
    tap_ir(IR_BYPASS);
    start_mid_traffic();
    fork
      fabric_reset(4);
      begin
        #(period_ns * 1.5 * 1ns);
        test_reset(10.0);
      end
    join
    first_cycle_access("both resets");
    tap_release_to_shift_dr("both resets");
    run_after_reset("both resets");

    // a test reset during a TAP-started BIST run leaves the run going
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    tap_command(4'b0001, status);
    bist_window = 1'b1;
    repeat (100) @(posedge clk);
    test_reset(10.0);
    tap_release_to_shift_dr("test reset during BIST");
    ahb_expect(ADDR_STATUS, 32'h8, 32'h8, "BIST after a test reset");
    wait_bist_done("BIST across a test reset");
    bist_window = 1'b0;
    check_bist_pass("BIST across a test reset");
    tap_result(result);
    check_tap_result(result, 3'b110, "TAP result after BIST across a test reset");

    // resets in every cycle of a TAP command, the tck edges at which
    // the TAP side is in reset, and the scan states where tck stops
    test_reset_sweep_fabric(result);
    test_reset_sweep_stopped();
    test_reset_edges_fall();
    test_reset_edges_rise();
    test_reset_edges_stopped();
    test_reset_stop_states();
    test_reset_sweep_test();
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    check_err(32'h0, "reset sweeps");
  endtask

  // An AHB read in the first cycle out of reset, and sources offering
  // beat 0 of a new case in the same cycle
  task automatic first_cycle_access(input string what);
    int          slot;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;
    spix_go = 1'b0;
    fpix_go = 1'b0;
    blur_go = 1'b0;
    rin_go  = 1'b0;
    repeat (2) @(posedge clk);
    #(period_ns * 0.5 * 1ns);
    load_case("small");
    reset_counts();
    spix_go = 1'b1;
    fpix_go = 1'b1;
    blur_go = 1'b1;
    rin_go  = 1'b1;
    u_ahb.post(ADDR_ID, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slot);
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    if (resp || waits != 1 || rdata !== ID_VALUE) begin
      fail($sformatf("%s: first read after reset %h, response %0d, %0d wait states", what, rdata, resp, waits));
    end
    after_fabric_reset();
  endtask

  // TMS high at the first edge after trst_n, then 0, 1, 0, 0 into Shift-DR
  task automatic tap_release_to_shift_dr(input string what);
    logic         unused;
    logic [127:0] captured;
    logic         bit_out;
    u_jtag.clock_bit(1'b1, 1'b0, unused);
    u_jtag.clock_bit(1'b0, 1'b0, unused);
    u_jtag.clock_bit(1'b1, 1'b0, unused);
    u_jtag.clock_bit(1'b0, 1'b0, unused);
    u_jtag.clock_bit(1'b0, 1'b0, unused);
    captured = '0;
    for (int i = 0; i < 32; i++) begin
      u_jtag.clock_bit(i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    u_jtag.update_dr();
    u_jtag.idle(1);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE after the test reset reads %h", what, captured[31:0]));
    end
    tap_instruction = IR_IDCODE;
  endtask

  // A BIST run to its end and a TAP status command, so that BIST_RESULT
  // holds done and pass, which no reset value matches
  task automatic tap_snapshot_passed(output logic [102:0] snapshot);
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    bist_window = 1'b1;
    wait_bist_done("BIST ahead of a reset case");
    bist_window = 1'b0;
    check_bist_pass("BIST ahead of a reset case");
    tap_result(snapshot);
    check_tap_result(snapshot, 3'b110, "TAP status ahead of a reset case");
  endtask

  // After a fabric reset hits a start, no request is left and nothing
  // replays. An aborted command leaves BIST_RESULT as it was, and an
  // acknowledged one shows the run that it started. The closing status
  // command leaves an all-zero snapshot.
  task automatic check_after_command_reset(input string what, input logic must_abort,
                                           input logic [102:0] previous, output logic [3:0] status);
    logic [3:0]   closing;
    logic [31:0]  data;
    logic [102:0] result;
    tap_poll(status);
    if (status[1] == status[2]) begin
      fail($sformatf("%s: BIST_CTRL %b, expected one of acknowledged and aborted", what, status));
    end else if (must_abort && status !== 4'b0100) begin
      fail($sformatf("%s: BIST_CTRL %b, expected aborted", what, status));
    end else if (status !== 4'b0100 && status !== 4'b0010) begin
      fail($sformatf("%s: BIST_CTRL %b, expected 0010 or 0100", what, status));
    end
    tap_read_result(result);
    if (status[1]) begin
      check_tap_result(result, 3'b001, $sformatf("%s: BIST_RESULT of the acknowledged start", what));
    end else if (result !== previous) begin
      fail($sformatf("%s: BIST_RESULT %h after an abort, expected %h", what, result, previous));
    end
    repeat (40) @(posedge clk);
    ahb_read(ADDR_STATUS, data);
    if (data[3]) begin
      fail($sformatf("%s: BIST running after the reset", what));
    end
    ahb_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    tap_command(4'b0010, closing);
  endtask

  // rst_n of the minimum length while tck runs, falling k clk cycles
  // after the seventh edge of the scan of a TAP start. That is two tck
  // cycles ahead of its update, and k runs on to the end of the four-phase
  // handshake. A start taken at the first or second edge after the fall
  // is aborted.
  task automatic test_reset_sweep_fabric(input logic [102:0] first_previous);
    logic [127:0] captured;
    logic         unused;
    logic         pulse_done;
    int           update_rise;
    int           update_edge;
    logic [102:0] previous;
    logic [3:0]   status;
    string        what;
    int           early;
    int           aborted;
    early    = 0;
    aborted  = 0;
    previous = first_previous;
    if (tap_instruction != IR_BIST_CTRL) begin
      tap_ir(IR_BIST_CTRL);
    end
    for (int k = 0; k < 194; k++) begin
      pulse_done = 1'b0;
      fork
        begin
          u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
          u_jtag.update_dr();
          u_jtag.clock_bit(1'b0, 1'b0, unused);
          update_rise = tck_rises;
          while (!pulse_done) begin
            u_jtag.idle(1);
          end
          u_jtag.idle(4);
        end
        begin
          repeat (7) @(posedge tck);
          repeat (k) @(posedge clk);
          fabric_reset(reset_cycles_running());
          repeat (2) @(posedge clk);
          after_fabric_reset();
          pulse_done = 1'b1;
        end
      join
      update_edge = update_rise - rises_at_fall;
      what = $sformatf("rst_n %0d cycles after the seventh edge of a TAP start, start at edge %0d after the fall",
                       k, update_edge);
      check_after_command_reset(what, (update_edge == 1 || update_edge == 2) && !rst_fall_at_edge, previous, status);
      previous = '0;
      early    = early + ((update_edge == 1 || update_edge == 2) ? 1 : 0);
      aborted  = aborted + (status[2] ? 1 : 0);
    end
    $display("resets: rst_n sweep, %0d starts at the first or second edge after the fall, %0d of 194 aborted",
             early, aborted);
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
  endtask

  // rst_n pulses while tck is stopped with a request raised and not yet
  // acknowledged on the TAP side. The TAP side takes the reset at the
  // third edge after the pulse, so a scan that leaves Run-Test/Idle at
  // the first edge captures the request as pending, and one that leaves
  // it at the second captures the abort.
  task automatic test_reset_sweep_stopped();
    logic [127:0] captured;
    logic [3:0]   status;
    logic [3:0]   expected;
    logic [102:0] previous;
    logic [3:0]   outcome;
    int           offsets [6];
    offsets[0] = 0;
    offsets[1] = 1;
    offsets[2] = 2;
    offsets[3] = 3;
    offsets[4] = 8;
    offsets[5] = 40;
    for (int i = 0; i < 6; i++) begin
      for (int capture_edge = 3; capture_edge <= 4; capture_edge++) begin
        tap_snapshot_passed(previous);
        tap_ir(IR_BIST_CTRL);
        u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
        u_jtag.update_dr();
        u_jtag.idle(1);
        repeat (offsets[i]) @(posedge clk);
        fabric_reset(4);
        repeat (20) @(posedge clk);
        after_fabric_reset();

        // capture at the third or fourth edge after the pulse
        if (capture_edge == 4) begin
          u_jtag.idle(1);
        end
        u_jtag.scan_dr(128'h0, 4, captured);
        u_jtag.update_dr();
        u_jtag.idle(1);
        status   = captured[3:0];
        expected = capture_edge == 3 ? 4'b0001 : 4'b0100;
        if (status !== expected) begin
          fail($sformatf("tck stopped, rst_n %0d cycles after the update: capture at edge %0d gave BIST_CTRL %b, expected %b",
                         offsets[i], capture_edge, status, expected));
        end
        check_after_command_reset($sformatf("rst_n with tck stopped, offset %0d, capture at edge %0d", offsets[i], capture_edge),
                                  1'b1, previous, outcome);
      end
    end
  endtask

  // rst_n falls with tck running one or two edges ahead of the update of
  // a start. The request raised at the update survives the second edge
  // and is dropped at the third, so a capture at the third edge shows it
  // pending and one at the fourth shows the abort.
  task automatic test_reset_edges_fall();
    logic [127:0] captured;
    logic [3:0]   expected;
    logic [102:0] previous;
    logic [3:0]   outcome;
    int           update_edge;
    int           capture_edge;
    for (int trial = 0; trial < 3; trial++) begin
      update_edge  = trial < 2 ? 1 : 2;
      capture_edge = trial == 0 ? 3 : 4;
      tap_snapshot_passed(previous);
      tap_ir(IR_BIST_CTRL);
      u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
      if (update_edge == 1) begin
        u_jtag.update_dr();
      end
      fork
        begin
          fabric_reset(reset_cycles_running());
          repeat (2) @(posedge clk);
          after_fabric_reset();
        end
        begin
          @(negedge rst_n);
          if (update_edge == 2) begin
            u_jtag.update_dr();
          end
          if (capture_edge == 4 && update_edge == 1) begin
            u_jtag.idle(1);
          end
          u_jtag.scan_dr(128'h0, 4, captured);
          u_jtag.update_dr();
          while (rst_n !== 1'b1) begin
            u_jtag.idle(1);
          end
          u_jtag.idle(4);
        end
      join
      expected = capture_edge == 3 ? 4'b0001 : 4'b0100;
      if (captured[3:0] !== expected) begin
        fail($sformatf("start at edge %0d after rst_n fell: capture at edge %0d gave BIST_CTRL %b, expected %b",
                       update_edge, capture_edge, captured[3:0], expected));
      end
      check_after_command_reset($sformatf("start at edge %0d after rst_n fell, capture at edge %0d",
                                          update_edge, capture_edge), 1'b1, previous, outcome);
    end
  endtask

  // A start held in Pause-DR is updated at edge n after rst_n rises, with
  // tck running through the pulse. The TAP side is in reset up to the
  // third edge, where the start is aborted and sends no request, and
  // takes it from the fourth.
  task automatic test_reset_edges_rise();
    logic [127:0] captured;
    logic         unused;
    logic [3:0]   status;
    logic [31:0]  data;
    logic [102:0] previous;
    logic [102:0] result;
    int           pause;
    for (int n = 1; n <= 4; n++) begin
      tap_snapshot_passed(previous);
      tap_ir(IR_BIST_CTRL);
      u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
      u_jtag.clock_bit(1'b0, 1'b0, unused);

      // Pause-DR edges, then Exit2-DR, Update-DR and the update edge.
      // rst_n falls ahead of edge 0 and rises ahead of edge 5.
      pause = n + 2;
      for (int i = 0; i < pause + 7; i++) begin
        if (i == 0) begin
          set_rst_n(1'b0);
        end
        if (i == 5) begin
          set_rst_n(1'b1);
        end
        u_jtag.clock_bit(i >= pause && i < pause + 2, 1'b0, unused);
      end
      repeat (2) @(posedge clk);
      after_fabric_reset();

      if (n <= 3) begin
        check_after_command_reset($sformatf("start at edge %0d after rst_n rose", n), 1'b1, previous, status);
      end else begin
        ahb_read(ADDR_STATUS, data);
        if (!data[3]) begin
          fail($sformatf("start at edge %0d after rst_n rose: no BIST run", n));
        end
        bist_window = 1'b1;
        tap_complete(4'b0001, status);
        if (status !== 4'b0010) begin
          fail($sformatf("start at edge %0d after rst_n rose: BIST_CTRL %b", n, status));
        end
        tap_read_result(result);
        check_tap_result(result, 3'b001, $sformatf("start at edge %0d after rst_n rose", n));
        wait_bist_done($sformatf("start at edge %0d after rst_n rose", n));
        bist_window = 1'b0;
        check_bist_pass($sformatf("start at edge %0d after rst_n rose", n));
      end
    end
  endtask

  // A start updated at edge n after an rst_n pulse while tck is stopped.
  // The TAP side is in reset at the third edge alone. A start updated at
  // the first, second or third edge is aborted and starts no BIST run,
  // although the clk side has left reset before the first edge. One
  // updated at the fourth edge is acknowledged and runs.
  task automatic test_reset_edges_stopped();
    logic [127:0] captured;
    logic         unused;
    logic [3:0]   status;
    logic [31:0]  data;
    logic [102:0] previous;
    logic [102:0] result;
    logic         running;
    for (int n = 1; n <= 4; n++) begin
      tap_snapshot_passed(previous);
      tap_ir(IR_BIST_CTRL);
      u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
      u_jtag.clock_bit(1'b0, 1'b0, unused);

      // one Pause-DR edge, Exit2-DR, Update-DR and the update edge, with
      // the pulse ahead of edge 4 - n
      for (int i = 0; i < 8; i++) begin
        if (i == 4 - n) begin
          fabric_reset(4);
          repeat (20) @(posedge clk);
          after_fabric_reset();
        end
        u_jtag.clock_bit(i >= 1 && i < 3, 1'b0, unused);
      end
      repeat (40) @(posedge clk);
      ahb_read(ADDR_STATUS, data);
      running = data[3];
      bist_window = running;
      if (n == 4) begin
        tap_complete(4'b0001, status);
        if (status !== 4'b0010) begin
          fail($sformatf("start at edge 4 after a stopped-tck pulse: BIST_CTRL %b", status));
        end
        tap_read_result(result);
        check_tap_result(result, 3'b001, "start at edge 4 after a stopped-tck pulse");
        if (!running) begin
          fail("start at edge 4 after a stopped-tck pulse: no BIST run");
        end
      end else begin
        tap_poll(status);
        if (status !== 4'b0100) begin
          fail($sformatf("start at edge %0d after a stopped-tck pulse: BIST_CTRL %b, expected aborted", n, status));
        end
        tap_read_result(result);
        if (result !== previous) begin
          fail($sformatf("start at edge %0d after a stopped-tck pulse: BIST_RESULT %h, expected %h", n, result, previous));
        end
        if (running) begin
          fail($sformatf("start at edge %0d after a stopped-tck pulse: aborted, but BIST running", n));
        end else begin
          $display("resets: start at edge %0d after a stopped-tck pulse aborted, no BIST run", n);
        end
      end
      if (running) begin
        wait_bist_done($sformatf("start at edge %0d after a stopped-tck pulse", n));
        bist_window = 1'b0;
        check_bist_pass($sformatf("start at edge %0d after a stopped-tck pulse", n));
      end else begin
        ahb_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("start at edge %0d after a stopped-tck pulse", n));
      end
    end
  endtask

  // A start is scanned into BIST_CTRL and tck stops low in Exit1-DR,
  // Exit2-DR or Update-DR while rst_n pulses. tck restarts 50 to 500
  // cycles later, so the update falls at the first or second edge after
  // the pulse and the TAP side aborts the command at the third.
  // BIST_STATUS is read 20 cycles after the update edge and again once
  // the poll shows no request, so a run started by the aborted command
  // reads busy or done. The start sent again must be acknowledged, run
  // and pass.
  task automatic test_reset_stop_states();
    logic [127:0] captured;
    logic         unused;
    logic [3:0]   status;
    logic [31:0]  early_status;
    logic [31:0]  late_status;
    logic [31:0]  data;
    logic         ran;
    string        stop_names [3];
    int           gaps [3];
    string        what;
    stop_names[0] = "Exit1-DR";
    stop_names[1] = "Exit2-DR";
    stop_names[2] = "Update-DR";
    gaps[0]       = 50;
    gaps[1]       = 275;
    gaps[2]       = 500;
    for (int stop = 0; stop < 3; stop++) begin
      what = $sformatf("start with tck stopped in %s", stop_names[stop]);
      if (tap_instruction != IR_BIST_CTRL) begin
        tap_ir(IR_BIST_CTRL);
      end

      // start scanned, tck stopped low with TMS set for the next edge
      u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
      if (stop == 1) begin
        u_jtag.clock_bit(1'b0, 1'b0, unused);
        u_jtag.clock_bit(1'b1, 1'b0, unused);
      end
      if (stop == 2) begin
        u_jtag.update_dr();
      end
      u_jtag.tms = stop != 2;

      // pulse while tck is stopped
      fabric_reset(4);
      repeat (gaps[stop]) @(posedge clk);
      after_fabric_reset();

      // update edge and Run-Test/Idle
      if (stop != 2) begin
        u_jtag.clock_bit(1'b1, 1'b0, unused);
      end
      fork
        u_jtag.clock_bit(1'b0, 1'b0, unused);
        begin
          @(posedge tck);
          repeat (20) @(posedge clk);
          ahb_read(ADDR_BIST_STATUS, early_status);
        end
      join

      // poll, then no run for an aborted command
      tap_poll(status);
      repeat (40) @(posedge clk);
      ahb_read(ADDR_BIST_STATUS, late_status);
      ran = early_status != 32'h0 || late_status != 32'h0;
      if (status !== 4'b0100) begin
        fail($sformatf("%s: BIST_CTRL %b, expected aborted", what, status));
      end
      if (status[2] && ran) begin
        fail($sformatf("%s: aborted, but BIST ran (BIST_STATUS %h, then %h)", what, early_status, late_status));
      end
      if (status === 4'b0100 && !ran) begin
        $display("resets: %s aborted, no BIST run", what);
      end
      if (late_status[0]) begin
        wait_bist_done(what);
      end

      // start sent again
      tap_command(4'b0001, status);
      ahb_read(ADDR_BIST_STATUS, data);
      if (status !== 4'b0010 || !data[0]) begin
        fail($sformatf("%s: start sent again gave BIST_CTRL %b, BIST_STATUS %h", what, status, data));
      end
      bist_window = 1'b1;
      wait_bist_done($sformatf("%s, sent again", what));
      bist_window = 1'b0;
      check_bist_pass($sformatf("%s, sent again", what));
    end
  endtask

  // trst_n pulses at steps of 5 ns after the update of a TAP start, with
  // tck running. TMS is raised as trst_n falls, so that the first edge
  // after the release sees it high.
  task automatic test_reset_sweep_test();
    logic [127:0] captured;
    logic [31:0]  data;
    logic [3:0]   status;
    logic         unused;
    logic         trst_hit;
    for (int k = 0; k < 20; k++) begin
      if (tap_instruction != IR_BIST_CTRL) begin
        tap_ir(IR_BIST_CTRL);
      end
      trst_hit = 1'b0;
      fork
        begin
          u_jtag.scan_dr({124'h0, 4'b0001}, 4, captured);
          u_jtag.update_dr();
          for (int i = 0; i < 6; i++) begin
            u_jtag.clock_bit(trst_hit, 1'b0, unused);
          end
        end
        begin
          @(u_jtag.update_count);
          #(5.0 * k * 1ns);
          trst_hit   = 1'b1;
          u_jtag.tms = 1'b1;
          test_reset(10.0);
        end
      join
      tap_release_to_shift_dr($sformatf("trst_n %0d ns after a TAP start", 5 * k));

      // the run either never started or completes normally
      repeat (10) @(posedge clk);
      ahb_read(ADDR_STATUS, data);
      if (data[3]) begin
        wait_bist_done($sformatf("BIST started before trst_n at %0d ns", 5 * k));
        check_bist_pass($sformatf("BIST started before trst_n at %0d ns", 5 * k));
      end else begin
        ahb_read(ADDR_BIST_STATUS, data);
        if (data != 32'h0 && data != 32'h6) begin
          fail($sformatf("trst_n at %0d ns: BIST_STATUS %h", 5 * k, data));
        end
      end
      tap_command(4'b0010, status);
      ahb_expect(ADDR_STATUS, 32'h0, 32'h8, $sformatf("BIST started late after trst_n at %0d ns", 5 * k));
    end
  endtask

  // ================================================================
  // Run: scanreset
  // ================================================================

  // Every handshake output, AHB read data and the interrupt are low a
  // quarter period after rst_n falls, before the next edge.
  task automatic check_outputs_cleared(input string what);
    if (any_input_ready || any_output_valid || ahb_irq || ahb_hrdata != 32'h0) begin
      fail($sformatf("%s: readies %b, valids %b, irq %0d, hrdata %h before the first reset edge", what,
                     {dma_spix_ready, dma_fpix_ready, dma_blur_ready, dma_rin_ready},
                     {dma_rout_valid, dma_tgt_valid, panel_front_valid, panel_rear_valid}, ahb_irq, ahb_hrdata));
    end
  endtask

  task automatic bist_run(input string what);
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    ahb_write(ADDR_CTRL, CTRL_BIST_START);
    bist_window = 1'b1;
    wait_bist_done(what);
    bist_window = 1'b0;
    ahb_expect(ADDR_BIST_STATUS, 32'h6, 32'hFFFF_FFFF, what);
  endtask

  // In scan mode rst_n replaces the synchronizer outputs, so the block is
  // in reset in exactly the cycles whose edge samples it low, and one such
  // edge clears every unit, the idle ones behind closed clock gates too.
  task automatic test_scan_reset();
    int          slot;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        early;
    logic [7:0]  moving;

    bist_run("BIST before scan mode");

    // capture mode with scan_en low
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    scan_mode = 1'b1;

    // two-cycle pulse in mid-traffic
    start_mid_traffic();
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    u_ahb.post(ADDR_GAIN, 1'b1, 3'd2, 32'h456, 2'b10, 1'b1, 0, slot);
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    moving  = {dma_spix_ready, dma_fpix_ready, dma_blur_ready, dma_rin_ready,
               dma_rout_valid, dma_tgt_valid, panel_front_valid, panel_rear_valid};
    drop_ok = 1'b1;
    rst_n   = 1'b0;
    #(period_ns * 0.25 * 1ns);
    check_outputs_cleared("scan-mode reset in mid-traffic");
    if (moving == 8'h0) begin
      fail("no ready or valid was high when rst_n fell in mid-traffic");
    end
    $display("scanreset: readies and valids %b when rst_n fell", moving);
    repeat (2) @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    if (!resp || !early || waits != 1) begin
      fail($sformatf("write at the first scan-mode reset edge: response %0d, first cycle %0d, %0d wait states",
                     resp, early, waits));
    end
    stop_streams();
    after_fabric_reset();
    check_reset_values("two-cycle reset in scan mode");

    // one-cycle pulse with BIST results held
    bist_run("BIST in scan mode");
    if (!ahb_irq) begin
      fail("ahb_irq low after BIST in scan mode");
    end
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    u_ahb.post(ADDR_ID, 1'b0, 3'd2, 32'h0, 2'b10, 1'b1, 0, slot);
    #(period_ns * 0.25 * 1ns);
    check_outputs_cleared("one-cycle scan-mode reset");
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    u_ahb.wait_slot(slot, rdata, resp, waits, early);
    if (resp || waits != 1 || rdata !== ID_VALUE) begin
      fail($sformatf("read in the first cycle after a scan-mode reset: %h, response %0d, %0d wait states",
                     rdata, resp, waits));
    end
    after_fabric_reset();
    check_reset_values("one-cycle reset in scan mode");

    // scan_mode falls only once rst_n has been high for three edges, when
    // the synchronizer agrees with the port, or the block would reset again.
    repeat (3) @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    scan_mode = 1'b0;

    // functional reset and case
    start_mid_traffic();
    fabric_reset(4);
    first_cycle_access("functional reset after scan mode");
    run_after_reset("functional reset after scan mode");
  endtask

  // ================================================================
  // Start-up and verdict
  // ================================================================

  // trst_n starts high and falls at 1 ns. From a random start state a
  // level held low since time 0 gives the TAP's asynchronous-reset flops
  // no edge, and they would keep their start values.
  task automatic init_bench();
    rst_n             = 1'b0;
    trst_n            = 1'b1;
    scan_mode         = 1'b0;
    cycle             = 0;
    errors            = 0;
    checks_on         = 1'b0;
    reset_history     = 4'b0000;
    last_clk_rise     = 0.0;
    last_tck_fall     = 0.0;
    last_tck_rise     = -1.0;
    last_trst_change  = 0.0;
    tck_rises         = 0;
    rises_at_fall     = 0;
    rst_fall_time     = -1.0;
    rst_fall_at_edge  = 1'b0;
    case_name         = "none";
    case_clipped      = 32'h0;
    clipped_held      = 32'h0;
    width             = 4;
    height            = 1;
    passes            = 1;
    stat_frames       = 0;
    front_frames      = 0;
    engine_on         = 1'b0;
    rin_feedback      = 1'b0;
    blur_feedback     = 1'b0;
    records_per_pass  = 2;
    pixels_per_frame  = 64;
    beats_per_frame   = 8;
    cells_per_frame   = 4;
    err_expected      = 32'h0;
    spix_total        = 0;
    fpix_total        = 0;
    blur_total        = 0;
    rin_total         = 0;
    tgt_total         = 0;
    rout_total        = 0;
    front_total       = 0;
    rear_total        = 0;
    spix_go           = 1'b0;
    fpix_go           = 1'b0;
    blur_go           = 1'b0;
    rin_go            = 1'b0;
    source_percent    = 0;
    source_longest    = 1;
    sink_percent      = 0;
    sink_longest      = 1;
    panel_percent     = 0;
    panel_longest     = 1;
    bad_sof_spix      = -1;
    bad_sof_fpix      = -1;
    bad_sof_blur      = -1;
    bad_sof_rin       = -1;
    tgt_block         = 1'b0;
    rout_block        = 1'b0;
    bist_window       = 1'b0;
    eng_idle          = 1'b1;
    stat_off          = 1'b1;
    fs_off            = 1'b1;
    drop_ok           = 1'b0;
    tap_instruction   = IR_IDCODE;
    front_offered     = 1'b0;
    rear_offered      = 1'b0;
    front_prev_done   = -100;
    rear_prev_done    = -100;
    ahb_error_first   = 1'b0;
    ahb_hsel_data     = 1'b0;
    tgt_last_valid    = 1'b0;
    rout_last_valid   = 1'b0;
    front_last_valid  = 1'b0;
    rear_last_valid   = 1'b0;
    tgt_last_ready    = 1'b1;
    rout_last_ready   = 1'b1;
    front_last_ready  = 1'b1;
    rear_last_ready   = 1'b1;
    dma_spix_valid    = 1'b0;
    dma_spix_sof      = 1'b0;
    dma_spix_data     = '0;
    dma_fpix_valid    = 1'b0;
    dma_fpix_sof      = 1'b0;
    dma_fpix_data     = '0;
    dma_blur_valid    = 1'b0;
    dma_blur_sof      = 1'b0;
    dma_blur_data     = '0;
    dma_rin_valid     = 1'b0;
    dma_rin_sof       = 1'b0;
    dma_rin_data      = '0;
    dma_tgt_ready     = 1'b1;
    dma_rout_ready    = 1'b1;
    panel_front_ready = 1'b1;
    panel_rear_ready  = 1'b1;
    spix_hold         = 0;
    fpix_hold         = 0;
    blur_hold         = 0;
    rin_hold          = 0;
    tgt_hold          = 0;
    rout_hold         = 0;
    front_hold        = 0;
    rear_hold         = 0;
    for (int i = 0; i < 64; i++) begin
      irq_history[i] = 0;
    end
    reset_counts();
  endtask

  task automatic seed_streams();
    logic [31:0] base;
    base         = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101 + 1);
    spix_random  = next_random(base ^ 32'h1111_0001);
    fpix_random  = next_random(base ^ 32'h2222_0002);
    blur_random  = next_random(base ^ 32'h3333_0003);
    rin_random   = next_random(base ^ 32'h4444_0004);
    tgt_random   = next_random(base ^ 32'h5555_0005);
    rout_random  = next_random(base ^ 32'h6666_0006);
    front_random = next_random(base ^ 32'h7777_0007);
    rear_random  = next_random(base ^ 32'h8888_0008);
  endtask

  initial begin : main
    init_bench();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    trace_on = $test$plusargs("trace");
    seed_streams();
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    clk     = 1'b0;

    case (test_name)
      "workload": watchdog_cycles = 400000;
      "resets":   watchdog_cycles = 2000000;
      "stalls":   watchdog_cycles = 1200000;
      default:    watchdog_cycles = 600000;
    endcase

    fork
      forever begin
        #(low_ns * 1ns);
        clk = 1'b1;
        #(high_ns * 1ns);
        clk = 1'b0;
      end
      begin
        @(posedge clk);
        while (cycle < watchdog_cycles) begin
          @(posedge clk);
        end
        $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, cycle);
        $finish;
      end
    join_none

    // power-on reset of both domains
    #(1.0 * 1ns);
    trst_n = 1'b0;
    repeat (6) @(posedge clk);
    checks_on = 1'b1;
    #(20.0 * 1ns);
    trst_n           = 1'b1;
    last_trst_change = $realtime;
    repeat (2) @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    u_jtag.reset_by_tms();
    tap_check_idcode("after power-on");

    case (test_name)
      "workload":  test_workload();
      "frame":     test_frame();
      "converge":  test_converge();
      "edges":     test_edges();
      "stalls":    test_stalls();
      "regs":      test_regs();
      "bist":      test_bist();
      "bistfault": test_bist_fault();
      "resets":    test_resets();
      "scanreset": test_scan_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(posedge clk);
    $display("bench: %s seed %0d, %0d cycles, %0d errors", test_name, seed, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
