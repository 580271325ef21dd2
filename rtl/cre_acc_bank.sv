// One accumulator bank: four macro columns behind gated read and write clocks.
module cre_acc_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic [6:0]   read_row,
  output logic [255:0] read_word,
  input  logic         write,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_word
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES

  cre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  cre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // MACRO COLUMNS

  // Column p serves lanes 2p and 2p+1. The macro output holds between reads, which the lanes rely on.
  for (genvar p = 0; p < 4; p++) begin : g_column
    cre_acc_ram u_ram (
      .read_clk   (read_clk),
      .write_clk  (write_clk),
      .read       (read),
      .read_row   (read_row),
      .read_word  (read_word[64*p+63:64*p]),
      .write      (write),
      .write_row  (write_row),
      .write_word (write_word[64*p+63:64*p])
    );
  end

endmodule
