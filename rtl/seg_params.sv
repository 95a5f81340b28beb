module seg_params (
  input logic clk,
  input logic rst_n,

  // job from the scheduler, taken by the segmenter
  input logic start,
  input logic [7:0] job_process,
  input logic [1:0] job_rv,
  input logic [3:0] job_qm,
  input logic [1:0] job_layers_m1,
  input logic [20:0] job_g,
  input logic [19:0] job_tbs,
  input logic job_crc16,
  input logic job_bg2,
  input logic [15:0] job_nref,
  output logic idle,

  // code block parameters, one set at a time
  output logic cb_valid,
  input logic cb_take,
  output logic [7:0] harq_process,
  output logic [1:0] rv,
  output logic bg2,
  output logic crc_on,
  output logic [8:0] zc,
  output logic [2:0] ils,
  output logic [13:0] kprime,
  output logic [13:0] kpay,
  output logic [13:0] k,
  output logic [14:0] ncb,
  output logic [14:0] k0,
  output logic [20:0] er,
  output logic first_cb,
  output logic last_cb,
  output logic [8:0] start_offset,
  output logic [8:0] end_offset,
  output logic [5:0] rows
);

  localparam int SIZES = 51;

  // lifting sizes of TS 38.212 Table 5.3.2-1 in ascending order, with their set index
  localparam logic [8:0] LIFT_SIZE [SIZES] = '{
    9'd2, 9'd3, 9'd4, 9'd5, 9'd6, 9'd7, 9'd8, 9'd9, 9'd10, 9'd11, 9'd12, 9'd13, 9'd14, 9'd15,
    9'd16, 9'd18, 9'd20, 9'd22, 9'd24, 9'd26, 9'd28, 9'd30, 9'd32, 9'd36, 9'd40, 9'd44, 9'd48,
    9'd52, 9'd56, 9'd60, 9'd64, 9'd72, 9'd80, 9'd88, 9'd96, 9'd104, 9'd112, 9'd120, 9'd128,
    9'd144, 9'd160, 9'd176, 9'd192, 9'd208, 9'd224, 9'd240, 9'd256, 9'd288, 9'd320, 9'd352,
    9'd384
  };
  localparam logic [2:0] LIFT_SET [SIZES] = '{
    3'd0, 3'd1, 3'd0, 3'd2, 3'd1, 3'd3, 3'd0, 3'd4, 3'd2, 3'd5, 3'd1, 3'd6, 3'd3, 3'd7,
    3'd0, 3'd4, 3'd2, 3'd5, 3'd1, 3'd6, 3'd3, 3'd7, 3'd0, 3'd4, 3'd2, 3'd5, 3'd1,
    3'd6, 3'd3, 3'd7, 3'd0, 3'd4, 3'd2, 3'd5, 3'd1, 3'd6, 3'd3, 3'd7, 3'd0,
    3'd4, 3'd2, 3'd5, 3'd1, 3'd6, 3'd3, 3'd7, 3'd0, 3'd4, 3'd2, 3'd5,
    3'd1
  };

  typedef enum logic [4:0] {
    P_IDLE,
    P_SIZE,
    P_DIV_C,
    P_WAIT_C,
    P_COUNT,
    P_DIV_KPRIME,
    P_WAIT_KPRIME,
    P_DIV_ZQ,
    P_WAIT_ZQ,
    P_DIV_ROWS,
    P_WAIT_ROWS,
    P_LIFT,
    P_BUFFER,
    P_MUL_X,
    P_WAIT_X,
    P_DIV_K0,
    P_WAIT_K0,
    P_MUL_K0,
    P_WAIT_MUL_K0,
    P_MUL_AC,
    P_WAIT_AC,
    P_DIV_E,
    P_WAIT_E,
    P_MUL_E,
    P_WAIT_MUL_E,
    P_CB_PREP,
    P_CB_VALID
  } state_t;

  state_t state;

  // job fields
  logic [15:0] nref;
  logic crc16;
  logic [19:0] tbs;
  logic [20:0] g;
  logic [1:0] layers_m1;
  logic [3:0] qm;

  // job parameters
  logic [20:0] b_bits;
  logic [5:0] symbol_bits;
  logic [4:0] kb_search;
  logic [8:0] cbs;
  logic [9:0] zc_min;
  logic [4:0] row_count;
  logic [8:0] row_rest;
  logic [14:0] n_bits;
  logic [13:0] e_threshold;
  logic [8:0] cb_index;
  logic [8:0] next_offset;

  // divider
  logic div_start;
  logic [14:0] div_rem_init;
  logic [19:0] div_num;
  logic [3:0] div_steps;
  logic [14:0] div_divisor;
  logic div_busy;
  logic [19:0] div_quotient;
  logic [14:0] div_remainder;

  seg_divider u_div (
    .clk(clk),
    .rst_n(rst_n),
    .start(div_start),
    .rem_init(div_rem_init),
    .num(div_num),
    .steps(div_steps),
    .divisor(div_divisor),
    .busy(div_busy),
    .quotient(div_quotient),
    .remainder(div_remainder)
  );

  // serial multiplier, two multiplier bits a cycle
  logic mul_start;
  logic [20:0] mul_cand_in;
  logic [5:0] mul_plier_in;
  logic [20:0] mul_cand;
  logic [5:0] mul_plier;
  logic [20:0] product;
  logic mul_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
    end else if (mul_start) begin
      mul_busy <= 1'b1;
    end else if (mul_busy) begin
      mul_busy <= (mul_plier[5:2] != 0);
    end
  end

  // a term that would overflow 21 bits is only ever multiplied by zero,
  // because every product taken fits in 21 bits
  always_ff @(posedge clk) begin
    if (mul_start) begin
      mul_cand <= mul_cand_in;
      mul_plier <= mul_plier_in;
      product <= '0;
    end else if (mul_busy) begin
      mul_cand <= {mul_cand[18:0], 2'b00};
      mul_plier <= {2'b00, mul_plier[5:2]};
      product <= product + (mul_plier[0] ? mul_cand : 21'd0) + (mul_plier[1] ? {mul_cand[19:0], 1'b0} : 21'd0);
    end
  end

  // smallest lifting size at or above zc_min
  logic [SIZES-1:0] size_fits;
  logic [SIZES-1:0] size_first;
  logic [8:0] zc_found;
  logic [2:0] ils_found;

  always_comb begin
    for (int i = 0; i < SIZES; i++) begin
      size_fits[i] = ({1'b0, LIFT_SIZE[i]} >= zc_min);
    end
    size_first = size_fits & ~{size_fits[SIZES-2:0], 1'b0};
    zc_found = '0;
    ils_found = '0;
    for (int i = 0; i < SIZES; i++) begin
      zc_found = zc_found | (size_first[i] ? LIFT_SIZE[i] : 9'd0);
      ils_found = ils_found | (size_first[i] ? LIFT_SET[i] : 3'd0);
    end
  end

  // circular buffer position of the redundancy version, Table 5.4.2.1-2
  logic [5:0] rv_factor;

  always_comb begin
    case ({bg2, rv})
      3'b001: rv_factor = 6'd17;
      3'b010: rv_factor = 6'd33;
      3'b011: rv_factor = 6'd56;
      3'b101: rv_factor = 6'd13;
      3'b110: rv_factor = 6'd25;
      3'b111: rv_factor = 6'd43;
      default: rv_factor = 6'd0;
    endcase
  end

  // sizes from zc
  logic [13:0] k_full;
  logic [14:0] n_full;
  logic [13:0] zq_num;
  logic [20:0] b_prime;

  assign k_full = bg2 ? ({2'b00, zc, 3'b000} + {4'b0000, zc, 1'b0}) : ({1'b0, zc, 4'b0000} + {3'b000, zc, 2'b00} + {4'b0000, zc, 1'b0});
  assign n_full = bg2 ? ({1'b0, zc, 5'b00000} + {2'b00, zc, 4'b0000} + {5'b00000, zc, 1'b0}) : ({zc, 6'b000000} + {5'b00000, zc, 1'b0});
  assign zq_num = div_quotient[13:0] + {9'd0, kb_search} - 14'd1;
  assign b_prime = b_bits + (crc_on ? ({8'd0, cbs, 4'b0000} + {9'd0, cbs, 3'b000}) : 21'd0);

  // code block stepping
  logic [9:0] offset_sum;
  logic offset_carry;
  logic [8:0] offset_next;

  assign offset_sum = {1'b0, next_offset} + {1'b0, row_rest};
  assign offset_carry = (offset_sum >= 10'd384);
  assign offset_next = offset_carry ? 9'(offset_sum - 10'd384) : offset_sum[8:0];

  // operands, each taken straight from the registers or unit outputs of the state before
  always_comb begin
    div_start = 1'b0;
    div_rem_init = '0;
    div_num = '0;
    div_steps = '0;
    div_divisor = '0;
    mul_start = 1'b0;
    mul_cand_in = '0;
    mul_plier_in = '0;
    case (state)
      P_DIV_C: begin
        div_start = 1'b1;
        div_rem_init = {4'd0, b_bits[20:10]};
        div_num = {b_bits[9:0], 10'd0};
        div_steps = 4'd5;
        div_divisor = bg2 ? 15'd3816 : 15'd8424;
      end
      P_DIV_KPRIME: begin
        div_start = 1'b1;
        div_rem_init = {8'd0, b_prime[20:14]};
        div_num = {b_prime[13:0], 6'd0};
        div_steps = 4'd7;
        div_divisor = {6'd0, cbs};
      end
      P_DIV_ZQ: begin
        div_start = 1'b1;
        div_rem_init = {11'd0, zq_num[13:10]};
        div_num = {zq_num[9:0], 10'd0};
        div_steps = 4'd5;
        div_divisor = {10'd0, kb_search};
      end
      P_DIV_ROWS: begin
        div_start = 1'b1;
        div_rem_init = {7'd0, kpay[13:6]};
        div_num = {kpay[5:0], 14'd0};
        div_steps = 4'd3;
        div_divisor = 15'd384;
      end
      P_MUL_X: begin
        mul_start = 1'b1;
        mul_cand_in = {6'd0, ncb};
        mul_plier_in = rv_factor;
      end
      P_DIV_K0: begin
        div_start = 1'b1;
        div_rem_init = product[20:6];
        div_num = {product[5:0], 14'd0};
        div_steps = 4'd3;
        div_divisor = n_bits;
      end
      P_MUL_K0: begin
        mul_start = 1'b1;
        mul_cand_in = {12'd0, zc};
        mul_plier_in = div_quotient[5:0];
      end
      P_MUL_AC: begin
        mul_start = 1'b1;
        mul_cand_in = {12'd0, cbs};
        mul_plier_in = symbol_bits;
      end
      P_DIV_E: begin
        div_start = 1'b1;
        div_rem_init = {14'd0, g[20]};
        div_num = g[19:0];
        div_steps = 4'd10;
        div_divisor = {1'b0, product[13:0]};
      end
      P_MUL_E: begin
        mul_start = 1'b1;
        mul_cand_in = {1'b0, div_quotient};
        mul_plier_in = symbol_bits;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= P_IDLE;
    end else begin
      case (state)
        P_IDLE: if (start) state <= P_SIZE;
        P_SIZE: state <= P_DIV_C;
        P_DIV_C: state <= P_WAIT_C;
        P_WAIT_C: if (!div_busy) state <= P_COUNT;
        P_COUNT: state <= P_DIV_KPRIME;
        P_DIV_KPRIME: state <= P_WAIT_KPRIME;
        P_WAIT_KPRIME: if (!div_busy) state <= P_DIV_ZQ;
        P_DIV_ZQ: state <= P_WAIT_ZQ;
        P_WAIT_ZQ: if (!div_busy) state <= P_DIV_ROWS;
        P_DIV_ROWS: state <= P_WAIT_ROWS;
        P_WAIT_ROWS: if (!div_busy) state <= P_LIFT;
        P_LIFT: state <= P_BUFFER;
        P_BUFFER: state <= P_MUL_X;
        P_MUL_X: state <= P_WAIT_X;
        P_WAIT_X: if (!mul_busy) state <= P_DIV_K0;
        P_DIV_K0: state <= P_WAIT_K0;
        P_WAIT_K0: if (!div_busy) state <= P_MUL_K0;
        P_MUL_K0: state <= P_WAIT_MUL_K0;
        P_WAIT_MUL_K0: if (!mul_busy) state <= P_MUL_AC;
        P_MUL_AC: state <= P_WAIT_AC;
        P_WAIT_AC: if (!mul_busy) state <= P_DIV_E;
        P_DIV_E: state <= P_WAIT_E;
        P_WAIT_E: if (!div_busy) state <= P_MUL_E;
        P_MUL_E: state <= P_WAIT_MUL_E;
        P_WAIT_MUL_E: if (!mul_busy) state <= P_CB_PREP;
        P_CB_PREP: state <= P_CB_VALID;
        P_CB_VALID: if (cb_take) state <= last_cb ? P_IDLE : P_CB_PREP;
        default: state <= P_IDLE;
      endcase
    end
  end

  assign idle = (state == P_IDLE);
  assign cb_valid = (state == P_CB_VALID);

  // the job fields are copied in every idle cycle, so start only moves the
  // state; results are taken while their unit holds them
  always_ff @(posedge clk) begin
    case (state)
      P_IDLE: begin
        harq_process <= job_process;
        rv <= job_rv;
        bg2 <= job_bg2;
        nref <= job_nref;
        crc16 <= job_crc16;
        tbs <= job_tbs;
        g <= job_g;
        layers_m1 <= job_layers_m1;
        qm <= job_qm;
      end
      P_SIZE: begin
        b_bits <= {1'b0, tbs} + (crc16 ? 21'd16 : 21'd24);
        symbol_bits <= 6'({2'b00, qm} * ({4'd0, layers_m1} + 6'd1));
      end
      P_DIV_C: begin
        crc_on <= bg2 ? (b_bits > 21'd3840) : (b_bits > 21'd8448);
        if (!bg2) kb_search <= 5'd22;
        else if (b_bits > 21'd640) kb_search <= 5'd10;
        else if (b_bits > 21'd560) kb_search <= 5'd9;
        else if (b_bits > 21'd192) kb_search <= 5'd8;
        else kb_search <= 5'd6;
      end
      P_COUNT: begin
        cbs <= crc_on ? (div_quotient[8:0] + {8'd0, div_remainder != 0}) : 9'd1;
      end
      P_DIV_ZQ: begin
        kprime <= div_quotient[13:0];
        kpay <= div_quotient[13:0] - (crc_on ? 14'd24 : 14'd0);
      end
      P_DIV_ROWS: begin
        zc_min <= div_quotient[9:0];
      end
      P_LIFT: begin
        zc <= zc_found;
        ils <= ils_found;
        row_count <= div_quotient[4:0];
        row_rest <= div_remainder[8:0];
      end
      P_BUFFER: begin
        k <= k_full;
        n_bits <= n_full;
        ncb <= (nref != 0 && {1'b0, nref} < {2'b00, n_full}) ? nref[14:0] : n_full;
      end
      P_MUL_AC: begin
        k0 <= product[14:0];
      end
      default: begin
      end
    endcase
  end

  // per code block, E_r is the low length while G mod (a C) < a (C - r), with
  // a = N_L Q_m (TS 38.212 section 5.4.2.1). The low length (product) and the
  // remainder stay in the multiplier and divider until the next job.
  always_ff @(posedge clk) begin
    if (state == P_IDLE) begin
      cb_index <= '0;
      next_offset <= '0;
    end else if (state == P_DIV_E) begin
      e_threshold <= product[13:0];
    end else if (state == P_CB_PREP) begin
      er <= (div_remainder[13:0] < e_threshold) ? product : product + {15'd0, symbol_bits};
      first_cb <= (cb_index == 0);
      last_cb <= (cb_index == cbs - 9'd1);
      start_offset <= next_offset;
      end_offset <= offset_next;
      rows <= {1'b0, row_count} + {5'd0, offset_carry} + {5'd0, offset_next != 0};
    end else if (state == P_CB_VALID && cb_take) begin
      cb_index <= cb_index + 9'd1;
      next_offset <= end_offset;
      e_threshold <= e_threshold - {8'd0, symbol_bits};
    end
  end

endmodule
