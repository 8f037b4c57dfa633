`timescale 1ns/1ps

module hle_eclk_cone_tb;

  `include "hle_clock_cone.svh"

  localparam real HIGH_PERIOD = 0.938;       // mclk_hi, 1066 MHz
  localparam real LOW_PERIOD = 1.25;         // mclk_lo, 800 MHz
  localparam int NETS = 6;

  reg mclk_hi = 1'b0;
  reg mclk_lo = 1'b0;
  reg tclk = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg erst_n = 1'b0;
  reg crst_n = 1'b0;
  reg [BOUNDARY-1:0] boundary_data = '0;
  wire [BOUNDARY-1:0] boundary_clock;
  wire selected_clk;
  wire eclk;
  wire clk_issue;
  wire clk_compare;
  wire clk_lock;
  wire clk_insert;
  wire high_enable;
  wire low_enable;
  wire select;

  hle_clock_cone cone (
    .crst_n         (crst_n),
    .erst_n         (erst_n),
    .mclk_hi        (mclk_hi),
    .mclk_lo        (mclk_lo),
    .scan_en        (scan_en),
    .tclk           (tclk),
    .test_mode      (test_mode),
    .boundary_data  (boundary_data),
    .selected_clk   (selected_clk),
    .eclk           (eclk),
    .clk_issue      (clk_issue),
    .clk_compare    (clk_compare),
    .clk_lock       (clk_lock),
    .clk_insert     (clk_insert),
    .high_enable    (high_enable),
    .low_enable     (low_enable),
    .select         (select),
    .boundary_clock (boundary_clock)
  );

  string sdf_file = "";
  string corner = "";
  integer seed = 1;
  integer switch_count = 20;
  real limit_ns = 0.440;
  real glitch_ns = 0.0;
  bit select_bounce = 1'b0;
  real run_limit_ns;
  integer errors = 0;

  function automatic int draw(input int range);
    return $unsigned($random(seed)) % range;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ECLK PULSE SDF FAIL at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // SETUP
  real high_phase;
  real low_phase;
  bit phases_drawn = 1'b0;

  initial begin
    void'($value$plusargs("sdf=%s", sdf_file));
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switch_count));
    void'($value$plusargs("pulse_limit_ns=%f", limit_ns));
    void'($value$plusargs("pulse_glitch_ns=%f", glitch_ns));
    select_bounce = $test$plusargs("select_bounce");
    run_limit_ns = 5000.0 * switch_count;
    if (sdf_file == "") begin
      $display("ECLK PULSE SDF FAIL: no +sdf file");
      $finish;
    end
    $sdf_annotate(sdf_file, cone);
    $display("note: corner %s, SDF %s, seed %0d", corner, sdf_file, seed);
    high_phase = HIGH_PERIOD * draw(1000) / 1000.0;
    low_phase = LOW_PERIOD * draw(1000) / 1000.0;
    phases_drawn = 1'b1;
    $display("note: mclk_hi starts at %0.3f ns, mclk_lo at %0.3f ns", high_phase, low_phase);
    $display("note: the clock cone of %0d cells is simulated, not the whole block", CONE_CELLS);
  end

  // SOURCE CLOCKS
  initial begin
    wait (phases_drawn);
    #(high_phase);
    forever #(HIGH_PERIOD / 2.0) mclk_hi = ~mclk_hi;
  end

  initial begin
    wait (phases_drawn);
    #(low_phase);
    forever #(LOW_PERIOD / 2.0) mclk_lo = ~mclk_lo;
  end

  // BOUNDARY REGISTERS
  // Each D input changes at the falling edge of its own register clock, half a
  // cycle from the loading edges. The root gate enables, the gate reset holds
  // and the engine reset take a random value every cycle, which covers any
  // pattern that the engine can give them.
  reg select_target = 1'b0;

  for (genvar i = 0; i < BOUNDARY; i++) begin : boundary
    always @(negedge boundary_clock[i]) begin
      if (i == SELECT_INDEX) begin
        boundary_data[i] <= select_target;
      end else begin
        boundary_data[i] <= draw(2);
      end
    end
  end

  // SELECTOR ENABLES IN ECLK
  // Two stages on the free-running branch, as in the mode control.
  reg [1:0] enables_first = 2'b00;
  reg [1:0] enables_seen = 2'b00;

  always @(posedge eclk) begin
    enables_first <= {high_enable, low_enable};
    enables_seen <= enables_first;
  end

  // PULSE WATCH
  wire [NETS-1:0] watched = {clk_insert, clk_lock, clk_compare, clk_issue, eclk, selected_clk};
  string names [NETS] = '{"selected_clk", "eclk", "clk_issue", "clk_compare", "clk_lock", "clk_insert"};

  // Phases that end between a change of the select register and four eclk
  // cycles after the new source is seen are also kept apart, to tell the
  // switch from the steady duty cycle.
  bit watching = 1'b0;
  bit switching = 1'b0;
  real switch_high_ns [NETS];
  real switch_low_ns [NETS];
  real last_edge_ns [NETS];
  real shortest_high_ns [NETS];
  real shortest_low_ns [NETS];
  integer edges [NETS];
  integer unknown [NETS];

  initial begin
    for (int i = 0; i < NETS; i++) begin
      last_edge_ns[i] = -1.0;
      shortest_high_ns[i] = 1.0e9;
      shortest_low_ns[i] = 1.0e9;
      switch_high_ns[i] = 1.0e9;
      switch_low_ns[i] = 1.0e9;
      edges[i] = 0;
      unknown[i] = 0;
    end
  end

  for (genvar i = 0; i < NETS; i++) begin : watch
    always @(watched[i]) begin
      real width;
      if (watching) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
          unknown[i]++;
          fail($sformatf("%s is %b", names[i], watched[i]));
        end else begin
          edges[i]++;
          if (last_edge_ns[i] >= 0.0) begin
            width = $realtime - last_edge_ns[i];
            if (watched[i] == 1'b0 && width < shortest_high_ns[i]) begin
              shortest_high_ns[i] = width;
            end
            if (watched[i] == 1'b1 && width < shortest_low_ns[i]) begin
              shortest_low_ns[i] = width;
            end
            if (switching && watched[i] == 1'b0 && width < switch_high_ns[i]) begin
              switch_high_ns[i] = width;
            end
            if (switching && watched[i] == 1'b1 && width < switch_low_ns[i]) begin
              switch_low_ns[i] = width;
            end
            if (width < limit_ns - 0.0005 && watched[i]) begin
              fail($sformatf("%s low phase of %0.3f ns, limit %0.3f ns", names[i], width, limit_ns));
            end else if (width < limit_ns - 0.0005) begin
              fail($sformatf("%s high phase of %0.3f ns, limit %0.3f ns", names[i], width, limit_ns));
            end
          end
          last_edge_ns[i] = $realtime;
        end
      end
    end
  end

  // GLITCH INJECTION
  // A forced pulse on clk_issue shows that the watch catches one.
  initial begin
    if (glitch_ns > 0.0) begin
      #(glitch_ns);
      @(negedge selected_clk);
      #(0.1);
      force cone.clk_issue = 1'b1;
      #(0.2);
      release cone.clk_issue;
      $display("note %0.3f ns: forced a 0.2 ns pulse on clk_issue", $realtime);
    end
  end

  // PERIOD AND DELAY AFTER A SWITCH
  // A delay from the source pin to the selector output of about zero would mean
  // that the SDF was not applied.
  real selector_delay_ns [2] = '{1.0e9, 1.0e9};

  task automatic check_period(input bit high);
    real first;
    real period;
    real expected;
    real source_edge;
    expected = high ? HIGH_PERIOD : LOW_PERIOD;
    if (high) begin
      @(posedge mclk_hi);
    end else begin
      @(posedge mclk_lo);
    end
    source_edge = $realtime;
    @(posedge selected_clk);
    first = $realtime;
    if (first - source_edge < selector_delay_ns[high]) begin
      selector_delay_ns[high] = first - source_edge;
    end
    if (first - source_edge < 0.005) begin
      fail($sformatf("selected_clk rises %0.3f ns after its source, the SDF delays are missing", first - source_edge));
    end
    @(posedge selected_clk);
    period = $realtime - first;
    if (period < expected - 0.002 || period > expected + 0.002) begin
      fail($sformatf("eclk period %0.3f ns after the switch to %s, expected %0.3f ns", period,
                     high ? "mclk_hi" : "mclk_lo", expected));
    end
  endtask

  // MODE CHANGES
  // The power-up reset (erst_n and crst_n together) forces the select to
  // mclk_lo. Each change then loads the select register at an eclk edge after a
  // random number of cycles, so it meets the two asynchronous sources at a
  // random phase, and the next change waits until the synchronized enables show
  // the new source, as the mode control does. With +select_bounce the select
  // turns back within a few cycles and forward again, outside the sequence.
  integer to_high = 0;
  integer to_low = 0;
  real longest_switch_ns = 0.0;

  initial begin
    real started;
    int gap;
    #(40.0);
    erst_n = 1'b1;
    crst_n = 1'b1;

    started = $realtime;
    while (enables_seen !== 2'b01) begin
      @(posedge mclk_lo);
      if ($realtime - started > 100.0) begin
        $display("ECLK PULSE SDF FAIL: the selector did not settle on mclk_lo after the power-up reset");
        $finish;
      end
    end
    repeat (4) @(posedge eclk);
    watching = 1'b1;

    for (int change = 0; change < switch_count; change++) begin
      gap = 20 + draw(700);
      repeat (gap) @(posedge eclk);
      select_target = !select_target;
      switching = 1'b1;
      started = $realtime;
      if (select_bounce) begin
        repeat (1 + draw(6)) @(posedge eclk);
        select_target = !select_target;
        repeat (1 + draw(3)) @(posedge eclk);
        select_target = !select_target;
      end
      repeat (3) @(posedge eclk);
      if (select !== select_target) begin
        fail($sformatf("the selector's select is %b, three eclk cycles after the select register took %b", select,
                       select_target));
      end
      while (enables_seen !== (select_target ? 2'b10 : 2'b01)) begin
        @(posedge mclk_lo);
        if ($realtime - started > 100.0) begin
          fail($sformatf("the switch to %s did not end within 100 ns", select_target ? "mclk_hi" : "mclk_lo"));
          break;
        end
      end
      if ($realtime - started > longest_switch_ns) begin
        longest_switch_ns = $realtime - started;
      end
      repeat (4) @(posedge eclk);
      switching = 1'b0;
      check_period(select_target);
      if (select_target) begin
        to_high++;
      end else begin
        to_low++;
      end
    end
    repeat (20) @(posedge eclk);
    report();
    $finish;
  end

  initial begin
    wait (phases_drawn);
    #(run_limit_ns);
    fail($sformatf("time-out at %0.0f ns", run_limit_ns));
    report();
    $finish;
  end

  // RESULT
  task automatic report();
    real shortest;
    shortest = 1.0e9;
    $display("note: %0d changes to mclk_hi and %0d to mclk_lo, longest %0.1f ns from the select register to the synchronized enables",
             to_high, to_low, longest_switch_ns);
    $display("note: selected_clk rises %0.3f ns after mclk_hi and %0.3f ns after mclk_lo", selector_delay_ns[1],
             selector_delay_ns[0]);
    for (int i = 0; i < NETS; i++) begin
      $display("corner %s net %-12s %6d edges, shortest high %0.3f ns, shortest low %0.3f ns, in a switch %0.3f ns and %0.3f ns",
               corner, names[i], edges[i], shortest_high_ns[i], shortest_low_ns[i], switch_high_ns[i], switch_low_ns[i]);
      if (edges[i] == 0) begin
        fail($sformatf("no edge on %s", names[i]));
      end
      if (shortest_high_ns[i] < shortest) begin
        shortest = shortest_high_ns[i];
      end
      if (shortest_low_ns[i] < shortest) begin
        shortest = shortest_low_ns[i];
      end
    end
    if (to_high + to_low != switch_count || to_high < switch_count / 2) begin
      fail($sformatf("%0d changes to mclk_hi and %0d to mclk_lo, expected %0d each", to_high, to_low,
                     switch_count / 2));
    end
    if (errors != 0) begin
      $display("ECLK PULSE SDF FAIL: corner %s, %0d errors, shortest phase %0.3f ns, limit %0.3f ns", corner, errors,
               shortest, limit_ns);
    end else begin
      $display("ECLK PULSE SDF PASS: corner %s, shortest phase %0.3f ns, limit %0.3f ns", corner, shortest, limit_ns);
    end
  endtask

endmodule
