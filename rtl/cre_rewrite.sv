// Rewrite stage: forward beat buffer with the new header and the multicast route beat.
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

  // RW BUFFER

  // Four entries let forward beats keep flowing while the merge sends a
  // release packet of up to eight beats.
  localparam int DEPTH = 4;

  logic         entry_sop  [DEPTH];
  logic         entry_eop  [DEPTH];
  logic [63:0]  entry_hdr  [DEPTH];
  logic [255:0] entry_data [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  logic         taken;

  assign ready = fill != 3'(DEPTH);
  assign taken = fwd_valid & fwd_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         sop;
    logic         eop;
    logic [63:0]  hdr;
    logic [255:0] data;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && write_pointer == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // The route beat opens a multicast packet, so the header beat that
    // follows it loses its sop.
    always_ff @(posedge entry_clk) begin
      sop <= route_load | (cc_sop & ~multicast);
      eop <= ~route_load & cc_eop;
      hdr <= new_hdr;
      data <= route_load ? peers : cc_data;
    end

    assign entry_sop[i] = sop;
    assign entry_eop[i] = eop;
    assign entry_hdr[i] = hdr;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, load};
      read_pointer <= read_pointer + {1'b0, taken};
      fill <= fill + {2'b0, load} - {2'b0, taken};
    end
  end

  assign fwd_valid = fill != 3'd0;
  assign fwd_sop = entry_sop[read_pointer];
  assign fwd_eop = entry_eop[read_pointer];
  assign fwd_hdr = entry_hdr[read_pointer];
  assign fwd_data = entry_data[read_pointer];

endmodule
