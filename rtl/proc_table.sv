module proc_table
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_en,
  output logic init_done,

  // slot counter
  input logic [9:0] slot,
  output logic slot_tick,

  // decoded commands
  input logic op_valid,
  input logic [1:0] op_kind,
  input transmit_t op_fields,
  output logic op_ready,

  // admission and block end
  input logic adm_valid,
  input block_desc_t adm_desc,
  output logic adm_ready,
  input logic end_valid,
  input block_end_t end_info,
  output logic end_ready,

  // end of transmission
  input logic txd_valid,
  input logic [7:0] txd_process,
  input logic [1:0] txd_rv,

  // scheduler
  input logic queue_full,
  input logic grant_valid,
  input transmit_t grant_fields,
  output logic grant_ready,
  output logic push_valid,
  output transmit_t push_fields,
  output logic push_stored,
  output logic bcast_valid,
  output logic [7:0] bcast_process,

  // encode job
  output logic job_valid,
  output job_t job,
  input logic job_ready,

  // page allocator
  input logic [8:0] avail,
  output logic rel_valid,
  output logic [1:0] rel_kind,
  output logic [7:0] rel_first,
  output logic [7:0] rel_last,
  output logic [8:0] rel_pages,
  input logic rel_ready,
  output logic [8:0] acct_add,
  output logic [8:0] acct_sub,

  // control events and counters
  output logic ev_valid,
  output logic [31:0] ev_data,
  input logic ev_ready,
  output logic crc_fail_inc,
  output logic evicted_inc,
  output logic transmitted_inc
);

  localparam logic [1:0] KIND_TRANSMIT = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_TICK = 2'd2;

  localparam logic [1:0] REL_APPEND = 2'd0;
  localparam logic [1:0] REL_LOOKUP = 2'd1;
  localparam logic [1:0] REL_MARK = 2'd2;

  localparam logic [1:0] ST_EMPTY = 2'd0;
  localparam logic [1:0] ST_INGESTING = 2'd1;
  localparam logic [1:0] ST_STORED = 2'd2;
  localparam logic [1:0] ST_FAILED = 2'd3;

  localparam logic [3:0] DO_ADMIT = 4'd0;
  localparam logic [3:0] DO_END = 4'd1;
  localparam logic [3:0] DO_TRANSMIT = 4'd2;
  localparam logic [3:0] DO_RELEASE = 4'd3;
  localparam logic [3:0] DO_GRANT = 4'd4;
  localparam logic [3:0] DO_DONE = 4'd5;
  localparam logic [3:0] DO_SWEEP = 4'd6;
  localparam logic [3:0] DO_SCAN = 4'd7;
  localparam logic [3:0] DO_EVICT = 4'd8;

  localparam logic [1:0] EX_NONE = 2'd0;
  localparam logic [1:0] EX_SCAN = 2'd1;
  localparam logic [1:0] EX_EVICT = 2'd2;
  localparam logic [1:0] EX_ADMIT = 2'd3;

  localparam int INFLIGHT_MAX = 8;

  typedef struct packed {
    logic exp_pending;
    logic rel_pending;
    logic [5:0] count;
    logic [15:0] nref;
    logic [9:0] expiry;
    logic bg2;
    logic crc16;
    logic [16:0] tbs8;
    logic [7:0] first;
    logic ndi;
    logic [1:0] state;
  } entry_t;

  typedef struct packed {
    logic empty;
    logic ingesting;
    logic stored;
    logic failed;
    logic busy;
    logic idle;
    logic count_one;
    logic flagged;
    logic expired;
    logic ndi_match;
  } flags_t;

  // table macro port
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  entry_t ram_wdata;
  entry_t ram_rdata;

  sram_256x64 u_ram (
    .clk(clk),
    .test_en(test_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // initialization sweep
  logic init_active;
  logic [7:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // pipeline state
  logic s1_valid;
  logic [3:0] s1_op;
  logic [7:0] s1_proc;
  logic s1_last;
  logic s2_valid;
  logic [3:0] s2_op;
  logic [7:0] s2_proc;
  logic s2_last;
  logic s3_valid;
  logic [3:0] s3_op;
  logic [7:0] s3_proc;
  logic s3_last;
  entry_t s3_entry;
  logic s4_valid;
  logic [3:0] s4_op;
  logic [7:0] s4_proc;
  logic s4_last;
  entry_t s4_entry;
  flags_t s4_flags;
  logic [10:0] s4_quot;
  logic [9:0] s4_key;
  logic s5_valid;
  logic [3:0] s5_op;
  logic [7:0] s5_proc;
  logic s5_last;
  entry_t s5_entry;
  flags_t s5_flags;
  logic [8:0] s5_pages;
  logic [9:0] s5_key;
  logic s6_valid;
  logic [3:0] s6_op;

  // payload of the one general operation in flight
  logic [8:0] pay_need;
  logic pay_ndi;
  logic [16:0] pay_tbs8;
  logic pay_crc16;
  logic pay_bg2;
  logic [9:0] pay_expiry;
  logic [15:0] pay_nref;
  logic [1:0] pay_status;
  logic [8:0] pay_pages;
  logic [7:0] pay_first;
  logic [7:0] pay_last;
  transmit_t pay_cmd;
  logic [1:0] pay_rv;

  // decisions held in s6
  logic s6_write;
  entry_t s6_wdata;
  logic [7:0] s6_proc;
  logic s6_rel;
  logic [1:0] s6_rel_kind;
  logic [7:0] s6_rel_first;
  logic [7:0] s6_rel_last;
  logic [8:0] s6_rel_pages;
  logic [8:0] s6_credit;
  logic [8:0] s6_reserve;
  logic [8:0] s6_idle_add;
  logic [8:0] s6_idle_sub;
  logic [1:0] s6_events;
  logic [31:0] s6_event_a;
  logic [31:0] s6_event_b;
  logic s6_push;
  logic s6_stored;
  logic s6_bcast;
  logic s6_job;
  logic s6_done;
  logic s6_crc;
  logic s6_evict;
  logic s6_adm_ok;
  logic s6_adm_fail;
  logic s6_adm_evict;

  // control registers
  logic sweep_active;
  logic scan_active;
  logic [7:0] walk_index;
  logic [1:0] excl;
  logic adm_dirty;
  logic [3:0] inflight;
  logic [8:0] idle_pages;
  logic best_found;
  logic scan_better;
  logic [9:0] best_key;
  logic [7:0] best_proc;
  logic ev_a_valid;
  logic ev_b_valid;
  logic [31:0] ev_a;
  logic [31:0] ev_b;

  // transmit-done queue; at most INFLIGHT_MAX transmissions are granted and not done
  logic [9:0] txd_mem [INFLIGHT_MAX];
  logic [2:0] txd_wptr;
  logic [2:0] txd_rptr;
  logic [3:0] txd_count;

  // stall and port use
  logic s6_blocked;
  logic advance;
  logic s6_commit;
  logic s6_port;
  logic s1_read;
  logic pipe_idle;
  logic s1_load;

  assign s6_blocked = s6_valid & ((s6_rel & ~rel_ready) | ((s6_events != 2'd0) & ev_a_valid));
  assign advance = ~s6_blocked;
  assign s6_commit = s6_valid & advance;
  assign s6_port = s6_commit & s6_write;
  assign s1_read = s1_valid & advance & ~s6_port;
  assign pipe_idle = ~(s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid);
  assign s1_load = ~s1_valid | s1_read;

  assign ram_ce = init_active | s6_port | s1_read;
  assign ram_we = init_active | s6_port;
  assign ram_addr = init_active ? init_index : (s6_port ? s6_proc : s1_proc);
  assign ram_wdata = init_active ? '0 : s6_wdata;

  // issue
  logic general_ok;
  logic take_evict;
  logic take_readmit;
  logic take_done;
  logic take_end;
  logic take_grant;
  logic take_cmd;
  logic take_tick;
  logic take_admit;
  logic grant_ok;

  // a transmit or release for the process of a waiting descriptor is checked
  // against the new block, so it waits until the descriptor is admitted. any
  // other held command goes first: no admission issues past it, and an
  // admission already issued does not evict, because the eviction could take
  // the block that the command names
  logic cmd_waits;
  logic cmd_held;

  assign cmd_waits = (op_kind != KIND_TICK) & adm_valid & (op_fields.process == adm_desc.process);
  assign cmd_held = op_valid & ~cmd_waits;
  assign general_ok = init_done & pipe_idle & ~sweep_active & ~scan_active & s1_load;
  assign grant_ok = ~job_valid & (inflight != 4'(INFLIGHT_MAX));

  always_comb begin
    take_evict = 1'b0;
    take_readmit = 1'b0;
    take_done = 1'b0;
    take_end = 1'b0;
    take_grant = 1'b0;
    take_cmd = 1'b0;
    take_admit = 1'b0;
    if (general_ok) begin
      if (excl == EX_EVICT) begin
        take_evict = 1'b1;
      end else if (excl == EX_ADMIT) begin
        take_readmit = 1'b1;
      end else if (excl == EX_NONE) begin
        if (txd_count != 4'd0) begin
          take_done = 1'b1;
        end else if (end_valid) begin
          take_end = 1'b1;
        end else if (grant_valid & grant_ok) begin
          take_grant = 1'b1;
        end else if (op_valid & ((op_kind != KIND_TRANSMIT) | ~queue_full) & ~cmd_waits) begin
          take_cmd = 1'b1;
        end else if (adm_valid & adm_dirty & ~cmd_held) begin
          take_admit = 1'b1;
        end
      end
    end
  end

  assign take_tick = take_cmd & (op_kind == KIND_TICK);
  assign end_ready = take_end;
  assign grant_ready = take_grant;
  assign op_ready = take_cmd;
  assign slot_tick = take_tick;

  logic [9:0] txd_head;
  assign txd_head = txd_mem[txd_rptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= sweep_active | scan_active | take_evict | take_readmit | take_done | take_end
                  | take_grant | (take_cmd & ~take_tick) | take_admit;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_last <= walk_index == 8'd255;
      if (sweep_active) begin
        s1_op <= DO_SWEEP;
        s1_proc <= walk_index;
      end else if (scan_active) begin
        s1_op <= DO_SCAN;
        s1_proc <= walk_index;
      end else if (take_evict) begin
        s1_op <= DO_EVICT;
        s1_proc <= best_proc;
      end else if (take_readmit | take_admit) begin
        s1_op <= DO_ADMIT;
        s1_proc <= adm_desc.process;
      end else if (take_done) begin
        s1_op <= DO_DONE;
        s1_proc <= txd_head[9:2];
      end else if (take_end) begin
        s1_op <= DO_END;
        s1_proc <= end_info.process;
      end else if (take_grant) begin
        s1_op <= DO_GRANT;
        s1_proc <= grant_fields.process;
      end else begin
        s1_op <= (op_kind == KIND_RELEASE) ? DO_RELEASE : DO_TRANSMIT;
        s1_proc <= op_fields.process;
      end
    end
  end

  // payload, held until the operation retires
  always_ff @(posedge clk) begin
    if (take_readmit | take_admit) begin
      pay_need <= adm_desc.pages;
      pay_ndi <= adm_desc.ndi;
      pay_tbs8 <= adm_desc.tbs[19:3];
      pay_crc16 <= adm_desc.crc16;
      pay_bg2 <= adm_desc.bg2;
      pay_expiry <= adm_desc.expiry;
      pay_nref <= adm_desc.nref;
    end
    if (take_end) begin
      pay_status <= end_info.status;
      pay_pages <= end_info.pages;
      pay_first <= end_info.first_page;
      pay_last <= end_info.last_page;
    end
    if (take_grant) begin
      pay_cmd <= grant_fields;
    end else if (take_cmd) begin
      pay_cmd <= op_fields;
    end
    if (take_done) begin
      pay_rv <= txd_head[1:0];
    end
  end

  // table walks: expiry sweep after a tick, eviction scan for an admission
  logic scan_start;
  logic scan_end;

  assign scan_start = s6_commit & s6_adm_evict;
  assign scan_end = s5_valid & advance & (s5_op == DO_SCAN) & s5_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      scan_active <= 1'b0;
      walk_index <= 8'd0;
      excl <= EX_NONE;
    end else begin
      if (take_tick) begin
        sweep_active <= 1'b1;
        walk_index <= 8'd0;
      end else if (scan_start) begin
        scan_active <= 1'b1;
        walk_index <= 8'd0;
      end else if ((sweep_active | scan_active) & s1_load) begin
        walk_index <= walk_index + 8'd1;
        if (walk_index == 8'd255) begin
          sweep_active <= 1'b0;
          scan_active <= 1'b0;
        end
      end
      if (scan_start) begin
        excl <= EX_SCAN;
      end else if (scan_end) begin
        excl <= (best_found | scan_better) ? EX_EVICT : EX_NONE;
      end else if (take_evict) begin
        excl <= EX_ADMIT;
      end else if (take_readmit) begin
        excl <= EX_NONE;
      end
    end
  end

  // s2: table read in flight; s3: entry registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_read;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_op <= s1_op;
      s2_proc <= s1_proc;
      s2_last <= s1_last;
      s3_op <= s2_op;
      s3_proc <= s2_proc;
      s3_last <= s2_last;
      s3_entry <= ram_rdata;
    end
  end

  // s4: state decode, expiry and page quotient
  flags_t s3_flags;
  logic [9:0] s3_age;
  logic [20:0] s3_bits;
  logic [10:0] s3_quot;
  logic s3_ndi;

  assign s3_ndi = (s3_op == DO_ADMIT) ? pay_ndi : pay_cmd.ndi;
  assign s3_age = slot - s3_entry.expiry;
  assign s3_bits = {1'b0, s3_entry.tbs8, 3'b000} + (s3_entry.crc16 ? 21'd1039 : 21'd1047);
  assign s3_quot = 11'(s3_bits >> 10);

  always_comb begin
    s3_flags.empty = s3_entry.state == ST_EMPTY;
    s3_flags.ingesting = s3_entry.state == ST_INGESTING;
    s3_flags.stored = s3_entry.state == ST_STORED;
    s3_flags.failed = s3_entry.state == ST_FAILED;
    s3_flags.busy = (s3_entry.state == ST_INGESTING) | (s3_entry.count != 6'd0);
    s3_flags.idle = (s3_entry.state == ST_STORED) & (s3_entry.count == 6'd0);
    s3_flags.count_one = s3_entry.count == 6'd1;
    s3_flags.flagged = s3_entry.rel_pending | s3_entry.exp_pending;
    s3_flags.expired = s3_age < 10'd512;
    s3_flags.ndi_match = s3_entry.ndi == s3_ndi;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_op <= s3_op;
      s4_proc <= s3_proc;
      s4_last <= s3_last;
      s4_entry <= s3_entry;
      s4_flags <= s3_flags;
      s4_quot <= s3_quot;
      s4_key <= (s3_entry.expiry - slot) ^ 10'h200;
    end
  end

  // s5: pages of the block, ceil((tbs + crc) / 3072) = ceil(quotient / 3)
  logic [19:0] s4_product;

  assign s4_product = 20'(s4_quot) * 20'd683 + 20'd1366;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_op <= s4_op;
      s5_proc <= s4_proc;
      s5_last <= s4_last;
      s5_entry <= s4_entry;
      s5_flags <= s4_flags;
      s5_pages <= 9'(s4_product >> 11);
      s5_key <= s4_key;
    end
  end

  // eviction scan: idle block nearest expiry, the lower process on a tie; the
  // key is (expiry - slot) in offset binary, so an expired block sorts first

  assign scan_better = s5_valid & (s5_op == DO_SCAN) & s5_flags.idle & (~best_found | (s5_key < best_key));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (scan_start) begin
      best_found <= 1'b0;
    end else if (advance & scan_better) begin
      best_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & scan_better) begin
      best_key <= s5_key;
      best_proc <= s5_proc;
    end
  end

  // s5 decision
  entry_t cur;
  flags_t cur_flags;
  logic [8:0] own_pages;
  logic [9:0] cover_own;
  logic [9:0] cover_idle;
  entry_t d_wdata;
  logic d_write;
  logic d_rel;
  logic [1:0] d_rel_kind;
  logic [7:0] d_rel_first;
  logic [7:0] d_rel_last;
  logic [8:0] d_rel_pages;
  logic [8:0] d_credit;
  logic [8:0] d_reserve;
  logic [8:0] d_idle_add;
  logic [8:0] d_idle_sub;
  logic [1:0] d_events;
  logic [31:0] d_event_a;
  logic [31:0] d_event_b;
  logic d_push;
  logic d_bcast;
  logic d_job;
  logic d_done;
  logic d_crc;
  logic d_evict;
  logic d_adm_ok;
  logic d_adm_fail;
  logic d_adm_evict;
  logic [19:0] slot_detail;
  logic [3:0] cmd_opcode;

  assign cur = s5_entry;
  assign cur_flags = s5_flags;
  assign own_pages = cur_flags.idle ? s5_pages : 9'd0;
  assign cover_own = {1'b0, avail} + {1'b0, own_pages};
  assign cover_idle = {1'b0, avail} + {1'b0, idle_pages};
  assign slot_detail = {10'd0, slot};
  assign cmd_opcode = (s5_op == DO_RELEASE) ? OP_RELEASE : OP_TRANSMIT;

  always_comb begin
    d_wdata = cur;
    d_write = 1'b0;
    d_rel = 1'b0;
    d_rel_kind = REL_LOOKUP;
    d_rel_first = cur.first;
    d_rel_last = cur.first;
    d_rel_pages = s5_pages;
    d_credit = 9'd0;
    d_reserve = 9'd0;
    d_idle_add = 9'd0;
    d_idle_sub = 9'd0;
    d_events = 2'd0;
    d_event_a = event_word(EV_EMPTY_PROCESS, s5_proc, {16'd0, cmd_opcode});
    d_event_b = event_word(EV_EXPIRED, s5_proc, slot_detail);
    d_push = 1'b0;
    d_bcast = 1'b0;
    d_job = 1'b0;
    d_done = 1'b0;
    d_crc = 1'b0;
    d_evict = 1'b0;
    d_adm_ok = 1'b0;
    d_adm_fail = 1'b0;
    d_adm_evict = 1'b0;

    unique case (s5_op)
      DO_ADMIT: begin
        if (cur_flags.busy) begin
          d_adm_fail = 1'b1;
        end else if (cover_own >= {1'b0, pay_need}) begin
          // a new block replaces the idle block of its process
          d_adm_ok = 1'b1;
          d_write = 1'b1;
          d_wdata = '0;
          d_wdata.state = ST_INGESTING;
          d_wdata.ndi = pay_ndi;
          d_wdata.tbs8 = pay_tbs8;
          d_wdata.crc16 = pay_crc16;
          d_wdata.bg2 = pay_bg2;
          d_wdata.expiry = pay_expiry;
          d_wdata.nref = pay_nref;
          d_reserve = pay_need;
          if (cur_flags.idle) begin
            d_rel = 1'b1;
            d_credit = s5_pages;
            d_idle_sub = s5_pages;
          end
        end else if (cmd_held) begin
          // retried once the command is taken
        end else if (cover_idle >= {1'b0, pay_need}) begin
          d_adm_evict = 1'b1;
          if (cur_flags.idle) begin
            d_write = 1'b1;
            d_wdata = '0;
            d_rel = 1'b1;
            d_credit = s5_pages;
            d_idle_sub = s5_pages;
          end
        end else begin
          d_adm_fail = 1'b1;
        end
      end

      DO_END: begin
        d_rel_first = pay_first;
        d_rel_last = pay_last;
        d_rel_pages = pay_pages;
        d_rel_kind = REL_APPEND;
        if (cur_flags.ingesting) begin
          d_write = 1'b1;
          if (pay_status == END_OK) begin
            d_credit = s5_pages - pay_pages;
            d_wdata.state = ST_STORED;
            d_wdata.first = pay_first;
            if (cur.count == 6'd0 & cur_flags.flagged) begin
              // released or expired while it was arriving
              d_wdata = '0;
              d_rel = pay_pages != 9'd0;
              d_credit = s5_pages;
              d_events = {1'b0, ~cur.rel_pending};
              d_event_a = event_word(EV_EXPIRED, s5_proc, slot_detail);
            end else begin
              // the first page keeps the chain's last page for its release
              d_rel = pay_pages > 9'd1;
              d_rel_kind = REL_MARK;
              if (cur.count == 6'd0) begin
                d_idle_add = s5_pages;
              end else begin
                d_bcast = 1'b1;
              end
            end
          end else begin
            d_rel = pay_pages != 9'd0;
            d_credit = s5_pages;
            d_bcast = cur.count != 6'd0;
            if (cur.count == 6'd0) begin
              d_wdata = '0;
            end else begin
              d_wdata.state = ST_FAILED;
              d_wdata.rel_pending = 1'b0;
              d_wdata.exp_pending = 1'b0;
            end
            if (pay_status == END_CRC_FAIL) begin
              d_crc = 1'b1;
              d_events = 2'd1;
              d_event_a = event_word(EV_CRC_FAIL, s5_proc, 20'd0);
            end
          end
        end
      end

      DO_TRANSMIT: begin
        if (cur_flags.empty | cur_flags.failed | cur_flags.flagged) begin
          d_events = 2'd1;
        end else if (~cur_flags.ndi_match) begin
          d_events = 2'd1;
          d_event_a = event_word(EV_STALE_NDI, s5_proc, {16'd0, OP_TRANSMIT});
        end else begin
          d_push = 1'b1;
          d_write = 1'b1;
          d_wdata.count = cur.count + 6'd1;
          if (cur_flags.idle) begin
            d_idle_sub = s5_pages;
          end
        end
      end

      DO_RELEASE: begin
        if (cur_flags.empty | cur_flags.failed) begin
          d_events = 2'd1;
        end else if (~cur_flags.ndi_match) begin
          d_events = 2'd1;
          d_event_a = event_word(EV_STALE_NDI, s5_proc, {16'd0, cmd_opcode});
        end else if (cur.rel_pending) begin
          // already marked, nothing to do
        end else if (cur_flags.busy) begin
          d_write = 1'b1;
          d_wdata.rel_pending = 1'b1;
        end else begin
          d_write = 1'b1;
          d_wdata = '0;
          d_rel = 1'b1;
          d_credit = s5_pages;
          d_idle_sub = s5_pages;
        end
      end

      DO_GRANT: begin
        if (cur_flags.stored) begin
          d_job = 1'b1;
        end else if (cur_flags.failed) begin
          // the block it waited for failed its crc
          d_events = 2'd1;
          d_event_a = event_word(EV_EMPTY_PROCESS, s5_proc, {16'd0, OP_TRANSMIT});
          d_write = 1'b1;
          d_wdata.count = cur.count - 6'd1;
          if (cur_flags.count_one) begin
            d_wdata = '0;
          end
        end
      end

      DO_DONE: begin
        d_done = 1'b1;
        d_events = 2'd1;
        d_event_a = event_word(EV_TRANSMIT_DONE, s5_proc, {18'd0, pay_rv});
        if (cur_flags.stored & (cur.count != 6'd0)) begin
          d_write = 1'b1;
          d_wdata.count = cur.count - 6'd1;
          if (cur_flags.count_one) begin
            if (cur_flags.flagged) begin
              d_wdata = '0;
              d_rel = 1'b1;
              d_credit = s5_pages;
              d_events = cur.rel_pending ? 2'd1 : 2'd2;
            end else begin
              d_idle_add = s5_pages;
            end
          end
        end
      end

      DO_SWEEP: begin
        if ((cur_flags.stored | cur_flags.ingesting) & cur_flags.expired & ~cur_flags.flagged) begin
          d_write = 1'b1;
          if (cur_flags.idle) begin
            d_wdata = '0;
            d_rel = 1'b1;
            d_credit = s5_pages;
            d_idle_sub = s5_pages;
            d_events = 2'd1;
            d_event_a = event_word(EV_EXPIRED, s5_proc, slot_detail);
          end else begin
            d_wdata.exp_pending = 1'b1;
          end
        end
      end

      DO_EVICT: begin
        if (cur_flags.idle) begin
          d_write = 1'b1;
          d_wdata = '0;
          d_rel = 1'b1;
          d_credit = s5_pages;
          d_idle_sub = s5_pages;
          d_evict = 1'b1;
          d_events = 2'd1;
          d_event_a = event_word(EV_EVICTED, s5_proc, slot_detail);
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (advance) begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_op <= s5_op;
      s6_proc <= s5_proc;
      s6_write <= d_write;
      s6_wdata <= d_wdata;
      s6_rel <= d_rel;
      s6_rel_kind <= d_rel_kind;
      s6_rel_first <= d_rel_first;
      s6_rel_last <= d_rel_last;
      s6_rel_pages <= d_rel_pages;
      s6_credit <= d_credit;
      s6_reserve <= d_reserve;
      s6_idle_add <= d_idle_add;
      s6_idle_sub <= d_idle_sub;
      s6_events <= d_events;
      s6_event_a <= d_event_a;
      s6_event_b <= d_event_b;
      s6_push <= d_push;
      s6_stored <= cur_flags.stored;
      s6_bcast <= d_bcast;
      s6_job <= d_job;
      s6_done <= d_done;
      s6_crc <= d_crc;
      s6_evict <= d_evict;
      s6_adm_ok <= d_adm_ok;
      s6_adm_fail <= d_adm_fail;
      s6_adm_evict <= d_adm_evict;
    end
  end

  // s6: write back and side effects
  assign rel_valid = s6_commit & s6_rel;
  assign rel_kind = s6_rel_kind;
  assign rel_first = s6_rel_first;
  assign rel_last = s6_rel_last;
  assign rel_pages = s6_rel_pages;
  assign acct_add = s6_commit ? s6_credit : 9'd0;
  assign acct_sub = s6_commit ? s6_reserve : 9'd0;
  assign adm_ready = s6_commit & s6_adm_ok;
  assign push_valid = s6_commit & s6_push;
  assign push_fields = pay_cmd;
  assign push_stored = s6_stored;
  assign bcast_valid = s6_commit & s6_bcast;
  assign bcast_process = s6_proc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_pages <= 9'd0;
      adm_dirty <= 1'b1;
      inflight <= 4'd0;
      job_valid <= 1'b0;
      crc_fail_inc <= 1'b0;
      evicted_inc <= 1'b0;
      transmitted_inc <= 1'b0;
    end else begin
      crc_fail_inc <= s6_commit & s6_crc;
      evicted_inc <= s6_commit & s6_evict;
      transmitted_inc <= s6_commit & s6_done;
      if (s6_commit) begin
        idle_pages <= idle_pages + s6_idle_add - s6_idle_sub;
        if (s6_adm_fail) begin
          adm_dirty <= 1'b0;
        end else if ((s6_op != DO_SCAN) & ~s6_adm_evict) begin
          adm_dirty <= 1'b1;
        end
      end
      if (s6_commit & s6_job) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      if (s6_commit & s6_job) begin
        inflight <= inflight + 4'd1;
      end else if (s6_commit & s6_done & (inflight != 4'd0)) begin
        inflight <= inflight - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s6_commit & s6_job) begin
      job.nref <= s6_wdata.nref;
      job.bg2 <= s6_wdata.bg2;
      job.crc16 <= s6_wdata.crc16;
      job.tbs <= {s6_wdata.tbs8, 3'b000};
      job.first_page <= s6_wdata.first;
      job.g <= pay_cmd.g;
      job.layers_m1 <= pay_cmd.layers_m1;
      job.qm <= pay_cmd.qm;
      job.rv <= pay_cmd.rv;
      job.process <= pay_cmd.process;
    end
  end

  // control events, two deep for a transmit done that also expires its block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_a_valid <= 1'b0;
      ev_b_valid <= 1'b0;
    end else if (s6_commit & (s6_events != 2'd0)) begin
      ev_a_valid <= 1'b1;
      ev_b_valid <= s6_events == 2'd2;
    end else if (ev_a_valid & ev_ready) begin
      ev_a_valid <= ev_b_valid;
      ev_b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_commit & (s6_events != 2'd0)) begin
      ev_a <= s6_event_a;
      ev_b <= s6_event_b;
    end else if (ev_a_valid & ev_ready) begin
      ev_a <= ev_b;
    end
  end

  assign ev_valid = ev_a_valid;
  assign ev_data = ev_a;

  // transmit-done queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_wptr <= 3'd0;
      txd_rptr <= 3'd0;
      txd_count <= 4'd0;
    end else begin
      if (txd_valid) begin
        txd_wptr <= txd_wptr + 3'd1;
      end
      if (take_done) begin
        txd_rptr <= txd_rptr + 3'd1;
      end
      txd_count <= txd_count + {3'd0, txd_valid} - {3'd0, take_done};
    end
  end

  always_ff @(posedge clk) begin
    if (txd_valid) begin
      txd_mem[txd_wptr] <= {txd_process, txd_rv};
    end
  end

  a_txd_room: assert property (@(posedge clk) disable iff (!rst_n) txd_valid |-> (txd_count != 4'(INFLIGHT_MAX)));
  a_scan_victim: assert property (@(posedge clk) disable iff (!rst_n) scan_end |-> (best_found | scan_better));
  a_evict_idle: assert property (@(posedge clk) disable iff (!rst_n) (s5_valid & (s5_op == DO_EVICT)) |-> s5_flags.idle);
  a_end_ingesting: assert property (@(posedge clk) disable iff (!rst_n) (s5_valid & (s5_op == DO_END)) |-> s5_flags.ingesting);
  a_grant_stored: assert property (@(posedge clk) disable iff (!rst_n) (s5_valid & (s5_op == DO_GRANT)) |-> (s5_flags.stored | s5_flags.failed));
  a_done_outstanding: assert property (@(posedge clk) disable iff (!rst_n) (s5_valid & (s5_op == DO_DONE)) |-> (s5_flags.stored & ~s5_flags.empty & (s5_entry.count != 6'd0)));
  a_readmit_ok: assert property (@(posedge clk) disable iff (!rst_n) (s6_commit & s6_adm_fail) |-> (excl == EX_NONE));

endmodule
