`timescale 1ns/1ps

module sched_tb;
  import belay_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int SETTLE = 3;
  localparam int GRANT_WAIT = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int RANDOM_CYCLES = 30000;
  localparam int MAX_REPORTED = 30;
  localparam int BROADCAST_PROCESS = 'ha5;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // unit ports
  logic rst_n = 1'b0;
  logic slot_tick = 1'b0;
  logic [9:0] slot;
  logic push_valid = 1'b0;
  transmit_t push_fields = '0;
  logic push_stored = 1'b0;
  logic bcast_valid = 1'b0;
  logic [7:0] bcast_process = '0;
  logic queue_full;
  logic grant_valid;
  transmit_t grant_fields;
  logic grant_ready = 1'b0;

  sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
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

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // queue model, in arrival order
  typedef struct {
    transmit_t fields;
    bit eligible;
    int eligible_from;
  } entry_t;

  entry_t model [$];
  int model_slot = 0;
  int slot_from = 0;
  int waiting = 0;
  int next_tag = 1;
  transmit_t granted [$];
  int granted_position [$];
  int bcast_grants = 0;
  int bcast_grants_effective = 0;

  function automatic int distance(transmit_t t);
    logic signed [9:0] d;
    d = t.deadline - 10'(model_slot);
    return int'(d);
  endfunction

  function automatic bit beats(int a, int b);
    int da;
    int db;
    da = distance(model[a].fields);
    db = distance(model[b].fields);
    return da < db || (da == db && a < b);
  endfunction

  // nearest eligible entry among those eligible for at least min_age cycles
  function automatic int winner(int min_age);
    int best;
    best = -1;
    foreach (model[i]) begin
      if (model[i].eligible && cycle - model[i].eligible_from >= min_age && (best < 0 || beats(i, best))) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic int find(transmit_t t);
    foreach (model[i]) begin
      if (model[i].fields === t) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string describe(transmit_t t, int position);
    return $sformatf("g=%0d (deadline %0d, distance %0d, process %0d) at queue position %0d",
        t.g, t.deadline, distance(t), t.process, position);
  endfunction

  // outputs against the model, in the cycle before the edge
  function automatic void check_outputs();
    int offered;
    int settled;

    checks++;
    if (slot !== 10'(model_slot)) begin
      fail($sformatf("slot %0d, expected %0d", slot, model_slot));
    end
    if (queue_full !== (model.size() == DEPTH)) begin
      fail($sformatf("queue_full %b with %0d transmits queued", queue_full, model.size()));
    end

    settled = winner(SETTLE);
    if (grant_valid === 1'b1) begin
      offered = find(grant_fields);
      if (offered < 0) begin
        fail($sformatf("grant offers g=%0d (deadline %0d, process %0d), which is not queued",
            grant_fields.g, grant_fields.deadline, grant_fields.process));
      end else if (!model[offered].eligible) begin
        fail($sformatf("grant offers %s, which is not eligible", describe(model[offered].fields, offered)));
      end else if (settled >= 0 && settled != offered && cycle - slot_from >= SETTLE && beats(settled, offered)) begin
        fail($sformatf("grant offers %s ahead of %s", describe(model[offered].fields, offered),
            describe(model[settled].fields, settled)));
      end
    end else if (grant_valid !== 1'b0) begin
      fail($sformatf("grant_valid is %b", grant_valid));
    end

    if (settled >= 0 && grant_valid !== 1'b1) begin
      waiting++;
      if (waiting == GRANT_WAIT) begin
        fail($sformatf("transmit %s not granted: no grant offered for %0d cycles",
            describe(model[settled].fields, settled), GRANT_WAIT));
      end
    end else begin
      waiting = 0;
    end
  endfunction

  // what the edge does: grant, then broadcast, then push
  function automatic void update_model();
    bit removed;
    int made_eligible;

    if (!rst_n) begin
      model.delete();
      model_slot = 0;
      slot_from = cycle + 1;
      waiting = 0;
      return;
    end

    removed = grant_valid === 1'b1 && grant_ready;
    if (removed) begin
      int position;
      position = find(grant_fields);
      granted.push_back(grant_fields);
      granted_position.push_back(position);
      if (position >= 0) begin
        model.delete(position);
      end
    end

    // the first offer after a grant already counts what a broadcast in the grant cycle made eligible
    made_eligible = 0;
    if (bcast_valid) begin
      foreach (model[i]) begin
        if (!model[i].eligible && model[i].fields.process == bcast_process) begin
          model[i].eligible = 1'b1;
          model[i].eligible_from = removed ? cycle : cycle + 1;
          made_eligible++;
        end
      end
    end
    if (bcast_valid && removed) begin
      bcast_grants++;
      bcast_grants_effective += made_eligible > 0;
    end

    if (push_valid) begin
      entry_t entry;
      if (model.size() == DEPTH) begin
        fail("push into a full queue");
      end
      entry.fields = push_fields;
      entry.eligible = push_stored;
      entry.eligible_from = cycle + 1;
      model.push_back(entry);
    end

    if (slot_tick) begin
      model_slot = (model_slot + 1) % 1024;
      slot_from = cycle + 1;
    end
  endfunction

  // one clock cycle, with the inputs already set after the falling edge
  task automatic step();
    #0.2;
    if (rst_n) begin
      check_outputs();
    end
    update_model();
    @(negedge clk);
    cycle++;
  endtask

  // drivers
  function automatic transmit_t make_transmit(int ahead, int process);
    transmit_t t;
    t.g = 21'(next_tag);
    t.deadline = 10'(model_slot + ahead);
    t.layers_m1 = 2'($urandom);
    t.qm = 4'($urandom);
    t.rv = 2'($urandom);
    t.ndi = 1'($urandom);
    t.process = 8'(process);
    next_tag++;
    return t;
  endfunction

  function automatic int random_distance(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic int other_process(int process);
    int other;
    do begin
      other = $urandom_range(0, 255);
    end while (other == process);
    return other;
  endfunction

  function automatic int unused_process();
    int start;
    start = $urandom_range(0, 255);
    for (int k = 0; k < 256; k++) begin
      bit used;
      used = 1'b0;
      foreach (model[i]) begin
        used |= model[i].fields.process == 8'(start + k);
      end
      if (!used) begin
        return (start + k) % 256;
      end
    end
    return -1;
  endfunction

  task automatic reset_unit();
    rst_n = 1'b0;
    grant_ready = 1'b0;
    push_valid = 1'b0;
    push_stored = 1'b0;
    bcast_valid = 1'b0;
    slot_tick = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();
  endtask

  task automatic push(transmit_t t, bit stored);
    push_valid = 1'b1;
    push_fields = t;
    push_stored = stored;
    step();
    push_valid = 1'b0;
    push_stored = 1'b0;
  endtask

  task automatic broadcast(int process);
    bcast_valid = 1'b1;
    bcast_process = 8'(process);
    step();
    bcast_valid = 1'b0;
  endtask

  task automatic ticks(int count);
    slot_tick = 1'b1;
    repeat (count) step();
    slot_tick = 1'b0;
  endtask

  // grants with grant_ready high, in order, then nothing more for idle cycles
  task automatic expect_grants(string name, transmit_t expected [$], int idle);
    int waited;
    int seen;

    repeat (SETTLE) step();
    granted.delete();
    granted_position.delete();
    grant_ready = 1'b1;
    waited = 0;
    while (granted.size() < expected.size() && waited < GRANT_WAIT + SETTLE) begin
      seen = granted.size();
      step();
      waited = (granted.size() > seen) ? 0 : waited + 1;
    end
    repeat (idle) step();
    grant_ready = 1'b0;

    foreach (expected[i]) begin
      if (i >= granted.size()) begin
        fail($sformatf("%s: transmit g=%0d (deadline %0d, process %0d) not granted, grant %0d of %0d",
            name, expected[i].g, expected[i].deadline, expected[i].process, i + 1, expected.size()));
      end else if (granted[i] !== expected[i]) begin
        fail($sformatf("%s: grant %0d is g=%0d (deadline %0d), expected g=%0d (deadline %0d)",
            name, i + 1, granted[i].g, granted[i].deadline, expected[i].g, expected[i].deadline));
      end
    end
    if (granted.size() > expected.size()) begin
      fail($sformatf("%s: %0d grants, expected %0d", name, granted.size(), expected.size()));
    end
  endtask

  // the only eligible transmit at each queue position, eligible at its push
  task automatic test_push_positions();
    $display("only eligible transmit at each position, by push_stored");
    for (int position = 0; position < DEPTH; position++) begin
      transmit_t target;
      transmit_t expected [$];

      reset_unit();
      ticks($urandom_range(0, 40));
      for (int i = 0; i < DEPTH; i++) begin
        if (i == position) begin
          target = make_transmit(random_distance(300, 511), $urandom_range(0, 255));
          push(target, 1'b1);
        end else begin
          push(make_transmit(random_distance(-512, 299), $urandom_range(0, 255)), 1'b0);
        end
      end
      expected = '{target};
      expect_grants($sformatf("position %0d by push_stored", position), expected, IDLE_CYCLES);
    end
  endtask

  // the same, made eligible by a broadcast of its process
  task automatic test_broadcast_positions();
    $display("only eligible transmit at each position, by broadcast");
    for (int position = 0; position < DEPTH; position++) begin
      transmit_t target;
      transmit_t expected [$];
      int process;

      reset_unit();
      ticks($urandom_range(0, 40));
      process = $urandom_range(0, 255);
      for (int i = 0; i < DEPTH; i++) begin
        if (i == position) begin
          target = make_transmit(random_distance(300, 511), process);
          push(target, 1'b0);
        end else begin
          push(make_transmit(random_distance(-512, 299), other_process(process)), 1'b0);
        end
      end

      // a process with nothing queued changes nothing
      broadcast(unused_process());
      grant_ready = 1'b1;
      repeat (GRANT_WAIT) step();
      grant_ready = 1'b0;
      if (model.size() != DEPTH) begin
        fail($sformatf("position %0d by broadcast: granted before the broadcast", position));
      end

      broadcast(process);
      expected = '{target};
      expect_grants($sformatf("position %0d by broadcast", position), expected, IDLE_CYCLES);
    end
  endtask

  // scattered eligible entries across the slot wrap, nearest first and ties to the older
  task automatic test_order_directed();
    int distances [DEPTH];
    int stored [DEPTH];
    transmit_t pushed [DEPTH];
    int order [$];
    transmit_t expected [$];

    $display("deadline order, directed");
    reset_unit();
    ticks(1000);
    for (int i = 0; i < DEPTH; i++) begin
      distances[i] = random_distance(-512, 511);
      stored[i] = 0;
    end
    distances[1] = 40;
    distances[6] = -3;
    distances[13] = 40;
    distances[16] = 7;
    distances[19] = -200;
    distances[23] = 7;
    distances[26] = 511;
    distances[30] = -3;
    stored[1] = 1;
    stored[6] = 1;
    stored[13] = 1;
    stored[19] = 1;
    stored[26] = 1;
    stored[30] = 1;
    for (int i = 0; i < DEPTH; i++) begin
      pushed[i] = make_transmit(distances[i], (i == 16 || i == 23) ? 8'h5a : 8'h20 + i);
      push(pushed[i], stored[i]);
    end
    broadcast(8'h5a);

    // expected order
    order = '{19, 6, 30, 16, 23, 1, 13, 26};
    foreach (order[i]) begin
      expected.push_back(pushed[order[i]]);
    end
    expect_grants("directed order", expected, IDLE_CYCLES);
  endtask

  // random scattered eligible entries with many equal deadlines
  task automatic test_order_random(int rounds);
    $display("deadline order, %0d random rounds", rounds);
    for (int round = 0; round < rounds; round++) begin
      int count;
      int eligible_count;
      int distances [$];
      int positions [$];
      transmit_t pushed [$];
      transmit_t expected [$];
      bit by_broadcast;

      reset_unit();
      ticks($urandom_range(0, 30));
      count = $urandom_range(2, DEPTH);
      by_broadcast = round % 2;
      eligible_count = 0;
      for (int i = 0; i < count; i++) begin
        bit eligible;
        transmit_t t;
        eligible = $urandom_range(0, 2) == 0 || (i == count - 1 && eligible_count < 2);
        t = make_transmit(random_distance(-6, 6), eligible && by_broadcast ? 8'hc3 : 8'h10 + i);
        push(t, eligible && !by_broadcast);
        if (eligible) begin
          eligible_count++;
          distances.push_back(distance(t));
          positions.push_back(i);
          pushed.push_back(t);
        end
      end
      if (by_broadcast) begin
        broadcast(8'hc3);
      end

      // stable selection by distance, position as pushed
      while (pushed.size() > 0) begin
        int best;
        best = 0;
        foreach (pushed[i]) begin
          if (distances[i] < distances[best] || (distances[i] == distances[best] && positions[i] < positions[best])) begin
            best = i;
          end
        end
        expected.push_back(pushed[best]);
        pushed.delete(best);
        distances.delete(best);
        positions.delete(best);
      end
      expect_grants($sformatf("random order round %0d", round), expected, 20);
    end
  endtask

  // broadcast in the cycle that grants the target. winner waits for the broadcast and is nearer than
  // every other eligible entry, or has the deadline of partner
  task automatic broadcast_at_grant(int count, int target, int winner, bit own, int partner, output int offered_at);
    string name;
    int target_distance;
    int winner_distance;
    int distances [$];
    int positions [$];
    transmit_t target_fields;
    transmit_t candidates [$];
    transmit_t expected [$];

    name = $sformatf("broadcast at grant, %s process, %0d queued, target %0d, winner %0d",
        own ? "own" : "other", count, target, winner);
    if (partner >= 0) begin
      name = $sformatf("%s, tie with %0d", name, partner);
    end

    offered_at = 0;
    reset_unit();
    ticks($urandom_range(0, 1023));
    target_distance = random_distance(-100, 100);
    winner_distance = partner >= 0 ? target_distance + random_distance(1, 100) : target_distance - random_distance(1, 200);
    for (int i = 0; i < count; i++) begin
      transmit_t t;
      bit stored;
      int kind;

      kind = $urandom_range(0, 99);
      if (i == target) begin
        t = make_transmit(target_distance, own ? BROADCAST_PROCESS : 'h11);
        stored = 1'b1;
      end else if (i == winner) begin
        t = make_transmit(winner_distance, BROADCAST_PROCESS);
        stored = 1'b0;
      end else if (i == partner) begin
        t = make_transmit(winner_distance, 'h20 + i);
        stored = 1'b1;
      end else if (kind < 30) begin
        t = make_transmit(random_distance(winner_distance + 1, 511), BROADCAST_PROCESS);
        stored = 1'b0;
      end else if (kind < 55) begin
        t = make_transmit(random_distance((target_distance > winner_distance ? target_distance : winner_distance) + 1, 511),
            'h20 + i);
        stored = 1'b1;
      end else begin
        t = make_transmit(random_distance(-512, 511), 'h60 + i);
        stored = 1'b0;
      end
      push(t, stored);

      // eligible after the grant, as pushed
      if (i != target && (stored || t.process == BROADCAST_PROCESS)) begin
        candidates.push_back(t);
        distances.push_back(distance(t));
        positions.push_back(i);
      end
      if (i == target) begin
        target_fields = t;
      end
    end

    // stable selection by distance, position as pushed
    while (candidates.size() > 0) begin
      int best;
      best = 0;
      foreach (candidates[i]) begin
        if (distances[i] < distances[best] || (distances[i] == distances[best] && positions[i] < positions[best])) begin
          best = i;
        end
      end
      expected.push_back(candidates[best]);
      candidates.delete(best);
      distances.delete(best);
      positions.delete(best);
    end

    // target on offer
    repeat (SETTLE) step();
    for (int k = 0; k < GRANT_WAIT && grant_valid !== 1'b1; k++) begin
      step();
    end
    if (grant_valid !== 1'b1 || grant_fields !== target_fields) begin
      fail($sformatf("%s: target g=%0d not on offer before the grant", name, target_fields.g));
      return;
    end

    // grant and broadcast in one cycle
    granted.delete();
    granted_position.delete();
    grant_ready = 1'b1;
    bcast_valid = 1'b1;
    bcast_process = 8'(BROADCAST_PROCESS);
    step();
    grant_ready = 1'b0;
    bcast_valid = 1'b0;
    if (granted.size() != 1 || granted[0] !== target_fields) begin
      fail($sformatf("%s: target g=%0d not taken by the grant", name, target_fields.g));
      return;
    end
    if (find(target_fields) >= 0) begin
      fail($sformatf("%s: target g=%0d still queued after its grant", name, target_fields.g));
    end

    // first offer after the grant, cycle C + offered_at
    for (int k = 1; k <= SETTLE + GRANT_WAIT; k++) begin
      if (grant_valid === 1'b1) begin
        offered_at = k;
        break;
      end
      step();
    end
    if (offered_at == 0) begin
      fail($sformatf("%s: no offer in the %0d cycles after the grant, expected %s", name, SETTLE + GRANT_WAIT,
          describe(expected[0], find(expected[0]))));
    end else if (offered_at != SETTLE + 1) begin
      fail($sformatf("%s: offer in cycle C+%0d after the grant in cycle C, expected C+%0d", name,
          offered_at, SETTLE + 1));
    end else if (grant_fields !== expected[0]) begin
      fail($sformatf("%s: first offer after the grant is %s, expected %s", name,
          describe(grant_fields, find(grant_fields)), describe(expected[0], find(expected[0]))));
    end

    expect_grants(name, expected, 20);
  endtask

  // the granted entry first, in the middle and last, with the winner beside it and at either end
  task automatic test_broadcast_at_grant();
    int counts [5] = '{DEPTH, DEPTH, DEPTH, 9, 9};
    int targets [5] = '{0, DEPTH / 2, DEPTH - 1, 8, 0};
    int offers [$];
    int offered;

    $display("broadcast in the cycle of a grant");
    for (int own = 0; own < 2; own++) begin
      foreach (targets[n]) begin
        int winners [$];
        int places [4];

        places = '{targets[n] + 1, targets[n] - 1, 0, counts[n] - 1};
        foreach (places[i]) begin
          if (places[i] >= 0 && places[i] < counts[n] && places[i] != targets[n] && !(places[i] inside {winners})) begin
            winners.push_back(places[i]);
          end
        end
        foreach (winners[i]) begin
          broadcast_at_grant(counts[n], targets[n], winners[i], own, -1, offered);
          offers.push_back(offered);
        end
      end

      // ties, the older arrival first
      broadcast_at_grant(DEPTH, DEPTH / 2, DEPTH / 2 + 1, own, DEPTH / 2 - 1, offered);
      offers.push_back(offered);
      broadcast_at_grant(DEPTH, DEPTH / 2, DEPTH / 2 - 1, own, DEPTH / 2 + 1, offered);
      offers.push_back(offered);
      broadcast_at_grant(DEPTH, 0, DEPTH - 1, own, 1, offered);
      offers.push_back(offered);
    end
    offers.sort();
    $display("broadcast at grant: %0d cases, first offer %0d to %0d cycles after the grant (0 for none)",
        offers.size(), offers[0], offers[$]);
  endtask

  // a full queue with nothing eligible, and a reset that empties an eligible queue
  task automatic test_idle();
    int offered;
    transmit_t expected [$];
    transmit_t fresh;

    $display("full queue with nothing eligible");
    reset_unit();
    for (int i = 0; i < DEPTH; i++) begin
      push(make_transmit(random_distance(-512, 511), $urandom_range(0, 255)), 1'b0);
    end
    offered = 0;
    grant_ready = 1'b1;
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      slot_tick = i % 16 == 5;
      if (grant_valid !== 1'b0) begin
        offered++;
      end
      step();
    end
    slot_tick = 1'b0;
    grant_ready = 1'b0;
    if (offered != 0) begin
      fail($sformatf("grant_valid high in %0d of %0d cycles with no transmit eligible", offered, IDLE_CYCLES));
    end
    if (queue_full !== 1'b1) begin
      fail("queue_full low with 32 transmits queued");
    end

    $display("reset with eligible transmits queued");
    for (int i = 0; i < DEPTH; i++) begin
      broadcast(model[i].fields.process);
    end
    repeat (SETTLE + 1) step();
    if (grant_valid !== 1'b1) begin
      fail("no grant offered with every transmit eligible");
    end
    reset_unit();
    offered = 0;
    grant_ready = 1'b1;
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      if (grant_valid !== 1'b0) begin
        offered++;
      end
      step();
    end
    grant_ready = 1'b0;
    if (offered != 0) begin
      fail($sformatf("grant_valid high in %0d of %0d cycles after a reset", offered, IDLE_CYCLES));
    end
    fresh = make_transmit(100, 3);
    push(fresh, 1'b1);
    expected = '{fresh};
    expect_grants("first push after a reset", expected, 20);
  endtask

  // random pushes, broadcasts, ticks and grants against the model
  task automatic test_random(int cycles);
    int phase_left;
    int phase;
    int pushes;
    int broadcasts;
    int tick_count;
    int resets;
    int grants;
    int covered;
    bit position_hit [DEPTH];

    $display("random mix, %0d cycles", cycles);
    reset_unit();
    bcast_grants = 0;
    bcast_grants_effective = 0;
    granted.delete();
    granted_position.delete();
    phase_left = 0;
    phase = 0;
    pushes = 0;
    broadcasts = 0;
    tick_count = 0;
    resets = 0;
    grants = 0;
    for (int n = 0; n < cycles; n++) begin
      int action;
      int count;

      // fill, drain and slot-heavy phases
      if (phase_left == 0) begin
        phase = $urandom_range(0, 5) == 0 ? 2 : 1 - phase % 2;
        phase_left = $urandom_range(40, 300);
      end
      phase_left--;

      if ($urandom_range(0, 9999) < 4) begin
        reset_unit();
        resets++;
        continue;
      end

      action = $urandom_range(0, 99);
      push_valid = 1'b0;
      bcast_valid = 1'b0;
      if (model.size() < DEPTH && action < (phase == 0 ? 55 : 10)) begin
        int process;
        process = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(0, 7);
        push_valid = 1'b1;
        push_stored = $urandom_range(0, 99) < 35;
        push_fields = make_transmit($urandom_range(0, 1) ? random_distance(-6, 6) : random_distance(-512, 511), process);
        pushes++;
      end else if (action >= 92) begin
        bcast_valid = 1'b1;
        bcast_process = (model.size() > 0 && $urandom_range(0, 3) != 0) ?
            model[$urandom_range(0, model.size() - 1)].fields.process : 8'($urandom_range(0, 255));
        broadcasts++;
      end
      slot_tick = $urandom_range(0, 99) < (phase == 2 ? 60 : 2);
      tick_count += slot_tick;

      // a broadcast may meet a grant, a push meets neither
      grant_ready = !push_valid && $urandom_range(0, 99) < (phase == 0 ? 15 : 70);

      count = granted.size();
      step();
      if (granted.size() > count) begin
        grants++;
        if (granted_position[count] >= 0) begin
          position_hit[granted_position[count]] = 1'b1;
        end
      end
    end
    push_valid = 1'b0;
    push_stored = 1'b0;
    bcast_valid = 1'b0;
    slot_tick = 1'b0;
    grant_ready = 1'b1;
    repeat (4 * DEPTH * GRANT_WAIT) step();
    grant_ready = 1'b0;

    covered = 0;
    foreach (position_hit[i]) begin
      covered += position_hit[i];
    end
    $display("random mix: %0d pushes, %0d broadcasts, %0d ticks, %0d resets, %0d grants, %0d of %0d positions granted",
        pushes, broadcasts, tick_count, resets, grants, covered, DEPTH);
    $display("random mix: %0d broadcasts in a grant cycle, %0d of them made a transmit eligible",
        bcast_grants, bcast_grants_effective);
  endtask

  initial begin
    #5000000;
    fail("the run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    test_push_positions();
    test_broadcast_positions();
    test_order_directed();
    test_order_random(40);
    test_broadcast_at_grant();
    test_idle();
    test_random(RANDOM_CYCLES);

    $display("%0d cycles, %0d checks, %0d errors", cycle, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
