// ------------------------------------------------------------------
// eng_top.sv
// Iteration engine and pass sequencer
// ------------------------------------------------------------------

module eng_top #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_sync_n,

  input  logic [9:0]        cfg_width,
  input  logic [9:0]        cfg_height,
  input  logic [4:0]        cfg_passes,
  input  logic [11:0]       cfg_gain,
  input  logic [11:0]       cfg_floor,
  input  logic [59:0]       cfg_kh,
  input  logic [59:0]       cfg_kv,

  input  logic              start,
  input  logic              bist_busy,
  output logic              busy,
  output logic              done,
  output logic [4:0]        pass_index,
  output logic [9:0]        row_index,
  output logic              err_sof,
  output logic              err_refused,
  output logic              err_size,
  output logic [19:0]       clip_count,

  input  logic              dma_rin_valid,
  output logic              dma_rin_ready,
  input  logic              dma_rin_sof,
  input  logic [79:0]       dma_rin_data,

  output logic              dma_rout_valid,
  input  logic              dma_rout_ready,
  output logic              dma_rout_sof,
  output logic              dma_rout_kind,
  output logic [79:0]       dma_rout_data,

  output logic [3:0]        ls_ce,
  output logic [3:0]        ls_we,
  output logic [3:0][7:0]   ls_addr,
  output logic [3:0][127:0] ls_wdata,
  input  logic [3:0][127:0] ls_rdata,

  output logic [3:0]        ds_ce,
  output logic [3:0]        ds_we,
  output logic [3:0][7:0]   ds_addr,
  output logic [3:0][127:0] ds_wdata,
  input  logic [3:0][127:0] ds_rdata
);

  localparam int VERTICAL_LATENCY   = 2;
  localparam int HORIZONTAL_LATENCY = 4;
  localparam int CORRECT_LATENCY    = 4;
  localparam int CREDITS            = 18;

  // ================================================================
  // Start and configuration
  // ================================================================

  logic        begin_run;
  logic        finish;
  logic [8:0]  row_records;
  logic [9:0]  height;
  logic [4:0]  passes;
  logic [11:0] gain;
  logic [11:0] black_floor;
  logic [59:0] kh;
  logic [59:0] kv;
  logic [14:0] kh_correction;
  logic [14:0] kv_correction;

  seq_config u_config (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_passes    (cfg_passes),
    .cfg_gain      (cfg_gain),
    .cfg_floor     (cfg_floor),
    .cfg_kh        (cfg_kh),
    .cfg_kv        (cfg_kv),
    .start         (start),
    .bist_busy     (bist_busy),
    .finish        (finish),
    .busy          (busy),
    .done          (done),
    .begin_run     (begin_run),
    .err_refused   (err_refused),
    .err_size      (err_size),
    .row_records   (row_records),
    .height        (height),
    .passes        (passes),
    .gain          (gain),
    .black_floor   (black_floor),
    .kh            (kh),
    .kv            (kv),
    .kh_correction (kh_correction),
    .kv_correction (kv_correction)
  );

  // ================================================================
  // Slot issue
  // ================================================================

  logic       input_pair;
  logic       record_taken;
  logic       slot_valid;
  logic       slot_data;
  logic       slot_input;
  logic       slot_first_row;
  logic       slot_flush;
  logic       slot_first_group;
  logic       slot_out;
  logic       slot_sof;
  logic       slot_blur;
  logic       slot_ls_read;
  logic       slot_ds_read;
  logic [7:0] slot_group;
  logic [1:0] slot_select;

  seq_issue #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_issue (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .begin_run        (begin_run),
    .busy             (busy),
    .row_groups       (row_records[8:1]),
    .height           (height),
    .passes           (passes),
    .input_pair       (input_pair),
    .record_taken     (record_taken),
    .finish           (finish),
    .pass_index       (pass_index),
    .row_index        (row_index),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .slot_input       (slot_input),
    .slot_first_row   (slot_first_row),
    .slot_flush       (slot_flush),
    .slot_first_group (slot_first_group),
    .slot_out         (slot_out),
    .slot_sof         (slot_sof),
    .slot_blur        (slot_blur),
    .slot_ls_read     (slot_ls_read),
    .slot_ds_read     (slot_ds_read),
    .slot_group       (slot_group),
    .slot_select      (slot_select)
  );

  // ================================================================
  // Record input
  // ================================================================

  logic [79:0] head_first;
  logic [79:0] head_second;
  logic        pop_pair;

  assign pop_pair = slot_valid & slot_input;

  seq_input u_input (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .begin_run     (begin_run),
    .busy          (busy),
    .bist_busy     (bist_busy),
    .row_records   (row_records),
    .height        (height),
    .passes        (passes),
    .dma_rin_valid (dma_rin_valid),
    .dma_rin_ready (dma_rin_ready),
    .dma_rin_sof   (dma_rin_sof),
    .dma_rin_data  (dma_rin_data),
    .pop_pair      (pop_pair),
    .input_pair    (input_pair),
    .head_first    (head_first),
    .head_second   (head_second),
    .err_sof       (err_sof)
  );

  // ================================================================
  // Slot stages and beats
  // ================================================================

  logic                    convert_load;
  logic                    convert_blur;
  logic                    window_valid;
  logic                    window_data;
  logic                    window_input;
  logic                    window_first_row;
  logic                    window_flush;
  logic                    window_blur;
  logic [7:0]              window_group;
  logic [1:0]              window_select;
  logic                    beat_valid;
  logic [1:0]              beat_index;
  logic [9*LANES-1:0][1:0] beat_index_copy;
  logic                    beat_first;
  logic                    beat_tail;
  logic                    beat_out;
  logic                    beat_sof;
  logic                    beat_blur;

  seq_beat #(
    .LANES (LANES)
  ) u_beat (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .slot_input       (slot_input),
    .slot_first_row   (slot_first_row),
    .slot_flush       (slot_flush),
    .slot_first_group (slot_first_group),
    .slot_out         (slot_out),
    .slot_sof         (slot_sof),
    .slot_blur        (slot_blur),
    .slot_group       (slot_group),
    .slot_select      (slot_select),
    .convert_load     (convert_load),
    .convert_blur     (convert_blur),
    .window_valid     (window_valid),
    .window_data      (window_data),
    .window_input     (window_input),
    .window_first_row (window_first_row),
    .window_flush     (window_flush),
    .window_blur      (window_blur),
    .window_group     (window_group),
    .window_select    (window_select),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_index_copy  (beat_index_copy),
    .beat_first       (beat_first),
    .beat_tail        (beat_tail),
    .beat_out         (beat_out),
    .beat_sof         (beat_sof),
    .beat_blur        (beat_blur)
  );

  // ================================================================
  // Input points
  // ================================================================

  logic [3:0][15:0] filter_in;
  logic [3:0][23:0] delay_in;

  eng_slot_input u_slot_input (
    .clk          (clk),
    .raw_load     (pop_pair),
    .head_first   (head_first),
    .head_second  (head_second),
    .convert_load (convert_load),
    .convert_blur (convert_blur),
    .filter_in    (filter_in),
    .delay_in     (delay_in)
  );

  // ================================================================
  // Line stores and window
  // ================================================================

  logic [8:0][63:0] window;

  eng_line_store u_line_store (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .read_request  (slot_valid & slot_ls_read),
    .read_group    (slot_group),
    .write_request (window_valid & window_data),
    .write_group   (window_group),
    .first_row     (window_first_row),
    .flush         (window_flush),
    .filter_in     (filter_in),
    .ls_ce         (ls_ce),
    .ls_we         (ls_we),
    .ls_addr       (ls_addr),
    .ls_wdata      (ls_wdata),
    .ls_rdata      (ls_rdata),
    .window        (window)
  );

  // ================================================================
  // Delay stores and centre-row points
  // ================================================================

  logic [LANES-1:0][39:0] beat_points;

  eng_delay_store #(
    .LANES (LANES)
  ) u_delay_store (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .read_request   (slot_valid & slot_ds_read),
    .read_group     (slot_group),
    .read_select    (slot_select),
    .write_request  (window_valid & window_input),
    .write_group    (window_group),
    .write_select   (window_select),
    .delay_in       (delay_in),
    .capture        (window_valid & window_data),
    .advance        (window_valid),
    .capture_blur   (window_blur),
    .capture_select (window_select),
    .centre_row     (ls_rdata[1][127:64]),
    .above_row      (ls_rdata[2][63:0]),
    .ds_ce          (ds_ce),
    .ds_we          (ds_we),
    .ds_addr        (ds_addr),
    .ds_wdata       (ds_wdata),
    .ds_rdata       (ds_rdata),
    .beat_index     (beat_index),
    .beat_points    (beat_points)
  );

  // ================================================================
  // Vertical filter
  // ================================================================

  logic [LANES-1:0][15:0] vertical;
  logic                   vertical_valid;
  logic                   vertical_first;
  logic                   vertical_tail;
  logic                   vertical_out;
  logic                   vertical_sof;
  logic                   vertical_blur;
  logic [1:0]             vertical_index;

  eng_vfilt #(
    .LANES (LANES)
  ) u_vfilt (
    .clk           (clk),
    .window        (window),
    .beat_index    (beat_index_copy),
    .kv            (kv),
    .kv_correction (kv_correction),
    .vertical      (vertical)
  );

  eng_delay_reset #(
    .WIDTH (1),
    .DEPTH (VERTICAL_LATENCY)
  ) u_vertical_valid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (beat_valid),
    .q          (vertical_valid)
  );

  eng_delay #(
    .WIDTH (7),
    .DEPTH (VERTICAL_LATENCY)
  ) u_vertical_flags (
    .clk (clk),
    .d   ({beat_first, beat_tail, beat_out, beat_sof, beat_blur, beat_index}),
    .q   ({vertical_first, vertical_tail, vertical_out, vertical_sof, vertical_blur, vertical_index})
  );

  // ================================================================
  // Horizontal filter
  // ================================================================

  // The window takes one cycle, the filter two and its result
  // register one.
  logic [LANES-1:0][15:0] blur;
  logic                   blur_valid;
  logic                   blur_sof;
  logic                   blur_pass;
  logic [1:0]             blur_index;

  eng_hfilt #(
    .LANES (LANES)
  ) u_hfilt (
    .clk           (clk),
    .step          (vertical_valid),
    .fill          (vertical_first),
    .repeat_last   (vertical_tail),
    .vertical      (vertical),
    .kh            (kh),
    .kh_correction (kh_correction),
    .blur          (blur)
  );

  eng_delay_reset #(
    .WIDTH (1),
    .DEPTH (HORIZONTAL_LATENCY)
  ) u_blur_valid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (vertical_valid & vertical_out),
    .q          (blur_valid)
  );

  eng_delay #(
    .WIDTH (4),
    .DEPTH (HORIZONTAL_LATENCY)
  ) u_blur_flags (
    .clk (clk),
    .d   ({vertical_sof, vertical_blur, vertical_index}),
    .q   ({blur_sof, blur_pass, blur_index})
  );

  // ================================================================
  // Residual and correction
  // ================================================================

  logic [LANES-1:0][39:0] centre_points;
  logic [LANES-1:0][39:0] corrected;
  logic [LANES-1:0]       clipped;

  eng_delay #(
    .WIDTH (40 * LANES),
    .DEPTH (VERTICAL_LATENCY + HORIZONTAL_LATENCY)
  ) u_point_delay (
    .clk (clk),
    .d   (beat_points),
    .q   (centre_points)
  );

  // Booth digit controls of gain and floor, two copies a lane
  logic [2*LANES-1:0][6:0] gain_one;
  logic [2*LANES-1:0][6:0] gain_two;
  logic [2*LANES-1:0][6:0] gain_negate;
  logic [2*LANES-1:0][6:0] floor_one;
  logic [2*LANES-1:0][6:0] floor_two;
  logic [2*LANES-1:0][6:0] floor_negate;

  eng_booth_digits #(
    .COPIES (2 * LANES)
  ) u_gain_digits (
    .clk         (clk),
    .coefficient (gain),
    .select_one  (gain_one),
    .select_two  (gain_two),
    .negate      (gain_negate)
  );

  eng_booth_digits #(
    .COPIES (2 * LANES)
  ) u_floor_digits (
    .clk         (clk),
    .coefficient (black_floor),
    .select_one  (floor_one),
    .select_two  (floor_two),
    .negate      (floor_negate)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane++) begin : g_correct
      eng_correct u_correct (
        .clk          (clk),
        .blur_pass    (blur_pass),
        .blur         (blur[lane]),
        .point        (centre_points[lane]),
        .gain_one     (gain_one[2 * lane +: 2]),
        .gain_two     (gain_two[2 * lane +: 2]),
        .gain_negate  (gain_negate[2 * lane +: 2]),
        .floor_one    (floor_one[2 * lane +: 2]),
        .floor_two    (floor_two[2 * lane +: 2]),
        .floor_negate (floor_negate[2 * lane +: 2]),
        .result       (corrected[lane]),
        .clipped      (clipped[lane])
      );
    end
  endgenerate

  logic       point_valid;
  logic       point_sof;
  logic       point_kind;
  logic [1:0] point_index;

  eng_delay_reset #(
    .WIDTH (1),
    .DEPTH (CORRECT_LATENCY)
  ) u_point_valid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (blur_valid),
    .q          (point_valid)
  );

  eng_delay #(
    .WIDTH (4),
    .DEPTH (CORRECT_LATENCY)
  ) u_point_flags (
    .clk (clk),
    .d   ({blur_sof, blur_pass, blur_index}),
    .q   ({point_sof, point_kind, point_index})
  );

  // ================================================================
  // Clipped points of the last correcting pass
  // ================================================================

  // The count restarts with the first record of every correcting pass
  // and holds through the blur pass, so at done it belongs to the last
  // correcting pass. begin_run clears it for a run with no such pass.
  logic [2:0] point_clips;

  always_comb begin
    point_clips = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      point_clips = point_clips + 3'(clipped[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n | begin_run) begin
      clip_count <= 20'd0;
    end else if (point_valid & ~point_kind) begin
      if (point_sof) begin
        clip_count <= 20'(point_clips);
      end else begin
        clip_count <= clip_count + 20'(point_clips);
      end
    end
  end

  // ================================================================
  // Records out
  // ================================================================

  logic        record_valid;
  logic        record_sof;
  logic        record_kind;
  logic [79:0] record_data;

  eng_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .valid        (point_valid),
    .sof          (point_sof),
    .kind         (point_kind),
    .beat_index   (point_index),
    .points       (corrected),
    .record_valid (record_valid),
    .record_sof   (record_sof),
    .record_kind  (record_kind),
    .record_data  (record_data)
  );

  seq_output #(
    .DEPTH (CREDITS - 1)
  ) u_output (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .record_valid   (record_valid),
    .record_sof     (record_sof),
    .record_kind    (record_kind),
    .record_data    (record_data),
    .record_taken   (record_taken),
    .dma_rout_valid (dma_rout_valid),
    .dma_rout_ready (dma_rout_ready),
    .dma_rout_sof   (dma_rout_sof),
    .dma_rout_kind  (dma_rout_kind),
    .dma_rout_data  (dma_rout_data)
  );

endmodule
