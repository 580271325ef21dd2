module fakeregfile_128x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);
  input rclk;
  input wclk;
  input ren_in;
  input wen_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:127];

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
endmodule
