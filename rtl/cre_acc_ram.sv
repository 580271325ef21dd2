// Accumulator macro wrapper, 128 rows of 64 bits with separate read and write clocks.
module cre_acc_ram (
  input  logic        read_clk,
  input  logic        write_clk,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_word,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_word
);

  // Every write covers a whole row, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_word)
  );

endmodule
