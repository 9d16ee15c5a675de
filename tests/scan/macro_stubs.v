// Stubs for shift simulation
// The chains do not pass through the macros, and tap cells have no function, so the macros
// drive constant outputs here.
module fakeram7_256x256 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [255:0] wd_in;
  output [255:0] rd_out;
  assign rd_out = '0;
endmodule

module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  assign rdata_out = '0;
endmodule

module fakeregfile_64x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input         rclk;
  input         ren_in;
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  assign rdata_out = '0;
endmodule

module TAPCELL_ASAP7_75t_R ();
endmodule
