module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input logic [10:0] addr_in,
  input logic we_in,
  input logic [38:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [38:0] mem [2048];

  // an unknown enable, write enable or address leaves the read data unknown
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
