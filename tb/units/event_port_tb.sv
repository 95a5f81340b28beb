`timescale 1ns/1ps

// with STREAM_READY_LATE defined, the unit sees event_tready one cycle late, as a unit that
// registers its ready input would, and the bench must fail. EVENT_PORT_FAULTS places the fault
// named by +fault between the unit and the bench, and the bench must fail as well

module event_port_tb;

  localparam int SOURCES = 4;
  localparam int MAX_REPORTED = 20;
  localparam int RATE_SEGMENT = 64;
  localparam int STALLS = 6;
  localparam int MAX_WINDOW = 16;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MAX_CYCLES = 400000;
  localparam int FIFO_DEPTH = 16;
  localparam int OFFER_LIMIT = 32;
  localparam int CLEARS [4] = '{256, 0, 3, 20};
  localparam logic [31:0] CORE_RESET_EVENT = 32'h8000_0000;
  localparam logic [31:0] EQUAL_EVENT = 32'h9000_0000;

  typedef enum int {
    TOGGLE,
    TOGGLE_OPPOSITE,
    STALL,
    RANDOM,
    HIGH
  } pattern_t;

  typedef enum int {
    REAL,
    DUPLICATE,
    STALE,
    UNKNOWN
  } offer_t;

  string source_name [SOURCES] = '{"ctrl", "ing", "seg", "cmd"};

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic rst_n = 1'b0;
  logic test_en = 1'b0;
  logic core_ready = 1'b0;

  logic [31:0] event_tdata;
  logic event_tvalid;
  logic event_tready = 1'b0;
  logic [SOURCES-1:0] source_ready;

  logic [31:0] unit_tdata;
  logic unit_tvalid;
  logic unit_tready;
  logic port_tready;
  logic [SOURCES-1:0] unit_ready;

  logic [SOURCES-1:0] source_valid = '0;
  logic [31:0] source_data [SOURCES] = '{default: '0};
  logic [SOURCES-1:0] unit_valid;

  event_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .core_ready(core_ready),
    .event_tdata(unit_tdata),
    .event_tvalid(unit_tvalid),
    .event_tready(port_tready),
    .ctrl_valid(unit_valid[0]),
    .ctrl_data(source_data[0]),
    .ctrl_ready(unit_ready[0]),
    .ing_valid(unit_valid[1]),
    .ing_data(source_data[1]),
    .ing_ready(unit_ready[1]),
    .seg_valid(unit_valid[2]),
    .seg_data(source_data[2]),
    .seg_ready(unit_ready[2]),
    .cmd_valid(unit_valid[3]),
    .cmd_data(source_data[3]),
    .cmd_ready(unit_ready[3])
  );

  // ready at the unit's port
`ifdef STREAM_READY_LATE
  logic ready_late = 1'b0;

  always @(posedge clk) ready_late <= event_tready;

  assign unit_tready = ready_late;
`else
  assign unit_tready = event_tready;
`endif

  // faults between the unit and the bench
`ifdef EVENT_PORT_FAULTS
  bit fault_open = 1'b0;
  bit fault_first_ready = 1'b0;
  bit fault_hide_first = 1'b0;
  bit fault_small_fifo = 1'b0;
  logic after_reset = 1'b1;
  logic keep_valid = 1'b0;
  logic [31:0] keep_data = '0;
  logic small_full = 1'b0;

  // reset_open: the output keeps its beat through the reset and offers it after the release, and
  // the sources stay open until core_ready. first_ready: the unit misses the handshake of its
  // first beat after a reset. hide_first: that beat leaves without the bench seeing it.
  // small_fifo: the sources are closed while the bench counts eight events held
  initial begin
    string fault;
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    fault_open = fault == "reset_open";
    fault_first_ready = fault == "first_ready";
    fault_hide_first = fault == "hide_first";
    fault_small_fifo = fault == "small_fifo";
    if (!(fault_open || fault_first_ready || fault_hide_first || fault_small_fifo)) fail("no fault named by +fault");
    $display("FAULT %s", fault);
  end

  always @(posedge clk) begin
    if (!rst_n) after_reset <= 1'b1;
    else if (unit_tvalid && unit_tready) after_reset <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!keep_valid && unit_tvalid === 1'b1) begin
        keep_valid <= 1'b1;
        keep_data <= unit_tdata;
      end
    end else if (keep_valid && event_tready) begin
      keep_valid <= 1'b0;
    end
  end

  always @(negedge clk) small_full <= held() >= 8;

  assign port_tready = unit_tready & ~(fault_first_ready & after_reset & unit_tvalid);
  assign event_tvalid = (fault_open & keep_valid) | (unit_tvalid & ~(fault_hide_first & after_reset));
  assign event_tdata = (fault_open & keep_valid) ? keep_data : unit_tdata;
  assign source_ready = (unit_ready | {SOURCES{fault_open & (~rst_n | ~core_ready)}}) & ~{SOURCES{fault_small_fifo & small_full}};
  assign unit_valid = source_valid & ~{SOURCES{fault_small_fifo & small_full}};
`else
  assign port_tready = unit_tready;
  assign event_tvalid = unit_tvalid;
  assign event_tdata = unit_tdata;
  assign source_ready = unit_ready;
  assign unit_valid = source_valid;
`endif

  // error counting
  int cycle = 0;
  int errors = 0;
  int order_errors = 0;
  int rule_errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // order errors have their own report limit, so that they still show after a run of hold errors
  function automatic void fail_order(string text);
    errors++;
    order_errors++;
    if (order_errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // and so do the reset and room checks, which are reported once a reset epoch
  function automatic void fail_rule(string text);
    errors++;
    rule_errors++;
    if (rule_errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic string pattern_name(pattern_t which);
    case (which)
      TOGGLE: return "ready toggling";
      TOGGLE_OPPOSITE: return "ready toggling, opposite phase";
      STALL: return "ready stalled";
      RANDOM: return "ready random";
      default: return "ready high";
    endcase
  endfunction

  // reference of the current reset epoch, every event in order of hand-in with its cycle. The
  // core-reset event counts as handed in at the first edge with core_ready high
  logic [31:0] handed_word [$];
  int handed_cycle [$];
  int next_beat = 0;
  bit reset_logged = 1'b0;
  bit reset_event_seen = 1'b0;

  int sent_beat [logic [31:0]];
  int stale_cycle [logic [31:0]];
  bit skipped [logic [31:0]];

  function automatic int held();
    return handed_word.size() - next_beat;
  endfunction

  // core resets
  bit in_reset = 1'b1;
  bit first_pending = 1'b1;
  int reset_edges = 0;
  int resets = 0;
  int reset_cycle = 0;
  int reset_held = 0;
  bit reset_ready = 1'b0;
  bit reset_valid = 1'b0;
  int release_cycle = 0;
  int ready_cycle = 0;
  bit reset_valid_reported = 1'b0;
  bit reset_sources_reported = 1'b0;
  bit early_sources_reported = 1'b0;
  bit over_reported = 1'b0;
  bit refusal_reported = 1'b0;

  // ready patterns
  pattern_t pattern = HIGH;
  int ready_percent = 50;
  int stall_lengths [$];
  int stall_index = 0;
  int stall_left = 0;
  int open_left = 0;
  bit stall_filled = 1'b0;
  bit stalls_done = 1'b0;

  // ready is high from the release until the first beat after a reset, and a stall holds through the reset
  function automatic logic next_ready();
    if (rst_n && first_pending) return 1'b1;
    if (!rst_n && pattern == STALL) return 1'b0;
    case (pattern)
      TOGGLE: return 1'(cycle % 2);
      TOGGLE_OPPOSITE: return 1'((cycle + 1) % 2);
      RANDOM: return chance(ready_percent);
      HIGH: return 1'b1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          if (stall_left == 0) begin
            if (!stall_filled) fail($sformatf("stall of %0d cycles ended with nothing waiting", stall_lengths[stall_index - 1]));
            stall_filled = 1'b0;
          end
          return 1'b0;
        end
        if (open_left > 0) begin
          open_left--;
          return 1'b1;
        end
        if (stall_index < stall_lengths.size()) begin
          stall_left = stall_lengths[stall_index] - 1;
          stall_index++;
          open_left = 1 + $urandom % MAX_WINDOW;
          stall_filled = 1'b0;
          return 1'b0;
        end
        stalls_done = 1'b1;
        return 1'b1;
      end
    endcase
  endfunction

  // sources
  bit sources_on = 1'b0;
  bit equal_data = 1'b0;
  int source_percent [SOURCES] = '{default: 0};
  int next_number [SOURCES] = '{default: 0};
  int accepted = 0;
  int source_waits = 0;
  logic [SOURCES-1:0] taken;

  // light segments let the queue run empty, heavy ones fill it
  function automatic void new_rates();
    int light [3] = '{0, 5, 10};
    int heavy [3] = '{20, 50, 100};
    bit busy;
    busy = (pattern == STALL) || chance(50);
    for (int s = 0; s < SOURCES; s++) begin
      source_percent[s] = busy ? heavy[$urandom % 3] : light[$urandom % 3];
    end
  endfunction

  // idle data words carry code 15, which no offered word and no core-reset event has
  task automatic idle(int s);
    source_valid[s] <= 1'b0;
    source_data[s] <= {4'hf, 28'($urandom)};
  endtask

  task automatic offer(int s);
    if (sources_on && chance(source_percent[s])) begin
      source_valid[s] <= 1'b1;
      source_data[s] <= {4'(s + 1), 8'($urandom), 20'(next_number[s])};
      next_number[s]++;
    end else begin
      idle(s);
    end
  endtask

  // with equal data one event is out at a time, so that a beat is told from its neighbour by its
  // position alone: a repeated beat finds nothing handed in behind it, and a lost one leaves the
  // event held with tvalid low
  task automatic next_offers();
    bit waiting;
    int s;
    if (!equal_data) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (!source_valid[i] || taken[i]) offer(i);
      end
      return;
    end
    waiting = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      if (source_valid[i] && !taken[i]) waiting = 1'b1;
      else idle(i);
    end
    if (!waiting && sources_on && rst_n && reset_logged && held() == 0) begin
      s = $urandom % SOURCES;
      if (chance(source_percent[s])) begin
        source_valid[s] <= 1'b1;
        source_data[s] <= EQUAL_EVENT;
        next_number[s]++;
      end
    end
  endtask

  // output state
  int beats = 0;
  int duplicates = 0;
  int lost = 0;
  int reordered = 0;
  int stale = 0;
  int output_waits = 0;
  int output_idle = 0;
  int most_held = 0;
  int idle_held = 0;
  logic out_waiting = 1'b0;
  logic [31:0] out_held;
  bit new_offer = 1'b0;
  offer_t offer_kind = REAL;

  task automatic new_epoch();
    handed_word = {};
    handed_cycle = {};
    next_beat = 0;
    reset_logged = 1'b0;
    reset_event_seen = 1'b0;
    first_pending = 1'b1;
    out_waiting = 1'b0;
    offer_kind = REAL;
    idle_held = 0;
    reset_valid_reported = 1'b0;
    reset_sources_reported = 1'b0;
    early_sources_reported = 1'b0;
    over_reported = 1'b0;
    refusal_reported = 1'b0;
  endtask

  task automatic lose_beat(string how);
    lost++;
    fail_order($sformatf("lost beat: beat %0d (event %h, handed in at cycle %0d) %s", beats + 1, handed_word[next_beat],
        handed_cycle[next_beat], how));
    skipped[handed_word[next_beat]] = 1'b1;
    next_beat++;
  endtask

  // a beat offered with every event handed in before this cycle already sent
  task automatic check_offer();
    logic [31:0] word;
    word = event_tdata;
    offer_kind = REAL;
    if (next_beat < handed_word.size()) return;
    if (stale_cycle.exists(word)) begin
      offer_kind = STALE;
      fail_order($sformatf("stale beat: beat %0d (event %h, handed in at cycle %0d before a core reset) offered at cycle %0d",
          beats + 1, word, stale_cycle[word], cycle));
    end else if (sent_beat.exists(word)) begin
      offer_kind = DUPLICATE;
      fail_order($sformatf("duplicate beat: beat %0d at cycle %0d offers event %h of beat %0d again, with all %0d events handed in before that cycle sent",
          beats + 1, cycle, word, sent_beat[word], handed_word.size()));
    end else begin
      offer_kind = UNKNOWN;
      fail($sformatf("beat %0d (event %h) offered at cycle %0d was never handed in", beats + 1, word, cycle));
    end
  endtask

  task automatic first_after_reset();
    first_pending = 1'b0;
    if (resets == 0) return;
    if (!new_offer) fail($sformatf("the first beat after core reset %0d waited for event_tready", resets));
    $display("RESET %0d at cycle %0d (event_tready %b, event_tvalid %b, %0d events held): rst_n low for %0d edges, core_ready %s, first beat %h taken %0d cycles after the release, %s",
        resets, reset_cycle, reset_ready, reset_valid, reset_held, reset_edges,
        reset_logged ? $sformatf("%0d cycles after the release", ready_cycle - release_cycle) : "still low", event_tdata,
        cycle - release_cycle, new_offer ? "in its first cycle" : "after a wait");
  endtask

  task automatic take();
    logic [31:0] word;
    int position;
    word = event_tdata;
    beats++;
    if (first_pending) first_after_reset();
    if ($isunknown(word)) begin
      fail("event beat with unknown bits");
      return;
    end
    if (offer_kind != REAL) begin
      if (offer_kind == DUPLICATE) duplicates++;
      if (offer_kind == STALE) stale++;
      offer_kind = REAL;
      return;
    end
    if (word === handed_word[next_beat]) begin
      sent_beat[word] = beats;
      next_beat++;
      return;
    end
    if (next_beat == 0) begin
      fail_order($sformatf("beat %0d at cycle %0d is event %h, the first beat after a core reset must be the core-reset event",
          beats, cycle, word));
    end
    if (stale_cycle.exists(word)) begin
      stale++;
      fail_order($sformatf("stale beat: beat %0d at cycle %0d is event %h, handed in at cycle %0d before a core reset",
          beats, cycle, word, stale_cycle[word]));
      return;
    end
    position = -1;
    for (int i = next_beat + 1; i < handed_word.size(); i++) begin
      if (handed_word[i] === word) begin
        position = i;
        break;
      end
    end
    if (position > 0) begin
      lost += position - next_beat;
      fail_order($sformatf("lost beat: beat %0d at cycle %0d is event %h, %0d event(s) from %h missing before it",
          beats, cycle, word, position - next_beat, handed_word[next_beat]));
      while (next_beat < position) begin
        skipped[handed_word[next_beat]] = 1'b1;
        next_beat++;
      end
      sent_beat[word] = beats;
      next_beat++;
      return;
    end
    if (sent_beat.exists(word)) begin
      duplicates++;
      fail_order($sformatf("duplicate beat: beat %0d at cycle %0d repeats event %h of beat %0d, expected %h",
          beats, cycle, word, sent_beat[word], handed_word[next_beat]));
      return;
    end
    if (skipped.exists(word)) begin
      reordered++;
      skipped.delete(word);
      sent_beat[word] = beats;
      fail_order($sformatf("reordered beat: beat %0d at cycle %0d is event %h, which came after events handed in later",
          beats, cycle, word));
      return;
    end
    fail($sformatf("beat %0d at cycle %0d is event %h, never handed in", beats, cycle, word));
  endtask

  // reset edges. The unit's registers take their reset values at the first edge with rst_n low,
  // so its outputs are checked from the second edge on
  task automatic reset_edge();
    if (!in_reset) begin
      in_reset = 1'b1;
      resets++;
      reset_edges = 0;
      reset_cycle = cycle;
      reset_held = held();
      reset_ready = event_tready;
      reset_valid = event_tvalid;
      for (int i = next_beat; i < handed_word.size(); i++) begin
        if (handed_word[i] !== CORE_RESET_EVENT) stale_cycle[handed_word[i]] = handed_cycle[i];
      end
      new_epoch();
      core_ready <= 1'b0;
    end else if (reset_edges > 0) begin
      if (event_tvalid !== 1'b0 && !reset_valid_reported) begin
        fail_rule($sformatf("event_tvalid high at clock edge %0d of a core reset", reset_edges + 1));
        reset_valid_reported = 1'b1;
      end
      if (source_ready !== '0 && !reset_sources_reported) begin
        fail_rule($sformatf("source ready %b at clock edge %0d of a core reset", source_ready, reset_edges + 1));
        reset_sources_reported = 1'b1;
      end
    end
    reset_edges++;
    taken = '0;
  endtask

  // the sources and the output are sampled in one block. A beat at an edge must have been handed
  // in at an earlier edge, so the output is checked before this edge's words are logged
  task automatic running_edge();
    int first_valid;
    int held_before;

    if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
    end
    if ($isunknown({event_tvalid, source_ready})) fail("unknown handshake output");

    // room in the unit
    held_before = held();
    if (held_before > most_held) most_held = held_before;
    if (held_before > FIFO_DEPTH + 1 && !over_reported) begin
      fail_rule($sformatf("%0d events held, more than the FIFO and the output register take", held_before));
      over_reported = 1'b1;
    end

    // output
    if (out_waiting && event_tvalid !== 1'b1) begin
      if (offer_kind == REAL) lose_beat($sformatf("withdrawn at cycle %0d without a handshake", cycle));
      else fail($sformatf("event_tvalid fell with event %h waiting for event_tready", out_held));
    end else if (out_waiting && event_tdata !== out_held) begin
      fail($sformatf("event_tdata changed from %h to %h while waiting for event_tready", out_held, event_tdata));
    end
    new_offer = event_tvalid === 1'b1 && !(out_waiting && event_tdata === out_held);
    if (event_tvalid === 1'b1 && (next_beat > 0 || event_tdata === CORE_RESET_EVENT)) reset_event_seen = 1'b1;
    if (new_offer) check_offer();
    if (event_tvalid === 1'b1 && event_tready) take();
    else if (event_tvalid === 1'b1) output_waits++;
    else output_idle++;
    out_waiting = event_tvalid === 1'b1 && !event_tready;
    out_held = event_tdata;

    // an event held while tvalid stays low
    if (event_tvalid !== 1'b1 && held() > 0) idle_held++;
    else idle_held = 0;
    if (idle_held >= OFFER_LIMIT) begin
      lose_beat($sformatf("not offered, event_tvalid low for %0d cycles", OFFER_LIMIT));
      idle_held = 0;
    end

    // sources
    first_valid = -1;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_valid[s]) first_valid = s;
    end
    if (!core_ready && source_ready !== '0 && !early_sources_reported) begin
      fail_rule($sformatf("source ready %b before core_ready", source_ready));
      early_sources_reported = 1'b1;
    end
    if (first_valid >= 0 && core_ready && reset_event_seen && !source_ready[first_valid] && held_before < FIFO_DEPTH
        && !refusal_reported) begin
      fail_rule($sformatf("source %s refused with %0d events held, the FIFO is not full", source_name[first_valid], held_before));
      refusal_reported = 1'b1;
    end
    if (core_ready && !reset_logged) begin
      handed_word.push_back(CORE_RESET_EVENT);
      handed_cycle.push_back(cycle);
      reset_logged = 1'b1;
      ready_cycle = cycle;
    end
    for (int s = 0; s < SOURCES; s++) begin
      taken[s] = source_valid[s] && source_ready[s] && core_ready;
      if (taken[s]) begin
        handed_word.push_back(source_data[s]);
        handed_cycle.push_back(cycle);
        accepted++;
      end else if (source_valid[s]) begin
        source_waits++;
      end
    end
    if (pattern == STALL && !event_tready && (equal_data ? event_tvalid === 1'b1 : source_valid != '0)) stall_filled = 1'b1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) reset_edge();
    else running_edge();
    if (cycle % RATE_SEGMENT == 0) new_rates();
    next_offers();
    event_tready <= next_ready();
  end

  // a core reset asserted between edges, held for two to five edges, and the clear after it
  task automatic core_reset();
    int hold;
    int clear;
    #(0.1 + 0.1 * ($urandom % 4));
    rst_n = 1'b0;
    hold = 2 + $urandom % 4;
    repeat (hold) @(posedge clk);
    @(negedge clk);
    clear = CLEARS[(resets - 1) % 4];
    rst_n = 1'b1;
    event_tready = 1'b1;
    repeat (clear) @(negedge clk);
    core_ready = 1'b1;
  endtask

  // phases
  task automatic run_phase(pattern_t which, int target, int reset_count);
    int start_cycle;
    int start_beats;
    int start_output_waits;
    int start_output_idle;
    int start_source_waits;
    int waited;
    @(negedge clk);
    pattern = which;
    stall_index = 0;
    stall_left = 0;
    open_left = 0;
    stalls_done = 1'b0;
    most_held = 0;
    new_rates();
    start_cycle = cycle;
    start_beats = beats;
    start_output_waits = output_waits;
    start_output_idle = output_idle;
    start_source_waits = source_waits;

    // resets in mid-stream, in a stall half way through it
    if (which == STALL && reset_count > stall_lengths.size()) reset_count = stall_lengths.size();
    for (int i = 0; i < reset_count; i++) begin
      if (which == STALL) begin
        do @(negedge clk); while (!(stall_index == i + 1 && stall_left > 0 && stall_left <= stall_lengths[i] / 2));
        if (!(event_tvalid && !event_tready)) fail($sformatf("core reset in stall %0d with no beat waiting", i));
      end else begin
        while (beats - start_beats < target * (i + 1) / (reset_count + 1)) @(negedge clk);
        waited = 0;
        while (waited < 200 && !(event_tvalid && held() >= (equal_data ? 1 : 2))) begin
          @(negedge clk);
          waited++;
        end
      end
      repeat (1 + $urandom % 2) @(posedge clk);
      core_reset();
    end

    if (which == STALL) begin
      while (!stalls_done) @(posedge clk);
    end else begin
      while (beats - start_beats < target) @(posedge clk);
    end
    $display("PHASE %s: %0d cycles, %0d beats, %0d cycles with a beat waiting, %0d with none, %0d source cycles waiting, at most %0d events held",
        pattern_name(which), cycle - start_cycle, beats - start_beats, output_waits - start_output_waits,
        output_idle - start_output_idle, source_waits - start_source_waits, most_held);
  endtask

  initial begin
    while (cycle < MAX_CYCLES) @(posedge clk);
    fail($sformatf("the run did not finish: %0d beats, %0d events held", beats, held()));
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    int unsigned seed;
    int target;
    int stall;
    int ready_phase;
    int reset_count;
    pattern_t patterns [$];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("beats=%d", target)) target = 2000;
    if (!$value$plusargs("ready_phase=%d", ready_phase)) ready_phase = 0;
    if (!$value$plusargs("resets=%d", reset_count)) reset_count = 0;
    equal_data = $test$plusargs("equal_data");
    void'($urandom(seed));

    if ($test$plusargs("ready_toggle")) begin
      patterns.push_back(ready_phase == 0 ? TOGGLE : TOGGLE_OPPOSITE);
    end else if ($value$plusargs("ready_stall=%d", stall)) begin
      patterns.push_back(STALL);
      repeat (STALLS) stall_lengths.push_back(stall);
    end else if ($value$plusargs("ready=%d", ready_percent)) begin
      patterns.push_back(RANDOM);
    end else if ($test$plusargs("ready_high")) begin
      patterns.push_back(HIGH);
    end else begin
      patterns = '{TOGGLE, TOGGLE_OPPOSITE, STALL, RANDOM, HIGH};
      repeat (STALLS / 2) begin
        stall_lengths.push_back(200);
        stall_lengths.push_back(1000);
      end
    end

    // sources offer from the release of the reset, before the core is ready
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sources_on = 1'b1;
    pattern = patterns[0];
    new_rates();
    repeat (20) @(posedge clk);
    @(negedge clk);
    core_ready = 1'b1;

    foreach (patterns[i]) run_phase(patterns[i], target, reset_count);

    // drain
    @(negedge clk);
    sources_on = 1'b0;
    pattern = HIGH;
    for (int i = 0; i < DRAIN_CYCLES && (source_valid != '0 || held() > 0); i++) @(posedge clk);
    repeat (50) @(posedge clk);
    if (source_valid != '0) fail($sformatf("sources %b still wait at the end", source_valid));
    if (held() > 0) fail($sformatf("%0d events handed in never left, the first %h", held(), handed_word[next_beat]));
    if (event_tvalid) fail("event_tvalid with every event sent");

    for (int s = 0; s < SOURCES; s++) $display("source %s: %0d events offered", source_name[s], next_number[s]);
    $display("cycles %0d, events accepted %0d, beats %0d, duplicate beats %0d, lost beats %0d, reordered beats %0d, stale beats %0d, core resets %0d, errors %0d",
        cycle, accepted, beats, duplicates, lost, reordered, stale, resets, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
