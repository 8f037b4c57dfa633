// Request FIFO from lclk to eclk with a speculative read pointer for replay.
module hle_ingress_fifo
  import hle_pkg::*;
(
  // LCLK
  input  logic               lclk,
  input  logic               lclk_rst,
  input  logic               lnk_req_valid,
  input  logic [OP_W-1:0]    lnk_req_op,
  input  logic [KEY_W-1:0]   lnk_req_key,
  input  logic [RESULT_W-1:0] lnk_req_result,
  input  logic [TAG_W-1:0]   lnk_req_tag,
  output logic               lnk_req_ready,
  input  logic               discard_busy,     // eclk, synchronized here
  // ECLK
  input  logic               eclk,
  input  logic               eclk_rst,
  output logic               ing_valid,
  output logic [REQ_W-1:0]   ing_data,
  input  logic               ing_take,
  input  logic               ing_commit,
  input  logic               ing_rewind
);

  localparam int DEPTH = 32;
  localparam int PTR_W = 6;
  localparam int MACROS = 3;
  localparam int MACRO_W = 46;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [REQ_W-1:0]           request_data;
  logic                       request_taken;
  logic                       ready;
  logic [PTR_W-1:0]           write_pointer;
  logic [PTR_W-1:0]           write_gray;
  logic [PTR_W-1:0]           commit_gray_link;
  logic [PTR_W-1:0]           commit_link;
  logic [PTR_W-1:0]           occupancy_bound;
  logic                       discard_busy_link;
  logic [PTR_W-1:0]           write_gray_engine;
  logic [PTR_W-1:0]           write_engine;
  logic [PTR_W-1:0]           commit_pointer;
  logic [PTR_W-1:0]           commit_next;
  logic [PTR_W-1:0]           commit_gray;
  logic [PTR_W-1:0]           speculative_pointer;
  logic [PTR_W-1:0]           speculative_after;    // speculative_pointer + 1
  logic [PTR_W-1:0]           speculative_next;
  logic                       written_at_commit;
  logic                       written_at_head;
  logic                       written_after_head;
  logic                       head_valid;
  logic                       take;
  logic                       entry_written;
  logic                       read_enable;
  logic [MACROS*MACRO_W-1:0]  read_data;

  // REGISTERED LINK INPUTS
  always_ff @(posedge lclk) begin
    request_data <= {lnk_req_op, lnk_req_key, lnk_req_result, lnk_req_tag};
  end

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= lnk_req_valid & ready;
    end
  end

  // WRITE POINTER
  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (request_taken) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // READY
  // Ready is registered and counts the request in the input register and the one
  // that may be taken at this edge, so a full FIFO is never overrun.
  hle_sync #(.WIDTH(PTR_W)) u_commit_sync (
    .clk (lclk),
    .d   (commit_gray),
    .q   (commit_gray_link)
  );

  hle_sync u_discard_sync (
    .clk (lclk),
    .d   (discard_busy),
    .q   (discard_busy_link)
  );

  assign commit_link = from_gray(commit_gray_link);

  assign occupancy_bound = write_pointer + PTR_W'(request_taken) + PTR_W'(ready) - commit_link;

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= (occupancy_bound < PTR_W'(DEPTH)) & !discard_busy_link;
    end
  end

  assign lnk_req_ready = ready;

  // STORAGE
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    hle_rf_32x46 u_ram (
      .wclk      (lclk),
      .wen_in    (request_taken),
      .waddr_in  (write_pointer[4:0]),
      .wdata_in  (request_data[m*MACRO_W +: MACRO_W]),
      .wmask_in  ({MACRO_W{1'b1}}),
      .rclk      (eclk),
      .ren_in    (read_enable),
      .raddr_in  (speculative_next[4:0]),
      .rdata_out (read_data[m*MACRO_W +: MACRO_W])
    );
  end

  // READ POINTERS
  hle_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk (eclk),
    .d   (write_gray),
    .q   (write_gray_engine)
  );

  assign write_engine = from_gray(write_gray_engine);

  assign take = ing_take & head_valid;

  assign commit_next = commit_pointer + PTR_W'(ing_commit);

  // A rewind comes from a flush, which cancels the ingress pass at cycle 3 and holds the
  // arbiter, so it never comes with a commit or a take and reads again at the commit
  // pointer. The take then only selects between registered pointers and their compares
  // with the write pointer.
  assign written_at_commit = commit_pointer != write_engine;
  assign written_at_head = speculative_pointer != write_engine;
  assign written_after_head = speculative_after != write_engine;

  always_comb begin
    if (take) begin
      speculative_next = speculative_after;
      entry_written = written_after_head;
    end else if (ing_rewind) begin
      speculative_next = commit_pointer;
      entry_written = written_at_commit;
    end else begin
      speculative_next = speculative_pointer;
      entry_written = written_at_head;
    end
  end

  // The head is read again after a take, a rewind or while it is empty, and held
  // otherwise, so an idle FIFO does not read its macros.
  assign read_enable = !eclk_rst & entry_written & (take | ing_rewind | !head_valid);

  always_ff @(posedge eclk) begin
    if (eclk_rst) begin
      commit_pointer <= '0;
      commit_gray <= '0;
      speculative_pointer <= '0;
      speculative_after <= PTR_W'(1);
      head_valid <= 1'b0;
    end else begin
      commit_pointer <= commit_next;
      commit_gray <= to_gray(commit_next);
      speculative_pointer <= speculative_next;
      speculative_after <= speculative_next + 1'b1;
      head_valid <= entry_written;
    end
  end

  assign ing_valid = head_valid;

  assign ing_data = read_data[REQ_W-1:0];

  // CHECKS
  // Checks run once a reset has acted, since a reset reaches the registers two
  // edges after its pin and a run may start from any state.
  logic checking = 1'b0;

  always_ff @(posedge eclk) begin
    if (eclk_rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge eclk) begin
    if (checking & !eclk_rst) begin
      assert (!(ing_commit & ing_rewind))
        else $error("ingress commit in a rewind cycle");
      assert (!(ing_take & ing_rewind))
        else $error("ingress take in a rewind cycle");
    end
  end

endmodule
