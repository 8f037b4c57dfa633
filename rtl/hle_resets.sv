// Reset synchronizers of the eclk, lclk and cclk domains.
module hle_resets (
  input  logic eclk,
  input  logic lclk,
  input  logic cclk,
  input  logic erst_n,
  input  logic lrst_n,
  input  logic crst_n,
  input  logic test_mode,
  output logic engine_rst,         // eclk: erst_n
  output logic link_rst,           // eclk: lrst_n
  output logic fifo_rst,           // eclk: erst_n or lrst_n, FIFO read and write ends
  output logic powerup_rst,        // eclk: erst_n and crst_n together
  output logic powerup_async,      // erst_n and crst_n together, not synchronized
  output logic link_fifo_rst,      // lclk: erst_n or lrst_n, released after fifo_rst
  output logic control_rst         // cclk: crst_n
);

  logic control_rst_engine;
  logic fifo_rst_n;
  logic fifo_release;

  // ECLK
  // The eclk resets rise and fall at eclk edges, since logic that a reset does
  // not clear reads it: the link reset stops the engine's takes and commits, the
  // FIFO ends gate their macro enables with theirs, and the engine reset holds
  // the root gates open.
  hle_reset_sync #(.ASYNC_ASSERT(1'b0)) u_engine_sync (
    .clk        (eclk),
    .rst_n      (erst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .rst        (engine_rst)
  );

  hle_reset_sync #(.ASYNC_ASSERT(1'b0)) u_link_sync (
    .clk        (eclk),
    .rst_n      (lrst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .rst        (link_rst)
  );

  hle_reset_sync #(.ASYNC_ASSERT(1'b0)) u_control_engine_sync (
    .clk        (eclk),
    .rst_n      (crst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .rst        (control_rst_engine)
  );

  assign fifo_rst = engine_rst | link_rst;

  assign powerup_rst = engine_rst & control_rst_engine;

  assign powerup_async = !erst_n & !crst_n;

  // LCLK
  // The link end of both FIFOs leaves reset only after the eclk end has left it,
  // so no link port takes a transfer while the far end is still in reset. The
  // release is taken from one flop, since fifo_rst is a gate output. The pins are
  // sampled at lclk edges, as in eclk, because the egress read enable reads the
  // reset.
  always_ff @(posedge eclk) begin
    fifo_release <= !fifo_rst;
  end

  assign fifo_rst_n = erst_n & lrst_n;

  hle_reset_sync #(.ASYNC_ASSERT(1'b0)) u_link_fifo_sync (
    .clk        (lclk),
    .rst_n      (fifo_rst_n),
    .release_in (fifo_release),
    .test_mode  (test_mode),
    .rst        (link_fifo_rst)
  );

  // CCLK
  // Asserted at once: only the control port's registers read it, and it clears
  // each of them.
  hle_reset_sync u_control_sync (
    .clk        (cclk),
    .rst_n      (crst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .rst        (control_rst)
  );

endmodule
