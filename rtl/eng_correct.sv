// ------------------------------------------------------------------
// eng_correct.sv
// Residual and estimate correction for one point
// ------------------------------------------------------------------

module eng_correct (
  input  logic            clk,
  input  logic            blur_pass,
  input  logic [15:0]     blur,
  input  logic [39:0]     point,
  input  logic [1:0][6:0] gain_one,
  input  logic [1:0][6:0] gain_two,
  input  logic [1:0][6:0] gain_negate,
  input  logic [1:0][6:0] floor_one,
  input  logic [1:0][6:0] floor_two,
  input  logic [1:0][6:0] floor_negate,
  output logic [39:0]     result,
  output logic            clipped
);

  // ================================================================
  // Floor product rows and target excess
  // ================================================================

  // bits that enter the tree
  localparam logic [8*28-1:0] FLOOR_LIVE = {
    {11'd683, 6'd0, 11'h555},
    28'h3FFFF << 12, 28'h3FFFF << 10, 28'h3FFFF << 8, 28'h3FFFF << 6,
    28'h3FFFF << 4,  28'h3FFFF << 2,  28'h3FFFF
  };

  logic [15:0]        target_scaled;
  logic [7:0][27:0]   floor_terms;
  logic [1:0][27:0]   floor_pair;
  logic signed [16:0] excess_1;
  logic               above_1;
  logic [11:0]        target_1;
  logic [15:0]        estimate_1;
  logic [11:0]        error_1;
  logic               blur_pass_1;

  assign target_scaled = {point[27:16], 4'd0};

  eng_booth #(
    .XW     (17),
    .WIDTH  (28),
    .COPIES (2)
  ) u_floor_booth (
    .multiplicand ({1'b0, blur}),
    .select_one   (floor_one),
    .select_two   (floor_two),
    .negate       (floor_negate),
    .rows         (floor_terms[6:0])
  );

  // The constant row is the Booth correction of eng_booth, the odd
  // floor bits less 5461 x 2^17, taken modulo 2^28. The negate control
  // of digit i is coefficient bit 2i + 1.
  assign floor_terms[7] = {11'd683, 6'd0, floor_negate[0][5], 1'b0, floor_negate[0][4], 1'b0,
                           floor_negate[0][3], 1'b0, floor_negate[0][2], 1'b0,
                           floor_negate[0][1], 1'b0, floor_negate[0][0]};

  eng_csa #(
    .ROWS  (8),
    .WIDTH (28),
    .SPLIT (2),
    .LIVE  (FLOOR_LIVE)
  ) u_floor_csa (
    .clk    (clk),
    .rows   (floor_terms),
    .result (floor_pair)
  );

  // The blur pass sends the drive in the target field and the blur in
  // the estimate field with a zero error, and forces the residual to
  // zero, so the correction below passes them through unchanged.
  always_ff @(posedge clk) begin
    excess_1    <= signed'({1'b0, target_scaled}) - signed'({1'b0, blur});
    above_1     <= (target_scaled > blur);
    blur_pass_1 <= blur_pass;
    if (blur_pass) begin
      target_1   <= point[11:0];
      estimate_1 <= blur;
      error_1    <= 12'h800;
    end else begin
      target_1   <= point[27:16];
      estimate_1 <= point[15:0];
      error_1    <= point[39:28] ^ 12'h800;
    end
  end

  // ================================================================
  // Floor level and residual
  // ================================================================

  // the low 12 bits only carry into the floor level
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]        floor_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] shortfall;
  logic signed [16:0] residual_2;
  logic [11:0]        target_2;
  logic [15:0]        estimate_2;
  logic [11:0]        error_2;
  logic               clip_2;

  assign floor_product = floor_pair[0] + floor_pair[1];
  assign shortfall     = signed'({1'b0, target_1, 4'd0}) - signed'({1'b0, floor_product[27:12]});

  always_ff @(posedge clk) begin
    if (blur_pass_1) begin
      residual_2 <= 17'sd0;
    end else if (above_1) begin
      residual_2 <= excess_1;
    end else if (shortfall[16]) begin
      residual_2 <= shortfall;
    end else begin
      residual_2 <= 17'sd0;
    end
    target_2   <= target_1;
    estimate_2 <= estimate_1;
    error_2    <= error_1;
    clip_2     <= ~blur_pass_1 & (above_1 | shortfall[16]);
  end

  // ================================================================
  // Gain product rows with the estimate and error
  // ================================================================

  // One row holds 4096 E + error + 2048, so the sum is the total plus
  // the rounding constant plus 4096 E, and its bits [29:12] are the
  // moved estimate. The constant row is the Booth correction modulo
  // 2^30.
  localparam logic [9*30-1:0] GAIN_LIVE = {
    {13'd2731, 6'd0, 11'h555},
    {2'd0, 28'hFFFFFFF},
    30'h3FFFF << 12, 30'h3FFFF << 10, 30'h3FFFF << 8, 30'h3FFFF << 6,
    30'h3FFFF << 4,  30'h3FFFF << 2,  30'h3FFFF
  };

  logic [8:0][29:0]   gain_terms;
  logic [1:0][29:0]   gain_pair;
  logic [11:0]        target_3;
  logic               clip_3;

  eng_booth #(
    .XW     (17),
    .WIDTH  (30),
    .COPIES (2)
  ) u_gain_booth (
    .multiplicand (residual_2),
    .select_one   (gain_one),
    .select_two   (gain_two),
    .negate       (gain_negate),
    .rows         (gain_terms[6:0])
  );

  assign gain_terms[7] = {2'd0, estimate_2, error_2};
  assign gain_terms[8] = {13'd2731, 6'd0, gain_negate[0][5], 1'b0, gain_negate[0][4], 1'b0,
                          gain_negate[0][3], 1'b0, gain_negate[0][2], 1'b0,
                          gain_negate[0][1], 1'b0, gain_negate[0][0]};

  eng_csa #(
    .ROWS  (9),
    .WIDTH (30),
    .SPLIT (2),
    .LIVE  (GAIN_LIVE)
  ) u_gain_csa (
    .clk    (clk),
    .rows   (gain_terms),
    .result (gain_pair)
  );

  always_ff @(posedge clk) begin
    target_3 <= target_2;
    clip_3   <= clip_2;
  end

  // ================================================================
  // Move and clamp
  // ================================================================

  // The low 12 bits of the total, with bit 11 inverted, are the
  // remainder (-2048 .. 2047).
  logic [29:0] total;
  logic [11:0] remainder;

  assign total     = gain_pair[0] + gain_pair[1];
  assign remainder = total[11:0] ^ 12'h800;

  always_ff @(posedge clk) begin
    clipped <= clip_3;
    if (total[29]) begin
      result <= {12'd0, target_3, 16'd0};
    end else if (total[28]) begin
      result <= {12'd0, target_3, 16'hFFFF};
    end else begin
      result <= {remainder, target_3, total[27:12]};
    end
  end

endmodule
