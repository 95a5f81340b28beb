`timescale 1ns/1ps

// with STREAM_READY_LATE defined, the unit sees event_tready one cycle late, as a unit that
// registers its ready input would, and the bench must fail

module event_port_tb;

  localparam int SOURCES = 4;
  localparam int MAX_REPORTED = 20;
  localparam int RATE_SEGMENT = 64;
  localparam int STALLS = 6;
  localparam int MAX_WINDOW = 16;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MAX_CYCLES = 400000;
  localparam logic [31:0] CORE_RESET_EVENT = 32'h8000_0000;

  typedef enum int {
    TOGGLE,
    TOGGLE_OPPOSITE,
    STALL,
    RANDOM,
    HIGH
  } pattern_t;

  string source_name [SOURCES] = '{"ctrl", "ing", "seg", "cmd"};

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic rst_n = 1'b0;
  logic test_en = 1'b0;
  logic core_ready = 1'b0;

  logic [31:0] event_tdata;
  logic event_tvalid;
  logic event_tready = 1'b0;
  logic port_tready;

  logic [SOURCES-1:0] source_valid = '0;
  logic [31:0] source_data [SOURCES] = '{default: '0};
  logic [SOURCES-1:0] source_ready;

  event_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .core_ready(core_ready),
    .event_tdata(event_tdata),
    .event_tvalid(event_tvalid),
    .event_tready(port_tready),
    .ctrl_valid(source_valid[0]),
    .ctrl_data(source_data[0]),
    .ctrl_ready(source_ready[0]),
    .ing_valid(source_valid[1]),
    .ing_data(source_data[1]),
    .ing_ready(source_ready[1]),
    .seg_valid(source_valid[2]),
    .seg_data(source_data[2]),
    .seg_ready(source_ready[2]),
    .cmd_valid(source_valid[3]),
    .cmd_data(source_data[3]),
    .cmd_ready(source_ready[3])
  );

  // ready at the unit's port
`ifdef STREAM_READY_LATE
  logic ready_late = 1'b0;

  always @(posedge clk) ready_late <= event_tready;

  assign port_tready = ready_late;
`else
  assign port_tready = event_tready;
`endif

  // error counting
  int cycle = 0;
  int errors = 0;
  int order_errors = 0;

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

  // ready patterns
  pattern_t pattern = HIGH;
  int ready_percent = 50;
  int stall_lengths [$];
  int stall_index = 0;
  int stall_left = 0;
  int open_left = 0;
  bit stall_filled = 1'b0;
  bit stalls_done = 1'b0;

  function automatic logic next_ready();
    case (pattern)
      TOGGLE: return 1'(cycle % 2);
      TOGGLE_OPPOSITE: return 1'((cycle + 1) % 2);
      RANDOM: return chance(ready_percent);
      HIGH: return 1'b1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          if (stall_left == 0) begin
            if (!stall_filled) fail($sformatf("stall of %0d cycles ended with no source waiting", stall_lengths[stall_index - 1]));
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
  int source_percent [SOURCES] = '{default: 0};
  int next_number [SOURCES] = '{default: 0};
  int accepted = 0;
  int source_waits = 0;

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
  task automatic offer(int s);
    if (sources_on && chance(source_percent[s])) begin
      source_valid[s] <= 1'b1;
      source_data[s] <= {4'(s + 1), 8'($urandom), 20'(next_number[s])};
      next_number[s]++;
    end else begin
      source_valid[s] <= 1'b0;
      source_data[s] <= {4'hf, 28'($urandom)};
    end
  endtask

  // model of the queue, in order of acceptance
  logic [31:0] expected [$];
  bit delivered [logic [31:0]];
  bit skipped [logic [31:0]];
  int beats = 0;
  int duplicates = 0;
  int reordered = 0;
  int output_waits = 0;
  int output_idle = 0;
  int most_held = 0;

  task automatic take(logic [31:0] word);
    int position;
    beats++;
    if ($isunknown(word)) begin
      fail("event beat with unknown bits");
      return;
    end
    if (expected.size() > 0 && word === expected[0]) begin
      void'(expected.pop_front());
      delivered[word] = 1'b1;
      return;
    end
    if (delivered.exists(word)) begin
      duplicates++;
      fail_order($sformatf("duplicate beat: event %h at beat %0d was delivered before", word, beats));
      return;
    end
    if (skipped.exists(word)) begin
      reordered++;
      skipped.delete(word);
      delivered[word] = 1'b1;
      fail_order($sformatf("reordered beat: event %h at beat %0d came after events accepted later", word, beats));
      return;
    end
    position = -1;
    for (int i = 1; i < expected.size(); i++) begin
      if (expected[i] === word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("event %h at beat %0d was never accepted from a source", word, beats));
      return;
    end
    fail_order($sformatf("lost beat: %0d event(s) from %h missing before %h at beat %0d", position, expected[0], word, beats));
    repeat (position) skipped[expected.pop_front()] = 1'b1;
    void'(expected.pop_front());
    delivered[word] = 1'b1;
  endtask

  // the sources and the output are sampled in one block, so that a word is queued in the model
  // before the output beat of the same edge is compared
  logic out_waiting = 1'b0;
  logic [31:0] out_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
      event_tready <= 1'b0;
      out_waiting <= 1'b0;
    end else begin
      if ($isunknown({event_tvalid, source_ready})) fail("unknown handshake output");

      // sources
      if (cycle % RATE_SEGMENT == 0) new_rates();
      for (int s = 0; s < SOURCES; s++) begin
        if (source_valid[s] && source_ready[s]) begin
          expected.push_back(source_data[s]);
          accepted++;
        end else if (source_valid[s]) begin
          source_waits++;
          if (pattern == STALL && !event_tready) stall_filled = 1'b1;
        end
        if (!source_valid[s] || source_ready[s]) offer(s);
      end

      // output
      if (out_waiting && event_tvalid !== 1'b1) begin
        fail($sformatf("event_tvalid fell with event %h waiting for event_tready", out_held));
      end else if (out_waiting && event_tdata !== out_held) begin
        fail($sformatf("event_tdata changed from %h to %h while waiting for event_tready", out_held, event_tdata));
      end
      if (event_tvalid && event_tready) take(event_tdata);
      if (event_tvalid && !event_tready) output_waits++;
      if (!event_tvalid) output_idle++;
      if (expected.size() > most_held) most_held = expected.size();
      out_waiting <= event_tvalid && !event_tready;
      out_held <= event_tdata;
      event_tready <= next_ready();
    end
  end

  // phases
  task automatic run_phase(pattern_t which, int target);
    int start_cycle;
    int start_beats;
    int start_output_waits;
    int start_output_idle;
    int start_source_waits;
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
    fail($sformatf("the run did not finish: %0d beats, %0d events held", beats, expected.size()));
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    int unsigned seed;
    int target;
    int stall;
    int ready_phase;
    pattern_t patterns [$];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("beats=%d", target)) target = 2000;
    if (!$value$plusargs("ready_phase=%d", ready_phase)) ready_phase = 0;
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
    expected.push_back(CORE_RESET_EVENT);
    sources_on = 1'b1;
    pattern = patterns[0];
    new_rates();
    repeat (20) @(posedge clk);
    @(negedge clk);
    core_ready = 1'b1;

    foreach (patterns[i]) run_phase(patterns[i], target);

    // drain
    @(negedge clk);
    sources_on = 1'b0;
    pattern = HIGH;
    for (int i = 0; i < DRAIN_CYCLES && (source_valid != '0 || expected.size() > 0); i++) @(posedge clk);
    repeat (50) @(posedge clk);
    if (source_valid != '0) fail($sformatf("sources %b still wait at the end", source_valid));
    if (expected.size() > 0) fail($sformatf("%0d accepted events never left, the first %h", expected.size(), expected[0]));
    if (skipped.num() > 0) fail($sformatf("%0d events lost in all", skipped.num()));
    if (event_tvalid) fail("event_tvalid with every accepted event delivered");

    for (int s = 0; s < SOURCES; s++) $display("source %s: %0d events offered", source_name[s], next_number[s]);
    $display("cycles %0d, events accepted %0d, beats %0d, duplicate beats %0d, lost beats %0d, reordered beats %0d, errors %0d",
        cycle, accepted, beats, duplicates, skipped.num(), reordered, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
