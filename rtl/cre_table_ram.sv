// Communicator table macro wrapper, 256 words of 128 or 64 bits.
module cre_table_ram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             select,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_word,
  output logic [WIDTH-1:0] read_word
);

  if (WIDTH == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (select),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_word),
      .rd_out  (read_word)
    );
  end else begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (select),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_word),
      .rd_out  (read_word)
    );
  end

endmodule
