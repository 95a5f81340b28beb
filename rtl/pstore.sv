module pstore
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // ingest writes, one lane group a beat
  input logic wr_valid,
  input logic [127:0] wr_data,
  input logic [10:0] wr_addr,
  input logic [1:0] wr_group,
  output logic wr_busy,

  // segmenter reads, whole rows
  input logic rd_valid,
  input logic [10:0] rd_addr,
  output logic rd_data_valid,
  output logic [383:0] rd_data,
  output logic rd_uncorrectable,
  output logic [3:0] rd_bad_bank,
  output logic [3:0] rd_corrected,

  // error injection
  input logic inj_arm,
  input logic [3:0] inj_bank,
  input logic [5:0] inj_bit_a,
  input logic [5:0] inj_bit_b,
  input logic inj_double,
  output logic inj_done
);

  // hsiao (39,32) columns of the data bits, check bit r has column 1 << r
  function automatic logic [31:0][6:0] hsiao_columns();
    logic [31:0][6:0] columns;
    columns[0] = 7'b0001011;
    columns[1] = 7'b0001101;
    columns[2] = 7'b0001110;
    columns[3] = 7'b0010011;
    columns[4] = 7'b0010101;
    columns[5] = 7'b0010110;
    columns[6] = 7'b0011001;
    columns[7] = 7'b0011010;
    columns[8] = 7'b0011100;
    columns[9] = 7'b0100011;
    columns[10] = 7'b0100101;
    columns[11] = 7'b0100110;
    columns[12] = 7'b0101001;
    columns[13] = 7'b0101010;
    columns[14] = 7'b0101100;
    columns[15] = 7'b0110001;
    columns[16] = 7'b0110010;
    columns[17] = 7'b0110100;
    columns[18] = 7'b1000101;
    columns[19] = 7'b1000110;
    columns[20] = 7'b1001001;
    columns[21] = 7'b1001010;
    columns[22] = 7'b1001100;
    columns[23] = 7'b1010001;
    columns[24] = 7'b1010010;
    columns[25] = 7'b1010100;
    columns[26] = 7'b1011000;
    columns[27] = 7'b1100001;
    columns[28] = 7'b1100010;
    columns[29] = 7'b1100100;
    columns[30] = 7'b1101000;
    columns[31] = 7'b1110000;
    return columns;
  endfunction

  localparam logic [31:0][6:0] HSIAO = hsiao_columns();

  typedef struct packed {
    logic [1:0] group;
    logic [10:0] addr;
    logic [155:0] code;
  } head_t;

  logic head_valid_q;
  head_t head_q;
  logic inj_done_q;

  logic [3:0][38:0] lane_code;
  logic [38:0] flip_mask;
  logic inject;
  logic [155:0] head_code;
  logic head_clk;

  logic [MOUTHS-1:0] mouth_busy;
  logic [MOUTHS-1:0] mouth_valid;
  logic [MOUTHS-1:0][63:0] mouth_data;
  logic [MOUTHS-1:0][1:0] mouth_corrected;
  logic [BANKS-1:0] lane_uncorrectable;
  logic [MOUTHS-1:0] bank_ce;
  logic [MOUTHS-1:0] bank_we;
  logic [MOUTHS-1:0][10:0] bank_addr;
  logic [BANKS-1:0][38:0] bank_wdata;
  logic [BANKS-1:0][38:0] bank_rdata;
  logic [2:0][2:0] pair_corrected;

  // head encode
  for (genvar lane = 0; lane < 4; lane++) begin : gen_encoder
    secded_encoder #(
      .COLUMNS(HSIAO)
    ) u_encoder (
      .data(wr_data[32*lane +: 32]),
      .code(lane_code[lane])
    );
  end

  // bank inj_bank is lane inj_bank[1:0] of lane group inj_bank[3:2]
  assign inject = wr_valid & inj_arm & (inj_bank[3:2] == wr_group);

  always_comb begin
    for (int position = 0; position < 39; position++) begin
      flip_mask[position] = (inj_bit_a == 6'(position)) | (inj_double & (inj_bit_b == 6'(position)));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_code[39*lane +: 39] = lane_code[lane] ^ ((inject && inj_bank[1:0] == 2'(lane)) ? flip_mask : 39'd0);
    end
  end

  // head register
  clock_gate u_head_gate (
    .clk(clk),
    .en(wr_valid),
    .test_en(test_en),
    .gclk(head_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      inj_done_q <= 1'b0;
    end else begin
      head_valid_q <= wr_valid;
      inj_done_q <= inject;
    end
  end

  always_ff @(posedge head_clk) begin
    head_q.group <= wr_group;
    head_q.addr <= wr_addr;
    head_q.code <= head_code;
  end

  assign inj_done = inj_done_q;

  // mouth m serves banks 2m and 2m+1, so it takes lanes 0 and 1 or 2 and 3 of group m/2
  for (genvar mouth = 0; mouth < MOUTHS; mouth++) begin : gen_mouth
    pstore_mouth #(
      .COLUMNS(HSIAO)
    ) u_mouth (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .wr_valid(head_valid_q && head_q.group == 2'(mouth / 2)),
      .wr_addr(head_q.addr),
      .wr_code(head_q.code[78*(mouth % 2) +: 78]),
      .wr_busy(mouth_busy[mouth]),
      .rd_valid(rd_valid),
      .rd_addr(rd_addr),
      .bank_ce(bank_ce[mouth]),
      .bank_we(bank_we[mouth]),
      .bank_addr(bank_addr[mouth]),
      .bank_wdata({bank_wdata[2*mouth+1], bank_wdata[2*mouth]}),
      .bank_rdata({bank_rdata[2*mouth+1], bank_rdata[2*mouth]}),
      .out_valid(mouth_valid[mouth]),
      .out_data(mouth_data[mouth]),
      .out_corrected(mouth_corrected[mouth]),
      .out_uncorrectable(lane_uncorrectable[2*mouth +: 2])
    );
  end

  // banks, bank b holds lane b
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    sram_2048x39 u_bank (
      .clk(clk),
      .test_en(test_en),
      .ce(bank_ce[bank/2]),
      .we(bank_we[bank/2]),
      .addr(bank_addr[bank/2]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  assign wr_busy = head_valid_q | (|mouth_busy);

  // read gather, zero while no row is valid
  assign rd_data_valid = mouth_valid[0];
  assign rd_data = mouth_data;
  assign rd_uncorrectable = |lane_uncorrectable;

  always_comb begin
    rd_bad_bank = 4'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (lane_uncorrectable[bank]) begin
        rd_bad_bank = 4'(bank);
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_corrected[pair] = {1'b0, mouth_corrected[2*pair]} + {1'b0, mouth_corrected[2*pair+1]};
    end
  end

  assign rd_corrected = {1'b0, pair_corrected[0]} + {1'b0, pair_corrected[1]} + {1'b0, pair_corrected[2]};

  // the mouths see every read at the same edges
  a_mouths_together: assert property (@(posedge clk) disable iff (!rst_n) mouth_valid == {MOUTHS{mouth_valid[0]}});

endmodule
