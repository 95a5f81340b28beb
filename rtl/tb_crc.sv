module tb_crc (
  input logic clk,
  input logic rst_n,
  input logic beat_valid,
  input logic beat_first,
  input logic beat_last,
  input logic [127:0] beat_data,
  input logic crc16,
  output logic done,
  output logic pass
);

  // gCRC24A and gCRC16 of TS 38.212, section 5.1, without their leading term
  localparam logic [23:0] POLY24 = 24'h864CFB;
  localparam logic [15:0] POLY16 = 16'h1021;

  // one bit into the division, a_0 first
  function automatic logic [23:0] step24(logic [23:0] state, logic bit_in);
    return {state[22:0], 1'b0} ^ ((state[23] ^ bit_in) ? POLY24 : 24'd0);
  endfunction

  function automatic logic [15:0] step16(logic [15:0] state, logic bit_in);
    return {state[14:0], 1'b0} ^ ((state[15] ^ bit_in) ? POLY16 : 16'd0);
  endfunction

  // masks[i] selects the beat bits that reach state bit i, tdata[0] entering first
  function automatic logic [23:0][127:0] data_masks24();
    logic [23:0][127:0] masks;
    logic [23:0] effect;
    effect = step24(24'd0, 1'b1);
    for (int position = 127; position >= 0; position--) begin
      for (int i = 0; i < 24; i++) begin
        masks[i][position] = effect[i];
      end
      effect = step24(effect, 1'b0);
    end
    return masks;
  endfunction

  function automatic logic [15:0][127:0] data_masks16();
    logic [15:0][127:0] masks;
    logic [15:0] effect;
    effect = step16(16'd0, 1'b1);
    for (int position = 127; position >= 0; position--) begin
      for (int i = 0; i < 16; i++) begin
        masks[i][position] = effect[i];
      end
      effect = step16(effect, 1'b0);
    end
    return masks;
  endfunction

  // masks[i] selects the old state bits that reach state bit i after 128 steps
  function automatic logic [23:0][23:0] state_masks24();
    logic [23:0][23:0] masks;
    logic [23:0] effect;
    for (int j = 0; j < 24; j++) begin
      effect = 24'(1) << j;
      for (int k = 0; k < 128; k++) begin
        effect = step24(effect, 1'b0);
      end
      for (int i = 0; i < 24; i++) begin
        masks[i][j] = effect[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] state_masks16();
    logic [15:0][15:0] masks;
    logic [15:0] effect;
    for (int j = 0; j < 16; j++) begin
      effect = 16'(1) << j;
      for (int k = 0; k < 128; k++) begin
        effect = step16(effect, 1'b0);
      end
      for (int i = 0; i < 16; i++) begin
        masks[i][j] = effect[i];
      end
    end
    return masks;
  endfunction

  localparam logic [23:0][127:0] DATA24 = data_masks24();
  localparam logic [15:0][127:0] DATA16 = data_masks16();
  localparam logic [23:0][23:0] STATE24 = state_masks24();
  localparam logic [15:0][15:0] STATE16 = state_masks16();

  logic fold_valid_q;
  logic fold_first_q;
  logic fold_last_q;
  logic [23:0] fold24_q;
  logic [15:0] fold16_q;
  logic [23:0] crc24_q;
  logic [15:0] crc16_q;
  logic done_q;

  logic [23:0] fold24;
  logic [15:0] fold16;
  logic [23:0] carry24;
  logic [15:0] carry16;

  // fold stage, the beat's own share
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      fold24[i] = ^(beat_data & DATA24[i]);
    end
    for (int i = 0; i < 16; i++) begin
      fold16[i] = ^(beat_data & DATA16[i]);
    end
  end

  // remainder moved on by 128 bits, cleared at a block's first beat
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      carry24[i] = fold_first_q ? 1'b0 : ^(crc24_q & STATE24[i]);
    end
    for (int i = 0; i < 16; i++) begin
      carry16[i] = fold_first_q ? 1'b0 : ^(crc16_q & STATE16[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      fold_valid_q <= beat_valid;
      if (fold_valid_q && fold_last_q) begin
        done_q <= 1'b1;
      end else if (beat_valid && beat_first) begin
        done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fold_first_q <= beat_first;
    fold_last_q <= beat_last;
    fold24_q <= fold24;
    fold16_q <= fold16;
    if (fold_valid_q) begin
      crc24_q <= carry24 ^ fold24_q;
      crc16_q <= carry16 ^ fold16_q;
    end
  end

  // the last beat is padded with zeros, which keeps a zero remainder zero and a nonzero one nonzero
  assign done = done_q;
  assign pass = crc16 ? (crc16_q == 16'd0) : (crc24_q == 24'd0);

endmodule
