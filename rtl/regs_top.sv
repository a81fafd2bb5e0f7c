// ------------------------------------------------------------------
// regs_top.sv
// AHB-Lite register block
// ------------------------------------------------------------------

module regs_top (
  input  logic        clk,
  input  logic        rst_sync_n,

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

  output logic [9:0]  cfg_width,
  output logic [9:0]  cfg_height,
  output logic [4:0]  cfg_passes,
  output logic [11:0] cfg_gain,
  output logic [11:0] cfg_floor,
  output logic [59:0] cfg_kh,
  output logic [59:0] cfg_kv,
  output logic        cfg_stat_en,
  output logic        cfg_fs_en,
  output logic        eng_start,
  output logic        bist_start,

  input  logic        eng_busy,
  input  logic        eng_done,
  input  logic [19:0] eng_clip_count,
  input  logic [4:0]  eng_pass,
  input  logic [9:0]  eng_row,
  input  logic        stat_active,
  input  logic        fs_active,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_end,
  input  logic [9:0]  bist_fail_map,
  input  logic [89:0] bist_fail_addr,
  input  logic [7:0]  err_set
);

  logic        write_enable;
  logic [9:0]  word_address;
  logic [31:0] read_data;

  // ================================================================
  // Bus slave
  // ================================================================

  regs_ahb u_ahb (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .write_enable  (write_enable),
    .word_address  (word_address),
    .read_data     (read_data)
  );

  // ================================================================
  // Registers
  // ================================================================

  regs_file u_file (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .write_enable   (write_enable),
    .word_address   (word_address),
    .write_data     (ahb_hwdata),
    .read_data      (read_data),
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
    .bist_start     (bist_start),
    .eng_busy       (eng_busy),
    .eng_done       (eng_done),
    .eng_clip_count (eng_clip_count),
    .eng_pass       (eng_pass),
    .eng_row        (eng_row),
    .stat_active    (stat_active),
    .fs_active      (fs_active),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_end       (bist_end),
    .bist_fail_map  (bist_fail_map),
    .bist_fail_addr (bist_fail_addr),
    .err_set        (err_set)
  );

endmodule
