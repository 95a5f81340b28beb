module rm_gearbox (
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // selected prefix of one column
  input logic column_valid,
  input logic [383:0] column_data,
  input logic [8:0] column_take,
  input logic column_last,
  input logic column_empty,

  // 128-bit beats, bit 0 first
  input logic pop,
  output logic beat_ready,
  output logic [127:0] beat_data,
  output logic [9:0] fill_next
);

  // bits at and above fill are zero, so a column is ORed in at fill, and the
  // last column of a code block rounds fill up to the next beat; a code block
  // with E_r = 0 (column_empty) gets one beat of zeros
  logic [639:0] hold;
  logic [9:0] fill;
  logic [9:0] fill_after_pop;
  logic [9:0] fill_sum;
  logic [9:0] fill_round;
  logic [383:0] kept;
  logic [639:0] hold_next;
  logic hold_clk;

  assign fill_after_pop = pop ? fill - 10'd128 : fill;
  assign fill_sum = fill_after_pop + {1'b0, column_take};
  assign fill_round = {fill_sum[9:7] + {2'b00, fill_sum[6:0] != 0 || column_empty}, 7'd0};

  always_comb begin
    if (!column_valid) begin
      fill_next = fill_after_pop;
    end else if (column_last) begin
      fill_next = fill_round;
    end else begin
      fill_next = fill_sum;
    end
  end

  // bits below column_take, by blocks of 16 so that no bit needs a full compare
  logic [15:0] take_low;
  logic [23:0] block_below;
  logic [23:0] block_at;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      take_low[j] = (4'(j) < column_take[3:0]);
    end
    for (int b = 0; b < 24; b++) begin
      block_below[b] = (5'(b) < column_take[8:4]);
      block_at[b] = (5'(b) == column_take[8:4]);
    end
    for (int i = 0; i < 384; i++) begin
      kept[i] = column_data[i] && (block_below[i / 16] || (block_at[i / 16] && take_low[i % 16]));
    end
    hold_next = pop ? {128'd0, hold[639:128]} : hold;
    if (column_valid) begin
      hold_next = hold_next | (640'(kept) << fill_after_pop);
    end
  end

  assign beat_ready = (fill >= 10'd128);
  assign beat_data = hold[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .en(pop || column_valid || !rst_n),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || beat_ready);
      assert (!column_valid || fill_after_pop <= 10'd256);
    end
  end

endmodule
