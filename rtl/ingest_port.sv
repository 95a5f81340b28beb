module ingest_port
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic core_ready,

  // ingest stream
  input logic [127:0] ingest_tdata,
  input logic [15:0] ingest_tkeep,
  input logic ingest_tuser,
  input logic ingest_tlast,
  input logic ingest_tvalid,
  output logic ingest_tready,

  // admission
  output logic adm_valid,
  output block_desc_t adm_desc,
  input logic adm_ready,

  // pages
  input logic pg_valid,
  input logic [7:0] pg_page,
  output logic pg_pop,

  // page store writes
  output logic wr_valid,
  output logic [127:0] wr_data,
  output logic [10:0] wr_addr,
  output logic [1:0] wr_group,
  input logic wr_busy,

  // block end
  output logic end_valid,
  output block_end_t end_info,
  input logic end_ready,

  // events
  output logic ev_valid,
  output logic [31:0] ev_data,
  input logic ev_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SIZE,
    ADMIT,
    DATA,
    FILL,
    FINISH
  } state_t;

  // port register
  logic tready_q;
  logic port_valid_q;
  logic [127:0] port_data_q;
  logic [15:0] port_keep_q;
  logic port_user_q;
  logic port_last_q;

  // block
  state_t state_q;
  descriptor_t desc_q;
  logic [13:0] beats_left_q;
  logic final_q;
  logic penultimate_q;
  logic [10:0] page_term_q;
  logic oversize_q;
  logic [8:0] pages_q;
  logic [1:0] group_q;
  logic [2:0] row_q;
  logic [7:0] page_q;
  logic [7:0] first_page_q;
  logic [8:0] popped_q;
  logic first_beat_q;
  logic malformed_q;

  // outputs
  logic adm_valid_q;
  logic end_valid_q;
  logic ev_valid_q;
  logic ev_oversize_q;
  logic [7:0] ev_process_q;

  state_t state_d;
  logic go;
  logic write_beat;
  logic write_any;
  logic capture_desc;
  logic start_block;
  logic raise_event;
  logic event_oversize;
  logic [7:0] event_process;
  logic mark_malformed;
  logic event_free;
  logic page_start;
  logic page_ready;
  logic [1:0] group_d;
  logic [2:0] row_d;
  logic page_start_d;
  logic final_d;
  logic accept;
  logic flagged;
  logic tready_d;
  logic [15:0] byte_mask;
  logic [127:0] beat_data;
  logic [13:0] beat_count;
  logic [10:0] page_term;
  logic [8:0] page_count;
  logic oversize;
  logic crc_done;
  logic crc_pass;

  assign event_free = ~ev_valid_q;
  assign page_start = (group_q == 2'd0) && (row_q == 3'd0);
  assign page_ready = ~page_start | pg_valid;

  // beat handling
  always_comb begin
    state_d = state_q;
    go = 1'b0;
    write_beat = 1'b0;
    capture_desc = 1'b0;
    start_block = 1'b0;
    raise_event = 1'b0;
    event_oversize = 1'b0;
    event_process = desc_q.process;
    mark_malformed = 1'b0;
    unique case (state_q)
      IDLE: begin
        if (port_valid_q) begin
          if (!port_user_q) begin
            go = 1'b1;
          end else if (port_last_q) begin
            event_process = port_data_q[7:0];
            go = event_free;
            raise_event = event_free;
          end else begin
            go = 1'b1;
            capture_desc = 1'b1;
            state_d = DECODE;
          end
        end
      end
      DECODE: begin
        state_d = SIZE;
      end
      SIZE: begin
        // an oversize packet is dropped like any beat outside a packet
        if (!oversize_q) begin
          state_d = ADMIT;
        end else if (event_free) begin
          event_oversize = 1'b1;
          raise_event = 1'b1;
          state_d = IDLE;
        end
      end
      ADMIT: begin
        if (adm_ready) begin
          start_block = 1'b1;
          state_d = DATA;
        end
      end
      DATA: begin
        if (port_valid_q) begin
          if (port_user_q) begin
            // the cut packet ends here, the new descriptor stays in the port register
            if (event_free) begin
              raise_event = 1'b1;
              mark_malformed = 1'b1;
              state_d = FINISH;
            end
          end else if (page_ready) begin
            if (final_q && port_last_q) begin
              go = 1'b1;
              write_beat = 1'b1;
              state_d = (group_q == 2'd2) ? FINISH : FILL;
            end else if (final_q || port_last_q) begin
              if (event_free) begin
                go = 1'b1;
                write_beat = 1'b1;
                raise_event = 1'b1;
                mark_malformed = 1'b1;
                state_d = FINISH;
              end
            end else begin
              go = 1'b1;
              write_beat = 1'b1;
            end
          end
        end
      end
      FILL: begin
        if (group_q == 2'd2) begin
          state_d = FINISH;
        end
      end
      FINISH: begin
        if (end_valid_q && end_ready) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // row position of the next beat
  assign write_any = write_beat | (state_q == FILL);

  always_comb begin
    group_d = group_q;
    row_d = row_q;
    if (start_block) begin
      group_d = 2'd0;
      row_d = 3'd0;
    end else if (write_any) begin
      group_d = (group_q == 2'd2) ? 2'd0 : group_q + 2'd1;
      row_d = (group_q == 2'd2) ? row_q + 3'd1 : row_q;
    end
  end

  assign page_start_d = (group_d == 2'd0) && (row_d == 3'd0);
  assign final_d = write_beat ? penultimate_q : final_q;

  // tready is a register, so it is raised only for a beat that can leave the port register in
  // its first cycle. A beat that may have to wait (descriptor, tlast, the expected last beat, a
  // page start without a page on offer) closes it for the next cycle.
  assign accept = ingest_tvalid & tready_q;
  assign flagged = ingest_tuser | ingest_tlast | ((state_d == DATA) & (final_d | (page_start_d & ~(pg_valid & ~pg_pop))));
  assign tready_d = core_ready & ((state_d == IDLE) | (state_d == DATA)) & ~(port_valid_q & ~go) & ~(accept & flagged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      tready_q <= tready_d;
      port_valid_q <= tready_q ? ingest_tvalid : (port_valid_q & ~go);
    end
  end

  always_ff @(posedge clk) begin
    if (tready_q) begin
      port_data_q <= ingest_tdata;
      port_keep_q <= ingest_tkeep;
      port_user_q <= ingest_tuser;
      port_last_q <= ingest_tlast;
    end
  end

  assign ingest_tready = tready_q;

  // descriptor decode. P = ceil((A + L) / 3072) is taken as ceil(ceil((A + L) / 1024) / 3), and the
  // division by 3 as a multiply by 683 / 2048, which is exact below 2048.
  assign beat_count = 14'(({1'b0, desc_q.tbs} + (desc_q.crc16 ? 21'd143 : 21'd151)) >> 7);
  assign page_term = 11'(({1'b0, desc_q.tbs} + (desc_q.crc16 ? 21'd3087 : 21'd3095)) >> 10);
  assign oversize = desc_q.tbs > (desc_q.crc16 ? 20'd786416 : 20'd786408);
  assign page_count = 9'(({9'd0, page_term_q} * 20'd683) >> 11);

  always_ff @(posedge clk) begin
    if (capture_desc) begin
      desc_q <= port_data_q[56:0];
    end
    if (state_q == DECODE) begin
      beats_left_q <= beat_count;
      page_term_q <= page_term;
      oversize_q <= oversize;
    end
    if (state_q == SIZE) begin
      pages_q <= page_count;
      final_q <= (beats_left_q == 14'd1);
      penultimate_q <= (beats_left_q == 14'd2);
    end
    if (write_beat) begin
      beats_left_q <= beats_left_q - 14'd1;
      final_q <= penultimate_q;
      penultimate_q <= (beats_left_q == 14'd3);
    end
  end

  // page sequencing
  assign pg_pop = write_beat & page_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_q <= 8'd0;
      first_page_q <= 8'd0;
    end else if (pg_pop) begin
      page_q <= pg_page;
      if (first_beat_q) begin
        first_page_q <= pg_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_d;
    row_q <= row_d;
    if (start_block) begin
      popped_q <= 9'd0;
      first_beat_q <= 1'b1;
      malformed_q <= 1'b0;
    end else begin
      if (pg_pop) begin
        popped_q <= popped_q + 9'd1;
      end
      if (write_beat) begin
        first_beat_q <= 1'b0;
      end
      if (mark_malformed) begin
        malformed_q <= 1'b1;
      end
    end
  end

  // write beat, tkeep applied on the last beat only
  assign byte_mask = port_last_q ? port_keep_q : 16'hFFFF;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_data[8*i +: 8] = port_data_q[8*i +: 8] & {8{byte_mask[i]}};
    end
  end

  assign wr_data = (state_q == FILL) ? 128'd0 : beat_data;

  assign wr_valid = write_any;
  assign wr_addr = {page_start ? pg_page : page_q, row_q};
  assign wr_group = group_q;

  // transport-block crc
  tb_crc u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(write_beat),
    .beat_first(first_beat_q),
    .beat_last(port_last_q),
    .beat_data(beat_data),
    .crc16(desc_q.crc16),
    .done(crc_done),
    .pass(crc_pass)
  );

  // control state and handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      adm_valid_q <= 1'b0;
      end_valid_q <= 1'b0;
      ev_valid_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (state_q == SIZE && !oversize_q) begin
        adm_valid_q <= 1'b1;
      end else if (adm_ready) begin
        adm_valid_q <= 1'b0;
      end
      if (state_q == FINISH && !end_valid_q && !wr_busy && (malformed_q || crc_done)) begin
        end_valid_q <= 1'b1;
      end else if (end_ready) begin
        end_valid_q <= 1'b0;
      end
      if (raise_event) begin
        ev_valid_q <= 1'b1;
      end else if (ev_ready) begin
        ev_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise_event) begin
      ev_oversize_q <= event_oversize;
      ev_process_q <= event_process;
    end
  end

  // nothing that end_info reads changes while end_valid is high
  assign end_info.process = desc_q.process;
  assign end_info.first_page = first_page_q;
  assign end_info.last_page = page_q;
  assign end_info.pages = popped_q;
  assign end_info.status = malformed_q ? END_MALFORMED : (crc_pass ? END_OK : END_CRC_FAIL);

  assign adm_valid = adm_valid_q;
  assign adm_desc = {pages_q, desc_q};
  assign end_valid = end_valid_q;
  assign ev_valid = ev_valid_q;
  assign ev_data = event_word(ev_oversize_q ? EV_OVERSIZE : EV_MALFORMED, ev_process_q, 20'd0);

  a_port_drains: assert property (@(posedge clk) disable iff (!rst_n) (tready_q && port_valid_q) |-> go);
  a_page_held: assert property (@(posedge clk) disable iff (!rst_n) (state_q == DATA && pg_valid && !pg_pop) |=> (state_q != DATA || pg_valid));

endmodule
