// ------------------------------------------------------------------
// tenaya_dls.sv
// Dual-layer LCD split processor, top level
// ------------------------------------------------------------------

module tenaya_dls #(
  parameter int LANES = 2
) (
  input  logic        clk,
  // rst_n feeds the clk synchronizer as data and clears the tck-side
  // synchronizer asynchronously, both on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        dma_spix_valid,
  output logic        dma_spix_ready,
  input  logic        dma_spix_sof,
  input  logic [47:0] dma_spix_data,

  input  logic        dma_fpix_valid,
  output logic        dma_fpix_ready,
  input  logic        dma_fpix_sof,
  input  logic [47:0] dma_fpix_data,

  input  logic        dma_blur_valid,
  output logic        dma_blur_ready,
  input  logic        dma_blur_sof,
  input  logic [31:0] dma_blur_data,

  input  logic        dma_rin_valid,
  output logic        dma_rin_ready,
  input  logic        dma_rin_sof,
  input  logic [79:0] dma_rin_data,

  output logic        dma_rout_valid,
  input  logic        dma_rout_ready,
  output logic        dma_rout_sof,
  output logic        dma_rout_kind,
  output logic [79:0] dma_rout_data,

  output logic        dma_tgt_valid,
  input  logic        dma_tgt_ready,
  output logic        dma_tgt_sof,
  output logic [79:0] dma_tgt_data,

  output logic        panel_front_valid,
  input  logic        panel_front_ready,
  output logic        panel_front_sof,
  output logic [35:0] panel_front_data,

  output logic        panel_rear_valid,
  input  logic        panel_rear_ready,
  output logic        panel_rear_sof,
  output logic [11:0] panel_rear_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        scan_mode,
  input  logic        scan_en,
  // read only by the chains that scan insertion stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // ================================================================
  // Reset and clock gates
  // ================================================================

  // One reset copy each for the top's gates, the register block, the
  // engine, the statistics unit, the front solver, BIST and the TAP
  logic [6:0] rst_copy_n;
  logic       rst_sync_n;

  tdls_reset_sync #(
    .COPIES (7)
  ) u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_copy_n)
  );

  assign rst_sync_n = rst_copy_n[0];

  logic eng_clk;
  logic stat_clk;
  logic fs_clk;
  logic bist_clk;

  logic eng_start;
  logic eng_busy;
  logic stat_busy;
  logic fs_busy;
  logic bist_busy;
  logic bist_start_ahb;
  logic bist_start_tap;
  logic cfg_stat_en;
  logic cfg_fs_en;

  tdls_clock_gate u_cg_eng (
    .clk     (clk),
    .enable  (eng_busy | eng_start | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (eng_clk)
  );

  tdls_clock_gate u_cg_stat (
    .clk     (clk),
    .enable  (cfg_stat_en | stat_busy | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (stat_clk)
  );

  tdls_clock_gate u_cg_fs (
    .clk     (clk),
    .enable  (cfg_fs_en | fs_busy | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (fs_clk)
  );

  tdls_clock_gate u_cg_bist (
    .clk     (clk),
    .enable  (bist_busy | bist_start_ahb | bist_start_tap | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  // ================================================================
  // Register block
  // ================================================================

  logic [9:0]  cfg_width;
  logic [9:0]  cfg_height;
  logic [4:0]  cfg_passes;
  logic [11:0] cfg_gain;
  logic [11:0] cfg_floor;
  logic [59:0] cfg_kh;
  logic [59:0] cfg_kv;

  logic        eng_done;
  logic [19:0] eng_clip_count;
  logic [4:0]  eng_pass;
  logic [9:0]  eng_row;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_end;
  logic [9:0]  bist_fail_map;
  logic [89:0] bist_fail_addr;
  logic [7:0]  err_set;

  logic        err_rin_sof;
  logic        err_spix_sof;
  logic        err_fpix_sof;
  logic        err_blur_sof;
  logic        err_eng_refused;
  logic        err_bist_refused;
  logic        err_bist_ignored;
  logic        err_eng_size;
  logic        err_stat_size;
  logic        err_fs_size;

  assign err_set = {err_eng_size | err_stat_size | err_fs_size,
                    err_bist_ignored,
                    err_bist_refused,
                    err_eng_refused,
                    err_blur_sof,
                    err_fpix_sof,
                    err_spix_sof,
                    err_rin_sof};

  regs_top u_regs (
    .clk            (clk),
    .rst_sync_n     (rst_copy_n[1]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_passes     (cfg_passes),
    .cfg_gain       (cfg_gain),
    .cfg_floor      (cfg_floor),
    .cfg_kh         (cfg_kh),
    .cfg_kv         (cfg_kv),
    .cfg_stat_en    (cfg_stat_en),
    .cfg_fs_en      (cfg_fs_en),
    .eng_start      (eng_start),
    .bist_start     (bist_start_ahb),
    .eng_busy       (eng_busy),
    .eng_done       (eng_done),
    .eng_clip_count (eng_clip_count),
    .eng_pass       (eng_pass),
    .eng_row        (eng_row),
    .stat_active    (cfg_stat_en | stat_busy),
    .fs_active      (cfg_fs_en | fs_busy),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_end       (bist_end),
    .bist_fail_map  (bist_fail_map),
    .bist_fail_addr (bist_fail_addr),
    .err_set        (err_set)
  );

  // ================================================================
  // Memories
  // ================================================================

  logic [9:0]  bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic [9:0]  bist_cmp;
  logic [9:0]  bist_ebit;
  logic [9:0]  bist_mismatch;

  logic [3:0]         ls_ce;
  logic [3:0]         ls_we;
  logic [3:0][7:0]    ls_addr;
  logic [3:0][127:0]  ls_wdata;
  logic [3:0][127:0]  ls_rdata;
  logic [3:0]         ds_ce;
  logic [3:0]         ds_we;
  logic [3:0][7:0]    ds_addr;
  logic [3:0][127:0]  ds_wdata;
  logic [3:0][127:0]  ds_rdata;
  logic               bs_ce;
  logic               bs_we;
  logic [7:0]         bs_addr;
  logic [127:0]       bs_wdata;
  logic [127:0]       bs_rdata;
  logic               ss_ce;
  logic               ss_we;
  logic [7:0]         ss_addr;
  logic [63:0]        ss_wdata;
  logic [63:0]        ss_rdata;

  tdls_sram_256x128 u_ls0 (
    .clk (clk), .func_ce (ls_ce[0]), .func_we (ls_we[0]), .func_addr (ls_addr[0]),
    .func_wdata (ls_wdata[0]), .rdata (ls_rdata[0]),
    .bist_sel (bist_sel[0]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[0]), .bist_ebit (bist_ebit[0]),
    .bist_mismatch (bist_mismatch[0])
  );

  tdls_sram_256x128 u_ls1 (
    .clk (clk), .func_ce (ls_ce[1]), .func_we (ls_we[1]), .func_addr (ls_addr[1]),
    .func_wdata (ls_wdata[1]), .rdata (ls_rdata[1]),
    .bist_sel (bist_sel[1]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[1]), .bist_ebit (bist_ebit[1]),
    .bist_mismatch (bist_mismatch[1])
  );

  tdls_sram_256x128 u_ls2 (
    .clk (clk), .func_ce (ls_ce[2]), .func_we (ls_we[2]), .func_addr (ls_addr[2]),
    .func_wdata (ls_wdata[2]), .rdata (ls_rdata[2]),
    .bist_sel (bist_sel[2]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[2]), .bist_ebit (bist_ebit[2]),
    .bist_mismatch (bist_mismatch[2])
  );

  tdls_sram_256x128 u_ls3 (
    .clk (clk), .func_ce (ls_ce[3]), .func_we (ls_we[3]), .func_addr (ls_addr[3]),
    .func_wdata (ls_wdata[3]), .rdata (ls_rdata[3]),
    .bist_sel (bist_sel[3]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[3]), .bist_ebit (bist_ebit[3]),
    .bist_mismatch (bist_mismatch[3])
  );

  tdls_sram_256x128 u_ds0 (
    .clk (clk), .func_ce (ds_ce[0]), .func_we (ds_we[0]), .func_addr (ds_addr[0]),
    .func_wdata (ds_wdata[0]), .rdata (ds_rdata[0]),
    .bist_sel (bist_sel[4]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[4]), .bist_ebit (bist_ebit[4]),
    .bist_mismatch (bist_mismatch[4])
  );

  tdls_sram_256x128 u_ds1 (
    .clk (clk), .func_ce (ds_ce[1]), .func_we (ds_we[1]), .func_addr (ds_addr[1]),
    .func_wdata (ds_wdata[1]), .rdata (ds_rdata[1]),
    .bist_sel (bist_sel[5]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[5]), .bist_ebit (bist_ebit[5]),
    .bist_mismatch (bist_mismatch[5])
  );

  tdls_sram_256x128 u_ds2 (
    .clk (clk), .func_ce (ds_ce[2]), .func_we (ds_we[2]), .func_addr (ds_addr[2]),
    .func_wdata (ds_wdata[2]), .rdata (ds_rdata[2]),
    .bist_sel (bist_sel[6]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[6]), .bist_ebit (bist_ebit[6]),
    .bist_mismatch (bist_mismatch[6])
  );

  tdls_sram_256x128 u_ds3 (
    .clk (clk), .func_ce (ds_ce[3]), .func_we (ds_we[3]), .func_addr (ds_addr[3]),
    .func_wdata (ds_wdata[3]), .rdata (ds_rdata[3]),
    .bist_sel (bist_sel[7]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[7]), .bist_ebit (bist_ebit[7]),
    .bist_mismatch (bist_mismatch[7])
  );

  tdls_sram_256x128 u_bs (
    .clk (clk), .func_ce (bs_ce), .func_we (bs_we), .func_addr (bs_addr),
    .func_wdata (bs_wdata), .rdata (bs_rdata),
    .bist_sel (bist_sel[8]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[8]), .bist_ebit (bist_ebit[8]),
    .bist_mismatch (bist_mismatch[8])
  );

  tdls_sram_256x64 u_ss (
    .clk (clk), .func_ce (ss_ce), .func_we (ss_we), .func_addr (ss_addr),
    .func_wdata (ss_wdata), .rdata (ss_rdata),
    .bist_sel (bist_sel[9]), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp[9]), .bist_ebit (bist_ebit[9]),
    .bist_mismatch (bist_mismatch[9])
  );

  // ================================================================
  // Iteration engine and pass sequencer
  // ================================================================

  eng_top #(
    .LANES (LANES)
  ) u_eng (
    .clk              (eng_clk),
    .rst_sync_n       (rst_copy_n[2]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_passes       (cfg_passes),
    .cfg_gain         (cfg_gain),
    .cfg_floor        (cfg_floor),
    .cfg_kh           (cfg_kh),
    .cfg_kv           (cfg_kv),
    .start            (eng_start),
    .bist_busy        (bist_busy),
    .busy             (eng_busy),
    .done             (eng_done),
    .pass_index       (eng_pass),
    .row_index        (eng_row),
    .err_sof          (err_rin_sof),
    .err_refused      (err_eng_refused),
    .err_size         (err_eng_size),
    .clip_count       (eng_clip_count),
    .dma_rin_valid    (dma_rin_valid),
    .dma_rin_ready    (dma_rin_ready),
    .dma_rin_sof      (dma_rin_sof),
    .dma_rin_data     (dma_rin_data),
    .dma_rout_valid   (dma_rout_valid),
    .dma_rout_ready   (dma_rout_ready),
    .dma_rout_sof     (dma_rout_sof),
    .dma_rout_kind    (dma_rout_kind),
    .dma_rout_data    (dma_rout_data),
    .ls_ce            (ls_ce),
    .ls_we            (ls_we),
    .ls_addr          (ls_addr),
    .ls_wdata         (ls_wdata),
    .ls_rdata         (ls_rdata),
    .ds_ce            (ds_ce),
    .ds_we            (ds_we),
    .ds_addr          (ds_addr),
    .ds_wdata         (ds_wdata),
    .ds_rdata         (ds_rdata)
  );

  // ================================================================
  // Statistics unit
  // ================================================================

  stat_top u_stat (
    .clk            (stat_clk),
    .rst_sync_n     (rst_copy_n[3]),
    .enable         (cfg_stat_en & ~bist_busy),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .busy           (stat_busy),
    .err_sof        (err_spix_sof),
    .err_size       (err_stat_size),
    .dma_spix_valid (dma_spix_valid),
    .dma_spix_ready (dma_spix_ready),
    .dma_spix_sof   (dma_spix_sof),
    .dma_spix_data  (dma_spix_data),
    .dma_tgt_valid  (dma_tgt_valid),
    .dma_tgt_ready  (dma_tgt_ready),
    .dma_tgt_sof    (dma_tgt_sof),
    .dma_tgt_data   (dma_tgt_data),
    .ss_ce          (ss_ce),
    .ss_we          (ss_we),
    .ss_addr        (ss_addr),
    .ss_wdata       (ss_wdata),
    .ss_rdata       (ss_rdata)
  );

  // ================================================================
  // Front solver
  // ================================================================

  fs_top u_fs (
    .clk               (fs_clk),
    .rst_sync_n        (rst_copy_n[4]),
    .enable            (cfg_fs_en & ~bist_busy),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .busy              (fs_busy),
    .err_fpix_sof      (err_fpix_sof),
    .err_blur_sof      (err_blur_sof),
    .err_size          (err_fs_size),
    .dma_fpix_valid    (dma_fpix_valid),
    .dma_fpix_ready    (dma_fpix_ready),
    .dma_fpix_sof      (dma_fpix_sof),
    .dma_fpix_data     (dma_fpix_data),
    .dma_blur_valid    (dma_blur_valid),
    .dma_blur_ready    (dma_blur_ready),
    .dma_blur_sof      (dma_blur_sof),
    .dma_blur_data     (dma_blur_data),
    .panel_front_valid (panel_front_valid),
    .panel_front_ready (panel_front_ready),
    .panel_front_sof   (panel_front_sof),
    .panel_front_data  (panel_front_data),
    .panel_rear_valid  (panel_rear_valid),
    .panel_rear_ready  (panel_rear_ready),
    .panel_rear_sof    (panel_rear_sof),
    .panel_rear_data   (panel_rear_data),
    .bs_ce             (bs_ce),
    .bs_we             (bs_we),
    .bs_addr           (bs_addr),
    .bs_wdata          (bs_wdata),
    .bs_rdata          (bs_rdata)
  );

  // ================================================================
  // Memory BIST and TAP
  // ================================================================

  logic bist_reject;

  bist_ctrl u_bist (
    .clk            (bist_clk),
    .rst_sync_n     (rst_copy_n[5]),
    .start_ahb      (bist_start_ahb),
    .start_tap      (bist_start_tap),
    .units_active   (eng_busy | cfg_stat_en | stat_busy | cfg_fs_en | fs_busy),
    .busy           (bist_busy),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail_map       (bist_fail_map),
    .fail_addr      (bist_fail_addr),
    .run_end        (bist_end),
    .err_refused    (err_bist_refused),
    .err_ignored    (err_bist_ignored),
    .reject         (bist_reject),
    .collar_sel     (bist_sel),
    .collar_ce      (bist_ce),
    .collar_we      (bist_we),
    .collar_addr    (bist_addr),
    .collar_wbit    (bist_wbit),
    .collar_cmp     (bist_cmp),
    .collar_ebit    (bist_ebit),
    .collar_mismatch (bist_mismatch)
  );

  tap_top u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .clk            (clk),
    .rst_sync_n     (rst_copy_n[6]),
    .bist_start     (bist_start_tap),
    .bist_reject    (bist_reject),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_map  (bist_fail_map),
    .bist_fail_addr (bist_fail_addr)
  );

  // ================================================================
  // Scan ports
  // ================================================================

  // Chains are stitched after placement; until then the outputs are tied.
  assign scan_out = 16'h0000;

endmodule
