module belay_harq
  import belay_pkg::*;
#(
  parameter int ENGINES = 1
) (
  input logic clk,
  input logic rst_n,

  // ingest stream, west
  input logic [127:0] ingest_tdata,
  input logic [15:0] ingest_tkeep,
  input logic ingest_tuser,
  input logic ingest_tlast,
  input logic ingest_tvalid,
  output logic ingest_tready,

  // commands, west
  input logic [63:0] cmd_data,
  input logic cmd_valid,
  output logic cmd_ready,

  // events, west
  output logic [31:0] event_tdata,
  output logic event_tvalid,
  input logic event_tready,

  // output stream, east
  output logic [127:0] out_tdata,
  output logic [15:0] out_tkeep,
  output logic [15:0] out_tuser,
  output logic out_tlast,
  output logic out_tvalid,
  input logic out_tready,

  // apb, south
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

  // scan, south
  input logic scan_en,
  input logic scan_mode,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_rst (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync u_apb_rst (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(scan_mode),
    .rst_n(apb_rst_n)
  );

  // inter-unit nets
  logic core_ready;

  logic adm_valid;
  block_desc_t adm_desc;
  logic adm_ready;

  logic pg_valid;
  logic [7:0] pg_page;
  logic pg_pop;

  logic wr_valid;
  logic [127:0] wr_data;
  logic [10:0] wr_addr;
  logic [1:0] wr_group;
  logic wr_busy;

  logic end_valid;
  block_end_t end_info;
  logic end_ready;

  logic ing_ev_valid;
  logic [31:0] ing_ev_data;
  logic ing_ev_ready;

  logic seg_ev_valid;
  logic [31:0] seg_ev_data;
  logic seg_ev_ready;

  logic rd_valid;
  logic [10:0] rd_addr;
  logic rd_data_valid;
  logic [383:0] rd_data;
  logic rd_uncorrectable;
  logic [3:0] rd_bad_bank;
  logic [3:0] rd_corrected;

  logic inj_arm;
  logic [3:0] inj_bank;
  logic [5:0] inj_bit_a;
  logic [5:0] inj_bit_b;
  logic inj_double;
  logic inj_done;

  logic lk_valid;
  logic [7:0] lk_page;
  logic lk_ready;
  logic lk_resp_valid;
  logic [7:0] lk_next;

  logic job_valid;
  job_t job;
  logic job_ready;

  logic cbw_valid;
  logic [5:0] cbw_addr;
  logic [383:0] cbw_data;

  logic cbr_valid;
  logic [5:0] cbr_addr;
  logic [383:0] cbr_data;

  logic cb_valid;
  cb_desc_t cb_desc;
  logic cb_ready;
  logic [1:0] half_free;

  logic cw_valid;
  logic [383:0] cw_data;
  logic [6:0] cw_col;
  logic cw_first;
  cb_desc_t cw_desc;
  logic cw_ready;
  logic cb_done;

  logic txd_valid;
  logic [7:0] txd_process;
  logic [1:0] txd_rv;

  logic [8:0] free_pages;
  logic [9:0] slot;
  logic crc_fail_inc;
  logic evicted_inc;
  logic transmitted_inc;

  logic ingest_tready_int;
  logic cmd_ready_int;
  logic event_tvalid_int;
  logic out_tvalid_int;

  // ingest
  ingest_port u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready_int),
    .adm_valid(adm_valid),
    .adm_desc(adm_desc),
    .adm_ready(adm_ready),
    .pg_valid(pg_valid),
    .pg_page(pg_page),
    .pg_pop(pg_pop),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_addr(wr_addr),
    .wr_group(wr_group),
    .wr_busy(wr_busy),
    .end_valid(end_valid),
    .end_info(end_info),
    .end_ready(end_ready),
    .ev_valid(ing_ev_valid),
    .ev_data(ing_ev_data),
    .ev_ready(ing_ev_ready)
  );

  // page store
  pstore u_pstore (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_mode),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_addr(wr_addr),
    .wr_group(wr_group),
    .wr_busy(wr_busy),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_uncorrectable(rd_uncorrectable),
    .rd_bad_bank(rd_bad_bank),
    .rd_corrected(rd_corrected),
    .inj_arm(inj_arm),
    .inj_bank(inj_bank),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .inj_double(inj_double),
    .inj_done(inj_done)
  );

  // process control
  harq_ctrl u_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_mode),
    .core_ready(core_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_int),
    .event_tdata(event_tdata),
    .event_tvalid(event_tvalid_int),
    .event_tready(event_tready),
    .adm_valid(adm_valid),
    .adm_desc(adm_desc),
    .adm_ready(adm_ready),
    .pg_valid(pg_valid),
    .pg_page(pg_page),
    .pg_pop(pg_pop),
    .end_valid(end_valid),
    .end_info(end_info),
    .end_ready(end_ready),
    .ing_ev_valid(ing_ev_valid),
    .ing_ev_data(ing_ev_data),
    .ing_ev_ready(ing_ev_ready),
    .seg_ev_valid(seg_ev_valid),
    .seg_ev_data(seg_ev_data),
    .seg_ev_ready(seg_ev_ready),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_ready(lk_ready),
    .lk_resp_valid(lk_resp_valid),
    .lk_next(lk_next),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .txd_valid(txd_valid),
    .txd_process(txd_process),
    .txd_rv(txd_rv),
    .free_pages(free_pages),
    .slot(slot),
    .crc_fail_inc(crc_fail_inc),
    .evicted_inc(evicted_inc),
    .transmitted_inc(transmitted_inc)
  );

  // encode chain
  segmenter u_seg (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_mode),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_ready(lk_ready),
    .lk_resp_valid(lk_resp_valid),
    .lk_next(lk_next),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_uncorrectable(rd_uncorrectable),
    .rd_bad_bank(rd_bad_bank),
    .cbw_valid(cbw_valid),
    .cbw_addr(cbw_addr),
    .cbw_data(cbw_data),
    .cb_valid(cb_valid),
    .cb_desc(cb_desc),
    .cb_ready(cb_ready),
    .half_free(half_free),
    .ev_valid(seg_ev_valid),
    .ev_data(seg_ev_data),
    .ev_ready(seg_ev_ready)
  );

  cb_buffer u_cbbuf (
    .clk(clk),
    .test_en(scan_mode),
    .cbw_valid(cbw_valid),
    .cbw_addr(cbw_addr),
    .cbw_data(cbw_data),
    .cbr_valid(cbr_valid),
    .cbr_addr(cbr_addr),
    .cbr_data(cbr_data)
  );

  ldpc_enc #(
    .ENGINES(ENGINES)
  ) u_enc (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_mode),
    .cb_valid(cb_valid),
    .cb_desc(cb_desc),
    .cb_ready(cb_ready),
    .cbr_valid(cbr_valid),
    .cbr_addr(cbr_addr),
    .cbr_data(cbr_data),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_col(cw_col),
    .cw_first(cw_first),
    .cw_desc(cw_desc),
    .cw_ready(cw_ready),
    .cb_done(cb_done)
  );

  rate_match u_rm (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_mode),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_col(cw_col),
    .cw_first(cw_first),
    .cw_desc(cw_desc),
    .cw_ready(cw_ready),
    .cb_done(cb_done),
    .half_free(half_free),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tuser(out_tuser),
    .out_tlast(out_tlast),
    .out_tvalid(out_tvalid_int),
    .out_tready(out_tready),
    .txd_valid(txd_valid),
    .txd_process(txd_process),
    .txd_rv(txd_rv)
  );

  // registers
  apb_regs #(
    .ENGINES(ENGINES)
  ) u_apb (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .free_pages(free_pages),
    .slot(slot),
    .ecc_corr_inc(rd_corrected),
    .ecc_uncorr_inc(rd_uncorrectable),
    .crc_fail_inc(crc_fail_inc),
    .evicted_inc(evicted_inc),
    .transmitted_inc(transmitted_inc),
    .inj_arm(inj_arm),
    .inj_bank(inj_bank),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .inj_double(inj_double),
    .inj_done(inj_done)
  );

  // handshake outputs close with the reset synchronizer
  assign ingest_tready = ingest_tready_int & core_rst_n;
  assign cmd_ready = cmd_ready_int & core_rst_n;
  assign event_tvalid = event_tvalid_int & core_rst_n;
  assign out_tvalid = out_tvalid_int & core_rst_n;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
