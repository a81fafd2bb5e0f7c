// ------------------------------------------------------------------
// tap_command_clk.sv
// BIST command request and result, clk side
// ------------------------------------------------------------------

module tap_command_clk (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         request,
  input  logic         reset_busy,
  input  logic         command_start,
  output logic         acknowledge,
  output logic [103:0] snapshot,

  output logic         bist_start,
  input  logic         bist_reject,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [9:0]   bist_fail_map,
  input  logic [89:0]  bist_fail_addr
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ISSUE  = 2'd1,
    SAMPLE = 2'd2,
    HOLD   = 2'd3
  } command_state_t;

  command_state_t state_q;
  logic           request_sync;
  logic           reset_busy_sync;
  logic           low_seen_q;
  logic           start_q;
  logic           rejected_q;
  logic           acknowledge_q;
  logic [103:0]   snapshot_q;

  tdls_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  tdls_sync u_reset_busy_sync (
    .clk (clk),
    .d   (reset_busy),
    .q   (reset_busy_sync)
  );

  // ================================================================
  // Handshake
  // ================================================================

  // Only a rising request after a low level seen since reset is taken,
  // so a request left high across a fabric reset is never replayed.
  // The TAP side may also raise a request after rst_n has risen and
  // before it takes the reset itself, when tck stopped during the pulse.
  // It drops that request and reports it aborted, so none is taken while
  // the TAP side's reset busy flag is high. The start bit is stable while
  // the request is high.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q       <= IDLE;
      low_seen_q    <= 1'b0;
      start_q       <= 1'b0;
      rejected_q    <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (!request_sync) begin
            low_seen_q <= 1'b1;
          end
          if (request_sync & low_seen_q & ~reset_busy_sync) begin
            low_seen_q <= 1'b0;
            start_q    <= command_start;
            state_q    <= ISSUE;
          end
        end
        ISSUE: begin
          start_q    <= 1'b0;
          rejected_q <= start_q & bist_reject;
          state_q    <= SAMPLE;
        end
        SAMPLE: begin
          state_q <= HOLD;
        end
        HOLD: begin
          acknowledge_q <= request_sync;
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign bist_start  = start_q;
  assign acknowledge = acknowledge_q;

  // ================================================================
  // Status snapshot
  // ================================================================

  // Loaded one cycle after the start, when busy shows its outcome, and
  // one cycle before the acknowledge rises.
  always_ff @(posedge clk) begin
    if (state_q == SAMPLE) begin
      snapshot_q <= {rejected_q, bist_fail_addr, bist_fail_map, bist_pass, bist_done, bist_busy};
    end
  end

  assign snapshot = snapshot_q;

endmodule
