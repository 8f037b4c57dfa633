`timescale 1ns/1ps

module hle_link_reset_tb;

  hle_tb bench ();

  // ENGINE VIEW OF THE LINK RESET
  // Engine logic that lrst_n does not clear reads link_rst as data, so it may
  // change only at an eclk rising edge. Each change is judged 1 ps later, once
  // every event of its time step has run.
  real eclk_rise_ns = -1.0;
  int link_falls = 0;
  int changes = 0;
  int off_edge = 0;

  always @(posedge bench.dut.eclk) begin
    eclk_rise_ns = $realtime;
  end

  always @(negedge bench.lrst_n) begin
    if (bench.test_number != 0) begin
      link_falls++;
    end
  end

  always @(bench.dut.u_engine.link_rst) begin
    real change_ns;
    bit watched;
    change_ns = $realtime;
    watched = bench.test_number != 0;
    #(0.001);
    if (watched) begin
      changes++;
      if (eclk_rise_ns != change_ns) begin
        off_edge++;
        bench.fail($sformatf("link_rst of the engine changes to %0b at %0.3f ns, %0.3f ns after an eclk rising edge",
                             bench.dut.u_engine.link_rst, change_ns, change_ns - eclk_rise_ns));
      end
    end
  end

  // VERDICT
  final begin
    $display("link reset check: %0d lrst_n falls, %0d changes of the engine's link_rst, %0d away from an eclk edge",
             link_falls, changes, off_edge);
    if (link_falls >= 8 && changes >= 2 * link_falls && off_edge == 0 && bench.errors == 0) begin
      $display("LINK RESET PASS");
    end else begin
      $display("LINK RESET FAIL");
    end
  end

endmodule
