module ldpc_engine
  import ldpc_bg_pkg::SET_ODD;
(
  input logic clk,
  input logic test_en,
  input logic advance,

  // lifting size, Zc = odd * 2^zc_shift
  input logic [8:0] zc,
  input logic [3:0] zc_shift,
  input logic [2:0] set,
  input logic [383:0] zc_mask,

  // stage A: shift coefficient V as V >> zc_shift and its low zc_shift bits
  input logic [8:0] high_a,
  input logic [7:0] low_a,

  // stage B: operand
  input logic op_b,
  input logic [6:0] source_b,
  input logic [383:0] read_data,
  input logic [383:0] cache0,
  input logic [383:0] cache1,
  input logic [3:0][383:0] slot,

  // stage C: shift
  input logic op_c,

  // stage D: accumulate
  input logic op_d,
  input logic first_d,
  output logic [383:0] sum,
  output logic [383:0] acc
);

  logic [3:0] remainder;
  logic [3:0] remainder_b;
  logic [7:0] low_b;
  logic [8:0] right;
  logic [7:0][8:0] right_c;
  logic [7:0][8:0] left_c;
  logic [383:0] operand;
  logic [383:0] operand_c;
  logic [383:0] rotated;
  logic [383:0] rotated_d;
  logic operand_clk;
  logic rotated_clk;
  logic acc_clk;

  // V mod Zc = ((V >> j) mod odd) << j | V mod 2^j
  always_comb begin
    unique case (set)
      3'd1: remainder = 4'(high_a % 9'(SET_ODD[1]));
      3'd2: remainder = 4'(high_a % 9'(SET_ODD[2]));
      3'd3: remainder = 4'(high_a % 9'(SET_ODD[3]));
      3'd4: remainder = 4'(high_a % 9'(SET_ODD[4]));
      3'd5: remainder = 4'(high_a % 9'(SET_ODD[5]));
      3'd6: remainder = 4'(high_a % 9'(SET_ODD[6]));
      3'd7: remainder = 4'(high_a % 9'(SET_ODD[7]));
      default: remainder = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      remainder_b <= remainder;
      low_b <= low_a;
    end
  end

  // stage B
  assign right = (9'(remainder_b) << zc_shift) | 9'(low_b);

  // eight copies, one for each eighth of the shifter
  always_ff @(posedge clk) begin
    if (advance) begin
      right_c <= {8{right}};
      left_c <= {8{zc - right}};
    end
  end

  // The operand is selected a stage ahead of the shifter, so that the
  // shift stage holds the two barrel shifters alone.
  assign operand = ({384{source_b[0]}} & read_data)
                 | ({384{source_b[1]}} & cache0)
                 | ({384{source_b[2]}} & cache1)
                 | ({384{source_b[3]}} & slot[0])
                 | ({384{source_b[4]}} & slot[1])
                 | ({384{source_b[5]}} & slot[2])
                 | ({384{source_b[6]}} & slot[3]);

  clock_gate u_operand_gate (
    .clk(clk),
    .en(advance & op_b),
    .test_en(test_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_c <= operand;
  end

  // stage C
  ldpc_shifter u_shifter (
    .value(operand_c),
    .right(right_c),
    .left(left_c),
    .mask(zc_mask),
    .rotated(rotated)
  );

  clock_gate u_rotated_gate (
    .clk(clk),
    .en(advance & op_c),
    .test_en(test_en),
    .gclk(rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_d <= rotated;
  end

  // stage D
  clock_gate u_acc_gate (
    .clk(clk),
    .en(advance & op_d),
    .test_en(test_en),
    .gclk(acc_clk)
  );

  assign sum = first_d ? rotated_d : acc ^ rotated_d;

  always_ff @(posedge acc_clk) begin
    acc <= sum;
  end

endmodule
