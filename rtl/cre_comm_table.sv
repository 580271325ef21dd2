// Communicator table: peer and meta macros, valid flags and the configuration write.
module cre_comm_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         take,
  input  logic         next_config,
  input  logic         next_sop,
  input  logic         next_eop,
  input  logic [63:0]  next_hdr,
  input  logic [255:0] next_data,
  input  logic         lk_valid,
  input  logic [7:0]   lk_ctx,
  output logic         entry_valid,
  output logic [127:0] peers_low,
  output logic [127:0] peers_high,
  output logic [63:0]  meta
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_VALIDATE = 2'd1;
  localparam logic [1:0] OP_FREE = 2'd2;

  logic [7:0] next_ctx;
  logic [1:0] next_op;

  assign next_ctx = next_hdr[52:45];
  assign next_op = next_hdr[35:34];

  // VALID FLAGS

  logic [255:0] valid;
  logic         next_entry_valid;

  assign next_entry_valid = valid[next_ctx];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (take && next_config && next_sop) begin
      if (next_op == OP_VALIDATE) begin
        valid[next_ctx] <= 1'b1;
      end else if (next_op == OP_FREE) begin
        valid[next_ctx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_valid <= next_entry_valid;
    end
  end

  // WRITE CONTROL

  logic table_write;
  logic write_peers;
  logic write_meta;

  assign table_write = take & next_config & next_op == OP_WRITE & next_hdr[62:60] == 3'd1 & ~next_entry_valid;
  assign write_peers = table_write & next_sop;
  assign write_meta = table_write & next_eop & ~next_sop;

  // META WORD

  // Beat 1 of a WRITE carries size - 1 and the rank. The peer mask, the step
  // count, the lowest set bit of the rank and the child count are stored with
  // them so that a lookup does no magnitude compare or population count.
  logic [15:0] last_rank;
  logic [15:0] rank;
  logic [15:0] mask;
  logic [4:0]  steps;
  logic [3:0]  lowest;
  logic [15:0] below_lowest;            // bit k: rank bits k down to 0 are clear
  logic        rank_zero;
  logic [15:0] children;
  logic [4:0]  child_count;
  logic [63:0] meta_word;

  assign last_rank = next_data[15:0];
  assign rank = next_data[31:16];
  assign rank_zero = rank == 16'd0;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      mask[k] = (rank ^ (16'd1 << k)) <= last_rank;
    end
  end

  always_comb begin
    steps = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if (last_rank[k]) begin
        steps = 5'(k + 1);
      end
    end
  end

  always_comb begin
    lowest = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (rank[k]) begin
        lowest = 4'(k);
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      seen = seen | rank[k];
      below_lowest[k] = ~seen;
    end
  end

  assign children = mask & below_lowest;

  always_comb begin
    child_count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      child_count = child_count + {4'd0, children[k]};
    end
  end

  // The rank flag is stored inverted so that an all-zero word reads as rank 0
  // of a communicator of one.
  assign meta_word = {1'b0, child_count, ~rank_zero, lowest, steps, mask, rank, last_rank};

  // MACROS

  logic       table_clk;
  logic [7:0] address;

  // A held LK beat presents its own ctx again, because the macro output is
  // only defined after a clocked read.
  assign address = take ? next_ctx : lk_ctx;

  cre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | lk_valid),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  cre_table_ram #(.WIDTH(128)) u_peers_low (
    .clk        (table_clk),
    .select     (1'b1),
    .write      (write_peers),
    .address    (address),
    .write_word (next_data[127:0]),
    .read_word  (peers_low)
  );

  cre_table_ram #(.WIDTH(128)) u_peers_high (
    .clk        (table_clk),
    .select     (1'b1),
    .write      (write_peers),
    .address    (address),
    .write_word (next_data[255:128]),
    .read_word  (peers_high)
  );

  cre_table_ram #(.WIDTH(64)) u_meta (
    .clk        (table_clk),
    .select     (1'b1),
    .write      (write_meta),
    .address    (address),
    .write_word (meta_word),
    .read_word  (meta)
  );

endmodule
