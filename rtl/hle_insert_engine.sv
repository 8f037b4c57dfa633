// Insert engine: insert queue, retry register, bucket staging, write scheduler and stash writes.
module hle_insert_engine
  import hle_pkg::*;
  import hle_engine_pkg::*;
#(
  parameter int LOCK_ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             clk_insert,
  input  logic                             rst,
  input  logic [LAT_W-1:0]                 active_lat,

  // QUEUE PUSH, 8 + L
  input  logic                             push,
  input  task_t                            push_task,

  // QUEUE HEAD AND RETRY REGISTER
  input  logic [LOCK_ENTRIES-1:0]          entry_ready,    // previous write of the entry has been sent
  output logic                             queue_valid,    // head loaded and its entry ready
  output task_t                            queue_task,
  input  logic                             queue_pop,
  input  logic                             bounce,         // kick at cycle 3 finds its stash set reserved
  input  task_t                            bounce_task,
  output logic                             retry_valid,
  output task_t                            retry_task,
  input  logic                             retry_take,

  // STAGING WRITE, 7 + L
  input  logic [1:0]                       stage_bank,     // same write, one flag a bank
  input  logic [1:0]                       stage_write,    // a bucket write, not a stash write, one flag a bank
  input  logic                             stage_channel,  // channel within the bank
  input  logic [ENTRY_W-1:0]               stage_entry,
  input  logic [1:0][BUCKET_W-1:0]         stage_image,   // image formed on each side

  // ENTRY STATE
  input  logic [LOCK_ENTRIES-1:0]          wait_mem,
  input  logic [LOCK_ENTRIES-1:0]          wait_stash,
  input  logic [LOCK_ENTRIES-1:0][1:0]     write_channel,
  input  logic [LOCK_ENTRIES-1:0][1:0]     write_way,
  input  logic [LOCK_ENTRIES-1:0][CHANNELS-1:0][INDEX_W-1:0] entry_index,
  input  logic [LOCK_ENTRIES-1:0][STASH_SET_W-1:0] entry_set,
  output logic [LOCK_ENTRIES-1:0]          mem_sent,
  output logic [LOCK_ENTRIES-1:0]          stash_sent,

  // MEMORY WRITES, ONE A BANK
  input  logic [CHANNELS-1:0]              s1_reads,       // channels the pass now at cycle 1 may read at cycle 2
  input  logic [CHANNELS-1:0]              s2_reads,       // channels the pass at cycle 2 may read
  output logic [1:0]                       write_valid,
  output logic [1:0]                       write_channel_out,
  output logic [1:0][INDEX_W-1:0]          write_index,
  output logic [1:0][BUCKET_W-1:0]         write_data,
  output logic [CHANNELS-1:0]              data_load,      // the channel's data register takes write_data
  output logic                             write_pick,     // a write command or its data loads in the next cycle

  // STASH WRITE
  output logic                             stash_valid,
  output logic [STASH_SET_W-1:0]           stash_set,
  output logic [1:0]                       stash_way,
  output slot_t                            stash_content,
  output logic                             stash_pick,     // a stash write comes in the next cycle
  input  logic                             stash_port_busy, // a pass reaches 4 + L in the next cycle

  // EMPTY PASS SLOTS
  input  logic                             s1_valid,
  input  logic                             s2_valid,
  output logic                             bubble_request,
  input  logic                             bubble_taken,
  output logic                             write_busy
);

  localparam int QUEUE_W = 3 * 46;
  localparam int TASK_W = KEY_W + ENTRY_W + COUNT_W + 2;

  // STASH WRITES AND BUBBLES
  logic [LOCK_ENTRIES-1:0] stash_grant;
  logic [ENTRY_W-1:0]      stash_entry;
  logic [1:0]              stash_wait;
  logic [1:0]              stash_wait_next;
  logic [LAT_W:0]          stash_cooldown;
  logic [LAT_W:0]          stash_cooldown_next;
  logic                    stash_due;      // a stash write asks for a bubble, registered

  // INSERT QUEUE
  logic [5:0]                 queue_write;
  logic [5:0]                 queue_read;
  logic                       head_loaded;
  logic                       head_load;
  logic                       head_ready;
  logic [(1<<ENTRY_W)-1:0]    ready_by_entry;
  logic [QUEUE_W-1:0]         queue_line;
  logic [QUEUE_W-1:0]         queue_out;

  assign head_load = (queue_read != queue_write) & (!head_loaded | queue_pop);
  assign queue_line = QUEUE_W'(push_task);
  assign queue_valid = head_loaded & head_ready;
  assign queue_task = queue_out[TASK_W-1:0];
  assign ready_by_entry = (1 << ENTRY_W)'(entry_ready);

  // The readiness of the head's entry is registered, off the path from the macro output.
  // A stale value can only be late, since an entry with a queued task only becomes ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_loaded & !head_load & !queue_pop & ready_by_entry[queue_task.entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      head_loaded <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (head_load) begin
        queue_read <= queue_read + 1'b1;
        head_loaded <= 1'b1;
      end else if (queue_pop) begin
        head_loaded <= 1'b0;
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_queue
    hle_rf_32x46 u_ram (
      .wclk      (clk_insert),
      .wen_in    (push),
      .waddr_in  (queue_write[4:0]),
      .wdata_in  (queue_line[m*46 +: 46]),
      .wmask_in  ({46{1'b1}}),
      .rclk      (clk_insert),
      .ren_in    (head_load),
      .raddr_in  (queue_read[4:0]),
      .rdata_out (queue_out[m*46 +: 46])
    );
  end

  logic unused_queue;
  assign unused_queue = ^queue_out[QUEUE_W-1:TASK_W];

  // RETRY REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= bounce | (retry_valid & !retry_take);
    end
  end

  always_ff @(posedge clk_insert) begin
    if (bounce) begin
      retry_task <= bounce_task;
    end
  end

  // WRITE SCHEDULER
  // Each channel picks its next waiting write, round robin over the entries, from
  // registered state, and the pick is registered. A bank reads the image of one pick a
  // cycle from staging (a fetch) when it is neither written nor read for the stash, and
  // the image then loads into that channel's data register, which holds it until the
  // write is sent. Each bank sends at most one write a cycle, into a channel that the
  // pass now at cycle 2 will not read. A fetched write is sent first, and otherwise a
  // pick is fetched and sent in the same cycle. The pick of a channel stays while its
  // write is fetched, and the next pick passes over it. A channel that has fetched and
  // sent in one cycle waits one cycle, since its registered pick is the write just sent.
  // A free bank fetches whenever one of its picks is fresh. With two fresh picks it
  // fetches from the channel that the pass at cycle 2 leaves free, if only one is, and
  // otherwise from the preferred channel.
  logic [CHANNELS-1:0][LOCK_ENTRIES-1:0] above;
  logic [CHANNELS-1:0][LOCK_ENTRIES-1:0] pick;
  logic [CHANNELS-1:0]                   pick_valid;
  logic [CHANNELS-1:0][ENTRY_W-1:0]      pick_entry;
  logic [CHANNELS-1:0][INDEX_W-1:0]      pick_index;
  logic [CHANNELS-1:0][LOCK_ENTRIES-1:0] picked;
  logic [CHANNELS-1:0][ENTRY_W-1:0]      picked_entry;
  logic [CHANNELS-1:0][INDEX_W-1:0]      picked_index;
  logic [CHANNELS-1:0]                   picked_valid;
  logic [CHANNELS-1:0]                   held;           // the data register holds the pick's image
  logic [CHANNELS-1:0]                   sent_last;
  logic [CHANNELS-1:0]                   fresh;          // pick that can be fetched
  logic [CHANNELS-1:0]                   held_ready;
  logic [CHANNELS-1:0]                   fresh_ready;
  logic [CHANNELS-1:0]                   keep_pick;
  logic [CHANNELS-1:0]                   sent;
  logic [CHANNELS-1:0]                   fetched;
  logic [CHANNELS-1:0]                   fresh_next;
  logic [1:0]                            prefer_odd;     // the bank's odd channel goes first
  logic [1:0]                            prefer_next;
  logic [1:0]                            odd;            // channel of the send
  logic [1:0]                            fetch_odd;      // channel of the fetch, registered
  logic [1:0]                            fetch_odd_next;
  logic [1:0]                            bank_busy;
  logic [1:0]                            bank_free;
  logic [1:0]                            send;
  logic [1:0]                            fetch;
  logic [1:0][BUCKET_W-1:0]              stage_read;
  logic [1:0]                            stash_read;     // the stash slot is read from bank W
  logic [1:0][5:0]                       stage_address;

  assign bank_busy = stage_bank;

  // pick, one for each channel
  always_comb begin
    logic [LOCK_ENTRIES-1:0] waiting;
    logic [LOCK_ENTRIES-1:0] high;
    logic [LOCK_ENTRIES-1:0] chosen;
    logic [CHANNELS-1:0][INDEX_W-1:0] row;
    logic [LOCK_ENTRIES-1:0] held_pick;
    for (int c = 0; c < CHANNELS; c++) begin
      held_pick = held[c] ? picked[c] : '0;
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        waiting[e] = wait_mem[e] & (write_channel[e] == 2'(c)) & !held_pick[e];
      end
      high = waiting & above[c];
      if (high != '0) begin
        chosen = LOCK_ENTRIES'(lowest_one(32'(high)));
      end else begin
        chosen = LOCK_ENTRIES'(lowest_one(32'(waiting)));
      end
      pick[c] = chosen;
      pick_valid[c] = waiting != '0;
      pick_entry[c] = '0;
      pick_index[c] = '0;
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        row = entry_index[e];
        if (chosen[e]) begin
          pick_entry[c] = ENTRY_W'(e);
          pick_index[c] = row[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!keep_pick[c]) begin
          picked_valid[c] <= pick_valid[c];
        end
      end
    end
  end

  always_ff @(posedge clk_insert) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!keep_pick[c]) begin
        picked[c] <= pick[c];
        picked_entry[c] <= pick_entry[c];
        picked_index[c] <= pick_index[c];
      end
    end
  end

  // send and fetch, at most one of each a bank
  always_comb begin
    mem_sent = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      fresh[c] = picked_valid[c] & !held[c] & !sent_last[c];
      held_ready[c] = held[c] & !s2_reads[c];
    end
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = !bank_busy[b] & !((b == 0) & stash_pick);
      for (int i = 0; i < 2; i++) begin
        fresh_ready[2*b+i] = fresh[2*b+i] & !s2_reads[2*b+i] & bank_free[b];
      end
      if (held_ready[2*b] | held_ready[2*b+1]) begin
        odd[b] = held_ready[2*b+1] & (!held_ready[2*b] | prefer_odd[b]);
      end else begin
        odd[b] = fresh_ready[2*b+1] & (!fresh_ready[2*b] | prefer_odd[b]);
      end
      send[b] = held_ready[2*b] | held_ready[2*b+1] | fresh_ready[2*b] | fresh_ready[2*b+1];

      // a fetch and send in one cycle, or a fetch of a pick that waits for its channel
      fetch[b] = bank_free[b] & (fresh[2*b] | fresh[2*b+1]);
      for (int i = 0; i < 2; i++) begin
        sent[2*b+i] = send[b] & (odd[b] == 1'(i));
        fetched[2*b+i] = fetch[b] & (fetch_odd[b] == 1'(i));
      end
      if (send[b]) begin
        mem_sent |= odd[b] ? picked[2*b+1] : picked[2*b];
      end
    end
    keep_pick = (held | fetched) & ~sent;
    write_pick = (send != '0) | (fetch != '0);
  end

  // FETCH CHANNEL
  // The channel of the next fetch is registered from the state of the next cycle, so that
  // the staging address is a choice between two pick registers.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fresh_next[c] = pick_valid[c] & !keep_pick[c] & !(sent[c] & fetched[c]);
    end
    for (int b = 0; b < 2; b++) begin
      prefer_next[b] = send[b] ? !odd[b] : prefer_odd[b];
      if (s1_reads[2*b] != s1_reads[2*b+1]) begin
        fetch_odd_next[b] = fresh_next[2*b+1] & (!fresh_next[2*b] | s1_reads[2*b]);
      end else begin
        fetch_odd_next[b] = fresh_next[2*b+1] & (!fresh_next[2*b] | prefer_next[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
      held <= '0;
      sent_last <= '0;
      data_load <= '0;
      prefer_odd <= '0;
      fetch_odd <= '0;
      write_valid <= '0;
    end else begin
      write_valid <= send;
      held <= keep_pick;
      sent_last <= sent & fetched;
      data_load <= fetched;
      prefer_odd <= prefer_next;
      fetch_odd <= fetch_odd_next;
      for (int b = 0; b < 2; b++) begin
        if (send[b]) begin
          above[2*b+odd[b]] <= LOCK_ENTRIES'(bits_above(32'(picked[2*b+odd[b]])));
        end
      end
    end
  end

  always_ff @(posedge clk_insert) begin
    for (int b = 0; b < 2; b++) begin
      if (send[b]) begin
        write_channel_out[b] <= odd[b];
        write_index[b] <= odd[b] ? picked_index[2*b+1] : picked_index[2*b];
      end
    end
  end

  // BUCKET STAGING, BANK W FOR CHANNELS 0 AND 1, BANK E FOR 2 AND 3
  assign stash_read = {1'b0, stash_pick};

  for (genvar b = 0; b < 2; b++) begin : g_stage
    hle_sram_64x256 u_ram (
      .clk     (clk_insert),
      .ce_in   (bank_busy[b] | fetch[b] | stash_read[b]),
      .we_in   (bank_busy[b]),
      .addr_in (stage_address[b]),
      .wd_in   (stage_image[b]),
      .rd_out  (stage_read[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stage_address[b] = {fetch_odd[b] ? picked_entry[2*b+1] : picked_entry[2*b], fetch_odd[b]};
      if (bank_busy[b]) begin
        stage_address[b] = {stage_entry, stage_channel};
      end else if ((b == 0) & stash_pick) begin
        stage_address[b] = {stash_entry, 1'b0};
      end
    end
  end

  assign write_data = stage_read;

  // STASH WRITES
  // A stash write reads its slot from bank W, where the entry's channel 0 image would be,
  // and writes the stash in the next cycle, which has no pass at 4 + L.

  always_comb begin
    stash_pick = (wait_stash != '0) & !bank_busy[0] & !stash_port_busy;
    stash_grant = LOCK_ENTRIES'(lowest_one(32'(wait_stash)));
    stash_entry = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (stash_grant[e]) begin
        stash_entry |= ENTRY_W'(e);
      end
    end
    stash_sent = stash_pick ? stash_grant : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stash_valid <= 1'b0;
    end else begin
      stash_valid <= stash_pick;
    end
  end

  always_ff @(posedge clk_insert) begin
    if (stash_pick) begin
      stash_set <= entry_set[stash_entry];
      stash_way <= write_way[stash_entry];
    end
  end

  assign stash_content = stage_read[0][SLOT_W-1:0];

  // BUBBLES
  // A write counts from its staging at 7 + L, so that a bubble taken then reaches cycle 2
  // when the write can first be sent. A bank asks for a bubble while it has more staged
  // writes than an empty slot at cycle 2 sends now. No bubble follows an empty slot, since
  // a channel that fetches and sends in one cycle cannot send in the next.
  logic [1:0][ENTRY_W:0] queued;                 // bucket writes staged and not sent
  logic [1:0][ENTRY_W:0] queued_next;
  logic [1:0]            queued_one;             // at least one, registered with the count
  logic [1:0]            queued_two;             // at least two
  logic [1:0]            staged;

  assign staged = stage_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queued_next[b] = queued[b] + (ENTRY_W + 1)'(staged[b]) - (ENTRY_W + 1)'(send[b]);
    end
    stash_wait_next = stash_wait;
    if ((wait_stash == '0) | stash_pick) begin
      stash_wait_next = '0;
    end else if (stash_wait != '1) begin
      stash_wait_next = stash_wait + 1'b1;
    end
    stash_cooldown_next = stash_cooldown;
    if (bubble_taken) begin
      stash_cooldown_next = (LAT_W + 1)'(active_lat) + (LAT_W + 1)'(5);
    end else if (stash_cooldown != '0) begin
      stash_cooldown_next = stash_cooldown - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      queued_one <= '0;
      queued_two <= '0;
      stash_wait <= '0;
      stash_cooldown <= '0;
      stash_due <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        queued[b] <= queued_next[b];
        queued_one[b] <= queued_next[b] != '0;
        queued_two[b] <= queued_next[b] > (ENTRY_W + 1)'(1);
      end
      stash_wait <= stash_wait_next;
      stash_cooldown <= stash_cooldown_next;
      stash_due <= (stash_wait_next == '1) & (stash_cooldown_next == '0);
    end
  end

  always_comb begin
    bubble_request = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (s2_valid) begin
        if (s1_valid & (queued_one[b] | staged[b])) begin
          bubble_request = 1'b1;
        end
      end else begin
        if (s1_valid & (queued_two[b] | (queued_one[b] & staged[b]))) begin
          bubble_request = 1'b1;
        end
      end
    end
    if (stash_due) begin
      bubble_request = 1'b1;
    end
  end

  assign write_busy = stash_valid | (write_valid != '0);

  // CHECKS
  // Checks run once a reset has acted, since a reset reaches the registers two
  // edges after its pin and a run may start from any state.
  logic checking = 1'b0;

  function automatic int bank_waits(input logic [LOCK_ENTRIES-1:0]      waiting,
                                    input logic [LOCK_ENTRIES-1:0][1:0] channel,
                                    input int                           bank);
    int count;
    logic [1:0] entry_channel;
    count = 0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      entry_channel = channel[e];
      if (waiting[e] & (entry_channel[1] == 1'(bank))) begin
        count++;
      end
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & !rst) begin
      assert (!(push & (queue_write - queue_read == 6'd32)))
        else $error("insert queue overflow");
      assert (!(bounce & retry_valid & !retry_take))
        else $error("retry register overwritten");
      for (int b = 0; b < 2; b++) begin
        assert (int'(queued[b]) == bank_waits(wait_mem, write_channel, b))
          else $error("bank %0d counts %0d staged writes, %0d wait", b, queued[b],
                      bank_waits(wait_mem, write_channel, b));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        assert (!held[c] | (picked_valid[c] & ((picked[c] & wait_mem) != '0)))
          else $error("channel %0d holds the image of no waiting write", c);
        assert (!fetched[c] | fresh[c])
          else $error("channel %0d fetches with no fresh pick", c);
        assert (!sent[c] | held[c] | fetched[c])
          else $error("channel %0d sends a write whose image is not read", c);
      end
    end
  end

endmodule
