module secded_encoder #(
  parameter logic [31:0][6:0] COLUMNS
) (
  input logic [31:0] data,
  output logic [38:0] code
);

  function automatic logic [6:0][31:0] row_masks(logic [31:0][6:0] columns);
    logic [6:0][31:0] masks;
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 32; column++) begin
        masks[row][column] = columns[column][row];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][31:0] ROWS = row_masks(COLUMNS);

  logic [6:0] check;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROWS[row]);
    end
  end

  assign code = {check, data};

endmodule
