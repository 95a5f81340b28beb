module ldpc_enc
  import belay_pkg::cb_desc_t;
#(
  parameter int ENGINES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // code-block handoff
  input logic cb_valid,
  input cb_desc_t cb_desc,
  output logic cb_ready,

  // code-block buffer read
  output logic cbr_valid,
  output logic [5:0] cbr_addr,
  input logic [383:0] cbr_data,

  // codeword bus
  output logic cw_valid,
  output logic [383:0] cw_data,
  output logic [6:0] cw_col,
  output logic cw_first,
  output cb_desc_t cw_desc,
  input logic cw_ready,
  input logic cb_done
);

  logic accept;
  logic [8:0] zc;
  logic [3:0] zc_shift;
  logic [2:0] set;
  logic advance;
  logic [1:0] cache_load;
  logic [ENGINES-1:0][8:0] high_a;
  logic [ENGINES-1:0][7:0] low_a;
  logic [ENGINES-1:0] op_b;
  logic [ENGINES-1:0][6:0] source_b;
  logic [ENGINES-1:0] op_c;
  logic [ENGINES-1:0] op_d;
  logic [ENGINES-1:0] first_d;
  logic [3:0] slot_load;
  logic [3:0][ENGINES-1:0] slot_engine;
  logic cw_load;
  logic cw_from_read;
  logic [3:0] cw_slot;
  logic [ENGINES-1:0] cw_engine;

  logic [383:0] zc_mask;
  logic [383:0] cache [2];
  logic [3:0][383:0] slot;
  logic [ENGINES-1:0][383:0] acc;
  logic [ENGINES-1:0][383:0] sum;
  logic [383:0] slot_data [4];
  logic [383:0] parity_data;
  logic [383:0] cw_next;

  logic mask_load;
  logic mask_clk;
  logic [1:0] cache_clk;
  logic [3:0] slot_clk;
  logic cw_clk;

  ldpc_seq #(
    .ENGINES(ENGINES)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .cb_valid(cb_valid),
    .cb_desc(cb_desc),
    .cb_ready(cb_ready),
    .desc(cw_desc),
    .accept(accept),
    .cbr_valid(cbr_valid),
    .cbr_addr(cbr_addr),
    .cw_valid(cw_valid),
    .cw_col(cw_col),
    .cw_first(cw_first),
    .cw_ready(cw_ready),
    .cb_done(cb_done),
    .zc(zc),
    .zc_shift(zc_shift),
    .set(set),
    .advance(advance),
    .cache_load(cache_load),
    .high_a(high_a),
    .low_a(low_a),
    .op_b(op_b),
    .source_b(source_b),
    .op_c(op_c),
    .op_d(op_d),
    .first_d(first_d),
    .slot_load(slot_load),
    .slot_engine(slot_engine),
    .cw_load(cw_load),
    .cw_from_read(cw_from_read),
    .cw_slot(cw_slot),
    .cw_engine(cw_engine)
  );

  // low Zc bits of a row, loaded the cycle after the descriptor from the
  // registered Zc
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_load <= 1'b0;
    end else begin
      mask_load <= accept;
    end
  end

  clock_gate u_mask_gate (
    .clk(clk),
    .en(mask_load),
    .test_en(test_en),
    .gclk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int i = 0; i < 384; i++) begin
      zc_mask[i] <= 9'(i) < zc;
    end
  end

  // systematic columns 0 and 1
  for (genvar k = 0; k < 2; k++) begin : g_cache
    clock_gate u_gate (
      .clk(clk),
      .en(cache_load[k]),
      .test_en(test_en),
      .gclk(cache_clk[k])
    );

    logic [383:0] value;

    always_ff @(posedge cache_clk[k]) begin
      value <= cbr_data;
    end

    assign cache[k] = value;
  end

  // core-parity register: lambda sums, then p0 to p3
  for (genvar k = 0; k < 4; k++) begin : g_slot
    always_comb begin
      slot_data[k] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        slot_data[k] |= {384{slot_engine[k][e]}} & sum[e];
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .en(slot_load[k]),
      .test_en(test_en),
      .gclk(slot_clk[k])
    );

    logic [383:0] value;

    always_ff @(posedge slot_clk[k]) begin
      value <= slot_data[k];
    end

    assign slot[k] = value;
  end

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ldpc_engine u_engine (
      .clk(clk),
      .test_en(test_en),
      .advance(advance),
      .zc(zc),
      .zc_shift(zc_shift),
      .set(set),
      .zc_mask(zc_mask),
      .high_a(high_a[e]),
      .low_a(low_a[e]),
      .op_b(op_b[e]),
      .source_b(source_b[e]),
      .read_data(cbr_data),
      .cache0(cache[0]),
      .cache1(cache[1]),
      .slot(slot),
      .op_c(op_c[e]),
      .op_d(op_d[e]),
      .first_d(first_d[e]),
      .sum(sum[e]),
      .acc(acc[e])
    );
  end

  // codeword register
  always_comb begin
    parity_data = '0;
    for (int k = 0; k < 4; k++) begin
      parity_data |= {384{cw_slot[k]}} & slot[k];
    end
    for (int e = 0; e < ENGINES; e++) begin
      parity_data |= {384{cw_engine[e]}} & acc[e];
    end
  end

  assign cw_next = cw_from_read ? cbr_data : parity_data;

  clock_gate u_cw_gate (
    .clk(clk),
    .en(cw_load),
    .test_en(test_en),
    .gclk(cw_clk)
  );

  always_ff @(posedge cw_clk) begin
    cw_data <= cw_next;
  end

endmodule
