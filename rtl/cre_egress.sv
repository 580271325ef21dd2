// Egress merge of forward, release and status packets onto the crossbar link.
module cre_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         fwd_valid,
  input  logic         fwd_sop,
  input  logic         fwd_eop,
  input  logic [63:0]  fwd_hdr,
  input  logic [255:0] fwd_data,
  output logic         fwd_ready,
  input  logic         rel_valid,
  input  logic         rel_sop,
  input  logic         rel_eop,
  input  logic [63:0]  rel_hdr,
  input  logic [255:0] rel_data,
  input  logic         rel_reserve,
  input  logic [3:0]   rel_reserve_beats,
  input  logic         rel_hold,
  output logic [4:0]   rel_room,
  input  logic         sts_valid,
  input  logic [63:0]  sts_hdr,
  input  logic [63:0]  sts_request,
  input  logic [1:0]   sts_code,
  output logic         sts_ready,
  input  logic         eg_credit,
  output logic         eg_valid,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [63:0]  eg_hdr,
  output logic [255:0] eg_data
);

  localparam logic [1:0] FORWARD = 2'd0;
  localparam logic [1:0] RELEASE = 2'd1;
  localparam logic [1:0] STATUS  = 2'd2;

  // CREDITS

  logic       credit_pulse;     // pin register of eg_credit
  logic [4:0] credits;
  logic       merge_valid;
  logic       send;

  assign send = merge_valid && credits != 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= 1'b0;
      credits <= 5'd0;
    end else begin
      credit_pulse <= eg_credit;
      credits <= credits + {4'd0, credit_pulse} - {4'd0, send};
    end
  end

  // RELEASE FIFO

  logic [321:0] release_entry [16];
  logic [3:0]   release_write;
  logic [3:0]   release_read;
  logic [4:0]   release_count;
  logic [4:0]   reserved;
  logic [4:0]   release_count_next;
  logic [4:0]   reserved_next;
  logic [321:0] release_head;
  logic         release_ready;
  logic         take_release;
  logic [4:0]   release_packets;  // whole release packets in the FIFO
  logic         in_packet;

  // A release whose later beats depend on the forward path starts only once it is complete
  assign release_ready = release_count != 5'd0 && (in_packet || release_packets != 5'd0 || !rel_hold);
  assign release_count_next = release_count + {4'd0, rel_valid} - {4'd0, take_release};
  assign reserved_next = reserved + (rel_reserve ? {1'b0, rel_reserve_beats} : 5'd0) - {4'd0, rel_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      release_write <= 4'd0;
      release_read <= 4'd0;
      release_count <= 5'd0;
      reserved <= 5'd0;
      rel_room <= 5'd16;
    end else begin
      release_write <= release_write + {3'd0, rel_valid};
      release_read <= release_read + {3'd0, take_release};
      release_count <= release_count_next;
      reserved <= reserved_next;
      rel_room <= 5'd16 - release_count_next - reserved_next;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_release
    logic         entry_clk;
    logic [321:0] entry;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (rel_valid && release_write == 4'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {rel_sop, rel_eop, rel_hdr, rel_data};
    end

    assign release_entry[i] = entry;
  end

  assign release_head = release_entry[release_read];

  // STATUS FIFO

  logic [129:0] status_entry [4];
  logic [1:0]   status_write;
  logic [1:0]   status_read;
  logic [2:0]   status_count;
  logic [129:0] status_head;
  logic         status_ready;
  logic         status_push;
  logic         take_status;

  assign sts_ready = !reset && status_count != 3'd4;
  assign status_push = sts_valid && sts_ready;
  assign status_ready = status_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_packets <= 5'd0;
    end else begin
      release_packets <= release_packets + {4'd0, rel_valid & rel_eop} - {4'd0, take_release & release_head[320]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_write <= 2'd0;
      status_read <= 2'd0;
      status_count <= 3'd0;
    end else begin
      status_write <= status_write + {1'b0, status_push};
      status_read <= status_read + {1'b0, take_status};
      status_count <= status_count + {2'd0, status_push} - {2'd0, take_status};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_status
    logic         entry_clk;
    logic [129:0] entry;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (status_push && status_write == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {sts_code, sts_hdr, sts_request};
    end

    assign status_entry[i] = entry;
  end

  assign status_head = status_entry[status_read];

  // ARBITRATION

  // A source keeps the merge from its first beat to its last. Between packets the turn rotates, and the forward
  // grant is decided from registered state alone so that fwd_ready does not wait for fwd_valid.
  logic [1:0] locked;
  logic [1:0] turn;
  logic       merge_free;
  logic       forward_open;
  logic       release_open;
  logic       status_open;
  logic       take_forward;
  logic       take_any;
  logic [1:0] taken;
  logic       taken_eop;

  assign merge_free = !merge_valid || send;

  always_comb begin
    if (in_packet) begin
      forward_open = locked == FORWARD;
      release_open = locked == RELEASE;
      status_open = 1'b0;
    end else begin
      case (turn)
        RELEASE: begin
          release_open = 1'b1;
          status_open = !release_ready;
          forward_open = !release_ready && !status_ready;
        end
        STATUS: begin
          status_open = 1'b1;
          forward_open = !status_ready;
          release_open = !status_ready && !fwd_valid;
        end
        default: begin
          forward_open = 1'b1;
          release_open = !fwd_valid;
          status_open = !fwd_valid && !release_ready;
        end
      endcase
    end
  end

  assign fwd_ready = !reset && merge_free && forward_open;
  assign take_forward = fwd_ready && fwd_valid;
  assign take_release = !reset && merge_free && release_open && release_ready;
  assign take_status = !reset && merge_free && status_open && status_ready;
  assign take_any = take_forward || take_release || take_status;

  always_comb begin
    if (take_release) begin
      taken = RELEASE;
      taken_eop = release_head[320];
    end else if (take_status) begin
      taken = STATUS;
      taken_eop = 1'b1;
    end else begin
      taken = FORWARD;
      taken_eop = fwd_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      locked <= FORWARD;
      turn <= FORWARD;
    end else if (take_any) begin
      in_packet <= !taken_eop;
      locked <= taken;
      if (!in_packet) begin
        turn <= (taken == STATUS) ? FORWARD : taken + 2'd1;
      end
    end
  end

  // MERGE REGISTER

  logic         merge_clk;
  logic         merge_sop;
  logic         merge_eop;
  logic [63:0]  merge_hdr;
  logic [255:0] merge_data;

  cre_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (take_any),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else if (take_any) begin
      merge_valid <= 1'b1;
    end else if (send) begin
      merge_valid <= 1'b0;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (take_release) begin
      merge_sop <= release_head[321];
      merge_eop <= release_head[320];
      merge_hdr <= release_head[319:256];
      merge_data <= release_head[255:0];
    end else if (take_status) begin
      merge_sop <= 1'b1;
      merge_eop <= 1'b1;
      merge_hdr <= status_head[127:64];
      merge_data <= {190'd0, status_head[129:128], status_head[63:0]};
    end else begin
      merge_sop <= fwd_sop;
      merge_eop <= fwd_eop;
      merge_hdr <= fwd_hdr;
      merge_data <= fwd_data;
    end
  end

  // OUTPUT REGISTER

  // The beat fields load only on a send, and hold otherwise. Reset opens the gate once to clear them.
  logic out_clk;

  cre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send || reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
    end else begin
      eg_valid <= send;
    end
  end

  always_ff @(posedge out_clk) begin
    if (reset) begin
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_hdr <= 64'd0;
      eg_data <= 256'd0;
    end else begin
      eg_sop <= merge_sop;
      eg_eop <= merge_eop;
      eg_hdr <= merge_hdr;
      eg_data <= merge_data;
    end
  end

endmodule
