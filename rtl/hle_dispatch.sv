// Hash and lock stages, and the command registers of the four channels.
module hle_dispatch
  import hle_pkg::*;
  import hle_engine_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_issue,
  input  logic                             rst,

  // STAGE 1
  input  logic                             s1_valid,
  input  logic                             s1_ingress,
  input  pass_t                            s1_pass,
  input  int unsigned                      s1_time,
  input  logic                             flush,

  // STAGE 2, HASH REGISTERED
  output logic                             s2_valid,
  output logic                             s2_ingress,
  output logic [CHANNELS-1:0][INDEX_W-1:0] s2_index,
  output logic [STASH_SET_W-1:0]           s2_set,
  output logic [CHANNELS-1:0]              s1_reads,  // channels the pass now at cycle 1 may read at cycle 2
  output logic [CHANNELS-1:0]              s2_reads,  // channels the pass may read, for the write scheduler

  // STAGE 3
  output logic                             s3_valid,
  output logic                             s3_ingress,
  output pass_t                            s3_pass,
  output logic [CHANNELS-1:0][INDEX_W-1:0] s3_index,
  output logic [STASH_SET_W-1:0]           s3_set,
  output int unsigned                      s3_time,
  input  logic [CHANNELS-1:0]              s3_read,   // reads granted by the lock table

  // WRITES FROM THE SCHEDULER, ONE A BANK
  input  logic [1:0]                       write_valid,
  input  logic [1:0]                       write_channel,   // channel within the bank
  input  logic [1:0][INDEX_W-1:0]          write_index,
  input  logic [1:0][BUCKET_W-1:0]         write_data,
  input  logic [CHANNELS-1:0]              data_load,       // fetched image, held until its write is sent

  // COMMAND REGISTERS
  output logic [CHANNELS-1:0]              mem_cmd_valid,
  output logic [CHANNELS-1:0]              mem_cmd_write,
  output logic [CHANNELS-1:0][INDEX_W-1:0] mem_cmd_addr,
  output logic [CHANNELS-1:0][BUCKET_W-1:0] mem_cmd_wdata
);

  logic [CHANNELS-1:0][INDEX_W-1:0] s1_index;
  logic [STASH_SET_W-1:0]           s1_set;
  pass_t                            s2_pass;
  int unsigned                      s2_time;
  logic [CHANNELS-1:0]              channel_write;

  // HASH, CYCLE 1
  hle_hash u_hash (
    .key   (s1_pass.key),
    .index (s1_index),
    .set   (s1_set)
  );

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_ingress <= 1'b0;
      s3_valid <= 1'b0;
      s3_ingress <= 1'b0;
    end else begin
      s2_valid <= s1_valid & !(flush & s1_ingress);
      s2_ingress <= s1_ingress & !flush;
      s3_valid <= s2_valid & !(flush & s2_ingress);
      s3_ingress <= s2_ingress & !flush;
    end
  end

  // STAGE PAYLOADS
  always_ff @(posedge clk_issue) begin
    s2_pass <= s1_pass;
    s2_index <= s1_index;
    s2_set <= s1_set;
    s2_time <= s1_time;
    s3_pass <= s2_pass;
    s3_index <= s2_index;
    s3_set <= s2_set;
    s3_time <= s2_time;
  end

  // A kick never reads the channel its victim came from, and an error reads nothing.
  // The reads at cycle 2 are registered from the pass at cycle 1, for the write scheduler.
  always_comb begin
    s1_reads = '0;
    if (s1_valid & !(flush & s1_ingress)) begin
      case (s1_pass.kind)
        KIND_SEARCH, KIND_INSERT, KIND_DELETE: s1_reads = '1;
        KIND_KICK: s1_reads = ~(CHANNELS'(1) << s1_pass.source);
        default: s1_reads = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_reads <= '0;
    end else begin
      s2_reads <= s1_reads;
    end
  end

  // COMMANDS
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_write[c] = write_valid[c/2] & (write_channel[c/2] == c[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_cmd_valid <= '0;
    end else begin
      mem_cmd_valid <= s3_read | channel_write;
    end
  end

  // The address loads in every cycle of the gated clock, since the controller reads it
  // only with a valid command. Write data loads only in the cycle after its image is read
  // from staging, and then holds until the write command, which may come later.
  always_ff @(posedge clk_issue) begin
    if (rst) begin
      mem_cmd_write <= '0;
    end else begin
      mem_cmd_write <= channel_write;
    end
  end

  always_ff @(posedge clk_issue) begin
    for (int c = 0; c < CHANNELS; c++) begin
      mem_cmd_addr[c] <= s3_read[c] ? s3_index[c] : write_index[c/2];
      if (data_load[c]) begin
        mem_cmd_wdata[c] <= write_data[c/2];
      end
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
      assert ((s3_read & channel_write) == '0)
        else $error("read and write on one channel in one cycle");
    end
  end

endmodule
