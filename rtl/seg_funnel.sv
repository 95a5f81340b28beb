module seg_funnel (
  input logic [383:0] row_low,
  input logic [383:0] row_high,
  input logic [8:0] offset,
  input logic [8:0] take,
  input logic crc_here,
  input logic [23:0] crc,
  input logic [23:0] crc_keep,
  input logic [9:0] crc_shift,
  output logic [383:0] column
);

  // payload bits offset .. offset + take - 1 of the two rows, at bit 0
  logic [767:0] window;
  logic [383:0] shifted;
  logic [383:0] payload;

  assign window = {row_high, row_low};
  assign shifted = 384'(window >> offset);

  // bits below take, by blocks of 16 so that no bit needs a full compare
  logic [15:0] take_low;
  logic [23:0] block_below;
  logic [23:0] block_at;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      take_low[j] = (4'(j) < take[3:0]);
    end
    for (int b = 0; b < 24; b++) begin
      block_below[b] = (5'(b) < take[8:4]);
      block_at[b] = (5'(b) == take[8:4]);
    end
    for (int i = 0; i < 384; i++) begin
      payload[i] = shifted[i] && (block_below[i / 16] || (block_at[i / 16] && take_low[i % 16]));
    end
  end

  // CRC bit k goes to column bit crc_shift - 23 + k, and crc_keep drops the
  // bits that fall past Zc
  logic [383:0] crc_part;

  assign crc_part = 384'((430'(crc & crc_keep) << crc_shift) >> 23);

  assign column = payload | (crc_here ? crc_part : 384'd0);

endmodule
