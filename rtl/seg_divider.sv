module seg_divider (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic [14:0] rem_init,
  input logic [19:0] num,
  input logic [3:0] steps,
  input logic [14:0] divisor,
  output logic busy,
  output logic [19:0] quotient,
  output logic [14:0] remainder
);

  // the caller passes dividend >> (2 * steps) as rem_init, which must be below
  // the divisor, and the low 2 * steps dividend bits left-aligned in num, so
  // every remainder fits in 15 bits
  logic [16:0] divisor_1;
  logic [16:0] divisor_2;
  logic [16:0] divisor_3;
  logic [19:0] bits;
  logic [3:0] count;
  logic [16:0] shifted;
  logic [1:0] digit;
  logic [14:0] rem_next;

  // radix-4 restoring step
  assign shifted = {remainder, bits[19:18]};

  always_comb begin
    if (shifted >= divisor_3) begin
      digit = 2'd3;
      rem_next = 15'(shifted - divisor_3);
    end else if (shifted >= divisor_2) begin
      digit = 2'd2;
      rem_next = 15'(shifted - divisor_2);
    end else if (shifted >= divisor_1) begin
      digit = 2'd1;
      rem_next = 15'(shifted - divisor_1);
    end else begin
      digit = 2'd0;
      rem_next = 15'(shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= (steps != 0);
      count <= steps;
    end else if (busy) begin
      busy <= (count != 4'd1);
      count <= count - 4'd1;
    end
  end

  // operands and result
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_1 <= {2'b00, divisor};
      divisor_2 <= {1'b0, divisor, 1'b0};
      divisor_3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      bits <= num;
      remainder <= rem_init;
      quotient <= '0;
    end else if (busy) begin
      bits <= {bits[17:0], 2'b00};
      remainder <= rem_next;
      quotient <= {quotient[17:0], digit};
    end
  end

endmodule
