--- a/tb/README.rst
+++ b/tb/README.rst
@@ -163,11 +163,45 @@
        one read of a row with a double error reads 0x00000002, expected 0x00000001``, and
        at each later count.
    * - +test=registers
-     - Every register: reset values, CAPABILITY, STATUS (free pages and slot), SCRATCH and
-       ECC_INJECT read back, writes to read-only registers (ignored, and ended without
-       PSLVERR), unmapped addresses, each counter and its clear by a write. With a copy of
-       ``apb_regs`` that ends writes to CAPABILITY and STATUS with an error, the run failed
-       with ``write of 0x000 ended with pslverr``.
+     - Every register: reset values, CAPABILITY (version 2), STATUS (free pages and slot),
+       SCRATCH and ECC_INJECT read back, writes to read-only registers (ignored, and ended
+       without PSLVERR), unmapped addresses, each counter and its clear by a write.
+
+       The run then releases its blocks, and once STATUS shows all 256 pages free, each
+       counter is read and cleared in turn, with a pause of 100 to 500 cycles after each
+       round, while traffic adds to it: 25 one-beat blocks that fail their CRC, 17 one-page
+       blocks admitted into a store full of one large block and eight one-page blocks (one
+       eviction each), and 9 transmissions of block 61. Every row of block 61 holds a double
+       error in the check bits of one lane and a single error in one lane of each other beat
+       with payload, so that a read of a row adds one to ECC_UNCORRECTABLE, with one event,
+       and one or two to ECC_CORRECTED. The sum of the values read and the count left at
+       the end must equal the increments, less at most the increments whose events come
+       within 32 cycles of a round (from its read to its write), because the ports show
+       neither the cycle in which the core performs an access nor the cycle of an
+       increment. Each counter must then read zero after a write with no traffic, and count
+       from zero. Last, a core reset is asserted about when the core performs a write of
+       ECC_CORRECTED, while block 61 is read, and held for 100 cycles. The access that
+       starts in the first pclk cycle after the release must end in its first cycle with
+       PSLVERR and read zero, and after the clear every counter must read zero and all 256
+       pages must be free. ``+test=counter_clear`` runs this part alone after its own
+       start-up, for debugging, and is not in the run list.
+
+       CAPABILITY must give version 2, here and in the workload run. On the RTL of release
+       1.1, which gives version 1, both runs failed with ``CAPABILITY reads 0x42480101,
+       expected version 2``, and the register run with nothing else, because at the ports a
+       counter of release 1.1 behaves as one of 1.2 whose writes take effect a core cycle
+       later. The cycle of a write is checked in the deposit variant and the unit bench.
+       With a copy of ``apb_regs`` that ends writes to CAPABILITY and STATUS with an error,
+       the run failed with ``write of 0x000 ended with pslverr``. With a copy in which a
+       write adds its increment to the count instead of loading it, it failed first with
+       ``counter after a write reads 0x00000001, expected 0x00000000``, then with
+       ``CRC_FAIL read 72 over its read-and-clear rounds and the count left, expected 25
+       less at most 12`` and ``CRC_FAIL after a write with no increment present reads
+       0x0000001a``, and the same for the other counters. With a copy whose counters have
+       no reset, it failed in the simulator with ``apb access to 0x008 ended with unknown
+       bits`` and ``counter after reset reads 0xxxxxxxxx`` for each counter, and after the
+       core reset of the counter part with ``TRANSMITTED after a core reset during a write
+       of ECC_CORRECTED reads 0x00000001``.
    * - +test=reset_core
      - First, test mode (scan_mode high, scan_en low). The run powers up with rst_n and
        presetn already low, and before the first clock edge ingest_tready, cmd_ready,
@@ -209,8 +243,8 @@
        release with the new ndi comes while its block still arrives, and frees the block
        once it is stored, with no event.
 
-The twelve runs take about 35 seconds together in Verilator, 20 of them in the store run,
-after a build of about eight minutes.
+The twelve runs take about 30 seconds together in Verilator, 13 of them in the store run
+and 2 in the register run, after a build of about eight minutes.
 
 Running
 -------
@@ -445,7 +479,7 @@
 counters by deposit. It is the same testbench built with the define ``BELAY_TB_DEPOSIT`` and
 run with ``+test=counters``. It reaches inside ``dut``, so it is not in the run list of
 ``design.json``. ``make bench-deposit`` runs it once in Verilator and once in the
-simulator, and judges each run as ``make bench`` does. It simulates 21 us, which takes
+simulator, and judges each run as ``make bench`` does. It simulates 30 us, which takes
 about two seconds in Verilator after a build of about 20 minutes. Given a run that does
 not exist (``BENCH_DEPOSIT_RUN=+test=no_such_test``), the target printed FAIL for both
 simulators, with the bench's message, and failed.
@@ -489,24 +523,50 @@
 The expected value is the preset plus the increments, or 0xFFFF_FFFF where that sum is
 larger. ECC_UNCORRECTABLE takes the number of ECC uncorrectable events as its increments.
 
-The last part checks a write in the same cycle as an increment. Block 61 is stored with a
-single error in each of its 24 rows, so that each transmission 412 adds one to
-ECC_CORRECTED for each row read. While the block is sent again and again, the bench writes
-ECC_CORRECTED over APB. The core performs a write in the cycle in which
+Then every counter is written while its input register holds an increment that the bench
+puts there by deposit (``dut.u_apb.corr_increment_q``, or bit i - 1 of
+``dut.u_apb.event_increment_q``), at the falling edge of the cycle in which
+``dut.u_apb.counter_clear[i]`` is high. In the next cycle the counter must hold that
+increment, and it must read it over APB. Each counter is written from 0x0001_2345 with
+every increment that it can take (0 to 12 for ECC_CORRECTED, 0 and 1 for the others), and
+from 0xFFFF_FFFF with none and with the largest. One row read corrects at most three lanes
+at the ports, so ECC_CORRECTED meets an increment of 4 to 12 only by deposit.
+
+Each counter is then written once more with an increment present, and rst_n is low at
+exactly the edge that performs the write. The reset synchronizer holds a core reset for two
+edges or more, and the second edge would clear the counter whatever the first did, so
+scan_mode is high for these resets and the pin reaches the core through the bypass. The
+counter must be zero after that edge. The write must end with PSLVERR, the access after it
+(a read of the counter during the clear) must end with PSLVERR and read zero, and the counter
+must read zero once the core is ready.
+
+The last part checks a write in the same cycle as an increment from traffic. Block 61 is
+stored with a single error in each of its 24 rows, so that each transmission 412 adds one
+to ECC_CORRECTED for each row read. While the block is sent again and again, the bench
+writes ECC_CORRECTED over APB. The core performs a write in the cycle in which
 ``dut.u_apb.accept`` and ``dut.u_apb.core_write_q`` are high and ``dut.u_apb.core_addr_q``
 is 0x008. The interface specification does not say in which cycle an increment falls, so
 the bench takes the cycle in which the counter adds it, which is
-``dut.u_apb.g_counter[0].increment``. In the cycle after every write ``count_q`` must be
-zero, whether or not the write met an increment. The writes go on until three of them have
-met an increment, and the run fails if 120 writes pass first. When the traffic has
-stopped, ECC_CORRECTED must read the sum of the increments after the last write. On the
-current RTL, 3 of 20 writes met an increment.
+``dut.u_apb.g_counter[0].increment``. In the cycle after every write ``count_q`` must hold
+the increment that the write met, zero when it met none. The writes go on until three of
+them have met an increment, and the run fails if 120 writes pass first. When the traffic
+has stopped, ECC_CORRECTED must read the sum of the increments from the last write on. On
+the current RTL, 3 of 28 writes met an increment.
 
 With a copy of ``apb_regs`` whose counters wrap instead of saturating, the run failed for
 every counter, first with ``TRANSMITTED preset to 0xfffffffd after 3 increments reads
-0x00000000, expected 0xffffffff under mask 0xffffffff``. With a copy in which the increment
-wins over a write in the same cycle, it failed with ``ECC_CORRECTED holds 0x00000001 in
-the cycle after a write that met an increment of 1``.
+0x00000000, expected 0xffffffff under mask 0xffffffff``. On the RTL of release 1.1, in
+which a write clears the counter and loses the increment of its cycle, it failed with
+``ECC_CORRECTED preset to 0x00012345 holds 0x00000000 in the cycle after a write that met
+an increment of 1``. With its stop after twenty errors raised, it failed at every write
+that met an increment, for each counter and from saturation as well, and in the last part
+with ``ECC_CORRECTED holds 0x00000000 in the cycle after a write that met an increment of
+1`` and ``ECC_CORRECTED reads 38, but 39 were added from the last write on``. With a copy
+in which a write adds its increment to the count, it failed with ``TRANSMITTED after a
+write at saturation reads 0xffffffff``. With a copy in which the write's load of the
+increment does not see the core reset, it failed for every counter, first with
+``ECC_CORRECTED holds 0x00000009 after a core reset at the edge of a write that met an
+increment of 9``.
 
 Mutants and coverage
 --------------------
@@ -518,6 +578,12 @@
 the overlap run catches an address bit of mouth 3's skid, a bit of the chain end that the
 link table keeps, and the page allocator leaving its wait phase a cycle early.
 
+With the twelve runs of release 1.2, whose register run holds the counter writes under
+traffic, the figures are the same: 29 of 30 and 17 of 20, with the same four survivors,
+99.7% of lines and 98.7% of branches, and the same thirteen branches unreached. The only
+mutant of that draw in ``apb_regs`` lies in a counter's sum and is caught by the register
+run. None lies in the counters' write load.
+
 No input that the interface specification allows tells the four survivors from the
 design.
 
@@ -610,6 +676,8 @@
 -----------
 
 * Accesses with paddr[1:0] not zero.
+* In the run list, the core cycle in which a counter write takes effect, and with it the
+  increment of that cycle. The deposit variant and the unit bench check it.
 * The outcome of an APB access already in flight when rst_n falls, beyond that it ends.
 * The order of events from different units, and the latency of events other than
   expiry.
--- a/tb/belay_harq_tb.sv
+++ b/tb/belay_harq_tb.sv
@@ -1001,8 +1001,8 @@
     cmd_noise = 1'b0;
     start_up();
     reg_read(REG_CAPABILITY, capability);
-    if (capability[31:16] !== 16'h4248 || capability[15:8] !== 8'd1)
-      fail($sformatf("CAPABILITY reads 0x%08h", capability));
+    if (capability[31:16] !== 16'h4248 || capability[15:8] !== CAPABILITY_VERSION)
+      fail($sformatf("CAPABILITY reads 0x%08h, expected version %0d", capability, CAPABILITY_VERSION));
     engines = int'(capability[3:0]);
     if (engines < 1) fail("CAPABILITY gives no encoder engine");
     $display("FIGURE engines %0d", engines);
@@ -1900,8 +1900,9 @@
 
     // identification and state after reset
     reg_read(REG_CAPABILITY, capability);
-    if (capability[31:16] !== 16'h4248 || capability[15:8] !== 8'd1 || capability[7:4] !== 4'd0 || capability[3:0] == 0)
-      fail($sformatf("CAPABILITY reads 0x%08h", capability));
+    if (capability[31:16] !== 16'h4248 || capability[15:8] !== CAPABILITY_VERSION || capability[7:4] !== 4'd0
+        || capability[3:0] == 0)
+      fail($sformatf("CAPABILITY reads 0x%08h, expected version %0d", capability, CAPABILITY_VERSION));
     reg_expect(REG_STATUS, 32'h1 | 32'(STORE_PAGES) << 1, 32'h000FFFFF, "STATUS after reset");
     foreach (counters[i]) reg_expect(counters[i], 0, 32'hFFFFFFFF, "counter after reset");
     reg_expect(REG_SCRATCH, 0, 32'hFFFFFFFF, "SCRATCH after reset");
@@ -1963,6 +1964,14 @@
     repeat (5 * EXPIRY_CYCLES + 50) @(posedge clk);
     reg_expect(REG_STATUS, 32'h1 | 32'(5) << 10, 32'h000FFC01, "STATUS slot");
     wait_quiet();
+
+    // counter writes under traffic, from an empty store
+    post_release(1, 1'b0);
+    post_release(4, 1'b0);
+    post_release(5, 1'b0);
+    wait_quiet();
+    expect_free_pages(STORE_PAGES);
+    clear_under_traffic();
   endtask
 
   // test mode, in which each reset pin drives its domain's reset directly
@@ -2265,13 +2274,273 @@
     wait_quiet();
   endtask
 
-`ifdef BELAY_TB_DEPOSIT
-  // counters preset by deposit, and the core side of counter writes watched by name.
-  // this variant reaches inside dut, so it is not one of the runs of the run list
   localparam logic [11:0] COUNTER_ADDRESS [5] = '{REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_CRC_FAIL, REG_EVICTED,
     REG_TRANSMITTED};
   localparam string COUNTER_NAME [5] = '{"ECC_CORRECTED", "ECC_UNCORRECTABLE", "CRC_FAIL", "EVICTED", "TRANSMITTED"};
 
+  // counter writes while traffic adds to the counters, judged at the ports alone. an access is
+  // performed somewhere between its start and its end, and an increment is taken within
+  // CLEAR_MARGIN cycles of the event that reports it
+  localparam int CLEAR_MARGIN = 32;
+  localparam int CLEAR_PROCESS = 5;
+  localparam int CLEAR_ROWS = 24;
+
+  typedef enum {
+    TRAFFIC_ECC,
+    TRAFFIC_CRC,
+    TRAFFIC_EVICTED
+  } clear_traffic_t;
+
+  typedef struct {
+    int index;
+    longint read_cycle;
+    longint write_cycle;
+    logic [31:0] value;
+  } clear_round_t;
+
+  clear_round_t clear_rounds [$];
+  bit clear_traffic_running = 1'b0;
+
+  // block 61 with a double error in the check bits of one lane of every row, and a single error
+  // in one lane of each other beat that holds payload, so that every read of a row adds one to
+  // ECC_UNCORRECTABLE with one event and one or two to ECC_CORRECTED
+  task automatic store_counted_errors(output int singles);
+    int bits;
+    build_case_packet(61, CLEAR_PROCESS, 1'b0, (slot + 500) % 1024);
+    bits = blocks[block_index(61)].tbs + crc_length(blocks[block_index(61)].crc16);
+    push_beats(1);
+    singles = 0;
+    for (int beat = 0; packet.size() != 0; beat++) begin
+      int row;
+      int bank;
+      row = beat / 3;
+      bank = 4 * (beat % 3) + row % 4;
+      if (beat % 3 == 0) begin
+        reg_write(REG_ECC_INJECT, 32'h1 | 32'(bank) << 1 | 32'(32) << 5 | 32'(33 + row % 6) << 11 | 32'h1 << 17);
+      end else if (384 * row + 32 * bank < bits) begin
+        reg_write(REG_ECC_INJECT, 32'h1 | 32'(bank) << 1 | 32'(row % 32) << 5);
+        singles++;
+      end
+      push_beats(1);
+      wait_ingest_drained();
+      repeat (4) @(posedge clk);
+    end
+    repeat (STORE_SETTLE_CYCLES) @(posedge clk);
+    reg_expect(REG_ECC_INJECT, 0, 32'h1, "ECC_INJECT arm after the rows of block 61");
+  endtask
+
+  // one item of traffic: a transmission of block 61, a one-beat block that fails its CRC, or a
+  // one-page block admitted into a full store. the full store holds one large block and eight
+  // one-page blocks (processes 41 to 48) that expire first, so admission k evicts process 41 + k,
+  // and from the ninth on the one-page block admitted eight before
+  function automatic int evicted_process(int k);
+    return k < 8 ? 41 + k : 60 + k - 8;
+  endfunction
+
+  task automatic counter_traffic(clear_traffic_t kind, int k);
+    case (kind)
+      TRAFFIC_ECC: begin
+        for (int row = 0; row < CLEAR_ROWS; row++) expect_event_masked(EV_ECC, CLEAR_PROCESS, (row % 4) << 16, 'hF0000, 1'b0, 1'b0);
+        post_transmit(412, CLEAR_PROCESS, 1'b0, 10 + k % 100);
+        wait_outputs();
+      end
+      TRAFFIC_CRC: begin
+        build_case_packet(84, 10 + k % 8, 1'b0, (slot + 500) % 1024, 5);
+        expect_event(EV_CRC_FAIL, 10 + k % 8, 0);
+        push_packet();
+        wait_ingest_drained();
+      end
+      default: begin
+        expect_event(EV_EVICTED, evicted_process(k), slot);
+        build_fill_packet(60 + k, 1'b0, (slot + 100 + k) % 1024, PAGE_BITS - 24, 60 + k);
+        push_packet();
+        wait_ingest_drained();
+      end
+    endcase
+    repeat (20 + random32() % 80) @(posedge clk);
+  endtask
+
+  // read and then clear each counter in turn until the traffic stops
+  task automatic read_clear_rounds(int indices [$]);
+    clear_rounds.delete();
+    while (clear_traffic_running) begin
+      foreach (indices[k]) begin
+        clear_round_t round;
+        round.index = indices[k];
+        round.read_cycle = cycle;
+        reg_read(COUNTER_ADDRESS[round.index], round.value);
+        reg_write(COUNTER_ADDRESS[round.index], random32());
+        round.write_cycle = cycle;
+        clear_rounds.push_back(round);
+      end
+      repeat (100 + random32() % 400) @(posedge clk);
+    end
+  endtask
+
+  // items of traffic with read-and-clear rounds beside them, then one more item with none, so
+  // that every counter holds a count at the end
+  task automatic clear_during_traffic(clear_traffic_t kind, int items, int indices [$], output int first_log);
+    first_log = event_log.size();
+    clear_traffic_running = 1'b1;
+    fork
+      begin
+        for (int k = 0; k < items; k++) counter_traffic(kind, k);
+        clear_traffic_running = 1'b0;
+      end
+      read_clear_rounds(indices);
+    join
+    wait_quiet();
+    counter_traffic(kind, items);
+    wait_quiet();
+  endtask
+
+  function automatic int events_since(logic [3:0] code, int first_log);
+    int count;
+    count = 0;
+    for (int e = first_log; e < event_log.size(); e++) if (event_log[e][31:28] == code) count++;
+    return count;
+  endfunction
+
+  // the reads and the count left add up to the increments, less at most those whose events fall
+  // near a round, whose read or write may be performed on either side of them
+  task automatic check_clear_rounds(int index, logic [3:0] code, int weight, int first_log, int total);
+    logic [31:0] left;
+    longint sum;
+    int near;
+    int rounds;
+    reg_read(COUNTER_ADDRESS[index], left);
+    if (left == 0) fail($sformatf("%s holds no count after the traffic, the test needs one", COUNTER_NAME[index]));
+    sum = longint'(left);
+    rounds = 0;
+    foreach (clear_rounds[r]) begin
+      if (clear_rounds[r].index == index) begin
+        sum += longint'(clear_rounds[r].value);
+        rounds++;
+      end
+    end
+    near = 0;
+    for (int e = first_log; e < event_log.size(); e++) begin
+      if (event_log[e][31:28] == code) begin
+        foreach (clear_rounds[r]) begin
+          if (clear_rounds[r].index == index && event_log_cycle[e] + CLEAR_MARGIN >= clear_rounds[r].read_cycle
+              && event_log_cycle[e] <= clear_rounds[r].write_cycle + CLEAR_MARGIN) begin
+            near += weight;
+            break;
+          end
+        end
+      end
+    end
+    $display("%s: %0d read-and-clear rounds, %0d increments, %0d read, at most %0d near a round", COUNTER_NAME[index], rounds,
+      total, sum, near);
+    if (rounds < 3) fail($sformatf("only %0d read-and-clear rounds of %s", rounds, COUNTER_NAME[index]));
+    if (sum > longint'(total) || sum < longint'(total - near))
+      fail($sformatf("%s read %0d over its read-and-clear rounds and the count left, expected %0d less at most %0d", COUNTER_NAME[index],
+        sum, total, near));
+  endtask
+
+  task automatic clear_quiet(int index);
+    reg_write(COUNTER_ADDRESS[index], random32());
+    reg_expect(COUNTER_ADDRESS[index], 0, 32'hFFFFFFFF, {COUNTER_NAME[index], " after a write with no increment present"});
+  endtask
+
+  // a core reset asserted about when the core performs a write of ECC_CORRECTED while block 61 is
+  // read, and held until the write has ended, then an access in the first pclk cycle after it
+  task automatic clear_core_reset();
+    logic [31:0] value;
+    bit slverr;
+    bit completed;
+    int first_log;
+    first_log = event_log.size();
+    for (int row = 0; row < CLEAR_ROWS; row++) expect_event_masked(EV_ECC, CLEAR_PROCESS, 0, 0, 1'b0, 1'b0);
+    post_transmit(412, CLEAR_PROCESS, 1'b0, 10);
+    while (events_since(EV_ECC, first_log) < 4) @(posedge clk);
+    fork
+      apb_transfer(1'b1, REG_ECC_CORRECTED, random32(), value, slverr, completed);
+      begin
+        repeat (2) @(posedge pclk);
+        repeat (3) @(posedge clk);
+        #0.3;
+        rst_n = 1'b0;
+        core_reset_time = $realtime;
+        lose_core_state();
+        release_core_reset(100);
+      end
+    join
+    if (!completed) fail("write of ECC_CORRECTED cut by a core reset never ended");
+    apb_transfer(1'b0, REG_ECC_CORRECTED, '0, value, slverr, completed);
+    if (!completed || !slverr || value !== 32'd0 || apb_last_wait != 0)
+      fail($sformatf("access in the first pclk cycle after a core reset ended %0s with pslverr %b, data 0x%08h, %0d wait cycles",
+        completed ? "" : "never", slverr, value, apb_last_wait));
+    wait_reset_event();
+    wait_core_ready();
+    foreach (COUNTER_ADDRESS[i])
+      reg_expect(COUNTER_ADDRESS[i], 0, 32'hFFFFFFFF, {COUNTER_NAME[i], " after a core reset during a write of ECC_CORRECTED"});
+  endtask
+
+  // the counter part of the register run. it needs an empty store and every counter at zero, and
+  // ends in a core reset
+  task automatic clear_under_traffic();
+    int first_log;
+    int singles;
+    int events;
+
+    // CRC_FAIL
+    clear_during_traffic(TRAFFIC_CRC, 24, '{2}, first_log);
+    check_clear_rounds(2, EV_CRC_FAIL, 1, first_log, events_since(EV_CRC_FAIL, first_log));
+    clear_quiet(2);
+    counter_traffic(TRAFFIC_CRC, 25);
+    wait_quiet();
+    reg_expect(REG_CRC_FAIL, 1, 32'hFFFFFFFF, "CRC_FAIL after a clear and one more failed block");
+
+    // EVICTED, from a full store
+    store_fill(40, 1'b0, STORE_PAGES - 8, 500, 40);
+    for (int k = 0; k < 8; k++) store_fill(41 + k, 1'b0, 1, 10 + k, 41 + k);
+    expect_free_pages(0);
+    clear_during_traffic(TRAFFIC_EVICTED, 16, '{3}, first_log);
+    check_clear_rounds(3, EV_EVICTED, 1, first_log, events_since(EV_EVICTED, first_log));
+    clear_quiet(3);
+    counter_traffic(TRAFFIC_EVICTED, 17);
+    wait_quiet();
+    reg_expect(REG_EVICTED, 1, 32'hFFFFFFFF, "EVICTED after a clear and one more eviction");
+
+    // the large block and the eight one-page blocks admitted last
+    post_release(40, 1'b0);
+    for (int k = 18 - 8; k < 18; k++) post_release(60 + k, 1'b0);
+    wait_quiet();
+    expect_free_pages(STORE_PAGES);
+
+    // ECC_CORRECTED, ECC_UNCORRECTABLE and TRANSMITTED
+    store_counted_errors(singles);
+    clear_during_traffic(TRAFFIC_ECC, 8, '{0, 1, 4}, first_log);
+    events = events_since(EV_ECC, first_log);
+    if (events != 9 * CLEAR_ROWS) fail($sformatf("%0d ECC uncorrectable events for 9 transmissions of block 61", events));
+    check_clear_rounds(0, EV_ECC, 2, first_log, 9 * singles);
+    check_clear_rounds(1, EV_ECC, 1, first_log, events);
+    check_clear_rounds(4, EV_DONE, 1, first_log, 9);
+    clear_quiet(0);
+    clear_quiet(1);
+    clear_quiet(4);
+    counter_traffic(TRAFFIC_ECC, 9);
+    wait_quiet();
+    reg_expect(REG_ECC_CORRECTED, singles, 32'hFFFFFFFF, "ECC_CORRECTED after a clear and one more transmission of block 61");
+    reg_expect(REG_ECC_UNCORRECTABLE, CLEAR_ROWS, 32'hFFFFFFFF,
+      "ECC_UNCORRECTABLE after a clear and one more transmission of block 61");
+    reg_expect(REG_TRANSMITTED, 1, 32'hFFFFFFFF, "TRANSMITTED after a clear and one more transmission");
+
+    clear_core_reset();
+    expect_free_pages(STORE_PAGES);
+  endtask
+
+  // the counter part alone, for debugging
+  task automatic test_counter_clear();
+    start_up();
+    clear_under_traffic();
+  endtask
+
+`ifdef BELAY_TB_DEPOSIT
+  // counters preset by deposit, and the core side of counter writes watched by name.
+  // this variant reaches inside dut, so it is not one of the runs of the run list
+
   function automatic logic [31:0] counter_state(int index);
     case (index)
       0: return dut.u_apb.g_counter[0].count_q;
@@ -2322,6 +2591,81 @@
     reg_expect(COUNTER_ADDRESS[index], 0, 32'hFFFFFFFF, {COUNTER_NAME[index], " after a write at saturation"});
   endtask
 
+  // a write of a counter whose input register gets an increment by deposit in the cycle in which
+  // the core performs the write. one row read corrects at most three lanes at the ports, so
+  // ECC_CORRECTED meets an increment of 4 to 12 only here and in the unit bench
+  function automatic void deposit_increment(int index, logic [3:0] value);
+    if (index == 0) dut.u_apb.corr_increment_q = value;
+    else dut.u_apb.event_increment_q[index - 1] = value[0];
+  endfunction
+
+  task automatic wait_counter_write(int index);
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+      if (waited > 4000) fatal($sformatf("no write of %s reached the core", COUNTER_NAME[index]));
+    end while (dut.u_apb.counter_clear[index] !== 1'b1);
+  endtask
+
+  task automatic deposit_write(int index, logic [31:0] start, logic [3:0] increment);
+    deposit_counter(index, start);
+    fork
+      reg_write(COUNTER_ADDRESS[index], random32());
+      begin
+        wait_counter_write(index);
+        deposit_increment(index, increment);
+        @(negedge clk);
+        if (counter_state(index) !== 32'(increment))
+          fail($sformatf("%s preset to 0x%08h holds 0x%08h in the cycle after a write that met an increment of %0d",
+            COUNTER_NAME[index], start, counter_state(index), increment));
+      end
+    join
+    reg_expect(COUNTER_ADDRESS[index], 32'(increment), 32'hFFFFFFFF,
+      $sformatf("%s after a write that met an increment of %0d", COUNTER_NAME[index], increment));
+  endtask
+
+  // a core reset of one edge, the edge at which the core performs a counter write that meets an
+  // increment. the synchronizer holds a reset for two edges or more, and the second would clear
+  // the counter whatever the first did, so scan_mode is raised and the pin reaches the core
+  // through the bypass
+  task automatic deposit_write_reset(int index, logic [3:0] increment);
+    logic [31:0] value;
+    bit slverr;
+    bit completed;
+    deposit_counter(index, 32'h00012345);
+    scan_mode = 1'b1;
+    fork
+      apb_transfer(1'b1, COUNTER_ADDRESS[index], random32(), value, slverr, completed);
+      begin
+        wait_counter_write(index);
+        deposit_increment(index, increment);
+        rst_n = 1'b0;
+        core_reset_time = $realtime;
+        lose_core_state();
+        @(negedge clk);
+        rst_n = 1'b1;
+        if (counter_state(index) !== 32'd0)
+          fail($sformatf("%s holds 0x%08h after a core reset at the edge of a write that met an increment of %0d",
+            COUNTER_NAME[index], counter_state(index), increment));
+      end
+    join
+    if (!completed || !slverr)
+      fail($sformatf("write of %s at the edge of a core reset ended with pslverr %b", COUNTER_NAME[index], slverr));
+
+    // the access right after the cut write, while the core clears
+    apb_transfer(1'b0, COUNTER_ADDRESS[index], '0, value, slverr, completed);
+    if (!completed || !slverr || value !== 32'd0)
+      fail($sformatf("read of %s after a core reset of one edge ended with pslverr %b, data 0x%08h", COUNTER_NAME[index], slverr,
+        value));
+    repeat (4) @(posedge clk);
+    scan_mode = 1'b0;
+    wait_reset_event();
+    wait_core_ready();
+    reg_expect(COUNTER_ADDRESS[index], 0, 32'hFFFFFFFF, {COUNTER_NAME[index], " after a core reset at the edge of its write"});
+  endtask
+
   // the write race: every core-side write of the watched counter, the increment that the
   // counter takes in the same cycle, and the value in the cycle after it
   int race_index = -1;
@@ -2337,7 +2681,7 @@
       increment = counter_increment(race_index);
       if (race_check_due) begin
         race_check_due = 1'b0;
-        if (counter_state(race_index) !== 32'd0)
+        if (counter_state(race_index) !== 32'(race_met_increment))
           fail($sformatf("%s holds 0x%08h in the cycle after a write that met an increment of %0d", COUNTER_NAME[race_index],
             counter_state(race_index), race_met_increment));
       end
@@ -2346,7 +2690,7 @@
         if (increment != 0) race_meets++;
         race_met_increment = increment;
         race_check_due = 1'b1;
-        race_since_write = 0;
+        race_since_write = increment;
       end else begin
         race_since_write += increment;
       end
@@ -2389,7 +2733,7 @@
       fail($sformatf("only %0d of %0d writes of ECC_CORRECTED met an increment", race_meets, race_writes));
     reg_read(REG_ECC_CORRECTED, value);
     if (value != race_since_write)
-      fail($sformatf("ECC_CORRECTED reads %0d, but %0d were added after the last write", value, race_since_write));
+      fail($sformatf("ECC_CORRECTED reads %0d, but %0d were added from the last write on", value, race_since_write));
     race_index = -1;
   endtask
 
@@ -2481,6 +2825,14 @@
     wait_quiet();
     expect_free_pages(STORE_PAGES);
 
+    // writes that meet every increment a counter can take, from a count and from saturation
+    for (int index = 0; index < 5; index++) begin
+      for (int value = 0; value <= (index == 0 ? 12 : 1); value++) deposit_write(index, 32'h00012345, 4'(value));
+      deposit_write(index, 32'hFFFFFFFF, 4'd0);
+      deposit_write(index, 32'hFFFFFFFF, index == 0 ? 4'd12 : 4'd1);
+    end
+    for (int index = 0; index < 5; index++) deposit_write_reset(index, index == 0 ? 4'd9 : 4'd1);
+
     counter_write_race();
   endtask
 `endif
@@ -2536,6 +2888,7 @@
     else if (test_name == "reset_core") test_reset_core();
     else if (test_name == "reset_apb") test_reset_apb();
     else if (test_name == "overlap") test_overlap();
+    else if (test_name == "counter_clear") test_counter_clear();
 `ifdef BELAY_TB_DEPOSIT
     else if (test_name == "counters") test_counters();
 `endif
--- a/tb/belay_harq_tb_pkg.sv
+++ b/tb/belay_harq_tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] REG_TRANSMITTED = 12'h018;
   localparam logic [11:0] REG_ECC_INJECT = 12'h020;
   localparam logic [11:0] REG_SCRATCH = 12'h024;
+  localparam logic [7:0] CAPABILITY_VERSION = 8'd2;
 
   // store geometry
   localparam int PAGE_BITS = 3072;
--- a/tb/units/apb_tb.sv
+++ b/tb/units/apb_tb.sv
@@ -13,6 +13,9 @@
   localparam logic [11:0] ADDR_ECC_INJECT = 12'h020;
   localparam logic [11:0] ADDR_SCRATCH = 12'h024;
 
+  localparam logic [31:0] CAPABILITY = {16'h4248, 8'd2, 4'd0, 4'(ENGINES)};
+  localparam string COUNTER_NAME [5] = '{"ECC_CORRECTED", "ECC_UNCORRECTABLE", "CRC_FAIL", "EVICTED", "TRANSMITTED"};
+
   typedef enum {
     QUEUED,
     OPEN,
@@ -51,6 +54,8 @@
   // resets
   logic rst_n_pin = 1'b0;
   logic presetn_pin = 1'b0;
+  logic core_pulse_n = 1'b1;
+  logic core_sync_rst_n;
   logic core_rst_n;
   logic apb_rst_n;
 
@@ -58,9 +63,12 @@
     .clk(clk),
     .arst_n(rst_n_pin),
     .test_mode(1'b0),
-    .rst_n(core_rst_n)
+    .rst_n(core_sync_rst_n)
   );
 
+  // a core reset of a single edge, which the synchronizer cannot give
+  assign core_rst_n = core_sync_rst_n & core_pulse_n;
+
   reset_sync u_apb_rst (
     .clk(pclk),
     .arst_n(presetn_pin),
@@ -166,6 +174,7 @@
 
   // core stimulus
   int increment_mode = 0;
+  logic [3:0] fixed_increment = 4'd0;
   bit inject_done_auto = 1'b0;
   bit inject_done_at_take = 1'b0;
 
@@ -184,6 +193,12 @@
       crc_fail_inc <= 1'($urandom);
       evicted_inc <= 1'($urandom);
       transmitted_inc <= 1'($urandom);
+    end else if (increment_mode == 3) begin
+      ecc_corr_inc <= fixed_increment;
+      ecc_uncorr_inc <= fixed_increment != 4'd0;
+      crc_fail_inc <= fixed_increment != 4'd0;
+      evicted_inc <= fixed_increment != 4'd0;
+      transmitted_inc <= fixed_increment != 4'd0;
     end else begin
       ecc_corr_inc <= 4'd12;
       ecc_uncorr_inc <= 1'b1;
@@ -216,7 +231,7 @@
 
   function automatic logic [31:0] model_read(logic [11:0] addr);
     case (addr)
-      ADDR_CAPABILITY: return {16'h4248, 8'd1, 4'd0, 4'(ENGINES)};
+      ADDR_CAPABILITY: return CAPABILITY;
       ADDR_STATUS: return {12'd0, slot, free_pages, 1'b1};
       12'h008: return model_counter[0];
       12'h00C: return model_counter[1];
@@ -285,7 +300,7 @@
       for (int i = 0; i < 5; i++) begin
         sum = model_counter[i] + 32'(model_increment[i]);
         if (accept && write && addr == ADDR_ECC_CORRECTED + 12'(4 * i)) begin
-          model_counter[i] = 32'd0;
+          model_counter[i] = 32'(model_increment[i]);
         end else if (sum < model_counter[i]) begin
           model_counter[i] = 32'hFFFF_FFFF;
         end else begin
@@ -321,6 +336,59 @@
     end
   end
 
+  // every counter write, the increment that met it and the count one cycle later
+  bit write_due [5];
+  bit write_in_reset [5];
+  logic [3:0] write_increment [5];
+  logic [31:0] write_start [5];
+  int writes_met [5][13];
+  int saturated_clears [5][2];
+  int resets_met [5];
+
+  function automatic logic [31:0] count_of(int index);
+    case (index)
+      0: return u_dut.g_counter[0].count_q;
+      1: return u_dut.g_counter[1].count_q;
+      2: return u_dut.g_counter[2].count_q;
+      3: return u_dut.g_counter[3].count_q;
+      default: return u_dut.g_counter[4].count_q;
+    endcase
+  endfunction
+
+  function automatic logic [3:0] increment_of(int index);
+    return index == 0 ? u_dut.corr_increment_q : {3'd0, u_dut.event_increment_q[index - 1]};
+  endfunction
+
+  always @(posedge clk) begin
+    for (int i = 0; i < 5; i++) begin
+      write_due[i] = u_dut.counter_clear[i] === 1'b1;
+      write_in_reset[i] = !core_rst_n;
+      write_increment[i] = increment_of(i);
+      write_start[i] = count_of(i);
+    end
+  end
+
+  always @(negedge clk) begin
+    logic [31:0] expected;
+    for (int i = 0; i < 5; i++) begin
+      if (write_due[i]) begin
+        write_due[i] = 1'b0;
+        expected = write_in_reset[i] ? 32'd0 : 32'(write_increment[i]);
+        if (write_in_reset[i]) begin
+          resets_met[i] += int'(write_increment[i] != 4'd0);
+        end else if (write_increment[i] <= 4'd12) begin
+          writes_met[i][write_increment[i]]++;
+          if (write_start[i] === 32'hFFFF_FFFF) begin
+            saturated_clears[i][int'(write_increment[i] != 4'd0)]++;
+          end
+        end
+        expect_true(count_of(i) === expected,
+                    $sformatf("%s holds %h in the cycle after a write that met an increment of %0d%s", COUNTER_NAME[i],
+                              count_of(i), write_increment[i], write_in_reset[i] ? " and a core reset" : ""));
+      end
+    end
+  end
+
   // port closed in apb reset
   always @(posedge pclk or negedge apb_rst_n) begin
     #0.001;
@@ -476,7 +544,7 @@
     logic [31:0] data;
     logic [31:0] value;
     apb_read(ADDR_CAPABILITY, data);
-    expect_true(data === {16'h4248, 8'd1, 4'd0, 4'(ENGINES)}, $sformatf("CAPABILITY reads %h", data));
+    expect_true(data === CAPABILITY, $sformatf("CAPABILITY reads %h, expected %h", data, CAPABILITY));
     apb_read(ADDR_STATUS, data);
     expect_true(data[0] === 1'b1, "STATUS shows the core not ready");
     for (int i = 0; i < 6; i++) begin
@@ -502,7 +570,7 @@
     apb_write(ADDR_CAPABILITY, 32'hFFFF_FFFF);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
     apb_read(ADDR_CAPABILITY, data);
-    expect_true(data === {16'h4248, 8'd1, 4'd0, 4'(ENGINES)}, "CAPABILITY changed by a write");
+    expect_true(data === CAPABILITY, "CAPABILITY changed by a write");
     apb_read(ADDR_SCRATCH, data);
     expect_true(data === value, "SCRATCH changed by writes elsewhere");
   endtask
@@ -562,8 +630,43 @@
       expect_true(data != 32'd0 && data < 32'd2000, $sformatf("counter %0d reads %h after a clear", i, data));
     end
 
-    // saturation, from a preset just below the top held over one edge with no
-    // increment, so the preset stands whether or not a release keeps the forced value
+    // every increment value meets a write of each counter, 0 being a write with no increment
+    increment_mode = 3;
+    for (int value = 0; value <= 12; value++) begin
+      fixed_increment = 4'(value);
+      for (int i = 0; i < 5; i++) begin
+        apb_write(ADDR_ECC_CORRECTED + 12'(4 * i), $urandom);
+      end
+    end
+
+    // saturation, then a clear of each saturated counter, with an increment in the first
+    // round and with none in the second
+    for (int round = 0; round < 2; round++) begin
+      preset_near_top();
+      increment_mode = 2;
+      repeat (40) @(posedge clk);
+      for (int i = 0; i < 5; i++) begin
+        apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
+        expect_true(data === 32'hFFFF_FFFF, $sformatf("counter %0d reads %h, not saturated", i, data));
+      end
+      increment_mode = round == 0 ? 2 : 0;
+      repeat (3) @(posedge clk);
+      for (int i = 0; i < 5; i++) begin
+        apb_write(ADDR_ECC_CORRECTED + 12'(4 * i), 32'd0);
+        apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
+        if (round == 0) begin
+          expect_true(data != 32'd0 && data < 32'd2000, $sformatf("counter %0d reads %h after a clear from saturation", i, data));
+        end else begin
+          expect_true(data === 32'd0, $sformatf("counter %0d reads %h after a clear from saturation with no increment", i, data));
+        end
+      end
+    end
+    increment_mode = 0;
+  endtask
+
+  // preset just below the top, held over one edge with no increment, so the preset stands
+  // whether or not a release keeps the forced value
+  task automatic preset_near_top();
     increment_mode = 0;
     repeat (3) @(posedge clk);
     @(negedge clk);
@@ -583,16 +686,35 @@
     release u_dut.g_counter[2].count_q;
     release u_dut.g_counter[3].count_q;
     release u_dut.g_counter[4].count_q;
-    increment_mode = 2;
-    repeat (40) @(posedge clk);
-    for (int i = 0; i < 5; i++) begin
-      apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
-      expect_true(data === 32'hFFFF_FFFF, $sformatf("counter %0d reads %h, not saturated", i, data));
-    end
-    apb_write(ADDR_TRANSMITTED, 32'd0);
-    apb_read(ADDR_TRANSMITTED, data);
-    expect_true(data < 32'd2000, $sformatf("TRANSMITTED reads %h after a clear from saturation", data));
+  endtask
+
+  // a core reset of one edge, at the edge that performs a counter write with an increment present
+  task automatic counter_write_reset(int index);
+    logic [31:0] data;
+    Transfer t;
+    Transfer first;
+    int waited;
+    increment_mode = 3;
+    fixed_increment = 4'($urandom_range(1, 12));
+    t = queue_transfer(ADDR_ECC_CORRECTED + 12'(4 * index), 1'b1, $urandom);
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+    end while (u_dut.counter_clear[index] !== 1'b1 && waited < 20 * ACCESS_TIMEOUT);
+    expect_true(waited < 20 * ACCESS_TIMEOUT, $sformatf("write of %s never reached the core", COUNTER_NAME[index]));
+    core_pulse_n = 1'b0;
     increment_mode = 0;
+    @(negedge clk);
+    first = queue_transfer(ADDR_ECC_CORRECTED + 12'(4 * index), 1'b0, 32'd0);
+    core_pulse_n = 1'b1;
+    wait_transfer(t);
+    expect_true(t.fate == DONE_ERROR, $sformatf("write of %s at the edge of a core reset ended with %s", COUNTER_NAME[index], t.fate.name()));
+    wait_transfer(first);
+    expect_true(first.fate == DONE_ERROR, $sformatf("access in the first cycle after a core reset of one edge ended with %s", first.fate.name()));
+    wait_core_ready();
+    apb_read(ADDR_ECC_CORRECTED + 12'(4 * index), data);
+    expect_true(data === 32'd0, $sformatf("%s reads %h after a core reset at the edge of its write", COUNTER_NAME[index], data));
   endtask
 
   task automatic back_to_back(output int first_waits, output real pclk_per_access);
@@ -719,6 +841,9 @@
       apb_reset_alone(1, phase, 1'b0);
       apb_reset_alone(2, phase, 1'b0);
     end
+    for (int i = 0; i < 5; i++) begin
+      counter_write_reset(i);
+    end
     for (int phase = 0; phase < 8; phase++) begin
       core_reset_alone(phase, 1'b1, 2);
       core_reset_alone(phase, 1'b1, $urandom_range(3, 40));
@@ -754,6 +879,17 @@
     foreach (history[k]) begin
       expect_true(history[k].fate != OPEN && history[k].fate != QUEUED, $sformatf("transfer %0d never closed", k));
     end
+
+    // each counter met a write with every increment it can take, at saturation and at a reset
+    for (int i = 0; i < 5; i++) begin
+      for (int value = 0; value <= (i == 0 ? 12 : 1); value++) begin
+        expect_true(writes_met[i][value] > 0, $sformatf("no write of %s met an increment of %0d", COUNTER_NAME[i], value));
+      end
+      expect_true(saturated_clears[i][0] > 0 && saturated_clears[i][1] > 0,
+                  $sformatf("%s was cleared from saturation %0d times with no increment and %0d times with one", COUNTER_NAME[i],
+                            saturated_clears[i][0], saturated_clears[i][1]));
+      expect_true(resets_met[i] > 0, $sformatf("no core reset met a write of %s with an increment present", COUNTER_NAME[i]));
+    end
     foreach (history[k]) begin
       case (history[k].fate)
         ABANDONED: begin
