`timescale 1ns/1ps

module hle_tb;

  // STATUS CODES AND REGISTERS
  localparam logic [3:0] MISS     = 4'h0;
  localparam logic [3:0] HIT      = 4'h1;
  localparam logic [3:0] INSERTED = 4'h2;
  localparam logic [3:0] UPDATED  = 4'h3;
  localparam logic [3:0] KICKED   = 4'h4;
  localparam logic [3:0] DELETED  = 4'h5;
  localparam logic [3:0] ERROR    = 4'hF;

  localparam logic [1:0] OP_SEARCH   = 2'd0;
  localparam logic [1:0] OP_INSERT   = 2'd1;
  localparam logic [1:0] OP_DELETE   = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [15:0] REG_ID        = 16'h000;
  localparam logic [15:0] REG_MODE      = 16'h004;
  localparam logic [15:0] REG_LAT_FULL  = 16'h008;
  localparam logic [15:0] REG_LAT_ECON  = 16'h00C;
  localparam logic [15:0] REG_STATUS    = 16'h010;
  localparam logic [15:0] REG_OVF_COUNT = 16'h014;
  localparam logic [15:0] REG_OVF_KEY0  = 16'h018;
  localparam logic [15:0] REG_OVF_KEY1  = 16'h01C;
  localparam logic [15:0] REG_OVF_KEY2  = 16'h020;
  localparam logic [15:0] REG_OVF_KEY3  = 16'h024;
  localparam logic [31:0] ID_VALUE      = 32'h484C_4501;

  // HASH CONSTANTS
  localparam logic [21:0] INDEX_POLY [4] = '{22'h058029, 22'h047883, 22'h2489D9, 22'h0404BD};
  localparam logic [21:0] INDEX_SEED [4] = '{22'h2A5F31, 22'h13C6E9, 22'h35B0D7, 22'h0E9A4C};
  localparam logic [7:0]  SET_POLY = 8'h1B;
  localparam logic [7:0]  SET_SEED = 8'h5A;

  localparam int CLIQUES = 24;
  localparam int CLIQUE_KEYS = 16;
  localparam int DIRECTED_DEPTH = 256;
  localparam real MIN_PULSE_NS = 0.440;

  // CLOCK PERIODS
  real mclk_hi_period = 0.938;
  real mclk_lo_period = 1.25;
  real lclk_period = 0.888;
  real cclk_period = 5.0;
  real tclk_period = 10.0;

  // PORTS
  logic mclk_hi = 1'b0;
  logic mclk_lo = 1'b0;
  logic lclk = 1'b0;
  logic cclk = 1'b0;
  logic tclk = 1'b0;
  logic erst_n = 1'b1;
  logic lrst_n = 1'b1;
  logic crst_n = 1'b1;

  logic         lnk_req_valid = 1'b0;
  logic         lnk_req_ready;
  logic [1:0]   lnk_req_op = '0;
  logic [103:0] lnk_req_key = '0;
  logic [19:0]  lnk_req_result = '0;
  logic [11:0]  lnk_req_tag = '0;
  logic         lnk_rsp_valid;
  logic         lnk_rsp_ready = 1'b0;
  logic [11:0]  lnk_rsp_tag;
  logic [19:0]  lnk_rsp_result;
  logic [3:0]   lnk_rsp_status;

  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic [3:0]        mem_cmd_valid;
  logic [3:0]        mem_cmd_write;
  logic [3:0][21:0]  mem_cmd_addr;
  logic [3:0][255:0] mem_cmd_wdata;
  logic [3:0][255:0] mem_rdata = '0;
  logic [3:0]        mem_clk_sel;
  logic [3:0]        mem_clk_ack;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // DESIGN
  hle dut (
    .mclk_hi        (mclk_hi),
    .mclk_lo        (mclk_lo),
    .lclk           (lclk),
    .cclk           (cclk),
    .tclk           (tclk),
    .erst_n         (erst_n),
    .lrst_n         (lrst_n),
    .crst_n         (crst_n),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_ready  (lnk_req_ready),
    .lnk_req_op     (lnk_req_op),
    .lnk_req_key    (lnk_req_key),
    .lnk_req_result (lnk_req_result),
    .lnk_req_tag    (lnk_req_tag),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_ready  (lnk_rsp_ready),
    .lnk_rsp_tag    (lnk_rsp_tag),
    .lnk_rsp_result (lnk_rsp_result),
    .lnk_rsp_status (lnk_rsp_status),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .mem0_cmd_valid (mem_cmd_valid[0]),
    .mem0_cmd_write (mem_cmd_write[0]),
    .mem0_cmd_addr  (mem_cmd_addr[0]),
    .mem0_cmd_wdata (mem_cmd_wdata[0]),
    .mem0_rdata     (mem_rdata[0]),
    .mem0_clk_sel   (mem_clk_sel[0]),
    .mem0_clk_ack   (mem_clk_ack[0]),
    .mem1_cmd_valid (mem_cmd_valid[1]),
    .mem1_cmd_write (mem_cmd_write[1]),
    .mem1_cmd_addr  (mem_cmd_addr[1]),
    .mem1_cmd_wdata (mem_cmd_wdata[1]),
    .mem1_rdata     (mem_rdata[1]),
    .mem1_clk_sel   (mem_clk_sel[1]),
    .mem1_clk_ack   (mem_clk_ack[1]),
    .mem2_cmd_valid (mem_cmd_valid[2]),
    .mem2_cmd_write (mem_cmd_write[2]),
    .mem2_cmd_addr  (mem_cmd_addr[2]),
    .mem2_cmd_wdata (mem_cmd_wdata[2]),
    .mem2_rdata     (mem_rdata[2]),
    .mem2_clk_sel   (mem_clk_sel[2]),
    .mem2_clk_ack   (mem_clk_ack[2]),
    .mem3_cmd_valid (mem_cmd_valid[3]),
    .mem3_cmd_write (mem_cmd_write[3]),
    .mem3_cmd_addr  (mem_cmd_addr[3]),
    .mem3_cmd_wdata (mem_cmd_wdata[3]),
    .mem3_rdata     (mem_rdata[3]),
    .mem3_clk_sel   (mem_clk_sel[3]),
    .mem3_clk_ack   (mem_clk_ack[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  bit checking = 1'b0;
  bit drop_mode = 1'b0;
  real run_limit_ns = 80000.0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns [%s]: %s", $realtime, test_name, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("note %0.3f ns [%s]: %s", $realtime, test_name, text);
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [103:0] random_key();
    logic [127:0] bits;
    bits = {random32(), random32(), random32(), random32()};
    return bits[103:0];
  endfunction

  function automatic logic [19:0] random_result();
    logic [31:0] bits;
    bits = random32();
    return bits[19:0];
  endfunction

  // HASH
  function automatic logic [21:0] bucket_index(input logic [103:0] key, input int channel);
    /* verilator no_inline_task */
    logic [21:0] value;
    logic flip;
    value = INDEX_SEED[channel];
    for (int i = 103; i >= 0; i--) begin
      flip = value[21] ^ key[i];
      value = {value[20:0], 1'b0} ^ (flip ? INDEX_POLY[channel] : 22'd0);
    end
    return value;
  endfunction

  function automatic logic [7:0] stash_set(input logic [103:0] key);
    /* verilator no_inline_task */
    logic [7:0] value;
    logic flip;
    value = SET_SEED;
    for (int i = 103; i >= 0; i--) begin
      flip = value[7] ^ key[i];
      value = {value[6:0], 1'b0} ^ (flip ? SET_POLY : 8'd0);
    end
    return value;
  endfunction

  // CLOCKS
  bit clocks_running = 1'b0;
  real clock_phase [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};

  initial begin
    wait (clocks_running);
    #(clock_phase[0]);
    forever #(mclk_hi_period / 2.0) mclk_hi = ~mclk_hi;
  end

  initial begin
    wait (clocks_running);
    #(clock_phase[1]);
    forever #(mclk_lo_period / 2.0) mclk_lo = ~mclk_lo;
  end

  initial begin
    wait (clocks_running);
    #(clock_phase[2]);
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end

  // cclk_slip_ns lengthens one high phase of cclk. At their nominal periods cclk
  // and mclk_lo keep one phase relation, so a test steps it to move that relation.
  real cclk_slip_ns = 0.0;

  initial begin
    wait (clocks_running);
    #(clock_phase[3]);
    forever begin
      #(cclk_period / 2.0);
      if (cclk && cclk_slip_ns > 0.0) begin
        #(cclk_slip_ns);
        cclk_slip_ns = 0.0;
      end
      cclk = ~cclk;
    end
  end

  initial begin
    wait (clocks_running);
    #(clock_phase[4]);
    forever #(tclk_period / 2.0) tclk = ~tclk;
  end

  // CONTROLLER CLOCKS
  logic [3:0] mem_clock;
  logic [3:0] mem_clock_running;
  logic [3:0] mem_clk_hold = '0;

  for (genvar c = 0; c < 4; c++) begin : controller
    hle_tb_clock_select select (
      .fast_clock (mclk_hi),
      .slow_clock (mclk_lo),
      .select     (mem_clk_sel[c]),
      .hold       (mem_clk_hold[c]),
      .clock      (mem_clock[c]),
      .running    (mem_clock_running[c]),
      .ack        (mem_clk_ack[c])
    );
  end

  // PULSE MONITOR
  // The bench sees no eclk, so it checks the controller clocks, which follow
  // the same select, and every clock it drives.
  real min_pulse_ns = 1000.0;
  real last_edge_ns [8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};

  function automatic void pulse_edge(input int number, input string name);
    real width;
    if (last_edge_ns[number] >= 0.0) begin
      width = $realtime - last_edge_ns[number];
      if (number < 4 && width < min_pulse_ns) begin
        min_pulse_ns = width;
      end
      if (width < MIN_PULSE_NS - 0.0005) begin
        fail($sformatf("%s pulse of %0.3f ns, shorter than 0.440 ns", name, width));
      end
    end
    last_edge_ns[number] = $realtime;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : pulse
    always @(mem_clock[c]) begin
      pulse_edge(c, $sformatf("channel %0d controller clock", c));
    end
  end

  always @(mclk_hi) begin
    pulse_edge(4, "mclk_hi");
  end

  always @(mclk_lo) begin
    pulse_edge(5, "mclk_lo");
  end

  always @(lclk) begin
    pulse_edge(6, "lclk");
  end

  always @(cclk) begin
    pulse_edge(7, "cclk");
  end

  // CONTROL ACCESS
  // One process runs every handshake. Verilator inlines each call of a timed
  // task, so callers only post the access and wait, which keeps the compile short.
  bit csr_busy = 1'b0;
  bit csr_go = 1'b0;
  bit csr_done = 1'b0;
  bit csr_go_write = 1'b0;
  bit csr_go_drop = 1'b0;
  logic [15:0] csr_go_addr = '0;
  logic [31:0] csr_go_wdata = '0;
  logic [31:0] csr_go_rdata = '0;

  task automatic csr_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit expect_drop = 1'b0);
    wait (!csr_busy);
    csr_busy = 1'b1;
    csr_go_write = write;
    csr_go_addr = addr;
    csr_go_wdata = wdata;
    csr_go_drop = expect_drop;
    csr_go = 1'b1;
    wait (csr_done);
    rdata = csr_go_rdata;
    csr_go = 1'b0;
    wait (!csr_done);
    csr_busy = 1'b0;
  endtask

  initial begin : CONTROL_DRIVER
    int waited;
    bit write;
    logic [15:0] addr;
    logic [31:0] rdata;
    bit expect_drop;
    forever begin
      wait (csr_go);
      write = csr_go_write;
      addr = csr_go_addr;
      expect_drop = csr_go_drop;
      @(posedge cclk);
      #(cclk_period / 4.0);
      csr_req = 1'b1;
      csr_write = write;
      csr_addr = addr;
      csr_wdata = csr_go_wdata;
      waited = 0;
      rdata = '0;
      while (1) begin
        @(negedge cclk);
        if (csr_ack === 1'b1) begin
          rdata = csr_rdata;
          break;
        end
        if (expect_drop && !crst_n) begin
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("no csr_ack for the access of 0x%03h", addr));
          break;
        end
      end
      // The fields need to be held only until csr_ack, so the host sometimes
      // changes them a cycle before it lowers csr_req. The idle bus then
      // carries writes to mapped registers, which must be ignored.
      @(posedge cclk);
      #(cclk_period / 4.0);
      csr_wdata = random32();
      csr_write = csr_wdata[0];
      csr_addr = csr_wdata[1] ? csr_wdata[31:16] : 16'(4 * (csr_wdata[7:4] % 10));
      if (csr_wdata[2] && crst_n) begin
        csr_wdata = random32();
        @(posedge cclk);
        #(cclk_period / 4.0);
      end
      csr_req = 1'b0;
      csr_wdata = random32();
      waited = 0;
      while (1) begin
        @(negedge cclk);
        if (csr_ack !== 1'b1) begin
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("csr_ack stays high after the access of 0x%03h", addr));
          break;
        end
      end
      csr_go_rdata = rdata;
      csr_done = 1'b1;
      wait (!csr_go);
      csr_done = 1'b0;
    end
  end

  task automatic csr_write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1'b1, addr, wdata, unused);
  endtask

  task automatic csr_read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, '0, rdata);
  endtask

  task automatic csr_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read_reg(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
    end
  endtask

  // control port protocol
  logic csr_ack_seen = 1'b0;
  logic [31:0] csr_rdata_seen = '0;

  always @(negedge cclk) begin
    if (checking && crst_n) begin
      if (csr_ack === 1'b1 && csr_ack_seen === 1'b0 && csr_req !== 1'b1) begin
        fail("csr_ack rises without csr_req");
      end
      if (csr_ack === 1'b1 && csr_ack_seen === 1'b1 && csr_req === 1'b1 && csr_write === 1'b0
          && csr_rdata !== csr_rdata_seen) begin
        fail("csr_rdata changes while csr_ack is held");
      end
    end
    if (checking && !crst_n && $realtime - control_reset_ns > 2.5 * cclk_period && csr_ack === 1'b1) begin
      fail("csr_ack is 1 during a control reset");
    end
    csr_ack_seen = csr_ack;
    csr_rdata_seen = csr_rdata;
  end

  // ENGINE MODE AS THE BENCH EXPECTS IT
  int reg_lat_full = 16;
  int reg_lat_econ = 12;
  int active_sel = 0;
  int active_lat = 12;
  int controller_lat_full = 16;
  int controller_lat_econ = 12;
  bit change_window = 1'b0;
  real init_until_ns = 0.0;

  function automatic real eclk_period();
    return active_sel != 0 ? mclk_hi_period : mclk_lo_period;
  endfunction

  function automatic int clamp_lat(input logic [31:0] value);
    int field;
    field = int'(value[5:0]);
    if (field < 8) begin
      return 8;
    end
    if (field > 56) begin
      return 56;
    end
    return field;
  endfunction

  task automatic set_latency(input bit full, input int value);
    csr_write_reg(full ? REG_LAT_FULL : REG_LAT_ECON, value);
    if (full) begin
      reg_lat_full = clamp_lat(value);
    end else begin
      reg_lat_econ = clamp_lat(value);
    end
  endtask

  int busy_polls = 0;

  // While CHANGE_BUSY is 1 STATUS shows the old mode, given by old_sel and
  // old_lat, or the new one in the cycles that drop the change handshake; -1
  // skips that check.
  task automatic wait_status(input int sel, input int lat, input string what, input int old_sel = -1,
                             input int old_lat = -1);
    logic [31:0] value;
    int polls;
    polls = 0;
    while (1) begin
      csr_read_reg(REG_STATUS, value);
      if (value[1] == 1'b1 && old_sel >= 0) begin
        busy_polls++;
        if ((int'(value[0]) != old_sel || int'(value[13:8]) != old_lat)
            && (int'(value[0]) != sel || int'(value[13:8]) != lat)) begin
          fail($sformatf("%s: STATUS 0x%08h during the change, the old mode is select %0d latency %0d", what,
                         value, old_sel, old_lat));
        end
      end
      if (value[1] == 1'b0 && old_sel >= 0 && (int'(value[0]) != sel || int'(value[13:8]) != lat)) begin
        fail($sformatf("%s: STATUS 0x%08h with CHANGE_BUSY clear after the MODE write, expected select %0d latency %0d",
                       what, value, sel, lat));
      end
      if (value[1] == 1'b0 && value[2] == 1'b0 && int'(value[0]) == sel && int'(value[13:8]) == lat) begin
        if (init_until_ns > $realtime) begin
          init_until_ns = $realtime;
        end
        break;
      end
      polls++;
      if (polls > 300) begin
        fail($sformatf("%s: STATUS stays 0x%08h, expected select %0d latency %0d", what, value, sel, lat));
        break;
      end
    end
  endtask

  // The controllers take the latency of the new mode when the MODE write
  // starts. A reload with an unchanged select must therefore come while the
  // engine is idle; with a new select the controllers still run the old mode.
  function automatic void set_controller_lat(input int sel, input int value);
    if (sel != 0) begin
      controller_lat_full = value;
    end else begin
      controller_lat_econ = value;
    end
  endfunction

  task automatic change_mode(input int sel);
    int new_lat;
    new_lat = sel != 0 ? reg_lat_full : reg_lat_econ;
    change_window = 1'b1;
    set_controller_lat(sel, new_lat);
    csr_write_reg(REG_MODE, sel);
    wait_status(sel, new_lat, "mode change", active_sel, active_lat);
    active_sel = sel;
    active_lat = new_lat;
    for (int c = 0; c < 4; c++) begin
      if (mem_clk_ack[c] != sel[0] || mem_clk_sel[c] != sel[0]) begin
        fail($sformatf("channel %0d select %0d acknowledge %0d after the change to %0d", c, mem_clk_sel[c],
                       mem_clk_ack[c], sel));
      end
    end
    change_window = 1'b0;
  endtask

  // The acknowledge of one controller is held back for hold_ns after its clock
  // has moved. From the new select on the ports until the release, no channel
  // may take a command and STATUS must show the old mode with CHANGE_BUSY.
  bit ack_hold_window = 1'b0;
  int held_channel = 0;
  int held_changes = 0;
  int held_polls = 0;

  task automatic change_mode_held(input int sel, input int channel, input real hold_ns);
    int new_lat;
    int waited;
    int reads;
    real moved_ns;
    logic [31:0] value;
    new_lat = sel != 0 ? reg_lat_full : reg_lat_econ;
    change_window = 1'b1;
    set_controller_lat(sel, new_lat);
    held_channel = channel;
    mem_clk_hold[channel] = 1'b1;
    csr_write_reg(REG_MODE, sel);

    // new select on the ports
    waited = 0;
    while (mem_clk_sel != {4{sel[0]}} && waited < 2000) begin
      @(posedge mclk_lo);
      waited++;
    end
    ack_hold_window = 1'b1;

    // held controller on its new clock
    while (mem_clock_running[channel] != sel[0] && waited < 2000) begin
      @(posedge mclk_lo);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("mode change to %0d: channel %0d controller clock has not moved", sel, channel));
    end
    moved_ns = $realtime;

    // STATUS while the acknowledge is held
    // A read takes its value in eclk up to about 10 ns after it starts. No read
    // starts in the last 20 ns of the hold, to keep that value inside it.
    reads = 0;
    while ($realtime - moved_ns < hold_ns - 20.0) begin
      csr_read_reg(REG_STATUS, value);
      reads++;
      if (value[1] != 1'b1 || int'(value[0]) != active_sel || int'(value[13:8]) != active_lat) begin
        fail($sformatf("STATUS 0x%08h while channel %0d holds back its clock acknowledge, expected CHANGE_BUSY with select %0d latency %0d",
                       value, channel, active_sel, active_lat));
      end
    end
    if (reads == 0) begin
      fail($sformatf("no STATUS read while channel %0d held back its clock acknowledge", channel));
    end
    held_polls += reads;
    if (moved_ns + hold_ns > $realtime) begin
      #(moved_ns + hold_ns - $realtime);
    end

    // release
    ack_hold_window = 1'b0;
    mem_clk_hold[channel] = 1'b0;
    wait_status(sel, new_lat, "mode change with a held acknowledge", active_sel, active_lat);
    active_sel = sel;
    active_lat = new_lat;
    for (int c = 0; c < 4; c++) begin
      if (mem_clk_ack[c] != sel[0] || mem_clk_sel[c] != sel[0]) begin
        fail($sformatf("channel %0d select %0d acknowledge %0d after the change to %0d with a held acknowledge", c,
                       mem_clk_sel[c], mem_clk_ack[c], sel));
      end
    end
    change_window = 1'b0;
    held_changes++;
  endtask

  // A control reset alone during a change lets the change finish with the select
  // and latency taken at the MODE write, while MODE and the latency registers
  // return to their reset values. The reset comes either soon after the MODE
  // write is acknowledged (drain) or just after the engine drives the new select
  // to the controllers (switch), and it must find the controllers still on the old
  // select, which shows that the change was busy. With at_ack the reset falls
  // 1 ps after csr_ack rises, so the control port holds mode_req with its select
  // and latency for exactly one cclk period.
  int control_reset_changes = 0;

  task automatic change_mode_control_reset(input int sel, input bit at_switch, input bit at_ack = 1'b0);
    int new_lat;
    int waited;
    logic [31:0] value;
    new_lat = sel != 0 ? reg_lat_full : reg_lat_econ;
    change_window = 1'b1;
    set_controller_lat(sel, new_lat);
    fork
      csr_write_reg(REG_MODE, sel);
      begin
        wait (csr_ack === 1'b1);
        if (at_ack) begin
          #(0.001);
        end else if (at_switch) begin
          waited = 0;
          while (mem_clk_sel != {4{sel[0]}} && waited < 2000) begin
            @(posedge mclk_lo);
            waited++;
          end
          #(random_range(0, 3000) / 1000.0);
        end else begin
          @(negedge cclk);
          #(random_range(0, 8000) / 1000.0);
        end
        if (mem_clk_ack == {4{sel[0]}}) begin
          fail($sformatf("mode change to %0d: every controller already acknowledges the new select at the control reset",
                         sel));
        end
        control_reset_ns = $realtime;
        crst_n = 1'b0;
        #(40.0);
        crst_n = 1'b1;
      end
    join
    reg_lat_full = 16;
    reg_lat_econ = 12;
    wait_status(sel, new_lat, "mode change across a control reset", active_sel, active_lat);
    active_sel = sel;
    active_lat = new_lat;
    for (int c = 0; c < 4; c++) begin
      if (mem_clk_ack[c] != sel[0] || mem_clk_sel[c] != sel[0]) begin
        fail($sformatf("channel %0d select %0d acknowledge %0d after the change to %0d across a control reset", c,
                       mem_clk_sel[c], mem_clk_ack[c], sel));
      end
    end
    csr_expect(REG_MODE, 0, "MODE after a control reset during a change");
    csr_expect(REG_LAT_FULL, 16, "LAT_FULL after a control reset during a change");
    csr_expect(REG_LAT_ECON, 12, "LAT_ECON after a control reset during a change");
    csr_read_reg(REG_STATUS, value);
    if (value[0] != sel[0] || int'(value[13:8]) != new_lat || value[1] != 1'b0) begin
      fail($sformatf("STATUS 0x%08h after a control reset during a change, expected select %0d latency %0d", value,
                     sel, new_lat));
    end
    change_window = 1'b0;
    control_reset_changes++;
  endtask

  // BUCKET MEMORIES
  logic [255:0] bucket_memory [logic [23:0]];
  logic [255:0] read_data_queue [4][$];
  longint       read_due_queue [4][$];
  longint       memory_cycle [4] = '{0, 0, 0, 0};
  logic [3:0]   cmd_valid_seen = '0;
  logic [3:0]   cmd_write_seen = '0;
  logic [3:0][21:0]  cmd_addr_seen = '0;
  logic [3:0][255:0] cmd_wdata_seen = '0;
  int memory_quiet = 0;
  longint memory_reads = 0;
  longint memory_writes = 0;

  int delete_pending [logic [103:0]];

  function automatic logic [255:0] bucket_read(input int channel, input logic [21:0] index);
    logic [23:0] address;
    address = {channel[1:0], index};
    if (bucket_memory.exists(address)) begin
      return bucket_memory[address];
    end
    return '0;
  endfunction

  function automatic void clear_memories();
    bucket_memory.delete();
    for (int c = 0; c < 4; c++) begin
      read_data_queue[c].delete();
      read_due_queue[c].delete();
    end
  endfunction

  // keys that bucket writes displace, which kicks are then moving
  bit track_displaced = 1'b0;
  logic [103:0] displaced [$];

  function automatic void memory_write(input int channel, input logic [21:0] index, input logic [255:0] data);
    logic [255:0] old;
    logic [127:0] old_slot;
    logic [127:0] new_slot;
    old = bucket_read(channel, index);
    for (int s = 0; s < 2; s++) begin
      old_slot = old[128 * s +: 128];
      new_slot = data[128 * s +: 128];
      if (new_slot[124] && bucket_index(new_slot[103:0], channel) != index) begin
        fail($sformatf("channel %0d bucket 0x%06h written with key %h, whose index is 0x%06h",
                       channel, index, new_slot[103:0], bucket_index(new_slot[103:0], channel)));
      end
      if (old_slot[124] && !new_slot[124] && !key_may_leave(old_slot[103:0])) begin
        fail($sformatf("channel %0d bucket 0x%06h slot %0d cleared while it holds stored key %h",
                       channel, index, s, old_slot[103:0]));
      end
      if (track_displaced && old_slot[124] && new_slot[124] && new_slot[103:0] != old_slot[103:0]
          && displaced.size() < 64) begin
        displaced.push_back(old_slot[103:0]);
      end
    end
    bucket_memory[{channel[1:0], index}] = data;
  endfunction

  always @(negedge mem_clock[0]) begin
    if (mem_cmd_valid == '0) begin
      memory_quiet++;
    end else begin
      memory_quiet = 0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : channel
    always @(negedge mem_clock[c]) begin
      cmd_valid_seen[c] = mem_cmd_valid[c];
      cmd_write_seen[c] = mem_cmd_write[c];
      cmd_addr_seen[c] = mem_cmd_addr[c];
      cmd_wdata_seen[c] = mem_cmd_wdata[c];
      if (checking && mem_cmd_valid[c] && mem_clk_sel[c] != mem_clk_ack[c]) begin
        fail($sformatf("channel %0d command while its controller clock is switching", c));
      end
      if (checking && mem_cmd_valid[c] && ack_hold_window) begin
        fail($sformatf("channel %0d command while channel %0d holds back its clock acknowledge", c, held_channel));
      end
    end

    always @(posedge mem_clock[c]) begin
      logic [255:0] next_data;
      memory_cycle[c]++;
      if (cmd_valid_seen[c] && checking) begin
        if (cmd_write_seen[c]) begin
          memory_writes++;
          memory_write(c, cmd_addr_seen[c], cmd_wdata_seen[c]);
        end else begin
          memory_reads++;
          read_data_queue[c].push_back(bucket_read(c, cmd_addr_seen[c]));
          read_due_queue[c].push_back(memory_cycle[c] - 1 + (mem_clk_ack[c] ? controller_lat_full : controller_lat_econ));
        end
      end
      next_data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      while (read_due_queue[c].size() != 0 && read_due_queue[c][0] < memory_cycle[c]) begin
        fail($sformatf("channel %0d read data due in cycle %0d was never driven", c, read_due_queue[c][0]));
        void'(read_due_queue[c].pop_front());
        void'(read_data_queue[c].pop_front());
      end
      if (read_due_queue[c].size() != 0 && read_due_queue[c][0] == memory_cycle[c]) begin
        next_data = read_data_queue[c].pop_front();
        void'(read_due_queue[c].pop_front());
      end
      #(0.2);
      mem_rdata[c] = next_data;
    end
  end

  // CHAIN WATCH
  // A pass reads at the ports a fixed time after its commit, so the cycles of reads on one
  // clique's buckets and on another key's buckets give the commit order of a kick and a
  // request. Every channel runs on mclk_hi in full mode, so one count serves all four.
  bit               watching = 1'b0;
  logic [3:0][21:0] chain_buckets = '0;
  logic [3:0][21:0] other_buckets = '0;
  longint           watch_cycle = 0;
  int               chain_writes = 0;
  int               trigger_writes = 0;
  longint           trigger_cycle = -1;
  longint           chain_read = -1;
  longint           other_read = -1;

  always @(posedge mem_clock[0]) begin
    watch_cycle++;
    if (watching) begin
      for (int c = 0; c < 4; c++) begin
        if (cmd_valid_seen[c] && cmd_addr_seen[c] == chain_buckets[c]) begin
          if (cmd_write_seen[c]) begin
            chain_writes++;
            if (chain_writes == trigger_writes) begin
              trigger_cycle = watch_cycle;
            end
          end else begin
            chain_read = watch_cycle;
          end
        end
        if (cmd_valid_seen[c] && !cmd_write_seen[c] && cmd_addr_seen[c] == other_buckets[c]) begin
          other_read = watch_cycle;
        end
      end
    end
  end

  // SCOREBOARD
  // Requests are applied in response order, which is request order, so a key
  // dropped at a full stash set can be taken out where it is first seen missing.
  logic [19:0] stored [logic [103:0]];
  logic [20:0] uncertain_state [logic [111:0]];
  int          uncertain_count [logic [103:0]];
  bit          dropped [logic [103:0]];
  bit          stash_cleared [logic [103:0]];  // stash keys that an engine reset removed
  int drops_seen = 0;

  function automatic bit key_may_leave(input logic [103:0] key);
    if (!stored.exists(key)) begin
      return 1'b1;
    end
    if (delete_pending.exists(key) && delete_pending[key] > 0) begin
      return 1'b1;
    end
    if (uncertain_count.exists(key)) begin
      return 1'b1;
    end
    return drop_mode;
  endfunction

  function automatic logic [20:0] present_state(input logic [103:0] key);
    return stored.exists(key) ? {1'b1, stored[key]} : 21'd0;
  endfunction

  function automatic void add_uncertain(input logic [103:0] key, input logic [20:0] state);
    int count;
    count = uncertain_count.exists(key) ? uncertain_count[key] : 0;
    for (int i = 0; i < count; i++) begin
      if (uncertain_state[{key, i[7:0]}] == state) begin
        return;
      end
    end
    if (count < 250) begin
      uncertain_state[{key, count[7:0]}] = state;
      uncertain_count[key] = count + 1;
    end
  endfunction

  // A request lost with its response may or may not have reached the table.
  function automatic void lose_request(input logic [1:0] op, input logic [103:0] key, input logic [19:0] result);
    if (op != OP_INSERT && op != OP_DELETE) begin
      return;
    end
    if (!uncertain_count.exists(key)) begin
      add_uncertain(key, present_state(key));
    end
    add_uncertain(key, op == OP_INSERT ? {1'b1, result} : 21'd0);
  endfunction

  function automatic bit resolve_uncertain(input logic [103:0] key, input logic [1:0] op,
                                           input logic [3:0] status, input logic [19:0] result);
    int count;
    logic [20:0] state;
    logic [20:0] wanted;
    bit found;
    count = uncertain_count[key];
    found = 1'b0;
    wanted = 21'd0;
    case (status)
      HIT, UPDATED, DELETED: wanted = {1'b1, result};
      default: wanted = 21'd0;
    endcase
    if (op == OP_RESERVED) begin
      return 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      state = uncertain_state[{key, i[7:0]}];
      if (state == wanted) begin
        found = 1'b1;
      end
    end
    for (int i = 0; i < count; i++) begin
      uncertain_state.delete({key, i[7:0]});
    end
    uncertain_count.delete(key);
    if (!found) begin
      return 1'b0;
    end
    if (wanted[20]) begin
      stored[key] = wanted[19:0];
    end else begin
      stored.delete(key);
    end
    return 1'b1;
  endfunction

  // REQUESTS AND RESPONSES
  typedef struct packed {
    logic         has_tag;
    logic [1:0]   op;
    logic [103:0] key;
    logic [19:0]  result;
    logic [11:0]  tag;
    logic [7:0]   pre_gap;
    logic         expect_valid;
    logic         expect_either;
    logic [3:0]   expect_status;
    logic [19:0]  expect_result;
  } request_t;

  typedef struct packed {
    request_t     request;
    logic [63:0]  accept_ps;
    logic         isolated;
    logic [15:0]  ahead;
  } record_t;

  request_t send_queue [$];
  record_t  outstanding [$];
  logic [11:0] next_tag = '0;
  int gap_percent = 0;
  int withdraw_percent = 0;
  int ready_percent = 100;
  bit random_link = 1'b0;
  int since_accept = 0;
  longint accepted_count = 0;
  longint response_count = 0;
  real last_response_ns = 0.0;
  function automatic int quiet_needed();
    return 2 * active_lat + 48;
  endfunction

  // latency bookkeeping
  bit workload_bound = 1'b0;
  int isolated_checked = 0;
  real isolated_worst_ns = 0.0;
  bit measuring = 1'b0;
  real rate_times [$];

  request_t presented = '0;
  logic req_ready_seen = 1'b0;
  logic rsp_valid_seen = 1'b0;
  logic [11:0] rsp_tag_seen = '0;
  logic [19:0] rsp_result_seen = '0;
  logic [3:0]  rsp_status_seen = '0;
  real link_reset_ns = 0.0;
  real engine_reset_ns = 0.0;
  real control_reset_ns = 0.0;

  // Tags are given by the link driver when it first presents a request.
  function automatic request_t make_request(input logic [1:0] op, input logic [103:0] key, input logic [19:0] result,
                                            input int pre_gap, input bit expect_valid, input logic [3:0] status,
                                            input logic [19:0] answer, input bit either);
    /* verilator no_inline_task */
    request_t request;
    request = '0;
    request.op = op;
    request.key = key;
    request.result = result;
    request.pre_gap = pre_gap[7:0];
    request.expect_valid = expect_valid;
    request.expect_status = status;
    request.expect_result = answer;
    request.expect_either = either;
    return request;
  endfunction

  function automatic void send(input logic [1:0] op, input logic [103:0] key,
                               input logic [19:0] result = '0, input int pre_gap = 0);
    send_queue.push_back(make_request(op, key, result, pre_gap, 1'b0, 4'h0, '0, 1'b0));
  endfunction

  function automatic void send_expect(input logic [1:0] op, input logic [103:0] key, input logic [19:0] result,
                                      input logic [3:0] status, input logic [19:0] answer, input bit either = 1'b0);
    send_queue.push_back(make_request(op, key, result, 0, 1'b1, status, answer, either));
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      MISS: return "MISS";
      HIT: return "HIT";
      INSERTED: return "INSERTED";
      UPDATED: return "UPDATED";
      KICKED: return "KICKED";
      DELETED: return "DELETED";
      ERROR: return "ERROR";
      default: return $sformatf("0x%h", status);
    endcase
  endfunction

  function automatic void accept(input request_t request);
    record_t record;
    record.request = request;
    record.accept_ps = longint'($realtime * 1000.0);
    record.ahead = outstanding.size();
    record.isolated = request.op == OP_SEARCH && outstanding.size() == 0
                      && memory_quiet >= quiet_needed() && ready_percent == 100 && !change_window
                      && $realtime > init_until_ns;
    outstanding.push_back(record);
    accepted_count++;
    if (request.op == OP_DELETE) begin
      delete_pending[request.key] = delete_pending.exists(request.key) ? delete_pending[request.key] + 1 : 1;
    end
  endfunction

  function automatic void check_latency(input record_t record);
    real latency;
    real bound;
    latency = $realtime - record.accept_ps / 1000.0;
    bound = (active_lat + 13) * eclk_period() + 6 * lclk_period;
    if (record.isolated) begin
      isolated_checked++;
      if (latency > isolated_worst_ns) begin
        isolated_worst_ns = latency;
      end
      if (latency > bound) begin
        fail($sformatf("search tag 0x%03h took %0.3f ns, bound (L+9+3) eclk + 6 lclk = %0.3f ns at L=%0d",
                       record.request.tag, latency, bound, active_lat));
      end
    end else if (workload_bound && record.request.op == OP_SEARCH) begin
      bound = bound + record.ahead * eclk_period();
      if (latency > bound) begin
        fail($sformatf("search tag 0x%03h took %0.3f ns behind %0d requests, bound %0.3f ns",
                       record.request.tag, latency, record.ahead, bound));
      end
    end
  endfunction

  function automatic void take_response(input logic [11:0] tag, input logic [19:0] result, input logic [3:0] status);
    record_t record;
    request_t request;
    logic [3:0] expected;
    logic [19:0] answer;
    bit present;
    bit either;
    logic [19:0] old;
    response_count++;
    last_response_ns = $realtime;
    if (measuring) begin
      rate_times.push_back($realtime);
    end
    if (outstanding.size() == 0) begin
      fail($sformatf("response tag 0x%03h status %s with no request outstanding", tag, status_name(status)));
      return;
    end
    record = outstanding.pop_front();
    request = record.request;
    if (tag != request.tag) begin
      fail($sformatf("response tag 0x%03h, expected 0x%03h (op %0d key %h)", tag, request.tag, request.op, request.key));
    end
    check_latency(record);
    if (request.op == OP_SEARCH && stash_cleared.exists(request.key) && status != MISS) begin
      fail($sformatf("key %h of stash set 0x%02h answers %s after the stash clear of an engine reset", request.key,
                     stash_set(request.key), status_name(status)));
    end
    if (request.op == OP_DELETE && delete_pending.exists(request.key)) begin
      delete_pending[request.key]--;
      if (delete_pending[request.key] <= 0) begin
        delete_pending.delete(request.key);
      end
    end

    if (uncertain_count.exists(request.key)) begin
      if (!resolve_uncertain(request.key, request.op, status, result)) begin
        fail($sformatf("key %h after a reset answers %s 0x%05h, which no order of its lost requests gives",
                       request.key, status_name(status), result));
      end
    end

    present = stored.exists(request.key);
    old = present ? stored[request.key] : '0;
    either = 1'b0;
    case (request.op)
      OP_SEARCH: begin
        expected = present ? HIT : MISS;
        answer = old;
      end
      OP_INSERT: begin
        expected = present ? UPDATED : INSERTED;
        either = !present;
        answer = old;
      end
      OP_DELETE: begin
        expected = present ? DELETED : MISS;
        answer = old;
      end
      default: begin
        expected = ERROR;
        answer = '0;
      end
    endcase

    if (drop_mode && present && request.op != OP_RESERVED
        && ((request.op == OP_INSERT && (status == INSERTED || status == KICKED) && result == '0)
            || (request.op != OP_INSERT && status == MISS && result == '0))) begin
      note($sformatf("key %h is missing, taken as dropped at a full stash set", request.key));
      dropped[request.key] = 1'b1;
      drops_seen++;
      stored.delete(request.key);
      present = 1'b0;
      expected = request.op == OP_INSERT ? INSERTED : MISS;
      either = request.op == OP_INSERT;
      answer = '0;
    end

    if (!(status == expected || (either && status == KICKED)) || result != answer) begin
      fail($sformatf("tag 0x%03h op %0d key %h: got %s 0x%05h, expected %s%s 0x%05h", request.tag, request.op,
                     request.key, status_name(status), result, status_name(expected), either ? " or KICKED" : "",
                     answer));
    end
    if (request.expect_valid) begin
      if (!(status == request.expect_status
            || (request.expect_either && (status == INSERTED || status == KICKED)))
          || result != request.expect_result) begin
        fail($sformatf("tag 0x%03h key %h: got %s 0x%05h, the case expects %s 0x%05h", request.tag, request.key,
                       status_name(status), result, status_name(request.expect_status), request.expect_result));
      end
    end

    case (request.op)
      OP_INSERT: stored[request.key] = request.result;
      OP_DELETE: stored.delete(request.key);
      default: ;
    endcase
  endfunction

  // requests lost to a reset
  bit loss_request = 1'b0;
  bit loss_engine = 1'b0;

  initial begin : LOSS
    record_t record;
    forever begin
      wait (loss_request);
      while (outstanding.size() != 0) begin
        record = outstanding.pop_front();
        if (!loss_engine) begin
          lose_request(record.request.op, record.request.key, record.request.result);
        end
      end
      loss_request = 1'b0;
    end
  end

  task automatic lose_outstanding(input bit engine);
    loss_engine = engine;
    loss_request = 1'b1;
    wait (!loss_request);
  endtask

  always @(negedge lclk) begin
    req_ready_seen = lnk_req_ready;
    rsp_valid_seen = lnk_rsp_valid;
    rsp_tag_seen = lnk_rsp_tag;
    rsp_result_seen = lnk_rsp_result;
    rsp_status_seen = lnk_rsp_status;
    if (checking && (!lrst_n || !erst_n)) begin
      if ((!lrst_n && $realtime - link_reset_ns > 4.0) || (!erst_n && $realtime - engine_reset_ns > 6.0)) begin
        if (lnk_req_ready === 1'b1) begin
          fail("lnk_req_ready is 1 during a link or engine reset");
        end
        if (lnk_rsp_valid === 1'b1) begin
          fail("lnk_rsp_valid is 1 during a link or engine reset");
        end
      end
    end
  end

  // LINK DRIVER AND RESPONSE SINK
  always @(posedge lclk) begin
    bit link_up;
    bit accepted;
    request_t head;
    logic [31:0] noise;
    link_up = erst_n && lrst_n;
    accepted = 1'b0;
    if (checking && link_up && lnk_req_valid && req_ready_seen) begin
      accept(presented);
      accepted = 1'b1;
      if (send_queue.size() != 0 && send_queue[0].tag == presented.tag) begin
        void'(send_queue.pop_front());
      end
    end
    if (accepted) begin
      since_accept = 0;
    end else if (since_accept < 1000) begin
      since_accept++;
    end
    if (checking && link_up && rsp_valid_seen && lnk_rsp_ready) begin
      take_response(rsp_tag_seen, rsp_result_seen, rsp_status_seen);
    end

    #(lclk_period / 4.0);
    noise = random32();
    if (random_link) begin
      lnk_req_valid = noise[0];
      lnk_req_op = noise[2:1];
      lnk_req_key = random_key();
      lnk_req_result = random_result();
      lnk_req_tag = noise[15:4];
      lnk_rsp_ready = noise[3];
    end else begin
      if (send_queue.size() != 0) begin
        if (!send_queue[0].has_tag) begin
          send_queue[0].has_tag = 1'b1;
          send_queue[0].tag = next_tag;
          next_tag++;
        end
        head = send_queue[0];
        if (lnk_req_valid && !accepted) begin
          if (chance(withdraw_percent)) begin
            lnk_req_valid = 1'b0;
          end
        end else if (since_accept < head.pre_gap || chance(gap_percent)) begin
          lnk_req_valid = 1'b0;
        end else begin
          lnk_req_valid = 1'b1;
        end
      end else begin
        lnk_req_valid = 1'b0;
      end
      if (lnk_req_valid) begin
        presented = head;
        lnk_req_op = head.op;
        lnk_req_key = head.key;
        lnk_req_result = head.result;
        lnk_req_tag = head.tag;
      end else begin
        lnk_req_op = noise[2:1];
        lnk_req_key = random_key();
        lnk_req_result = random_result();
        lnk_req_tag = noise[15:4];
      end
      lnk_rsp_ready = ready_percent >= 100 ? 1'b1 : chance(ready_percent);
    end
  end

  // WAITING
  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  task automatic wait_idle(input string what);
    real start;
    start = $realtime;
    while (send_queue.size() != 0 || outstanding.size() != 0) begin
      @(posedge lclk);
      if ($realtime - start > 40000.0) begin
        fail($sformatf("%s: %0d requests unsent and %0d unanswered after 40 us", what, send_queue.size(),
                       outstanding.size()));
        send_queue.delete();
        lose_outstanding(1'b0);
        break;
      end
    end
  endtask

  // Background kicks show only as memory commands, so quiet means no request
  // in flight and no command on the channels for a while.
  task automatic wait_quiet(input string what);
    real start;
    wait_idle(what);
    start = $realtime;
    while (memory_quiet < quiet_needed()) begin
      @(posedge lclk);
      if ($realtime - start > 40000.0) begin
        fail($sformatf("%s: memory channels still busy after 40 us", what));
        break;
      end
    end
  endtask

  // one search with nothing else in flight, checked against the latency bound
  task automatic probe(input logic [103:0] key);
    int saved;
    int checked;
    saved = ready_percent;
    ready_percent = 100;
    wait_quiet("probe");
    wait_lclk(2);
    checked = isolated_checked;
    send(OP_SEARCH, key);
    wait_idle("probe");
    if (isolated_checked == checked) begin
      fail("probe search was not taken as isolated");
    end
    ready_percent = saved;
  endtask

  // RESETS
  bit random_control = 1'b0;

  task automatic engine_reset(input real length_ns);
    engine_reset_ns = $realtime;
    erst_n = 1'b0;
    send_queue.delete();
    lose_outstanding(1'b1);
    stored.delete();
    uncertain_state.delete();
    uncertain_count.delete();
    delete_pending.delete();
    dropped.delete();
    drops_seen = 0;
    #(length_ns);
    clear_memories();
    erst_n = 1'b1;
    init_until_ns = $realtime + 300 * mclk_lo_period;
  endtask

  task automatic link_reset(input real length_ns);
    link_reset_ns = $realtime;
    lrst_n = 1'b0;
    lose_outstanding(1'b0);
    #(length_ns);
    lrst_n = 1'b1;
  endtask

  task automatic power_up(input bit random_start);
    checking = 1'b0;
    if (random_start) begin
      // power-up reset, then random traffic and register writes
      #(40.0);
      erst_n = 1'b1;
      lrst_n = 1'b1;
      crst_n = 1'b1;
      random_link = 1'b1;
      random_control = 1'b1;
      #(random_range(30, 90) * 1.0 + random_range(0, 999) / 1000.0);
    end
    engine_reset_ns = $realtime;
    link_reset_ns = $realtime;
    control_reset_ns = $realtime;
    erst_n = 1'b0;
    lrst_n = 1'b0;
    crst_n = 1'b0;
    random_control = 1'b0;
    #(1.0);
    random_link = 1'b0;
    lnk_req_valid = 1'b0;
    csr_req = 1'b0;
    #(40.0 + random_range(0, 999) / 1000.0);
    send_queue.delete();
    outstanding.delete();
    stored.delete();
    uncertain_state.delete();
    uncertain_count.delete();
    delete_pending.delete();
    clear_memories();
    reg_lat_full = 16;
    reg_lat_econ = 12;
    active_sel = 0;
    active_lat = 12;
    controller_lat_econ = 12;
    checking = 1'b1;
    erst_n = 1'b1;
    lrst_n = 1'b1;
    crst_n = 1'b1;
    init_until_ns = $realtime + 300 * mclk_lo_period;
    wait_status(0, 12, "power-up");
  endtask

  always @(posedge cclk) begin
    logic [31:0] noise;
    if (random_control) begin
      #(cclk_period / 4.0);
      noise = random32();
      csr_req = noise[0];
      csr_write = noise[1];
      csr_addr = {noise[31:22], noise[5:2], 2'b00};
      csr_wdata = random32();
    end
  end

  // FINAL TABLE CHECK
  task automatic check_table(input string what);
    int found;
    int stash_keys;
    int stash_per_set [256];
    logic [255:0] bucket;
    logic [127:0] slot;
    logic [103:0] key;
    logic [103:0] missing [$];
    logic [31:0] value;
    logic [31:0] ovf_key [4];

    wait_quiet(what);
    foreach (uncertain_count[k]) begin
      missing.push_back(k);
    end
    while (missing.size() != 0) begin
      send(OP_SEARCH, missing.pop_front());
    end
    wait_quiet(what);

    for (int s = 0; s < 256; s++) begin
      stash_per_set[s] = 0;
    end
    stash_keys = 0;
    foreach (stored[k]) begin
      found = 0;
      for (int c = 0; c < 4; c++) begin
        bucket = bucket_read(c, bucket_index(k, c));
        for (int s = 0; s < 2; s++) begin
          slot = bucket[128 * s +: 128];
          if (slot[124] && slot[103:0] == k) begin
            found++;
            if (slot[123:104] != stored[k]) begin
              fail($sformatf("%s: key %h holds result 0x%05h in channel %0d, stored 0x%05h", what, k,
                             slot[123:104], c, stored[k]));
            end
          end
        end
      end
      if (found > 1) begin
        fail($sformatf("%s: key %h lies in %0d slots", what, k, found));
      end
      if (found == 0) begin
        missing.push_back(k);
        stash_per_set[stash_set(k)]++;
        stash_keys++;
      end
    end

    foreach (bucket_memory[address]) begin
      for (int s = 0; s < 2; s++) begin
        slot = bucket_memory[address][128 * s +: 128];
        key = slot[103:0];
        if (slot[124] && !stored.exists(key)) begin
          fail($sformatf("%s: channel %0d bucket 0x%06h holds key %h, which is not stored", what,
                         address[23:22], address[21:0], key));
        end
      end
    end

    for (int s = 0; s < 256; s++) begin
      if (stash_per_set[s] > 4) begin
        fail($sformatf("%s: %0d stored keys of stash set 0x%02h are in no bucket", what, stash_per_set[s], s));
      end
    end
    note($sformatf("%s: %0d keys stored, %0d in the stash", what, stored.num(), stash_keys));

    // keys in no bucket must be found in the stash
    while (missing.size() != 0) begin
      send(OP_SEARCH, missing.pop_front());
    end
    wait_quiet(what);

    csr_read_reg(REG_OVF_COUNT, value);
    if (value[15:0] != drops_seen[15:0]) begin
      fail($sformatf("%s: OVF_COUNT is %0d, the bench saw %0d keys dropped", what, value[15:0], drops_seen));
    end
    csr_read_reg(REG_STATUS, value);
    if (value[3] != (drops_seen != 0)) begin
      fail($sformatf("%s: STATUS.OVERFLOW is %0d with %0d drops", what, value[3], drops_seen));
    end
    if (drops_seen != 0) begin
      for (int i = 0; i < 4; i++) begin
        csr_read_reg(REG_OVF_KEY0 + 4 * i, ovf_key[i]);
      end
      key = {ovf_key[3][7:0], ovf_key[2], ovf_key[1], ovf_key[0]};
      if (!dropped.exists(key)) begin
        fail($sformatf("%s: OVF_KEY holds %h, which is not a dropped key", what, key));
      end
    end
  endtask

  // CASE FILES
  logic [199:0] hash_vectors [64];
  logic [199:0] clique_words [CLIQUES * CLIQUE_KEYS];
  logic [167:0] directed_words [DIRECTED_DEPTH + 1];

  function automatic logic [103:0] clique_key(input int clique, input int number);
    return clique_words[clique * CLIQUE_KEYS + number][103:0];
  endfunction

  task automatic load_cases();
    logic [199:0] word;
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    $readmemh("tests/cases/cliques.hex", clique_words);
    $readmemh("tests/cases/directed.hex", directed_words);
    for (int i = 0; i < 64 + CLIQUES * CLIQUE_KEYS; i++) begin
      word = i < 64 ? hash_vectors[i] : clique_words[i - 64];
      for (int c = 0; c < 4; c++) begin
        if (bucket_index(word[103:0], c) != word[104 + 22 * c +: 22]) begin
          fail($sformatf("case hash: key %h channel %0d index 0x%06h, the model gives 0x%06h", word[103:0], c,
                         bucket_index(word[103:0], c), word[104 + 22 * c +: 22]));
        end
      end
      if (stash_set(word[103:0]) != word[199:192]) begin
        fail($sformatf("case hash: key %h stash set 0x%02h, the model gives 0x%02h", word[103:0],
                       stash_set(word[103:0]), word[199:192]));
      end
    end
    if (directed_words[0] == '0 || directed_words[0] > DIRECTED_DEPTH) begin
      fail("tests/cases/directed.hex holds no cases");
    end
  endtask

  task automatic run_directed();
    logic [167:0] word;
    for (int i = 1; i <= int'(directed_words[0]); i++) begin
      word = directed_words[i];
      send_expect(word[165:164], word[163:60], word[59:40], word[27:24], word[23:4], word[0]);
    end
    wait_idle("directed cases");
  endtask

  // TRAFFIC TASKS
  logic [103:0] key_pool [$];

  function automatic logic [103:0] pool_key();
    return key_pool[random_range(0, key_pool.size() - 1)];
  endfunction

  function automatic void random_requests(input int count, input int insert_percent, input int delete_percent,
                                          input int miss_percent);
    int pick;
    logic [103:0] key;
    for (int i = 0; i < count; i++) begin
      pick = random_range(0, 99);
      key = chance(miss_percent) || key_pool.size() == 0 ? random_key() : pool_key();
      if (pick < insert_percent) begin
        send(OP_INSERT, key, random_result());
        if (key_pool.size() < 4096) begin
          key_pool.push_back(key);
        end
      end else if (pick < insert_percent + delete_percent) begin
        send(OP_DELETE, key);
      end else if (pick < insert_percent + delete_percent + 2) begin
        send(OP_RESERVED, key, random_result());
      end else begin
        send(OP_SEARCH, key);
      end
    end
  endfunction

  task automatic fill_clique(input int clique, input int count);
    for (int i = 0; i < count; i++) begin
      send_expect(OP_INSERT, clique_key(clique, i), random_result(), i < 8 ? INSERTED : KICKED, '0);
    end
  endtask

  function automatic void search_cliques(input int first, input int last, input int keys);
    for (int c = first; c <= last; c++) begin
      for (int i = 0; i < keys; i++) begin
        send(OP_SEARCH, clique_key(c, i));
      end
    end
  endfunction

  task automatic measure_rate(input int searches, input int hit_percent, output real rate_mps);
    rate_times.delete();
    for (int i = 0; i < searches; i++) begin
      send(OP_SEARCH, chance(hit_percent) && key_pool.size() != 0 ? pool_key() : random_key());
    end
    measuring = 1'b1;
    wait_idle("rate measurement");
    measuring = 1'b0;
    rate_mps = fitted_rate();
  endtask

  // responses per microsecond over rate_times, leaving out the first 64
  function automatic real fitted_rate();
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real slope;
    int n;
    int first;
    first = 64;
    n = rate_times.size() - first;
    if (n < 100) begin
      fail($sformatf("rate measurement saw only %0d responses", rate_times.size()));
      return 0.0;
    end
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    for (int i = 0; i < n; i++) begin
      sum_x += i;
      sum_y += rate_times[first + i];
      sum_xx += 1.0 * i * i;
      sum_xy += i * rate_times[first + i];
    end
    slope = (n * sum_xy - sum_x * sum_y) / (n * sum_xx - sum_x * sum_x);
    return 1000.0 / slope;
  endfunction

  // INSERT RATE COUNT
  // A pass that commits reads on all four channels in one cycle, so a cycle with
  // four read commands on the ports counts one pass. The window opens at the
  // 300th such pass and closes at the 1,500th.
  localparam int RATE_SKIP = 300;
  localparam int RATE_PASSES = 1200;
  bit rate_counting = 1'b0;
  longint rate_cycle = 0;
  longint rate_reads = 0;
  longint rate_open_cycle = 0;
  longint rate_close_cycle = 0;

  always @(negedge mem_clock[0]) begin
    if (rate_counting) begin
      rate_cycle++;
      if (mem_cmd_valid == 4'hF && mem_cmd_write == 4'h0) begin
        rate_reads++;
        if (rate_reads == RATE_SKIP) begin
          rate_open_cycle = rate_cycle;
        end
        if (rate_reads == RATE_SKIP + RATE_PASSES) begin
          rate_close_cycle = rate_cycle;
        end
      end
    end
  end

  // stored keys that lie in no bucket, so in the stash
  function automatic void stash_residents(ref logic [103:0] keys [$]);
    logic [255:0] bucket;
    logic [127:0] slot;
    bit found;
    keys.delete();
    foreach (stored[k]) begin
      found = 1'b0;
      for (int c = 0; c < 4; c++) begin
        bucket = bucket_read(c, bucket_index(k, c));
        for (int s = 0; s < 2; s++) begin
          slot = bucket[128 * s +: 128];
          if (slot[124] && slot[103:0] == k) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        keys.push_back(k);
      end
    end
  endfunction

  // TESTS
  task automatic test_workload();
    real rate;
    set_latency(1'b1, 16);
    change_mode(1);
    for (int i = 0; i < 192; i++) begin
      key_pool.push_back(random_key());
      send(OP_INSERT, key_pool[i], random_result());
    end
    wait_quiet("workload fill");
    probe(key_pool[0]);
    ready_percent = 100;
    gap_percent = 0;
    workload_bound = 1'b1;
    measure_rate(3600, 75, rate);
    workload_bound = 1'b0;
    $display("FIGURE search_mps %0.1f", rate);
    if (rate < 1000.0 / mclk_hi_period * 0.999) begin
      fail($sformatf("search rate %0.1f M/s at L=16 in full mode, one search per eclk cycle is %0.1f M/s",
                     rate, 1000.0 / mclk_hi_period));
    end

    // A bucket write waits for a free command slot, so a sustained search
    // stream must leave room for the writes of inserts, or the lock entries fill.
    // Each insert costs its own pass and one bubble for its write.
    workload_bound = 1'b1;
    rate_times.delete();
    for (int i = 0; i < 1600; i++) begin
      if (i % 40 == 20) begin
        send(OP_INSERT, random_key(), random_result());
      end
      send(OP_SEARCH, pool_key());
    end
    measuring = 1'b1;
    wait_idle("inserts in sustained searches");
    measuring = 1'b0;
    workload_bound = 1'b0;
    rate = fitted_rate();
    note($sformatf("%0.1f M/s with one insert in 41 requests", rate));
    if (rate < 0.99 * 1000.0 / mclk_hi_period * 41.0 / 42.0) begin
      fail($sformatf("rate %0.1f M/s with one insert in 41 requests, one read and one write slot each is %0.1f M/s",
                     rate, 1000.0 / mclk_hi_period * 41.0 / 42.0));
    end
    probe(random_key());
  endtask

  // DELETE CLAIM AT A HIGH LOCK ENTRY
  // A chain of 32 kicks from lock entry 0 ends in a full stash set. Nineteen deletes of
  // absent keys then take entries 1 to 19, and the last request, a delete, takes entry 20.
  // It is sent a given number of lclk cycles after the chain's 30th bucket write. Each
  // delete of an absent key holds its entry until its decision, L + 3 cycles after its
  // commit, so the latency is raised to keep the nineteen busy.
  localparam int CLAIM_LATENCY = 32;
  localparam int CLAIM_FILLERS = 19;
  localparam int CLAIM_TRIGGER = 30;
  localparam int CLAIM_DELAY = 60;
  localparam int CLAIM_SET_CLIQUES [2] = '{7, 9};

  function automatic logic [103:0] absent_clique_key(input int clique);
    for (int i = 0; i < CLIQUE_KEYS; i++) begin
      if (!stored.exists(clique_key(clique, i))) begin
        return clique_key(clique, i);
      end
    end
    return '0;
  endfunction

  task automatic claim_chain(input int clique, input logic [103:0] last, input int delay,
                             output longint last_offset, output longint kick_offset);
    logic [103:0] key;
    logic [103:0] filler;
    real start;
    key = absent_clique_key(clique);
    if (key == '0) begin
      fail($sformatf("clique %0d has no key left to start a chain", clique));
    end
    for (int c = 0; c < 4; c++) begin
      chain_buckets[c] = bucket_index(key, c);
      other_buckets[c] = bucket_index(last, c);
    end
    chain_writes = 0;
    trigger_writes = CLAIM_TRIGGER;
    trigger_cycle = -1;
    chain_read = -1;
    other_read = -1;
    watching = 1'b1;
    send_expect(OP_INSERT, key, random_result(), KICKED, '0);
    start = $realtime;
    while (trigger_cycle < 0 && $realtime - start < 20000.0) begin
      @(posedge lclk);
    end
    if (trigger_cycle < 0) begin
      fail($sformatf("the chain of clique %0d wrote %0d buckets, fewer than %0d", clique, chain_writes,
                     CLAIM_TRIGGER));
    end
    repeat (delay) @(posedge lclk);
    for (int i = 0; i < CLAIM_FILLERS; i++) begin
      filler = random_key();
      while (stash_set(filler) == stash_set(key)) begin
        filler = random_key();
      end
      send(OP_DELETE, filler);
    end
    send(OP_DELETE, last);
    wait_quiet("chain against a delete");
    watching = 1'b0;
    last_offset = other_read - trigger_cycle;
    kick_offset = chain_read - trigger_cycle;
    if (other_read < 0 || chain_read < 0) begin
      fail("no read of the deleted key or of the chain's buckets seen at the ports");
    end
  endtask

  // search of every key of the two cliques
  task automatic claim_check(input string what);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < CLIQUE_KEYS; i++) begin
        send(OP_SEARCH, clique_key(CLAIM_SET_CLIQUES[k], i));
      end
    end
    wait_quiet(what);
  endtask

  task automatic test_stash_claim();
    logic [103:0] residents [$];
    logic [103:0] in_set [2][$];
    logic [103:0] last;
    logic [7:0] set;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint last_offset;
    longint kick_offset;
    int reference_kick;
    int planned;
    int delay;
    int chain;
    int reached;
    int drops_before;

    // fill and four victims in the shared set
    set = stash_set(clique_key(CLAIM_SET_CLIQUES[0], 0));
    fill_clique(CLAIM_SET_CLIQUES[0], 8);
    fill_clique(CLAIM_SET_CLIQUES[1], 8);
    wait_quiet("claim cliques fill");
    for (int round = 0; round < 2; round++) begin
      send_expect(OP_INSERT, clique_key(CLAIM_SET_CLIQUES[0], 8 + round), random_result(), KICKED, '0);
      send_expect(OP_INSERT, clique_key(CLAIM_SET_CLIQUES[1], 8 + round), random_result(), KICKED, '0);
      wait_quiet("claim set fill");
    end
    set_latency(1'b1, CLAIM_LATENCY);
    change_mode(1);

    // Reference: the last request deletes an absent key, so the set stays full and the
    // chain's last victim must be dropped. It also times the last kick against the trigger.
    drop_mode = 1'b1;
    drops_before = drops_seen;
    csr_read_reg(REG_OVF_COUNT, count_before);
    last = random_key();
    while (stash_set(last) == set) begin
      last = random_key();
    end
    claim_chain(CLAIM_SET_CLIQUES[0], last, CLAIM_DELAY, last_offset, kick_offset);
    claim_check("claim reference");
    csr_read_reg(REG_OVF_COUNT, count_after);
    if (count_after[15:0] != count_before[15:0] + 16'd1 || drops_seen != drops_before + 1) begin
      fail($sformatf("chain into the full set 0x%02h: OVF_COUNT %0d to %0d and %0d keys found missing, one drop expected",
                     set, count_before[15:0], count_after[15:0], drops_seen - drops_before));
    end
    reference_kick = int'(kick_offset);
    planned = reference_kick - int'(last_offset) - 1;
    note($sformatf("claim reference: last kick %0d and last delete %0d cycles after the trigger", kick_offset,
                   last_offset));

    // Deletes of a key in the set from about four cycles before the last kick to a few
    // after it. A delete that commits first frees its way for the kick, so the chain's
    // last victim must be kept. A kick that commits first may drop it.
    delay = CLAIM_DELAY + (planned - 3) * 17 / 16;    // lclk cycles per eclk cycle, about 17/16
    reached = 0;
    for (int step = 0; step < 7; step++) begin
      stash_residents(residents);
      for (int k = 0; k < 2; k++) begin
        in_set[k].delete();
        foreach (residents[i]) begin
          for (int n = 0; n < CLIQUE_KEYS; n++) begin
            if (residents[i] == clique_key(CLAIM_SET_CLIQUES[k], n)) begin
              in_set[k].push_back(residents[i]);
            end
          end
        end
      end
      if (in_set[0].size() + in_set[1].size() < 4) begin
        chain = in_set[0].size() <= in_set[1].size() ? 0 : 1;
        send_expect(OP_INSERT, absent_clique_key(CLAIM_SET_CLIQUES[chain]), random_result(), KICKED, '0);
        wait_quiet("claim set refill");
        step--;
        continue;
      end
      chain = in_set[0].size() < in_set[1].size() ? 0 : in_set[0].size() > in_set[1].size() ? 1 : step % 2;
      last = in_set[1 - chain][0];
      drop_mode = 1'b0;
      drops_before = drops_seen;
      csr_read_reg(REG_OVF_COUNT, count_before);
      claim_chain(CLAIM_SET_CLIQUES[chain], last, delay + step - 3, last_offset, kick_offset);
      planned = reference_kick - int'(last_offset) - 1;
      drop_mode = kick_offset < last_offset;
      claim_check("delete against the last kick");
      csr_read_reg(REG_OVF_COUNT, count_after);
      note($sformatf("claim step %0d: delete %0d and last kick %0d cycles after the trigger, %0d planned, OVF_COUNT %0d to %0d",
                     step, last_offset, kick_offset, planned, count_before[15:0], count_after[15:0]));
      if (last_offset < kick_offset && count_after[15:0] != count_before[15:0]) begin
        fail($sformatf("a victim was dropped at stash set 0x%02h although the delete of %h committed %0d cycles before the chain's last kick",
                       set, last, kick_offset - last_offset));
      end
      if (planned >= 1 && planned <= 4) begin
        reached++;
      end
    end
    drop_mode = 1'b0;
    if (reached == 0) begin
      fail("no delete came 1 to 4 cycles ahead of the last kick as the reference timed it");
    end
  endtask

  task automatic test_stash();
    logic [103:0] residents [$];
    logic [31:0] value;
    logic [31:0] ovf_high;
    logic [31:0] ovf_words [4];
    logic [103:0] ovf_key;
    set_latency(1'b1, 8);
    change_mode(1);

    // two chains into one stash set
    fill_clique(0, 8);
    fill_clique(1, 8);
    wait_quiet("clique fill");
    send_expect(OP_INSERT, clique_key(0, 8), random_result(), KICKED, '0);
    send_expect(OP_INSERT, clique_key(1, 8), random_result(), KICKED, '0);
    for (int round = 0; round < 12; round++) begin
      search_cliques(0, 1, 9);
    end
    wait_quiet("two chains");
    send_expect(OP_INSERT, clique_key(0, 9), random_result(), KICKED, '0);
    send_expect(OP_INSERT, clique_key(1, 9), random_result(), KICKED, '0);
    for (int round = 0; round < 12; round++) begin
      search_cliques(0, 1, 10);
    end
    wait_quiet("stash set full");
    csr_expect(REG_OVF_COUNT, 0, "four victims in one set");
    csr_read_reg(REG_STATUS, value);
    if (value[3]) begin
      fail("STATUS.OVERFLOW set with four victims in a four-way set");
    end

    // overflow of the full set
    drop_mode = 1'b1;
    send_expect(OP_INSERT, clique_key(0, 10), random_result(), KICKED, '0);
    for (int round = 0; round < 10; round++) begin
      search_cliques(0, 1, 11);
    end
    wait_quiet("first overflow");
    search_cliques(0, 1, 11);
    wait_quiet("first overflow");
    if (drops_seen != 1) begin
      fail($sformatf("%0d keys found missing after one chain into a full stash set", drops_seen));
    end
    csr_expect(REG_OVF_COUNT, 1, "first overflow");
    csr_read_reg(REG_OVF_KEY0, ovf_words[0]);
    csr_read_reg(REG_OVF_KEY1, ovf_words[1]);
    csr_read_reg(REG_OVF_KEY2, ovf_words[2]);
    csr_read_reg(REG_OVF_KEY3, ovf_words[3]);
    ovf_key = {ovf_words[3][7:0], ovf_words[2], ovf_words[1], ovf_words[0]};
    if (!dropped.exists(ovf_key)) begin
      fail($sformatf("OVF_KEY holds %h after the first overflow, which is not the dropped key", ovf_key));
    end
    if (ovf_words[3][31:28] != 4'd0) begin
      fail($sformatf("OVF_KEY3 reads 0x%08h, bits 31:28 must be 0", ovf_words[3]));
    end
    send_expect(OP_INSERT, clique_key(1, 10), random_result(), KICKED, '0);
    send_expect(OP_INSERT, clique_key(0, 11), random_result(), KICKED, '0);
    for (int round = 0; round < 10; round++) begin
      search_cliques(0, 1, 12);
    end
    wait_quiet("second overflow");
    search_cliques(0, 1, 12);
    wait_quiet("second overflow");
    if (drops_seen != 3) begin
      fail($sformatf("%0d keys found missing after three chains into a full stash set", drops_seen));
    end
    csr_expect(REG_OVF_COUNT, 3, "three chains into a full set");
    csr_read_reg(REG_OVF_KEY0, value);
    csr_read_reg(REG_OVF_KEY3, ovf_high);
    if (ovf_high[27:8] == '0 && value == '0) begin
      fail("OVF_KEY and its result read 0 after an overflow");
    end

    // overflow registers clear
    csr_write_reg(REG_OVF_COUNT, random32());
    csr_expect(REG_OVF_COUNT, 0, "OVF_COUNT write");
    for (int i = 0; i < 4; i++) begin
      csr_expect(REG_OVF_KEY0 + 4 * i, 0, "OVF_KEY after clear");
    end
    csr_read_reg(REG_STATUS, value);
    if (value[3]) begin
      fail("STATUS.OVERFLOW stays set after the OVF_COUNT write");
    end
    dropped.delete();
    drops_seen = 0;
    drop_mode = 1'b0;

    // update, delete and search of keys in the stash
    wait_quiet("stash residents");
    stash_residents(residents);
    if (residents.size() < 2) begin
      fail($sformatf("%0d keys lie in the stash after the chains, expected at least 2", residents.size()));
    end else begin
      send_expect(OP_INSERT, residents[0], 20'hA5A5A, UPDATED, stored[residents[0]]);
      send_expect(OP_DELETE, residents[1], '0, DELETED, stored[residents[1]]);
      send_expect(OP_SEARCH, residents[1], '0, MISS, '0);
      send_expect(OP_SEARCH, residents[0], '0, HIT, 20'hA5A5A);
      send(OP_INSERT, residents[1], random_result());
      send(OP_SEARCH, residents[1]);
      wait_quiet("stash residents");
    end
    test_stash_claim();
    probe(clique_key(0, 0));
  endtask

  task automatic test_update();
    logic [103:0] key;
    logic [255:0] bucket;
    run_directed();
    for (int i = 0; i < 48; i++) begin
      key_pool.push_back(random_key());
    end
    gap_percent = 30;
    random_requests(600, 35, 25, 10);
    wait_idle("random updates");

    // updates and deletes of keys that chains are moving
    fill_clique(4, 8);
    wait_quiet("clique fill");
    for (int round = 0; round < 3; round++) begin
      gap_percent = 0;
      // after the first round a delete or a victim in the stash may leave a slot free
      send_expect(OP_INSERT, clique_key(4, 8 + round), random_result(), KICKED, '0, round != 0);
      for (int i = 0; i < 8 + round; i++) begin
        send(OP_INSERT, clique_key(4, i), random_result());
        send(OP_SEARCH, clique_key(4, random_range(0, 8 + round)));
      end
      send(OP_DELETE, clique_key(4, random_range(0, 7)));
      send(OP_DELETE, clique_key(4, 8 + round));
      for (int i = 0; i < 30; i++) begin
        send(OP_SEARCH, clique_key(4, random_range(0, 10)));
      end
      send(OP_INSERT, clique_key(4, 8 + round), random_result());
      wait_idle("mid-chain updates");
    end
    wait_quiet("mid-chain updates");

    // Cliques 2 and 3 share their channel 0 and 1 buckets. Clique 3 keeps
    // only its keys there, so a kick of one of them finds room in its own
    // channel 2 and 3 buckets.
    fill_clique(3, 8);
    wait_quiet("common buckets fill");
    for (int i = 0; i < 8; i++) begin
      key = clique_key(3, i);
      for (int c = 2; c < 4; c++) begin
        bucket = bucket_read(c, bucket_index(key, c));
        for (int s = 0; s < 2; s++) begin
          if (bucket[128 * s + 124] && bucket[128 * s +: 104] == key) begin
            send_expect(OP_DELETE, key, '0, DELETED, stored[key]);
          end
        end
      end
    end
    wait_quiet("common buckets fill");
    for (int i = 0; i < 8; i++) begin
      send(OP_INSERT, clique_key(2, i), random_result());
      search_cliques(2, 3, 8);
    end
    wait_quiet("kicks into the other buckets");
    probe(clique_key(4, 0));
  endtask

  task automatic test_order();
    bit set_taken [CLIQUES];
    longint chase_start;
    int max_gap;
    logic [103:0] key;
    set_latency(1'b1, 16);
    change_mode(1);
    max_gap = active_lat + 3 + 4;

    // search against insert or delete at every gap
    for (int gap = 0; gap <= max_gap; gap++) begin
      key = random_key();
      send(OP_SEARCH, key);
      send(OP_INSERT, key, random_result(), gap);
      wait_idle("search then insert");
      send(OP_SEARCH, key);
      send(OP_INSERT, key, random_result(), gap);
      wait_idle("search then update");
      send(OP_SEARCH, key);
      send(OP_DELETE, key, '0, gap);
      wait_idle("search then delete");
      send(OP_INSERT, key, random_result());
      send(OP_SEARCH, key, '0, gap);
      wait_idle("insert then search");
      send(OP_DELETE, key);
      send(OP_SEARCH, key, '0, gap);
      wait_idle("delete then search");
    end

    // every lock entry busy under sustained inserts
    for (int c = 4; c < CLIQUES; c++) begin
      fill_clique(c, 8);
    end
    wait_quiet("clique fill");
    for (int c = 4; c < CLIQUES; c++) begin
      send_expect(OP_INSERT, clique_key(c, 8), random_result(), KICKED, '0);
    end
    for (int i = 0; i < 120; i++) begin
      key = random_key();
      key_pool.push_back(key);
      send(OP_INSERT, key, random_result());
      send(OP_SEARCH, clique_key(random_range(4, CLIQUES - 1), random_range(0, 8)));
    end
    wait_quiet("lock table full");

    // second chains into the same stash sets, from every lock entry
    for (int c = 4; c < CLIQUES; c++) begin
      send_expect(OP_INSERT, clique_key(c, 9), random_result(), KICKED, '0);
    end
    for (int i = 0; i < 40; i++) begin
      send(OP_SEARCH, clique_key(random_range(4, CLIQUES - 1), random_range(0, 9)));
    end
    wait_quiet("second chains");

    // Third chains, with a search of every key that a kick displaces, so that
    // it is found while it moves. A clique whose stash set another clique in
    // use also takes has filled it already.
    displaced.delete();
    track_displaced = 1'b1;
    chase_start = accepted_count;
    for (int c = 4; c < CLIQUES; c++) begin
      set_taken[c] = 1'b0;
      for (int other = 2; other < CLIQUES; other++) begin
        if (other != c && stash_set(clique_key(other, 0)) == stash_set(clique_key(c, 0))) begin
          set_taken[c] = 1'b1;
        end
      end
      if (!set_taken[c]) begin
        send(OP_INSERT, clique_key(c, 10), random_result());
      end
    end
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge lclk);
      if (displaced.size() != 0) begin
        send(OP_SEARCH, displaced.pop_front());
      end
    end
    track_displaced = 1'b0;
    note($sformatf("%0d requests while the chains moved keys", accepted_count - chase_start));
    wait_quiet("third chains");

    // updates and deletes among the moved keys, in stash sets with room
    for (int i = 0; i < 400; i++) begin
      int c;
      c = random_range(4, CLIQUES - 1);
      while (set_taken[c]) begin
        c = random_range(4, CLIQUES - 1);
      end
      key = clique_key(c, random_range(0, 10));
      case (random_range(0, 9))
        0: send(OP_INSERT, key, random_result());
        1: send(OP_DELETE, key);
        default: send(OP_SEARCH, key);
      endcase
    end
    wait_quiet("updates among moved keys");

    // two chains that wait on each other's buckets
    fill_clique(2, 8);
    wait_quiet("mutual wait fill");
    for (int i = 0; i < 4; i++) begin
      send(OP_INSERT, clique_key(3, i), random_result());
    end
    wait_quiet("mutual wait fill");
    send_expect(OP_INSERT, clique_key(2, 8), random_result(), KICKED, '0);
    send(OP_INSERT, clique_key(3, 4), random_result());
    send_expect(OP_INSERT, clique_key(2, 9), random_result(), KICKED, '0);
    send(OP_INSERT, clique_key(3, 5), random_result());
    for (int round = 0; round < 6; round++) begin
      search_cliques(2, 3, 10);
    end
    probe(clique_key(2, 0));
  endtask

  // Chains from many lock entries at once, so that stash writes of low and
  // high entries wait together behind a search stream, with searches of the
  // keys the chains move. The cliques taken have stash sets of their own.
  task automatic test_chains();
    int cliques [$];
    int shared;
    int c;
    int first;
    logic [103:0] key;
    logic [103:0] residents [$];
    logic [103:0] spare [$];
    logic [103:0] movers [$];
    logic [103:0] first_key;
    logic [103:0] second_key;
    int low;
    set_latency(1'b1, 8);
    change_mode(1);
    for (int k = 4; k < CLIQUES; k++) begin
      shared = 0;
      for (int other = 0; other < CLIQUES; other++) begin
        if (other != k && stash_set(clique_key(other, 0)) == stash_set(clique_key(k, 0))) begin
          shared++;
        end
      end
      if (shared == 0) begin
        cliques.push_back(k);
        fill_clique(k, 8);
      end
    end
    wait_quiet("clique fill");

    // four chains into each set, each round from a new first clique
    for (int round = 0; round < 4; round++) begin
      first = random_range(0, cliques.size() - 1);
      for (int i = 0; i < cliques.size(); i++) begin
        c = cliques[(first + i) % cliques.size()];
        send_expect(OP_INSERT, clique_key(c, 8 + round), random_result(), KICKED, '0);
      end
      for (int i = 0; i < 1600; i++) begin
        c = cliques[random_range(0, cliques.size() - 1)];
        send(OP_SEARCH, clique_key(c, random_range(0, 8 + round)));
      end
      wait_quiet("chains into the stash");
    end

    // updates and deletes of stash keys, with other stash writes around them
    for (int round = 0; round < 6; round++) begin
      stash_residents(residents);
      if (residents.size() == 0) begin
        fail("no stored key lies in the stash after the chains");
        break;
      end
      residents.shuffle();
      for (int i = 0; i < residents.size() && i < 24; i++) begin
        key = residents[i];
        case (random_range(0, 4))
          0: send(OP_DELETE, key);
          1: send(OP_SEARCH, key);
          default: send(OP_INSERT, key, random_result());
        endcase
        for (int j = random_range(0, 2); j > 0; j--) begin
          send(OP_SEARCH, residents[random_range(0, residents.size() - 1)]);
        end
      end
      for (int i = 0; i < 60; i++) begin
        send(OP_SEARCH, residents[random_range(0, residents.size() - 1)]);
      end
      wait_quiet("stash updates");
      foreach (cliques[k]) begin
        for (int i = 8; i < 12; i++) begin
          key = clique_key(cliques[k], i);
          if (!stored.exists(key) && chance(30)) begin
            send(OP_INSERT, key, random_result());
          end
        end
      end
      wait_quiet("stash refill");
    end

    // Chains from entries 0 to 11, while updates of the stash keys of the
    // other cliques take the entries above. Each chain clique first gets a
    // free stash way and a key it never held.
    for (int pass = 0; pass < 2; pass++) begin
      wait_quiet("stash refill");
      stash_residents(spare);
      for (int k = 0; k < 12; k++) begin
        residents.delete();
        for (int i = 0; i < spare.size(); i++) begin
          if (stash_set(spare[i]) == stash_set(clique_key(cliques[k], 0))) begin
            residents.push_back(spare[i]);
          end
        end
        if (residents.size() == 4) begin
          send(OP_DELETE, residents[0]);
        end
      end
      wait_quiet("stash ways for the last chains");
      stash_residents(spare);
      movers.delete();
      for (int k = 12; k < cliques.size(); k++) begin
        for (int i = 0; i < spare.size(); i++) begin
          if (stash_set(spare[i]) == stash_set(clique_key(cliques[k], 0))) begin
            movers.push_back(spare[i]);
          end
        end
      end
      for (int k = 0; k < 12; k++) begin
        send_expect(OP_INSERT, clique_key(cliques[k], 12 + pass), random_result(), KICKED, '0);
      end
      for (int i = 0; i < 900; i++) begin
        if (movers.size() != 0 && chance(20)) begin
          send(OP_INSERT, movers[random_range(0, movers.size() - 1)], random_result());
        end
        c = cliques[random_range(0, 11)];
        send(OP_SEARCH, clique_key(c, random_range(0, 12 + pass)));
      end
      wait_quiet("last chains");
    end

    // Two stash updates that wait together from lock entries far apart, one of entries 0
    // to 10 and entry 12, with deletes of absent keys in the entries between, so entry 11
    // waits for no write. The searches behind keep every stash cycle busy until a bubble.
    set_latency(1'b1, 16);
    change_mode(1);
    wait_quiet("stash writes of two entries");
    stash_residents(residents);
    for (int round = 0; round < 4; round++) begin
      low = round == 3 ? 10 : 3 * round;
      first_key = '0;
      second_key = '0;
      foreach (residents[i]) begin
        if (first_key == '0) begin
          first_key = residents[i];
        end else if (second_key == '0 && stash_set(residents[i]) != stash_set(first_key)) begin
          second_key = residents[i];
        end
      end
      if (second_key == '0) begin
        fail($sformatf("no two stash keys of different sets for round %0d", round));
        break;
      end
      residents = residents.find(k) with (k != first_key && k != second_key);
      for (int i = 0; i < low; i++) begin
        send(OP_DELETE, random_key());
      end
      send(OP_INSERT, first_key, random_result());
      for (int i = low + 1; i < 12; i++) begin
        send(OP_DELETE, random_key());
      end
      send(OP_INSERT, second_key, random_result());
      for (int i = 0; i < 40; i++) begin
        send(OP_SEARCH, random_key());
      end
      wait_quiet("stash writes of two entries");
      send(OP_SEARCH, first_key);
      send(OP_SEARCH, second_key);
      wait_quiet("stash writes of two entries");
    end

    // a mode change waits for every pending write to retire
    set_latency(1'b0, 12);
    change_mode(0);
    probe(clique_key(cliques[0], 0));
  endtask

  task automatic test_latency();
    logic [103:0] key;
    real rate;
    real documented;
    int latencies [3] = '{24, 40, 56};
    for (int i = 0; i < 128; i++) begin
      key_pool.push_back(random_key());
      send(OP_INSERT, key_pool[i], random_result());
    end
    wait_quiet("latency fill");
    foreach (latencies[i]) begin
      set_latency(1'b1, latencies[i]);
      wait_quiet("latency change");
      change_mode(1);
      probe(pool_key());
      measure_rate(900, 80, rate);
      documented = 1000.0 / mclk_hi_period * 32.0 / (latencies[i] + 14);
      note($sformatf("L=%0d search rate %0.1f M/s, documented about %0.1f M/s", latencies[i], rate, documented));
      if (rate < 0.9 * documented || rate > 1.02 * 1000.0 / mclk_hi_period) begin
        fail($sformatf("search rate %0.1f M/s at L=%0d, documented about %0.1f M/s", rate, latencies[i],
                       documented));
      end
      random_requests(200, 30, 10, 20);
      wait_idle("latency mix");
    end

    // A pending write must stay visible to every search whose read went out
    // before the write, which at L=56 spans many cycles.
    for (int i = 0; i < 4; i++) begin
      key = i < 2 ? random_key() : pool_key();
      send(OP_INSERT, key, random_result());
      for (int j = 0; j < 100; j++) begin
        send(OP_SEARCH, key);
      end
      wait_idle("searches behind an insert");
    end

    // the same with inserts close enough to hold every lock entry
    for (int i = 0; i < 160; i++) begin
      key_pool.push_back(random_key());
      send(OP_INSERT, key_pool[key_pool.size() - 1], random_result());
      send(OP_SEARCH, key_pool[key_pool.size() - 1 - random_range(0, 6)]);
    end
    wait_idle("searches behind inserts");
    set_latency(1'b0, 40);
    wait_quiet("econ latency change");
    change_mode(0);
    random_requests(300, 30, 10, 20);
    probe(pool_key());
  endtask

  task automatic test_backpressure();
    for (int i = 0; i < 64; i++) begin
      key_pool.push_back(random_key());
    end
    gap_percent = 20;
    withdraw_percent = 20;
    ready_percent = 50;
    random_requests(800, 30, 15, 15);
    wait_idle("random ready");
    ready_percent = 10;
    gap_percent = 0;
    random_requests(400, 20, 10, 20);
    wait_lclk(200);
    ready_percent = 0;
    wait_lclk(300);
    ready_percent = 70;
    wait_idle("held ready");
    set_latency(1'b1, 16);
    change_mode(1);
    ready_percent = 30;
    random_requests(600, 30, 15, 15);
    wait_idle("random ready in full");
    ready_percent = 100;
    probe(pool_key());
  endtask

  // Inserts of new keys into an empty table, offered at every lclk edge. The
  // bench cannot read LOCK_ENTRIES, so +lock_entries gives the count that the
  // design was built with.
  task automatic test_insert_rate();
    bit offered [logic [103:0]];
    logic [103:0] key;
    int entries;
    real rate;
    real limit;
    entries = 22;
    void'($value$plusargs("lock_entries=%d", entries));
    set_latency(1'b1, 16);
    change_mode(1);
    wait_quiet("insert rate start");

    for (int i = 0; i < 2500; i++) begin
      key = random_key();
      while (offered.exists(key)) begin
        key = random_key();
      end
      offered[key] = 1'b1;
      send(OP_INSERT, key, random_result());
    end
    rate_cycle = 0;
    rate_reads = 0;
    rate_counting = 1'b1;
    wait_idle("insert rate");
    rate_counting = 1'b0;

    limit = 0.9 * entries / (2.0 * active_lat + 13.0);
    if (rate_close_cycle <= rate_open_cycle) begin
      fail($sformatf("only %0d four-channel reads for 2500 inserts", rate_reads));
    end else begin
      rate = 1.0 * RATE_PASSES / (rate_close_cycle - rate_open_cycle);
      $display("FIGURE insert_rate_per_cycle %0.3f", rate);
      note($sformatf("%0d inserts in %0d eclk cycles, %0.1f M/s with %0d lock entries at L=%0d", RATE_PASSES,
                     rate_close_cycle - rate_open_cycle, rate * 1000.0 / mclk_hi_period, entries, active_lat));
      if (rate < limit) begin
        fail($sformatf("insert rate %0.4f a cycle, 90%% of %0d / (2L + 13) at L=%0d is %0.4f", rate, entries,
                       active_lat, limit));
      end
    end
    probe(key);
  endtask

  // Link resets under searches and inserts offered at every lclk edge in full
  // mode. Each lrst_n fall comes inside an eclk cycle, which in full mode
  // follows mclk_hi, at a phase that steps across the period.
  task automatic test_link_reset();
    localparam int RESETS = 8;
    logic [103:0] key;
    real phase;
    real release_ns;
    real ready_ns;
    real bound_ns;
    real cycles;
    real worst_cycles;
    set_latency(1'b1, 16);
    change_mode(1);
    for (int i = 0; i < 64; i++) begin
      key = random_key();
      key_pool.push_back(key);
      send(OP_INSERT, key, random_result());
    end
    wait_quiet("link reset fill");

    gap_percent = 0;
    ready_percent = 100;
    worst_cycles = 0.0;
    bound_ns = (active_lat + 15) * mclk_hi_period + 2 * lclk_period;
    for (int round = 0; round < RESETS; round++) begin
      random_requests(400, 40, 5, 30);
      wait_lclk(random_range(30, 120));
      @(posedge mclk_hi);
      phase = 0.05 + 0.9 * (round + random_range(0, 999) / 1000.0) / RESETS;
      #(phase * mclk_hi_period);
      if (outstanding.size() == 0) begin
        fail("no request in flight at the link reset");
      end
      note($sformatf("link reset %0d at %0.2f of an eclk cycle, %0d requests without a response", round, phase,
                     outstanding.size()));
      link_reset(10.0);

      // ready returns within L + 15 eclk cycles of the fall, and two lclk cycles
      // to cross into the link domain
      release_ns = $realtime;
      while (lnk_req_ready !== 1'b1 && $realtime - link_reset_ns <= bound_ns) begin
        @(lnk_req_ready or negedge lclk);
      end
      ready_ns = $realtime;
      cycles = (ready_ns - release_ns) / mclk_hi_period;
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      if (lnk_req_ready !== 1'b1) begin
        fail($sformatf("lnk_req_ready still 0 %0.3f ns after the link reset's fall, bound L + 15 = %0d eclk cycles and 2 lclk cycles",
                       ready_ns - link_reset_ns, active_lat + 15));
      end
      wait_idle("after a link reset in full-rate traffic");
    end
    $display("FIGURE link_reset_ready_cycles %0.1f", worst_cycles);
    note($sformatf("%0d link resets, lnk_req_ready back at most %0.1f eclk cycles after the release", RESETS,
                   worst_cycles));
    random_requests(200, 40, 10, 10);
    wait_idle("after link resets");
    probe(pool_key());
  endtask

  task automatic test_switch();
    int switches;
    fill_clique(5, 9);
    for (int i = 0; i < 64; i++) begin
      key_pool.push_back(random_key());
      send(OP_INSERT, key_pool[i], random_result());
    end
    wait_quiet("switch fill");
    switches = 0;
    for (int round = 0; round < 20; round++) begin
      gap_percent = 40;
      random_requests(60, 50, 10, 10);
      // three more victims fill the set of clique 5 to its four ways
      if (round % 8 == 1) begin
        send(OP_INSERT, clique_key(5, 9 + round / 8), random_result());
      end
      // Every fifth change runs across a control reset, into a latency other
      // than the reset value of the new mode's register.
      if (round % 5 == 3) begin
        set_latency(active_sel == 0, active_sel == 0 ? 20 : 14);
      end
      #(random_range(5, 60) * 1.0 + random_range(0, 999) / 1000.0);
      if (round % 5 == 3) begin
        change_mode_control_reset(active_sel == 0 ? 1 : 0, round % 10 == 8);
      end else if (round % 5 == 1 || round % 5 == 4) begin
        // searches that wait in the ingress FIFO through the change
        for (int i = 0; i < 24; i++) begin
          send(OP_SEARCH, pool_key());
        end
        change_mode_held(active_sel == 0 ? 1 : 0, random_range(0, 3),
                         random_range(100, 499) * 1.0 + random_range(0, 999) / 1000.0);
      end else begin
        change_mode(active_sel == 0 ? 1 : 0);
      end
      switches++;
      random_requests(40, 30, 10, 10);
      wait_idle("after a switch");
      if (round % 5 == 3) begin
        probe(pool_key());
      end
    end
    note($sformatf("%0d switches, %0d across a control reset, controller clock pulses at least %0.3f ns, %0d STATUS reads during a change",
                   switches, control_reset_changes, min_pulse_ns, busy_polls));
    if (busy_polls == 0) begin
      fail("no STATUS read came during a mode change");
    end
    if (control_reset_changes != 4) begin
      fail($sformatf("%0d changes ran across a control reset, expected 4", control_reset_changes));
    end
    note($sformatf("%0d changes with a held acknowledge, %0d STATUS reads while it was held", held_changes,
                   held_polls));
    if (held_changes != 8) begin
      fail($sformatf("%0d changes ran with a held acknowledge, expected 8", held_changes));
    end
    probe(pool_key());
  endtask

  task automatic test_csr();
    logic [31:0] value;
    csr_expect(REG_ID, ID_VALUE, "reset value");
    csr_expect(REG_MODE, 0, "reset value");
    csr_expect(REG_LAT_FULL, 16, "reset value");
    csr_expect(REG_LAT_ECON, 12, "reset value");
    csr_expect(REG_STATUS, 32'h0000_0C00, "reset value");
    csr_expect(REG_OVF_COUNT, 0, "reset value");
    for (int i = 0; i < 4; i++) begin
      csr_expect(REG_OVF_KEY0 + 4 * i, 0, "reset value");
    end

    // read-only registers
    csr_write_reg(REG_ID, 32'h1234_5678);
    csr_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      csr_write_reg(REG_OVF_KEY0 + 4 * i, random32());
    end
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_expect(REG_STATUS, 32'h0000_0C00, "STATUS after a write");
    for (int i = 0; i < 4; i++) begin
      csr_expect(REG_OVF_KEY0 + 4 * i, 0, "OVF_KEY after a write");
    end

    // unmapped addresses
    for (int i = 0; i < 12; i++) begin
      logic [15:0] address;
      value = random32();
      address = i < 6 ? 16'h028 + 4 * i : {value[15:2], 2'b00};
      if (address < 16'h028) begin
        address = 16'h100;
      end
      csr_write_reg(address, random32());
      csr_expect(address, 0, "unmapped address");
    end
    csr_expect(REG_LAT_FULL, 16, "after unmapped writes");
    csr_expect(REG_LAT_ECON, 12, "after unmapped writes");
    csr_expect(REG_MODE, 0, "after unmapped writes");

    // latency limits
    begin
      logic [31:0] writes [10] = '{0, 7, 8, 9, 33, 56, 57, 63, 32'hFFFF_FF14, 32'h0000_0140};
      for (int i = 0; i < 10; i++) begin
        csr_write_reg(REG_LAT_FULL, writes[i]);
        csr_expect(REG_LAT_FULL, clamp_lat(writes[i]), $sformatf("LAT_FULL write 0x%08h", writes[i]));
        csr_write_reg(REG_LAT_ECON, writes[9 - i]);
        csr_expect(REG_LAT_ECON, clamp_lat(writes[9 - i]), $sformatf("LAT_ECON write 0x%08h", writes[9 - i]));
      end
    end
    csr_expect(REG_STATUS, 32'h0000_0C00, "STATUS before a mode change");

    // mode changes and latency reload
    set_latency(1'b1, 20);
    set_latency(1'b0, 14);
    change_mode(1);
    csr_expect(REG_MODE, 1, "MODE after a write");
    csr_expect(REG_STATUS, 32'h0000_1401, "STATUS in full at L=20");
    for (int i = 0; i < 32; i++) begin
      key_pool.push_back(random_key());
    end
    random_requests(100, 40, 10, 10);
    wait_quiet("full at L=20");
    set_latency(1'b1, 18);
    csr_expect(REG_STATUS, 32'h0000_1401, "ACTIVE_LAT before the reload");
    change_mode(1);
    csr_expect(REG_STATUS, 32'h0000_1201, "ACTIVE_LAT after the reload");
    random_requests(100, 40, 10, 10);
    wait_idle("full at L=18");
    change_mode(0);
    csr_expect(REG_STATUS, 32'h0000_0E00, "STATUS in econ at L=14");
    random_requests(100, 40, 10, 10);
    wait_quiet("econ at L=14");

    // a MODE write during a change is taken after it
    // Traffic in flight keeps the first change busy when the second write comes.
    set_controller_lat(1, reg_lat_full);
    change_window = 1'b1;
    random_requests(160, 40, 10, 10);
    wait (accepted_count >= response_count + 24);
    csr_write_reg(REG_MODE, 1);
    csr_write_reg(REG_MODE, 0);
    csr_read_reg(REG_STATUS, value);
    wait_status(0, reg_lat_econ, "two MODE writes");
    active_sel = 0;
    active_lat = reg_lat_econ;
    change_window = 1'b0;
    csr_expect(REG_MODE, 0, "MODE after two writes");
    random_requests(60, 40, 10, 10);
    wait_idle("after two MODE writes");
    probe(pool_key());
  endtask

  // resets alone, together, at each phase, and an access in the first cycle after
  task automatic test_reset();
    logic [103:0] key;
    logic [103:0] residents [$];
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] set;
    bit sets_used [256];
    int sets;
    int phases;
    longint responses;
    real release_ns;
    real bound_ns;
    for (int i = 0; i < 64; i++) begin
      key_pool.push_back(random_key());
      send(OP_INSERT, key_pool[i], random_result());
    end
    set_latency(1'b1, 16);
    change_mode(1);
    wait_quiet("reset fill");

    // stash keys in many sets
    // Clique 3 is left out, since it shares two buckets with clique 2.
    for (int c = 0; c < CLIQUES; c++) begin
      if (c != 3) begin
        fill_clique(c, 9);
      end
    end
    wait_quiet("stash fill");
    stash_residents(residents);
    sets = 0;
    foreach (residents[i]) begin
      set = stash_set(residents[i]);
      if (!sets_used[set] && set != 8'h00 && set != 8'hFF) begin
        sets++;
      end
      sets_used[set] = 1'b1;
    end
    note($sformatf("%0d keys in %0d stash sets before the engine reset", residents.size(), sets));
    if (sets < 16) begin
      fail($sformatf("stash keys in %0d sets other than 0x00 and 0xFF before the engine reset, expected at least 16",
                     sets));
    end

    // engine reset in mid-traffic, full mode kept
    gap_percent = 10;
    random_requests(200, 40, 10, 10);
    wait_lclk(random_range(40, 120));
    #(random_range(0, 999) / 1000.0);
    send_queue.delete();
    key = random_key();
    engine_reset(10.0);
    release_ns = $realtime;
    responses = response_count;
    send(OP_INSERT, key, 20'h1);
    send(OP_SEARCH, key);
    key_pool.delete();
    key_pool.push_back(key);

    // STATUS and the first response during the stash clear
    // The engine leaves reset at the second eclk edge after erst_n rises, and the
    // first can come at once, which ends the 256-cycle clear 257 cycles after the
    // release at the earliest. The bound allows one cycle of that for the
    // synchronizer and leaves out the pipeline and the egress crossing.
    bound_ns = 256 * eclk_period();
    expected = {18'd0, 6'(active_lat), 5'd0, 1'b1, 1'b0, 1'(active_sel)};
    fork
      begin
        // The read waits 16 cycles to take its value after the engine has left
        // reset, where INIT_BUSY also reads 1.
        #(16 * eclk_period());
        csr_read_reg(REG_STATUS, value);
        if (value !== expected) begin
          fail($sformatf("STATUS 0x%08h early in the stash clear after an engine reset, expected 0x%08h", value,
                         expected));
        end
      end
      begin
        wait (response_count != responses);
        note($sformatf("first response %0.3f ns after the engine reset's release", $realtime - release_ns));
        if ($realtime - release_ns < bound_ns) begin
          fail($sformatf("first response %0.3f ns after the engine reset's release, before the stash clear of 256 eclk cycles (%0.3f ns) can end",
                         $realtime - release_ns, bound_ns));
        end
      end
    join
    wait_status(1, 16, "after engine reset");
    wait_idle("first access after engine reset");

    // stash keys gone after the clear
    foreach (residents[i]) begin
      stash_cleared[residents[i]] = 1'b1;
      send(OP_SEARCH, residents[i]);
    end
    wait_idle("stash keys after engine reset");
    stash_cleared.delete();
    probe(key);

    // link reset in mid-traffic at each phase of a transfer
    phases = 24;
    for (int phase = 0; phase < phases; phase++) begin
      gap_percent = 0;
      random_requests(random_range(0, 6), 50, 20, 10);
      key = random_key();
      send(OP_INSERT, key, random_result());
      key_pool.push_back(key);
      wait (send_queue.size() == 0);
      #(phase * 1.7 + random_range(0, 999) / 1000.0);
      send(OP_SEARCH, key);
      link_reset(10.0);
      wait_idle("first access after link reset");
    end
    wait_quiet("link resets");
    probe(key);

    // control reset in mid-access at each phase
    set_latency(1'b0, 20);
    for (int phase = 0; phase < 8; phase++) begin
      fork
        begin
          logic [31:0] unused;
          csr_access(1'b1, REG_LAT_FULL, 40, unused, 1'b1);
        end
        begin
          #(phase * 4.1 + random_range(0, 999) / 1000.0);
          control_reset_ns = $realtime;
          crst_n = 1'b0;
          #(40.0);
          crst_n = 1'b1;
        end
      join
      reg_lat_full = 16;
      reg_lat_econ = 12;
      csr_expect(REG_ID, ID_VALUE, "first access after control reset");
      csr_expect(REG_LAT_FULL, 16, "after control reset");
      csr_expect(REG_LAT_ECON, 12, "after control reset");
      csr_expect(REG_MODE, 0, "after control reset");
      csr_read_reg(REG_STATUS, value);
      if (value[0] != 1'b1 || value[13:8] != 6'd16) begin
        fail($sformatf("control reset changed the active mode: STATUS 0x%08h", value));
      end
      random_requests(20, 30, 10, 10);
    end
    wait_idle("control resets");

    // engine reset at each phase of a transfer
    for (int phase = 0; phase < 6; phase++) begin
      key = random_key();
      send(OP_INSERT, key, random_result());
      wait (send_queue.size() == 0);
      #(phase * 6.3 + random_range(0, 999) / 1000.0);
      engine_reset(10.0);
      key_pool.delete();
      key = random_key();
      key_pool.push_back(key);
      send(OP_INSERT, key, random_result());
      send(OP_SEARCH, key);
      wait_idle("first access after engine reset");
    end
    wait_status(1, 16, "after engine resets");

    // engine reset at steps across the end of a mode change
    // An engine reset alone lets a change finish, so STATUS must show the new
    // mode once CHANGE_BUSY reads 0, also while the stash is being cleared. The
    // change ends a few eclk cycles after the last controller acknowledge, so the
    // reset steps from 2 to 6.25 ns after it, in each direction.
    for (int step = 0; step < 34; step++) begin
      int sel;
      int new_lat;
      int waited;
      sel = active_sel == 0 ? 1 : 0;
      new_lat = sel != 0 ? reg_lat_full : reg_lat_econ;
      change_window = 1'b1;
      set_controller_lat(sel, new_lat);
      fork
        csr_write_reg(REG_MODE, sel);
        begin
          waited = 0;
          while (mem_clk_ack != {4{sel[0]}} && waited < 2000) begin
            @(posedge mclk_lo);
            waited++;
          end
          #(2.0 + (step / 2) * 0.25 + random_range(0, 249) / 1000.0);
          engine_reset(10.0);
        end
      join
      wait_status(sel, new_lat, "mode change ended by an engine reset", active_sel, active_lat);
      active_sel = sel;
      active_lat = new_lat;
      change_window = 1'b0;
      key = random_key();
      key_pool.delete();
      key_pool.push_back(key);
      send(OP_INSERT, key, random_result());
      send(OP_SEARCH, key);
      wait_idle("first access after an engine reset at the end of a change");
    end
    if (active_sel != 1) begin
      change_mode(1);
    end
    wait_status(1, 16, "after engine resets at the end of a change");

    // control reset at the acknowledge of a MODE write
    // The reset clears the request one cclk period after it rises, and eclk must
    // have taken it by then. Changes from econ, where eclk is slowest, come at
    // cclk phases stepped by 0.16 ns across an mclk_lo period.
    for (int step = 0; step < 16; step++) begin
      int sel;
      sel = active_sel == 0 ? 1 : 0;
      set_latency(sel != 0, sel != 0 ? 20 : 14);
      if (sel != 0) begin
        cclk_slip_ns = 0.16;
        repeat (2) @(posedge cclk);
      end
      random_requests(10, 30, 10, 10);
      change_mode_control_reset(sel, 1'b0, 1'b1);
      key = random_key();
      key_pool.push_back(key);
      send(OP_INSERT, key, random_result());
      send(OP_SEARCH, key);
      wait_idle("first access after a control reset at a MODE acknowledge");
    end
    set_latency(1'b1, 16);
    change_mode(1);

    // scan test mode under reset, then a power-up reset
    wait_idle("before test mode");
    checking = 1'b0;
    erst_n = 1'b0;
    lrst_n = 1'b0;
    crst_n = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge tclk);
    #(tclk_period / 4.0);
    if (lnk_req_ready !== 1'b0 || lnk_rsp_valid !== 1'b0 || csr_ack !== 1'b0 || mem_cmd_valid !== 4'd0) begin
      fail($sformatf("in test mode under reset: lnk_req_ready %b lnk_rsp_valid %b csr_ack %b cmd_valid %b",
                     lnk_req_ready, lnk_rsp_valid, csr_ack, mem_cmd_valid));
    end

    // In test mode each reset pin acts directly. With crst_n high the control
    // port answers on tclk, and INIT_BUSY shows the engine reset: set while
    // erst_n is low, also after the 256 cycles of a stash clear, and cleared
    // once they have passed after erst_n rises.
    crst_n = 1'b1;
    repeat (300) @(posedge tclk);
    csr_read_reg(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("in test mode with erst_n low: STATUS 0x%08h, INIT_BUSY clear", value));
    end
    erst_n = 1'b1;
    repeat (300) @(posedge tclk);
    csr_read_reg(REG_STATUS, value);
    if (value[2] !== 1'b0) begin
      fail($sformatf("in test mode 300 tclk cycles after erst_n rose: STATUS 0x%08h, INIT_BUSY set", value));
    end
    note($sformatf("test mode: STATUS 0x%08h after the engine reset and stash clear", value));
    erst_n = 1'b1;
    lrst_n = 1'b1;
    crst_n = 1'b1;
    // scan_out is tied low only in the RTL, and the stitched chains of the
    // netlist shift here, so the outputs are left to the scan shift simulation.
    scan_en = 1'b1;
    repeat (3) @(posedge tclk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    power_up(1'b0);

    // all resets together from mid-traffic
    random_requests(100, 40, 10, 10);
    wait_lclk(random_range(20, 80));
    #(random_range(0, 999) / 1000.0);
    power_up(1'b0);
    key = random_key();
    key_pool.delete();
    key_pool.push_back(key);
    send(OP_INSERT, key, 20'h5);
    random_requests(200, 40, 10, 10);
    wait_idle("after power-up reset");
    probe(key);
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own, which keeps every generated
  // function small enough to compile quickly.
  int test_number = 0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_number == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 2);
    test_stash();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 3);
    test_update();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 4);
    test_order();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 5);
    test_latency();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 6);
    test_backpressure();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 7);
    test_switch();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 8);
    test_csr();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 9);
    test_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 10);
    test_insert_rate();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 11);
    test_link_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 12);
    test_chains();
    test_finished = 1'b1;
  end

  // START
  initial begin : MAIN
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 0.9 * mclk_hi_period && period < 1.1 * mclk_hi_period) begin
        mclk_hi_period = period;
      end else begin
        note($sformatf("+period_ns=%0.3f is not the mclk_hi period and is not used", period));
      end
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    $display("hle_tb: test %s seed %0d", test_name, seed);

    // Resets start high and fall before the first clock edge, since an
    // asynchronous reset acts only on its falling edge in simulation.
    #(0.01);
    erst_n = 1'b0;
    lrst_n = 1'b0;
    crst_n = 1'b0;

    clock_phase[0] = mclk_hi_period * random_range(0, 999) / 1000.0;
    clock_phase[1] = mclk_lo_period * random_range(0, 999) / 1000.0;
    clock_phase[2] = lclk_period * random_range(0, 999) / 1000.0;
    clock_phase[3] = cclk_period * random_range(0, 999) / 1000.0;
    clock_phase[4] = tclk_period * random_range(0, 999) / 1000.0;
    clocks_running = 1'b1;
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: the run passed %0.0f ns", run_limit_ns));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
      forever begin
        #(2000.0);
        if (outstanding.size() != 0 && $realtime - last_response_ns > 20000.0) begin
          fail("watchdog: no response for 20 us with requests outstanding");
          $display("BENCH FAIL: %0d errors", errors);
          $finish;
        end
      end
    join_none

    load_cases();
    power_up(test_name == "reset");
    last_response_ns = $realtime;

    case (test_name)
      "workload": test_number = 1;
      "stash": test_number = 2;
      "update": test_number = 3;
      "order": test_number = 4;
      "latency": test_number = 5;
      "backpressure": test_number = 6;
      "switch": test_number = 7;
      "csr": test_number = 8;
      "reset": test_number = 9;
      "insert_rate": test_number = 10;
      "link_reset": test_number = 11;
      "chains": test_number = 12;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_number != 0) begin
      wait (test_finished);
    end
    check_table(test_name);

    if (isolated_checked == 0) begin
      fail("no search was checked against the latency bound");
    end
    $display("FIGURE search_latency_ns %0.3f", isolated_worst_ns);
    note($sformatf("%0d requests, %0d responses, %0d bucket reads, %0d bucket writes, %0d searches timed",
                   accepted_count, response_count, memory_reads, memory_writes, isolated_checked));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

module hle_tb_clock_select (
  input  logic fast_clock,
  input  logic slow_clock,
  input  logic select,               // 1 selects fast_clock
  input  logic hold,                 // keeps ack at its value
  output logic clock,
  output logic running,              // select that clock runs on
  output logic ack
);

  logic fast_meta = 1'b0;
  logic fast_sync = 1'b0;
  logic fast_enable = 1'b0;
  logic slow_meta = 1'b1;
  logic slow_sync = 1'b1;
  logic slow_enable = 1'b1;
  logic ack_state = 1'b0;
  logic ack_reported = 1'b0;

  // SOURCE ENABLES
  // Each enable moves only while its own clock is low, and only after the
  // other enable has fallen, so the output never carries a partial pulse.
  always @(posedge fast_clock) begin
    fast_meta <= select & ~slow_enable;
    fast_sync <= fast_meta;
  end

  always @(negedge fast_clock) begin
    fast_enable <= fast_sync;
  end

  always @(posedge slow_clock) begin
    slow_meta <= ~select & ~fast_enable;
    slow_sync <= slow_meta;
  end

  always @(negedge slow_clock) begin
    slow_enable <= slow_sync;
  end

  // OUTPUT AND ACKNOWLEDGE
  assign clock = (fast_clock & fast_enable) | (slow_clock & slow_enable);

  always @(fast_enable or slow_enable) begin
    if (fast_enable) begin
      ack_state = 1'b1;
    end else if (slow_enable) begin
      ack_state = 1'b0;
    end
  end

  assign running = ack_state;

  // A real controller may report its new clock long after it runs on it, so
  // the bench can hold the acknowledge back while the clock moves.
  always @(ack_state or hold) begin
    if (!hold) begin
      ack_reported = ack_state;
    end
  end

  assign ack = ack_reported;

endmodule
