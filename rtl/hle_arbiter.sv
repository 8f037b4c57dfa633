// Pass arbiter over the retry register, write bubbles, the insert queue and the ingress head.
module hle_arbiter
  import hle_pkg::*;
  import hle_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // SOURCES
  input  logic                    retry_valid,
  input  task_t                   retry_task,
  input  logic                    bubble_request,
  input  logic                    queue_valid,
  input  task_t                   queue_task,
  input  logic                    ing_valid,
  input  logic [REQ_W-1:0]        ing_data,
  input  logic                    ingress_allow,
  input  logic                    kick_allow,
  input  logic                    flush,           // ingress passes behind a cancelled one are dropped
  input  logic                    spare_one,       // a lock entry is sure to be free for a take now
  input  logic                    spare_two,       // and for the pass at cycle 1 too

  // GRANTS
  output logic                    ing_take,
  output logic                    queue_pop,
  output logic                    retry_take,
  output logic                    bubble_taken,
  output logic                    grant,

  // STAGE 1
  output logic                    s1_valid,
  output logic                    s1_ingress,
  output logic                    s1_new,          // insert or delete at cycle 1
  output pass_t                   s1_pass,
  output int unsigned             s1_time          // take cycle, for the latency check
);

  logic  queue_ok;
  logic  head_new;
  logic  head_known;       // the head is the one of the previous cycle
  logic  head_was_new;
  logic  entry_ok;
  pass_t ingress_pass;
  pass_t kick_pass;
  int unsigned cycle;

  assign queue_ok = queue_valid & kick_allow;

  // An insert or delete is taken only if a lock entry is sure to be free at its cycle 3.
  // The opcode of the head is used one cycle after the head appears, registered, so that
  // the FIFO's read data does not reach the take. A head seen for the first time waits
  // for a spare entry whatever its opcode.
  assign head_new = (ing_data[REQ_W-1 -: OP_W] == OP_INSERT) | (ing_data[REQ_W-1 -: OP_W] == OP_DELETE);
  assign entry_ok = (s1_new ? spare_two : spare_one) | (head_known & !head_was_new);

  // Retry tasks are taken in every cycle they wait, so a second kick that bounces finds
  // the register empty.
  always_comb begin
    retry_take = retry_valid;
    bubble_taken = !retry_valid & bubble_request;
    queue_pop = !retry_valid & !bubble_request & queue_ok;
    ing_take = !retry_valid & !bubble_request & !queue_ok & ing_valid & ingress_allow & entry_ok & !flush;
    grant = retry_take | queue_pop | ing_take;
  end

  // PASS FORMATS
  always_comb begin
    ingress_pass.kind = {1'b0, ing_data[REQ_W-1 -: OP_W]};
    ingress_pass.key = ing_data[TAG_W+RESULT_W +: KEY_W];
    ingress_pass.result = ing_data[TAG_W +: RESULT_W];
    ingress_pass.tag = ing_data[TAG_W-1:0];
    ingress_pass.entry = '0;
    ingress_pass.count = '0;
    ingress_pass.source = '0;
  end

  always_comb begin
    kick_pass.kind = KIND_KICK;
    kick_pass.result = '0;
    kick_pass.tag = '0;
    if (retry_valid) begin
      kick_pass.key = retry_task.key;
      kick_pass.entry = retry_task.entry;
      kick_pass.count = retry_task.count;
      kick_pass.source = retry_task.source;
    end else begin
      kick_pass.key = queue_task.key;
      kick_pass.entry = queue_task.entry;
      kick_pass.count = queue_task.count;
      kick_pass.source = queue_task.source;
    end
  end

  // STAGE 1 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_ingress <= 1'b0;
      s1_new <= 1'b0;
      head_known <= 1'b0;
      head_was_new <= 1'b0;
      cycle <= 0;
    end else begin
      head_known <= ing_valid & !ing_take & !flush;
      head_was_new <= head_new;
      s1_valid <= grant;
      s1_ingress <= ing_take;
      s1_new <= ing_take & head_new;
      cycle <= cycle + 1;
    end
  end

  // The pass register takes the ingress head unless a kick is granted, so that ing_take,
  // which also selects the ingress FIFO's read address, does not drive its select. The
  // register is read only with s1_valid.
  always_ff @(posedge clk) begin
    s1_pass <= (retry_take | queue_pop) ? kick_pass : ingress_pass;
    s1_time <= cycle;
  end

endmodule
