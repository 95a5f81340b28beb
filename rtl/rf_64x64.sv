module rf_64x64 (
  input logic clk,
  input logic wen,
  input logic [5:0] waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask,
  input logic ren,
  input logic [5:0] raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .rdata_out(rdata),
    .raddr_in(raddr),
    .ren_in(ren),
    .rclk(clk),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .wen_in(wen),
    .wclk(clk)
  );

endmodule
