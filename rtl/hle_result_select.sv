// Result select: slot choice at 5 + L, then the response and the write decision at 6 + L.
module hle_result_select
  import hle_pkg::*;
  import hle_engine_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_compare,
  input  logic                         rst,

  // PASS AT 4 + L
  input  logic                         v4_valid,
  input  buffered_t                    v4_data,

  // SLOT CHOICE, 5 + L
  input  logic [SLOTS-1:0]             slot_valid,
  input  logic [SLOTS-1:0][AGE_W-1:0]  slot_age,
  input  logic [CHANNELS-1:0]          e5_read,

  // COMPARE RESULTS, 6 + L
  input  logic [SLOTS-1:0]             slot_match,
  input  logic [1:0][RESULT_W-1:0]     side_result,
  input  logic [1:0][AGE_W-1:0]        side_age,
  input  logic [STASH_WAYS-1:0]        stash_match,
  input  logic [STASH_WAYS-1:0]        stash_free,
  input  logic [RESULT_W-1:0]          stash_result,
  input  logic [AGE_W-1:0]             stash_age,
  input  logic                         lock_hit,
  input  logic                         lock_present,
  input  logic [RESULT_W-1:0]          lock_result,
  input  logic [RESULT_W-1:0]          e6_result,
  input  logic [AGE_W-1:0]             e6_age,
  input  logic [COUNT_W-1:0]           e6_count,
  input  logic [ENTRY_W-1:0]           e6_entry,

  // LOCK TABLE UPDATE, 6 + L
  output logic                         u6_valid,
  output logic                         u6_mem,
  output logic                         u6_stash,
  output logic [1:0]                   u6_channel,
  output logic                         u6_slot,
  output logic [1:0]                   u6_way,
  output logic                         u6_chain,
  output slot_t                        u6_content,

  // DECISION, 7 + L
  output logic                         v5_valid,
  output logic                         v6_valid,
  output logic                         v7_valid,
  output logic                         u7_mem,
  output logic                         u7_stash,
  output logic                         u7_chain,
  output logic [1:0]                   u7_bank,        // staging bank written at 7 + L
  output logic [1:0]                   u7_staged,      // bucket write staged at 7 + L, one flag a bank
  output logic [1:0]                   u7_channel,
  output slot_t                        u7_content,
  output logic [ENTRY_W-1:0]           u7_entry,
  output logic [COUNT_W-1:0]           u7_count,       // kick count of the displaced key

  // RESPONSE, 7 + L
  output logic                         response_valid,
  output logic [RSP_W-1:0]             response_data,

  // OVERFLOW
  output logic                         ovf_flag,
  output logic [15:0]                  ovf_count,
  output logic [KEY_W-1:0]             ovf_key,
  output logic [RESULT_W-1:0]          ovf_result,
  input  logic                         ovf_clear
);

  // PIPELINE
  logic [2:0]              kind5;
  logic [2:0]              kind6;
  logic [TAG_W-1:0]        tag5;
  logic [TAG_W-1:0]        tag6;
  logic [KEY_W-1:0]        key5;
  logic [KEY_W-1:0]        key6;
  logic                    search6;        // valid pass of each kind at 6 + L, registered decoded
  logic                    insert6;
  logic                    delete6;
  logic                    kick6;
  logic                    error6;

  // SLOT CHOICE
  logic [15:0]             lfsr;
  logic [SLOTS-1:0]        candidate5;
  logic [SLOTS-1:0]        free5;
  logic [SLOTS-1:0]        lowest5;
  logic [SLOTS-1:0]        candidate6;
  logic [SLOTS-1:0]        free_pick6;
  logic                    free_any6;
  logic [SLOTS-1:0]        victim6;
  logic                    victim_any6;
  logic                    ahead6;

  // OUTCOME OF THE PASS AHEAD
  logic                    after_valid;
  logic                    after_present;
  logic [RESULT_W-1:0]     after_result;

  // DECISION
  logic [SLOTS-1:0]        mem_match;
  logic                    mem_found;
  logic [2:0]              mem_slot;
  logic [RESULT_W-1:0]     mem_result;
  logic [AGE_W-1:0]        mem_age;
  logic                    stash_found;
  logic [1:0]              stash_way;
  logic                    stash_free_any;
  logic [1:0]              stash_free_way;
  logic [2:0]              free_slot;
  logic [2:0]              victim_slot;
  logic                    forward;
  logic                    respond;
  logic [3:0]              status;
  logic [RESULT_W-1:0]     result;
  logic [2:0]              write_slot;
  logic                    overflow;
  logic                    next_present;
  logic [RESULT_W-1:0]     next_result;

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (onehot[i]) begin
        index |= 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] first_from(input logic [SLOTS-1:0] set, input logic [2:0] start);
    logic [SLOTS-1:0] pick;
    logic found;
    logic [2:0] i;
    pick = '0;
    found = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      i = start + 3'(k);
      if (!found & set[i]) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  logic unused_set;
  assign unused_set = ^v4_data.set;

  // VALID PIPE
  always_ff @(posedge clk) begin
    if (rst) begin
      v5_valid <= 1'b0;
      v6_valid <= 1'b0;
      v7_valid <= 1'b0;
    end else begin
      v5_valid <= v4_valid;
      v6_valid <= v5_valid;
      v7_valid <= v6_valid;
    end
  end

  // The kind at 6 + L is decoded a cycle ahead, since it selects the lock-table update.
  always_ff @(posedge clk) begin
    if (rst) begin
      search6 <= 1'b0;
      insert6 <= 1'b0;
      delete6 <= 1'b0;
      kick6 <= 1'b0;
      error6 <= 1'b0;
    end else begin
      search6 <= v5_valid & (kind5 == KIND_SEARCH);
      insert6 <= v5_valid & (kind5 == KIND_INSERT);
      delete6 <= v5_valid & (kind5 == KIND_DELETE);
      kick6 <= v5_valid & (kind5 == KIND_KICK);
      error6 <= v5_valid & (kind5 == KIND_ERROR);
    end
  end

  always_ff @(posedge clk_compare) begin
    kind5 <= v4_data.kind;
    tag5 <= v4_data.tag;
    key5 <= v4_data.key;
    kind6 <= kind5;
    tag6 <= tag5;
    key6 <= key5;
  end

  // SLOT CHOICE, 5 + L
  // The victim is the candidate with the lowest age. Ties are broken at a position drawn
  // from the LFSR, which steps once for every insert and kick.
  always_comb begin
    logic [SLOTS-1:0] at_age;
    logic done;
    for (int i = 0; i < SLOTS; i++) begin
      candidate5[i] = (kind5 == KIND_KICK) ? e5_read[i/2] : 1'b1;
    end
    free5 = candidate5 & ~slot_valid;
    lowest5 = '0;
    done = 1'b0;
    for (int a = 0; a < (1 << AGE_W); a++) begin
      for (int i = 0; i < SLOTS; i++) begin
        at_age[i] = candidate5[i] & (slot_age[i] == AGE_W'(a));
      end
      if (!done & (at_age != '0)) begin
        lowest5 = at_age;
        done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_compare) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else if (v5_valid & ((kind5 == KIND_INSERT) | (kind5 == KIND_KICK))) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_ff @(posedge clk_compare) begin
    candidate6 <= candidate5;
    free_pick6 <= first_from(free5, 3'd0);
    free_any6 <= free5 != '0;
    victim6 <= first_from(lowest5, lfsr[2:0]);
    victim_any6 <= candidate5 != '0;
    ahead6 <= key5 == key6;
  end

  // DECISION, 6 + L
  always_comb begin
    mem_match = slot_match & candidate6;
    mem_found = mem_match != '0;
    mem_slot = encode(mem_match);
    mem_result = side_result[0] | side_result[1];
    mem_age = side_age[0] | side_age[1];
    stash_found = stash_match != '0;
    stash_way = '0;
    for (int w = 0; w < STASH_WAYS; w++) begin
      if (stash_match[w]) begin
        stash_way |= 2'(w);
      end
    end
    stash_free_any = stash_free != '0;
    stash_free_way = '0;
    for (int w = STASH_WAYS - 1; w >= 0; w--) begin
      if (stash_free[w]) begin
        stash_free_way = 2'(w);
      end
    end
    free_slot = encode(free_pick6);
    victim_slot = encode(victim6);
    forward = ahead6 & after_valid;

    respond = 1'b0;
    status = ST_MISS;
    result = '0;
    u6_valid = 1'b0;
    u6_mem = 1'b0;
    u6_stash = 1'b0;
    u6_chain = 1'b0;
    u6_way = '0;
    write_slot = '0;
    overflow = 1'b0;
    u6_content.key = key6;
    u6_content.result = e6_result;
    u6_content.valid = 1'b1;
    u6_content.age = '0;
    next_present = 1'b0;
    next_result = '0;

    case (1'b1)
      search6: begin
        respond = 1'b1;
        if (forward) begin
          status = after_present ? ST_HIT : ST_MISS;
          result = after_present ? after_result : '0;
        end else if (lock_hit) begin
          status = lock_present ? ST_HIT : ST_MISS;
          result = lock_present ? lock_result : '0;
        end else if (mem_found) begin
          status = ST_HIT;
          result = mem_result;
        end else if (stash_found) begin
          status = ST_HIT;
          result = stash_result;
        end
      end

      insert6: begin
        respond = 1'b1;
        u6_valid = 1'b1;
        next_present = 1'b1;
        next_result = e6_result;
        if (mem_found) begin
          status = ST_UPDATED;
          result = mem_result;
          u6_mem = 1'b1;
          write_slot = mem_slot;
          u6_content.age = mem_age;
        end else if (stash_found) begin
          status = ST_UPDATED;
          result = stash_result;
          u6_stash = 1'b1;
          u6_way = stash_way;
          u6_content.age = stash_age;
        end else if (free_any6) begin
          status = ST_INSERTED;
          u6_mem = 1'b1;
          write_slot = free_slot;
        end else begin
          status = ST_KICKED;
          u6_mem = 1'b1;
          u6_chain = 1'b1;
          write_slot = victim_slot;
        end
      end

      delete6: begin
        respond = 1'b1;
        u6_valid = 1'b1;
        u6_content.result = '0;
        u6_content.valid = 1'b0;
        if (mem_found) begin
          status = ST_DELETED;
          result = mem_result;
          u6_mem = 1'b1;
          write_slot = mem_slot;
        end else if (stash_found) begin
          status = ST_DELETED;
          result = stash_result;
          u6_stash = 1'b1;
          u6_way = stash_way;
        end
      end

      kick6: begin
        u6_valid = 1'b1;
        u6_content.age = e6_age;
        next_present = 1'b1;
        next_result = e6_result;
        if (free_any6) begin
          u6_mem = 1'b1;
          write_slot = free_slot;
        end else if (victim_any6 & (e6_count != COUNT_W'(KICK_LIMIT))) begin
          u6_mem = 1'b1;
          u6_chain = 1'b1;
          write_slot = victim_slot;
        end else if (stash_free_any) begin
          u6_stash = 1'b1;
          u6_way = stash_free_way;
        end else begin
          overflow = 1'b1;
          next_present = 1'b0;
        end
      end

      error6: begin
        respond = 1'b1;
        status = ST_ERROR;
      end

      default: begin
      end
    endcase
    u6_channel = write_slot[2:1];
    u6_slot = write_slot[0];
  end

  // 7 + L REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      u7_mem <= 1'b0;
      u7_stash <= 1'b0;
      u7_chain <= 1'b0;
      u7_bank <= '0;
      u7_staged <= '0;
      after_valid <= 1'b0;
    end else begin
      response_valid <= respond;
      u7_mem <= u6_mem;
      u7_stash <= u6_stash;
      u7_chain <= u6_chain;
      u7_bank[0] <= (u6_mem & !write_slot[2]) | u6_stash;
      u7_bank[1] <= u6_mem & write_slot[2];
      // The bubble request reads its own copy of the bucket write's bank, away from the
      // staging loads of u7_bank and u7_mem.
      u7_staged[0] <= u6_mem & !write_slot[2];
      u7_staged[1] <= u6_mem & write_slot[2];
      after_valid <= v6_valid & ((kind6 == KIND_INSERT) | (kind6 == KIND_DELETE) | (kind6 == KIND_KICK));
    end
  end

  always_ff @(posedge clk_compare) begin
    response_data <= {tag6, result, status};
    u7_channel <= write_slot[2:1];
    u7_content <= u6_content;
    u7_entry <= e6_entry;
    u7_count <= (kind6 == KIND_KICK) ? e6_count + 1'b1 : COUNT_W'(1);
    after_present <= next_present;
    after_result <= next_result;
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (rst) begin
      ovf_flag <= 1'b0;
      ovf_count <= '0;
      ovf_key <= '0;
      ovf_result <= '0;
    end else begin
      if (ovf_clear) begin
        ovf_flag <= 1'b0;
        ovf_count <= '0;
        ovf_key <= '0;
        ovf_result <= '0;
      end
      if (overflow) begin
        ovf_flag <= 1'b1;
        if (!ovf_flag | ovf_clear) begin
          ovf_key <= key6;
          ovf_result <= e6_result;
        end
        if (ovf_clear) begin
          ovf_count <= 16'd1;
        end else if (ovf_count != '1) begin
          ovf_count <= ovf_count + 1'b1;
        end
      end
    end
  end

endmodule
