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
  input  logic         lk_to_cc,
  input  logic [7:0]   lk_ctx,
  input  logic [255:0] lk_data,
  output logic         entry_valid,
  output logic         write_due,       // the LK beat writes the table as it leaves
  output logic [127:0] peers_low,
  output logic [127:0] peers_high,
  output logic [63:0]  meta
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_VALIDATE = 2'd1;
  localparam logic [1:0] OP_FREE = 2'd2;

  logic [7:0] next_ctx;
  logic [1:0] next_op;
  logic       next_write;

  assign next_ctx = next_hdr[52:45];
  assign next_op = next_hdr[35:34];
  assign next_write = next_config & next_op == OP_WRITE & next_hdr[62:60] == 3'd1;

  // VALID FLAGS

  logic [255:0] valid;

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

  // LK FLAGS

  // A WRITE stores beat 0 in the peer macros and beat 1 in the meta macro at
  // the edge where the beat leaves LK. No beat enters LK at that edge, so the
  // macro port is free, and the meta word is derived from registered data.
  logic        lk_write_peers;
  logic        lk_write_meta;
  logic [15:0] write_mask;
  logic        lk_clk;

  cre_clock_gate u_lk_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (lk_clk)
  );

  always_ff @(posedge lk_clk) begin
    entry_valid <= valid[next_ctx];
    lk_write_peers <= next_write & next_sop;
    lk_write_meta <= next_write & next_eop & ~next_sop;
    write_mask <= peer_mask(next_data[31:16], next_data[15:0]);
  end

  assign write_due = lk_valid & (lk_write_peers | lk_write_meta) & ~entry_valid;

  // Bit k is set when rank XOR 2^k is at most size - 1.
  function automatic logic [15:0] peer_mask(input logic [15:0] rank, input logic [15:0] last_rank);
    for (int k = 0; k < 16; k++) begin
      peer_mask[k] = (rank ^ (16'd1 << k)) <= last_rank;
    end
  endfunction

  // META WORD

  // The meta word holds what a lookup needs ready to use: the peer mask, the
  // step count, the lowest set bit of the rank, the tree's expected count and,
  // per step, whether RD and RH have a partner. A lookup then does no
  // subtraction or population count.
  logic [15:0] last_rank;
  logic [15:0] rank;
  logic [4:0]  steps;
  logic [3:0]  lowest;
  logic        rank_zero;
  logic [15:0] below_lowest;            // rank bits k down to 0 all clear
  logic [15:0] children;
  logic [4:0]  tree_expected;
  logic [15:0] doubling_ok;
  logic [15:0] halving_ok;
  logic [63:0] meta_word;

  assign last_rank = lk_data[15:0];
  assign rank = lk_data[31:16];
  assign rank_zero = rank == 16'd0;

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

  assign children = write_mask & below_lowest;

  always_comb begin
    tree_expected = 5'd1;
    for (int k = 0; k < 16; k++) begin
      tree_expected = tree_expected + {4'd0, children[k]};
    end
  end

  // RD step s talks to peer s and RH step s to peer steps - 1 - s.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      doubling_ok[s] = 5'(s) < steps && write_mask[s];
      halving_ok[s] = 5'(s) < steps && write_mask[4'(steps - 5'(s + 1))];
    end
  end

  // The rank flag and bit 0 of the expected count are stored inverted, so that
  // an all-zero word reads as rank 0 of a communicator of one.
  assign meta_word = {1'b0, tree_expected ^ 5'd1, ~rank_zero, lowest, steps, halving_ok, doubling_ok, write_mask};

  // MACROS

  logic       table_clk;
  logic [7:0] address;
  logic       write_peers;
  logic       write_meta;

  // A held LK beat presents its own ctx again, because the macro output is
  // only defined after a clocked read.
  assign address = take ? next_ctx : lk_ctx;
  assign write_peers = lk_to_cc & write_due & lk_write_peers;
  assign write_meta = lk_to_cc & write_due & lk_write_meta;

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
    .write_word (lk_data[127:0]),
    .read_word  (peers_low)
  );

  cre_table_ram #(.WIDTH(128)) u_peers_high (
    .clk        (table_clk),
    .select     (1'b1),
    .write      (write_peers),
    .address    (address),
    .write_word (lk_data[255:128]),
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
