module cb_buffer (
  input logic clk,
  input logic test_en,

  // segmenter writes, one row a cycle
  input logic cbw_valid,
  input logic [5:0] cbw_addr,
  input logic [383:0] cbw_data,

  // encoder reads, data in the next cycle
  input logic cbr_valid,
  input logic [5:0] cbr_addr,
  output logic [383:0] cbr_data
);

  // regfile i holds row bits 64i+63..64i
  for (genvar i = 0; i < 6; i++) begin : g_slice
    rf_64x64 u_rf (
      .clk(clk),
      .test_en(test_en),
      .wen(cbw_valid),
      .waddr(cbw_addr),
      .wdata(cbw_data[64*i +: 64]),
      .wmask('1),
      .ren(cbr_valid),
      .raddr(cbr_addr),
      .rdata(cbr_data[64*i +: 64])
    );
  end

endmodule
