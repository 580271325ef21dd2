// Collective control: tree and exchange partners from the table word, registered into CC.
module cre_ccu (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,            // a header moves into CC
  input  logic [63:0]  lk_hdr,
  input  logic [31:0]  lk_step_select,
  input  logic [127:0] peers_low,
  input  logic [127:0] peers_high,
  input  logic [63:0]  meta,
  output logic         table_error,
  output logic [4:0]   expected,
  output logic [15:0]  peer,            // parent for the tree, partner for RD and RH
  output logic [15:0]  children,
  output logic         rank_zero,
  output logic [255:0] peers
);

  localparam logic [1:0] ALG_BT_UP = 2'd0;
  localparam logic [1:0] ALG_BT_DOWN = 2'd1;
  localparam logic [1:0] ALG_RD = 2'd2;

  // META FIELDS

  logic [15:0] mask;
  logic [15:0] doubling_ok;
  logic [15:0] halving_ok;
  logic [4:0]  steps;
  logic [3:0]  lowest;
  logic        meta_rank_zero;
  logic [4:0]  tree_expected;

  assign mask = meta[15:0];
  assign doubling_ok = meta[31:16];
  assign halving_ok = meta[47:32];
  assign steps = meta[52:48];
  assign lowest = meta[56:53];
  assign meta_rank_zero = ~meta[57];
  assign tree_expected = meta[62:58] ^ 5'd1;

  // PARTNER AND CHECKS

  logic [1:0]   alg;
  logic [3:0]   step;
  logic         exchange;
  logic [4:0]   halving_index;
  logic [3:0]   partner;
  logic [3:0]   peer_index;
  logic [255:0] table_peers;
  logic [31:0]  step_ok;

  assign alg = lk_hdr[35:34];
  assign step = lk_hdr[44:41];
  assign exchange = alg[1];
  assign step_ok = {halving_ok, doubling_ok};
  // The step is decoded as the header enters LK, so the macro word meets a
  // ready one-hot select here.
  assign table_error = exchange & ~|(step_ok & lk_step_select);
  assign expected = alg == ALG_BT_UP ? tree_expected : 5'd2;

  assign halving_index = steps - 5'd1 - {1'b0, step};
  assign partner = alg == ALG_RD ? step : halving_index[3:0];
  assign peer_index = exchange ? partner : lowest;
  assign table_peers = {peers_high, peers_low};

  // CC REGISTERS

  logic        ccu_clk;
  logic [15:0] child_vector;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      child_vector[k] = mask[k] & (meta_rank_zero | 4'(k) < lowest);
    end
  end

  cre_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (ccu_clk)
  );

  always_ff @(posedge ccu_clk) begin
    peer <= table_peers[16 * peer_index +: 16];
    children <= child_vector;
    rank_zero <= meta_rank_zero;
  end

  // ROUTE BEAT PEERS

  // Only a BT_DOWN header needs the whole peer list, so the wide register is
  // clocked for nothing else.
  logic route_clk;

  cre_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (load & alg == ALG_BT_DOWN),
    .test_enable (test_enable),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk) begin
    peers <= table_peers;
  end

endmodule
