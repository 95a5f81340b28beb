`timescale 1ns/1ps

// with MACRO_GATES_STUCK defined, two gates are broken on purpose and the bench must fail

module macro_gates_tb;

  localparam int PORTS = 5;
  localparam int P_2048X39 = 0;
  localparam int P_256X64 = 1;
  localparam int P_256X32 = 2;
  localparam int P_RF_WRITE = 3;
  localparam int P_RF_READ = 4;

  localparam int IDLE_STRETCH = 1500;
  localparam int TEST_STRETCH = 300;
  localparam int RANDOM_CYCLES = 4000;
  localparam int RANDOM_TEST_CYCLES = 1000;
  localparam int MAX_REPORTED = 30;

  string port_name [PORTS] = '{"sram_2048x39", "sram_256x64", "sram_256x32", "rf_64x64 write", "rf_64x64 read"};

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic test_en = 1'b0;

  // sram_2048x39
  logic a_ce = 1'b0;
  logic a_we = 1'b0;
  logic [10:0] a_addr = '0;
  logic [38:0] a_wdata = '0;
  logic [38:0] a_rdata;

  // sram_256x64
  logic b_ce = 1'b0;
  logic b_we = 1'b0;
  logic [7:0] b_addr = '0;
  logic [63:0] b_wdata = '0;
  logic [63:0] b_rdata;

  // sram_256x32
  logic c_ce = 1'b0;
  logic c_we = 1'b0;
  logic [7:0] c_addr = '0;
  logic [31:0] c_wdata = '0;
  logic [31:0] c_rdata;

  // rf_64x64
  logic r_wen = 1'b0;
  logic [5:0] r_waddr = '0;
  logic [63:0] r_wdata = '0;
  logic [63:0] r_wmask = '0;
  logic r_ren = 1'b0;
  logic [5:0] r_raddr = '0;
  logic [63:0] r_rdata;

  sram_2048x39 u_sram2048x39 (
    .clk(clk),
    .test_en(test_en),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wdata(a_wdata),
    .rdata(a_rdata)
  );

  sram_256x64 u_sram256x64 (
    .clk(clk),
    .test_en(test_en),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wdata(b_wdata),
    .rdata(b_rdata)
  );

  sram_256x32 u_sram256x32 (
    .clk(clk),
    .test_en(test_en),
    .ce(c_ce),
    .we(c_we),
    .addr(c_addr),
    .wdata(c_wdata),
    .rdata(c_rdata)
  );

  rf_64x64 u_rf64x64 (
    .clk(clk),
    .test_en(test_en),
    .wen(r_wen),
    .waddr(r_waddr),
    .wdata(r_wdata),
    .wmask(r_wmask),
    .ren(r_ren),
    .raddr(r_raddr),
    .rdata(r_rdata)
  );

  // ---------------------------------------------------------------------------------------
  // error counting

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // rising edges at the clock pins of the macros

  int edges_2048x39 = 0;
  int edges_256x64 = 0;
  int edges_256x32 = 0;
  int edges_rf_write = 0;
  int edges_rf_read = 0;

  // a gated edge can only follow a rising edge of clk, so clk is high at every one of them
  always @(posedge u_sram2048x39.u_macro.clk) begin
    edges_2048x39++;
    if (clk !== 1'b1) fail("sram_2048x39: rising edge at the macro clock pin while clk is low");
  end

  always @(posedge u_sram256x64.u_macro.clk) begin
    edges_256x64++;
    if (clk !== 1'b1) fail("sram_256x64: rising edge at the macro clock pin while clk is low");
  end

  always @(posedge u_sram256x32.u_macro.clk) begin
    edges_256x32++;
    if (clk !== 1'b1) fail("sram_256x32: rising edge at the macro clock pin while clk is low");
  end

  always @(posedge u_rf64x64.u_ram.wclk) begin
    edges_rf_write++;
    if (clk !== 1'b1) fail("rf_64x64 write: rising edge at the macro clock pin while clk is low");
  end

  always @(posedge u_rf64x64.u_ram.rclk) begin
    edges_rf_read++;
    if (clk !== 1'b1) fail("rf_64x64 read: rising edge at the macro clock pin while clk is low");
  end

  function automatic int edge_count(int port);
    case (port)
      P_2048X39: return edges_2048x39;
      P_256X64: return edges_256x64;
      P_256X32: return edges_256x32;
      P_RF_WRITE: return edges_rf_write;
      default: return edges_rf_read;
    endcase
  endfunction

  function automatic logic macro_clock(int port);
    case (port)
      P_2048X39: return u_sram2048x39.u_macro.clk;
      P_256X64: return u_sram256x64.u_macro.clk;
      P_256X32: return u_sram256x32.u_macro.clk;
      P_RF_WRITE: return u_rf64x64.u_ram.wclk;
      default: return u_rf64x64.u_ram.rclk;
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------
  // mirrors of the memories, and the read data expected at the ports

  logic [38:0] mirror_2048x39 [2048];
  logic [63:0] mirror_256x64 [256];
  logic [31:0] mirror_256x32 [256];
  logic [63:0] mirror_rf [64];

  logic [38:0] expect_a;
  logic [63:0] expect_b;
  logic [31:0] expect_c;
  logic [63:0] expect_r;
  bit read_a = 1'b0;
  bit read_b = 1'b0;
  bit read_c = 1'b0;
  bit read_r = 1'b0;

  // what each port does in the current cycle, sampled at the rising edge of clk
  bit access_now [PORTS];
  bit clock_due [PORTS];
  bit test_now = 1'b0;
  int seen [PORTS];
  int checker_access [PORTS];
  int checker_clocked [PORTS];

  // how much of the interesting traffic came by
  int cover_rf_same_row = 0;
  int cover_rf_other_rows = 0;
  int cover_reads [PORTS];
  int cover_writes [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      access_now[p] = 1'b0;
      clock_due[p] = 1'b0;
      seen[p] = 0;
      checker_access[p] = 0;
      checker_clocked[p] = 0;
      cover_reads[p] = 0;
      cover_writes[p] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    test_now = test_en;
    access_now[P_2048X39] = a_ce;
    access_now[P_256X64] = b_ce;
    access_now[P_256X32] = c_ce;
    access_now[P_RF_WRITE] = r_wen;
    access_now[P_RF_READ] = r_ren;
    for (int p = 0; p < PORTS; p++) begin
      clock_due[p] = access_now[p] || test_en;
      checker_access[p] += int'(access_now[p]);
      checker_clocked[p] += int'(clock_due[p]);
    end

    if (a_ce) begin
      if (a_we) begin
        mirror_2048x39[a_addr] = a_wdata;
      end else begin
        expect_a = mirror_2048x39[a_addr];
        read_a = 1'b1;
      end
    end
    if (b_ce) begin
      if (b_we) begin
        mirror_256x64[b_addr] = b_wdata;
      end else begin
        expect_b = mirror_256x64[b_addr];
        read_b = 1'b1;
      end
    end
    if (c_ce) begin
      if (c_we) begin
        mirror_256x32[c_addr] = c_wdata;
      end else begin
        expect_c = mirror_256x32[c_addr];
        read_c = 1'b1;
      end
    end
    cover_reads[P_2048X39] += int'(a_ce && !a_we);
    cover_writes[P_2048X39] += int'(a_ce && a_we);
    cover_reads[P_256X64] += int'(b_ce && !b_we);
    cover_writes[P_256X64] += int'(b_ce && b_we);
    cover_reads[P_256X32] += int'(c_ce && !c_we);
    cover_writes[P_256X32] += int'(c_ce && c_we);
    cover_writes[P_RF_WRITE] += int'(r_wen);
    cover_reads[P_RF_READ] += int'(r_ren);
    cover_rf_same_row += int'(r_wen && r_ren && r_waddr == r_raddr);
    cover_rf_other_rows += int'(r_wen && r_ren && r_waddr != r_raddr);
    // the read sees the row before a write of the same edge
    if (r_ren) begin
      expect_r = mirror_rf[r_raddr];
      read_r = 1'b1;
    end
    if (r_wen) begin
      mirror_rf[r_waddr] = (mirror_rf[r_waddr] & ~r_wmask) | (r_wdata & r_wmask);
    end
  end

  // by the falling edge every gated edge of the cycle has come, and the read data has settled
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      automatic int n = edge_count(p) - seen[p];
      checks++;
      if (n != int'(clock_due[p])) begin
        if (n == 0) begin
          fail($sformatf("%s: no rising edge at the macro clock pin in %s cycle", port_name[p],
              access_now[p] ? "an access" : "a test_en"));
        end else if (!clock_due[p]) begin
          fail($sformatf("%s: %0d rising edge(s) at the macro clock pin in an idle cycle", port_name[p], n));
        end else begin
          fail($sformatf("%s: %0d rising edges at the macro clock pin in one cycle", port_name[p], n));
        end
      end
      seen[p] = edge_count(p);
    end

    if (read_a) begin
      checks++;
      if (a_rdata !== expect_a) fail($sformatf("sram_2048x39: rdata %h, expected %h", a_rdata, expect_a));
    end
    if (read_b) begin
      checks++;
      if (b_rdata !== expect_b) fail($sformatf("sram_256x64: rdata %h, expected %h", b_rdata, expect_b));
    end
    if (read_c) begin
      checks++;
      if (c_rdata !== expect_c) fail($sformatf("sram_256x32: rdata %h, expected %h", c_rdata, expect_c));
    end
    if (read_r) begin
      checks++;
      if (r_rdata !== expect_r) fail($sformatf("rf_64x64: rdata %h, expected %h", r_rdata, expect_r));
    end
  end

  // the gated clocks are low in the low phase of clk
  always @(negedge clk) begin
    #0.1;
    for (int p = 0; p < PORTS; p++) begin
      checks++;
      if (macro_clock(p) !== 1'b0) fail($sformatf("%s: macro clock %b in the low phase of clk", port_name[p], macro_clock(p)));
    end
  end

  // ---------------------------------------------------------------------------------------
  // random numbers, xorshift32 from a fixed seed

  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] rnd();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  // ---------------------------------------------------------------------------------------
  // driver: it sets the inputs at a falling edge, then step() waits for the next one

  int drv_access [PORTS];
  int drv_clocked [PORTS];
  int drv_cycles = 0;

  // every input of an idle port is random, only the enables are low
  task automatic idle_all();
    a_ce = 1'b0;
    a_we = rnd() & 1;
    a_addr = rnd();
    a_wdata = rnd64();
    b_ce = 1'b0;
    b_we = rnd() & 1;
    b_addr = rnd();
    b_wdata = rnd64();
    c_ce = 1'b0;
    c_we = rnd() & 1;
    c_addr = rnd();
    c_wdata = rnd();
    r_wen = 1'b0;
    r_waddr = rnd();
    r_wdata = rnd64();
    r_wmask = rnd64();
    r_ren = 1'b0;
    r_raddr = rnd();
  endtask

  task automatic step();
    bit access [PORTS];
    access[P_2048X39] = a_ce;
    access[P_256X64] = b_ce;
    access[P_256X32] = c_ce;
    access[P_RF_WRITE] = r_wen;
    access[P_RF_READ] = r_ren;
    for (int p = 0; p < PORTS; p++) begin
      drv_access[p] += int'(access[p]);
      drv_clocked[p] += int'(access[p] || test_en);
    end
    drv_cycles++;
    @(negedge clk);
  endtask

  task automatic run_idle(int cycles);
    repeat (cycles) begin
      idle_all();
      step();
    end
  endtask

  // phases: the edges at every clock pin against the access cycles the driver made
  int phase_edges [PORTS];
  int phase_access [PORTS];
  int phase_clocked [PORTS];
  int phase_checker [PORTS];
  int phase_cycles = 0;

  task automatic phase_begin();
    for (int p = 0; p < PORTS; p++) begin
      phase_edges[p] = edge_count(p);
      phase_access[p] = drv_access[p];
      phase_clocked[p] = drv_clocked[p];
      phase_checker[p] = checker_clocked[p];
    end
    phase_cycles = drv_cycles;
  endtask

  // expected < 0: as many edges as cycles with an access or test_en; otherwise that many
  task automatic phase_end(string name, int expected);
    string line;
    line = $sformatf("PHASE %s, %0d cycles:", name, drv_cycles - phase_cycles);
    for (int p = 0; p < PORTS; p++) begin
      automatic int edges = edge_count(p) - phase_edges[p];
      automatic int access = drv_access[p] - phase_access[p];
      automatic int due = drv_clocked[p] - phase_clocked[p];
      expect_true(edges == due, $sformatf("%s, %s: %0d rising edges at the macro clock pin, %0d cycles with an access%s",
          name, port_name[p], edges, due, due == access ? "" : " or test_en"));
      expect_true(due == checker_clocked[p] - phase_checker[p], $sformatf("%s, %s: the driver made %0d clocked cycles, the checker saw %0d",
          name, port_name[p], due, checker_clocked[p] - phase_checker[p]));
      if (expected >= 0) begin
        expect_true(edges == expected, $sformatf("%s, %s: %0d rising edges at the macro clock pin, expected %0d",
            name, port_name[p], edges, expected));
      end
      line = {line, $sformatf(" %s %0d/%0d", port_name[p], edges, access)};
    end
    $display("%s (edges/accesses)", line);
  endtask

  // ---------------------------------------------------------------------------------------
  // the stuck gates of the self-test

  event idle_stretch_middle;
  event rf_read_after_idle;

`ifdef MACRO_GATES_STUCK
  initial begin
    @(idle_stretch_middle);
    @(posedge clk);
    #0.1;
    force u_sram2048x39.macro_clk = 1'b1;
    #0.2;
    release u_sram2048x39.macro_clk;
  end

  initial begin
    @(rf_read_after_idle);
    force u_rf64x64.read_clk = 1'b0;
    @(negedge clk);
    release u_rf64x64.read_clk;
  end
`endif

  // ---------------------------------------------------------------------------------------
  // register-file helpers

  task automatic rf_drive(bit wen, logic [5:0] waddr, logic [63:0] wdata, logic [63:0] wmask,
      bit ren, logic [5:0] raddr);
    r_wen = wen;
    r_waddr = wen ? waddr : 6'(rnd());
    r_wdata = wen ? wdata : rnd64();
    r_wmask = wen ? wmask : rnd64();
    r_ren = ren;
    r_raddr = ren ? raddr : 6'(rnd());
  endtask

  // ---------------------------------------------------------------------------------------
  // random traffic

  task automatic random_traffic(int cycles, bit random_test_en);
    int burst;
    burst = 0;
    for (int i = 0; i < cycles; i++) begin
      idle_all();
      test_en = random_test_en ? (rnd() % 4 == 0) : 1'b0;
      if (burst > 0) begin
        burst--;
      end else if (rnd() % 64 == 0) begin
        burst = 1 + int'(rnd() % 40);
      end else begin
        automatic int op;
        op = int'(rnd() % 10);
        if (op >= 4) begin
          a_ce = 1'b1;
          a_we = op >= 7;
          a_addr = (rnd() % 4 == 0) ? 11'(rnd() % 16) : 11'(rnd());
        end
        op = int'(rnd() % 10);
        if (op >= 4) begin
          b_ce = 1'b1;
          b_we = op >= 7;
          b_addr = (rnd() % 4 == 0) ? 8'(rnd() % 16) : 8'(rnd());
        end
        op = int'(rnd() % 10);
        if (op >= 4) begin
          c_ce = 1'b1;
          c_we = op >= 7;
          c_addr = (rnd() % 4 == 0) ? 8'(rnd() % 16) : 8'(rnd());
        end
        r_wen = rnd() % 2 == 0;
        r_ren = rnd() % 2 == 0;
        if (rnd() % 4 == 0) begin
          r_raddr = r_waddr;
        end
        case (rnd() % 4)
          0: r_wmask = '1;
          1: r_wmask = '0;
          default: r_wmask = rnd64();
        endcase
      end
      step();
    end
    test_en = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------
  // the run

  // watchdog
  initial begin
    repeat (100000) @(posedge clk);
    fail("the run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    logic [38:0] word_a, hold_a;
    logic [63:0] word_b, hold_b;
    logic [31:0] word_c, hold_c;
    logic [63:0] word_r, hold_r, p_row, q_row, r_row, s_row, mask, merged;
    int seed;
    int same_row, other_rows;
    int reads [PORTS];
    int writes [PORTS];

    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = (seed == 0) ? 32'h2545_f491 : 32'(seed);
    end
    for (int p = 0; p < PORTS; p++) begin
      drv_access[p] = 0;
      drv_clocked[p] = 0;
    end

    @(negedge clk);

    // idle from the start: no edge at any macro
    phase_begin();
    run_idle(50);
    phase_end("idle after start", 0);

    // fill every word of every memory, so that every later read has a known word
    phase_begin();
    for (int i = 0; i < 2048; i++) begin
      idle_all();
      a_ce = 1'b1;
      a_we = 1'b1;
      a_addr = 11'(i);
      if (i < 256) begin
        b_ce = 1'b1;
        b_we = 1'b1;
        b_addr = 8'(i);
        c_ce = 1'b1;
        c_we = 1'b1;
        c_addr = 8'(255 - i);
      end
      if (i < 64) begin
        rf_drive(1'b1, 6'(i), rnd64(), '1, 1'b0, '0);
      end
      step();
    end
    phase_end("fill", -1);
    expect_true(drv_access[P_2048X39] == 2048 && drv_access[P_256X64] == 256 && drv_access[P_256X32] == 256
        && drv_access[P_RF_WRITE] == 64 && drv_access[P_RF_READ] == 0, "the fill did not make the planned writes");

    // a word stored before a long idle stretch, another word read just before it
    phase_begin();
    word_a = rnd64();
    word_b = rnd64();
    word_c = rnd();
    word_r = rnd64();
    hold_a = rnd64();
    hold_b = rnd64();
    hold_c = rnd();
    hold_r = rnd64();
    idle_all();
    a_ce = 1'b1; a_we = 1'b1; a_addr = 11'h5a5; a_wdata = word_a;
    b_ce = 1'b1; b_we = 1'b1; b_addr = 8'h5a; b_wdata = word_b;
    c_ce = 1'b1; c_we = 1'b1; c_addr = 8'ha5; c_wdata = word_c;
    rf_drive(1'b1, 6'd40, word_r, '1, 1'b0, '0);
    step();
    idle_all();
    a_ce = 1'b1; a_we = 1'b1; a_addr = 11'h123; a_wdata = hold_a;
    b_ce = 1'b1; b_we = 1'b1; b_addr = 8'h12; b_wdata = hold_b;
    c_ce = 1'b1; c_we = 1'b1; c_addr = 8'h21; c_wdata = hold_c;
    rf_drive(1'b1, 6'd41, hold_r, '1, 1'b0, '0);
    step();
    idle_all();
    a_ce = 1'b1; a_we = 1'b0; a_addr = 11'h123;
    b_ce = 1'b1; b_we = 1'b0; b_addr = 8'h12;
    c_ce = 1'b1; c_we = 1'b0; c_addr = 8'h21;
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd41);
    step();
    expect_true(a_rdata === hold_a && b_rdata === hold_b && c_rdata === hold_c && r_rdata === hold_r,
        "the read before the idle stretch did not return the stored words");
    phase_end("stores and reads before the idle stretch", -1);

    phase_begin();
    for (int i = 0; i < IDLE_STRETCH; i++) begin
      idle_all();
      if (i == IDLE_STRETCH / 2) begin
        -> idle_stretch_middle;
      end
      step();
    end
    phase_end("idle stretch", 0);
    expect_true(a_rdata === hold_a, $sformatf("sram_2048x39: rdata %h after the idle stretch, the last read was %h", a_rdata, hold_a));
    expect_true(b_rdata === hold_b, $sformatf("sram_256x64: rdata %h after the idle stretch, the last read was %h", b_rdata, hold_b));
    expect_true(c_rdata === hold_c, $sformatf("sram_256x32: rdata %h after the idle stretch, the last read was %h", c_rdata, hold_c));
    expect_true(r_rdata === hold_r, $sformatf("rf_64x64: rdata %h after the idle stretch, the last read was %h", r_rdata, hold_r));

    // the first access after the stretch is clocked and reads the word stored before it
    phase_begin();
    idle_all();
    a_ce = 1'b1; a_we = 1'b0; a_addr = 11'h5a5;
    b_ce = 1'b1; b_we = 1'b0; b_addr = 8'h5a;
    c_ce = 1'b1; c_we = 1'b0; c_addr = 8'ha5;
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd40);
    -> rf_read_after_idle;
    step();
    expect_true(a_rdata === word_a, $sformatf("sram_2048x39: read after the idle stretch returned %h, stored %h", a_rdata, word_a));
    expect_true(b_rdata === word_b, $sformatf("sram_256x64: read after the idle stretch returned %h, stored %h", b_rdata, word_b));
    expect_true(c_rdata === word_c, $sformatf("sram_256x32: read after the idle stretch returned %h, stored %h", c_rdata, word_c));
    expect_true(r_rdata === word_r, $sformatf("rf_64x64: read after the idle stretch returned %h, stored %h", r_rdata, word_r));
    run_idle(10);
    phase_end("read after the idle stretch", -1);
    expect_true(drv_access[P_2048X39] - phase_access[P_2048X39] == 1 && drv_access[P_RF_READ] - phase_access[P_RF_READ] == 1
        && drv_access[P_RF_WRITE] - phase_access[P_RF_WRITE] == 0, "the read after the idle stretch was not one access");

    // test_en high: an edge in every cycle, idle ones included, and the read data holds
    phase_begin();
    test_en = 1'b1;
    run_idle(TEST_STRETCH);
    phase_end("test_en idle", TEST_STRETCH);
    expect_true(a_rdata === word_a && b_rdata === word_b && c_rdata === word_c && r_rdata === word_r,
        "rdata moved in idle cycles with test_en high");

    phase_begin();
    for (int i = 0; i < 64; i++) begin
      idle_all();
      if (i % 3 == 0) begin
        a_ce = 1'b1; a_we = i % 2; a_addr = 11'(i * 7); a_wdata = rnd64();
        b_ce = 1'b1; b_we = i % 2; b_addr = 8'(i * 5); b_wdata = rnd64();
        c_ce = 1'b1; c_we = i % 2; c_addr = 8'(i * 3); c_wdata = rnd();
        rf_drive(i % 2, 6'(i), rnd64(), rnd64(), i % 4 == 0, 6'(i + 1));
      end
      step();
    end
    phase_end("test_en with accesses", 64);
    test_en = 1'b0;
    phase_begin();
    run_idle(100);
    phase_end("idle after test_en", 0);

    // register file: the ports are gated separately
    phase_begin();
    for (int i = 0; i < 20; i++) begin
      idle_all();
      rf_drive(1'b1, 6'(i + 20), rnd64(), rnd64(), 1'b0, '0);
      step();
    end
    phase_end("rf writes only", -1);
    expect_true(edges_rf_read == phase_edges[P_RF_READ] && edges_rf_write - phase_edges[P_RF_WRITE] == 20,
        "rf_64x64: writes alone did not clock only the write port");
    phase_begin();
    for (int i = 0; i < 20; i++) begin
      idle_all();
      rf_drive(1'b0, '0, '0, '0, 1'b1, 6'(i + 20));
      step();
    end
    phase_end("rf reads only", -1);
    expect_true(edges_rf_write == phase_edges[P_RF_WRITE] && edges_rf_read - phase_edges[P_RF_READ] == 20,
        "rf_64x64: reads alone did not clock only the read port");

    // register file: a read right after a write returns the new row
    phase_begin();
    p_row = rnd64();
    q_row = rnd64();
    r_row = rnd64();
    s_row = rnd64();
    idle_all();
    rf_drive(1'b1, 6'd10, p_row, '1, 1'b0, '0);
    step();
    idle_all();
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd10);
    step();
    expect_true(r_rdata === p_row, $sformatf("rf_64x64: read right after the write of row 10 returned %h, written %h", r_rdata, p_row));

    // same row in one cycle: the old row, then the new row
    idle_all();
    rf_drive(1'b1, 6'd10, q_row, '1, 1'b1, 6'd10);
    step();
    expect_true(r_rdata === p_row, $sformatf("rf_64x64: read of row 10 in its write cycle returned %h, the old row is %h", r_rdata, p_row));
    idle_all();
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd10);
    step();
    expect_true(r_rdata === q_row, $sformatf("rf_64x64: read of row 10 after the same-cycle write returned %h, written %h", r_rdata, q_row));

    // different rows in one cycle: the stored row, and the written row after
    idle_all();
    rf_drive(1'b1, 6'd12, s_row, '1, 1'b0, '0);
    step();
    idle_all();
    rf_drive(1'b1, 6'd11, r_row, '1, 1'b1, 6'd12);
    step();
    expect_true(r_rdata === s_row, $sformatf("rf_64x64: read of row 12 while row 11 is written returned %h, stored %h", r_rdata, s_row));
    idle_all();
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd11);
    step();
    expect_true(r_rdata === r_row, $sformatf("rf_64x64: read of row 11 after its write returned %h, written %h", r_rdata, r_row));

    // write masks: a partial mask, an empty mask, and a masked write read in its own cycle
    idle_all();
    rf_drive(1'b1, 6'd13, p_row, '1, 1'b0, '0);
    step();
    mask = 64'hff00_0f0f_0000_ffff;
    merged = (p_row & ~mask) | (q_row & mask);
    idle_all();
    rf_drive(1'b1, 6'd13, q_row, mask, 1'b0, '0);
    step();
    idle_all();
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd13);
    step();
    expect_true(r_rdata === merged, $sformatf("rf_64x64: row 13 after a masked write is %h, expected %h", r_rdata, merged));
    idle_all();
    rf_drive(1'b1, 6'd13, ~merged, '0, 1'b0, '0);
    step();
    idle_all();
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd13);
    step();
    expect_true(r_rdata === merged, $sformatf("rf_64x64: row 13 after a write with an empty mask is %h, expected %h", r_rdata, merged));
    mask = 64'h5555_5555_5555_5555;
    idle_all();
    rf_drive(1'b1, 6'd13, s_row, mask, 1'b1, 6'd13);
    step();
    expect_true(r_rdata === merged, $sformatf("rf_64x64: read of row 13 in its masked write cycle returned %h, the old row is %h", r_rdata, merged));
    merged = (merged & ~mask) | (s_row & mask);
    idle_all();
    rf_drive(1'b0, '0, '0, '0, 1'b1, 6'd13);
    step();
    expect_true(r_rdata === merged, $sformatf("rf_64x64: row 13 after a masked write with a read is %h, expected %h", r_rdata, merged));
    run_idle(5);
    phase_end("rf directed", -1);

    // random traffic against the mirrors
    phase_begin();
    same_row = cover_rf_same_row;
    other_rows = cover_rf_other_rows;
    for (int p = 0; p < PORTS; p++) begin
      reads[p] = cover_reads[p];
      writes[p] = cover_writes[p];
    end
    random_traffic(RANDOM_CYCLES, 1'b0);
    phase_end("random traffic", -1);
    $display("COVER random traffic: rf reads of the row written in the same cycle %0d, of another row %0d",
        cover_rf_same_row - same_row, cover_rf_other_rows - other_rows);
    expect_true(cover_rf_same_row - same_row >= 50 && cover_rf_other_rows - other_rows >= 50,
        "random traffic: too few register-file cycles with a write and a read");
    for (int p = 0; p < PORTS; p++) begin
      if (p != P_RF_READ) begin
        expect_true(cover_writes[p] - writes[p] >= 500, $sformatf("random traffic, %s: too few writes", port_name[p]));
      end
      if (p != P_RF_WRITE) begin
        expect_true(cover_reads[p] - reads[p] >= 500, $sformatf("random traffic, %s: too few reads", port_name[p]));
      end
    end
    phase_begin();
    random_traffic(RANDOM_TEST_CYCLES, 1'b1);
    phase_end("random traffic with random test_en", -1);
    phase_begin();
    run_idle(1000);
    phase_end("idle after the traffic", 0);

    // every word read back
    phase_begin();
    for (int i = 0; i < 2048; i++) begin
      idle_all();
      a_ce = 1'b1;
      a_we = 1'b0;
      a_addr = 11'(i);
      if (i < 256) begin
        b_ce = 1'b1;
        b_we = 1'b0;
        b_addr = 8'(i);
        c_ce = 1'b1;
        c_we = 1'b0;
        c_addr = 8'(i);
      end
      if (i < 64) begin
        rf_drive(1'b0, '0, '0, '0, 1'b1, 6'(i));
      end
      step();
    end
    run_idle(10);
    phase_end("read back", -1);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
