module secded_decoder #(
  parameter logic [31:0][6:0] COLUMNS
) (
  input logic [38:0] code,
  output logic [31:0] data,
  output logic corrected,
  output logic uncorrectable
);

  // syndromes of one flipped bit, the data columns and the check bits
  function automatic logic [127:0] single_syndromes(logic [31:0][6:0] columns);
    logic [127:0] single;
    single = '0;
    for (int column = 0; column < 32; column++) begin
      single[columns[column]] = 1'b1;
    end
    for (int row = 0; row < 7; row++) begin
      single[1 << row] = 1'b1;
    end
    return single;
  endfunction

  localparam logic [127:0] SINGLE = single_syndromes(COLUMNS);

  logic [38:0] recoded;
  logic [6:0] syndrome;
  logic [31:0] flip;

  // syndrome
  secded_encoder #(
    .COLUMNS(COLUMNS)
  ) u_recode (
    .data(code[31:0]),
    .code(recoded)
  );

  assign syndrome = recoded[38:32] ^ code[38:32];

  // a single data bit is flipped back
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      flip[column] = (syndrome == COLUMNS[column]);
    end
  end

  assign data = recoded[31:0] ^ flip;
  assign corrected = SINGLE[syndrome];
  assign uncorrectable = (|syndrome) & ~SINGLE[syndrome];

endmodule
