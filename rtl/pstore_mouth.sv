module pstore_mouth #(
  parameter logic [31:0][6:0] COLUMNS
) (
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // write broadcast, two lanes
  input logic wr_valid,
  input logic [10:0] wr_addr,
  input logic [77:0] wr_code,
  output logic wr_busy,

  // read address
  input logic rd_valid,
  input logic [10:0] rd_addr,

  // bank pair, even bank in the low half
  output logic bank_ce,
  output logic bank_we,
  output logic [10:0] bank_addr,
  output logic [77:0] bank_wdata,
  input logic [77:0] bank_rdata,

  // decoded lanes
  output logic out_valid,
  output logic [63:0] out_data,
  output logic [1:0] out_corrected,
  output logic [1:0] out_uncorrectable
);

  typedef struct packed {
    logic [10:0] addr;
    logic [77:0] code;
  } write_t;

  typedef struct packed {
    logic [1:0] uncorrectable;
    logic [1:0] corrected;
    logic [63:0] data;
  } decode_t;

  logic mouth_wr_valid_q;
  logic mouth_skid_valid_q;
  logic mouth_rd_valid_q;
  logic bank_read_q;
  logic capture_valid_q;
  logic decode_valid_q;

  write_t mouth_wr_q;
  write_t mouth_skid_q;
  logic [10:0] mouth_rd_addr_q;
  logic [77:0] capture_q;
  decode_t decode_q;

  logic displaced;
  logic station_en;
  logic station_clk;
  logic [1:0] lane_corrected;
  logic [1:0] lane_uncorrectable;
  decode_t decode_d;

  // the station clock runs while a write or read is in flight here, and through reset so that
  // decode_q, which has no reset, is cleared
  assign station_en = wr_valid | mouth_wr_valid_q | rd_valid | bank_read_q | capture_valid_q | decode_valid_q | ~rst_n;

  clock_gate u_station_gate (
    .clk(clk),
    .en(station_en),
    .test_en(test_en),
    .gclk(station_clk)
  );

  // bank port, a read wins and a displaced write goes to the skid
  assign displaced = mouth_wr_valid_q & mouth_rd_valid_q;
  assign bank_ce = mouth_rd_valid_q | mouth_skid_valid_q | mouth_wr_valid_q;
  assign bank_we = ~mouth_rd_valid_q;
  assign bank_addr = mouth_rd_valid_q ? mouth_rd_addr_q : (mouth_skid_valid_q ? mouth_skid_q.addr : mouth_wr_q.addr);
  assign bank_wdata = mouth_skid_valid_q ? mouth_skid_q.code : mouth_wr_q.code;
  assign wr_busy = mouth_wr_valid_q | mouth_skid_valid_q;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mouth_wr_valid_q <= 1'b0;
      mouth_skid_valid_q <= 1'b0;
      mouth_rd_valid_q <= 1'b0;
      bank_read_q <= 1'b0;
      capture_valid_q <= 1'b0;
      decode_valid_q <= 1'b0;
    end else begin
      mouth_wr_valid_q <= wr_valid;
      mouth_skid_valid_q <= displaced;
      mouth_rd_valid_q <= rd_valid;
      bank_read_q <= mouth_rd_valid_q;
      capture_valid_q <= bank_read_q;
      decode_valid_q <= capture_valid_q;
    end
  end

  // sec-ded decode
  for (genvar lane = 0; lane < 2; lane++) begin : gen_decoder
    secded_decoder #(
      .COLUMNS(COLUMNS)
    ) u_decoder (
      .code(capture_q[39*lane +: 39]),
      .data(decode_d.data[32*lane +: 32]),
      .corrected(lane_corrected[lane]),
      .uncorrectable(lane_uncorrectable[lane])
    );
  end

  assign decode_d.corrected = {lane_corrected[1] & lane_corrected[0], lane_corrected[1] ^ lane_corrected[0]};
  assign decode_d.uncorrectable = lane_uncorrectable;

  // station registers
  always_ff @(posedge station_clk) begin
    mouth_wr_q.addr <= wr_addr;
    mouth_wr_q.code <= wr_code;
    mouth_skid_q <= mouth_wr_q;
    mouth_rd_addr_q <= rd_addr;
    capture_q <= bank_rdata;
    decode_q <= capture_valid_q ? decode_d : '0;
  end

  assign out_valid = decode_valid_q;
  assign out_data = decode_q.data;
  assign out_corrected = decode_q.corrected;
  assign out_uncorrectable = decode_q.uncorrectable;

  // both follow from the spacing of reads and of writes to one lane group
  a_read_spacing: assert property (@(posedge clk) disable iff (!rst_n) rd_valid |=> !rd_valid);
  a_write_spacing: assert property (@(posedge clk) disable iff (!rst_n) wr_valid |=> !wr_valid);
  a_skid_alone: assert property (@(posedge clk) disable iff (!rst_n) mouth_skid_valid_q |-> !(mouth_wr_valid_q || mouth_rd_valid_q));

endmodule
