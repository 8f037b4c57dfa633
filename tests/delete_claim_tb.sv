// Deletes in a stash set against the last kick of a chain into that set.
`timescale 1ns/1ps

// STASH-BOUND KICKS AGAINST DELETES OF THEIR SET
// A way that a delete frees is free only once the delete's write reaches the stash, so a
// kick that may go to the stash must not commit while another entry's delete of its set
// has not sent that write. The delete counts from its commit at cycle 3, because its claim
// holds the set against kicks from then to 6 + L and the hold of its stash write goes on
// until the send. A delete that writes a bucket or nothing drops out at 6 + L. Updates are
// left out, since their stash writes keep the way's valid bit and may pass under a kick.
module hle_delete_claim_check
  import hle_pkg::*;
  import hle_engine_pkg::*;
#(
  parameter int LOCK_ENTRIES = 16
) (
  input logic                    clk_lock,
  input logic                    rst,
  input logic                    s3_valid,
  input logic                    s3_commit,
  input pass_t                   s3_pass,
  input logic [STASH_SET_W-1:0]  s3_set,
  input logic [LOCK_ENTRIES-1:0] s3_entry,
  input logic                    need_stash,
  input logic                    u6_valid,
  input logic                    u6_stash,
  input logic [LOCK_ENTRIES-1:0] select6,
  input logic [LOCK_ENTRIES-1:0] stash_sent
);

  logic [LOCK_ENTRIES-1:0]                  deleting;     // committed, stash write not sent
  logic [LOCK_ENTRIES-1:0][STASH_SET_W-1:0] delete_set;
  logic [LOCK_ENTRIES-1:0]                  same_set;
  logic                                     stash_kick;
  logic                                     checking = 1'b0;
  int unsigned                              flags = 0;
  int unsigned                              bounces = 0;  // held back by a delete of the set

  always_comb begin
    stash_kick = s3_valid & (s3_pass.kind == KIND_KICK) & need_stash;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      same_set[e] = deleting[e] & (delete_set[e] == s3_set) & (ENTRY_W'(e) != s3_pass.entry);
    end
  end

  // DELETES IN FLIGHT
  always_ff @(posedge clk_lock) begin
    if (rst) begin
      checking <= 1'b1;
      deleting <= '0;
    end else begin
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        if (s3_commit & s3_entry[e] & (s3_pass.kind == KIND_DELETE)) begin
          deleting[e] <= 1'b1;
          delete_set[e] <= s3_set;
        end else if ((u6_valid & select6[e] & !u6_stash) | stash_sent[e]) begin
          deleting[e] <= 1'b0;
        end
      end
    end
  end

  // KICK COMMIT
  always_ff @(posedge clk_lock) begin
    if (checking & !rst & stash_kick) begin
      if (s3_commit) begin
        assert (same_set == '0)
          else begin
            flags <= flags + 1;
            $error("kick of entry %0d for stash set %h commits while the delete of that set in entries %b has not sent its write",
                   s3_pass.entry, s3_set, same_set);
          end
      end else if (same_set != '0) begin
        bounces <= bounces + 1;
      end
    end
  end

endmodule

bind hle_lock_table hle_delete_claim_check #(
  .LOCK_ENTRIES (LOCK_ENTRIES)
) delete_claim_check (
  .clk_lock   (clk_lock),
  .rst        (rst),
  .s3_valid   (s3_valid),
  .s3_commit  (s3_commit),
  .s3_pass    (s3_pass),
  .s3_set     (s3_set),
  .s3_entry   (s3_entry),
  .need_stash (need_stash),
  .u6_valid   (u6_valid),
  .u6_stash   (u6_stash),
  .select6    (select6),
  .stash_sent (stash_sent)
);

module hle_delete_claim_tb;

  // STATUS CODES AND REGISTERS
  localparam logic [3:0] MISS     = 4'h0;
  localparam logic [3:0] HIT      = 4'h1;
  localparam logic [3:0] INSERTED = 4'h2;
  localparam logic [3:0] UPDATED  = 4'h3;
  localparam logic [3:0] KICKED   = 4'h4;
  localparam logic [3:0] DELETED  = 4'h5;

  localparam logic [1:0] OP_SEARCH = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  localparam logic [15:0] REG_MODE      = 16'h004;
  localparam logic [15:0] REG_STATUS    = 16'h010;
  localparam logic [15:0] REG_OVF_COUNT = 16'h014;
  localparam logic [15:0] REG_OVF_KEY0  = 16'h018;

  // HASH CONSTANTS
  localparam logic [21:0] INDEX_POLY [4] = '{22'h058029, 22'h047883, 22'h2489D9, 22'h0404BD};
  localparam logic [21:0] INDEX_SEED [4] = '{22'h2A5F31, 22'h13C6E9, 22'h35B0D7, 22'h0E9A4C};
  localparam logic [7:0]  SET_POLY = 8'h1B;
  localparam logic [7:0]  SET_SEED = 8'h5A;

  // SCENARIO
  // Cliques 0 and 1 of the case file have four buckets each and share one stash set. One
  // chain from each, twice, fills the set's four ways. A third chain of clique 0 then ends
  // in the full set while a delete of a clique 1 key frees a way. The gap is counted from
  // the delete's commit at cycle 3 to the last kick's cycle 2, so a kick right behind the
  // delete is at gap 0.
  localparam int CLIQUES = 24;
  localparam int CLIQUE_KEYS = 16;
  localparam int CHAIN_CLIQUE = 0;
  localparam int DELETE_CLIQUE = 1;
  localparam int LATENCY = 16;
  localparam int KICK_LIMIT = 32;
  localparam int GAP_LAST = 2 * LATENCY + 15;   // well past the delete's write, sent from L + 5
  localparam int GAP_LOW = -8;                   // kick ahead of the delete
  localparam int GAP_HIGH = GAP_LAST + 8;
  localparam int TRIGGER_WRITE = 29;             // chain write that starts the delete's delay
  localparam int TRIES = 8;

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
  logic         lnk_rsp_ready = 1'b1;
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
  logic [15:0]       scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string label = "setup";
  int errors = 0;             // failures at the ports in this scenario
  int total_errors = 0;
  bit missed = 1'b0;          // the scenario did not reach its situation
  string missed_why = "";

  function automatic void fail(input string text);
    errors++;
    total_errors++;
    if (total_errors <= 200) begin
      $display("FAIL at %0.3f ns [%s]: %s", $realtime, label, text);
    end
  endfunction

  function automatic void miss(input string text);
    if (!missed) begin
      missed_why = text;
    end
    missed = 1'b1;
    $display("NOT REACHED at %0.3f ns [%s]: %s", $realtime, label, text);
  endfunction

  // HASH
  function automatic logic [21:0] bucket_index(input logic [103:0] key, input int channel);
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
    logic [7:0] value;
    logic flip;
    value = SET_SEED;
    for (int i = 103; i >= 0; i--) begin
      flip = value[7] ^ key[i];
      value = {value[6:0], 1'b0} ^ (flip ? SET_POLY : 8'd0);
    end
    return value;
  endfunction

  // CASE KEYS
  logic [199:0] clique_words [CLIQUES * CLIQUE_KEYS];

  function automatic logic [103:0] clique_key(input int clique, input int number);
    return clique_words[clique * CLIQUE_KEYS + number][103:0];
  endfunction

  function automatic bit in_clique(input logic [103:0] key, input int clique);
    for (int i = 0; i < CLIQUE_KEYS; i++) begin
      if (clique_key(clique, i) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CLOCKS
  initial begin
    #(0.31);
    forever #(mclk_hi_period / 2.0) mclk_hi = ~mclk_hi;
  end

  initial begin
    #(0.57);
    forever #(mclk_lo_period / 2.0) mclk_lo = ~mclk_lo;
  end

  initial begin
    #(0.13);
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end

  initial begin
    #(1.7);
    forever #(cclk_period / 2.0) cclk = ~cclk;
  end

  initial begin
    forever #(tclk_period / 2.0) tclk = ~tclk;
  end

  // CONTROLLER CLOCKS
  logic [3:0] mem_clock;

  for (genvar c = 0; c < 4; c++) begin : controller
    hle_tb_clock_select select (
      .fast_clock (mclk_hi),
      .slow_clock (mclk_lo),
      .select     (mem_clk_sel[c]),
      .clock      (mem_clock[c]),
      .ack        (mem_clk_ack[c])
    );
  end

  // CONTROL ACCESS
  task automatic csr_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge cclk);
    #(cclk_period / 4.0);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    rdata = '0;
    waited = 0;
    while (1) begin
      @(negedge cclk);
      if (csr_ack === 1'b1) begin
        rdata = csr_rdata;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no csr_ack for the access of 0x%03h", addr));
        break;
      end
    end
    @(posedge cclk);
    #(cclk_period / 4.0);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < 400) begin
      @(negedge cclk);
      waited++;
    end
  endtask

  // BUCKET MEMORIES
  // Read data comes L controller cycles after the command, as the controllers give it.
  logic [255:0] bucket_memory [logic [23:0]];
  logic [255:0] read_data_queue [4][$];
  longint       read_due_queue [4][$];
  longint       memory_cycle [4] = '{0, 0, 0, 0};
  logic [3:0]   cmd_valid_seen = '0;
  logic [3:0]   cmd_write_seen = '0;
  logic [3:0][21:0]  cmd_addr_seen = '0;
  logic [3:0][255:0] cmd_wdata_seen = '0;
  int memory_quiet = 0;
  bit count_writes = 1'b0;
  int chain_writes = 0;       // bucket writes of the chain clique since the chain started

  function automatic logic [255:0] bucket_read(input int channel, input logic [21:0] index);
    logic [23:0] address;
    address = {channel[1:0], index};
    if (bucket_memory.exists(address)) begin
      return bucket_memory[address];
    end
    return '0;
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
    end

    always @(posedge mem_clock[c]) begin
      logic [255:0] next_data;
      memory_cycle[c]++;
      if (cmd_valid_seen[c] && erst_n) begin
        if (cmd_write_seen[c]) begin
          bucket_memory[{c[1:0], cmd_addr_seen[c]}] = cmd_wdata_seen[c];
          if (count_writes && cmd_addr_seen[c] == bucket_index(clique_key(CHAIN_CLIQUE, 0), c)) begin
            chain_writes++;
          end
        end else begin
          read_data_queue[c].push_back(bucket_read(c, cmd_addr_seen[c]));
          read_due_queue[c].push_back(memory_cycle[c] - 1 + (mem_clk_ack[c] ? LATENCY : 12));
        end
      end
      next_data = '0;
      if (read_due_queue[c].size() != 0 && read_due_queue[c][0] == memory_cycle[c]) begin
        next_data = read_data_queue[c].pop_front();
        void'(read_due_queue[c].pop_front());
      end
      #(0.2);
      mem_rdata[c] = next_data;
    end
  end

  // SCOREBOARD
  // Requests act in response order, which is request order.
  logic [19:0] stored [logic [103:0]];

  typedef struct packed {
    logic [1:0]   op;
    logic [103:0] key;
    logic [19:0]  result;
    logic [11:0]  tag;
    logic         exact;          // status below is the only one allowed
    logic [3:0]   status;
  } request_t;

  request_t send_queue [$];
  request_t outstanding [$];
  request_t presented = '0;
  logic [11:0] next_tag = '0;
  logic [19:0] next_result = 20'h1;

  function automatic void send(input logic [1:0] op, input logic [103:0] key, input bit exact = 1'b0,
                               input logic [3:0] status = MISS);
    request_t request;
    request = '0;
    request.op = op;
    request.key = key;
    request.result = next_result;
    request.tag = next_tag;
    request.exact = exact;
    request.status = status;
    next_tag++;
    next_result++;
    send_queue.push_back(request);
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      MISS: return "MISS";
      HIT: return "HIT";
      INSERTED: return "INSERTED";
      UPDATED: return "UPDATED";
      KICKED: return "KICKED";
      DELETED: return "DELETED";
      default: return $sformatf("0x%h", status);
    endcase
  endfunction

  function automatic void take_response(input logic [11:0] tag, input logic [19:0] result, input logic [3:0] status);
    request_t request;
    logic [3:0] expected;
    logic [19:0] answer;
    bit present;
    if (outstanding.size() == 0) begin
      fail($sformatf("response tag 0x%03h with no request outstanding", tag));
      return;
    end
    request = outstanding.pop_front();
    if (tag != request.tag) begin
      fail($sformatf("response tag 0x%03h, expected 0x%03h", tag, request.tag));
    end
    present = stored.exists(request.key);
    answer = present ? stored[request.key] : '0;
    case (request.op)
      OP_SEARCH: expected = present ? HIT : MISS;
      OP_INSERT: expected = present ? UPDATED : INSERTED;
      default: expected = present ? DELETED : MISS;
    endcase
    if (request.op == OP_INSERT && !present) begin
      answer = '0;
      if (status == KICKED) begin
        expected = KICKED;
      end
    end
    if (request.exact && status != request.status) begin
      fail($sformatf("op %0d key %h: got %s, the scenario needs %s", request.op, request.key, status_name(status),
                     status_name(request.status)));
    end
    if (status != expected || result != answer) begin
      fail($sformatf("op %0d key %h: got %s 0x%05h, expected %s 0x%05h", request.op, request.key,
                     status_name(status), result, status_name(expected), answer));
    end
    case (request.op)
      OP_INSERT: stored[request.key] = request.result;
      OP_DELETE: stored.delete(request.key);
      default: ;
    endcase
  endfunction

  // LINK DRIVER AND RESPONSE SINK
  logic req_ready_seen = 1'b0;
  logic rsp_valid_seen = 1'b0;
  logic [11:0] rsp_tag_seen = '0;
  logic [19:0] rsp_result_seen = '0;
  logic [3:0]  rsp_status_seen = '0;

  always @(negedge lclk) begin
    req_ready_seen = lnk_req_ready;
    rsp_valid_seen = lnk_rsp_valid;
    rsp_tag_seen = lnk_rsp_tag;
    rsp_result_seen = lnk_rsp_result;
    rsp_status_seen = lnk_rsp_status;
  end

  always @(posedge lclk) begin
    if (erst_n && lnk_req_valid && req_ready_seen) begin
      outstanding.push_back(presented);
      void'(send_queue.pop_front());
    end
    if (erst_n && rsp_valid_seen && lnk_rsp_ready) begin
      take_response(rsp_tag_seen, rsp_result_seen, rsp_status_seen);
    end
    #(lclk_period / 4.0);
    if (erst_n && send_queue.size() != 0) begin
      presented = send_queue[0];
      lnk_req_valid = 1'b1;
      lnk_req_op = presented.op;
      lnk_req_key = presented.key;
      lnk_req_result = presented.result;
      lnk_req_tag = presented.tag;
    end else begin
      lnk_req_valid = 1'b0;
    end
  end

  // WAITING
  task automatic wait_quiet(input string what);
    real start;
    start = $realtime;
    while (send_queue.size() != 0 || outstanding.size() != 0 || memory_quiet < 2 * LATENCY + 48) begin
      @(posedge lclk);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: %0d requests unsent, %0d unanswered or the channels busy after 20 us", what,
                       send_queue.size(), outstanding.size()));
        send_queue.delete();
        outstanding.delete();
        break;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] wanted, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    while (1) begin
      csr_access(1'b0, REG_STATUS, '0, value);
      if ((value & 32'h0000_3F07) == wanted) begin
        break;
      end
      polls++;
      if (polls > 300) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, value));
        break;
      end
    end
  endtask

  // stored keys that lie in no bucket, so in the stash
  function automatic void stash_residents(ref logic [103:0] keys [$]);
    logic [255:0] bucket;
    logic [127:0] slot;
    int found;
    keys.delete();
    foreach (stored[k]) begin
      found = 0;
      for (int c = 0; c < 4; c++) begin
        bucket = bucket_read(c, bucket_index(k, c));
        for (int s = 0; s < 2; s++) begin
          slot = bucket[128 * s +: 128];
          if (slot[124] && slot[103:0] == k) begin
            found++;
            if (slot[123:104] != stored[k]) begin
              fail($sformatf("key %h holds result 0x%05h in channel %0d, stored 0x%05h", k, slot[123:104], c,
                             stored[k]));
            end
          end
        end
      end
      if (found > 1) begin
        fail($sformatf("key %h lies in %0d bucket slots", k, found));
      end
      if (found == 0) begin
        keys.push_back(k);
      end
    end
  endfunction

  // PROBES
  // Hierarchical probes are read only to confirm that a scenario met its timing: the
  // delete's commit, the first arrival of the chain's last kick at cycle 3, its bounces
  // and commit, and the send of the delete's stash write. Verdicts come from the ports.
  bit     probing = 1'b0;
  longint probe_cycle = 0;
  longint delete_commit;
  longint delete_sent;
  longint kick_first;
  longint kick_commit;
  int     kick_bounces;
  logic [31:0] delete_entry;
  logic [103:0] delete_key = '0;
  longint taken_cycles [$];       // cycle 0 given to a kick or a bubble

  always @(negedge dut.eclk) begin
    probe_cycle++;
    if (probing && dut.u_engine.u_lock_table.s3_valid) begin
      if (dut.u_engine.u_lock_table.s3_commit && dut.u_engine.u_lock_table.s3_pass.kind == hle_engine_pkg::KIND_DELETE
          && dut.u_engine.u_lock_table.s3_pass.key == delete_key && delete_commit < 0) begin
        delete_commit = probe_cycle;
        delete_entry = 32'(dut.u_engine.u_lock_table.s3_entry);
      end
      if (dut.u_engine.u_lock_table.s3_pass.kind == hle_engine_pkg::KIND_KICK
          && dut.u_engine.u_lock_table.s3_pass.count == KICK_LIMIT) begin
        if (kick_first < 0) begin
          kick_first = probe_cycle;
        end
        if (dut.u_engine.u_lock_table.s3_commit) begin
          if (kick_commit < 0) begin
            kick_commit = probe_cycle;
          end
        end else begin
          kick_bounces++;
        end
      end
    end
    if (probing && (dut.u_engine.u_arbiter.retry_take || dut.u_engine.u_arbiter.queue_pop
                    || dut.u_engine.u_arbiter.bubble_taken)) begin
      taken_cycles.push_back(probe_cycle);
    end
    if (probing && delete_commit >= 0 && delete_sent < 0 && (32'(dut.u_engine.stash_sent) & delete_entry) != '0) begin
      delete_sent = probe_cycle;
    end
  end

  function automatic longint since(input longint cycle, input longint origin);
    return cycle < 0 ? -1 : cycle - origin;
  endfunction

  longint common_ps = 0;            // common period of mclk_hi and lclk

  function automatic longint common_period(input longint first_ps, input longint second_ps);
    longint a;
    longint b;
    longint r;
    a = first_ps;
    b = second_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return first_ps / a * second_ps;
  endfunction

  // RESULTS
  // A scenario is filed under its planned gap: the cycles from the delete's commit to the
  // cycle 2 of the last kick as the chain alone times it (the reference scenario). The
  // delete's own slots can move the kick, so the gap it meets is reported beside it.
  bit     gap_done [0:GAP_LAST];
  bit     gap_taken [0:GAP_LAST];     // its delete's cycle 0 goes to the chain
  bit     gap_pass [0:GAP_LAST];
  string  gap_line [0:GAP_LAST];
  bit     met_gap [GAP_LOW:GAP_HIGH];
  bit     arbiter_busy [0:255];     // cycle 0 after the trigger given to a kick or a bubble, no delete
  int     scenarios = 0;
  int     scenarios_missed = 0;
  int     scenarios_failed = 0;
  int     scenarios_flagged = 0;
  int     kick_ref = -1;            // last kick at cycle 3, cycles after the trigger, no delete
  int     last_delay = -1;
  int     last_planned = 0;

  // ONE SCENARIO
  // From an engine reset, the fill and then the measured chain, with the delete launched a
  // given number of lclk cycles after the chain's trigger write. Without the delete the
  // chain's last victim must be dropped, which shows that the set is full.
  task automatic run_scenario(input bit with_delete, input int delay);
    logic [31:0] value;
    logic [31:0] ovf_words [4];
    logic [103:0] ovf_key;
    logic [103:0] old_residents [$];
    logic [103:0] residents [$];
    logic [103:0] fresh [$];
    logic [103:0] victim;
    longint trigger_cycle;
    real start;
    int gap;
    int planned;
    int flags;
    string outcome;
    int flags_before;
    int bounces_before;
    bit expect_drop;
    bit dropped;
    longint now_ps;
    bit known;
    string line;

    scenarios++;
    errors = 0;
    missed = 1'b0;
    missed_why = "";
    label = with_delete ? $sformatf("delay %0d", delay) : "reference";

    // ENGINE RESET
    // Mode and latency stay, the stash is cleared after the release.
    erst_n = 1'b0;
    #(20.0);
    bucket_memory.delete();
    for (int c = 0; c < 4; c++) begin
      read_data_queue[c].delete();
      read_due_queue[c].delete();
    end
    send_queue.delete();
    outstanding.delete();
    stored.delete();
    erst_n = 1'b1;
    wait_status(32'h0000_1001, "engine reset");

    // Every scenario starts at one phase of mclk_hi and lclk, so that a launch delay gives
    // the same delete commit in each.
    if (common_ps > 0) begin
      now_ps = longint'($realtime * 1000.0);
      #(((now_ps / common_ps + 1) * common_ps - now_ps) / 1000.0);
    end
    flags_before = int'(dut.u_engine.u_lock_table.delete_claim_check.flags);
    bounces_before = int'(dut.u_engine.u_lock_table.delete_claim_check.bounces);

    // FILL
    for (int i = 0; i < 8; i++) begin
      send(OP_INSERT, clique_key(CHAIN_CLIQUE, i), 1'b1, INSERTED);
      send(OP_INSERT, clique_key(DELETE_CLIQUE, i), 1'b1, INSERTED);
    end
    wait_quiet("clique fill");
    for (int round = 0; round < 2; round++) begin
      send(OP_INSERT, clique_key(CHAIN_CLIQUE, 8 + round), 1'b1, KICKED);
      send(OP_INSERT, clique_key(DELETE_CLIQUE, 8 + round), 1'b1, KICKED);
      wait_quiet("chains that fill the stash set");
    end
    stash_residents(old_residents);
    delete_key = '0;
    known = 1'b0;
    foreach (old_residents[i]) begin
      if (stash_set(old_residents[i]) != stash_set(clique_key(CHAIN_CLIQUE, 0))) begin
        miss($sformatf("key %h lies outside its buckets but not in the chain's stash set", old_residents[i]));
      end
      if (!known && in_clique(old_residents[i], DELETE_CLIQUE)) begin
        delete_key = old_residents[i];
        known = 1'b1;
      end
    end
    if (old_residents.size() != 4) begin
      miss($sformatf("%0d keys in the stash set after the fill, expected 4", old_residents.size()));
    end
    if (!known) begin
      miss("no clique 1 key in the stash set");
    end

    // MEASURED CHAIN AND THE DELETE
    delete_commit = -1;
    delete_sent = -1;
    kick_first = -1;
    kick_commit = -1;
    kick_bounces = 0;
    delete_entry = '0;
    taken_cycles.delete();
    trigger_cycle = -1;
    chain_writes = 0;
    count_writes = 1'b1;
    probing = 1'b1;
    send(OP_INSERT, clique_key(CHAIN_CLIQUE, 10), 1'b1, KICKED);
    start = $realtime;
    while (chain_writes < TRIGGER_WRITE && $realtime - start < 10000.0) begin
      @(posedge mem_clock[0]);
    end
    if (chain_writes < TRIGGER_WRITE) begin
      miss($sformatf("the chain wrote %0d buckets in 10 us, fewer than %0d", chain_writes, TRIGGER_WRITE));
    end else begin
      trigger_cycle = probe_cycle;
      if (with_delete) begin
        repeat (delay) @(posedge lclk);
        send(OP_DELETE, delete_key, 1'b1, DELETED);
      end
    end
    wait_quiet("measured chain");
    probing = 1'b0;
    count_writes = 1'b0;

    // SITUATION
    // The last kick is seen at cycle 3 by the probe, and the chain's end in the stash set
    // at the ports: exactly one more key of the chain clique lies in no bucket.
    if (kick_first < 0) begin
      miss($sformatf("no kick of count %0d reached cycle 3", KICK_LIMIT));
    end
    if (with_delete && delete_commit < 0) begin
      miss("the delete never committed");
    end
    stash_residents(residents);
    fresh.delete();
    foreach (residents[i]) begin
      known = 1'b0;
      foreach (old_residents[j]) begin
        if (old_residents[j] == residents[i]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fresh.push_back(residents[i]);
      end
    end
    victim = '0;
    if (fresh.size() != 1 || !in_clique(fresh[0], CHAIN_CLIQUE)) begin
      miss($sformatf("%0d new keys outside the buckets after the chain, expected one of clique %0d", fresh.size(),
                     CHAIN_CLIQUE));
    end else begin
      victim = fresh[0];
    end
    gap = with_delete && delete_commit >= 0 && kick_first >= 0 ? int'(kick_first - delete_commit - 1) : 0;

    // The kick's cycle 2 in the delete's commit cycle is gap 0. With the kick ahead the
    // delete cancels until the kick has decided, and the drop at the full set is allowed.
    expect_drop = !with_delete || gap < 0;

    // PORT CHECKS
    csr_access(1'b0, REG_OVF_COUNT, '0, value);
    csr_access(1'b0, REG_STATUS, '0, ovf_words[0]);
    if (expect_drop) begin
      if (value[15:0] != 16'd1 || !ovf_words[0][3]) begin
        fail($sformatf("OVF_COUNT %0d and STATUS.OVERFLOW %0d with the set full, one drop expected", value[15:0],
                       ovf_words[0][3]));
      end
    end else if (value[15:0] != 16'd0 || ovf_words[0][3]) begin
      fail($sformatf("OVF_COUNT %0d and STATUS.OVERFLOW %0d, a victim was dropped while the set had a free way",
                     value[15:0], ovf_words[0][3]));
    end
    dropped = value[15:0] != 16'd0;
    if (dropped) begin
      for (int i = 0; i < 4; i++) begin
        csr_access(1'b0, REG_OVF_KEY0 + 16'(4 * i), '0, ovf_words[i]);
      end
      ovf_key = {ovf_words[3][7:0], ovf_words[2], ovf_words[1], ovf_words[0]};
      if (ovf_key != victim) begin
        fail($sformatf("OVF_KEY holds %h, the chain's last victim is %h", ovf_key, victim));
      end
      if (expect_drop && stored.exists(victim)) begin
        stored.delete(victim);
      end
    end
    if (victim != '0) begin
      send(OP_SEARCH, victim, 1'b1, expect_drop ? MISS : HIT);
    end
    if (with_delete) begin
      send(OP_SEARCH, delete_key, 1'b1, MISS);
    end
    foreach (residents[i]) begin
      if (residents[i] != victim) begin
        send(OP_SEARCH, residents[i]);
      end
    end
    wait_quiet("searches after the chain");

    // REPORT
    line = $sformatf("delete commit %0d after the trigger, write sent %0d after the commit; last kick first at cycle 3 %0d after the trigger, %0d bounces, commit %0d after the first; %0d port failures, %0d checker flags, %0d kick bounces on a delete of the set",
                     since(delete_commit, trigger_cycle), since(delete_sent, delete_commit),
                     since(kick_first, trigger_cycle), kick_bounces, since(kick_commit, kick_first), errors,
                     int'(dut.u_engine.u_lock_table.delete_claim_check.flags) - flags_before,
                     int'(dut.u_engine.u_lock_table.delete_claim_check.bounces) - bounces_before);
    if (missed) begin
      scenarios_missed++;
      $display("scenario %s: not reached (%s); %s", label, missed_why, line);
      return;
    end
    flags = int'(dut.u_engine.u_lock_table.delete_claim_check.flags) - flags_before;
    if (errors != 0) begin
      scenarios_failed++;
    end
    if (flags != 0) begin
      scenarios_flagged++;
    end
    if (!with_delete) begin
      kick_ref = int'(kick_first - trigger_cycle);
      foreach (taken_cycles[i]) begin
        if (taken_cycles[i] >= trigger_cycle && taken_cycles[i] - trigger_cycle < 256) begin
          arbiter_busy[taken_cycles[i] - trigger_cycle] = 1'b1;
        end
      end
      $display("scenario reference: %s, %s", errors == 0 ? "PASS" : "FAIL", line);
      return;
    end
    planned = kick_ref - 1 - int'(delete_commit - trigger_cycle);
    last_delay = delay;
    last_planned = planned;
    outcome = !dropped ? "kept" : expect_drop ? "dropped as allowed" : "dropped";
    $display("scenario %s: planned gap %0d, met gap %0d, %s, %s", label, planned, gap, errors == 0 ? "PASS" : "FAIL",
             line);
    if (gap >= GAP_LOW && gap <= GAP_HIGH) begin
      met_gap[gap] = 1'b1;
    end
    if (planned >= 0 && planned <= GAP_LAST && !gap_done[planned]) begin
      gap_done[planned] = 1'b1;
      gap_pass[planned] = errors == 0 && flags == 0;
      gap_line[planned] = $sformatf("met gap %0d, %0d bounces, kick commit %0d and delete write sent %0d after the delete's commit, victim %s, %0d port failures, %0d checker flags",
                                    gap, kick_bounces, since(kick_commit, delete_commit),
                                    since(delete_sent, delete_commit), outcome, errors, flags);
    end
  endtask

  // START
  initial begin : MAIN
    real period;
    int delay;
    int tries;
    int first_gap;
    int last_gap;
    int missing;
    int skipped;
    int failed;
    string met;
    logic [199:0] word;
    logic [31:0] unused_rdata;

    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 0.9 * mclk_hi_period && period < 1.1 * mclk_hi_period) begin
        mclk_hi_period = period;
      end
    end
    common_ps = common_period(longint'(mclk_hi_period * 1000.0 + 0.5), longint'(lclk_period * 1000.0 + 0.5));
    first_gap = 0;
    last_gap = GAP_LAST;
    void'($value$plusargs("first_gap=%d", first_gap));
    void'($value$plusargs("last_gap=%d", last_gap));

    // Resets fall before the first clock edge, since an asynchronous reset acts only on
    // its falling edge in simulation.
    #(0.01);
    erst_n = 1'b0;
    lrst_n = 1'b0;
    crst_n = 1'b0;

    $readmemh("tests/cases/cliques.hex", clique_words);
    for (int clique = 0; clique < 2; clique++) begin
      for (int i = 0; i < CLIQUE_KEYS; i++) begin
        word = clique_words[clique * CLIQUE_KEYS + i];
        for (int c = 0; c < 4; c++) begin
          if (bucket_index(word[103:0], c) != word[104 + 22 * c +: 22]
              || bucket_index(word[103:0], c) != bucket_index(clique_key(clique, 0), c)) begin
            miss($sformatf("case key %h: channel %0d index 0x%06h does not match the case file or its clique",
                           word[103:0], c, bucket_index(word[103:0], c)));
          end
        end
        if (stash_set(word[103:0]) != word[199:192] || stash_set(word[103:0]) != stash_set(clique_key(0, 0))) begin
          miss($sformatf("case key %h: stash set 0x%02h is not the shared set", word[103:0], stash_set(word[103:0])));
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (bucket_index(clique_key(CHAIN_CLIQUE, 0), c) == bucket_index(clique_key(DELETE_CLIQUE, 0), c)) begin
        miss($sformatf("the two cliques share their channel %0d bucket", c));
      end
    end
    if (missed) begin
      $display("DELETE CLAIM FAIL: the case keys do not give the situation");
      $fatal(1);
    end

    // POWER-UP AND FULL MODE
    #(40.0);
    erst_n = 1'b1;
    lrst_n = 1'b1;
    crst_n = 1'b1;
    wait_status(32'h0000_0C00, "power-up");
    csr_access(1'b1, REG_MODE, 32'd1, unused_rdata);
    wait_status(32'h0000_1001, "change to full");

    // REFERENCE WITHOUT THE DELETE
    run_scenario(1'b0, 0);
    if (kick_ref < 0 || scenarios_missed != 0 || total_errors != 0) begin
      $display("DELETE CLAIM FAIL: the reference chain did not end in a drop at its full stash set");
      $fatal(1);
    end

    // GAP SWEEP
    // The delete is launched a number of lclk cycles after the trigger write. An lclk
    // cycle is shorter than an eclk cycle, so a step of one moves the delete's commit by at
    // most one cycle, and the launch is stepped from the last scenario until the commit
    // lands on the planned cycle. A delete cannot commit where the arbiter gives its cycle
    // 0 to a kick or a bubble of the chain, since these come first, and the reference
    // scenario shows which gaps these are.
    for (int target = first_gap; target <= last_gap; target++) begin
      tries = 0;
      if (kick_ref - 4 - target >= 0 && arbiter_busy[kick_ref - 4 - target]) begin
        gap_taken[target] = 1'b1;
        continue;
      end
      while (!gap_done[target] && tries < TRIES) begin
        if (last_delay < 0) begin
          delay = kick_ref - 10 - target;
        end else if (last_planned == target) begin
          delay = last_delay;
        end else begin
          delay = last_delay + last_planned - target;
        end
        if (delay < 0) begin
          $display("gap %0d needs the delete %0d cycles before the trigger write", target, -delay);
          break;
        end
        run_scenario(1'b1, delay);
        tries++;
      end
    end

    // VERDICT
    missing = 0;
    skipped = 0;
    failed = 0;
    for (int target = first_gap; target <= last_gap; target++) begin
      if (gap_taken[target] && !gap_done[target]) begin
        skipped++;
        $display("gap %2d: cannot occur, cycle 0 of its delete, %0d cycles after the trigger, goes to a kick or a bubble",
                 target, kick_ref - 4 - target);
      end else if (!gap_done[target]) begin
        missing++;
        $display("gap %2d: NOT REACHED", target);
      end else begin
        failed += gap_pass[target] ? 0 : 1;
        $display("gap %2d: %s, %s", target, gap_pass[target] ? "PASS" : "FAIL", gap_line[target]);
      end
    end
    met = "";
    for (int gap = GAP_LOW; gap <= GAP_HIGH; gap++) begin
      if (met_gap[gap]) begin
        met = {met, $sformatf(" %0d", gap)};
      end
    end
    $display("gaps met by the last kick:%s", met);
    $display("delete claim: %0d scenarios, %0d missed the situation, %0d with port failures, %0d with checker flags; %0d gaps of %0d failed, %0d cannot occur, %0d not reached",
             scenarios, scenarios_missed, scenarios_failed, scenarios_flagged, failed, last_gap - first_gap + 1,
             skipped, missing);
    if (missing == 0 && scenarios_missed == 0 && scenarios_failed == 0 && scenarios_flagged == 0
        && total_errors == 0) begin
      $display("DELETE CLAIM PASS");
      $finish;
    end else begin
      $display("DELETE CLAIM FAIL");
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #(2000000.0);
    $display("DELETE CLAIM FAIL: watchdog at 2 ms");
    $fatal(1);
  end

endmodule
