`timescale 1ns/1ps

module segmenter_tb;

  import belay_pkg::*;

  localparam int MAX_JOBS = 256;
  localparam int MAX_READS = 8192;
  localparam int MAX_CBS = 1024;
  localparam int MAX_COLUMNS = 22 * MAX_CBS;
  localparam int MAX_EVENTS = 1024;

  // run options
  string vectors;
  int latency;
  int reset_at;
  bit throughput;
  int ready_percent;
  int unsigned seed;

  // vectors
  logic [383:0] store [2048];
  logic [7:0] ecc [2048];
  logic [7:0] link [256];
  logic [82:0] job_mem [MAX_JOBS];
  logic [47:0] info_mem [MAX_JOBS];
  logic [10:0] read_mem [MAX_READS];
  logic [104:0] desc_mem [MAX_CBS];
  logic [383:0] column_mem [MAX_COLUMNS];
  logic [31:0] event_mem [MAX_EVENTS];
  logic [31:0] count_mem [4];
  int job_count;
  int read_count;
  int cb_count;
  int event_count;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  logic job_valid = 1'b0;
  job_t job;
  logic job_ready;
  logic lk_valid;
  logic [7:0] lk_page;
  logic lk_ready = 1'b0;
  logic lk_resp_valid = 1'b0;
  logic [7:0] lk_next = '0;
  logic rd_valid;
  logic [10:0] rd_addr;
  logic rd_data_valid;
  logic [383:0] rd_data;
  logic rd_uncorrectable;
  logic [3:0] rd_bad_bank;
  logic cbw_valid;
  logic [5:0] cbw_addr;
  logic [383:0] cbw_data;
  logic cb_valid;
  cb_desc_t cb_desc;
  logic cb_ready = 1'b0;
  logic [1:0] half_free = '0;
  logic ev_valid;
  logic [31:0] ev_data;
  logic ev_ready = 1'b0;

  segmenter dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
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
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready)
  );

  always #0.5 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // progress through the vectors
  int job_next = 0;
  int read_next = 0;
  int cb_next = 0;
  int column_next = 0;
  int event_next = 0;
  int resets = 0;
  int half_base = 0;

  // jobs, offered in order with random gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        job_next = job_next + 1;
      end
      if ((!job_valid || job_ready) && job_next < job_count && (throughput || chance(30))) begin
        job_valid <= 1'b1;
        job <= job_t'(job_mem[job_next]);
      end else if (job_valid && job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  // page store: rows come back with the read latency, data unknown between them
  logic [11:0] read_pipe [8];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) read_pipe[i] <= '0;
    end else begin
      read_pipe[0] <= {rd_valid, rd_addr};
      for (int i = 1; i < 8; i++) read_pipe[i] <= read_pipe[i - 1];
    end
  end

  logic [11:0] read_out;

  assign read_out = read_pipe[latency - 2];
  assign rd_data_valid = read_out[11];
  assign rd_data = read_out[11] ? store[read_out[10:0]] : 'x;
  assign rd_uncorrectable = read_out[11] ? ecc[read_out[10:0]][4] : 1'bx;
  assign rd_bad_bank = read_out[11] ? ecc[read_out[10:0]][3:0] : 'x;

  logic rd_valid_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      if (rd_valid_before) fail("reads in two consecutive cycles");
      if (read_next >= read_count) begin
        fail($sformatf("read of row %h past the end of the reads", rd_addr));
      end else if (rd_addr !== read_mem[read_next]) begin
        fail($sformatf("read %0d of row %h, expected %h", read_next, rd_addr, read_mem[read_next]));
      end
      read_next = read_next + 1;
    end
    rd_valid_before <= rst_n && rd_valid;
  end

  // link table, one lookup at a time with a random answer delay
  int lookup_wait = 0;
  logic [7:0] lookup_page;
  logic lookup_open = 1'b0;
  logic [7:0] lk_page_held;
  logic lk_waiting = 1'b0;

  always @(posedge clk) begin
    lk_resp_valid <= 1'b0;
    if (!rst_n) begin
      lookup_open <= 1'b0;
      lk_ready <= 1'b0;
      lk_waiting <= 1'b0;
    end else begin
      if (lk_waiting && (!lk_valid || lk_page !== lk_page_held)) fail("lookup withdrawn or changed before lk_ready");
      lk_waiting <= lk_valid && !lk_ready;
      lk_page_held <= lk_page;
      if (lk_valid && lk_ready) begin
        if (lookup_open) fail("second lookup while one is open");
        lookup_open <= 1'b1;
        lookup_page <= lk_page;
        lookup_wait <= 1 + $urandom % (throughput ? 3 : 12);
      end else if (lookup_open) begin
        if (lookup_wait == 1) begin
          lk_resp_valid <= 1'b1;
          lk_next <= link[lookup_page];
          lookup_open <= 1'b0;
        end
        lookup_wait <= lookup_wait - 1;
      end
      lk_ready <= throughput || chance(60);
    end
  end

  // code-block buffer and its two halves
  logic [383:0] buffer [64];
  logic [63:0] written = '0;
  bit half_owned [2];
  int half_timer [2];

  always @(posedge clk) begin
    half_free <= '0;
    if (!rst_n) begin
      written <= '0;
      half_owned[0] = 1'b0;
      half_owned[1] = 1'b0;
    end else begin
      if (cbw_valid) begin
        if ($isunknown({cbw_addr, cbw_data})) fail("buffer write with unknown bits");
        if (half_owned[cbw_addr[5]]) fail($sformatf("write of row %0d while its half is not released", cbw_addr));
        buffer[cbw_addr] <= cbw_data;
        written[cbw_addr] <= 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_owned[h]) begin
          if (half_timer[h] == 0) begin
            half_free[h] <= 1'b1;
            half_owned[h] = 1'b0;
          end else begin
            half_timer[h]--;
          end
        end
      end
    end
  end

  // control outputs are known from the first edge after reset
  logic out_of_reset = 1'b0;

  always @(posedge clk) begin
    out_of_reset <= rst_n;
    if (out_of_reset && rst_n && $isunknown({job_ready, lk_valid, rd_valid, cbw_valid, cb_valid, ev_valid})) begin
      fail("unknown control output");
    end
  end

  // cycles in which a read is due but its page is not known yet
  int lookup_waits = 0;

  always @(posedge clk) begin
    if (rst_n && dut.cb_state == dut.CB_RUN && dut.reads_left != 0 && dut.held != 3'd4 && dut.events_clear && !rd_valid
        && dut.u_reader.row == 3'd7 && !dut.u_reader.next_page_valid) begin
      lookup_waits++;
    end
  end

  // code blocks handed over
  cb_desc_t desc_held;
  logic cb_waiting = 1'b0;
  int handoff_cycle [$];

  task automatic check_cb();
    cb_desc_t expected;
    int columns;
    int half;
    // halves alternate from half 0 after every reset
    expected = cb_desc_t'(desc_mem[cb_next]);
    expected.half = 1'((cb_next - half_base) % 2);
    if ($isunknown(cb_desc)) fail("descriptor with unknown bits");
    if (cb_desc !== expected) begin
      fail($sformatf("code block %0d descriptor %h, expected %h", cb_next, cb_desc, expected));
      $display("  got      er %0d k0 %0d ncb %0d k %0d k' %0d zc %0d ils %0d half %0d first %0d last %0d", cb_desc.er,
        cb_desc.k0, cb_desc.ncb, cb_desc.k, cb_desc.kprime, cb_desc.zc, cb_desc.ils, cb_desc.half, cb_desc.first_cb, cb_desc.last_cb);
      $display("  expected er %0d k0 %0d ncb %0d k %0d k' %0d zc %0d ils %0d half %0d first %0d last %0d", expected.er,
        expected.k0, expected.ncb, expected.k, expected.kprime, expected.zc, expected.ils, expected.half, expected.first_cb,
        expected.last_cb);
    end
    columns = expected.bg2 ? 10 : 22;
    half = int'(expected.half);
    for (int j = 0; j < columns; j++) begin
      if (!written[32 * half + j]) begin
        fail($sformatf("code block %0d column %0d not written", cb_next, j));
      end else if (buffer[32 * half + j] !== column_mem[column_next + j]) begin
        fail($sformatf("code block %0d column %0d differs\n  got      %h\n  expected %h", cb_next, j, buffer[32 * half + j],
          column_mem[column_next + j]));
      end
    end
    for (int j = 0; j < 32; j++) written[32 * half + j] = 1'b0;
    half_owned[half] = 1'b1;
    half_timer[half] = throughput ? 0 : $urandom % 300;
    column_next += columns;
    cb_next++;
    handoff_cycle.push_back(cycle);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (cb_waiting && (!cb_valid || cb_desc !== desc_held)) fail("code block withdrawn or changed before cb_ready");
      if (cb_valid && cb_ready) begin
        if (cb_next >= cb_count) fail("code block past the end");
        else check_cb();
      end
      cb_waiting <= cb_valid && !cb_ready;
      desc_held <= cb_desc;
      cb_ready <= throughput || chance(ready_percent);
    end else begin
      cb_waiting <= 1'b0;
      cb_ready <= 1'b0;
    end
  end

  // events
  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_valid && ev_ready) begin
        if (event_next >= event_count) fail($sformatf("unexpected event %h", ev_data));
        else if (ev_data !== event_mem[event_next]) fail($sformatf("event %h, expected %h", ev_data, event_mem[event_next]));
        event_next++;
      end
      ev_ready <= throughput || chance(ready_percent);
    end else begin
      ev_ready <= 1'b0;
    end
  end

  // a core reset in mid-run: the job of the next code block starts again
  task automatic restart();
    int job_index;
    job_index = 0;
    for (int i = 0; i < job_count; i++) begin
      if (int'(info_mem[i][31:16]) <= cb_next) job_index = i;
    end
    job_next = job_index;
    read_next = int'(info_mem[job_index][15:0]);
    cb_next = int'(info_mem[job_index][31:16]);
    event_next = int'(info_mem[job_index][47:32]);
    half_base = cb_next;
    column_next = 0;
    for (int i = 0; i < cb_next; i++) begin
      column_next += desc_mem[i][10] ? 10 : 22;
    end
    $display("reset at cycle %0d, job %0d starts again at code block %0d", cycle, job_index, cb_next);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "vectors";
    if (!$value$plusargs("latency=%d", latency)) latency = 5;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 50;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    throughput = $test$plusargs("throughput");
    void'($urandom(seed));

    $readmemh({vectors, "/seg_store.hex"}, store);
    $readmemh({vectors, "/seg_ecc.hex"}, ecc);
    $readmemh({vectors, "/seg_link.hex"}, link);
    $readmemh({vectors, "/seg_jobs.hex"}, job_mem);
    $readmemh({vectors, "/seg_info.hex"}, info_mem);
    $readmemh({vectors, "/seg_reads.hex"}, read_mem);
    $readmemh({vectors, "/seg_desc.hex"}, desc_mem);
    $readmemh({vectors, "/seg_cols.hex"}, column_mem);
    $readmemh({vectors, "/seg_events.hex"}, event_mem);
    $readmemh({vectors, "/seg_counts.hex"}, count_mem);
    job_count = count_mem[0];
    read_count = count_mem[1];
    cb_count = count_mem[2];
    event_count = count_mem[3];
    if (job_count == 0 || cb_count == 0) begin
      $display("no vectors in %s", vectors);
      $display("UNIT FAIL");
      $finish;
    end
    $display("segmenter: %0d jobs, %0d code blocks, %0d events, read latency %0d", job_count, cb_count, event_count, latency);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    if (reset_at > 0) begin
      fork
        begin
          wait (cycle == reset_at);
          @(negedge clk);
          rst_n = 1'b0;
          restart();
          resets++;
          repeat (3) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join_none
    end

    fork
      begin
        wait (cb_next == cb_count && event_next == event_count && read_next == read_count && job_next == job_count);
        repeat (400) @(posedge clk);
      end
      begin
        while (cycle < 400000) @(posedge clk);
        fail($sformatf("timeout: job %0d, read %0d, code block %0d, event %0d", job_next, read_next, cb_next, event_next));
      end
    join_any

    if (cb_next != cb_count || event_next != event_count || read_next != read_count || job_next != job_count) begin
      fail($sformatf("ended at job %0d of %0d, read %0d of %0d, code block %0d of %0d, event %0d of %0d", job_next, job_count,
        read_next, read_count, cb_next, cb_count, event_next, event_count));
    end
    if (cb_valid || rd_valid || ev_valid || lk_valid) fail("activity after the last code block");

    if (throughput && handoff_cycle.size() > 1) begin
      int worst;
      real mean;
      worst = 0;
      for (int i = 1; i < handoff_cycle.size(); i++) begin
        if (handoff_cycle[i] - handoff_cycle[i - 1] > worst) worst = handoff_cycle[i] - handoff_cycle[i - 1];
      end
      mean = real'(handoff_cycle[handoff_cycle.size() - 1] - handoff_cycle[0]) / real'(handoff_cycle.size() - 1);
      $display("FIGURE seg_cb_cycles %0.1f", mean);
      $display("FIGURE seg_cb_cycles_worst %0d", worst);
    end

    $display("FIGURE seg_lookup_waits %0d", lookup_waits);
    if (lookup_waits != 0) fail($sformatf("reads waited %0d cycles for the chain lookup", lookup_waits));
    $display("cycles %0d, code blocks %0d, resets %0d, errors %0d", cycle, cb_next, resets, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
