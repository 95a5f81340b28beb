module harq_ctrl
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_en,
  output logic core_ready,

  // commands and events
  input logic [63:0] cmd_data,
  input logic cmd_valid,
  output logic cmd_ready,
  output logic [31:0] event_tdata,
  output logic event_tvalid,
  input logic event_tready,

  // ingest port
  input logic adm_valid,
  input block_desc_t adm_desc,
  output logic adm_ready,
  output logic pg_valid,
  output logic [7:0] pg_page,
  input logic pg_pop,
  input logic end_valid,
  input block_end_t end_info,
  output logic end_ready,
  input logic ing_ev_valid,
  input logic [31:0] ing_ev_data,
  output logic ing_ev_ready,

  // segmenter
  input logic seg_ev_valid,
  input logic [31:0] seg_ev_data,
  output logic seg_ev_ready,
  input logic lk_valid,
  input logic [7:0] lk_page,
  output logic lk_ready,
  output logic lk_resp_valid,
  output logic [7:0] lk_next,
  output logic job_valid,
  output job_t job,
  input logic job_ready,

  // rate matcher
  input logic txd_valid,
  input logic [7:0] txd_process,
  input logic [1:0] txd_rv,

  // status and counters
  output logic [8:0] free_pages,
  output logic [9:0] slot,
  output logic crc_fail_inc,
  output logic evicted_inc,
  output logic transmitted_inc
);

  logic table_init_done;
  logic link_init_done;
  logic slot_tick;
  logic op_valid;
  logic [1:0] op_kind;
  transmit_t op_fields;
  logic op_ready;
  logic cmd_ev_valid;
  logic [31:0] cmd_ev_data;
  logic cmd_ev_ready;
  logic queue_full;
  logic grant_valid;
  transmit_t grant_fields;
  logic grant_ready;
  logic push_valid;
  transmit_t push_fields;
  logic push_stored;
  logic bcast_valid;
  logic [7:0] bcast_process;
  logic [8:0] avail;
  logic rel_valid;
  logic [1:0] rel_kind;
  logic [7:0] rel_first;
  logic [7:0] rel_last;
  logic [8:0] rel_pages;
  logic rel_ready;
  logic [8:0] acct_add;
  logic [8:0] acct_sub;
  logic ctrl_ev_valid;
  logic [31:0] ctrl_ev_data;
  logic ctrl_ev_ready;

  // both tables cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= table_init_done & link_init_done;
    end
  end

  assign free_pages = avail;

  cmd_port u_cmd (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .admission_wait(adm_valid),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_fields(op_fields),
    .op_ready(op_ready),
    .ev_valid(cmd_ev_valid),
    .ev_data(cmd_ev_data),
    .ev_ready(cmd_ev_ready)
  );

  proc_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .init_done(table_init_done),
    .slot(slot),
    .slot_tick(slot_tick),
    .op_valid(op_valid & core_ready),
    .op_kind(op_kind),
    .op_fields(op_fields),
    .op_ready(op_ready),
    .adm_valid(adm_valid),
    .adm_desc(adm_desc),
    .adm_ready(adm_ready),
    .end_valid(end_valid),
    .end_info(end_info),
    .end_ready(end_ready),
    .txd_valid(txd_valid),
    .txd_process(txd_process),
    .txd_rv(txd_rv),
    .queue_full(queue_full),
    .grant_valid(grant_valid),
    .grant_fields(grant_fields),
    .grant_ready(grant_ready),
    .push_valid(push_valid),
    .push_fields(push_fields),
    .push_stored(push_stored),
    .bcast_valid(bcast_valid),
    .bcast_process(bcast_process),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .avail(avail),
    .rel_valid(rel_valid),
    .rel_kind(rel_kind),
    .rel_first(rel_first),
    .rel_last(rel_last),
    .rel_pages(rel_pages),
    .rel_ready(rel_ready),
    .acct_add(acct_add),
    .acct_sub(acct_sub),
    .ev_valid(ctrl_ev_valid),
    .ev_data(ctrl_ev_data),
    .ev_ready(ctrl_ev_ready),
    .crc_fail_inc(crc_fail_inc),
    .evicted_inc(evicted_inc),
    .transmitted_inc(transmitted_inc)
  );

  page_alloc u_pages (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .init_done(link_init_done),
    .pg_valid(pg_valid),
    .pg_page(pg_page),
    .pg_pop(pg_pop),
    .rel_valid(rel_valid),
    .rel_kind(rel_kind),
    .rel_first(rel_first),
    .rel_last(rel_last),
    .rel_pages(rel_pages),
    .rel_ready(rel_ready),
    .acct_add(acct_add),
    .acct_sub(acct_sub),
    .avail(avail),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_ready(lk_ready),
    .lk_resp_valid(lk_resp_valid),
    .lk_next(lk_next)
  );

  sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .slot_tick(slot_tick),
    .slot(slot),
    .push_valid(push_valid),
    .push_fields(push_fields),
    .push_stored(push_stored),
    .bcast_valid(bcast_valid),
    .bcast_process(bcast_process),
    .queue_full(queue_full),
    .grant_valid(grant_valid),
    .grant_fields(grant_fields),
    .grant_ready(grant_ready)
  );

  event_port u_events (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .core_ready(core_ready),
    .event_tdata(event_tdata),
    .event_tvalid(event_tvalid),
    .event_tready(event_tready),
    .ctrl_valid(ctrl_ev_valid),
    .ctrl_data(ctrl_ev_data),
    .ctrl_ready(ctrl_ev_ready),
    .ing_valid(ing_ev_valid),
    .ing_data(ing_ev_data),
    .ing_ready(ing_ev_ready),
    .seg_valid(seg_ev_valid),
    .seg_data(seg_ev_data),
    .seg_ready(seg_ev_ready),
    .cmd_valid(cmd_ev_valid),
    .cmd_data(cmd_ev_data),
    .cmd_ready(cmd_ev_ready)
  );

endmodule
