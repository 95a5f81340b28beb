module rf_64x64 (
  input logic clk,
  input logic test_en,
  input logic wen,
  input logic [5:0] waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask,
  input logic ren,
  input logic [5:0] raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // each port is clocked only in a cycle that it samples an access; the read data is kept between reads
  clock_gate u_write_gate (
    .clk(clk),
    .en(wen),
    .test_en(test_en),
    .gclk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .en(ren),
    .test_en(test_en),
    .gclk(read_clk)
  );

  fakeregfile_64x64 u_ram (
    .rdata_out(rdata),
    .raddr_in(raddr),
    .ren_in(ren),
    .rclk(read_clk),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .wen_in(wen),
    .wclk(write_clk)
  );

  // an access sampled at a rising edge of clk must find its gated clock high before the falling edge
  a_write_clocked: assert property (@(edge clk) (!clk && wen) |=> write_clk);
  a_read_clocked: assert property (@(edge clk) (!clk && ren) |=> read_clk);

endmodule
