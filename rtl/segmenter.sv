module segmenter
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // job from the scheduler
  input logic job_valid,
  input job_t job,
  output logic job_ready,

  // chain lookup
  output logic lk_valid,
  output logic [7:0] lk_page,
  input logic lk_ready,
  input logic lk_resp_valid,
  input logic [7:0] lk_next,

  // page store read
  output logic rd_valid,
  output logic [10:0] rd_addr,
  input logic rd_data_valid,
  input logic [383:0] rd_data,
  input logic rd_uncorrectable,
  input logic [3:0] rd_bad_bank,

  // code-block buffer write
  output logic cbw_valid,
  output logic [5:0] cbw_addr,
  output logic [383:0] cbw_data,

  // code block to the encoder
  output logic cb_valid,
  output cb_desc_t cb_desc,
  input logic cb_ready,
  input logic [1:0] half_free,

  // events
  output logic ev_valid,
  output logic [31:0] ev_data,
  input logic ev_ready
);

  logic job_take;
  logic cb_take;
  logic read_issue;
  logic read_ok;

  // next code block, from the job parameters
  logic params_idle;
  logic params_valid;
  logic [7:0] next_process;
  logic [1:0] next_rv;
  logic next_bg2;
  logic next_crc_on;
  logic [8:0] next_zc;
  logic [2:0] next_ils;
  logic [13:0] next_kprime;
  logic [13:0] next_kpay;
  logic [13:0] next_k;
  logic [14:0] next_ncb;
  logic [14:0] next_k0;
  logic [20:0] next_er;
  logic next_first_cb;
  logic next_last_cb;
  logic [8:0] next_start_offset;
  logic [8:0] next_end_offset;
  logic [5:0] next_rows;

  // code block in hand
  typedef enum logic [1:0] {
    CB_IDLE,
    CB_RUN,
    CB_FINISH
  } cb_state_t;

  cb_state_t cb_state;
  cb_desc_t block_desc;
  logic block_crc_on;
  logic [4:0] block_columns;
  logic [8:0] block_start_offset;
  logic [8:0] block_end_offset;
  logic [5:0] block_rows;
  logic block_boundary;
  logic [9:0] block_zc_less_row;
  logic carry_row;
  logic [1:0] half_busy;
  logic half_next;

  // column position: payload_left is K' - L_cb - j Zc, room is Zc less
  // payload_left, crc_shift is payload_left + 23
  logic [4:0] column_index;
  logic [15:0] payload_left;
  logic [15:0] room;
  logic [15:0] room_start;
  logic [15:0] room_next;
  logic [15:0] crc_shift;
  logic [23:0] crc_keep;
  logic [8:0] offset;
  logic [9:0] offset_over;
  logic [5:0] low_index;

  // reads and the row queue, whose rows land in slot 3 and move down one slot
  // a cycle; slots 0 and 1 are the funnel window
  logic [5:0] reads_left;
  logic [2:0] held;
  logic [2:0] in_flight;
  logic [383:0] slot_0;
  logic [383:0] slot_1;
  logic [383:0] slot_2;
  logic [383:0] slot_3;
  logic [3:0] slot_valid;
  logic [3:1] slot_move;
  logic [3:0] slot_load;
  logic [3:0] slot_clk;
  logic space_0;
  logic space_1;
  logic space_2;
  logic pop;

  // CRC and column
  logic crc_active;
  logic crc_row_done;
  logic crc_valid;
  logic [23:0] crc;
  logic uses_rows;
  logic [8:0] take;
  logic crc_here;
  logic low_last;
  logic rows_ready;
  logic produce;
  logic advance;
  logic [383:0] column;
  logic cbw_clk;

  // job and events
  logic job_busy;
  logic last_reads;
  logic reads_done;
  logic events_clear;

  // job parameters and code block sizes
  seg_params u_params (
    .clk(clk),
    .rst_n(rst_n),
    .start(job_take),
    .job_process(job.process),
    .job_rv(job.rv),
    .job_qm(job.qm),
    .job_layers_m1(job.layers_m1),
    .job_g(job.g),
    .job_tbs(job.tbs),
    .job_crc16(job.crc16),
    .job_bg2(job.bg2),
    .job_nref(job.nref),
    .idle(params_idle),
    .cb_valid(params_valid),
    .cb_take(cb_take),
    .harq_process(next_process),
    .rv(next_rv),
    .bg2(next_bg2),
    .crc_on(next_crc_on),
    .zc(next_zc),
    .ils(next_ils),
    .kprime(next_kprime),
    .kpay(next_kpay),
    .k(next_k),
    .ncb(next_ncb),
    .k0(next_k0),
    .er(next_er),
    .first_cb(next_first_cb),
    .last_cb(next_last_cb),
    .start_offset(next_start_offset),
    .end_offset(next_end_offset),
    .rows(next_rows)
  );

  // page chain and read address
  seg_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .idle(job_ready),
    .first_page(job.first_page),
    .tbs(job.tbs),
    .crc16(job.crc16),
    .issue(read_issue),
    .read_ok(read_ok),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_ready(lk_ready),
    .lk_resp_valid(lk_resp_valid),
    .lk_next(lk_next),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr)
  );

  // the next job is taken once the last row of this one is back
  assign job_take = job_valid && job_ready;
  assign reads_done = (cb_state == CB_RUN) && last_reads && reads_left == 0 && in_flight == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job_ready <= 1'b0;
      last_reads <= 1'b0;
    end else begin
      if (job_take) begin
        job_busy <= 1'b1;
      end else if (reads_done) begin
        job_busy <= 1'b0;
      end
      job_ready <= !job_busy && !job_take;
      if (cb_take) begin
        last_reads <= next_last_cb;
      end else if (reads_done) begin
        last_reads <= 1'b0;
      end
    end
  end

  // a code block starts once its half is released
  assign cb_take = (cb_state == CB_IDLE) && params_valid && !half_busy[half_next];
  assign carry_row = !next_first_cb && next_start_offset != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_state <= CB_IDLE;
      half_busy <= '0;
      half_next <= 1'b0;
    end else begin
      case (cb_state)
        CB_IDLE: if (cb_take) cb_state <= CB_RUN;
        CB_RUN: if (produce && column_index == block_columns - 5'd1) cb_state <= CB_FINISH;
        CB_FINISH: if (!cb_valid || cb_ready) cb_state <= CB_IDLE;
        default: cb_state <= CB_IDLE;
      endcase
      if (cb_take) begin
        half_next <= !half_next;
      end
      for (int h = 0; h < 2; h++) begin
        if (cb_take && half_next == h[0]) begin
          half_busy[h] <= 1'b1;
        end else if (half_free[h]) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  // columns
  assign uses_rows = !payload_left[15] && payload_left != 0;
  assign take = (room[15] || room == 0) ? block_desc.zc : (uses_rows ? payload_left[8:0] : 9'd0);
  assign crc_here = block_crc_on && !room[15] && room != 0 && !crc_shift[15];
  assign low_last = (low_index == block_rows - 6'd1);
  assign rows_ready = !uses_rows || (slot_valid[0] && (low_last || slot_valid[1]));
  assign produce = (cb_state == CB_RUN) && column_index != block_columns && rows_ready && (!crc_here || crc_valid);
  assign advance = !offset_over[9];
  assign pop = produce && uses_rows && advance && !low_last;
  assign room_start = {7'd0, next_zc} - {2'b00, next_kpay};
  assign room_next = room + {7'd0, block_desc.zc};

  always_ff @(posedge clk) begin
    if (cb_take) begin
      block_desc <= '{
        last_cb: next_last_cb,
        first_cb: next_first_cb,
        half: half_next,
        er: next_er,
        k0: next_k0,
        ncb: next_ncb,
        k: next_k,
        kprime: next_kprime,
        zc: next_zc,
        ils: next_ils,
        bg2: next_bg2,
        rv: next_rv,
        process: next_process
      };
      block_crc_on <= next_crc_on;
      block_columns <= next_bg2 ? 5'd10 : 5'd22;
      block_start_offset <= next_start_offset;
      block_end_offset <= next_end_offset;
      block_rows <= next_rows;
      block_boundary <= !next_last_cb && next_end_offset != 0;
      block_zc_less_row <= {1'b0, next_zc} - 10'd384;
      column_index <= '0;
      payload_left <= {2'b00, next_kpay};
      room <= room_start;
      for (int k = 0; k < 24; k++) begin
        crc_keep[k] <= $signed(room_start) > $signed(16'(k));
      end
      crc_shift <= {2'b00, next_kpay} + 16'd23;
      offset <= next_start_offset;
      offset_over <= {1'b0, next_start_offset} + {1'b0, next_zc} - 10'd384;
      low_index <= '0;
      reads_left <= next_rows - {5'd0, carry_row};
    end else begin
      if (produce) begin
        column_index <= column_index + 5'd1;
        payload_left <= payload_left - {7'd0, block_desc.zc};
        room <= room_next;
        for (int k = 0; k < 24; k++) begin
          crc_keep[k] <= $signed(room_next) > $signed(16'(k));
        end
        crc_shift <= crc_shift - {7'd0, block_desc.zc};
        if (advance) begin
          offset <= offset_over[8:0];
          offset_over <= offset_over + block_zc_less_row;
        end else begin
          offset <= offset + block_desc.zc;
          offset_over <= offset_over + {1'b0, block_desc.zc};
        end
      end
      if (pop) begin
        low_index <= low_index + 6'd1;
      end
      if (read_issue) begin
        reads_left <= reads_left - 6'd1;
      end
    end
  end

  // reads, at most four rows between the address register and slot 0
  assign read_issue = (cb_state == CB_RUN) && reads_left != 0 && held != 3'd4 && read_ok && events_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (cb_state == CB_FINISH) begin
      held <= {2'b00, block_boundary};
    end else begin
      held <= held + {2'b00, read_issue} - {2'b00, pop};
    end
  end

  // a row moves into a slot that is empty or being emptied, and leaves slot 3
  // only once the CRC has read it. The last row of a code block that ends
  // inside it stays in slot 0 for the next code block.
  assign space_0 = !slot_valid[0] || pop;
  assign slot_move[1] = slot_valid[1] && space_0;
  assign space_1 = !slot_valid[1] || slot_move[1];
  assign slot_move[2] = slot_valid[2] && space_1;
  assign space_2 = !slot_valid[2] || slot_move[2];
  assign slot_move[3] = slot_valid[3] && space_2 && (!crc_active || crc_row_done);
  assign slot_load = {rd_data_valid, slot_move[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (cb_state == CB_FINISH) begin
      slot_valid <= {3'b000, block_boundary};
    end else begin
      slot_valid[0] <= slot_move[1] || (slot_valid[0] && !pop);
      slot_valid[1] <= slot_move[2] || (slot_valid[1] && !slot_move[1]);
      slot_valid[2] <= slot_move[3] || (slot_valid[2] && !slot_move[2]);
      slot_valid[3] <= rd_data_valid || (slot_valid[3] && !slot_move[3]);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot_gate
    clock_gate u_gate (
      .clk(clk),
      .en(slot_load[i]),
      .test_en(test_en),
      .gclk(slot_clk[i])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    slot_0 <= slot_1;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot_1 <= slot_2;
  end

  always_ff @(posedge slot_clk[2]) begin
    slot_2 <= slot_3;
  end

  always_ff @(posedge slot_clk[3]) begin
    slot_3 <= rd_data;
  end

  // CRC24B of the code block payload
  seg_crc24b u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .cb_start(cb_take),
    .carry_in(carry_row),
    .start_offset(block_start_offset),
    .end_offset(block_end_offset),
    .rows(block_rows),
    .boundary(block_boundary),
    .row_data(slot_3),
    .row_arrive(rd_data_valid),
    .row_busy(crc_active),
    .row_done(crc_row_done),
    .crc_valid(crc_valid),
    .crc(crc)
  );

  // column into the code-block buffer
  seg_funnel u_funnel (
    .row_low(slot_0),
    .row_high(slot_1),
    .offset(offset),
    .take(take),
    .crc_here(crc_here),
    .crc(crc),
    .crc_keep(crc_keep),
    .crc_shift(crc_shift[9:0]),
    .column(column)
  );

  clock_gate u_cbw_gate (
    .clk(clk),
    .en(produce),
    .test_en(test_en),
    .gclk(cbw_clk)
  );

  always_ff @(posedge cbw_clk) begin
    cbw_data <= column;
    cbw_addr <= {block_desc.half, column_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbw_valid <= 1'b0;
    end else begin
      cbw_valid <= produce;
    end
  end

  // hand-off, raised in the cycle after the last buffer write leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 1'b0;
    end else if (cb_state == CB_FINISH && (!cb_valid || cb_ready)) begin
      cb_valid <= 1'b1;
    end else if (cb_ready) begin
      cb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_state == CB_FINISH && (!cb_valid || cb_ready)) begin
      cb_desc <= block_desc;
    end
  end

  // row address of every read in flight
  logic [10:0] tag [4];
  logic [1:0] tag_read;
  logic [1:0] tag_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      tag_read <= '0;
      tag_write <= '0;
    end else begin
      in_flight <= in_flight + {2'b00, rd_valid} - {2'b00, rd_data_valid};
      tag_read <= tag_read + {1'b0, rd_data_valid};
      tag_write <= tag_write + {1'b0, rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      tag[tag_write] <= rd_addr;
    end
  end

  // uncorrectable rows, one event each. Reads stop while one waits, so the
  // four rows that can still be in flight fit in the queue.
  logic ecc_flag;
  logic [3:0] ecc_bank;
  logic [10:0] ecc_addr;
  logic [2:0] event_count;
  logic [1:0] event_read;
  logic [1:0] event_write;
  logic [22:0] event_entry [4];
  logic event_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_flag <= 1'b0;
    end else begin
      ecc_flag <= rd_data_valid && rd_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      ecc_bank <= rd_bad_bank;
      ecc_addr <= tag[tag_read];
    end
  end

  assign events_clear = (event_count == 0) && !ecc_flag;
  assign event_pop = ev_valid && ev_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      event_read <= '0;
      event_write <= '0;
    end else begin
      event_count <= event_count + {2'b00, ecc_flag} - {2'b00, event_pop};
      event_read <= event_read + {1'b0, event_pop};
      event_write <= event_write + {1'b0, ecc_flag};
    end
  end

  always_ff @(posedge clk) begin
    if (ecc_flag) begin
      event_entry[event_write] <= {block_desc.process, ecc_bank, ecc_addr};
    end
  end

  assign ev_valid = (event_count != 0);
  assign ev_data = event_word(EV_ECC_UNCORRECTABLE, event_entry[event_read][22:15],
    {event_entry[event_read][14:11], 5'd0, event_entry[event_read][10:0]});

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!job_take || params_idle);
      assert (!rd_data_valid || in_flight != 0);
      assert (!ecc_flag || event_count != 3'd4 || event_pop);
      assert (!rd_data_valid || !slot_valid[3] || slot_move[3]);
      assert (!(cb_state == CB_FINISH && (in_flight != 0 || rd_data_valid)));
    end
  end

endmodule
