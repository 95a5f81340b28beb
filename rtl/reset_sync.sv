module reset_sync (
  input logic clk,
  input logic arst_n,
  input logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // the pin controls the reset during scan. The bypass is built from kit cells because
  // synthesis made the multiplexer an OA222 in which arst_n stays on a redundant input,
  // and the crossing check then finds the raw reset past the case analysis of test_mode
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inv (
    .Y(test_mode_n),
    .A(test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y(rst_n),
    .A1(test_mode),
    .A2(arst_n),
    .B1(test_mode_n),
    .B2(stage2_q)
  );

endmodule
