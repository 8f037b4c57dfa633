// Stash: four single-port ways of 256 sets, read by every pass at 4 + L.
module hle_stash
  import hle_pkg::*;
  import hle_engine_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_compare,
  input  logic                         rst,

  // READ, 4 + L
  input  logic                         read,
  input  logic [STASH_SET_W-1:0]       read_set,
  input  logic [KEY_W-1:0]             key4,

  // WRITE, ONLY IN A CYCLE WITH NO READ
  input  logic                         write_valid,
  input  logic [STASH_SET_W-1:0]       write_set,
  input  logic [1:0]                   write_way,
  input  slot_t                        write_content,

  // COMPARE, REGISTERED AT THE END OF 5 + L
  output logic [STASH_WAYS-1:0]        match,
  output logic [STASH_WAYS-1:0]        free,
  output logic [RESULT_W-1:0]          match_result,
  output logic [AGE_W-1:0]             match_age,

  output logic                         init_busy
);

  logic [STASH_SET_W-1:0]              init_set;
  logic [STASH_SET_W-1:0]              address;
  logic [STASH_WAYS-1:0]               enable;
  logic [STASH_WAYS-1:0]               write_enable;
  slot_t                               data;
  slot_t [STASH_WAYS-1:0]              way;
  logic [KEY_W-1:0]                    key_copy;  // kept in synthesis
  logic [STASH_WAYS-1:0]               hit5;

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_set <= '0;
    end else if (init_busy) begin
      init_set <= init_set + 1'b1;
      if (init_set == '1) begin
        init_busy <= 1'b0;
      end
    end
  end

  // PORT
  always_comb begin
    address = read ? read_set : write_set;
    data = write_content;
    enable = '0;
    write_enable = '0;
    if (init_busy) begin
      address = init_set;
      data = '0;
      enable = '1;
      write_enable = '1;
    end else if (read) begin
      enable = '1;
    end else if (write_valid) begin
      enable = STASH_WAYS'(1) << write_way;
      write_enable = enable;
    end
  end

  for (genvar w = 0; w < STASH_WAYS; w++) begin : g_way
    hle_sram_256x128 u_ram (
      .clk     (clk_compare),
      .ce_in   (enable[w]),
      .we_in   (write_enable[w]),
      .addr_in (address),
      .wd_in   (data),
      .rd_out  (way[w])
    );
  end

  // COMPARE, 5 + L
  always_ff @(posedge clk_compare) begin
    key_copy <= key4;
  end

  always_comb begin
    for (int w = 0; w < STASH_WAYS; w++) begin
      hit5[w] = way[w].valid & (way[w].key == key_copy);
    end
  end

  // CHECKS
  // Checks run once a reset has acted, since a reset reaches the registers two
  // edges after its pin and a run may start from any state.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & !rst) begin
      assert (!(write_valid & (read | init_busy)))
        else $error("stash write in a cycle with a read");
    end
  end

  always_ff @(posedge clk_compare) begin
    match <= hit5;
    match_result <= '0;
    match_age <= '0;
    for (int w = 0; w < STASH_WAYS; w++) begin
      free[w] <= !way[w].valid;
      if (hit5[w]) begin
        match_result <= way[w].result;
        match_age <= way[w].age;
      end
    end
  end

endmodule
