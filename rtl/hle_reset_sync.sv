// Reset synchronizer: synchronous release, assertion at once or at a clock edge.
module hle_reset_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1'b1   // 0: the pin is sampled by the stages, no clear
) (
  input  logic clk,
  input  logic rst_n,         // asynchronous, asserted low
  input  logic release_in,    // released only while this is 1
  input  logic test_mode,
  output logic rst            // asserted high
);

  logic [STAGES-1:0] stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], release_in};
      end
    end
  end else begin : g_sync_assert
    // The pin enters like the release, so the reset rises and falls only at an
    // edge of clk. Logic that the reset does not clear may then read it.
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], release_in & rst_n};
    end
  end

  // Scan test bypass
  // In test mode the reset pin drives the reset directly, so the tester controls it.
  assign rst = test_mode ? !rst_n : !stage[STAGES-1];

endmodule
