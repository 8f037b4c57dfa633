// Glitch-free selector of mclk_hi, mclk_lo and tclk onto eclk.
module hle_clock_select (
  input  logic mclk_hi,
  input  logic mclk_lo,
  input  logic tclk,
  input  logic test_mode,          // static, selects tclk
  input  logic select,             // 1 for mclk_hi, 0 for mclk_lo
  output logic eclk,
  output logic high_on,            // mclk_hi gate enable, in mclk_hi
  output logic low_on              // mclk_lo gate enable, in mclk_lo
);

  logic high_side_clk;
  logic low_side_clk;
  logic select_high;
  logic select_low;
  logic low_on_high;
  logic high_on_low;
  logic high_gate_enable;
  logic low_gate_enable;
  logic high_gated;
  logic low_gated;
  logic test_gated;
  logic merged_n;

  // SIDE TEST MUXES
  hle_clock_mux u_high_side_mux (
    .clk       (mclk_hi),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk_out   (high_side_clk)
  );

  hle_clock_mux u_low_side_mux (
    .clk       (mclk_lo),
    .test_clk  (tclk),
    .test_mode (test_mode),
    .clk_out   (low_side_clk)
  );

  // MCLK_HI HANDSHAKE
  hle_sync u_select_high_sync (
    .clk (high_side_clk),
    .d   (select),
    .q   (select_high)
  );

  hle_sync u_low_on_high_sync (
    .clk (high_side_clk),
    .d   (low_on),
    .q   (low_on_high)
  );

  // The enables have no reset. From any start state the handshake turns off
  // both sources and then turns on the selected one, and a reset here would stop
  // eclk while the eclk domain needs it to leave reset.
  always_ff @(posedge high_side_clk) begin
    high_on <= select_high & !low_on_high & !test_mode;
  end

  // MCLK_LO HANDSHAKE
  hle_sync u_select_low_sync (
    .clk (low_side_clk),
    .d   (select),
    .q   (select_low)
  );

  hle_sync u_high_on_low_sync (
    .clk (low_side_clk),
    .d   (high_on),
    .q   (high_on_low)
  );

  always_ff @(posedge low_side_clk) begin
    low_on <= !select_low & !high_on_low & !test_mode;
  end

  // SOURCE GATES
  // Scan may load either enable with 1, so test_mode also closes both gates.
  assign high_gate_enable = high_on & !test_mode;

  assign low_gate_enable = low_on & !test_mode;

  ICGx2_ASAP7_75t_L u_gate_hi (
    .CLK  (mclk_hi),
    .ENA  (high_gate_enable),
    .SE   (1'b0),
    .GCLK (high_gated)
  );

  ICGx2_ASAP7_75t_L u_gate_lo (
    .CLK  (mclk_lo),
    .ENA  (low_gate_enable),
    .SE   (1'b0),
    .GCLK (low_gated)
  );

  ICGx2_ASAP7_75t_L u_gate_test (
    .CLK  (tclk),
    .ENA  (test_mode),
    .SE   (1'b0),
    .GCLK (test_gated)
  );

  // MERGE
  // An inverting merge and an inverter. A single OR3 falls about 25 ps slower
  // than it rises at the slow corner, which shortens every low phase of eclk
  // by as much; in the NOR3 and the inverter the slow edge of one stage meets
  // the fast edge of the other.
  NOR3x2_ASAP7_75t_L u_merge (
    .A (high_gated),
    .B (low_gated),
    .C (test_gated),
    .Y (merged_n)
  );

  INVx6_ASAP7_75t_L u_eclk_driver (
    .A (merged_n),
    .Y (eclk)
  );

endmodule
