// ------------------------------------------------------------------
// tap_command_tck.sv
// BIST command request and result, tck side
// ------------------------------------------------------------------

module tap_command_tck (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         command_valid,
  input  logic [1:0]   command,
  input  logic         acknowledge,
  input  logic [103:0] snapshot,

  output logic         request,
  output logic         reset_busy,
  output logic         command_start,
  output logic [3:0]   control_status,
  output logic [102:0] result
);

  logic         fabric_ready;
  logic         acknowledge_sync;
  logic         pending;
  logic         command_new;
  logic         request_q;
  logic         start_q;
  logic         acknowledged_q;
  logic         aborted_q;
  logic         rejected_q;
  logic [102:0] result_q;

  // ================================================================
  // Synchronizers
  // ================================================================

  // fabric_ready is data to every register below and must change only at
  // tck edges, so that they all take a fabric reset at the same edge.
  tdls_reset_sync_async u_fabric_reset (
    .clk        (tck),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_ready),
    .rst_busy   (reset_busy)
  );

  tdls_sync u_acknowledge_sync (
    .clk (tck),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ================================================================
  // Request
  // ================================================================

  // A command waits for the acknowledge of the last one to fall, so the
  // clk side always sees a low request between two commands.
  assign pending     = request_q | acknowledge_sync;
  assign command_new = command_valid & (|command) & ~pending;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q      <= 1'b0;
      acknowledged_q <= 1'b0;
      aborted_q      <= 1'b0;
      rejected_q     <= 1'b0;
      result_q       <= '0;
    end else if (!fabric_ready) begin
      // A fabric reset drops the request, even if tck stopped during it.
      if (request_q | command_new) begin
        request_q      <= 1'b0;
        acknowledged_q <= 1'b0;
        aborted_q      <= 1'b1;
      end
    end else if (command_new) begin
      request_q      <= 1'b1;
      acknowledged_q <= 1'b0;
      aborted_q      <= 1'b0;
    end else if (request_q & acknowledge_sync) begin
      request_q      <= 1'b0;
      acknowledged_q <= 1'b1;
      result_q       <= snapshot[102:0];
      if (start_q) begin
        rejected_q <= snapshot[103];
      end
    end
  end

  // The clk side samples the start bit while the request is high. It
  // has no test reset, because a trst_n that fell during that sample
  // would change it unclocked.
  always_ff @(posedge tck) begin
    if (fabric_ready & command_new) begin
      start_q <= command[0];
    end
  end

  assign request        = request_q;
  assign command_start  = start_q;
  assign control_status = {rejected_q, aborted_q, acknowledged_q, pending};
  assign result         = result_q;

endmodule
