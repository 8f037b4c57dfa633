// Engine pipeline in eclk, from the ingress head to the egress write.
module hle_engine
  import hle_pkg::*;
  import hle_engine_pkg::*;
#(
  parameter int LOCK_ENTRIES = 22
) (
  input  logic clk,
  input  logic clk_issue,
  input  logic clk_compare,
  input  logic clk_lock,
  input  logic clk_insert,
  input  logic rst,
  input  logic link_rst,
  output logic gate_en_issue,
  output logic gate_en_compare,
  output logic gate_en_lock,
  output logic gate_en_insert,

  // INGRESS FIFO
  input  logic         ing_valid,
  input  logic [137:0] ing_data,
  output logic         ing_take,
  output logic         ing_commit,
  output logic         ing_rewind,

  // EGRESS FIFO
  output logic         egr_write,
  output logic [35:0]  egr_data,
  input  logic [5:0]   egr_free,

  // MEMORY CHANNELS
  output logic [3:0]        mem_cmd_valid,
  output logic [3:0]        mem_cmd_write,
  output logic [3:0][21:0]  mem_cmd_addr,
  output logic [3:0][255:0] mem_cmd_wdata,
  input  logic [3:0][255:0] mem_rdata,

  // MODE CHANGE
  input  logic       issue_stop,
  input  logic [5:0] active_lat,
  output logic       engine_idle,

  // STATUS
  output logic         init_busy,
  output logic         ovf_flag,
  output logic [15:0]  ovf_count,
  output logic [103:0] ovf_key,
  output logic [19:0]  ovf_result,
  input  logic         ovf_clear,
  output logic         discard_busy
);

  // ARBITER
  logic        retry_valid;
  task_t       retry_task;
  logic        retry_take;
  logic        bubble_request;
  logic        bubble_taken;
  logic        queue_valid;
  task_t       queue_task;
  logic        queue_pop;
  logic        ingress_allow;
  logic        kick_allow;
  logic        grant;
  logic        s1_valid;
  logic        s1_ingress;
  logic        s1_new;
  logic        spare_one;
  logic        spare_two;
  pass_t       s1_pass;
  int unsigned s1_time;

  // DISPATCH
  logic                             s2_valid;
  logic                             s2_ingress;
  logic [CHANNELS-1:0][INDEX_W-1:0] s2_index;
  logic [STASH_SET_W-1:0]           s2_set;
  logic [CHANNELS-1:0]              s1_reads;
  logic [CHANNELS-1:0]              s2_reads;
  logic                             s3_valid;
  logic                             s3_ingress;
  pass_t                            s3_pass;
  logic [CHANNELS-1:0][INDEX_W-1:0] s3_index;
  logic [STASH_SET_W-1:0]           s3_set;
  int unsigned                      s3_time;
  logic                             s3_commit;
  logic                             s3_cancel;
  logic                             flush;          // registered cancel: rewind and drop the passes behind
  logic                             s3_bounce;
  logic [CHANNELS-1:0]              s3_read;
  logic [1:0]                       write_valid;
  logic [1:0]                       write_channel;
  logic [1:0][INDEX_W-1:0]          write_index;
  logic [1:0][BUCKET_W-1:0]         write_data;
  logic                             write_pick;

  // KEY BUFFER
  buffered_t              buffer_in;
  logic [SLOT_ID_W-1:0]   buffer_slot;
  logic                   read_next;
  logic                   read_valid;
  logic                   v4_valid;
  logic [SLOT_ID_W-1:0]   v4_slot;
  buffered_t              v4_data;
  logic                   buffer_busy;

  // LOCK TABLE
  logic [CHANNELS-1:0]    e5_read;
  logic [RESULT_W-1:0]    e6_result;
  logic [AGE_W-1:0]       e6_age;
  logic [COUNT_W-1:0]     e6_count;
  logic [ENTRY_W-1:0]     e6_entry;
  logic                   lock_hit;
  logic                   lock_present;
  logic [RESULT_W-1:0]    lock_result;
  logic [LOCK_ENTRIES-1:0] mem_sent;
  logic [LOCK_ENTRIES-1:0] stash_sent;
  logic [LOCK_ENTRIES-1:0] wait_mem;
  logic [LOCK_ENTRIES-1:0] wait_stash;
  logic [LOCK_ENTRIES-1:0][1:0] entry_channel;
  logic [LOCK_ENTRIES-1:0][1:0] entry_way;
  logic [LOCK_ENTRIES-1:0][CHANNELS-1:0][INDEX_W-1:0] entry_index;
  logic [LOCK_ENTRIES-1:0][STASH_SET_W-1:0] entry_set;
  logic [LOCK_ENTRIES-1:0] entry_busy;
  logic [LOCK_ENTRIES-1:0] entry_ready;
  logic [LOCK_ENTRIES-1:0] free_soon;
  logic                    any_pending;

  // COMPARE
  logic [1:0][3:0]            side_valid;
  logic [1:0][3:0][AGE_W-1:0] side_age5;
  logic [1:0][3:0]            side_match;
  logic [1:0][RESULT_W-1:0]   side_result;
  logic [1:0][AGE_W-1:0]      side_age;
  logic [1:0][BUCKET_W-1:0]   side_image;
  slot_t [1:0]                side_victim;
  logic [STASH_WAYS-1:0]      stash_match;
  logic [STASH_WAYS-1:0]      stash_free;
  logic [RESULT_W-1:0]        stash_result;
  logic [AGE_W-1:0]           stash_age;
  logic                       stash_pick;

  // RESULT SELECT
  logic                   u6_valid;
  logic                   u6_mem;
  logic                   u6_stash;
  logic [1:0]             u6_channel;
  logic                   u6_slot;
  logic [1:0]             u6_way;
  logic                   u6_chain;
  slot_t                  u6_content;
  logic                   v5_valid;
  logic                   v6_valid;
  logic                   v7_valid;
  logic                   u7_mem;
  logic                   u7_stash;
  logic                   u7_chain;
  logic [1:0]             u7_channel;
  slot_t                  u7_content;
  logic [ENTRY_W-1:0]     u7_entry;
  logic [COUNT_W-1:0]     u7_count;
  logic [1:0]             u7_bank;
  logic [1:0]             u7_staged;
  slot_t                  victim;
  logic                   u8_chain;
  slot_t                  moved;
  task_t                  push_task;
  task_t                  retry_task_in;
  logic                   response_valid;
  logic [RSP_W-1:0]       response_data;

  // INSERT ENGINE
  logic                   stash_valid;
  logic [STASH_SET_W-1:0] stash_set;
  logic [1:0]             stash_way;
  slot_t                  stash_content;
  logic                   write_busy;
  logic [CHANNELS-1:0]    data_load;

  // CREDITS
  logic [6:0]             in_flight;
  logic [1:0]             flushed;

  // PASS CONTROL
  assign ingress_allow = (7'(egr_free) > in_flight) & !issue_stop & !init_busy & !link_rst & !discard_busy;
  assign kick_allow = !issue_stop & !init_busy;

  // SPARE LOCK ENTRIES
  // An entry comes free only by retiring. The entries free within five cycles are
  // registered, and in the next cycle counted less the inserts and deletes that can
  // take an entry before the pass taken in the cycle after (those now at cycles 1 to 3,
  // and the one that was at cycle 3). Passes that are cancelled or flushed still count,
  // which only costs a slot. The pass that the arbiter takes meanwhile is left to
  // spare_two.
  logic [LOCK_ENTRIES-1:0] free_later;
  logic                    s2_new;
  logic                    s3_new;
  logic                    s4_new;
  logic [ENTRY_W+1:0]      spare;                 // signed

  always_comb begin
    spare = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      spare += (ENTRY_W + 2)'(free_later[e]);
    end
    spare = spare - (ENTRY_W + 2)'(s1_new) - (ENTRY_W + 2)'(s2_new) - (ENTRY_W + 2)'(s3_new)
          - (ENTRY_W + 2)'(s4_new);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_later <= '0;
      s2_new <= 1'b0;
      s3_new <= 1'b0;
      s4_new <= 1'b0;
      spare_one <= 1'b0;
      spare_two <= 1'b0;
    end else begin
      free_later <= free_soon;
      s2_new <= s1_new;
      s3_new <= s2_new;
      s4_new <= s3_new;
      spare_one <= !spare[ENTRY_W+1] & (spare != '0);
      spare_two <= !spare[ENTRY_W+1] & (spare > (ENTRY_W + 2)'(1));
    end
  end

  hle_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .retry_valid    (retry_valid),
    .retry_task     (retry_task),
    .bubble_request (bubble_request),
    .queue_valid    (queue_valid),
    .queue_task     (queue_task),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ingress_allow  (ingress_allow),
    .kick_allow     (kick_allow),
    .flush          (flush),
    .spare_one      (spare_one),
    .spare_two      (spare_two),
    .ing_take       (ing_take),
    .queue_pop      (queue_pop),
    .retry_take     (retry_take),
    .bubble_taken   (bubble_taken),
    .grant          (grant),
    .s1_valid       (s1_valid),
    .s1_ingress     (s1_ingress),
    .s1_new         (s1_new),
    .s1_pass        (s1_pass),
    .s1_time        (s1_time)
  );

  hle_dispatch u_dispatch (
    .clk           (clk),
    .clk_issue     (clk_issue),
    .rst           (rst),
    .s1_valid      (s1_valid),
    .s1_ingress    (s1_ingress),
    .s1_pass       (s1_pass),
    .s1_time       (s1_time),
    .flush         (flush),
    .s2_valid      (s2_valid),
    .s2_ingress    (s2_ingress),
    .s2_index      (s2_index),
    .s2_set        (s2_set),
    .s1_reads      (s1_reads),
    .s2_reads      (s2_reads),
    .s3_valid      (s3_valid),
    .s3_ingress    (s3_ingress),
    .s3_pass       (s3_pass),
    .s3_index      (s3_index),
    .s3_set        (s3_set),
    .s3_time       (s3_time),
    .s3_read       (s3_read),
    .write_valid   (write_valid),
    .write_channel (write_channel),
    .write_index   (write_index),
    .write_data    (write_data),
    .data_load     (data_load),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_cmd_wdata (mem_cmd_wdata)
  );

  assign ing_commit = s3_commit & s3_ingress;
  assign ing_rewind = flush;

  // KEY BUFFER
  always_comb begin
    buffer_in.set = s3_set;
    buffer_in.tag = s3_pass.tag;
    buffer_in.key = s3_pass.key;
    buffer_in.kind = s3_pass.kind;
  end

  hle_key_buffer u_key_buffer (
    .clk         (clk),
    .clk_issue   (clk_issue),
    .clk_compare (clk_compare),
    .rst         (rst),
    .active_lat  (active_lat),
    .write       (s3_commit),
    .write_data  (buffer_in),
    .write_slot  (buffer_slot),
    .read_next   (read_next),
    .read_valid  (read_valid),
    .out_valid   (v4_valid),
    .out_slot    (v4_slot),
    .out_data    (v4_data),
    .busy        (buffer_busy)
  );

  // LOCK TABLE
  hle_lock_table #(
    .LOCK_ENTRIES (LOCK_ENTRIES)
  ) u_lock_table (
    .clk_lock      (clk_lock),
    .clk_compare   (clk_compare),
    .rst           (rst),
    .active_lat    (active_lat),
    .s2_valid      (s2_valid),
    .s2_index      (s2_index),
    .s2_set        (s2_set),
    .s3_valid      (s3_valid),
    .s3_pass       (s3_pass),
    .s3_index      (s3_index),
    .s3_set        (s3_set),
    .s3_slot       (buffer_slot),
    .s3_drop       (link_rst),
    .s3_flush      (flush),
    .s3_commit     (s3_commit),
    .s3_cancel     (s3_cancel),
    .s3_bounce     (s3_bounce),
    .s3_read       (s3_read),
    .v4_valid      (v4_valid),
    .v4_slot       (v4_slot),
    .v4_key        (v4_data.key),
    .e5_read       (e5_read),
    .e6_result     (e6_result),
    .e6_age        (e6_age),
    .e6_count      (e6_count),
    .e6_entry      (e6_entry),
    .lock_hit      (lock_hit),
    .lock_present  (lock_present),
    .lock_result   (lock_result),
    .u6_valid      (u6_valid),
    .u6_mem        (u6_mem),
    .u6_stash      (u6_stash),
    .u6_channel    (u6_channel),
    .u6_way        (u6_way),
    .u6_chain      (u6_chain),
    .u6_content    (u6_content),
    .u7_mem        (u7_mem),
    .u7_stash      (u7_stash),
    .u8_chain      (u8_chain),
    .u8_victim     (moved),
    .mem_sent     (mem_sent),
    .stash_sent   (stash_sent),
    .wait_mem      (wait_mem),
    .wait_stash    (wait_stash),
    .write_channel (entry_channel),
    .write_way     (entry_way),
    .entry_index   (entry_index),
    .entry_set     (entry_set),
    .busy          (entry_busy),
    .entry_ready   (entry_ready),
    .free_soon     (free_soon),
    .any_pending   (any_pending)
  );

  // SLOT COMPARES, WEST CHANNELS 0 AND 1, EAST CHANNELS 2 AND 3
  for (genvar s = 0; s < 2; s++) begin : g_side
    hle_slot_compare u_side (
      .clk_compare    (clk_compare),
      .mem_rdata      (mem_rdata[2*s +: 2]),
      .key4           (v4_data.key),
      .slot_valid     (side_valid[s]),
      .slot_age       (side_age5[s]),
      .match          (side_match[s]),
      .match_result   (side_result[s]),
      .match_age      (side_age[s]),
      .write_channel  (u6_channel[0]),
      .write_slot     (u6_slot),
      .image_content  (u7_content),
      .image          (side_image[s]),
      .victim         (side_victim[s])
    );
  end

  // STASH
  hle_stash u_stash (
    .clk           (clk),
    .clk_compare   (clk_compare),
    .rst           (rst),
    .read          (v4_valid),
    .read_set      (v4_data.set),
    .key4          (v4_data.key),
    .write_valid   (stash_valid),
    .write_set     (stash_set),
    .write_way     (stash_way),
    .write_content (stash_content),
    .match         (stash_match),
    .free          (stash_free),
    .match_result  (stash_result),
    .match_age     (stash_age),
    .init_busy     (init_busy)
  );

  // RESULT SELECT
  hle_result_select u_result_select (
    .clk               (clk),
    .clk_compare       (clk_compare),
    .rst               (rst),
    .v4_valid          (v4_valid),
    .v4_data           (v4_data),
    .slot_valid        (side_valid),
    .slot_age          (side_age5),
    .e5_read           (e5_read),
    .slot_match        (side_match),
    .side_result       (side_result),
    .side_age          (side_age),
    .stash_match       (stash_match),
    .stash_free        (stash_free),
    .stash_result      (stash_result),
    .stash_age         (stash_age),
    .lock_hit          (lock_hit),
    .lock_present      (lock_present),
    .lock_result       (lock_result),
    .e6_result         (e6_result),
    .e6_age            (e6_age),
    .e6_count          (e6_count),
    .e6_entry          (e6_entry),
    .u6_valid          (u6_valid),
    .u6_mem            (u6_mem),
    .u6_stash          (u6_stash),
    .u6_channel        (u6_channel),
    .u6_slot           (u6_slot),
    .u6_way            (u6_way),
    .u6_chain          (u6_chain),
    .u6_content        (u6_content),
    .v5_valid          (v5_valid),
    .v6_valid          (v6_valid),
    .v7_valid          (v7_valid),
    .u7_mem            (u7_mem),
    .u7_stash          (u7_stash),
    .u7_chain          (u7_chain),
    .u7_bank           (u7_bank),
    .u7_staged         (u7_staged),
    .u7_channel        (u7_channel),
    .u7_content        (u7_content),
    .u7_entry          (u7_entry),
    .u7_count          (u7_count),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .ovf_flag          (ovf_flag),
    .ovf_count         (ovf_count),
    .ovf_key           (ovf_key),
    .ovf_result        (ovf_result),
    .ovf_clear         (ovf_clear)
  );

  // DISPLACED KEY, REGISTERED IN THE CENTRE AT THE END OF 7 + L
  // The slot crosses from its side in a cycle of its own. The lock entry and the insert
  // queue take it at 8 + L.
  assign victim = side_victim[u7_channel[1]];

  always_ff @(posedge clk) begin
    if (rst) begin
      u8_chain <= 1'b0;
    end else begin
      u8_chain <= u7_chain;
    end
  end

  always_ff @(posedge clk_insert) begin
    moved.key <= victim.key;
    moved.result <= victim.result;
    moved.valid <= 1'b1;
    moved.age <= (victim.age == '1) ? victim.age : victim.age + 1'b1;
    push_task.key <= victim.key;
    push_task.entry <= u7_entry;
    push_task.count <= u7_count;
    push_task.source <= u7_channel;
  end

  always_comb begin
    retry_task_in.key = s3_pass.key;
    retry_task_in.entry = s3_pass.entry;
    retry_task_in.count = s3_pass.count;
    retry_task_in.source = s3_pass.source;
  end

  logic unused_victim;
  assign unused_victim = victim.valid;

  // INSERT ENGINE
  hle_insert_engine #(
    .LOCK_ENTRIES (LOCK_ENTRIES)
  ) u_insert_engine (
    .clk               (clk),
    .clk_insert        (clk_insert),
    .rst               (rst),
    .active_lat        (active_lat),
    .push              (u8_chain),
    .push_task         (push_task),
    .entry_ready       (entry_ready),
    .queue_valid       (queue_valid),
    .queue_task        (queue_task),
    .queue_pop         (queue_pop),
    .bounce            (s3_bounce),
    .bounce_task       (retry_task_in),
    .retry_valid       (retry_valid),
    .retry_task        (retry_task),
    .retry_take        (retry_take),
    .stage_bank        (u7_bank),
    .stage_write       (u7_staged),
    .stage_channel     (u7_channel[0]),
    .stage_entry       (u7_entry),
    .stage_image       (side_image),
    .wait_mem          (wait_mem),
    .wait_stash        (wait_stash),
    .write_channel     (entry_channel),
    .write_way         (entry_way),
    .entry_index       (entry_index),
    .entry_set         (entry_set),
    .mem_sent         (mem_sent),
    .stash_sent       (stash_sent),
    .s1_reads          (s1_reads),
    .s2_reads          (s2_reads),
    .write_valid       (write_valid),
    .write_channel_out (write_channel),
    .write_index       (write_index),
    .write_data        (write_data),
    .data_load         (data_load),
    .write_pick        (write_pick),
    .stash_valid       (stash_valid),
    .stash_set         (stash_set),
    .stash_way         (stash_way),
    .stash_content     (stash_content),
    .stash_pick        (stash_pick),
    .stash_port_busy   (read_valid),
    .s1_valid          (s1_valid),
    .s2_valid          (s2_valid),
    .bubble_request    (bubble_request),
    .bubble_taken      (bubble_taken),
    .write_busy        (write_busy)
  );

  // EGRESS AND CREDITS
  // Responses of passes taken before a link reset are dropped, and their credits return.
  assign egr_write = response_valid & !discard_busy & !link_rst;
  assign egr_data = response_data;

  always_comb begin
    flushed = '0;
    if (flush) begin
      flushed = 2'(s1_valid & s1_ingress) + 2'(s2_valid & s2_ingress) + 2'(s3_valid & s3_ingress);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      discard_busy <= 1'b0;
      flush <= 1'b0;
    end else begin
      in_flight <= in_flight + 7'(ing_take) - 7'(response_valid) - 7'(s3_cancel) - 7'(flushed);
      discard_busy <= link_rst | (discard_busy & (in_flight != '0));
      flush <= s3_cancel;
    end
  end

  // IDLE AND CLOCK GATES
  // Each enable is registered from the occupancy that the gated stage will have in the
  // next cycle, so a gate is open before the first pass reaches its registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_idle <= 1'b0;
      gate_en_issue <= 1'b1;
      gate_en_compare <= 1'b1;
      gate_en_lock <= 1'b1;
      gate_en_insert <= 1'b1;
    end else begin
      engine_idle <= !(grant | s1_valid | s2_valid | s3_valid | buffer_busy | v4_valid | v5_valid
                       | v6_valid | v7_valid | u8_chain | (mem_cmd_valid != '0) | (wait_mem != '0)
                       | (wait_stash != '0) | any_pending | retry_valid | write_busy | init_busy);
      gate_en_issue <= grant | s1_valid | s2_valid | write_pick;
      gate_en_compare <= read_next | read_valid | v4_valid | v5_valid | stash_pick | init_busy;
      gate_en_lock <= (entry_busy != '0) | s1_valid | s2_valid;
      gate_en_insert <= entry_busy != '0;
    end
  end

  // CHECKS
  // Every chain has at most one kick task, from its push at 8 + L until its pass
  // commits at cycle 3, so the insert queue takes one write a cycle at most.
  // Checks run once a reset has acted, since a reset reaches the registers two
  // edges after its pin and a run may start from any state.
  logic checking = 1'b0;
  logic [(1<<ENTRY_W)-1:0] task_outstanding;
  int unsigned cycle;
  int unsigned take_time [64];
  logic [SLOT_ID_W-1:0] slot5;
  logic [SLOT_ID_W-1:0] slot6;
  logic [SLOT_ID_W-1:0] slot7;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
    slot5 <= v4_slot;
    slot6 <= slot5;
    slot7 <= slot6;
    if (s3_commit & s3_ingress) begin
      take_time[buffer_slot] <= s3_time;
    end
    if (rst) begin
      task_outstanding <= '0;
    end else begin
      if (s3_commit & (s3_pass.kind == KIND_KICK)) begin
        task_outstanding[s3_pass.entry] <= 1'b0;
      end
      if (u8_chain) begin
        task_outstanding[push_task.entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking & !rst) begin
      if (response_valid) begin
        assert (cycle - take_time[slot7] == 32'(active_lat) + 32'd7)
          else $error("pass latency %0d, expected L + 7 = %0d", cycle - take_time[slot7], active_lat + 7);
      end
      assert (!(u8_chain & task_outstanding[push_task.entry]))
        else $error("second kick task for entry %0d", push_task.entry);
      assert (!egr_write | (egr_free != '0))
        else $error("egress write with no free entry");
      if (!link_rst & !discard_busy) begin
        assert (in_flight <= 7'(egr_free))
          else $error("responses in flight %0d exceed free egress entries %0d", in_flight, egr_free);
      end
    end
  end

endmodule
