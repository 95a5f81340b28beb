module ldpc_enc_tb;
  import belay_pkg::*;

  parameter int ENGINES = 2;

  localparam int MAX_CASES = 64;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_ROWS = 2048;
  localparam int MAX_COLUMNS = 8192;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic cbw_valid;
  logic [5:0] cbw_addr;
  logic [383:0] cbw_data;
  logic cbr_valid;
  logic [5:0] cbr_addr;
  logic [383:0] cbr_data;

  logic cb_valid;
  cb_desc_t cb_desc;
  logic cb_ready;
  logic cw_valid;
  logic [383:0] cw_data;
  logic [6:0] cw_col;
  logic cw_first;
  cb_desc_t cw_desc;
  logic cw_ready;
  logic cb_done;

  // vectors
  logic [211:0] cases [MAX_CASES];
  logic [383:0] rows [MAX_ROWS];
  logic [391:0] columns [MAX_COLUMNS];
  logic [31:0] counts [3];
  string vectors;

  // block schedule: each case once, or repeated back to back when measured
  int block_case [MAX_BLOCKS];
  int blocks;
  int accept_cycle [MAX_BLOCKS];

  int errors = 0;
  int cycle = 0;

  always #1 clk = ~clk;

  cb_buffer u_buffer (
    .clk(clk),
    .test_en(1'b0),
    .cbw_valid(cbw_valid),
    .cbw_addr(cbw_addr),
    .cbw_data(cbw_data),
    .cbr_valid(cbr_valid),
    .cbr_addr(cbr_addr),
    .cbr_data(cbr_data)
  );

  ldpc_enc #(
    .ENGINES(ENGINES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .cb_valid(cb_valid),
    .cb_desc(cb_desc),
    .cb_ready(cb_ready),
    .cbr_valid(cbr_valid),
    .cbr_addr(cbr_addr),
    .cbr_data(cbr_data),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_col(cw_col),
    .cw_first(cw_first),
    .cw_desc(cw_desc),
    .cw_ready(cw_ready),
    .cb_done(cb_done)
  );

  function automatic cb_desc_t case_desc(int index);
    return cb_desc_t'(cases[index][104:0]);
  endfunction

  function automatic int case_field(int index, int low, int width);
    return int'((cases[index] >> low) & ((212'(1) << width) - 212'(1)));
  endfunction

  function automatic int kb_of(cb_desc_t desc);
    return desc.bg2 ? 10 : 22;
  endfunction

  // bits of a column that bit selection takes
  function automatic int needed_bits(logic [6:0] column, cb_desc_t desc);
    int start;
    int count;
    int d;
    start = (int'(column) - 2) * int'(desc.zc);
    count = 0;
    for (int b = 0; b < int'(desc.zc); b++) begin
      d = start + b;
      if (d < int'(desc.ncb) && !(d >= int'(desc.kprime) - 2 * int'(desc.zc) && d < int'(desc.k) - 2 * int'(desc.zc))) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/ldpc";
    end
    $readmemh({vectors, "/ldpc_counts.hex"}, counts);
    $readmemh({vectors, "/ldpc_cases.hex"}, cases);
    $readmemh({vectors, "/ldpc_rows.hex"}, rows);
    $readmemh({vectors, "/ldpc_cols.hex"}, columns);
    blocks = 0;
    for (int i = 0; i < int'(counts[0]); i++) begin
      for (int r = 0; r < case_field(i, 205, 4); r++) begin
        block_case[blocks] = i;
        blocks++;
      end
    end
    $display("ldpc_enc_tb: E = %0d, %0d cases, %0d blocks", ENGINES, counts[0], blocks);
  end

  // segmenter stand-in: fills a free half, then offers the descriptor
  int seg_block;
  int seg_row;
  logic seg_writing;
  logic [1:0] half_busy;
  logic seg_half;

  assign seg_half = 1'(seg_block % 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_block <= 0;
      seg_row <= 0;
      seg_writing <= 1'b0;
      half_busy <= '0;
      cbw_valid <= 1'b0;
      cb_valid <= 1'b0;
    end else begin
      cbw_valid <= 1'b0;
      if (cb_done) begin
        half_busy[cw_desc.half] <= 1'b0;
      end
      if (cb_valid & cb_ready) begin
        cb_valid <= 1'b0;
        seg_block <= seg_block + 1;
      end else if (!cb_valid && seg_block < blocks) begin
        if (!seg_writing && !half_busy[seg_half]) begin
          seg_writing <= 1'b1;
          seg_row <= 0;
          half_busy[seg_half] <= 1'b1;
        end else if (seg_writing) begin
          cbw_valid <= 1'b1;
          cbw_addr <= {seg_half, 5'(seg_row)};
          cbw_data <= rows[case_field(block_case[seg_block], 105, 16) + seg_row];
          if (seg_row + 1 == kb_of(case_desc(block_case[seg_block]))) begin
            seg_writing <= 1'b0;
            cb_valid <= 1'b1;
            cb_desc <= case_desc(block_case[seg_block]);
            cb_desc.half <= seg_half;
          end else begin
            seg_row <= seg_row + 1;
          end
        end
      end
    end
  end

  // rate-matcher stand-in
  int rm_block;
  int rm_column;
  int rm_taken;
  int rm_wait;
  logic rm_random;
  int pace;
  logic handshake;
  int needed;
  int expected_index;
  logic [391:0] expected;
  cb_desc_t sent_desc;

  assign pace = rm_block < blocks ? case_field(block_case[rm_block], 153, 4) : 1;
  assign cw_ready = (pace == 0) ? rm_random : (rm_wait == 0);
  assign handshake = cw_valid & cw_ready;
  assign needed = needed_bits(cw_col, cw_desc);
  assign cb_done = handshake & (rm_taken + needed >= int'(cw_desc.er));
  assign expected_index = rm_block < blocks ? case_field(block_case[rm_block], 121, 16) + rm_column : 0;
  assign expected = columns[expected_index];

  always_comb begin
    sent_desc = cw_desc;
    sent_desc.half = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rm_block <= 0;
      rm_column <= 0;
      rm_taken <= 0;
      rm_wait <= 0;
      rm_random <= 1'b0;
    end else begin
      rm_random <= 1'($urandom % 3 != 0);
      if (handshake) begin
        rm_wait <= (pace > 0) ? pace - 1 : 0;
      end else if (rm_wait > 0) begin
        rm_wait <= rm_wait - 1;
      end
      if (handshake) begin
        if (rm_column >= case_field(block_case[rm_block], 137, 16)) begin
          $error("block %0d: column %0d sent past the last expected column", rm_block, cw_col);
          errors++;
        end else if (cw_col != expected[390:384] || cw_first != expected[391] || cw_data != expected[383:0]) begin
          $error("block %0d column %0d: got column %0d first %0b, expected column %0d first %0b%s", rm_block,
                 rm_column, cw_col, cw_first, expected[390:384], expected[391],
                 cw_data != expected[383:0] ? ", data differs" : "");
          errors++;
        end
        if (sent_desc != case_desc(block_case[rm_block]) || cw_desc.half != 1'(rm_block % 2)) begin
          $error("block %0d: cw_desc differs from the descriptor", rm_block);
          errors++;
        end
        rm_column <= rm_column + 1;
        rm_taken <= rm_taken + needed;
      end
      if (cb_done) begin
        if (rm_column + 1 != case_field(block_case[rm_block], 137, 16)) begin
          $error("block %0d: done after %0d columns, expected %0d", rm_block, rm_column + 1,
                 case_field(block_case[rm_block], 137, 16));
          errors++;
        end
        rm_block <= rm_block + 1;
        rm_column <= 0;
        rm_taken <= 0;
      end
    end
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({cb_ready, cbr_valid, cw_valid})) begin
      $error("a control output is unknown");
      errors++;
    end
  end

  // reads stay in the half of the block being encoded
  always @(posedge clk) begin
    if (rst_n && cbr_valid && cbr_addr[5] != 1'(rm_block % 2)) begin
      $error("read of row %0d outside the half of block %0d", cbr_addr, rm_block);
      errors++;
    end
  end

  // acceptance times
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cb_valid && cb_ready) begin
      accept_cycle[seg_block] <= cycle;
    end
  end

  initial begin
    int measured;
    int expected_cycles;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < TIMEOUT && rm_block < blocks; t++) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    if (rm_block < blocks) begin
      $error("timeout: %0d of %0d blocks done", rm_block, blocks);
      errors++;
    end

    // cycles per code block of the measured case, from the third to the fourth acceptance
    for (int b = 0; b + 3 < blocks; b++) begin
      if (block_case[b] == block_case[b + 3] && case_field(block_case[b], 205, 4) == 4 && (b == 0 || block_case[b - 1] != block_case[b])) begin
        measured = accept_cycle[b + 3] - accept_cycle[b + 2];
        expected_cycles = case_field(block_case[b], 157 + 16 * (ENGINES - 1), 16);
        $display("ldpc_enc_tb: cycles per code block %0d, derived %0d", measured, expected_cycles);
        if (measured != expected_cycles) begin
          $error("cycles per code block %0d differ from the derived count %0d", measured, expected_cycles);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
