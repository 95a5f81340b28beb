module rate_match
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // coded columns from the encoder
  input logic cw_valid,
  input logic [383:0] cw_data,
  input logic [6:0] cw_col,
  input logic cw_first,
  input cb_desc_t cw_desc,
  output logic cw_ready,
  output logic cb_done,

  // buffer half released after its code block's last beat
  output logic [1:0] half_free,

  // output stream, east
  output logic [127:0] out_tdata,
  output logic [15:0] out_tkeep,
  output logic [15:0] out_tuser,
  output logic out_tlast,
  output logic out_tvalid,
  input logic out_tready,

  // end of a transmission
  output logic txd_valid,
  output logic [7:0] txd_process,
  output logic [1:0] txd_rv
);

  typedef enum logic [2:0] {
    RM_IDLE,
    RM_SETUP_1,
    RM_SETUP_2,
    RM_SETUP_3,
    RM_RUN
  } state_t;

  state_t state;
  cb_desc_t desc;

  // bit selection, counted from the start of the next column: data_left to
  // the first filler or the N_cb cut, cut_left to the N_cb cut, filler_left
  // to K - 2 Zc less one, e_left the bits still to send. The wrap forms hold
  // data_left - Zc - 1 and cut_left - Zc - 1, whose sign marks the column
  // that holds the end of the region.
  logic [15:0] data_left;
  logic [15:0] data_wrap;
  logic [15:0] cut_left;
  logic [15:0] cut_wrap;
  logic [15:0] filler_left;
  logic [20:0] e_left;

  // forms of the descriptor, settled three cycles after it is taken
  logic [15:0] filler_start;
  logic [15:0] filler_reload;
  logic [15:0] k0_step;
  logic [15:0] zc_minus;
  logic [15:0] zc_wrap;
  logic [15:0] cut_start;
  logic [15:0] cut_wrap_reload;
  logic [10:0] ready_limit;
  logic [15:0] limit;
  logic [15:0] data_wrap_reload;

  // packet of the code block
  logic [14:0] setup_beats;
  logic [15:0] setup_keep;

  // the take of a column comes from registers only, and the end test compares
  // e_left with every candidate at once, because cb_done goes back to the
  // encoder in the same cycle
  logic handshake;
  logic data_open;
  logic filler;
  logic [8:0] take_region;
  logic last_column;
  logic [8:0] take;
  logic wrap;
  logic e_small;
  logic within_data;
  logic within_cut;
  logic within_zc;

  assign handshake = cw_valid && cw_ready;
  assign data_open = !data_left[15] && data_left != 0;
  assign filler = !filler_left[15];
  assign wrap = cut_wrap[15];
  assign e_small = (e_left[20:9] == 0);
  assign within_data = (e_left[8:0] <= data_left[8:0]);
  assign within_cut = (e_left[8:0] <= cut_left[8:0]);
  assign within_zc = (e_left[8:0] <= desc.zc);

  always_comb begin
    if (data_open) begin
      take_region = data_wrap[15] ? data_left[8:0] : desc.zc;
      last_column = e_small && (data_wrap[15] ? within_data : within_zc);
    end else if (filler) begin
      take_region = 9'd0;
      last_column = (e_left == 0);
    end else begin
      take_region = wrap ? cut_left[8:0] : desc.zc;
      last_column = e_small && (wrap ? within_cut : within_zc);
    end
  end

  assign take = last_column ? e_left[8:0] : take_region;
  assign cb_done = handshake && last_column;

  // setup, three cycles from the first column's descriptor
  logic queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RM_IDLE;
    end else begin
      case (state)
        RM_IDLE: if (cw_valid && cw_first) state <= RM_SETUP_1;
        RM_SETUP_1: state <= RM_SETUP_2;
        RM_SETUP_2: state <= RM_SETUP_3;
        RM_SETUP_3: if (!queue_full) state <= RM_RUN;
        RM_RUN: if (cb_done) state <= RM_IDLE;
        default: state <= RM_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RM_IDLE && cw_valid && cw_first) begin
      desc <= cw_desc;
    end
  end

  always_ff @(posedge clk) begin
    filler_start <= {2'b00, desc.kprime} - {6'd0, desc.zc, 1'b0};
    filler_reload <= {2'b00, desc.k} - {6'd0, desc.zc, 1'b0} - 16'd1;
    k0_step <= {1'b0, desc.k0} + {7'd0, desc.zc} + 16'd1;
    zc_minus <= 16'd0 - {7'd0, desc.zc};
    zc_wrap <= ~{7'd0, desc.zc};
    cut_start <= {1'b0, desc.ncb} - {1'b0, desc.k0};
    cut_wrap_reload <= {1'b0, desc.ncb} + ~{7'd0, desc.zc};
    ready_limit <= 11'd256 - {2'b00, desc.zc};
    setup_beats <= (desc.er == 0) ? 15'd1 : 15'(({1'b0, desc.er} + 22'd127) >> 7);
    limit <= ($signed(filler_start) < $signed({1'b0, desc.ncb})) ? filler_start : {1'b0, desc.ncb};
    data_wrap_reload <= limit + zc_wrap;
  end

  always_ff @(posedge clk) begin
    if (state == RM_SETUP_3) begin
      data_left <= limit - {1'b0, desc.k0};
      data_wrap <= limit - k0_step;
      cut_left <= cut_start;
      cut_wrap <= cut_start + zc_wrap;
      filler_left <= filler_reload - {1'b0, desc.k0};
      e_left <= desc.er;
    end else if (handshake) begin
      e_left <= e_left - {12'd0, take_region};
      if (wrap) begin
        data_left <= limit;
        data_wrap <= data_wrap_reload;
        cut_left <= {1'b0, desc.ncb};
        cut_wrap <= cut_wrap_reload;
        filler_left <= filler_reload;
      end else begin
        data_left <= data_left + zc_minus;
        data_wrap <= data_wrap + zc_minus;
        cut_left <= cut_left + zc_minus;
        cut_wrap <= cut_wrap + zc_minus;
        filler_left <= filler_left + zc_minus;
      end
    end
  end

  // tkeep of the last beat, the bytes that hold at least one selected bit
  logic [4:0] last_bytes;

  assign last_bytes = (desc.er[6:0] == 0) ? 5'd16 : 5'(({1'b0, desc.er[6:0]} + 8'd7) >> 3);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      setup_keep[i] = (desc.er != 0) && (i < int'(last_bytes));
    end
  end

  // column register
  logic column_valid;
  logic [383:0] column_data;
  logic [8:0] column_take;
  logic column_last;
  logic column_empty;
  logic column_clk;

  clock_gate u_column_gate (
    .clk(clk),
    .en(handshake),
    .test_en(test_en),
    .gclk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= cw_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      column_take <= take;
      column_last <= last_column;
      column_empty <= (e_left == 0);
    end
  end

  // gearbox
  logic beat_ready;
  logic [127:0] beat_data;
  logic [9:0] fill_next;
  logic push;

  rm_gearbox u_gearbox (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .column_valid(column_valid),
    .column_data(column_data),
    .column_take(column_take),
    .column_last(column_last),
    .column_empty(column_empty),
    .pop(push),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .fill_next(fill_next)
  );

  // cw_ready is a register, so a column taken in this cycle is counted at Zc
  // and no beat leaving in the next cycle is counted, because that depends on
  // out_tready
  logic ready_next;

  always_comb begin
    if (handshake) begin
      ready_next = ($signed({1'b0, fill_next}) <= $signed(ready_limit)) && !last_column;
    end else begin
      ready_next = (fill_next <= 10'd256) && (state == RM_RUN || (state == RM_SETUP_3 && !queue_full));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_ready <= 1'b0;
    end else begin
      cw_ready <= ready_next;
    end
  end

  // packet queue, entry 0 is the packet being sent
  typedef struct packed {
    logic [14:0] beats;
    logic [15:0] keep;
    logic first_cb;
    logic last_cb;
    logic [7:0] process;
    logic [1:0] rv;
    logic half;
  } packet_t;

  packet_t packet [2];
  logic [1:0] packet_count;
  logic packet_push;
  logic packet_pop;
  logic packet_fresh;
  logic beat_last;

  assign queue_full = (packet_count == 2'd2);
  assign packet_push = (state == RM_SETUP_3) && !queue_full;
  assign beat_last = (packet[0].beats == 15'd1);
  assign packet_pop = push && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_count <= '0;
      packet_fresh <= 1'b1;
    end else begin
      packet_count <= packet_count + {1'b0, packet_push} - {1'b0, packet_pop};
      if (push) begin
        packet_fresh <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_pop) begin
      packet[0] <= packet[1];
    end else if (push) begin
      packet[0].beats <= packet[0].beats - 15'd1;
    end
    if (packet_push) begin
      if (packet_count == 0 || (packet_count == 1 && packet_pop)) begin
        packet[0] <= '{setup_beats, setup_keep, desc.first_cb, desc.last_cb, desc.process, desc.rv, desc.half};
      end else begin
        packet[1] <= '{setup_beats, setup_keep, desc.first_cb, desc.last_cb, desc.process, desc.rv, desc.half};
      end
    end
  end

  // output register and skid; out_tready reaches only their loads
  logic [15:0] beat_keep;
  logic [15:0] beat_user;
  logic output_half;
  logic skid_valid;
  logic [127:0] skid_data;
  logic [15:0] skid_keep;
  logic [15:0] skid_user;
  logic skid_last;
  logic skid_half;
  logic skid_clk;
  logic output_open;

  assign push = beat_ready && !skid_valid;
  assign beat_keep = beat_last ? packet[0].keep : 16'hFFFF;
  assign beat_user = {4'd0, packet[0].rv, packet[0].process, packet[0].last_cb, packet[0].first_cb && packet_fresh};
  assign output_open = !out_tvalid || out_tready;

  clock_gate u_skid_gate (
    .clk(clk),
    .en(push && out_tvalid),
    .test_en(test_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_user <= beat_user;
    skid_last <= beat_last;
    skid_half <= packet[0].half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      out_tvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      if (skid_valid) begin
        out_tdata <= skid_data;
        out_tkeep <= skid_keep;
        output_half <= skid_half;
      end else begin
        out_tdata <= beat_data;
        out_tkeep <= beat_keep;
        output_half <= packet[0].half;
      end
    end
  end

  // control outputs are known from reset on, and load only with a beat, since the packet
  // queue behind them holds no reset value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tuser <= '0;
      out_tlast <= 1'b0;
    end else if (output_open && (skid_valid || push)) begin
      if (skid_valid) begin
        out_tuser <= skid_user;
        out_tlast <= skid_last;
      end else begin
        out_tuser <= beat_user;
        out_tlast <= beat_last;
      end
    end
  end

  // releases, one cycle after the last beat's handshake
  logic packet_end;

  assign packet_end = out_tvalid && out_tready && out_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_free <= '0;
      txd_valid <= 1'b0;
    end else begin
      half_free <= {packet_end && output_half, packet_end && !output_half};
      txd_valid <= packet_end && out_tuser[1];
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      txd_process <= out_tuser[9:2];
      txd_rv <= out_tuser[11:10];
    end
  end

  // the columns come in circular order from the one that holds k0, and the
  // lifting set agrees with Zc; neither is needed for the selection itself
  localparam int SET_BASE [8] = '{2, 3, 5, 7, 9, 11, 13, 15};
  logic [6:0] column_expected;

  always_ff @(posedge clk) begin
    if (handshake) begin
      column_expected <= wrap ? 7'd2 : cw_col + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || packet_count != 0);
      assert (!(state == RM_IDLE && cw_valid && !cw_first));
      if (handshake && cw_first) begin
        assert ((int'(cw_col) - 2) * int'(desc.zc) == int'(desc.k0));
      end
      if (handshake && !cw_first) begin
        assert (cw_col == column_expected);
      end
      if (state == RM_SETUP_1) begin
        assert (int'(desc.zc) % SET_BASE[desc.ils] == 0);
        assert (desc.k == (desc.bg2 ? 14'd10 : 14'd22) * {5'd0, desc.zc});
      end
    end
  end

endmodule
