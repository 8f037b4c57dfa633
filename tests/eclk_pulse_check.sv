`timescale 1ns/1ps

// The routed netlist keeps the clock nets of the root cells under these names.
`ifdef HLE_NETLIST
`define HLE_SELECTED_CLK selected_clk_net
`define HLE_ECLK hle_tb.dut.eclk
`define HLE_CLK_ISSUE hle_tb.dut.clk_issue
`define HLE_CLK_COMPARE hle_tb.dut.clk_compare
`define HLE_CLK_LOCK hle_tb.dut.clk_lock
`define HLE_CLK_INSERT hle_tb.dut.clk_insert
`define HLE_ENABLE_ISSUE hle_tb.dut.\u_clocks.u_issue_gate.gate_enable
`define HLE_ENABLE_COMPARE hle_tb.dut.\u_clocks.u_compare_gate.gate_enable
`define HLE_ENABLE_LOCK hle_tb.dut.\u_clocks.u_lock_gate.gate_enable
`define HLE_ENABLE_INSERT hle_tb.dut.\u_clocks.u_insert_gate.gate_enable
`else
`define HLE_SELECTED_CLK hle_tb.dut.u_clocks.selected_clk
`define HLE_ECLK hle_tb.dut.u_clocks.eclk
`define HLE_CLK_ISSUE hle_tb.dut.u_clocks.clk_issue
`define HLE_CLK_COMPARE hle_tb.dut.u_clocks.clk_compare
`define HLE_CLK_LOCK hle_tb.dut.u_clocks.clk_lock
`define HLE_CLK_INSERT hle_tb.dut.u_clocks.clk_insert
`define HLE_ENABLE_ISSUE hle_tb.dut.u_clocks.u_issue_gate.gate_enable
`define HLE_ENABLE_COMPARE hle_tb.dut.u_clocks.u_compare_gate.gate_enable
`define HLE_ENABLE_LOCK hle_tb.dut.u_clocks.u_lock_gate.gate_enable
`define HLE_ENABLE_INSERT hle_tb.dut.u_clocks.u_insert_gate.gate_enable
`endif

module hle_eclk_pulse_check;

  localparam int BRANCHES = 6;

  hle_tb hle_tb ();

`ifdef HLE_NETLIST
  wire selected_clk_net = hle_tb.dut.\u_clocks.selected_clk ;
`endif

  // CLOCKS UNDER WATCH
  wire [BRANCHES-1:0] branch = {`HLE_CLK_INSERT,
                                `HLE_CLK_LOCK,
                                `HLE_CLK_COMPARE,
                                `HLE_CLK_ISSUE,
                                `HLE_ECLK,
                                `HLE_SELECTED_CLK};

  string names [BRANCHES] = '{"selected_clk", "eclk", "clk_issue", "clk_compare", "clk_lock", "clk_insert"};

  real limit_ns = 0.440;
  real glitch_ns = 0.0;
  real last_edge_ns [BRANCHES] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  real shortest_ns [BRANCHES] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
  longint edges [BRANCHES] = '{0, 0, 0, 0, 0, 0};
  int violations = 0;
  bit watching = 1'b0;

  initial begin
    void'($value$plusargs("pulse_limit_ns=%f", limit_ns));
    void'($value$plusargs("pulse_glitch_ns=%f", glitch_ns));
  end

  // Short phases while the power-up reset holds the selector are not judged,
  // so watching starts when the bench releases the resets and checks outputs.
  // test_mode hands eclk to tclk at once and is static in use, so watching
  // stops when it rises and starts again with the bench's next checks.
  always @(hle_tb.checking or hle_tb.test_mode) begin
    if (hle_tb.test_mode) begin
      watching = 1'b0;
    end else if (hle_tb.checking && !watching) begin
      watching = 1'b1;
      for (int i = 0; i < BRANCHES; i++) begin
        last_edge_ns[i] = -1.0;
      end
    end
  end

  function automatic void edge_seen(input int number, input logic level);
    real width;
    if (!watching) begin
      return;
    end
    edges[number]++;
    if (last_edge_ns[number] >= 0.0) begin
      width = $realtime - last_edge_ns[number];
      if (width < shortest_ns[number]) begin
        shortest_ns[number] = width;
      end
      if (width < limit_ns - 0.0005) begin
        violations++;
        if (violations <= 20) begin
          $display("ECLK PULSE FAIL at %0.3f ns: %s %s phase of %0.3f ns, limit %0.3f ns", $realtime,
                   names[number], level ? "low" : "high", width, limit_ns);
        end
      end
    end
    last_edge_ns[number] = $realtime;
  endfunction

  for (genvar i = 0; i < BRANCHES; i++) begin : watch
    always @(branch[i]) begin
      edge_seen(i, branch[i]);
    end
  end

  // GLITCH INJECTION
  // A forced pulse on clk_issue shows that the watch catches one.
  initial begin
    if (glitch_ns > 0.0) begin
      #(glitch_ns);
      @(negedge `HLE_SELECTED_CLK);
      #(0.1);
      force `HLE_CLK_ISSUE = 1'b1;
      #(0.2);
      release `HLE_CLK_ISSUE;
      $display("note %0.3f ns: forced a 0.2 ns pulse on clk_issue", $realtime);
    end
  end

  // IDLE ROOT GATES
  // A root gate's enable is the registered occupancy of its stages one cycle
  // ahead, so with the engine idle in a running mode no gated branch toggles.
  // The sign-off bench may not reach inside the design, so the branches are
  // watched here. Idle is taken from the ports and the bench: no request,
  // response or command on the link or the channels, no reset, mode change or
  // stash clear. The last pass of a chain can end in the stash with no channel
  // command of its own, and its entry stays busy until that write has retired,
  // about 2L + 13 cycles after the chain's last command. A second chain waiting
  // for the same stash set adds about L + 8, so a branch is judged only from
  // 3L + 32 idle cycles on.
  localparam int GATES = 4;

  wire [GATES-1:0] gated = {`HLE_CLK_INSERT,
                            `HLE_CLK_LOCK,
                            `HLE_CLK_COMPARE,
                            `HLE_CLK_ISSUE};

  string gate_names [GATES] = '{"clk_issue", "clk_compare", "clk_lock", "clk_insert"};

  string gate_force = "";
  longint gate_edges [GATES] = '{0, 0, 0, 0};
  longint gate_window_edges [GATES] = '{0, 0, 0, 0};
  int gate_latest [GATES] = '{0, 0, 0, 0};
  int idle_cycles = 0;
  int idle_needed = 0;
  longint judged_cycles = 0;
  int judged_windows = 0;
  int gate_violations = 0;
  int reopen_checked = 0;
  int reopen_stage = 0;                    // 1 waits for a request, 2 for its response
  bit reopen_insert = 1'b0;
  longint reopen_accepted = 0;
  longint reopen_responses = 0;

  initial begin
    void'($value$plusargs("gate_force=%s", gate_force));
  end

  function automatic bit engine_active();
    return !hle_tb.checking || !hle_tb.erst_n || !hle_tb.lrst_n || hle_tb.test_mode || hle_tb.scan_en
           || hle_tb.change_window || hle_tb.mem_clk_sel != hle_tb.mem_clk_ack || hle_tb.mem_cmd_valid != '0
           || hle_tb.lnk_req_valid || hle_tb.lnk_rsp_valid || hle_tb.outstanding.size() != 0
           || $realtime < hle_tb.init_until_ns;
  endfunction

  for (genvar i = 0; i < GATES; i++) begin : gate_watch
    always @(posedge gated[i]) begin
      gate_edges[i]++;
      if (idle_cycles > gate_latest[i]) begin
        gate_latest[i] = idle_cycles;
      end
      if (idle_needed > 0 && idle_cycles > idle_needed) begin
        gate_violations++;
        if (gate_violations <= 20) begin
          $display("GATE IDLE FAIL at %0.3f ns: %s rises %0d eclk cycles into an idle engine, limit %0d",
                   $realtime, gate_names[i], idle_cycles, idle_needed);
        end
      end
    end
  end

  always @(posedge `HLE_ECLK) begin
    if (engine_active()) begin
      if (idle_needed > 0 && idle_cycles > idle_needed) begin
        judged_windows++;
        reopen_stage = hle_tb.change_window || !hle_tb.erst_n || !hle_tb.lrst_n ? 0 : 1;
        reopen_accepted = hle_tb.accepted_count;
        gate_window_edges = gate_edges;
      end
      idle_cycles = 0;
      idle_needed = 0;
    end else begin
      idle_cycles++;
      idle_needed = 3 * hle_tb.active_lat + 32;
      if (idle_cycles > idle_needed) begin
        judged_cycles++;
      end
    end

    // The first request after a judged idle stretch must open the gates again
    // before its response: issue, compare and lock for every request, and the
    // insert branch for an insert or delete, which takes a lock entry.
    if (reopen_stage != 0 && (hle_tb.change_window || !hle_tb.erst_n || !hle_tb.lrst_n)) begin
      reopen_stage = 0;
    end
    if (reopen_stage == 1 && hle_tb.accepted_count != reopen_accepted) begin
      reopen_stage = 2;
      reopen_insert = hle_tb.presented.op == 2'd1 || hle_tb.presented.op == 2'd2;
      reopen_responses = hle_tb.response_count;
    end
    if (reopen_stage == 2 && hle_tb.response_count != reopen_responses) begin
      reopen_stage = 0;
      reopen_checked++;
      for (int i = 0; i < GATES; i++) begin
        if (gate_edges[i] == gate_window_edges[i] && (i != 3 || reopen_insert)) begin
          gate_violations++;
          $display("GATE IDLE FAIL at %0.3f ns: %s did not toggle between the end of an idle stretch and the first response",
                   $realtime, gate_names[i]);
        end
      end
    end
  end

  // A gate held open shows that the idle check catches one.
  initial begin
    if (gate_force == "insert") begin
      force `HLE_ENABLE_INSERT = 1'b1;
    end else if (gate_force == "lock") begin
      force `HLE_ENABLE_LOCK = 1'b1;
    end else if (gate_force == "issue") begin
      force `HLE_ENABLE_ISSUE = 1'b1;
    end else if (gate_force == "compare") begin
      force `HLE_ENABLE_COMPARE = 1'b1;
    end
  end

  final begin
    for (int i = 0; i < GATES; i++) begin
      $display("gate %-11s %0d rising edges, latest %0d cycles into an idle stretch", gate_names[i], gate_edges[i],
               gate_latest[i]);
    end
    if (judged_cycles == 0) begin
      $display("GATE IDLE FAIL: no idle stretch was long enough to judge");
    end else if (gate_violations != 0) begin
      $display("GATE IDLE FAIL: %0d violations", gate_violations);
    end else begin
      $display("GATE IDLE PASS: %0d idle cycles in %0d stretches judged, %0d reopenings checked", judged_cycles,
               judged_windows, reopen_checked);
    end
  end

  // SELECTOR ENABLE SYNCHRONIZER
  // The constraints waive the hold check from the running source into eclk. Its
  // one path is the running source's enable (high_on in full, low_on in econ)
  // into the mode control's first synchronizer stage, which can then take a
  // falling enable at the old source's last edge, one eclk edge early. That is
  // safe only while every enable change is held for three eclk edges, reaches
  // the synchronizer output once, one or two edges later, and a change ends on
  // enables that have stood for both stages. Values are taken at the falling
  // edge of eclk, when both clocks of the crossing have settled.
  // The check reads RTL registers, so it runs on the RTL alone.
`ifndef HLE_NETLIST
  wire [1:0] selector_enable = {hle_tb.dut.u_clocks.high_on, hle_tb.dut.u_clocks.low_on};
  wire [1:0] selector_seen = {hle_tb.dut.u_mode_ctrl.high_on_sync, hle_tb.dut.u_mode_ctrl.low_on_sync};

  string selector_names [2] = '{"low_on", "high_on"};

  real selector_force_ns = 0.0;
  bit selector_started = 1'b0;
  logic [1:0] enable_before [2];             // one and two edges back
  logic [1:0] seen_before;
  int enable_held [2] = '{0, 0};             // eclk edges since the last change
  longint enable_changes [2] = '{0, 0};
  longint seen_changes [2] = '{0, 0};
  int selector_violations = 0;
  int changes_ended = 0;

  initial begin
    void'($value$plusargs("selector_force_ns=%f", selector_force_ns));
  end

  function automatic void selector_fail(input string text);
    selector_violations++;
    if (selector_violations <= 20) begin
      $display("SELECTOR SYNC FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  always @(negedge hle_tb.dut.u_mode_ctrl.clk) begin
    if (!watching || hle_tb.test_mode) begin
      selector_started = 1'b0;
    end else if (!selector_started) begin
      // At the start and after test mode a change may be in flight.
      selector_started = 1'b1;
      enable_before[0] = selector_enable;
      enable_before[1] = selector_seen;
      seen_before = selector_seen;
      enable_held = '{3, 3};
      for (int b = 0; b < 2; b++) begin
        if (selector_enable[b] != selector_seen[b]) begin
          enable_changes[b]++;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (selector_enable[b] != enable_before[0][b]) begin
          enable_changes[b]++;
          if (enable_held[b] < 3) begin
            selector_fail($sformatf("%s changed after %0d eclk edges, fewer than the three that the synchronizer needs",
                                    selector_names[b], enable_held[b]));
          end
          enable_held[b] = 1;
        end else if (enable_held[b] < 1000) begin
          enable_held[b]++;
        end
        if (selector_seen[b] != seen_before[b]) begin
          seen_changes[b]++;
          if (seen_changes[b] > enable_changes[b]) begin
            selector_fail($sformatf("synchronized %s changed %0d times for %0d changes of its source",
                                    selector_names[b], seen_changes[b], enable_changes[b]));
          end
        end
        if (selector_seen[b] != enable_before[0][b] && selector_seen[b] != enable_before[1][b]) begin
          selector_fail($sformatf("synchronized %s is %b, its source was %b and %b one and two eclk edges before",
                                  selector_names[b], selector_seen[b], enable_before[0][b], enable_before[1][b]));
        end
      end
      enable_before[1] = enable_before[0];
      enable_before[0] = selector_enable;
      seen_before = selector_seen;
    end
  end

  // A change ends when issue_stop falls outside reset, and then both enables must
  // have stood for the two stages.
  logic issue_stop_before = 1'b0;

  always @(negedge hle_tb.dut.u_mode_ctrl.clk) begin
    if (selector_started && issue_stop_before && !hle_tb.dut.u_mode_ctrl.issue_stop
        && !hle_tb.dut.u_mode_ctrl.rst) begin
      changes_ended++;
      for (int b = 0; b < 2; b++) begin
        if (enable_held[b] < 2) begin
          selector_fail($sformatf("a mode change ended %0d eclk edges after %s changed", enable_held[b],
                                  selector_names[b]));
        end
      end
    end
    issue_stop_before = hle_tb.dut.u_mode_ctrl.issue_stop;
  end

  // One forced extra pulse at the synchronizer output shows that the check catches one.
  initial begin
    if (selector_force_ns > 0.0) begin
      #(selector_force_ns);
      @(posedge hle_tb.dut.u_mode_ctrl.clk);
      #(0.1);
      force hle_tb.dut.u_mode_ctrl.high_on_sync = !hle_tb.dut.u_mode_ctrl.high_on_sync;
      @(posedge hle_tb.dut.u_mode_ctrl.clk);
      #(0.1);
      release hle_tb.dut.u_mode_ctrl.high_on_sync;
      $display("note %0.3f ns: forced one eclk cycle of the other value on the synchronized high_on", $realtime);
    end
  end

  final begin
    if (enable_changes[0] + enable_changes[1] == 0 && hle_tb.test_name == "switch") begin
      $display("SELECTOR SYNC FAIL: the switch run changed no selector enable");
    end else if (selector_violations != 0) begin
      $display("SELECTOR SYNC FAIL: %0d violations", selector_violations);
    end else begin
      $display("SELECTOR SYNC PASS: %0d high_on and %0d low_on changes, each seen once, %0d mode changes ended",
               enable_changes[1], enable_changes[0], changes_ended);
    end
  end
`endif

  // RESULT
  final begin
    real shortest;
    shortest = 1.0e9;
    for (int i = 0; i < BRANCHES; i++) begin
      $display("eclk %-16s %0d edges, shortest phase %0.3f ns", names[i], edges[i], shortest_ns[i]);
      if (shortest_ns[i] < shortest) begin
        shortest = shortest_ns[i];
      end
    end
    if (edges[0] == 0) begin
      $display("ECLK PULSE FAIL: no selector edge was watched");
    end else if (violations != 0) begin
      $display("ECLK PULSE FAIL: %0d phases under %0.3f ns, shortest %0.3f ns", violations, limit_ns, shortest);
    end else begin
      $display("ECLK PULSE PASS: shortest phase %0.3f ns, limit %0.3f ns", shortest, limit_ns);
    end
  end

endmodule
