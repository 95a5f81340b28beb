`timescale 1ns/1ps

// with STREAM_READY_LATE defined, the unit sees out_tready one cycle late, as a unit that
// registers its ready input would, and the bench must fail

// with RATE_MATCH_RESET_BROKEN defined, the unit leaves each core reset after power-up a cycle
// after the bench releases it, and keeps the beat at its port through the reset until it is taken,
// as a unit whose output register had no reset would, and the bench must fail

module rate_match_tb;

  import belay_pkg::*;

  localparam int MAX_CBS = 1024;
  localparam int MAX_COLUMNS = 66 * MAX_CBS;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_REPORTED = 20;
  localparam int MAX_WINDOW = 16;
  localparam int MAX_SKIP = 32;
  localparam int BEAT_LATENCY = 3;

  // run options
  string vectors;
  int reset_at;
  int resets;
  int reset_gap;
  int reset_cycles;
  int reset_wait;
  bit reset_mid;
  bit throughput;
  bit zero_data;
  int valid_percent;
  int ready_percent;
  bit ready_toggle;
  int ready_phase;
  int ready_stall;
  int unsigned seed;

  // vectors
  logic [104:0] desc_mem [MAX_CBS];
  logic [383:0] code_mem [MAX_COLUMNS];
  logic [127:0] beat_mem [MAX_BEATS];
  logic [15:0] needed_mem [MAX_CBS];
  logic [31:0] count_mem [3];
  int cb_count;
  int code_offset [MAX_CBS];
  int beat_offset [MAX_CBS];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  logic cw_valid = 1'b0;
  logic [383:0] cw_data = '0;
  logic [6:0] cw_col = '0;
  logic cw_first = 1'b0;
  cb_desc_t cw_desc = '0;
  logic cw_ready;
  logic cb_done;
  logic [1:0] half_free;
  logic out_tready = 1'b0;
  logic txd_valid;
  logic [7:0] txd_process;
  logic [1:0] txd_rv;

  // output stream as the bench sees it, and at the unit
  logic [127:0] out_tdata;
  logic [15:0] out_tkeep;
  logic [15:0] out_tuser;
  logic out_tlast;
  logic out_tvalid;
  logic [127:0] unit_tdata;
  logic [15:0] unit_tkeep;
  logic [15:0] unit_tuser;
  logic unit_tlast;
  logic unit_tvalid;
  logic unit_tready;
  logic unit_rst_n;

  rate_match dut (
    .clk(clk),
    .rst_n(unit_rst_n),
    .test_en(test_en),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_col(cw_col),
    .cw_first(cw_first),
    .cw_desc(cw_desc),
    .cw_ready(cw_ready),
    .cb_done(cb_done),
    .half_free(half_free),
    .out_tdata(unit_tdata),
    .out_tkeep(unit_tkeep),
    .out_tuser(unit_tuser),
    .out_tlast(unit_tlast),
    .out_tvalid(unit_tvalid),
    .out_tready(unit_tready),
    .txd_valid(txd_valid),
    .txd_process(txd_process),
    .txd_rv(txd_rv)
  );

  always #0.5 clk = !clk;

  int cycle = 0;
  int errors = 0;
  int order_errors = 0;
  logic in_reset = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) in_reset <= !rst_n;

  // ready at the unit's port
  logic ready_in;

`ifdef STREAM_READY_LATE
  logic ready_late = 1'b0;

  always @(posedge clk) ready_late <= out_tready;

  assign ready_in = ready_late;
`else
  assign ready_in = out_tready;
`endif

`ifdef RATE_MATCH_RESET_BROKEN
  logic release_late = 1'b0;
  bit core_reset_seen = 1'b0;
  logic stale_valid = 1'b0;
  logic [160:0] stale_beat;

  always @(posedge clk) begin
    release_late <= rst_n;
    if (!rst_n && release_late) core_reset_seen <= 1'b1;
    if (!rst_n && !in_reset && unit_tvalid === 1'b1) begin
      stale_valid <= 1'b1;
      stale_beat <= {unit_tdata, unit_tkeep, unit_tuser, unit_tlast};
    end else if (rst_n && stale_valid && out_tready) begin
      stale_valid <= 1'b0;
    end
  end

  assign unit_rst_n = rst_n && (release_late || !core_reset_seen);
  assign unit_tready = ready_in && !stale_valid;
  assign out_tvalid = stale_valid || unit_tvalid;
  assign {out_tdata, out_tkeep, out_tuser, out_tlast} = stale_valid ? stale_beat : {unit_tdata, unit_tkeep, unit_tuser, unit_tlast};
`else
  assign unit_rst_n = rst_n;
  assign unit_tready = ready_in;
  assign out_tvalid = unit_tvalid;
  assign {out_tdata, out_tkeep, out_tuser, out_tlast} = {unit_tdata, unit_tkeep, unit_tuser, unit_tlast};
`endif

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // order errors have their own report limit, so that they still show after a run of other errors
  function automatic void fail_order(string text);
    errors++;
    order_errors++;
    if (order_errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic cb_desc_t desc_of(int index);
    return cb_desc_t'(desc_mem[index]);
  endfunction

  function automatic int beats_of(int index);
    cb_desc_t desc;
    desc = desc_of(index);
    return (desc.er == 0) ? 1 : (int'(desc.er) + 127) / 128;
  endfunction

  // encoder stand-in: columns in circular order from the one that holds k0
  int send_cb = 0;
  int send_column;
  int send_count;
  int send_bits = 0;

  function automatic int first_column(int index);
    cb_desc_t desc;
    desc = desc_of(index);
    return 2 + int'(desc.k0) / int'(desc.zc);
  endfunction

  function automatic int next_column(int index, int column);
    cb_desc_t desc;
    desc = desc_of(index);
    if ((column - 1) * int'(desc.zc) >= int'(desc.ncb)) return 2;
    return column + 1;
  endfunction

  // selected bits of a column, always a prefix of it
  function automatic int column_bits(int index, int column);
    cb_desc_t desc;
    int zc;
    int start;
    int stop;
    int data_end;
    int filler_end;
    desc = desc_of(index);
    zc = int'(desc.zc);
    start = (column - 2) * zc;
    stop = start + zc;
    if (stop > int'(desc.ncb)) stop = int'(desc.ncb);
    data_end = int'(desc.kprime) - 2 * zc;
    if (data_end > int'(desc.ncb)) data_end = int'(desc.ncb);
    filler_end = int'(desc.k) - 2 * zc;
    if (start < data_end) return ((stop < data_end) ? stop : data_end) - start;
    if (start >= filler_end) return stop - start;
    return 0;
  endfunction

  function automatic int taken_bits(int index, int column, int sent);
    int left;
    left = int'(desc_of(index).er) - sent;
    return (column_bits(index, column) < left) ? column_bits(index, column) : left;
  endfunction

  // beats the unit can have made from the columns it has taken since the release, and their
  // count after each of the last eight cycles
  int made = 0;
  int made_base = 0;
  int made_history [8];

  function automatic int made_by(int at);
    return made_history[((at % 8) + 8) % 8];
  endfunction

  task automatic present();
    cb_desc_t desc;
    logic [383:0] column;
    int bits;
    desc = desc_of(send_cb);
    column = code_mem[code_offset[send_cb] + send_column - 2];
    if (zero_data) begin
      bits = taken_bits(send_cb, send_column, send_bits);
      column &= ~((384'd1 << bits) - 384'd1);
    end
    cw_valid <= 1'b1;
    cw_data <= column;
    cw_col <= 7'(send_column);
    cw_first <= (send_count == 0);
    cw_desc <= desc;
  endtask

  // a reset leaves the unit empty, so the first column after it is taken as long after its
  // offer as the first one after power-up
  bit first_column_due = 1'b0;
  int release_cycle = 0;
  int setup_cycles = -1;
  int resets_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      for (int i = 0; i < 8; i++) made_history[i] = 0;
    end else begin
      if (cb_done && !(cw_valid && cw_ready)) fail("cb_done without a column handshake");
      if (cw_valid && cw_ready) begin
        if (first_column_due && setup_cycles < 0) begin
          setup_cycles = cycle - release_cycle;
          $display("first column taken %0d cycles after it was offered", setup_cycles);
        end else if (first_column_due && cycle - release_cycle != setup_cycles) begin
          fail($sformatf("first column after the reset taken %0d cycles after it was offered, %0d after power-up",
              cycle - release_cycle, setup_cycles));
        end
        first_column_due = 1'b0;
        send_bits += taken_bits(send_cb, send_column, send_bits);
        send_count++;
        if (cb_done) begin
          if (send_count != int'(needed_mem[send_cb])) begin
            fail($sformatf("code block %0d done after %0d columns, expected %0d", send_cb, send_count, needed_mem[send_cb]));
          end
          made_base += beats_of(send_cb);
          made = made_base;
          send_cb++;
          send_count = 0;
          send_bits = 0;
          if (send_cb < cb_count) send_column = first_column(send_cb);
        end else begin
          if (send_count >= int'(needed_mem[send_cb])) begin
            fail($sformatf("code block %0d not done after %0d columns", send_cb, send_count));
          end
          made = made_base + send_bits / 128;
          send_column = next_column(send_cb, send_column);
        end
        cw_valid <= 1'b0;
      end
      made_history[cycle % 8] = made;
      if ((!cw_valid || cw_ready) && send_cb < cb_count && (throughput || chance(valid_percent))) begin
        present();
      end
    end
  end

  // control outputs are known from the first edge after reset
  logic out_of_reset = 1'b0;

  always @(posedge clk) begin
    out_of_reset <= rst_n;
    if (out_of_reset && rst_n && $isunknown({cw_ready, cb_done, half_free, out_tvalid, txd_valid})) begin
      fail("unknown control output");
    end
  end

  // output checks
  int out_cb = 0;
  int out_beat = 0;
  int packets = 0;
  int position = 0;
  logic [1:0] expect_half = '0;
  logic expect_txd = 1'b0;
  logic [7:0] expect_process;
  logic [1:0] expect_rv;
  logic out_waiting = 1'b0;
  logic [160:0] out_held;
  int bubbles = 0;
  int cut_packets = 0;
  int last_beat_cycle [$];

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [15:0] user;
    logic last;
  } beat_t;

  function automatic beat_t expected_beat(int index, int beat);
    cb_desc_t desc;
    beat_t want;
    int bytes;
    desc = desc_of(index);
    bytes = (desc.er == 0) ? 0 : (int'(desc.er) % 128 == 0) ? 16 : (int'(desc.er) % 128 + 7) / 8;
    want.last = (beat == beats_of(index) - 1);
    want.data = zero_data ? '0 : beat_mem[beat_offset[index] + beat];
    want.keep = want.last ? 16'((32'd1 << bytes) - 1) : 16'hFFFF;
    want.user = {4'd0, desc.rv, desc.process, desc.last_cb, desc.first_cb && beat == 0};
    return want;
  endfunction

  task automatic next_beat();
    cb_desc_t desc;
    desc = desc_of(out_cb);
    position++;
    if (out_beat != beats_of(out_cb) - 1) begin
      out_beat++;
      return;
    end
    expect_half[desc.half] = 1'b1;
    if (desc.last_cb) begin
      expect_txd = 1'b1;
      expect_process = desc.process;
      expect_rv = desc.rv;
    end
    last_beat_cycle.push_back(cycle);
    out_beat = 0;
    out_cb++;
    packets++;
  endtask

  beat_t last_taken;
  bit taken_any = 1'b0;
  int beats_taken = 0;
  int taken_since_release = 0;
  int duplicates = 0;
  int lost = 0;
  int stale = 0;

  task automatic check_beat();
    beat_t seen;
    beat_t want;
    int beats;
    int skip_cb;
    int skip_beat;
    int missing;
    seen = {out_tdata, out_tkeep, out_tuser, out_tlast};
    want = expected_beat(out_cb, out_beat);
    beats = beats_of(out_cb);
    beats_taken++;
    taken_since_release++;
    if ($isunknown(seen)) fail("output beat with unknown bits");

    if (taken_since_release == 1) begin
      if (resets_done > 0) $display("first beat after the reset taken in cycle %0d after the release", cycle - release_cycle + 1);
      if (out_tuser[0] !== 1'b1) begin
        fail($sformatf("first beat after the reset without tuser bit 0, tuser %h, expected code block %0d beat 0", out_tuser,
            out_cb));
      end
    end

    // a beat taken in cycle t must come from the columns taken by cycle t - 3
    if (position >= made_by(cycle - BEAT_LATENCY)) begin
      if (taken_since_release == 1) begin
        stale++;
        fail_order($sformatf("stale beat after the reset: taken in cycle %0d after the release, before the columns give a beat",
            cycle - release_cycle + 1));
      end else begin
        duplicates++;
        fail_order($sformatf("duplicate beat: code block %0d beat %0d of %0d taken when the columns give only %0d beats", out_cb,
            out_beat, beats, made_by(cycle - BEAT_LATENCY)));
      end
      return;
    end

    // a repeated or skipped beat is told from a wrong one by the beats around it
    if (seen !== want && taken_any && seen === last_taken) begin
      duplicates++;
      fail_order($sformatf("duplicate beat: code block %0d beat %0d of %0d repeats the beat before it", out_cb, out_beat, beats));
      return;
    end
    if (seen !== want) begin
      skip_cb = out_cb;
      skip_beat = out_beat;
      missing = 0;
      for (int ahead = 1; ahead <= MAX_SKIP; ahead++) begin
        if (skip_beat == beats_of(skip_cb) - 1) begin
          skip_cb++;
          skip_beat = 0;
        end else begin
          skip_beat++;
        end
        if (skip_cb >= cb_count) break;
        if (seen === expected_beat(skip_cb, skip_beat)) begin
          missing = ahead;
          break;
        end
      end
      if (missing > 0) begin
        lost += missing;
        fail_order($sformatf("lost beat: %0d beat(s) missing, the first code block %0d beat %0d of %0d", missing, out_cb, out_beat, beats));
        repeat (missing) next_beat();
        want = seen;
        beats = beats_of(out_cb);
      end
    end
    last_taken = seen;
    taken_any = 1'b1;

    if (out_tdata !== want.data) begin
      fail($sformatf("code block %0d beat %0d of %0d: %h, expected %h", out_cb, out_beat, beats, out_tdata, want.data));
    end
    if (out_tkeep !== want.keep) fail($sformatf("code block %0d beat %0d tkeep %h, expected %h", out_cb, out_beat, out_tkeep, want.keep));
    if (out_tlast !== want.last) fail($sformatf("code block %0d beat %0d tlast %b", out_cb, out_beat, out_tlast));
    if (out_tuser !== want.user) fail($sformatf("code block %0d beat %0d tuser %h, expected %h", out_cb, out_beat, out_tuser, want.user));
    next_beat();
  endtask

  // with out_tvalid low in cycle t, every beat of the columns taken by cycle t - 3 has left
  task automatic check_idle();
    int expected;
    int missing;
    expected = made_by(cycle - BEAT_LATENCY);
    if (position > expected) begin
      fail_order($sformatf("duplicate beat: out_tvalid low at code block %0d beat %0d of %0d after %0d beats, the columns give %0d",
          out_cb, out_beat, beats_of(out_cb), position, expected));
    end
    if (position < expected && out_cb < cb_count) begin
      missing = expected - position;
      lost += missing;
      fail_order($sformatf({"lost beat: %0d beat(s) missing, the first code block %0d beat %0d of %0d, ",
          "out_tvalid low after %0d beats while the columns give %0d"}, missing, out_cb, out_beat, beats_of(out_cb), position,
          expected));
      repeat (missing) if (out_cb < cb_count) next_beat();
    end
  endtask

  // out_tready patterns
  int stall_left = 0;
  int open_left = 0;
  int output_waits = 0;
  int beat_wait = 0;
  bit ready_held = 1'b0;

  function automatic logic next_ready();
    if (throughput || ready_held) return 1'b1;
    if (ready_toggle) return 1'((cycle + ready_phase) % 2);
    if (ready_stall > 0) begin
      if (stall_left == 0 && open_left == 0) begin
        stall_left = ready_stall;
        open_left = 1 + $urandom % MAX_WINDOW;
      end
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      open_left--;
      return 1'b1;
    end
    return chance(ready_percent);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (half_free !== expect_half) fail($sformatf("half_free %b, expected %b", half_free, expect_half));
      if (txd_valid !== expect_txd) fail($sformatf("txd_valid %b, expected %b", txd_valid, expect_txd));
      if (txd_valid && (txd_process !== expect_process || txd_rv !== expect_rv)) fail("transmission done for another process");
      expect_half = '0;
      expect_txd = 1'b0;
      if (out_waiting && (out_tvalid !== 1'b1 || {out_tdata, out_tkeep, out_tuser, out_tlast} !== out_held)) begin
        fail("output beat withdrawn or changed before out_tready");
      end
      if (out_tvalid && out_tready) begin
        ready_held = 1'b0;
        if (out_cb >= cb_count) fail("output beat past the end");
        else check_beat();
      end
      if (out_tvalid !== 1'b1) check_idle();
      if (out_beat != 0 && !out_tvalid && out_tready) bubbles++;
      if (out_tvalid && !out_tready) output_waits++;
      beat_wait = (out_tvalid && !out_tready) ? beat_wait + 1 : 0;
      out_waiting <= out_tvalid && !out_tready;
      out_held <= {out_tdata, out_tkeep, out_tuser, out_tlast};
      out_tready <= next_ready();
    end else begin
      if (in_reset) begin
        if (out_tvalid !== 1'b0) fail("out_tvalid high in reset");
        if (cw_ready !== 1'b0) fail("cw_ready high in reset");
        if (half_free !== 2'b00) fail("half_free high in reset");
        if (txd_valid !== 1'b0) fail("txd_valid high in reset");
      end
      out_waiting <= 1'b0;
      beat_wait = 0;
      expect_half = '0;
      expect_txd = 1'b0;
    end
  end

  // a core reset cuts the transmission in flight, which is not resumed
  task automatic restart();
    int next;
    $display("reset at cycle %0d in code block %0d beat %0d, out_tready %b, beat waiting for %0d cycles", cycle, out_cb, out_beat,
        out_tready, beat_wait);
    if (out_beat != 0) cut_packets++;
    next = send_cb + 1;
    while (next < cb_count && !desc_of(next).first_cb) next++;
    send_cb = next;
    send_count = 0;
    send_bits = 0;
    if (send_cb < cb_count) send_column = first_column(send_cb);
    out_cb = send_cb;
    out_beat = 0;
    position = 0;
    made = 0;
    made_base = 0;
    stall_left = 0;
    open_left = 0;
    $display("output goes on at code block %0d", send_cb);
  endtask

  // the first column is offered and out_tready is high from the first cycle after the release,
  // and ready stays high until the first beat is taken
  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    taken_since_release = 0;
    ready_held = 1'b1;
    out_tready = 1'b1;
    if (send_cb < cb_count) begin
      present();
      first_column_due = 1'b1;
    end
  endtask

  task automatic reset_rounds();
    int earliest;
    earliest = reset_at;
    for (int round = 0; round < resets; round++) begin
      wait (cycle >= earliest);
      @(negedge clk);
      while (reset_mid && !(out_tvalid === 1'b1 && out_beat != 0 && beat_wait >= reset_wait &&
          (!ready_toggle || out_tready == 1'(round % 2)))) begin
        @(negedge clk);
      end
      rst_n = 1'b0;
      restart();
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
      release_reset();
      resets_done++;
      earliest = cycle + reset_gap;
    end
  endtask

  // the selection rule must give each code block's column count and E_r
  function automatic bit columns_agree();
    int column;
    int count;
    int bits;
    for (int i = 0; i < cb_count; i++) begin
      column = first_column(i);
      count = 0;
      bits = 0;
      do begin
        bits += taken_bits(i, column, bits);
        count++;
        column = next_column(i, column);
      end while (bits < int'(desc_of(i).er) && count < 4096);
      if (count != int'(needed_mem[i])) begin
        $display("code block %0d: the selection takes %0d columns, the vectors %0d", i, count, needed_mem[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int code_total;
    int beat_total;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "vectors";
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("resets=%d", resets)) resets = 1;
    if (!$value$plusargs("reset_gap=%d", reset_gap)) reset_gap = 2000;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 3;
    if (!$value$plusargs("reset_wait=%d", reset_wait)) reset_wait = 0;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 70;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 60;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready_phase=%d", ready_phase)) ready_phase = 0;
    if (!$value$plusargs("ready_stall=%d", ready_stall)) ready_stall = 0;
    reset_mid = $test$plusargs("reset_mid") || reset_wait > 0;
    ready_toggle = $test$plusargs("ready_toggle");
    throughput = $test$plusargs("throughput");
    zero_data = $test$plusargs("zero_data");
    void'($urandom(seed));

    $readmemh({vectors, "/rm_desc.hex"}, desc_mem);
    $readmemh({vectors, "/rm_code.hex"}, code_mem);
    $readmemh({vectors, "/rm_out.hex"}, beat_mem);
    $readmemh({vectors, "/rm_needed.hex"}, needed_mem);
    $readmemh({vectors, "/rm_counts.hex"}, count_mem);
    cb_count = count_mem[0];
    if (cb_count == 0) begin
      $display("no vectors in %s", vectors);
      $display("UNIT FAIL");
      $finish;
    end
    code_total = 0;
    beat_total = 0;
    for (int i = 0; i < cb_count; i++) begin
      code_offset[i] = code_total;
      beat_offset[i] = beat_total;
      code_total += desc_of(i).bg2 ? 50 : 66;
      beat_total += beats_of(i);
    end
    if (code_total != int'(count_mem[1]) || beat_total != int'(count_mem[2])) begin
      $display("vector counts disagree: %0d columns, %0d beats", code_total, beat_total);
      $display("UNIT FAIL");
      $finish;
    end
    if (!columns_agree()) begin
      $display("UNIT FAIL");
      $finish;
    end
    $display("rate_match: %0d code blocks, %0d beats%s", cb_count, beat_total, zero_data ? ", zero in every selected bit" : "");
    if (throughput) $display("out_tready high");
    else if (ready_toggle) $display("out_tready toggling, phase %0d", ready_phase);
    else if (ready_stall > 0) $display("out_tready low for %0d cycles between windows of 1 to %0d cycles", ready_stall, MAX_WINDOW);
    else $display("out_tready random, %0d%%", ready_percent);
    send_column = first_column(0);
    send_count = 0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    release_reset();

    if (reset_at > 0) begin
      fork
        reset_rounds();
      join_none
    end

    fork
      begin
        wait (out_cb == cb_count && send_cb == cb_count);
        repeat (50) @(posedge clk);
      end
      begin
        int quiet;
        wait (send_cb == cb_count);
        quiet = 0;
        while (quiet < 5000) begin
          @(posedge clk);
          quiet = out_tvalid ? 0 : quiet + 1;
        end
      end
      begin
        while (cycle < 2000000) @(posedge clk);
        fail($sformatf("timeout: sent code block %0d, output code block %0d beat %0d", send_cb, out_cb, out_beat));
      end
    join_any

    if (out_cb != cb_count) fail($sformatf("ended at code block %0d of %0d", out_cb, cb_count));
    if (out_tvalid) fail("output after the last code block");
    if (reset_at > 0 && resets_done != resets) fail($sformatf("%0d of %0d resets asserted", resets_done, resets));

    if (throughput) begin
      real mean;
      mean = real'(last_beat_cycle[last_beat_cycle.size() - 1] - last_beat_cycle[0]) / real'(last_beat_cycle.size() - 1);
      $display("FIGURE rm_cb_cycles %0.1f", mean);
      $display("FIGURE rm_bubbles %0d", bubbles);
      if (bubbles != 0) fail($sformatf("%0d cycles without a beat inside packets", bubbles));
    end

    $display("cycles %0d, beats %0d, packets %0d, resets %0d, packets cut by reset %0d, cycles with a beat waiting %0d", cycle,
        beats_taken, packets, resets_done, cut_packets, output_waits);
    $display("duplicate beats %0d, lost beats %0d, stale beats %0d, errors %0d", duplicates, lost, stale, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
