module ldpc_seq
  import belay_pkg::cb_desc_t;
  import ldpc_bg_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input logic clk,
  input logic rst_n,

  // code-block handoff
  input logic cb_valid,
  input cb_desc_t cb_desc,
  output logic cb_ready,
  output cb_desc_t desc,
  output logic accept,

  // code-block buffer read
  output logic cbr_valid,
  output logic [5:0] cbr_addr,

  // codeword handshake
  output logic cw_valid,
  output logic [6:0] cw_col,
  output logic cw_first,
  input logic cw_ready,
  input logic cb_done,

  // lifting size
  output logic [8:0] zc,
  output logic [3:0] zc_shift,
  output logic [2:0] set,

  // engine pipeline
  output logic advance,
  output logic [1:0] cache_load,
  output logic [ENGINES-1:0][8:0] high_a,
  output logic [ENGINES-1:0][7:0] low_a,
  output logic [ENGINES-1:0] op_b,
  output logic [ENGINES-1:0][6:0] source_b,
  output logic [ENGINES-1:0] op_c,
  output logic [ENGINES-1:0] op_d,
  output logic [ENGINES-1:0] first_d,
  output logic [3:0] slot_load,
  output logic [3:0][ENGINES-1:0] slot_engine,

  // codeword register
  output logic cw_load,
  output logic cw_from_read,
  output logic [3:0] cw_slot,
  output logic [ENGINES-1:0] cw_engine
);

  // step as queued for issue
  typedef struct packed {
    logic read;
    logic [4:0] column;
    logic capture;
    logic cache;
    logic extension;
    logic core_done;
    logic group_start;
    logic new_lap;
    logic [ENGINES-1:0] op;
    logic [ENGINES-1:0] first;
    logic [ENGINES-1:0] last;
    logic [ENGINES-1:0] write;
    logic [ENGINES-1:0] keep;
    logic [ENGINES-1:0][2:0] source;
    logic [ENGINES-1:0][1:0] slot;
    logic [ENGINES-1:0][8:0] shift;
  } entry_t;

  // engine work of a step, carried to the accumulators
  typedef struct packed {
    logic extension;
    logic core_done;
    logic [ENGINES-1:0] op;
    logic [ENGINES-1:0] first;
    logic [ENGINES-1:0] last;
    logic [ENGINES-1:0] write;
    logic [ENGINES-1:0] keep;
    logic [ENGINES-1:0][1:0] slot;
  } work_t;

  // operand part, carried to the operand registers
  typedef struct packed {
    logic capture;
    logic cache;
    logic [ENGINES-1:0][6:0] source;
  } operand_t;

  logic running;
  logic rom_bg2;
  logic [2:0] rom_set;
  logic [4:0] kb;
  logic [5:0] rows;

  logic [14:0] div_rem [2];
  logic [6:0] div_quotient [2];
  logic [2:0] div_bit;
  logic div_done;
  logic [14:0] div_step;
  logic [1:0] div_take;
  logic [14:0] rem_next [2];
  logic [6:0] quotient_next [2];
  logic [6:0] first_column;
  logic [6:0] last_column;

  logic [6:0] send_column;
  logic send_valid;
  logic first_pending;
  logic inflight;
  logic sender_lap;
  logic engine_lap;
  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] busy_next;
  logic parity_ok;
  logic hold;
  logic read_hold;
  logic d_valid_next;
  logic [ENGINES-1:0] d_first_next;

  logic fetch_on;
  logic [8:0] fetch_step;
  logic [6:0] fetch_left;
  logic fetch_extension;
  logic [5:0] fetch_group;
  logic [ENGINES-1:0] fetch_keep;
  logic fetch_group_start;
  logic fetch_new_lap;
  logic lap_first;

  entry_t rom_q;
  logic rom_valid;
  entry_t fifo [2];
  logic [1:0] fifo_count;

  logic a_fetch;
  logic a_send;
  logic [4:0] a_column;
  logic b_send;
  logic [4:0] b_column;
  operand_t a_operand;
  operand_t b_operand;
  work_t a;
  work_t b;
  work_t c;
  work_t d;
  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic d_valid;
  logic [5:0] read_address;
  logic cw_read_load;

  step_t step;
  logic [4:0] step_column;
  logic [ENGINES-1:0][8:0] step_shift;
  logic [8:0] group_start;
  logic [4:0] group_length;

  logic handshake;
  logic safe;
  logic out_free;
  logic [6:0] send_next;
  logic [4:0] kb_next;
  logic [5:0] send_row;
  logic [1:0] send_engine;
  logic [1:0] parity_slot;
  logic send_systematic;
  logic send_core;
  logic [ENGINES-1:0] send_engine_hot;
  logic [3:0] send_slot_hot;
  logic wrap;
  logic send_ok;
  logic source_ok;
  logic parity_load;

  entry_t head;
  logic head_valid;
  logic extension_in_pipe;
  logic gate_ok;
  logic step_ok;
  logic shared;
  logic issue_step;
  logic issue_send;

  logic group_ready;
  logic has_extension;
  logic [5:0] first_group;
  logic [5:0] last_group;
  logic core_last;
  logic [1:0] queued;
  logic fetch;
  logic [5:0] next_group;
  logic next_first_lap;
  logic [ENGINES-1:0] next_keep;
  logic [6:0] keep_row [ENGINES];
  logic [6:0] keep_column [ENGINES];
  entry_t fetched;

  assign handshake = cb_valid & ~running;
  assign cb_ready = ~running;
  assign accept = handshake;

  // trailing zeros of the lifting size
  function automatic logic [3:0] trailing_zeros(logic [8:0] value);
    trailing_zeros = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros = 4'(i);
      end
    end
  endfunction

  // block registers
  always_ff @(posedge clk) begin
    if (handshake) begin
      desc <= cb_desc;
      zc <= cb_desc.zc;
      zc_shift <= trailing_zeros(cb_desc.zc);
      set <= cb_desc.ils;
      // copies of bg2 and the set index for the table, whose inputs fan out widely
      rom_bg2 <= cb_desc.bg2;
      rom_set <= cb_desc.ils;
      kb <= cb_desc.bg2 ? 5'd10 : 5'd22;
      rows <= cb_desc.bg2 ? 6'(BG2_ROWS) : 6'(BG1_ROWS);
    end
  end

  // k0 / Zc and (N_cb - 1) / Zc, one quotient bit a cycle; the second
  // divides N_cb and takes a bit only where the remainder exceeds the step
  assign div_step = 15'(zc) << div_bit;
  assign div_take[0] = div_rem[0] >= div_step;
  assign div_take[1] = div_rem[1] > div_step;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rem_next[k] = div_rem[k];
      quotient_next[k] = div_quotient[k];
      if (div_take[k]) begin
        rem_next[k] = div_rem[k] - div_step;
        quotient_next[k][div_bit] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      div_rem[0] <= cb_desc.k0;
      div_rem[1] <= cb_desc.ncb;
      div_quotient[0] <= '0;
      div_quotient[1] <= '0;
      div_bit <= 3'd6;
    end else if (running & ~div_done) begin
      div_rem <= rem_next;
      div_quotient <= quotient_next;
      div_bit <= div_bit - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_done <= 1'b0;
    end else if (handshake) begin
      div_done <= 1'b0;
    end else if (running & div_bit == 3'd0) begin
      div_done <= 1'b1;
    end
  end

  assign first_column = 7'd2 + div_quotient[0];
  assign last_column = 7'd2 + div_quotient[1];

  // sender
  assign safe = div_done | (send_column < last_column);
  assign out_free = ~cw_valid | cw_ready;
  assign wrap = div_done & (send_column == last_column);

  assign send_ok = running & send_valid & send_systematic & safe & ~inflight & out_free & advance;
  assign source_ok = send_core ? parity_ok : |(busy & send_engine_hot);
  assign parity_load = running & send_valid & ~send_systematic & safe & ~inflight & out_free & source_ok;

  // A row may not start in an accumulator whose row still waits for the
  // codeword register; the whole pipeline holds until the sender takes it.
  // The hold is worked out a cycle ahead from the next state of stage D and
  // of the busy flags, so that advance comes from a register. The buffer
  // read enable has a copy of its own to keep it off the wide enable tree.
  assign advance = ~hold;
  assign d_valid_next = advance ? c_valid : d_valid;
  assign d_first_next = advance ? (c.op & c.first) : (d.op & d.first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      read_hold <= 1'b0;
    end else if (cb_done | handshake) begin
      hold <= 1'b0;
      read_hold <= 1'b0;
    end else begin
      hold <= d_valid_next & |(d_first_next & busy_next);
      read_hold <= d_valid_next & |(d_first_next & busy_next);
    end
  end

  // issue
  assign head = (fifo_count != 2'd0) ? fifo[0] : rom_q;
  assign head_valid = (fifo_count != 2'd0) | rom_valid;
  assign extension_in_pipe = (a_valid & a.extension) | (b_valid & b.extension) | (c_valid & c.extension) | (d_valid & d.extension);

  // A group may start while rows wait to be sent only when the sender is on
  // parity columns of the lap of the group before it; those rows are then
  // sent from registers, so a hold for them always ends.
  assign gate_ok = head_valid
                 & (~head.group_start
                    | (send_valid & ~send_systematic & (sender_lap == engine_lap))
                    | (~|busy & ~extension_in_pipe));
  assign step_ok = running & gate_ok & advance;
  assign shared = send_ok & step_ok & head.read & (head.column == 5'(send_column));
  assign issue_step = step_ok & (~send_ok | shared);
  assign issue_send = send_ok;

  // fetch; the first and last groups are registered the cycle after the
  // divider ends, and the core program waits for them at its last step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= div_done & ~handshake;
    end
  end

  always_ff @(posedge clk) begin
    has_extension <= last_column >= 7'(kb) + 7'd4;
    first_group <= (first_column >= 7'(kb) + 7'd4) ? 6'((first_column - 7'(kb) - 7'd4) / 7'(ENGINES)) : 6'd0;
    last_group <= 6'((last_column - 7'(kb) - 7'd4) / 7'(ENGINES));
  end

  assign core_last = ~fetch_extension & (fetch_left == 7'd0);
  assign queued = fifo_count + 2'(rom_valid);
  assign fetch = running & fetch_on & ((queued - 2'(issue_step)) <= 2'd1) & ~(core_last & ~group_ready);

  always_comb begin
    if (~fetch_extension) begin
      next_group = first_group;
      next_first_lap = 1'b1;
    end else if (fetch_group == last_group) begin
      next_group = 6'd0;
      next_first_lap = 1'b0;
    end else begin
      next_group = fetch_group + 6'd1;
      next_first_lap = lap_first;
    end
    for (int e = 0; e < ENGINES; e++) begin
      keep_row[e] = 7'd4 + 7'(next_group) * 7'(ENGINES) + 7'(e);
      keep_column[e] = 7'(kb) + keep_row[e];
      next_keep[e] = (keep_row[e] < 7'(rows)) & (keep_column[e] <= last_column)
                   & ~(next_first_lap & (keep_column[e] < first_column));
    end
  end

  ldpc_bg_rom #(
    .ENGINES(ENGINES)
  ) u_rom (
    .bg2(rom_bg2),
    .set(rom_set),
    .pc(fetch_step),
    .group(next_group),
    .step(step),
    .column(step_column),
    .shift(step_shift),
    .group_start(group_start),
    .group_length(group_length)
  );

  always_comb begin
    fetched.read = step.read;
    fetched.column = step_column;
    fetched.capture = step.capture;
    fetched.cache = step.cache;
    fetched.extension = fetch_extension;
    fetched.core_done = core_last;
    fetched.group_start = fetch_group_start;
    fetched.new_lap = fetch_new_lap;
    fetched.keep = fetch_keep;
    for (int e = 0; e < ENGINES; e++) begin
      fetched.op[e] = step.ops[e].op;
      fetched.first[e] = step.ops[e].first;
      fetched.last[e] = step.ops[e].last;
      fetched.write[e] = step.ops[e].write;
      fetched.slot[e] = step.ops[e].slot;
      fetched.source[e] = step.ops[e].source;
      fetched.shift[e] = step_shift[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
    end else if (cb_done) begin
      fetch_on <= 1'b0;
    end else if (handshake) begin
      fetch_on <= 1'b1;
    end else if (fetch & (fetch_left == 7'd0) & ~fetch_extension & ~has_extension) begin
      fetch_on <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      fetch_step <= '0;
      fetch_extension <= 1'b0;
      fetch_group <= '0;
      fetch_keep <= '0;
      fetch_group_start <= 1'b0;
      fetch_new_lap <= 1'b0;
      lap_first <= 1'b1;
      fetch_left <= core_length_of(cb_desc.bg2);
    end else if (fetch) begin
      if (fetch_left != 7'd0) begin
        fetch_step <= fetch_step + 9'd1;
        fetch_left <= fetch_left - 7'd1;
        fetch_group_start <= 1'b0;
        fetch_new_lap <= 1'b0;
      end else begin
        fetch_step <= group_start;
        fetch_left <= 7'(group_length) - 7'd1;
        fetch_extension <= 1'b1;
        fetch_group <= next_group;
        fetch_keep <= next_keep;
        fetch_group_start <= 1'b1;
        fetch_new_lap <= ~next_first_lap & (next_group == 6'd0);
        lap_first <= next_first_lap;
      end
    end
  end

  function automatic logic [6:0] core_length_of(logic bg2);
    core_length_of = 7'(CORE_LENGTH[ENGINES - 1][bg2]) - 7'd1;
  endfunction

  // step queue: two entries behind the table register, with the table
  // register read directly while the queue is empty
  always_ff @(posedge clk) begin
    rom_q <= fetched;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rom_valid <= 1'b0;
      fifo_count <= '0;
    end else if (cb_done) begin
      rom_valid <= 1'b0;
      fifo_count <= '0;
    end else begin
      rom_valid <= fetch;
      fifo_count <= queued - 2'(issue_step);
    end
  end

  always_ff @(posedge clk) begin
    unique case (fifo_count)
      2'd0: begin
        if (rom_valid & ~issue_step) begin
          fifo[0] <= rom_q;
        end
      end
      2'd1: begin
        if (issue_step) begin
          fifo[0] <= rom_q;
        end else begin
          fifo[1] <= rom_q;
        end
      end
      default: begin
        if (issue_step) begin
          fifo[0] <= fifo[1];
        end
      end
    endcase
  end

  // sender state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      inflight <= 1'b0;
    end else if (cb_done) begin
      send_valid <= 1'b0;
      inflight <= 1'b0;
    end else if (handshake) begin
      send_valid <= cb_desc.k0 == 15'd0;
      inflight <= 1'b0;
    end else begin
      if (running & ~div_done & (div_bit == 3'd0)) begin
        send_valid <= 1'b1;
      end
      if (issue_send) begin
        inflight <= 1'b1;
      end else if (cw_read_load) begin
        inflight <= 1'b0;
      end
    end
  end

  // The class of the next column, its engine and its core-parity slot are
  // registered with it, so that the codeword register's selects and the
  // send decisions start from registers.
  always_comb begin
    if (handshake) begin
      send_next = 7'd2;
    end else if (running & ~div_done & (div_bit == 3'd0) & ~send_valid) begin
      send_next = 7'd2 + quotient_next[0];
    end else if (issue_send | parity_load) begin
      send_next = wrap ? 7'd2 : send_column + 7'd1;
    end else begin
      send_next = send_column;
    end
    kb_next = handshake ? (cb_desc.bg2 ? 5'd10 : 5'd22) : kb;
    send_row = 6'(send_next - 7'(kb_next) - 7'd4);
    send_engine = 2'(send_row % 6'(ENGINES));
    if (handshake ? cb_desc.bg2 : rom_bg2) begin
      parity_slot = BG2_PARITY_SLOT[2'(send_next - 7'(kb_next))];
    end else begin
      parity_slot = BG1_PARITY_SLOT[2'(send_next - 7'(kb_next))];
    end
  end

  always_ff @(posedge clk) begin
    send_column <= send_next;
    send_systematic <= send_next < 7'(kb_next);
    send_core <= (send_next >= 7'(kb_next)) & (send_next < 7'(kb_next) + 7'd4);
    send_engine_hot <= ENGINES'(1) << send_engine;
    send_slot_hot <= (send_next >= 7'(kb_next)) & (send_next < 7'(kb_next) + 7'd4) ? 4'(1) << parity_slot : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      first_pending <= 1'b1;
      sender_lap <= 1'b0;
      engine_lap <= 1'b0;
    end else begin
      if (issue_send | parity_load) begin
        sender_lap <= sender_lap ^ wrap;
      end
      if (cw_read_load | parity_load) begin
        first_pending <= 1'b0;
      end
      if (issue_step & head.new_lap) begin
        engine_lap <= ~engine_lap;
      end
    end
  end

  // codeword register control; the data selects come from registers alone,
  // and only the load enable waits for cw_ready
  assign cw_read_load = advance & b_valid & b_send;
  assign cw_load = cw_read_load | parity_load;
  assign cw_from_read = b_valid & b_send;
  assign cw_slot = send_slot_hot;
  assign cw_engine = send_core ? '0 : send_engine_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else if (cb_done) begin
      cw_valid <= 1'b0;
    end else if (cw_read_load | parity_load) begin
      cw_valid <= 1'b1;
    end else if (cw_ready) begin
      cw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cw_read_load) begin
      cw_col <= 7'(b_column);
      cw_first <= first_pending;
    end else if (parity_load) begin
      cw_col <= send_column;
      cw_first <= first_pending;
    end
  end

  // rows waiting in the accumulators, and the core parity
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (cb_done | handshake) begin
        busy_next[e] = 1'b0;
      end else if (advance & d_valid & d.op[e] & d.last[e] & d.keep[e]) begin
        busy_next[e] = 1'b1;
      end else if (parity_load & ~send_core & send_engine_hot[e]) begin
        busy_next[e] = 1'b0;
      end else begin
        busy_next[e] = busy[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      parity_ok <= 1'b0;
    end else begin
      busy <= busy_next;
      if (cb_done | handshake) begin
        parity_ok <= 1'b0;
      end else if (advance & d_valid & d.core_done) begin
        parity_ok <= 1'b1;
      end
    end
  end

  // pipeline tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (cb_done) begin
      running <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      if (handshake) begin
        running <= 1'b1;
      end
      if (advance) begin
        a_valid <= issue_step | issue_send;
        b_valid <= a_valid;
        c_valid <= b_valid;
        d_valid <= c_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_fetch <= issue_send | (issue_step & head.read);
      a_send <= issue_send;
      a_column <= issue_send ? 5'(send_column) : head.column;
      a_operand.capture <= issue_step & head.capture;
      a_operand.cache <= head.cache;
      for (int e = 0; e < ENGINES; e++) begin
        a_operand.source[e] <= 7'(1) << head.source[e];
        high_a[e] <= head.shift[e] >> zc_shift;
        low_a[e] <= 8'(head.shift[e] & ((9'd1 << zc_shift) - 9'd1));
      end
      a.extension <= issue_step & head.extension;
      a.core_done <= issue_step & head.core_done;
      a.op <= issue_step ? head.op : '0;
      a.first <= head.first;
      a.last <= head.last;
      a.write <= head.write;
      a.keep <= head.keep;
      a.slot <= head.slot;
      read_address <= {desc.half, issue_send ? 5'(send_column) : head.column};
      b_send <= a_send;
      b_column <= a_column;
      b_operand <= a_operand;
      b <= a;
      c <= b;
      d <= c;
    end
  end

  // pipeline controls
  assign cbr_valid = a_valid & a_fetch & ~read_hold;
  assign cbr_addr = read_address;
  assign cache_load[0] = advance & b_valid & b_operand.capture & ~b_operand.cache;
  assign cache_load[1] = advance & b_valid & b_operand.capture & b_operand.cache;
  assign op_b = {ENGINES{b_valid}} & b.op;
  assign source_b = b_operand.source;
  assign op_c = {ENGINES{c_valid}} & c.op;
  assign op_d = {ENGINES{d_valid}} & d.op;
  assign first_d = d.first;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        slot_engine[k][e] = d.op[e] & d.write[e] & (d.slot[e] == 2'(k));
      end
      slot_load[k] = advance & d_valid & |slot_engine[k];
    end
  end

endmodule
