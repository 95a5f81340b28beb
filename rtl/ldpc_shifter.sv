module ldpc_shifter (
  input logic [383:0] value,
  input logic [7:0][8:0] right,
  input logic [7:0][8:0] left,
  input logic [383:0] mask,
  output logic [383:0] rotated
);

  // Bit k of the result is bit (k + right) mod Zc of value, with left =
  // Zc - right and mask holding the Zc low bits. Bits of value above Zc
  // are zero, so only the wrapped part needs the mask.
  //
  // Each eighth of every level takes its selects from its own copy of the
  // shift amounts. A single copy would drive 384 muxes a level, and its
  // buffer tree took a third of the stage in synthesis.
  logic [383:0] down [10];
  logic [383:0] up [10];
  logic [383:0] down_moved [9];
  logic [383:0] up_moved [9];

  always_comb begin
    down[0] = value;
    up[0] = value;
    for (int level = 0; level < 9; level++) begin
      down_moved[level] = down[level] >> (1 << level);
      up_moved[level] = up[level] << (1 << level);
      for (int q = 0; q < 8; q++) begin
        down[level + 1][48*q +: 48] = right[q][level] ? down_moved[level][48*q +: 48] : down[level][48*q +: 48];
        up[level + 1][48*q +: 48] = left[q][level] ? up_moved[level][48*q +: 48] : up[level][48*q +: 48];
      end
    end
  end

  assign rotated = down[9] | (up[9] & mask);

endmodule
