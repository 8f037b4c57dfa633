// Lock table: keys in flight, bucket and stash set reservations, pending writes.
module hle_lock_table
  import hle_pkg::*;
  import hle_engine_pkg::*;
#(
  parameter int LOCK_ENTRIES = 16
) (
  input  logic                             clk_lock,
  input  logic                             clk_compare,
  input  logic                             rst,
  input  logic [LAT_W-1:0]                 active_lat,

  // RESERVATION LOOKUP, CYCLE 2
  input  logic                             s2_valid,
  input  logic [CHANNELS-1:0][INDEX_W-1:0] s2_index,
  input  logic [STASH_SET_W-1:0]           s2_set,

  // DECISION, CYCLE 3
  input  logic                             s3_valid,
  input  pass_t                            s3_pass,
  input  logic [CHANNELS-1:0][INDEX_W-1:0] s3_index,
  input  logic [STASH_SET_W-1:0]           s3_set,
  input  logic [SLOT_ID_W-1:0]             s3_slot,
  input  logic                             s3_drop,      // link reset, ingress passes are dropped
  input  logic                             s3_flush,     // an ingress pass ahead was cancelled
  output logic                             s3_commit,
  output logic                             s3_cancel,    // ingress pass cancelled, replayed later
  output logic                             s3_bounce,    // kick goes to the retry register
  output logic [CHANNELS-1:0]              s3_read,

  // ENTRY OF THE PASS AT 4 + L, 5 + L AND 6 + L
  input  logic                             v4_valid,
  input  logic [SLOT_ID_W-1:0]             v4_slot,
  input  logic [KEY_W-1:0]                 v4_key,
  output logic [CHANNELS-1:0]              e5_read,
  output logic [RESULT_W-1:0]              e6_result,
  output logic [AGE_W-1:0]                 e6_age,
  output logic [COUNT_W-1:0]               e6_count,
  output logic [ENTRY_W-1:0]               e6_entry,

  // LOCK MATCH, REGISTERED AT THE END OF 5 + L
  output logic                             lock_hit,
  output logic                             lock_present,
  output logic [RESULT_W-1:0]              lock_result,

  // UPDATE AT 6 + L
  input  logic                             u6_valid,
  input  logic                             u6_mem,
  input  logic                             u6_stash,
  input  logic [1:0]                       u6_channel,
  input  logic [1:0]                       u6_way,
  input  logic                             u6_chain,
  input  slot_t                            u6_content,

  // UPDATE AT 7 + L AND 8 + L
  input  logic                             u7_mem,
  input  logic                             u7_stash,
  input  logic                             u8_chain,
  input  slot_t                            u8_victim,

  // WRITES SENT
  input  logic [LOCK_ENTRIES-1:0]          mem_sent,
  input  logic [LOCK_ENTRIES-1:0]          stash_sent,
  output logic [LOCK_ENTRIES-1:0]          wait_mem,
  output logic [LOCK_ENTRIES-1:0]          wait_stash,
  output logic [LOCK_ENTRIES-1:0][1:0]     write_channel,
  output logic [LOCK_ENTRIES-1:0][1:0]     write_way,
  output logic [LOCK_ENTRIES-1:0][CHANNELS-1:0][INDEX_W-1:0] entry_index,
  output logic [LOCK_ENTRIES-1:0][STASH_SET_W-1:0] entry_set,

  // STATUS
  output logic [LOCK_ENTRIES-1:0]          busy,
  output logic [LOCK_ENTRIES-1:0]          entry_ready,  // no write of the entry waits
  output logic [LOCK_ENTRIES-1:0]          free_soon,    // free within five cycles unless allocated
  output logic                             any_pending
);

  localparam int COPIES = (LOCK_ENTRIES + 3) / 4;     // key copies, one for every four entries

  // ENTRY STATE
  logic [LOCK_ENTRIES-1:0]                 pass_active;
  logic [LOCK_ENTRIES-1:0]                 chain;           // a displaced key of the entry is in flight
  logic [LOCK_ENTRIES-1:0]                 flight_valid;    // its key is loaded and visible
  logic [LOCK_ENTRIES-1:0]                 pending_visible;
  logic [LOCK_ENTRIES-1:0][CHANNELS-1:0]   reserved_channel;
  logic [LOCK_ENTRIES-1:0]                 reserved_set;    // against every pass: a kick for the stash, a stash write
  logic [LOCK_ENTRIES-1:0]                 claimed_set;     // against kicks only: a delete in flight
  logic [LOCK_ENTRIES-1:0][LAT_W:0]        retire_count;
  logic [LOCK_ENTRIES-1:0][SLOT_ID_W-1:0]  entry_slot;
  logic [LOCK_ENTRIES-1:0][CHANNELS-1:0]   entry_read;
  logic [LOCK_ENTRIES-1:0][COUNT_W-1:0]    entry_count;
  logic [LOCK_ENTRIES-1:0][KEY_W-1:0]      flight_key;
  logic [LOCK_ENTRIES-1:0][RESULT_W-1:0]   flight_result;
  logic [LOCK_ENTRIES-1:0][AGE_W-1:0]      flight_age;
  slot_t [LOCK_ENTRIES-1:0]                pending;

  // CYCLE 2 TO 3 REGISTERS
  logic [CHANNELS-1:0]                     bucket_hit;     // before the register
  logic [CHANNELS-1:0]                     hit_channel;
  logic                                    hit_set;
  logic                                    kick_hit_set;   // also sets that a delete claims
  logic [CHANNELS-1:0]                     ahead_channel;  // index equal to the pass one cycle ahead
  logic                                    ahead_set;
  logic [CHANNELS-1:0]                     last_channel;   // reservations made by that pass
  logic                                    last_set;
  logic                                    last_claim;     // set reserved or claimed by that pass

  // CYCLE 3
  logic [CHANNELS-1:0]                     taken_channel;
  logic                                    taken_set;
  logic                                    kick_taken_set;
  logic [LOCK_ENTRIES-1:0]                 free;
  logic [LOCK_ENTRIES-1:0]                 allocate;
  logic [LOCK_ENTRIES-1:0]                 kick_entry;
  logic [LOCK_ENTRIES-1:0]                 s3_entry;
  logic [CHANNELS-1:0]                     usable;
  logic                                    need_stash;
  logic [CHANNELS-1:0]                     reserve_channel;
  logic                                    reserve_set;
  logic                                    reserve_claim;
  logic                                    new_entry;

  // LATER STAGES
  logic [LOCK_ENTRIES-1:0]                 select5;
  logic [LOCK_ENTRIES-1:0]                 select6;
  logic [LOCK_ENTRIES-1:0]                 select7;
  logic [LOCK_ENTRIES-1:0]                 select8;
  // Registered key copies, one for every four entries, so that a key bit drives eight
  // comparators. Synthesis must keep them apart (registers named key_copy).
  logic [COPIES-1:0][KEY_W-1:0]            key_copy;
  logic [LOCK_ENTRIES-1:0]                 flight_match;
  logic [LOCK_ENTRIES-1:0]                 pending_match;
  logic [LOCK_ENTRIES-1:0]                 key_match;
  logic [LAT_W:0]                          retire_start;

  // BUCKETS OF ONE ENTRY
  // Channels in which the entry holds a reserved bucket of the given index.
  function automatic logic [CHANNELS-1:0] owned(input logic [CHANNELS-1:0]              reserved,
                                                input logic [CHANNELS-1:0][INDEX_W-1:0] entry,
                                                input logic [CHANNELS-1:0][INDEX_W-1:0] index);
    logic [CHANNELS-1:0] match;
    for (int c = 0; c < CHANNELS; c++) begin
      match[c] = reserved[c] & (entry[c] == index[c]);
    end
    return match;
  endfunction

  // INDEX ROW OF A COMMITTED PASS
  // The channels that the pass reserves take its index, the others keep the entry's own.
  function automatic logic [CHANNELS-1:0][INDEX_W-1:0] claim(input logic [CHANNELS-1:0][INDEX_W-1:0] entry,
                                                           input logic [CHANNELS-1:0]              take,
                                                           input logic [CHANNELS-1:0][INDEX_W-1:0] index);
    logic [CHANNELS-1:0][INDEX_W-1:0] row;
    for (int c = 0; c < CHANNELS; c++) begin
      row[c] = take[c] ? index[c] : entry[c];
    end
    return row;
  endfunction

  logic unused_inputs;
  assign unused_inputs = ^{s3_pass.key, s3_pass.tag, u8_victim.valid};

  assign busy = pass_active | chain | pending_visible | wait_mem | wait_stash;
  assign entry_ready = ~(wait_mem | wait_stash);

  // FREE WITHIN FIVE CYCLES
  // An entry is idle, or its only work is a sent write whose counter is at 5 or below.
  always_comb begin
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      free_soon[e] = !(pass_active[e] | chain[e] | wait_mem[e] | wait_stash[e])
                     & (!pending_visible[e] | ((retire_count[e] != '0) & (retire_count[e] <= (LAT_W + 1)'(5))));
    end
  end
  assign any_pending = |pending_visible;
  assign retire_start = (LAT_W + 1)'(active_lat) + (LAT_W + 1)'(3);

  // RESERVATION LOOKUP, CYCLE 2
  // Every entry is compared with the index of the pass in its own channel. A release in
  // the same cycle is seen one cycle late, which only costs a replay. Inserts and deletes
  // share a stash set, since a stash write changes one way and only a kick picks a free
  // way, but a kick for the stash must see every delete of its set that went before it.
  always_comb begin
    bucket_hit = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      bucket_hit |= owned(reserved_channel[e], entry_index[e], s2_index);
    end
  end

  always_ff @(posedge clk_lock) begin
    if (rst) begin
      hit_channel <= '0;
      hit_set <= 1'b0;
      kick_hit_set <= 1'b0;
      ahead_channel <= '0;
      ahead_set <= 1'b0;
    end else begin
      hit_channel <= s2_valid ? bucket_hit : '0;
      for (int c = 0; c < CHANNELS; c++) begin
        ahead_channel[c] <= s3_valid & (s3_index[c] == s2_index[c]);
      end
      hit_set <= 1'b0;
      kick_hit_set <= 1'b0;
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        if (s2_valid & reserved_set[e] & (entry_set[e] == s2_set)) begin
          hit_set <= 1'b1;
        end
        if (s2_valid & (reserved_set[e] | claimed_set[e]) & (entry_set[e] == s2_set)) begin
          kick_hit_set <= 1'b1;
        end
      end
      ahead_set <= s3_valid & (s3_set == s2_set);
    end
  end

  // DECISION, CYCLE 3
  always_comb begin
    taken_channel = hit_channel | (ahead_channel & last_channel);
    taken_set = hit_set | (ahead_set & last_set);
    kick_taken_set = kick_hit_set | (ahead_set & last_claim);
    free = ~busy;
    allocate = LOCK_ENTRIES'(lowest_one(32'(free)));
    kick_entry = LOCK_ENTRIES'(1) << s3_pass.entry;
    usable = ~(CHANNELS'(1) << s3_pass.source) & ~taken_channel;
    need_stash = (s3_pass.count == COUNT_W'(KICK_LIMIT)) | (usable == '0);

    s3_commit = 1'b0;
    s3_read = '0;
    reserve_channel = '0;
    reserve_set = 1'b0;
    reserve_claim = 1'b0;
    new_entry = 1'b0;
    if (s3_valid) begin
      case (s3_pass.kind)
        KIND_SEARCH: begin
          s3_commit = !s3_drop & !s3_flush;
          s3_read = '1;
        end
        KIND_INSERT, KIND_DELETE: begin
          s3_commit = !s3_drop & !s3_flush & (free != '0) & (taken_channel == '0) & !taken_set;
          s3_read = '1;
          reserve_channel = '1;
          reserve_claim = s3_pass.kind == KIND_DELETE;
          new_entry = 1'b1;
        end
        KIND_KICK: begin
          s3_commit = !(need_stash & kick_taken_set);
          s3_read = usable;
          reserve_channel = usable;
          reserve_set = need_stash;
        end
        default: begin
          s3_commit = !s3_drop & !s3_flush;
        end
      endcase
    end
    if (!s3_commit) begin
      s3_read = '0;
      reserve_channel = '0;
      reserve_set = 1'b0;
      reserve_claim = 1'b0;
    end
    s3_cancel = s3_valid & (s3_pass.kind != KIND_KICK) & !s3_commit & !s3_flush;
    s3_bounce = s3_valid & (s3_pass.kind == KIND_KICK) & !s3_commit;
    s3_entry = '0;
    if (s3_commit & new_entry) begin
      s3_entry = allocate;
    end else if (s3_commit & (s3_pass.kind == KIND_KICK)) begin
      s3_entry = kick_entry;
    end
  end

  always_ff @(posedge clk_lock) begin
    if (rst) begin
      last_channel <= '0;
      last_set <= 1'b0;
      last_claim <= 1'b0;
    end else begin
      last_channel <= reserve_channel;
      last_set <= reserve_set;
      last_claim <= reserve_set | reserve_claim;
    end
  end

  // ENTRY OF THE LATER STAGES
  // The key buffer slot of a pass is unique among passes in flight, since L + 3 < 64.
  always_ff @(posedge clk_compare) begin
    if (rst) begin
      select5 <= '0;
      select6 <= '0;
      select7 <= '0;
    end else begin
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        select5[e] <= v4_valid & pass_active[e] & (entry_slot[e] == v4_slot);
      end
      select6 <= select5;
      select7 <= select6;
    end
  end

  // The compare clock may stop after 7 + L, so the last step runs on the lock clock,
  // which an entry with a displaced key keeps running.
  always_ff @(posedge clk_lock) begin
    if (rst) begin
      select8 <= '0;
    end else begin
      select8 <= select7;
    end
  end

  always_comb begin
    e5_read = '0;
    e6_result = '0;
    e6_age = '0;
    e6_count = '0;
    e6_entry = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (select5[e]) begin
        e5_read |= entry_read[e];
      end
      if (select6[e]) begin
        e6_result |= flight_result[e];
        e6_age |= flight_age[e];
        e6_count |= entry_count[e];
        e6_entry |= ENTRY_W'(e);
      end
    end
  end

  // LOCK MATCH, CYCLE 5 + L
  // Keys that change at the end of this cycle are covered by the result select, which
  // forwards the outcome of the pass one cycle ahead.
  always_ff @(posedge clk_compare) begin
    for (int g = 0; g < COPIES; g++) begin
      key_copy[g] <= v4_key;
    end
  end

  always_comb begin
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      flight_match[e] = flight_valid[e] & (flight_key[e] == key_copy[e/4]);
      pending_match[e] = pending_visible[e] & (pending[e].key == key_copy[e/4]);
    end
  end

  assign key_match = flight_match | pending_match;

  always_ff @(posedge clk_compare) begin
    if (rst) begin
      lock_hit <= 1'b0;
      lock_present <= 1'b0;
      lock_result <= '0;
    end else begin
      lock_hit <= key_match != '0;
      lock_present <= 1'b0;
      lock_result <= '0;
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        if (flight_match[e]) begin
          lock_present <= 1'b1;
          lock_result <= flight_result[e];
        end else if (pending_match[e]) begin
          lock_present <= pending[e].valid;
          lock_result <= pending[e].result;
        end
      end
    end
  end

  // ENTRY UPDATES
  always_ff @(posedge clk_lock) begin
    if (rst) begin
      pass_active <= '0;
      chain <= '0;
      flight_valid <= '0;
      pending_visible <= '0;
      wait_mem <= '0;
      wait_stash <= '0;
      reserved_channel <= '0;
      reserved_set <= '0;
      claimed_set <= '0;
      retire_count <= '0;
    end else begin
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        // retire
        if (retire_count[e] != '0) begin
          retire_count[e] <= retire_count[e] - 1'b1;
          if (retire_count[e] == (LAT_W + 1)'(1)) begin
            pending_visible[e] <= 1'b0;
          end
        end

        // write sent
        if (mem_sent[e] | stash_sent[e]) begin
          wait_mem[e] <= 1'b0;
          wait_stash[e] <= 1'b0;
          retire_count[e] <= retire_start;
          if (!chain[e]) begin
            reserved_channel[e] <= '0;
            reserved_set[e] <= 1'b0;
          end
        end

        // pass committed, cycle 3
        if (s3_entry[e]) begin
          pass_active[e] <= 1'b1;
          reserved_channel[e] <= reserved_channel[e] | reserve_channel;
          reserved_set[e] <= reserve_set;
          claimed_set[e] <= s3_pass.kind == KIND_DELETE;
        end

        // decision, 6 + L
        if (u6_valid & select6[e]) begin
          pass_active[e] <= 1'b0;
          chain[e] <= u6_chain;
          if (!u6_chain) begin
            flight_valid[e] <= 1'b0;
          end
          reserved_channel[e] <= u6_mem ? CHANNELS'(1) << u6_channel : '0;
          reserved_set[e] <= u6_stash;
          claimed_set[e] <= 1'b0;
          if (u6_mem | u6_stash) begin
            pending_visible[e] <= 1'b1;
          end
        end

        // staging written, 7 + L
        if (u7_mem & select7[e]) begin
          wait_mem[e] <= 1'b1;
        end
        if (u7_stash & select7[e]) begin
          wait_stash[e] <= 1'b1;
        end
        if (u8_chain & select8[e]) begin
          flight_valid[e] <= 1'b1;
        end
      end
    end
  end

  // ENTRY CONTENTS
  always_ff @(posedge clk_lock) begin
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (s3_entry[e]) begin
        entry_slot[e] <= s3_slot;
        entry_read[e] <= s3_read;
        entry_count[e] <= s3_pass.count;
        entry_set[e] <= s3_set;
        entry_index[e] <= claim(entry_index[e], reserve_channel, s3_index);
        if (new_entry) begin
          flight_result[e] <= s3_pass.result;
        end
      end

      if (u6_valid & select6[e]) begin
        write_channel[e] <= u6_channel;
        write_way[e] <= u6_way;
        if (u6_mem | u6_stash) begin
          pending[e] <= u6_content;
        end
      end

      if (u8_chain & select8[e]) begin
        flight_key[e] <= u8_victim.key;
        flight_result[e] <= u8_victim.result;
        flight_age[e] <= u8_victim.age;
      end
    end
  end

  // CHECKS
  // Checks run once a reset has acted, since a reset reaches the registers two
  // edges after its pin and a run may start from any state.
  logic checking = 1'b0;

  always_ff @(posedge clk_lock) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk_lock) begin
    if (checking & !rst) begin
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        assert (!(u6_valid & select6[e] & (u6_mem | u6_stash) & pending_visible[e] & (retire_count[e] != (LAT_W + 1)'(1))))
          else $error("entry %0d gets a second pending write", e);
        assert (!(s3_entry[e] & !new_entry & !chain[e]))
          else $error("kick of entry %0d without a chain", e);
        for (int f = e + 1; f < LOCK_ENTRIES; f++) begin
          assert ((owned(reserved_channel[e], entry_index[e], entry_index[f]) & reserved_channel[f]) == '0)
            else $error("entries %0d and %0d own one bucket, channels %b", e, f,
                        owned(reserved_channel[e], entry_index[e], entry_index[f]) & reserved_channel[f]);
          if (entry_set[e] == entry_set[f]) begin
            assert (!((reserved_set[e] & pass_active[e]) & ((reserved_set[f] & pass_active[f]) | claimed_set[f]))
                    & !((reserved_set[f] & pass_active[f]) & claimed_set[e]))
              else $error("entries %0d and %0d may both change the free ways of stash set %h", e, f, entry_set[e]);
            assert (!(reserved_set[e] & !pass_active[e] & reserved_set[f] & !pass_active[f]
                      & (write_way[e] == write_way[f])))
              else $error("entries %0d and %0d write stash set %h way %0d", e, f, entry_set[e], write_way[e]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_compare) begin
    if (checking & !rst) begin
      assert ((key_match & (key_match - 1'b1)) == '0)
        else $error("key matches more than one lock entry");
    end
  end

endmodule
