module page_alloc (
  input logic clk,
  input logic rst_n,
  input logic test_en,
  output logic init_done,

  // pages popped by the ingest port
  output logic pg_valid,
  output logic [7:0] pg_page,
  input logic pg_pop,

  // chain requests from the process table
  input logic rel_valid,
  input logic [1:0] rel_kind,
  input logic [7:0] rel_first,
  input logic [7:0] rel_last,
  input logic [8:0] rel_pages,
  output logic rel_ready,

  // page accounting
  input logic [8:0] acct_add,
  input logic [8:0] acct_sub,
  output logic [8:0] avail,

  // chain walk of the segmenter
  input logic lk_valid,
  input logic [7:0] lk_page,
  output logic lk_ready,
  output logic lk_resp_valid,
  output logic [7:0] lk_next
);

  localparam logic [1:0] REL_APPEND = 2'd0;
  localparam logic [1:0] REL_LOOKUP = 2'd1;
  localparam logic [1:0] REL_MARK = 2'd2;

  localparam logic [1:0] PH_READ = 2'd0;
  localparam logic [1:0] PH_WAIT = 2'd1;
  localparam logic [1:0] PH_DO = 2'd2;

  // link macro port
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;
  // bits 31:16 of a link word are never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x32 u_ram (
    .clk(clk),
    .test_en(test_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // free list
  logic init_active;
  logic [7:0] init_index;
  logic [7:0] head;
  logic [7:0] head_next;
  logic head_next_ok;
  logic [7:0] tail;
  logic [8:0] count;
  logic refresh_pending;
  logic refresh_wait;
  logic seg_wait;

  // request engine
  logic req_valid;
  logic [1:0] req_kind;
  logic [1:0] req_phase;
  logic [7:0] req_first;
  logic [7:0] req_last;
  logic [7:0] req_next;
  logic [8:0] req_pages;

  // port: initialization, then head refresh, then segmenter, then the engine
  logic use_refresh;
  logic use_seg;
  logic use_engine;
  logic engine_read;
  logic engine_mark;
  logic engine_append;
  logic pop;

  assign use_refresh = ~init_active & refresh_pending;
  assign lk_ready = ~init_active & ~refresh_pending;
  assign use_seg = lk_valid & lk_ready;
  assign use_engine = ~init_active & ~refresh_pending & ~lk_valid & req_valid & (req_phase != PH_WAIT);
  assign engine_read = use_engine & (req_phase == PH_READ);
  assign engine_mark = use_engine & (req_phase == PH_DO) & (req_kind == REL_MARK);
  assign engine_append = use_engine & (req_phase == PH_DO) & (req_kind != REL_MARK);

  always_comb begin
    ram_ce = init_active | use_refresh | use_seg | use_engine;
    ram_we = init_active | engine_mark | engine_append;
    ram_addr = req_first;
    ram_wdata = {24'd0, req_first};
    if (init_active) begin
      ram_addr = init_index;
      ram_wdata = {24'd0, init_index + 8'd1};
    end else if (use_refresh) begin
      ram_addr = head;
    end else if (use_seg) begin
      ram_addr = lk_page;
    end else if (engine_append) begin
      ram_addr = tail;
    end else if (engine_mark) begin
      ram_wdata = {16'd0, req_last, req_next};
    end
  end

  // a page on offer stays on offer until it is popped
  assign pg_valid = ~init_active & ((count == 9'd1) | ((count != 9'd0) & head_next_ok));
  assign pg_page = head;
  assign pop = pg_valid & pg_pop;
  assign rel_ready = ~req_valid;

  // pop at the head and append at the tail, both in one cycle
  logic [8:0] count_popped;
  logic [7:0] head_popped;

  assign count_popped = count - {8'd0, pop};
  assign head_popped = pop ? head_next : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= 8'd0;
      init_done <= 1'b0;
      head <= 8'd0;
      head_next <= 8'd1;
      head_next_ok <= 1'b1;
      tail <= 8'd255;
      count <= 9'd256;
      refresh_pending <= 1'b0;
      refresh_wait <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end else begin
      refresh_wait <= use_refresh;
      if (use_refresh) begin
        refresh_pending <= 1'b0;
      end
      if (refresh_wait) begin
        head_next <= ram_rdata[7:0];
        head_next_ok <= 1'b1;
      end
      if (engine_append) begin
        // with the list empty the tail is the page popped last; its link is
        // written too, because the block in ingest continues on this chain
        tail <= req_last;
        count <= count_popped + req_pages;
        if (count_popped == 9'd0) begin
          head <= req_first;
          head_next_ok <= 1'b0;
          refresh_pending <= req_pages != 9'd1;
        end else if (count_popped == 9'd1) begin
          head <= head_popped;
          head_next <= req_first;
          head_next_ok <= 1'b1;
        end else if (pop) begin
          head <= head_popped;
          head_next_ok <= 1'b0;
          refresh_pending <= 1'b1;
        end
      end else if (pop) begin
        head <= head_popped;
        count <= count_popped;
        head_next_ok <= 1'b0;
        refresh_pending <= count_popped > 9'd1;
      end
    end
  end

  // request engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (rel_valid & rel_ready) begin
      req_valid <= 1'b1;
    end else if (engine_mark | engine_append) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid & rel_ready) begin
      req_first <= rel_first;
      req_last <= rel_last;
      req_pages <= rel_pages;
      if (rel_kind == REL_LOOKUP & rel_pages == 9'd1) begin
        // a one-page chain ends where it starts
        req_kind <= REL_APPEND;
        req_last <= rel_first;
        req_phase <= PH_DO;
      end else begin
        req_kind <= rel_kind;
        req_phase <= (rel_kind == REL_APPEND) ? PH_DO : PH_READ;
      end
    end else if (engine_read) begin
      req_phase <= PH_WAIT;
    end else if (req_phase == PH_WAIT) begin
      req_phase <= PH_DO;
      if (req_kind == REL_LOOKUP) begin
        req_kind <= REL_APPEND;
        req_last <= ram_rdata[15:8];
      end else begin
        req_next <= ram_rdata[7:0];
      end
    end
  end

  // available pages: free, or on their way back, and not reserved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= 9'd256;
    end else begin
      avail <= avail + acct_add - acct_sub;
    end
  end

  // segmenter lookups answer two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_wait <= 1'b0;
      lk_resp_valid <= 1'b0;
    end else begin
      seg_wait <= use_seg;
      lk_resp_valid <= seg_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_wait) begin
      lk_next <= ram_rdata[7:0];
    end
  end

  a_pop_offered: assert property (@(posedge clk) disable iff (!rst_n) (pg_valid & ~pg_pop) |=> pg_valid);
  a_count_bound: assert property (@(posedge clk) disable iff (!rst_n) count <= 9'd256);

endmodule
