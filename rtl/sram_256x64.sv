module sram_256x64 (
  input logic clk,
  input logic test_en,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // the macro is clocked only in a cycle that it samples an access; it keeps its read data between them
  clock_gate u_gate (
    .clk(clk),
    .en(ce),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

  // an access sampled at a rising edge of clk must find the gated clock high before the falling edge
  a_access_clocked: assert property (@(edge clk) (!clk && ce) |=> macro_clk);

endmodule
