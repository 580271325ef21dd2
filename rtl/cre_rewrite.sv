// Rewrite stage: forward beat register with the new header and the multicast route beat.
module cre_rewrite (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [15:0]  node,
  input  logic         load,
  input  logic         route_load,
  input  logic         rewrite,
  input  logic         multicast,
  input  logic         cc_sop,
  input  logic         cc_eop,
  input  logic [63:0]  cc_hdr,
  input  logic [255:0] cc_data,
  input  logic [15:0]  peer,
  input  logic [15:0]  children,
  input  logic         rank_zero,
  input  logic [255:0] peers,
  output logic         ready,
  output logic         fwd_valid,
  output logic         fwd_sop,
  output logic         fwd_eop,
  output logic [63:0]  fwd_hdr,
  output logic [255:0] fwd_data,
  input  logic         fwd_ready
);

  // NEW HEADER

  logic        exchange;
  logic        from_host;
  logic        to_host;
  logic [63:0] host_hdr;
  logic [63:0] peer_hdr;
  logic [63:0] multicast_hdr;
  logic [63:0] new_hdr;

  assign exchange = cc_hdr[35];
  assign from_host = cc_hdr[31:16] == node;
  assign to_host = exchange ? ~from_host : rank_zero;

  assign host_hdr = {cc_hdr[63:34], 2'd0, node, node};
  assign peer_hdr = {cc_hdr[63:16], peer};
  assign multicast_hdr = {1'b1, cc_hdr[62:37], 1'b1, cc_hdr[35:16], children};

  always_comb begin
    if (!rewrite) begin
      new_hdr = cc_hdr;
    end else if (multicast) begin
      new_hdr = multicast_hdr;
    end else if (to_host) begin
      new_hdr = host_hdr;
    end else begin
      new_hdr = peer_hdr;
    end
  end

  // RW REGISTER

  logic rw_clk;

  assign ready = ~fwd_valid | fwd_ready;

  cre_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (rw_clk)
  );

  // The route beat opens a multicast packet, so the header beat that follows
  // it loses its sop.
  always_ff @(posedge rw_clk) begin
    fwd_sop <= route_load | (cc_sop & ~multicast);
    fwd_eop <= ~route_load & cc_eop;
    fwd_hdr <= new_hdr;
    fwd_data <= route_load ? peers : cc_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= load | (fwd_valid & ~fwd_ready);
    end
  end

endmodule
