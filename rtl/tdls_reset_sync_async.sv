// ------------------------------------------------------------------
// tdls_reset_sync_async.sv
// Reset synchronizer with asynchronous pulse capture
// ------------------------------------------------------------------

module tdls_reset_sync_async (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic settled_n
);

  logic       stage1;
  logic       resync_n;
  logic [2:0] settle;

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

  // Settled flag
  // Three more stages under the same clear rise one edge after the last
  // edge at which rst_sync_n can still show the reset. Another clock
  // domain reads the flag through its own synchronizer, to learn that
  // this side has taken every earlier reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], stage1};
    end
  end

  assign settled_n = settle[2];

endmodule
