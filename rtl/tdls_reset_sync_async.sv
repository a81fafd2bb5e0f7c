// ------------------------------------------------------------------
// tdls_reset_sync_async.sv
// Reset synchronizer with asynchronous pulse capture
// ------------------------------------------------------------------

module tdls_reset_sync_async (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_busy
);

  logic       stage1;
  logic       resync_n;
  logic [3:0] busy;

  // Capture, so that a pulse is held while clk is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // The capture falls at any point of a clk cycle, so it is synchronized
  // again and nothing else reads it. The output then changes only at clk
  // edges, and every register that reads it takes the reset at one edge.
  tdls_sync u_sync (
    .clk (clk),
    .d   (stage1),
    .q   (resync_n)
  );

  assign rst_sync_n = scan_mode ? rst_n : resync_n;

  // Busy flag
  // A chain of its own, set by rst_n, falls at the fourth edge after
  // rst_n rises, when rst_sync_n reads high again. That is always a later
  // edge than the first at which rst_sync_n reads the reset, so another
  // clock domain can tell from it that this side has taken every earlier
  // reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '1;
    end else begin
      busy <= {busy[2:0], 1'b0};
    end
  end

  assign rst_busy = busy[3];

endmodule
