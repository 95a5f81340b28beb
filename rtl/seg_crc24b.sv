module seg_crc24b (
  input logic clk,
  input logic rst_n,

  // code block, stable from cb_start to crc_valid
  input logic cb_start,
  input logic carry_in,
  input logic [8:0] start_offset,
  input logic [8:0] end_offset,
  input logic [5:0] rows,
  input logic boundary,

  // the newest store row, read for two cycles, or four for a row shared
  // with the next code block
  input logic [383:0] row_data,
  input logic row_arrive,
  output logic row_busy,
  output logic row_done,

  // p_0 .. p_23 of TS 38.212 section 5.1 in crc[0] .. crc[23]
  output logic crc_valid,
  output logic [23:0] crc
);

  // g_CRC24B(D) = D^24 + D^23 + D^6 + D^5 + D + 1, without its D^24 term
  localparam logic [23:0] POLY = 24'h800063;

  typedef logic [23:0][215:0] update_map_t;
  typedef logic [23:0][23:0] shift_map_t;

  // register bit i of the next state over {state, data}, data bit 0 first
  function automatic update_map_t update_map();
    update_map_t depend;
    logic [215:0] feedback;
    depend = '0;
    for (int i = 0; i < 24; i++) begin
      depend[i][192 + i] = 1'b1;
    end
    for (int bit_index = 0; bit_index < 192; bit_index++) begin
      feedback = depend[23];
      feedback[bit_index] = !feedback[bit_index];
      for (int i = 23; i > 0; i--) begin
        depend[i] = depend[i - 1] ^ (POLY[i] ? feedback : 216'd0);
      end
      depend[0] = feedback;
    end
    return depend;
  endfunction

  // multiplication of the state by x^(-steps) mod g
  function automatic shift_map_t inverse_map(int steps);
    shift_map_t depend;
    logic [23:0] low;
    for (int i = 0; i < 24; i++) begin
      depend[i] = 24'd1 << i;
    end
    for (int step = 0; step < steps; step++) begin
      low = depend[0];
      for (int i = 0; i < 23; i++) begin
        depend[i] = depend[i + 1] ^ (POLY[i + 1] ? low : 24'd0);
      end
      depend[23] = low;
    end
    return depend;
  endfunction

  localparam update_map_t UPDATE = update_map();
  localparam shift_map_t BACK_1 = inverse_map(1);
  localparam shift_map_t BACK_8 = inverse_map(8);
  localparam shift_map_t BACK_64 = inverse_map(64);

  logic [23:0] state;
  logic [23:0] carry_state;
  logic active;
  logic [1:0] pass;
  logic [5:0] row_index;
  logic [7:0] low_bound;
  logic [7:0] high_bound;
  logic fixing;
  logic [8:0] fix_count;
  logic [8:0] trailing;

  // bounds of the kept bits of one half row, pass 0 and 1 for this code block
  // and pass 2 and 3 for the next one, which starts at end_offset
  function automatic logic [7:0] clamp_half(logic [9:0] position, logic upper_half);
    logic [7:0] bound;
    if (upper_half) begin
      bound = (position < 10'd192) ? 8'd0 : 8'(position - 10'd192);
    end else begin
      bound = (position > 10'd192) ? 8'd192 : position[7:0];
    end
    return bound;
  endfunction

  // bounds for a row that lands at this edge and for the next pass of the
  // row in hand, chosen by row_arrive alone because it comes from the store
  // read bus late in the cycle
  logic [5:0] arrive_index;
  logic [5:0] last_index;
  logic [1:0] pass_next;
  logic [7:0] arrive_low;
  logic [7:0] arrive_high;
  logic [7:0] next_low;
  logic [7:0] next_high;

  assign arrive_index = row_done ? row_index + 6'd1 : row_index;
  assign last_index = rows - 6'd1;
  assign pass_next = pass + 2'd1;

  always_comb begin
    arrive_low = clamp_half((arrive_index == 6'd0) ? {1'b0, start_offset} : 10'd0, 1'b0);
    arrive_high = clamp_half((arrive_index == last_index && end_offset != 0) ? {1'b0, end_offset} : 10'd384, 1'b0);
    if (pass_next[1]) begin
      next_low = clamp_half({1'b0, end_offset}, pass_next[0]);
      next_high = 8'd192;
    end else begin
      next_low = clamp_half((row_index == 6'd0) ? {1'b0, start_offset} : 10'd0, pass_next[0]);
      next_high = clamp_half((row_index == last_index && end_offset != 0) ? {1'b0, end_offset} : 10'd384, pass_next[0]);
    end
  end

  // one half row into the state of its code block
  logic [191:0] half_data;
  logic [191:0] keep;
  logic [23:0] update_in;
  logic [23:0] update_out;

  // bits from low_bound up to high_bound, by blocks of 16
  logic [15:0] low_part;
  logic [15:0] high_part;
  logic [11:0] low_below;
  logic [11:0] low_at;
  logic [11:0] high_below;
  logic [11:0] high_at;

  always_comb begin
    half_data = pass[0] ? row_data[383:192] : row_data[191:0];
    for (int j = 0; j < 16; j++) begin
      low_part[j] = (4'(j) < low_bound[3:0]);
      high_part[j] = (4'(j) < high_bound[3:0]);
    end
    for (int b = 0; b < 12; b++) begin
      low_below[b] = (4'(b) < low_bound[7:4]);
      low_at[b] = (4'(b) == low_bound[7:4]);
      high_below[b] = (4'(b) < high_bound[7:4]);
      high_at[b] = (4'(b) == high_bound[7:4]);
    end
    for (int i = 0; i < 192; i++) begin
      keep[i] = !(low_below[i / 16] || (low_at[i / 16] && low_part[i % 16]))
        && (high_below[i / 16] || (high_at[i / 16] && high_part[i % 16]));
    end
    update_in = pass[1] ? carry_state : state;
    for (int i = 0; i < 24; i++) begin
      update_out[i] = ^({update_in, half_data & keep} & UPDATE[i]);
    end
  end

  // trailing zeros of the last row, removed 64, 8 or 1 at a time
  logic [23:0] fix_out;
  logic [8:0] fix_step;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      if (fix_count >= 9'd64) begin
        fix_out[i] = ^(state & BACK_64[i]);
      end else if (fix_count >= 9'd8) begin
        fix_out[i] = ^(state & BACK_8[i]);
      end else begin
        fix_out[i] = ^(state & BACK_1[i]);
      end
    end
    if (fix_count >= 9'd64) begin
      fix_step = 9'd64;
    end else if (fix_count >= 9'd8) begin
      fix_step = 9'd8;
    end else begin
      fix_step = 9'd1;
    end
  end

  logic pass_final;
  logic row_last;

  assign row_last = (row_index == last_index);
  assign pass_final = (pass == 2'd3) || (pass == 2'd1 && !(row_last && boundary));
  assign row_busy = active;
  assign row_done = active && pass_final;
  assign trailing = (end_offset == 0) ? 9'd0 : 9'(10'd384 - {1'b0, end_offset});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fixing <= 1'b0;
      crc_valid <= 1'b0;
    end else begin
      if (row_arrive) begin
        active <= 1'b1;
      end else if (row_done) begin
        active <= 1'b0;
      end

      if (cb_start) begin
        fixing <= 1'b0;
        crc_valid <= 1'b0;
      end else if (active && pass == 2'd1 && row_last) begin
        fixing <= 1'b1;
      end else if (fixing && fix_count == 0) begin
        fixing <= 1'b0;
        crc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cb_start) begin
      state <= carry_in ? carry_state : 24'd0;
      carry_state <= '0;
      row_index <= carry_in ? 6'd1 : 6'd0;
    end else begin
      if (active && !pass[1]) begin
        state <= update_out;
      end else if (fixing && fix_count != 0) begin
        state <= fix_out;
      end
      if (active && pass[1]) begin
        carry_state <= update_out;
      end
      if (row_done) begin
        row_index <= row_index + 6'd1;
      end
    end

    if (row_arrive) begin
      pass <= 2'd0;
      low_bound <= arrive_low;
      high_bound <= arrive_high;
    end else if (active && !pass_final) begin
      pass <= pass_next;
      low_bound <= next_low;
      high_bound <= next_high;
    end

    if (active && pass == 2'd1 && row_last) begin
      fix_count <= trailing;
    end else if (fixing && fix_count != 0) begin
      fix_count <= fix_count - fix_step;
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      crc[i] = state[23 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_arrive && active && !row_done));
    end
  end

endmodule
