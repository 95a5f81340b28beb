module seg_reader (
  input logic clk,
  input logic rst_n,

  // block of the next job, taken while the reader is idle
  input logic idle,
  input logic [7:0] first_page,
  input logic [19:0] tbs,
  input logic crc16,

  // one row a request, in stream order
  input logic issue,
  output logic read_ok,

  // chain lookup
  output logic lk_valid,
  output logic [7:0] lk_page,
  input logic lk_ready,
  input logic lk_resp_valid,
  input logic [7:0] lk_next,

  // page store read address register
  output logic rd_valid,
  output logic [10:0] rd_addr
);

  logic [19:0] block_tbs;
  logic block_crc16;
  logic [20:0] block_bits;
  logic [20:0] page_end;
  logic [20:0] page_end_after;
  logic [7:0] page;
  logic [2:0] row;
  logic [7:0] next_page;
  logic next_page_valid;
  logic lookup_due;
  logic lookup_wait;

  // the job starts on row 7 of a page whose successor is the first page, so
  // the first read moves into the chain like every later page crossing
  assign page_end_after = page_end + 21'd3072;
  assign read_ok = !rd_valid && (row != 3'd7 || next_page_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      next_page_valid <= 1'b0;
      lookup_due <= 1'b0;
      lookup_wait <= 1'b0;
      lk_valid <= 1'b0;
    end else begin
      rd_valid <= issue;

      if (idle) begin
        next_page_valid <= 1'b1;
      end else if (issue && row == 3'd7) begin
        next_page_valid <= 1'b0;
      end else if (lookup_wait && lk_resp_valid) begin
        next_page_valid <= 1'b1;
      end

      if (issue && row == 3'd7) begin
        lookup_due <= (page_end_after < block_bits);
      end else if (lookup_due && !lk_valid && !lookup_wait) begin
        lookup_due <= 1'b0;
      end

      if (lookup_due && !lk_valid && !lookup_wait) begin
        lk_valid <= 1'b1;
      end else if (lk_valid && lk_ready) begin
        lk_valid <= 1'b0;
      end

      if (lk_valid && lk_ready) begin
        lookup_wait <= 1'b1;
      end else if (lk_resp_valid) begin
        lookup_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    block_bits <= {1'b0, block_tbs} + (block_crc16 ? 21'd16 : 21'd24);
    if (idle) begin
      block_tbs <= tbs;
      block_crc16 <= crc16;
      next_page <= first_page;
      row <= 3'd7;
      page_end <= '0;
    end else begin
      if (issue) begin
        row <= row + 3'd1;
        rd_addr <= (row == 3'd7) ? {next_page, 3'd0} : {page, row + 3'd1};
      end
      if (issue && row == 3'd7) begin
        page <= next_page;
        page_end <= page_end_after;
      end
      if (lookup_wait && lk_resp_valid) begin
        next_page <= lk_next;
      end
    end
    if (lookup_due && !lk_valid && !lookup_wait) begin
      lk_page <= page;
    end
  end

  // a response is expected only for an accepted lookup, and none is left
  // open between jobs
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!lk_resp_valid || lookup_wait);
      assert (!idle || (!lookup_wait && !lk_valid && !lookup_due));
      assert (!issue || (read_ok && !idle));
    end
  end

endmodule
