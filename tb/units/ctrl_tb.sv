module ctrl_tb;
  import belay_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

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
    .test_en(1'b0),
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

  // reference of the stored blocks
  int page_block [256];
  int block_proc [int];
  bit block_alive [int];
  int block_pages [int][$];
  int block_ndi [int];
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

  // counters of the increment pulses
  int crc_count = 0;
  int evict_count = 0;
  int txd_count = 0;

  always @(posedge clk) begin
    if (crc_fail_inc) crc_count++;
    if (evicted_inc) evict_count++;
    if (transmitted_inc) txd_count++;
  end

  // nothing leaves the unit before its tables are clear
  always @(negedge clk) begin
    if (rst_n && !core_ready && (cmd_ready || event_tvalid || adm_ready || end_ready)) begin
      fail("handshake open before core_ready");
    end
  end

  // event sink
  logic [31:0] events [$];
  bit event_random = 1'b0;
  bit event_hold = 1'b0;

  always @(negedge clk) begin
    event_tready = event_hold ? 1'b0 : event_random ? 1'($urandom_range(0, 3) != 0) : 1'b1;
    #0.1;
    if (event_tvalid && event_tready) begin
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
    block_ndi[id] = ndi;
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
  int cmd_sent = 0;

  task automatic command(logic [63:0] word);
    @(negedge clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    #0.1;
    while (!cmd_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_sent++;
  endtask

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

  task automatic transmit(int p, bit ndi, int rv, int deadline, int tag);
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
          if (j.nref != 16'(1000 + j.process)) begin
            fail("job nref does not match its block");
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
            if (k < block_pages[id].size() && cur != block_pages[id][k]) begin
              fail($sformatf("chain of process %0d: page %0d is %0d, expected %0d", j.process, k, cur, block_pages[id][k]));
            end
          end
        end
        jobs.push_back(j);
        inflight.push_back(j);
      end
    end
  end

  // rate matcher stand-in
  bit txd_enable = 1'b1;

  initial begin
    forever begin
      @(negedge clk);
      if (txd_enable && inflight.size() != 0) begin
        job_t j;
        repeat ($urandom_range(3, 12)) @(negedge clk);
        if (txd_enable) begin
          j = inflight.pop_front();
          txd_process = j.process;
          txd_rv = j.rv;
          txd_valid = 1'b1;
          @(negedge clk);
          txd_valid = 1'b0;
        end
      end
    end
  end

  // test steps
  task automatic reset_unit();
    int cycles;
    @(negedge clk);
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    adm_valid = 1'b0;
    end_valid = 1'b0;
    pg_pop = 1'b0;
    lk_valid = 1'b0;
    txd_valid = 1'b0;
    repeat (4) @(negedge clk);
    inflight = {};
    events = {};
    jobs = {};
    reference_reset();
    rst_n = 1'b1;
    cycles = 0;
    while (!core_ready) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles < 256 || cycles > 262) begin
      fail($sformatf("core_ready after %0d cycles", cycles));
    end
    expect_event(EV_CORE_RESET, 0, 0);
    if (free_pages != 9'd256 || slot != 10'd0) begin
      fail("tables not cleared");
    end
  endtask

  task automatic wait_jobs(int n);
    int waited = 0;
    while (jobs.size() < n && waited < 20000) begin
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

  task automatic test_basic();
    int a;
    $display("basic transmit, checks and release");
    store(1, 1'b0, 2, 100, a);
    wait_free(254);
    transmit(1, 1'b0, 1, 5, 11);
    wait_jobs(1);
    if (jobs[0].rv != 2'd1 || jobs[0].g != 21'd11 || jobs[0].qm != 4'd6 || jobs[0].tbs != 20'(tbs_of(2))) begin
      fail("job fields");
    end
    expect_event(EV_TRANSMIT_DONE, 1, 1);
    transmit(1, 1'b1, 0, 5, 12);
    expect_event(EV_STALE_NDI, 1, 1);
    free_block(1, 1'b1);
    expect_event(EV_STALE_NDI, 1, 2);
    transmit(5, 1'b0, 0, 5, 13);
    expect_event(EV_EMPTY_PROCESS, 5, 1);
    free_block(6, 1'b0);
    expect_event(EV_EMPTY_PROCESS, 6, 2);
    command(64'h7000_0000_0000_0000);
    expect_event(EV_BAD_COMMAND, 0, 7);
    free_block(1, 1'b0);
    kill_block(1);
    wait_free(256);
    expect_quiet(50);
    if (txd_count != 1) begin
      fail("transmitted_inc count");
    end
    jobs = {};
  endtask

  task automatic test_eviction();
    int a;
    int b;
    int c;
    int d;
    int e;
    int count_before;
    $display("admission with eviction, expired block first");
    store(10, 1'b0, 64, 40, a);
    store(11, 1'b0, 64, 20, b);
    store(12, 1'b0, 64, 30, c);
    store(13, 1'b0, 64, 1000, d);
    wait_free(0);
    count_before = evict_count;
    admit(20, 1'b0, 70, 60, 1020, e);
    // process 13 expired 24 slots ago and goes first, then 11
    expect_event(EV_EVICTED, 13, 0);
    expect_event(EV_EVICTED, 11, 0);
    kill_block(13);
    kill_block(11);
    pop_pages(e, 70, 0);
    finish(e, END_OK);
    wait_free(58);
    if (evict_count - count_before != 2) begin
      fail("evicted_inc count");
    end
    // the survivors are intact
    transmit(10, 1'b0, 0, 3, 21);
    transmit(12, 1'b0, 0, 4, 22);
    transmit(20, 1'b0, 0, 5, 23);
    wait_jobs(3);
    expect_event(EV_TRANSMIT_DONE, 10, 0);
    expect_event(EV_TRANSMIT_DONE, 12, 0);
    expect_event(EV_TRANSMIT_DONE, 20, 0);
    free_block(10, 1'b0);
    free_block(12, 1'b0);
    free_block(20, 1'b0);
    kill_block(10);
    kill_block(12);
    kill_block(20);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_release_in_ingest();
    int a;
    int b;
    $display("release during ingest, transmit waiting for its block");
    admit(30, 1'b1, 3, 100, 1030, a);
    pop_pages(a, 1, 2);
    free_block(30, 1'b1);
    expect_quiet(20);
    pop_pages(a, 2, 2);
    finish(a, END_OK);
    kill_block(30);
    wait_free(256);
    transmit(30, 1'b1, 0, 1, 31);
    expect_event(EV_EMPTY_PROCESS, 30, 1);

    admit(32, 1'b0, 2, 100, 1032, b);
    pop_pages(b, 1, 2);
    transmit(32, 1'b0, 2, 0, 32);
    repeat (100) @(negedge clk);
    if (jobs.size() != 0) begin
      fail("job granted count_before its block was stored");
    end
    pop_pages(b, 1, 2);
    finish(b, END_OK);
    wait_jobs(1);
    expect_event(EV_TRANSMIT_DONE, 32, 2);
    free_block(32, 1'b0);
    kill_block(32);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_store_full_in_flight();
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    $display("store full with a transmit in flight");
    store(40, 1'b0, 64, 5, a);
    store(41, 1'b0, 64, 100, b);
    store(42, 1'b0, 64, 200, c);
    store(43, 1'b0, 64, 300, d);
    txd_enable = 1'b0;
    transmit(40, 1'b0, 3, 1, 41);
    wait_jobs(1);
    // block 40 is nearest expiry but busy, so 41 goes
    admit(44, 1'b0, 64, 400, 1044, e);
    expect_event(EV_EVICTED, 41, 0);
    kill_block(41);
    pop_pages(e, 64, 0);
    finish(e, END_OK);
    fork
      begin
        admit(45, 1'b0, 200, 500, 1045, f);
      end
      begin
        repeat (2000) @(negedge clk);
        if (adm_valid == 1'b0) begin
          fail("admitted while the idle pages could not cover it");
        end
        txd_enable = 1'b1;
      end
    join
    expect_event(EV_TRANSMIT_DONE, 40, 3);
    expect_event(EV_EVICTED, 40, 0);
    expect_event(EV_EVICTED, 42, 0);
    expect_event(EV_EVICTED, 43, 0);
    expect_event(EV_EVICTED, 44, 0);
    kill_block(40);
    kill_block(42);
    kill_block(43);
    kill_block(44);
    pop_pages(f, 200, 0);
    finish(f, END_OK);
    free_block(45, 1'b0);
    kill_block(45);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_busy_expiry();
    int a;
    int b;
    int c;
    $display("expiry of a busy block, release and expiry together");
    store(50, 1'b0, 2, 3, a);
    store(51, 1'b0, 1, 3, b);
    store(52, 1'b0, 1, 3, c);
    txd_enable = 1'b0;
    transmit(50, 1'b0, 1, 2, 51);
    transmit(52, 1'b0, 2, 2, 52);
    wait_jobs(2);
    free_block(52, 1'b0);
    tick();
    tick();
    tick();
    expect_event(EV_EXPIRED, 51, 3);
    kill_block(51);
    expect_quiet(300);
    txd_enable = 1'b1;
    expect_event(EV_TRANSMIT_DONE, 50, 1);
    expect_event(EV_EXPIRED, 50, 3);
    expect_event(EV_TRANSMIT_DONE, 52, 2);
    kill_block(50);
    kill_block(52);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_queue_full();
    int a;
    int accepted;
    $display("queue full");
    store(60, 1'b0, 1, 100, a);
    seg_enable = 1'b0;
    accepted = cmd_sent;
    fork
      begin
        for (int i = 0; i < 36; i++) begin
          transmit(60, 1'b0, i % 4, 10, 600 + i);
        end
      end
      begin
        repeat (600) @(negedge clk);
        // one in the job register, 32 in the queue and one in the port register
        if (cmd_sent - accepted != 34) begin
          fail($sformatf("%0d transmits taken with the queue full", cmd_sent - accepted));
        end
        seg_enable = 1'b1;
      end
    join
    wait_jobs(36);
    for (int i = 0; i < 36; i++) begin
      expect_event(EV_TRANSMIT_DONE, 60, i % 4);
      if (jobs[i].g != 21'(600 + i)) begin
        fail("equal deadlines out of arrival order");
      end
    end
    free_block(60, 1'b0);
    kill_block(60);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_deadline_order();
    int ids [6];
    int late;
    int s;
    $display("deadline order");
    for (int p = 0; p < 6; p++) begin
      store(70 + p, 1'b0, 1, 300, ids[p]);
    end
    tick();
    repeat (300) @(negedge clk);
    s = int'(slot);
    seg_enable = 1'b0;
    // the first grant holds the job register while the others queue
    transmit(75, 1'b0, 0, s, 7);
    admit(76, 1'b0, 1, 300, 1076, late);
    transmit(76, 1'b0, 0, s - 100, 1);
    transmit(70, 1'b0, 0, s + 10, 2);
    transmit(71, 1'b0, 0, s + 3, 3);
    transmit(72, 1'b0, 0, s - 5, 4);
    transmit(73, 1'b0, 0, s + 3, 5);
    transmit(74, 1'b0, 0, s + 500, 6);
    repeat (20) @(negedge clk);
    seg_enable = 1'b1;
    wait_jobs(6);
    if (jobs[0].g != 7 || jobs[1].g != 4 || jobs[2].g != 3 || jobs[3].g != 5 || jobs[4].g != 2 || jobs[5].g != 6) begin
      fail($sformatf("grant order %0d %0d %0d %0d %0d %0d", jobs[0].g, jobs[1].g, jobs[2].g, jobs[3].g, jobs[4].g, jobs[5].g));
    end
    pop_pages(late, 1, 0);
    finish(late, END_OK);
    wait_jobs(7);
    if (jobs[6].g != 1) begin
      fail("transmit of the late block");
    end
    repeat (100) @(negedge clk);
    events = {};
    for (int p = 0; p < 7; p++) begin
      free_block(70 + p, 1'b0);
      kill_block(70 + p);
    end
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_crc_fail();
    int a;
    int b;
    int c;
    int count_before;
    $display("transmits queued for a block that fails its crc, malformed block");
    count_before = crc_count;
    admit(80, 1'b0, 2, 100, 1080, a);
    pop_pages(a, 1, 1);
    transmit(80, 1'b0, 0, 1, 81);
    transmit(80, 1'b0, 1, 2, 82);
    pop_pages(a, 1, 1);
    finish(a, END_CRC_FAIL);
    expect_event(EV_CRC_FAIL, 80, 0);
    expect_event(EV_EMPTY_PROCESS, 80, 1);
    expect_event(EV_EMPTY_PROCESS, 80, 1);
    if (crc_count - count_before != 1) begin
      fail("crc_fail_inc count");
    end
    wait_free(256);
    // a new block with the same ndi is not served by the dropped transmits
    store(80, 1'b0, 1, 100, b);
    repeat (100) @(negedge clk);
    if (jobs.size() != 0) begin
      fail("dropped transmit served the next block");
    end
    transmit(80, 1'b0, 2, 1, 83);
    wait_jobs(1);
    expect_event(EV_TRANSMIT_DONE, 80, 2);
    free_block(80, 1'b0);
    kill_block(80);
    admit(81, 1'b0, 4, 100, 1081, c);
    pop_pages(c, 2, 1);
    finish(c, END_MALFORMED);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_empty_list();
    int a;
    int b;
    int c;
    int d;
    int e;
    $display("free list empty in mid-ingest");
    // one free page, and the process's own idle block of two pages
    store(90, 1'b0, 253, 100, a);
    store(91, 1'b0, 2, 100, b);
    wait_free(1);
    admit(91, 1'b1, 3, 100, 1091, c);
    pop_pages(c, 3, 0);
    finish(c, END_OK);
    transmit(91, 1'b1, 0, 1, 91);
    wait_jobs(1);
    expect_event(EV_TRANSMIT_DONE, 91, 0);
    // one free page and an own idle block of one page, appended with the pop
    free_block(91, 1'b1);
    kill_block(91);
    store(92, 1'b0, 1, 100, d);
    store(93, 1'b0, 1, 100, e);
    wait_free(1);
    admit(92, 1'b1, 2, 100, 1092, b);
    pop_pages(b, 2, 0);
    finish(b, END_OK);
    transmit(92, 1'b1, 0, 1, 92);
    wait_jobs(2);
    expect_event(EV_TRANSMIT_DONE, 92, 0);
    free_block(90, 1'b0);
    free_block(92, 1'b1);
    free_block(93, 1'b0);
    kill_block(90);
    kill_block(92);
    kill_block(93);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  // pops and appends at the free list
  bit append_watch = 1'b0;
  int append_hits;
  int append_left;
  int append_pops;

  always @(negedge clk) begin
    #0.2;
    if (append_watch && dut.u_pages.pop) begin
      if (append_hits > 0) begin
        append_pops++;
      end
      if (dut.u_pages.engine_append && dut.u_pages.count_popped >= 9'd2) begin
        append_hits++;
        append_left = int'(dut.u_pages.count_popped);
        append_pops = 0;
      end
    end
  end

  // an append in the cycle of a pop moves the head to head_next, which is
  // stale until the link table's refresh lands, so the pops right after it must
  // wait. a lookup release appends in a pop cycle only when its read falls two
  // cycles before the first pop of a stream, hence the sweep of the delay
  task automatic test_append_at_pop();
    int a;
    int b;
    int reached;
    $display("release appended in the cycle of an ingest pop");
    for (int pages = 1; pages <= 3; pages += 2) begin
      reached = 0;
      for (int delay = 0; delay < 16; delay++) begin
        store(150, 1'b0, pages, 100, a);
        admit(151, 1'b0, 12, 100, 1151, b);
        append_hits = 0;
        append_pops = 0;
        append_watch = 1'b1;
        fork
          begin
            free_block(150, 1'b0);
            kill_block(150);
          end
          begin
            repeat (delay) @(negedge clk);
            pop_pages(b, 12, 0);
          end
        join
        append_watch = 1'b0;
        if (append_hits > 0 && append_pops >= 2) begin
          $display("append at pop, %0d-page chain, delay %0d: appended with %0d pages left, %0d pops after it",
                   pages, delay, append_left, append_pops);
          reached++;
        end
        finish(b, END_OK);
        free_block(151, 1'b0);
        kill_block(151);
        wait_free(256);
      end
      if (reached == 0) begin
        fail($sformatf("append at pop, %0d-page chain: no delay appended the release in the cycle of a pop", pages));
      end
    end
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_command_waits();
    int a;
    int b;
    int sent;
    $display("transmit for the process of a waiting descriptor");
    store(100, 1'b0, 1, 100, a);
    seg_enable = 1'b0;
    transmit(100, 1'b0, 0, 1, 101);
    // the first transmit must reach the table before the descriptor, or it is checked against the new block
    repeat (20) @(negedge clk);
    sent = cmd_sent;
    fork
      begin
        admit(100, 1'b1, 1, 100, 1100, b);
      end
      begin
        repeat (20) @(negedge clk);
        transmit(100, 1'b1, 1, 1, 102);
      end
      begin
        repeat (300) @(negedge clk);
        if (events.size() != 0) begin
          fail("transmit checked count_before its descriptor was admitted");
        end
        seg_enable = 1'b1;
      end
    join
    expect_event(EV_TRANSMIT_DONE, 100, 0);
    pop_pages(b, 1, 0);
    finish(b, END_OK);
    wait_jobs(2);
    if (jobs[1].g != 21'd102) begin
      fail("waiting transmit not served by the new block");
    end
    expect_event(EV_TRANSMIT_DONE, 100, 1);
    free_block(100, 1'b1);
    kill_block(100);
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_reset_in_traffic();
    int a;
    int b;
    $display("core reset in mid-traffic");
    store(110, 1'b0, 4, 100, a);
    txd_enable = 1'b0;
    transmit(110, 1'b0, 0, 1, 111);
    wait_jobs(1);
    admit(111, 1'b0, 3, 100, 1111, b);
    pop_pages(b, 1, 0);
    reset_unit();
    txd_enable = 1'b1;
    transmit(110, 1'b0, 0, 1, 112);
    expect_event(EV_EMPTY_PROCESS, 110, 1);
    store(112, 1'b0, 2, 100, a);
    transmit(112, 1'b0, 0, 1, 113);
    wait_jobs(1);
    expect_event(EV_TRANSMIT_DONE, 112, 0);
    expect_quiet(50);
    jobs = {};
  endtask

  // event back-pressure while everything runs
  task automatic test_backpressure();
    int ids [4];
    $display("event back-pressure");
    event_random = 1'b1;
    for (int p = 0; p < 4; p++) begin
      store(120 + p, 1'b0, 2, 100, ids[p]);
    end
    for (int i = 0; i < 20; i++) begin
      transmit(120 + i % 4, 1'b0, i % 4, i, 700 + i);
      transmit(130, 1'b0, 0, 0, 0);
    end
    wait_jobs(20);
    repeat (400) @(negedge clk);
    event_random = 1'b0;
    repeat (50) @(negedge clk);
    begin
      int done;
      int empty;
      done = 0;
      empty = 0;
      while (events.size() != 0) begin
        logic [31:0] ev;
        ev = events.pop_front();
        if (ev[31:28] == EV_TRANSMIT_DONE) done++;
        if (ev[31:28] == EV_EMPTY_PROCESS) empty++;
      end
      if (done != 20 || empty != 20) begin
        fail($sformatf("%0d transmit-done and %0d empty-process events", done, empty));
      end
    end
    for (int p = 0; p < 4; p++) begin
      free_block(120 + p, 1'b0);
      kill_block(120 + p);
    end
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  // D1: the window of the pipelined minimum (interface specification,
  // Scheduling). Cycle n is the clock period that begins with rising edge n;
  // cyc reads n from just after that edge to the next one.
  //
  // Counting. A transmit is queued in cycle Q, the first cycle in which it
  // sits in the queue: the push (s6 of its table operation, push_valid of
  // u_sched) is high in cycle Q - 1 and takes effect at edge Q. "From the
  // third cycle after it is queued" is then cycle Q + 3 and "the two cycles
  // before that" are Q + 1 and Q + 2; control.rst says the same as "the RTL's
  // [minimum sees a transmit] three edges after [the push]" (edges Q + 1 to
  // Q + 3). A grant happens in the cycle in which its table operation issues
  // (grant_valid and grant_ready of u_sched), when the job register is free
  // (control.rst, issue table). The bench raises job_ready in cycle J = Q + k;
  // the job register's job leaves at edge J + 1, so the register is free and
  // the grant issues in cycle G = J + 1 = Q + k + 1, which the bench checks.
  // The nearer transmit B must therefore win for G >= Q + 3, that is k >= 2.
  // For k <= 1 the interface specification only says the farther deadline
  // "can" win; control.rst makes it exact (the minimum offered before edge
  // Q + 3 was computed without B), so the bench requires A there and prints
  // the winner for every k.
  int cyc = 0;
  bit win_watch = 1'b0;
  int win_push_cycle [$];
  logic [20:0] win_push_tag [$];
  int win_take_cycle [$];
  int win_grant_cycle [$];
  logic [20:0] win_grant_tag [$];

  always @(posedge clk) cyc <= cyc + 1;

  always @(negedge clk) begin
    #0.2;
    if (win_watch) begin
      if (dut.u_sched.push_valid) begin
        win_push_cycle.push_back(cyc + 1);
        win_push_tag.push_back(dut.u_sched.push_fields.g);
      end
      if (job_valid && job_ready) begin
        win_take_cycle.push_back(cyc);
      end
      if (dut.u_sched.grant_valid && dut.u_sched.grant_ready) begin
        win_grant_cycle.push_back(cyc);
        win_grant_tag.push_back(dut.u_sched.grant_fields.g);
      end
    end
  end

  task automatic wait_job_register();
    int waited = 0;
    while (!job_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!job_valid) begin
      fail("the first transmit did not reach the job register");
    end
  endtask

  // A (process 141, rv 1) is pending behind a full job register (process 140,
  // rv 0), and B (process 142, rv 2) is queued k cycles before job_ready rises,
  // with a nearer deadline or, with tie set, the same deadline as A.
  task automatic window_case(bit tie, int k);
    int s;
    int q;
    int j;
    int g;
    int waited;
    bit b_first;
    bit want_b;
    string name;
    logic [20:0] tag_z;
    logic [20:0] tag_a;
    logic [20:0] tag_b;
    logic [20:0] first_tag;
    logic [20:0] second_tag;
    name = tie ? "tie" : "nearer";
    tag_z = 21'(1400 + 10 * k + 100 * tie);
    tag_a = tag_z + 21'd1;
    tag_b = tag_z + 21'd2;
    s = int'(slot);
    seg_enable = 1'b0;
    repeat (4) @(negedge clk);
    jobs = {};
    transmit(140, 1'b0, 0, s + 1, int'(tag_z));
    wait_job_register();
    transmit(141, 1'b0, 1, s + 40, int'(tag_a));
    // A is queued and through the minimum long before B arrives
    repeat (20) @(negedge clk);
    win_push_cycle = {};
    win_push_tag = {};
    win_take_cycle = {};
    win_grant_cycle = {};
    win_grant_tag = {};
    win_watch = 1'b1;
    transmit(142, 1'b0, 2, tie ? s + 40 : s + 7, int'(tag_b));
    waited = 0;
    while (win_push_cycle.size() == 0 && waited < 50) begin
      @(negedge clk);
      #0.3;
      waited++;
    end
    if (win_push_cycle.size() != 1 || win_push_tag[0] != tag_b) begin
      fail($sformatf("D1 %s k=%0d: transmit B was not pushed once into the queue", name, k));
      win_watch = 1'b0;
      seg_enable = 1'b1;
      return;
    end
    q = win_push_cycle[0];
    // job_ready is driven by the segmenter stand-in at the falling edge from
    // seg_enable, so setting seg_enable just after rising edge q + k makes
    // job_ready high in cycle q + k
    while (cyc < q + k) begin
      @(posedge clk);
      #0.1;
    end
    if (cyc != q + k) begin
      fail($sformatf("D1 %s k=%0d: B was queued too late to raise job_ready %0d cycles after it", name, k, k));
    end
    seg_enable = 1'b1;
    wait_jobs(3);
    repeat (100) @(negedge clk);
    win_watch = 1'b0;
    if (jobs.size() != 3 || win_grant_cycle.size() != 2 || win_take_cycle.size() < 1) begin
      fail($sformatf("D1 %s k=%0d: %0d jobs and %0d grants, expected 3 jobs and 2 grants", name, k, jobs.size(), win_grant_cycle.size()));
      jobs = {};
      events = {};
      return;
    end
    j = win_take_cycle[0];
    g = win_grant_cycle[0];
    first_tag = jobs[1].g;
    second_tag = jobs[2].g;
    b_first = first_tag == tag_b;
    want_b = !tie && (g >= q + 3);
    $display("D1 %s k=%0d: B queued in cycle Q, job_ready in Q+%0d, grant in Q+%0d: %s granted first, %s next",
             name, k, j - q, g - q, b_first ? "B" : "A", (second_tag == tag_b) ? "B" : "A");
    if (jobs[0].g != tag_z) begin
      fail($sformatf("D1 %s k=%0d: the job in the register was replaced", name, k));
    end
    if (j != q + k) begin
      fail($sformatf("D1 %s k=%0d: job_ready taken in cycle Q+%0d", name, k, j - q));
    end
    if (g != j + 1) begin
      fail($sformatf("D1 %s k=%0d: grant in cycle Q+%0d, not as soon as the job register was free (Q+%0d)", name, k, g - q, j - q + 1));
    end
    if (win_grant_tag[0] != first_tag || win_grant_tag[1] != second_tag) begin
      fail($sformatf("D1 %s k=%0d: jobs do not follow the grants", name, k));
    end
    if (!((first_tag == tag_a && second_tag == tag_b) || (first_tag == tag_b && second_tag == tag_a))) begin
      fail($sformatf("D1 %s k=%0d: granted %0d then %0d, expected A (%0d) and B (%0d) once each",
                     name, k, first_tag, second_tag, tag_a, tag_b));
    end else if (b_first != want_b) begin
      fail($sformatf("D1 %s k=%0d: %s granted first in cycle Q+%0d, expected %s (%s)", name, k,
                     b_first ? "B" : "A", g - q, want_b ? "B" : "A",
                     tie ? "equal deadlines go in arrival order" :
                     (want_b ? "B takes part in the order from cycle Q+3" : "the minimum sees B three edges after the push")));
    end
    expect_event(EV_TRANSMIT_DONE, 140, 0);
    expect_event(EV_TRANSMIT_DONE, first_tag == tag_b ? 142 : 141, first_tag == tag_b ? 2 : 1);
    expect_event(EV_TRANSMIT_DONE, first_tag == tag_b ? 141 : 142, first_tag == tag_b ? 1 : 2);
    expect_quiet(20);
    jobs = {};
  endtask

  task automatic test_deadline_window();
    int ids [3];
    int free_before;
    $display("deadline order in the window of the pipelined minimum (D1)");
    free_before = int'(free_pages);
    for (int p = 0; p < 3; p++) begin
      store(140 + p, 1'b0, 1, int'(slot) + 300, ids[p]);
    end
    wait_free(free_before - 3);
    for (int k = 0; k <= 5; k++) begin
      window_case(1'b0, k);
    end
    for (int k = 0; k <= 5; k++) begin
      window_case(1'b1, k);
    end
    for (int p = 0; p < 3; p++) begin
      free_block(140 + p, 1'b0);
      kill_block(140 + p);
    end
    wait_free(free_before);
    expect_quiet(50);
    jobs = {};
  endtask

  // held commands against admission and eviction
  localparam int HOLD_NONE = 0;
  localparam int HOLD_EVENTS = 1;
  localparam int HOLD_TICK = 2;

  bit held_watch = 1'b0;
  logic [63:0] held_word;
  int held_taken;
  int held_raised;
  int held_admitted;

  always @(negedge clk) begin
    #0.2;
    if (held_watch) begin
      if (cmd_valid && cmd_ready && cmd_data == held_word && held_taken < 0) begin
        held_taken = cyc;
      end
      if (adm_valid && held_raised < 0) begin
        held_raised = cyc;
      end
      if (adm_valid && adm_ready && held_admitted < 0) begin
        held_admitted = cyc;
      end
    end
  end

  task automatic held_watch_start(logic [63:0] word);
    held_word = word;
    held_taken = -1;
    held_raised = -1;
    held_admitted = -1;
    held_watch = 1'b1;
  endtask

  function automatic string held_cycle(int n);
    if (n < 0) begin
      return "never";
    end
    if (n == held_raised) begin
      return "R";
    end
    return $sformatf("R%s%0d", n > held_raised ? "+" : "-", n > held_raised ? n - held_raised : held_raised - n);
  endfunction

  // 0 when taken by the cycle in which adm_valid rose, so the command must act
  // before the admission, 1 when taken after adm_ready, 2 in between
  function automatic int held_order(string name);
    $display("%s: command taken in cycle %s, adm_valid rose in R, adm_ready in %s", name,
             held_cycle(held_taken), held_cycle(held_admitted));
    if (held_taken >= 0 && held_taken <= held_raised) begin
      return 0;
    end
    if (held_taken > held_admitted) begin
      return 1;
    end
    fail($sformatf("%s: command taken in cycle %s while the descriptor waited, cmd_ready must be low",
                   name, held_cycle(held_taken)));
    return 2;
  endfunction

  function automatic string event_text(logic [31:0] word);
    string kind;
    case (word[31:28])
      EV_EVICTED: kind = "evicted";
      EV_EXPIRED: kind = "expired";
      EV_EMPTY_PROCESS: kind = "empty-process";
      EV_STALE_NDI: kind = "stale-ndi";
      EV_TRANSMIT_DONE: kind = "transmit-done";
      default: kind = $sformatf("code %0d", word[31:28]);
    endcase
    return $sformatf("%s event of process %0d (%08h)", kind, word[27:20], word);
  endfunction

  // events received so far against the expected ones, in any order
  task automatic expect_events(string name, logic [31:0] want [$]);
    repeat (50) @(negedge clk);
    foreach (want[i]) begin
      int found [$];
      found = events.find_first_index(x) with (x == want[i]);
      if (found.size() == 0) begin
        fail($sformatf("%s: no %s", name, event_text(want[i])));
      end else begin
        events.delete(found[0]);
      end
    end
    while (events.size() != 0) begin
      fail($sformatf("%s: unexpected %s", name, event_text(events.pop_front())));
    end
  endtask

  function automatic void note_evictions();
    foreach (events[i]) begin
      if (events[i][31:28] == EV_EVICTED) begin
        kill_block(int'(events[i][27:20]));
      end
    end
  endfunction

  function automatic int job_count(int p);
    int n = 0;
    foreach (jobs[i]) begin
      if (jobs[i].process == 8'(p)) n++;
    end
    return n;
  endfunction

  task automatic release_live(int p);
    if (cur_block[p] >= 0) begin
      free_block(p, 1'b0);
      kill_block(p);
    end
  endtask

  // process 1 fills the job register and the queue, so the transmit of
  // process 2 stays in the port while the descriptor of process 4 evicts
  task automatic test_held_transmit_queue_full();
    int a;
    int b;
    int c;
    int d;
    int s;
    int order;
    logic [63:0] word;
    logic [31:0] want [$];
    string name;
    $display("transmit held in the port by a full queue, admission with eviction");
    name = "held transmit, queue full";
    reset_unit();
    s = int'(slot);
    store(1, 1'b0, 59, s + 300, a);
    store(2, 1'b0, 99, s + 20, b);
    store(3, 1'b0, 89, s + 300, c);
    wait_free(9);
    seg_enable = 1'b0;
    for (int i = 0; i < 33; i++) begin
      transmit(1, 1'b0, 0, s + 100, 300 + i);
    end
    repeat (200) @(negedge clk);
    word = transmit_word(2, 1'b0, 1, s + 100, 400);
    held_watch_start(word);
    fork
      begin
        command(word);
      end
      begin
        repeat (500) @(negedge clk);
        admit(4, 1'b0, 79, s + 300, 1004, d);
        repeat (10) @(negedge clk);
        note_evictions();
        pop_pages(d, 79, 0);
        finish(d, END_OK);
      end
      begin
        // the admission may wait until the held transmit is taken, which needs
        // room in the queue, so the chain runs again while the descriptor waits
        repeat (1500) @(negedge clk);
        seg_enable = 1'b1;
      end
    join
    held_watch = 1'b0;
    order = held_order(name);
    wait_jobs(33);
    repeat (1500) @(negedge clk);
    want = {};
    for (int i = 0; i < 33; i++) begin
      want.push_back(event_word(EV_TRANSMIT_DONE, 8'd1, 20'd0));
    end
    if (order == 0) begin
      want.push_back(event_word(EV_EVICTED, 8'd3, 20'(s)));
      want.push_back(event_word(EV_TRANSMIT_DONE, 8'd2, 20'd1));
    end else if (order == 1) begin
      want.push_back(event_word(EV_EVICTED, 8'd2, 20'(s)));
      want.push_back(event_word(EV_EMPTY_PROCESS, 8'd2, 20'(OP_TRANSMIT)));
    end
    if (order != 2) begin
      if (job_count(2) != (order == 0 ? 1 : 0)) begin
        fail($sformatf("%s: %0d jobs of process 2, expected %0d", name, job_count(2), order == 0 ? 1 : 0));
      end
      expect_events(name, want);
    end
    events = {};
    for (int p = 1; p <= 4; p++) begin
      release_live(p);
    end
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  // process 2 (nearest expiry) and process 3 are idle with 99 pages each and
  // 58 pages are free, so the descriptor of process 4 (79 pages) must evict
  // one of them, or none once process 2 is released
  task automatic held_case(string name, bit releasing, int offset, int hold);
    int a;
    int b;
    int d;
    int s;
    int raise;
    int order;
    int tick_slot;
    logic [63:0] word;
    logic [31:0] want [$];
    s = int'(slot);
    tick_slot = (hold == HOLD_TICK) ? s + 1 : s;
    raise = (hold == HOLD_EVENTS) ? 400 : 60;
    store(2, 1'b0, 99, s + 20, a);
    store(3, 1'b0, 99, s + 300, b);
    wait_free(58);
    seg_enable = 1'b0;
    word = releasing ? release_word(2, 1'b0) : transmit_word(2, 1'b0, 1, s + 5, 2000 + offset);
    held_watch_start(word);
    fork
      begin
        repeat (raise) @(negedge clk);
        admit(4, 1'b0, 79, s + 300, 1004, d);
      end
      begin
        // nineteen empty-process events fill the event port and stall the table,
        // so the command behind them waits in the port
        if (hold == HOLD_EVENTS) begin
          event_hold = 1'b1;
          for (int i = 0; i < 19; i++) begin
            transmit(5, 1'b0, 0, s, 500 + i);
          end
        end else if (hold == HOLD_TICK) begin
          repeat (raise - 40) @(negedge clk);
          tick();
        end else begin
          repeat (raise + offset) @(negedge clk);
        end
        command(word);
      end
      begin
        if (hold == HOLD_EVENTS) begin
          repeat (raise + 300) @(negedge clk);
          event_hold = 1'b0;
        end
      end
    join
    held_watch = 1'b0;
    order = held_order(name);

    repeat (10) @(negedge clk);
    note_evictions();
    if (releasing) begin
      kill_block(2);
    end
    pop_pages(d, 79, 0);
    finish(d, END_OK);
    wait_free(78);
    seg_enable = 1'b1;
    repeat (1500) @(negedge clk);

    want = {};
    if (hold == HOLD_EVENTS) begin
      for (int i = 0; i < 19; i++) begin
        want.push_back(event_word(EV_EMPTY_PROCESS, 8'd5, 20'(OP_TRANSMIT)));
      end
    end
    if (order == 0 && !releasing) begin
      want.push_back(event_word(EV_EVICTED, 8'd3, 20'(tick_slot)));
      want.push_back(event_word(EV_TRANSMIT_DONE, 8'd2, 20'd1));
    end else if (order == 1) begin
      want.push_back(event_word(EV_EVICTED, 8'd2, 20'(tick_slot)));
      want.push_back(event_word(EV_EMPTY_PROCESS, 8'd2, 20'(releasing ? OP_RELEASE : OP_TRANSMIT)));
    end
    if (order != 2) begin
      if (job_count(2) != (order == 0 && !releasing ? 1 : 0)) begin
        fail($sformatf("%s: %0d jobs of process 2, expected %0d", name, job_count(2), order == 0 && !releasing ? 1 : 0));
      end
      expect_events(name, want);
    end
    events = {};

    for (int p = 2; p <= 4; p++) begin
      release_live(p);
    end
    wait_free(256);
    expect_quiet(50);
    jobs = {};
  endtask

  task automatic test_held_transmit_admission();
    $display("transmit offered around the start of an admission with eviction");
    reset_unit();
    for (int offset = -3; offset <= 2; offset++) begin
      held_case($sformatf("held transmit, offset %0d", offset), 1'b0, offset, HOLD_NONE);
    end
  endtask

  task automatic test_held_release_admission();
    $display("release offered around the start of an admission with eviction");
    reset_unit();
    for (int offset = -3; offset <= 2; offset++) begin
      held_case($sformatf("held release, offset %0d", offset), 1'b1, offset, HOLD_NONE);
    end
  endtask

  task automatic test_held_command_stalls();
    $display("command held by a full event port or a tick's sweep, admission with eviction");
    reset_unit();
    held_case("held transmit, event port full", 1'b0, 0, HOLD_EVENTS);
    held_case("held release, event port full", 1'b1, 0, HOLD_EVENTS);
    held_case("held transmit, behind a tick", 1'b0, 0, HOLD_TICK);
    held_case("held release, behind a tick", 1'b1, 0, HOLD_TICK);
  endtask

  // deferred release and expiry of one block
  task automatic test_release_expired_busy();
    int a;
    int b;
    int s;
    logic [31:0] want [$];
    $display("release of a pending block whose expiry waits");
    reset_unit();
    s = int'(slot);
    store(20, 1'b0, 2, s + 500, a);
    store(3, 1'b0, 3, s + 1, b);
    wait_free(251);
    seg_enable = 1'b0;
    transmit(20, 1'b0, 0, s + 5, 201);
    repeat (100) @(negedge clk);
    transmit(3, 1'b0, 1, s + 5, 202);
    repeat (100) @(negedge clk);
    tick();
    repeat (500) @(negedge clk);
    free_block(3, 1'b0);
    expect_quiet(100);

    seg_enable = 1'b1;
    wait_jobs(2);
    repeat (300) @(negedge clk);
    kill_block(3);
    want = {event_word(EV_TRANSMIT_DONE, 8'd20, 20'd0), event_word(EV_TRANSMIT_DONE, 8'd3, 20'd1)};
    expect_events("release of a pending expired block", want);
    events = {};
    wait_free(254);

    free_block(20, 1'b0);
    kill_block(20);
    wait_free(256);
    expect_quiet(50);
    if (free_pages != 9'd256) begin
      fail($sformatf("free pages %0d after every block was freed", free_pages));
    end
    jobs = {};
  endtask

  task automatic test_release_expired_arriving();
    int a;
    int s;
    logic [31:0] want [$];
    $display("release of an arriving block that expired");
    reset_unit();
    s = int'(slot);
    admit(3, 1'b0, 3, s + 1, 1003, a);
    pop_pages(a, 3, 1);
    tick();
    repeat (300) @(negedge clk);
    free_block(3, 1'b0);
    expect_quiet(100);
    finish(a, END_OK);
    kill_block(3);
    wait_free(256);
    want = {};
    expect_events("release of an arriving expired block", want);
    events = {};
    if (free_pages != 9'd256) begin
      fail($sformatf("free pages %0d after the block ended", free_pages));
    end
    expect_quiet(50);
  endtask

  initial begin
    reference_reset();
    repeat (3) @(negedge clk);
    if (cmd_ready || event_tvalid) begin
      fail("ports open in reset");
    end
    rst_n = 1'b1;
    begin
      int cycles;
      cycles = 0;
      while (!core_ready) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles < 256 || cycles > 262) begin
        fail($sformatf("core_ready after %0d cycles", cycles));
      end
    end
    expect_event(EV_CORE_RESET, 0, 0);
    test_basic();
    test_eviction();
    test_release_in_ingest();
    test_store_full_in_flight();
    test_busy_expiry();
    test_queue_full();
    test_deadline_order();
    test_crc_fail();
    test_empty_list();
    test_append_at_pop();
    test_command_waits();
    test_backpressure();
    test_reset_in_traffic();
    test_deadline_window();
    test_held_transmit_queue_full();
    test_held_transmit_admission();
    test_held_release_admission();
    test_held_command_stalls();
    test_release_expired_busy();
    test_release_expired_arriving();
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("UNIT FAIL (timeout)");
    $finish;
  end

endmodule
