// ------------------------------------------------------------------
// regs_file.sv
// Configuration, status and interrupt registers
// ------------------------------------------------------------------

module regs_file (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        write_enable,
  input  logic [9:0]  word_address,
  // Bits 31:28 and 15:12 hold no register field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_data,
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

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [9:0]  ADDR_ID          = 10'h000;
  localparam logic [9:0]  ADDR_CTRL        = 10'h001;
  localparam logic [9:0]  ADDR_STATUS      = 10'h002;
  localparam logic [9:0]  ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0]  ADDR_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0]  ADDR_ERR         = 10'h005;
  localparam logic [9:0]  ADDR_REAR_SIZE   = 10'h006;
  localparam logic [9:0]  ADDR_PASSES      = 10'h007;
  localparam logic [9:0]  ADDR_GAIN        = 10'h008;
  localparam logic [9:0]  ADDR_FLOOR       = 10'h009;
  localparam logic [9:0]  ADDR_KH01        = 10'h00A;
  localparam logic [9:0]  ADDR_KH23        = 10'h00B;
  localparam logic [9:0]  ADDR_KH4         = 10'h00C;
  localparam logic [9:0]  ADDR_KV01        = 10'h00D;
  localparam logic [9:0]  ADDR_KV23        = 10'h00E;
  localparam logic [9:0]  ADDR_KV4         = 10'h00F;
  localparam logic [9:0]  ADDR_CLIPPED     = 10'h010;
  localparam logic [9:0]  ADDR_BIST_STATUS = 10'h020;
  localparam logic [9:0]  ADDR_BIST_ADDR0  = 10'h021;

  localparam logic [31:0] ID_VALUE         = 32'h7D15_0100;

  // reset values
  localparam logic [7:0]  RESET_WIDTH      = 8'd240;
  localparam logic [9:0]  RESET_HEIGHT     = 10'd540;
  localparam logic [4:0]  RESET_PASSES     = 5'd12;
  localparam logic [11:0] RESET_GAIN       = 12'h800;
  localparam logic [11:0] RESET_FLOOR      = 12'h004;
  localparam logic [11:0] RESET_K0         = 12'd1120;
  localparam logic [11:0] RESET_K1         = 12'd896;
  localparam logic [11:0] RESET_K2         = 12'd448;
  localparam logic [11:0] RESET_K3         = 12'd128;
  localparam logic [11:0] RESET_K4         = 12'd16;

  // ================================================================
  // Write strobes
  // ================================================================

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_err;
  logic write_rear_size;
  logic write_passes;
  logic write_gain;
  logic write_floor;
  logic write_kh01;
  logic write_kh23;
  logic write_kh4;
  logic write_kv01;
  logic write_kv23;
  logic write_kv4;

  assign write_ctrl       = write_enable & (word_address == ADDR_CTRL);
  assign write_irq_status = write_enable & (word_address == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_enable & (word_address == ADDR_IRQ_ENABLE);
  assign write_err        = write_enable & (word_address == ADDR_ERR);
  assign write_rear_size  = write_enable & (word_address == ADDR_REAR_SIZE);
  assign write_passes     = write_enable & (word_address == ADDR_PASSES);
  assign write_gain       = write_enable & (word_address == ADDR_GAIN);
  assign write_floor      = write_enable & (word_address == ADDR_FLOOR);
  assign write_kh01       = write_enable & (word_address == ADDR_KH01);
  assign write_kh23       = write_enable & (word_address == ADDR_KH23);
  assign write_kh4        = write_enable & (word_address == ADDR_KH4);
  assign write_kv01       = write_enable & (word_address == ADDR_KV01);
  assign write_kv23       = write_enable & (word_address == ADDR_KV23);
  assign write_kv4        = write_enable & (word_address == ADDR_KV4);

  // ================================================================
  // Control
  // ================================================================

  logic stat_enable_q;
  logic fs_enable_q;
  logic eng_start_q;
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stat_enable_q <= 1'b0;
      fs_enable_q   <= 1'b0;
      eng_start_q   <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      eng_start_q  <= write_ctrl & write_data[0];
      bist_start_q <= write_ctrl & write_data[3];
      if (write_ctrl) begin
        stat_enable_q <= write_data[1];
        fs_enable_q   <= write_data[2];
      end
    end
  end

  assign cfg_stat_en = stat_enable_q;
  assign cfg_fs_en   = fs_enable_q;
  assign eng_start   = eng_start_q;
  assign bist_start  = bist_start_q;

  // ================================================================
  // Configuration
  // ================================================================

  logic [7:0]       width_q;
  logic [9:0]       height_q;
  logic [4:0]       passes_q;
  logic [11:0]      gain_q;
  logic [11:0]      floor_q;
  logic [4:0][11:0] kh_q;
  logic [4:0][11:0] kv_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      width_q  <= RESET_WIDTH;
      height_q <= RESET_HEIGHT;
      passes_q <= RESET_PASSES;
      gain_q   <= RESET_GAIN;
      floor_q  <= RESET_FLOOR;
      kh_q     <= {RESET_K4, RESET_K3, RESET_K2, RESET_K1, RESET_K0};
      kv_q     <= {RESET_K4, RESET_K3, RESET_K2, RESET_K1, RESET_K0};
    end else begin
      if (write_rear_size) begin
        width_q  <= write_data[9:2];
        height_q <= write_data[25:16];
      end
      if (write_passes) begin
        passes_q <= write_data[4:0];
      end
      if (write_gain) begin
        gain_q <= write_data[11:0];
      end
      if (write_floor) begin
        floor_q <= write_data[11:0];
      end
      if (write_kh01) begin
        kh_q[0] <= write_data[11:0];
        kh_q[1] <= write_data[27:16];
      end
      if (write_kh23) begin
        kh_q[2] <= write_data[11:0];
        kh_q[3] <= write_data[27:16];
      end
      if (write_kh4) begin
        kh_q[4] <= write_data[11:0];
      end
      if (write_kv01) begin
        kv_q[0] <= write_data[11:0];
        kv_q[1] <= write_data[27:16];
      end
      if (write_kv23) begin
        kv_q[2] <= write_data[11:0];
        kv_q[3] <= write_data[27:16];
      end
      if (write_kv4) begin
        kv_q[4] <= write_data[11:0];
      end
    end
  end

  assign cfg_width  = {width_q, 2'b00};
  assign cfg_height = height_q;
  assign cfg_passes = passes_q;
  assign cfg_gain   = gain_q;
  assign cfg_floor  = floor_q;
  assign cfg_kh     = kh_q;
  assign cfg_kv     = kv_q;

  // ================================================================
  // Errors and interrupt
  // ================================================================

  logic [7:0] err_q;
  logic       irq_eng_q;
  logic       irq_bist_q;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_status;
  logic       irq_q;

  // A set pulse in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      err_q        <= '0;
      irq_eng_q    <= 1'b0;
      irq_bist_q   <= 1'b0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      err_q      <= (err_q & ~({8{write_err}} & write_data[7:0])) | err_set;
      irq_eng_q  <= (irq_eng_q & ~(write_irq_status & write_data[0])) | eng_done;
      irq_bist_q <= (irq_bist_q & ~(write_irq_status & write_data[1])) | bist_end;
      if (write_irq_enable) begin
        irq_enable_q <= write_data[2:0];
      end
      irq_q <= |(irq_status & irq_enable_q);
    end
  end

  assign irq_status = {|err_q, irq_bist_q, irq_eng_q};
  assign ahb_irq    = irq_q & rst_sync_n;

  // ================================================================
  // Clipped points
  // ================================================================

  // loaded on the edge that sets the engine done bit
  logic [19:0] clipped_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clipped_q <= 20'd0;
    end else if (eng_done) begin
      clipped_q <= eng_clip_count;
    end
  end

  // ================================================================
  // Start cycle
  // ================================================================

  // The engine and BIST set busy and clear their results one edge after
  // the start cycle, so a read sampled in that cycle shows an accepted
  // CTRL start itself. These copies of the launch conditions of seq_config
  // and bist_ctrl must stay the same as theirs.
  logic size_ok_q;
  logic eng_launch;
  logic bist_launch;

  // The size check is registered to keep it off the read path. It lags
  // REAR_SIZE by one cycle, which no start sees, because a REAR_SIZE
  // write can't complete at the edge that registers a start.
  always_ff @(posedge clk) begin
    size_ok_q <= (width_q != 8'd0)
               & (width_q <= 8'd240)
               & (height_q != 10'd0)
               & (height_q <= 10'd540);
  end

  assign eng_launch  = eng_start_q & ~eng_busy & ~bist_busy & size_ok_q;
  assign bist_launch = bist_start_q & ~bist_busy & ~eng_busy & ~stat_active & ~fs_active;

  // ================================================================
  // Read multiplexer
  // ================================================================

  always_comb begin
    read_data = '0;
    case (word_address)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {29'd0, fs_enable_q, stat_enable_q, 1'b0};
      ADDR_STATUS:      read_data = {6'd0, eng_row, 7'd0, eng_pass, bist_busy | bist_launch, fs_active, stat_active,
                                     eng_busy | eng_launch};
      ADDR_IRQ_STATUS:  read_data = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable_q};
      ADDR_ERR:         read_data = {24'd0, err_q};
      ADDR_REAR_SIZE:   read_data = {6'd0, height_q, 6'd0, width_q, 2'b00};
      ADDR_PASSES:      read_data = {27'd0, passes_q};
      ADDR_GAIN:        read_data = {20'd0, gain_q};
      ADDR_FLOOR:       read_data = {20'd0, floor_q};
      ADDR_KH01:        read_data = {4'd0, kh_q[1], 4'd0, kh_q[0]};
      ADDR_KH23:        read_data = {4'd0, kh_q[3], 4'd0, kh_q[2]};
      ADDR_KH4:         read_data = {20'd0, kh_q[4]};
      ADDR_KV01:        read_data = {4'd0, kv_q[1], 4'd0, kv_q[0]};
      ADDR_KV23:        read_data = {4'd0, kv_q[3], 4'd0, kv_q[2]};
      ADDR_KV4:         read_data = {20'd0, kv_q[4]};
      ADDR_CLIPPED:     read_data = {12'd0, clipped_q};
      ADDR_BIST_STATUS: read_data = {18'd0, bist_fail_map & {10{~bist_launch}}, 1'b0,
                                     bist_pass & ~bist_launch, bist_done & ~bist_launch, bist_busy | bist_launch};
      default:          read_data = '0;
    endcase

    // failing addresses, cleared by a launch
    for (int i = 0; i < 10; i++) begin
      if (word_address == ADDR_BIST_ADDR0 + 10'(i) && !bist_launch) begin
        read_data = {23'd0, bist_fail_addr[9*i +: 9]};
      end
    end
  end

endmodule
