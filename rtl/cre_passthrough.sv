// Two register stages that carry the neighbouring group's flit bus across the block.
module cre_passthrough (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         pt_in_valid,
  input  logic [543:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [543:0] pt_out_data
);

  logic         first_valid;
  logic [543:0] first_data;
  logic         first_clk;
  logic         second_clk;

  // CLOCK GATES

  // Stage 2 loads on the registered valid of stage 1, not on pt_in_valid, so a gap between flits loses nothing.
  cre_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pt_in_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  cre_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  // STAGES

  always_ff @(posedge clk) begin
    first_valid <= pt_in_valid;
    pt_out_valid <= first_valid;
  end

  always_ff @(posedge first_clk) begin
    first_data <= pt_in_data;
  end

  always_ff @(posedge second_clk) begin
    pt_out_data <= first_data;
  end

endmodule
