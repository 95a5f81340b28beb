module apb_regs #(
  parameter int ENGINES = 2
) (
  input logic pclk,
  input logic presetn,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input logic clk,
  input logic rst_n,
  input logic core_ready,
  input logic [8:0] free_pages,
  input logic [9:0] slot,
  input logic [3:0] ecc_corr_inc,
  input logic ecc_uncorr_inc,
  input logic crc_fail_inc,
  input logic evicted_inc,
  input logic transmitted_inc,
  output logic inj_arm,
  output logic [3:0] inj_bank,
  output logic [5:0] inj_bit_a,
  output logic [5:0] inj_bit_b,
  output logic inj_double,
  input logic inj_done
);

  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COUNTER = 12'h008;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h020;
  localparam logic [11:0] ADDR_SCRATCH = 12'h024;
  localparam int COUNTERS = 5;

  localparam logic [31:0] CAPABILITY = {16'h4248, 8'd2, 4'd0, 4'(ENGINES)};

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_TAKE,
    CORE_DONE
  } core_state_t;

  // apb side
  logic req_q;
  logic pready_q;
  logic pslverr_q;
  logic [1:0] apb_settle_q;
  logic apb_write_q;
  logic [11:0] apb_addr_q;
  logic [31:0] apb_wdata_q;
  logic [31:0] apb_rdata_q;
  logic ack_sync;
  logic ready_sync;
  logic apb_settled;
  logic apb_open;
  logic launch;
  logic finish;
  logic refuse;
  logic abort;

  // core side
  core_state_t core_state;
  logic ack_q;
  logic core_ready_q;
  logic [1:0] core_settle_q;
  logic core_write_q;
  logic [11:0] core_addr_q;
  logic [31:0] core_wdata_q;
  logic [31:0] core_rdata_q;
  logic core_slverr_q;
  logic req_sync;
  logic capture;
  logic take;
  logic accept;
  logic mapped;
  logic [31:0] read_value;

  // registers
  logic [3:0] corr_increment_q;
  logic [3:0] event_increment_q;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [COUNTERS-1:0] counter_clear;
  logic [17:0] inject_q;
  logic [31:0] scratch_q;
  logic inject_write;
  logic scratch_write;

  // crossings
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_q),
    .q(req_sync)
  );

  sync_2ff u_ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(ack_q),
    .q(ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(core_ready_q),
    .q(ready_sync)
  );

  // apb handshake
  // a synchronizer reads 0 for two edges after its reset whatever its input is, so
  // neither side trusts the other's level until its settle register has filled
  assign apb_settled = apb_settle_q[1];
  assign apb_open = apb_psel & ~(apb_penable & pready_q);
  assign launch = ~req_q & apb_open & apb_settled & ready_sync & ~ack_sync;
  assign refuse = ~req_q & apb_open & apb_settled & ~ready_sync;
  assign finish = req_q & ack_sync;
  assign abort = req_q & ~ack_sync & ~ready_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_settle_q <= 2'b00;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      apb_settle_q <= {apb_settle_q[0], 1'b1};
      req_q <= launch | (req_q & ~finish & ~abort);
      pready_q <= refuse | finish | abort;
      pslverr_q <= refuse | abort | (finish & core_slverr_q);
    end
  end

  // held request, stable from req rising until ack is seen
  always_ff @(posedge pclk) begin
    if (launch) begin
      apb_write_q <= apb_pwrite;
      apb_addr_q <= apb_paddr;
      apb_wdata_q <= apb_pwdata;
    end
  end

  // read data, taken once ack is seen
  always_ff @(posedge pclk) begin
    if (refuse | finish | abort) begin
      apb_rdata_q <= finish ? core_rdata_q : 32'd0;
    end
  end

  assign apb_prdata = apb_rdata_q;
  assign apb_pready = pready_q & presetn;
  assign apb_pslverr = pslverr_q & presetn;

  // core handshake
  assign capture = (core_state == CORE_IDLE) & req_sync;
  assign take = core_state == CORE_TAKE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_settle_q <= 2'b00;
      core_ready_q <= 1'b0;
      core_state <= CORE_DONE;
      ack_q <= 1'b0;
    end else begin
      core_settle_q <= {core_settle_q[0], 1'b1};

      // one local flop drives the ready synchronizer
      core_ready_q <= core_ready;

      case (core_state)
        CORE_IDLE: begin
          if (req_sync) begin
            core_state <= CORE_TAKE;
          end
        end
        CORE_TAKE: begin
          core_state <= CORE_DONE;
          ack_q <= 1'b1;
        end
        default: begin
          if (core_settle_q[1] & ~req_sync) begin
            core_state <= CORE_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      core_write_q <= apb_write_q;
      core_addr_q <= apb_addr_q;
      core_wdata_q <= apb_wdata_q;
    end
  end

  // access
  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    case (core_addr_q)
      ADDR_CAPABILITY: read_value = CAPABILITY;
      ADDR_STATUS: read_value = {12'd0, slot, free_pages, core_ready_q};
      ADDR_COUNTER: read_value = counter_value[0];
      ADDR_COUNTER + 12'h004: read_value = counter_value[1];
      ADDR_COUNTER + 12'h008: read_value = counter_value[2];
      ADDR_COUNTER + 12'h00C: read_value = counter_value[3];
      ADDR_COUNTER + 12'h010: read_value = counter_value[4];
      ADDR_ECC_INJECT: read_value = {14'd0, inject_q};
      ADDR_SCRATCH: read_value = scratch_q;
      default: mapped = 1'b0;
    endcase
  end

  // nothing takes effect while the core clears its tables
  assign accept = take & core_ready_q;

  always_ff @(posedge clk) begin
    if (take) begin
      core_rdata_q <= accept ? read_value : 32'd0;
      core_slverr_q <= ~(accept & mapped);
    end
  end

  // counters
  // the increments are registered before the adders because their sources are placed
  // far from this block, so an increment counts one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_increment_q <= 4'd0;
      event_increment_q <= 4'd0;
    end else begin
      corr_increment_q <= ecc_corr_inc;
      event_increment_q <= {transmitted_inc, evicted_inc, crc_fail_inc, ecc_uncorr_inc};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [3:0] increment;
    logic [32:0] sum;
    logic [31:0] count_q;

    if (i == 0) begin : g_corrected
      assign increment = corr_increment_q;
    end else begin : g_event
      assign increment = {3'd0, event_increment_q[i-1]};
    end

    assign sum = {1'b0, count_q} + {29'd0, increment};
    assign counter_clear[i] = accept & core_write_q & (core_addr_q == ADDR_COUNTER + 12'(4 * i));
    assign counter_value[i] = count_q;

    // a write loads the increment of its own cycle, so that none is lost to a clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 32'd0;
      end else if (counter_clear[i]) begin
        count_q <= {28'd0, increment};
      end else if (sum[32]) begin
        count_q <= 32'hFFFF_FFFF;
      end else begin
        count_q <= sum[31:0];
      end
    end
  end

  // error injection and scratch
  assign inject_write = accept & core_write_q & (core_addr_q == ADDR_ECC_INJECT);
  assign scratch_write = accept & core_write_q & (core_addr_q == ADDR_SCRATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q <= 18'd0;
      scratch_q <= 32'd0;
    end else begin
      if (inject_write) begin
        inject_q <= core_wdata_q[17:0];
      end else if (inj_done) begin
        inject_q[0] <= 1'b0;
      end
      if (scratch_write) begin
        scratch_q <= core_wdata_q;
      end
    end
  end

  assign inj_arm = inject_q[0];
  assign inj_bank = inject_q[4:1];
  assign inj_bit_a = inject_q[10:5];
  assign inj_bit_b = inject_q[16:11];
  assign inj_double = inject_q[17];

endmodule
