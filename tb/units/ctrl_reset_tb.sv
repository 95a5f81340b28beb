// with CTRL_RESET_BROKEN defined, the gate of queue entry 0 is held off through the first push after a
// reset, and the bench must fail

module ctrl_reset_tb;
  import belay_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  always #0.5 clk = ~clk;

  // unit ports
  logic core_ready;
  logic [63:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] event_tdata;
  logic event_tvalid;
  logic event_tready = 1'b1;
  logic adm_valid = 1'b0;
  block_desc_t adm_desc = '0;
  logic adm_ready;
  logic pg_valid;
  logic [7:0] pg_page;
  logic pg_pop = 1'b0;
  logic end_valid = 1'b0;
  block_end_t end_info = '0;
  logic end_ready;
  logic ing_ev_valid = 1'b0;
  logic [31:0] ing_ev_data = '0;
  logic ing_ev_ready;
  logic seg_ev_valid = 1'b0;
  logic [31:0] seg_ev_data = '0;
  logic seg_ev_ready;
  logic lk_valid = 1'b0;
  logic [7:0] lk_page = '0;
  logic lk_ready;
  logic lk_resp_valid;
  logic [7:0] lk_next;
  logic job_valid;
  job_t job;
  logic job_ready = 1'b0;
  logic txd_valid = 1'b0;
  logic [7:0] txd_process = '0;
  logic [1:0] txd_rv = '0;
  logic [8:0] free_pages;
  logic [9:0] slot;
  logic crc_fail_inc;
  logic evicted_inc;
  logic transmitted_inc;

  harq_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .core_ready(core_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .event_tdata(event_tdata),
    .event_tvalid(event_tvalid),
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

  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR at %0t: %s", $time, msg);
  endfunction

  int cyc = 0;

  always @(posedge clk) cyc <= cyc + 1;

  // reference of the stored blocks
  int page_block [256];
  int block_proc [int];
  bit block_alive [int];
  int block_pages [int][$];
  int cur_block [256];
  int next_id = 0;

  function automatic void reference_reset();
    for (int i = 0; i < 256; i++) begin
      page_block[i] = -1;
      cur_block[i] = -1;
    end
  endfunction

  function automatic void kill_block(int p);
    if (cur_block[p] >= 0) begin
      block_alive[cur_block[p]] = 1'b0;
    end
    cur_block[p] = -1;
  endfunction

  // tags and event words of a round turn stale when the reset is asserted
  bit round_tag [int];
  bit round_word [logic [31:0]];
  bit stale_tag [int];
  bit stale_word [logic [31:0]];

  function automatic void mark_stale();
    foreach (round_tag[t]) stale_tag[t] = 1'b1;
    foreach (round_word[w]) stale_word[w] = 1'b1;
    round_tag.delete();
    round_word.delete();
  endfunction

  // outputs closed from the first reset edge until the sweep ends
  bit reset_window = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_window <= 1'b1;
  end

  always @(negedge clk) begin
    if (reset_window && rst_n && core_ready) begin
      reset_window = 1'b0;
    end else if (reset_window && (core_ready || cmd_ready || event_tvalid || job_valid || adm_ready || end_ready)) begin
      fail($sformatf("output open before the sweep ended (core_ready %b cmd_ready %b event_tvalid %b job_valid %b adm_ready %b end_ready %b)",
                     core_ready, cmd_ready, event_tvalid, job_valid, adm_ready, end_ready));
    end
  end

  // nothing of the pre-reset traffic leaves the unit
  always @(negedge clk) begin
    #0.2;
    if (rst_n) begin
      if (dut.u_sched.grant_valid && dut.u_sched.grant_ready && stale_tag.exists(int'(dut.u_sched.grant_fields.g))) begin
        fail($sformatf("queue granted pre-reset transmit g=%0d (process %0d) after the reset",
                       dut.u_sched.grant_fields.g, dut.u_sched.grant_fields.process));
      end
      if (job_valid && job_ready && stale_tag.exists(int'(job.g))) begin
        fail($sformatf("job of pre-reset transmit g=%0d taken after the reset", job.g));
      end
    end
  end

  // event sink
  logic [31:0] events [$];
  bit event_hold = 1'b0;

  always @(negedge clk) begin
    event_tready = !event_hold;
    #0.1;
    if (event_tvalid && event_tready) begin
      if ($isunknown(event_tdata)) begin
        fail($sformatf("event word %08h has unknown bits", event_tdata));
      end else if (stale_word.exists(event_tdata)) begin
        fail($sformatf("pre-reset event %08h came out after the reset", event_tdata));
      end
      events.push_back(event_tdata);
    end
  end

  task automatic expect_event(logic [3:0] code, int p, int detail);
    int waited = 0;
    logic [31:0] want;
    want = event_word(code, 8'(p), 20'(detail));
    while (events.size() == 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (events.size() == 0) begin
      fail($sformatf("no event, expected %08h", want));
    end else begin
      logic [31:0] got;
      got = events.pop_front();
      if (got !== want) begin
        fail($sformatf("event %08h, expected %08h", got, want));
      end
    end
  endtask

  task automatic expect_quiet(int cycles);
    repeat (cycles) @(negedge clk);
    while (events.size() != 0) begin
      fail($sformatf("unexpected event %08h", events.pop_front()));
    end
  endtask

  // ingest port stand-in
  function automatic int tbs_of(int pages);
    return pages * 3072 - 24 - 8;
  endfunction

  task automatic admit(int p, bit ndi, int pages, int expiry, int nref, output int id);
    @(negedge clk);
    adm_desc = '0;
    adm_desc.process = 8'(p);
    adm_desc.ndi = ndi;
    adm_desc.tbs = 20'(tbs_of(pages));
    adm_desc.bg2 = 1'b0;
    adm_desc.expiry = 10'(expiry);
    adm_desc.nref = 16'(nref);
    adm_desc.pages = 9'(pages);
    adm_valid = 1'b1;
    #0.1;
    while (!adm_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    adm_valid = 1'b0;
    kill_block(p);
    id = next_id++;
    block_proc[id] = p;
    block_alive[id] = 1'b1;
    block_pages[id] = {};
    cur_block[p] = id;
  endtask

  task automatic pop_pages(int id, int count, int gap);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      #0.1;
      while (!pg_valid) begin
        @(negedge clk);
        #0.1;
      end
      if (page_block[pg_page] >= 0 && block_alive[page_block[pg_page]]) begin
        fail($sformatf("page %0d popped while block %0d holds it", pg_page, page_block[pg_page]));
      end
      page_block[pg_page] = id;
      block_pages[id].push_back(pg_page);
      pg_pop = 1'b1;
      @(negedge clk);
      pg_pop = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic finish(int id, logic [1:0] status);
    int n;
    n = block_pages[id].size();
    @(negedge clk);
    end_info.status = status;
    end_info.pages = 9'(n);
    end_info.process = 8'(block_proc[id]);
    end_info.first_page = (n > 0) ? 8'(block_pages[id][0]) : 8'd77;
    end_info.last_page = (n > 0) ? 8'(block_pages[id][n-1]) : 8'd77;
    end_valid = 1'b1;
    #0.1;
    while (!end_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    end_valid = 1'b0;
    if (status != END_OK) begin
      kill_block(block_proc[id]);
    end
  endtask

  task automatic store(int p, bit ndi, int pages, int expiry, output int id);
    admit(p, ndi, pages, expiry, 1000 + p, id);
    pop_pages(id, pages, 1);
    finish(id, END_OK);
  endtask

  // command port stand-in
  function automatic logic [63:0] transmit_word(int p, bit ndi, int rv, int deadline, int tag);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_TRANSMIT;
    word[59:52] = 8'(p);
    word[51] = ndi;
    word[50:49] = 2'(rv);
    word[48:45] = 4'd6;
    word[44:43] = 2'd1;
    word[42:33] = 10'(deadline);
    word[32:12] = 21'(tag);
    return word;
  endfunction

  function automatic logic [63:0] release_word(int p, bit ndi);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_RELEASE;
    word[59:52] = 8'(p);
    word[51] = ndi;
    return word;
  endfunction

  task automatic command(logic [63:0] word);
    int waited = 0;
    @(negedge clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    #0.1;
    while (!cmd_ready && waited < 2000) begin
      @(negedge clk);
      #0.1;
      waited++;
    end
    if (!cmd_ready) begin
      fail($sformatf("command %016h not taken", word));
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic transmit(int p, bit ndi, int rv, int deadline, int tag);
    round_tag[tag] = 1'b1;
    command(transmit_word(p, ndi, rv, deadline, tag));
  endtask

  task automatic free_block(int p, bit ndi);
    command(release_word(p, ndi));
  endtask

  task automatic tick();
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SLOT_TICK;
    command(word);
  endtask

  // segmenter stand-in: takes a job, walks its chain, checks its pages
  bit seg_enable = 1'b1;
  job_t jobs [$];
  job_t inflight [$];

  function automatic int pages_of(job_t j);
    return (int'(j.tbs) + (j.crc16 ? 16 : 24) + 3071) / 3072;
  endfunction

  initial begin
    forever begin
      job_t j;
      int id;
      int cur;
      @(negedge clk);
      job_ready = seg_enable;
      #0.1;
      if (job_valid && job_ready) begin
        j = job;
        @(negedge clk);
        job_ready = 1'b0;
        id = cur_block[j.process];
        if (id < 0 || !block_alive[id]) begin
          fail($sformatf("job for process %0d without a live block", j.process));
        end else begin
          if (j.first_page != 8'(block_pages[id][0])) begin
            fail($sformatf("job first page %0d, block starts at %0d", j.first_page, block_pages[id][0]));
          end
          if (pages_of(j) != block_pages[id].size()) begin
            fail("job size does not match its block");
          end
          cur = j.first_page;
          for (int k = 1; k < pages_of(j); k++) begin
            @(negedge clk);
            lk_page = 8'(cur);
            lk_valid = 1'b1;
            #0.1;
            while (!lk_ready) begin
              @(negedge clk);
              #0.1;
            end
            @(negedge clk);
            lk_valid = 1'b0;
            #0.1;
            while (!lk_resp_valid) begin
              @(negedge clk);
              #0.1;
            end
            cur = lk_next;
          end
        end
        jobs.push_back(j);
        inflight.push_back(j);
      end
    end
  end

  // rate matcher stand-in
  initial begin
    forever begin
      @(negedge clk);
      if (inflight.size() != 0) begin
        job_t j;
        repeat ($urandom_range(3, 12)) @(negedge clk);
        j = inflight.pop_front();
        txd_process = j.process;
        txd_rv = j.rv;
        txd_valid = 1'b1;
        @(negedge clk);
        txd_valid = 1'b0;
      end
    end
  end

  task automatic wait_jobs(int n);
    int waited = 0;
    while (jobs.size() < n && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (jobs.size() < n) begin
      fail($sformatf("%0d jobs, expected %0d", jobs.size(), n));
    end
  endtask

  task automatic wait_free(int n);
    int waited = 0;
    while (free_pages != 9'(n) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (free_pages != 9'(n)) begin
      fail($sformatf("free pages %0d, expected %0d", free_pages, n));
    end
  endtask

  // loading the gated banks
  task automatic load_events(int first_process, int count);
    int waited;
    int want;
    event_hold = 1'b1;
    for (int k = 0; k < count; k++) begin
      round_word[event_word(EV_EMPTY_PROCESS, 8'(first_process + k), 20'(OP_TRANSMIT))] = 1'b1;
      transmit(first_process + k, 1'b0, 0, 5, 5000 + 100 * first_process + k);
    end
    // one word waits in the output register
    want = (count > 17 ? 17 : count) - 1;
    waited = 0;
    while ((int'(dut.u_events.count) != want || !event_tvalid) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (int'(dut.u_events.count) != want || !event_tvalid) begin
      fail($sformatf("event fifo holds %0d words, expected %0d and one at the output", dut.u_events.count, want));
    end
  endtask

  task automatic load_queue(int p, int count, int first_tag);
    int waited;
    int want;
    seg_enable = 1'b0;
    for (int i = 0; i < count; i++) begin
      transmit(p, 1'b0, i % 4, 3 + i, first_tag + i);
    end
    // the first one waits in the job register, and one more can wait in the command port
    want = (count > 33 ? 33 : count) - 1;
    waited = 0;
    while ((int'(dut.u_sched.q_count) != want || !job_valid) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (int'(dut.u_sched.q_count) != want || !job_valid) begin
      fail($sformatf("queue holds %0d transmits, expected %0d and one in the job register", dut.u_sched.q_count, want));
    end
  endtask

  task automatic report_stale_contents(string name);
    int queue_stale = 0;
    int fifo_stale = 0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (stale_tag.exists(int'(dut.u_sched.q_data[i].g))) queue_stale++;
    end
    for (int i = 0; i < 16; i++) begin
      if (stale_word.exists(dut.u_events.mem[i])) fifo_stale++;
    end
    $display("%s: after the reset %0d of %0d queue entries and %0d of 16 fifo entries still hold pre-reset data",
             name, queue_stale, QUEUE_DEPTH, fifo_stale);
    if (queue_stale == 0 || fifo_stale == 0) begin
      fail($sformatf("%s: the gated banks were not loaded before the reset", name));
    end
  endtask

  // reset and the first command
  int release_cycle;
  int ready_cycle;
  int cmd_ready_cycle;
  int accept_cycle;

  task automatic drop_inputs();
    cmd_valid = 1'b0;
    adm_valid = 1'b0;
    end_valid = 1'b0;
    pg_pop = 1'b0;
    lk_valid = 1'b0;
    txd_valid = 1'b0;
    ing_ev_valid = 1'b0;
    seg_ev_valid = 1'b0;
  endtask

  task automatic assert_reset();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    mark_stale();
    drop_inputs();
  endtask

  // the command is presented from the release on (early) or from the first cycle with core_ready high
  task automatic release_reset(int hold, logic [63:0] first_cmd, bit early);
    int waited;
    repeat (hold) @(posedge clk);
    #0.7;
    inflight = {};
    events = {};
    jobs = {};
    reference_reset();
    seg_enable = 1'b1;
    event_hold = 1'b0;
    rst_n = 1'b1;
    release_cycle = cyc;
    ready_cycle = -1;
    cmd_ready_cycle = -1;
    accept_cycle = -1;
    if (early) begin
      cmd_data = first_cmd;
      cmd_valid = 1'b1;
    end
    waited = 0;
    while (accept_cycle < 0 && waited < 400) begin
      @(negedge clk);
      waited++;
      if (core_ready && ready_cycle < 0) begin
        ready_cycle = cyc;
        if (!early) begin
          cmd_data = first_cmd;
          cmd_valid = 1'b1;
        end
      end
      #0.1;
      if (cmd_ready && cmd_ready_cycle < 0) begin
        cmd_ready_cycle = cyc;
      end
      if (cmd_valid && cmd_ready) begin
        accept_cycle = cyc;
      end
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    $display("reset released in cycle R, core_ready in R+%0d, cmd_ready in R+%0d, first command taken in R+%0d",
             ready_cycle - release_cycle, cmd_ready_cycle - release_cycle, accept_cycle - release_cycle);
    if (ready_cycle < 0 || ready_cycle - release_cycle < 256 || ready_cycle - release_cycle > 262) begin
      fail($sformatf("core_ready %0d cycles after the release, expected the 256-cycle sweep", ready_cycle - release_cycle));
    end
    if (cmd_ready_cycle < 0 || cmd_ready_cycle < ready_cycle || cmd_ready_cycle > ready_cycle + 2) begin
      fail($sformatf("cmd_ready first high %0d cycles after core_ready", cmd_ready_cycle - ready_cycle));
    end
    if (accept_cycle != cmd_ready_cycle) begin
      fail("first command not taken in the first cycle with cmd_ready high");
    end
    if (free_pages != 9'd256 || slot != 10'd0) begin
      fail($sformatf("tables not cleared: %0d free pages, slot %0d", free_pages, slot));
    end
  endtask

  // checks after the reset
  task automatic check_after_reset(int p, logic [63:0] first_cmd, logic [3:0] first_code, int first_detail, int tag);
    int id;
    int first_process;
    first_process = int'(first_cmd[59:52]);
    expect_event(EV_CORE_RESET, 0, 0);
    expect_event(first_code, first_process, first_detail);
    expect_quiet(20);

    // the same command later
    command(first_cmd);
    expect_event(first_code, first_process, first_detail);

    // the process of the stale entries is stored again, so a stale entry would make a job
    store(p, 1'b0, 2, 300, id);
    wait_free(254);
`ifdef CTRL_RESET_BROKEN
    force dut.u_sched.g_entry[0].u_gate.en = 1'b0;
`endif
    command(transmit_word(p, 1'b0, 1, 40, tag));
    wait_jobs(1);
    repeat (300) @(negedge clk);
`ifdef CTRL_RESET_BROKEN
    release dut.u_sched.g_entry[0].u_gate.en;
`endif
    if (jobs.size() != 1) begin
      fail($sformatf("%0d jobs for the one transmit after the reset", jobs.size()));
    end else if (jobs[0].g != 21'(tag) || jobs[0].process != 8'(p) || jobs[0].rv != 2'd1) begin
      fail($sformatf("job after the reset: process %0d rv %0d g=%0d, expected process %0d rv 1 g=%0d",
                     jobs[0].process, jobs[0].rv, jobs[0].g, p, tag));
    end
    expect_event(EV_TRANSMIT_DONE, p, 1);
    expect_quiet(20);

    // a transmit that waits for its block is made ready by the block's end, and so would a stale entry
    jobs = {};
    admit(p, 1'b1, 2, 300, 1000 + p, id);
    pop_pages(id, 1, 0);
    command(transmit_word(p, 1'b1, 2, 50, tag + 4));
    repeat (40) @(negedge clk);
    if (jobs.size() != 0) begin
      fail("transmit granted before its block was stored");
    end
    pop_pages(id, 1, 0);
    finish(id, END_OK);
    wait_jobs(1);
    repeat (300) @(negedge clk);
    if (jobs.size() != 1) begin
      fail($sformatf("%0d jobs for the one waiting transmit after the reset", jobs.size()));
    end else if (jobs[0].g != 21'(tag + 4)) begin
      fail($sformatf("waiting transmit: job g=%0d, expected g=%0d", jobs[0].g, tag + 4));
    end
    expect_event(EV_TRANSMIT_DONE, p, 2);
    expect_quiet(20);

    // deadline order over new entries only
    jobs = {};
    seg_enable = 1'b0;
    command(transmit_word(p, 1'b1, 0, 60, tag + 1));
    repeat (20) @(negedge clk);
    command(transmit_word(p, 1'b1, 2, 90, tag + 2));
    command(transmit_word(p, 1'b1, 3, 70, tag + 3));
    command(transmit_word(p, 1'b1, 1, 80, tag + 5));
    repeat (20) @(negedge clk);
    seg_enable = 1'b1;
    wait_jobs(4);
    repeat (300) @(negedge clk);
    if (jobs.size() != 4) begin
      fail($sformatf("%0d jobs for four transmits after the reset", jobs.size()));
    end else if (jobs[0].g != 21'(tag + 1) || jobs[1].g != 21'(tag + 3) || jobs[2].g != 21'(tag + 5) || jobs[3].g != 21'(tag + 2)) begin
      fail($sformatf("grant order g=%0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     jobs[0].g, jobs[1].g, jobs[2].g, jobs[3].g, tag + 1, tag + 3, tag + 5, tag + 2));
    end
    expect_event(EV_TRANSMIT_DONE, p, 0);
    expect_event(EV_TRANSMIT_DONE, p, 3);
    expect_event(EV_TRANSMIT_DONE, p, 1);
    expect_event(EV_TRANSMIT_DONE, p, 2);

    free_block(p, 1'b1);
    kill_block(p);
    wait_free(256);
    expect_quiet(500);
    jobs = {};
  endtask

  // rounds
  task automatic round_in_traffic();
    int a;
    int b;
    logic [63:0] first_cmd;
    $display("core reset with the queue and the event fifo full");
    first_cmd = transmit_word(5, 1'b0, 0, 9, 51);
    store(20, 1'b0, 2, 500, a);
    tick();
    admit(30, 1'b0, 3, 500, 1030, b);
    pop_pages(b, 1, 0);
    load_events(150, 17);
    load_queue(20, 34, 4100);
    assert_reset();
    repeat (2) @(negedge clk);
    report_stale_contents("in traffic");
    release_reset(4, first_cmd, 1'b0);
    check_after_reset(20, first_cmd, EV_EMPTY_PROCESS, OP_TRANSMIT, 101);
  endtask

  task automatic round_scan();
    int a;
    logic [63:0] first_cmd;
    $display("core reset with test_en high");
    first_cmd = release_word(6, 1'b0);
    test_en = 1'b1;
    store(21, 1'b0, 1, 500, a);
    load_events(180, 17);
    load_queue(21, 33, 4200);
    assert_reset();
    repeat (2) @(negedge clk);
    report_stale_contents("test_en high");
    release_reset(3, first_cmd, 1'b1);
    check_after_reset(21, first_cmd, EV_EMPTY_PROCESS, OP_RELEASE, 201);
    test_en = 1'b0;
  endtask

  task automatic round_on_push();
    int a;
    int waited;
    int entry;
    int slot_index;
    logic [31:0] ingest_word;
    logic [63:0] first_cmd;
    $display("core reset in the cycle of a queue push and an event write");
    first_cmd = transmit_word(7, 1'b0, 2, 9, 71);
    ingest_word = event_word(EV_OVERSIZE, 8'd250, 20'd3);
    store(22, 1'b0, 2, 500, a);
    load_events(210, 8);
    load_queue(22, 12, 4300);
    fork
      transmit(22, 1'b0, 1, 2, 4399);
      begin
        waited = 0;
        @(negedge clk);
        #0.2;
        while (!dut.u_sched.push_valid && waited < 200) begin
          @(negedge clk);
          #0.2;
          waited++;
        end
        ing_ev_data = ingest_word;
        ing_ev_valid = 1'b1;
        round_word[ingest_word] = 1'b1;
        rst_n = 1'b0;
        #0.1;
        entry = int'(dut.u_sched.push_index);
        slot_index = int'(dut.u_events.wptr);
        if (!dut.u_sched.push_valid || !dut.u_events.push || !ing_ev_ready) begin
          fail($sformatf("reset cycle: push %b, event write %b, ing_ev_ready %b", dut.u_sched.push_valid,
                         dut.u_events.push, ing_ev_ready));
        end
      end
    join
    mark_stale();
    @(negedge clk);
    drop_inputs();
    report_stale_contents("on push");
    if (dut.u_sched.q_data[entry].g != 21'd4399 || dut.u_events.mem[slot_index] != ingest_word) begin
      fail($sformatf("reset edge did not load queue entry %0d (g=%0d) and fifo entry %0d (%08h)",
                     entry, dut.u_sched.q_data[entry].g, slot_index, dut.u_events.mem[slot_index]));
    end
    release_reset(4, first_cmd, 1'b1);
    check_after_reset(22, first_cmd, EV_EMPTY_PROCESS, OP_TRANSMIT, 301);
  endtask

  initial begin
    reference_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (!core_ready) @(negedge clk);
    expect_event(EV_CORE_RESET, 0, 0);
    round_in_traffic();
    round_scan();
    round_on_push();
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL (timeout)");
    $finish;
  end

endmodule
