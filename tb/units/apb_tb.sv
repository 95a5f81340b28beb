`timescale 1ns/100fs

module apb_tb;

  localparam int ENGINES = 3;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int CLEAR_CYCLES = 256;

  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h008;
  localparam logic [11:0] ADDR_TRANSMITTED = 12'h018;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h020;
  localparam logic [11:0] ADDR_SCRATCH = 12'h024;

  localparam logic [31:0] CAPABILITY = {16'h4248, 8'd2, 4'd0, 4'(ENGINES)};
  localparam string COUNTER_NAME [5] = '{"ECC_CORRECTED", "ECC_UNCORRECTABLE", "CRC_FAIL", "EVICTED", "TRANSMITTED"};

  typedef enum {
    QUEUED,
    OPEN,
    DONE_OK,
    DONE_ERROR,
    ABANDONED
  } fate_t;

  class Transfer;
    int id;
    logic [11:0] addr;
    bit write;
    logic [31:0] wdata;
    fate_t fate;
    int wait_states;
    bit expect_at_once;
    int executions;
    bit effect;
    bit reset_after_execution;
    logic [31:0] expect_rdata;
    logic [31:0] rdata;
    bit slverr;
    realtime setup_time;
    realtime done_time;
  endclass

  // clocks
  realtime clk_half = 0.4444;
  realtime pclk_half = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(clk_half) clk = ~clk;
  always #(pclk_half) pclk = ~pclk;

  // resets
  logic rst_n_pin = 1'b0;
  logic presetn_pin = 1'b0;
  logic core_pulse_n = 1'b1;
  logic core_sync_rst_n;
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_rst (
    .clk(clk),
    .arst_n(rst_n_pin),
    .test_mode(1'b0),
    .rst_n(core_sync_rst_n)
  );

  // a core reset of a single edge, which the synchronizer cannot give
  assign core_rst_n = core_sync_rst_n & core_pulse_n;

  reset_sync u_apb_rst (
    .clk(pclk),
    .arst_n(presetn_pin),
    .test_mode(1'b0),
    .rst_n(apb_rst_n)
  );

  // apb master
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // core side of the block
  logic core_ready;
  int clear_count;
  logic [8:0] free_pages = '0;
  logic [9:0] slot = '0;
  logic [3:0] ecc_corr_inc = '0;
  logic ecc_uncorr_inc = 1'b0;
  logic crc_fail_inc = 1'b0;
  logic evicted_inc = 1'b0;
  logic transmitted_inc = 1'b0;
  logic inj_arm;
  logic [3:0] inj_bank;
  logic [5:0] inj_bit_a;
  logic [5:0] inj_bit_b;
  logic inj_double;
  logic inj_done = 1'b0;

  apb_regs #(
    .ENGINES(ENGINES)
  ) u_dut (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .free_pages(free_pages),
    .slot(slot),
    .ecc_corr_inc(ecc_corr_inc),
    .ecc_uncorr_inc(ecc_uncorr_inc),
    .crc_fail_inc(crc_fail_inc),
    .evicted_inc(evicted_inc),
    .transmitted_inc(transmitted_inc),
    .inj_arm(inj_arm),
    .inj_bank(inj_bank),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .inj_double(inj_double),
    .inj_done(inj_done)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return addr inside {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024};
  endfunction

  // table clear after a core reset
  realtime ready_low_since = 0.0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      clear_count <= 0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      clear_count <= clear_count + 1;
      if (clear_count == CLEAR_CYCLES - 1) begin
        core_ready <= 1'b1;
      end
    end
  end

  always @(negedge core_ready) begin
    ready_low_since = $realtime;
  end

  // core stimulus
  int increment_mode = 0;
  logic [3:0] fixed_increment = 4'd0;
  bit inject_done_auto = 1'b0;
  bit inject_done_at_take = 1'b0;

  always @(posedge clk) begin
    slot <= 10'($urandom);
    free_pages <= 9'($urandom_range(0, 256));
    if (!core_rst_n || increment_mode == 0) begin
      ecc_corr_inc <= 4'd0;
      ecc_uncorr_inc <= 1'b0;
      crc_fail_inc <= 1'b0;
      evicted_inc <= 1'b0;
      transmitted_inc <= 1'b0;
    end else if (increment_mode == 1) begin
      ecc_corr_inc <= 4'($urandom_range(0, 12));
      ecc_uncorr_inc <= 1'($urandom);
      crc_fail_inc <= 1'($urandom);
      evicted_inc <= 1'($urandom);
      transmitted_inc <= 1'($urandom);
    end else if (increment_mode == 3) begin
      ecc_corr_inc <= fixed_increment;
      ecc_uncorr_inc <= fixed_increment != 4'd0;
      crc_fail_inc <= fixed_increment != 4'd0;
      evicted_inc <= fixed_increment != 4'd0;
      transmitted_inc <= fixed_increment != 4'd0;
    end else begin
      ecc_corr_inc <= 4'd12;
      ecc_uncorr_inc <= 1'b1;
      crc_fail_inc <= 1'b1;
      evicted_inc <= 1'b1;
      transmitted_inc <= 1'b1;
    end
    if (inject_done_at_take) begin
      inj_done <= u_dut.capture;
    end else if (inject_done_auto) begin
      inj_done <= inj_arm & ($urandom_range(0, 7) == 0);
    end else begin
      inj_done <= 1'b0;
    end
  end

  // reference registers
  logic [31:0] model_counter [5];
  logic [3:0] model_increment [5];
  logic [17:0] model_inject;
  logic [31:0] model_scratch;
  bit model_valid = 1'b0;

  Transfer history[$];
  Transfer pending[$];
  int next_execution = 0;
  int executions_total = 0;
  int refused_by_core = 0;
  int transfers_total = 0;

  function automatic logic [31:0] model_read(logic [11:0] addr);
    case (addr)
      ADDR_CAPABILITY: return CAPABILITY;
      ADDR_STATUS: return {12'd0, slot, free_pages, 1'b1};
      12'h008: return model_counter[0];
      12'h00C: return model_counter[1];
      12'h010: return model_counter[2];
      12'h014: return model_counter[3];
      12'h018: return model_counter[4];
      ADDR_ECC_INJECT: return {14'd0, model_inject};
      ADDR_SCRATCH: return model_scratch;
      default: return 32'd0;
    endcase
  endfunction

  // every access performed by the core must be the next one requested, and one
  // with effect must belong to a transfer that has not ended
  function automatic void record_execution();
    bit found = 1'b0;
    bit effect = u_dut.core_ready_q;
    executions_total++;
    if (!effect) begin
      refused_by_core++;
    end
    for (int k = next_execution; k < history.size(); k++) begin
      Transfer t = history[k];
      if (!found && t.addr == u_dut.core_addr_q && t.write == u_dut.core_write_q
          && (!t.write || t.wdata == u_dut.core_wdata_q)
          && (!effect || t.fate == OPEN || t.fate == ABANDONED)) begin
        found = 1'b1;
        t.executions++;
        t.effect = effect;
        t.expect_rdata = effect ? model_read(t.addr) : 32'd0;
        next_execution = k + 1;
      end
    end
    checks++;
    if (!found) begin
      fail($sformatf("core performed an access nobody made or one already performed (addr %h write %0d data %h effect %0d)",
                     u_dut.core_addr_q, u_dut.core_write_q, u_dut.core_wdata_q, effect));
    end
  endfunction

  always @(posedge clk) begin
    logic [31:0] sum;
    bit accept;
    bit write;
    logic [11:0] addr;
    if (!core_rst_n) begin
      for (int i = 0; i < 5; i++) begin
        model_counter[i] = 32'd0;
        model_increment[i] = 4'd0;
      end
      model_inject = 18'd0;
      model_scratch = 32'd0;
      model_valid = 1'b1;
      foreach (history[k]) begin
        if (history[k].executions > 0 && history[k].fate == OPEN) begin
          history[k].reset_after_execution = 1'b1;
        end
      end
    end else if (model_valid) begin
      accept = u_dut.take & u_dut.core_ready_q;
      write = u_dut.core_write_q;
      addr = u_dut.core_addr_q;
      if (u_dut.take) begin
        record_execution();
      end
      for (int i = 0; i < 5; i++) begin
        sum = model_counter[i] + 32'(model_increment[i]);
        if (accept && write && addr == ADDR_ECC_CORRECTED + 12'(4 * i)) begin
          model_counter[i] = 32'(model_increment[i]);
        end else if (sum < model_counter[i]) begin
          model_counter[i] = 32'hFFFF_FFFF;
        end else begin
          model_counter[i] = sum;
        end
      end
      if (accept && write && addr == ADDR_ECC_INJECT) begin
        model_inject = u_dut.core_wdata_q[17:0];
      end else if (inj_done) begin
        model_inject[0] = 1'b0;
      end
      if (accept && write && addr == ADDR_SCRATCH) begin
        model_scratch = u_dut.core_wdata_q;
      end
      model_increment[0] = ecc_corr_inc;
      model_increment[1] = {3'd0, ecc_uncorr_inc};
      model_increment[2] = {3'd0, crc_fail_inc};
      model_increment[3] = {3'd0, evicted_inc};
      model_increment[4] = {3'd0, transmitted_inc};
    end
  end

  // registers against the reference, every cycle
  always @(negedge clk) begin
    if (model_valid) begin
      expect_true(u_dut.g_counter[0].count_q === model_counter[0], "ECC_CORRECTED differs from the reference");
      expect_true(u_dut.g_counter[1].count_q === model_counter[1], "ECC_UNCORRECTABLE differs from the reference");
      expect_true(u_dut.g_counter[2].count_q === model_counter[2], "CRC_FAIL differs from the reference");
      expect_true(u_dut.g_counter[3].count_q === model_counter[3], "EVICTED differs from the reference");
      expect_true(u_dut.g_counter[4].count_q === model_counter[4], "TRANSMITTED differs from the reference");
      expect_true({inj_double, inj_bit_b, inj_bit_a, inj_bank, inj_arm} === model_inject,
                  "injection outputs differ from the reference");
    end
  end

  // every counter write, the increment that met it and the count one cycle later
  bit write_due [5];
  bit write_in_reset [5];
  logic [3:0] write_increment [5];
  logic [31:0] write_start [5];
  int writes_met [5][13];
  int saturated_clears [5][2];
  int resets_met [5];

  function automatic logic [31:0] count_of(int index);
    case (index)
      0: return u_dut.g_counter[0].count_q;
      1: return u_dut.g_counter[1].count_q;
      2: return u_dut.g_counter[2].count_q;
      3: return u_dut.g_counter[3].count_q;
      default: return u_dut.g_counter[4].count_q;
    endcase
  endfunction

  function automatic logic [3:0] increment_of(int index);
    return index == 0 ? u_dut.corr_increment_q : {3'd0, u_dut.event_increment_q[index - 1]};
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      write_due[i] = u_dut.counter_clear[i] === 1'b1;
      write_in_reset[i] = !core_rst_n;
      write_increment[i] = increment_of(i);
      write_start[i] = count_of(i);
    end
  end

  always @(negedge clk) begin
    logic [31:0] expected;
    for (int i = 0; i < 5; i++) begin
      if (write_due[i]) begin
        write_due[i] = 1'b0;
        expected = write_in_reset[i] ? 32'd0 : 32'(write_increment[i]);
        if (write_in_reset[i]) begin
          resets_met[i] += int'(write_increment[i] != 4'd0);
        end else if (write_increment[i] <= 4'd12) begin
          writes_met[i][write_increment[i]]++;
          if (write_start[i] === 32'hFFFF_FFFF) begin
            saturated_clears[i][int'(write_increment[i] != 4'd0)]++;
          end
        end
        expect_true(count_of(i) === expected,
                    $sformatf("%s holds %h in the cycle after a write that met an increment of %0d%s", COUNTER_NAME[i],
                              count_of(i), write_increment[i], write_in_reset[i] ? " and a core reset" : ""));
      end
    end
  end

  // port closed in apb reset
  always @(posedge pclk or negedge apb_rst_n) begin
    #0.001;
    if (!apb_rst_n) begin
      expect_true(pready === 1'b0 && pslverr === 1'b0, "apb_pready or apb_pslverr high in apb reset");
    end
  end

  // master
  Transfer current;
  bit in_access = 1'b0;
  realtime apb_release_time = 0.0;

  always @(posedge apb_rst_n) begin
    apb_release_time = $realtime;
  end

  task automatic drive_setup();
    current = pending.pop_front();
    current.fate = OPEN;
    current.setup_time = $realtime;
    history.push_back(current);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= current.write;
    paddr <= current.addr;
    pwdata <= current.write ? current.wdata : 32'($urandom);
    in_access = 1'b0;
  endtask

  function automatic void finish_transfer(Transfer t);
    t.rdata = prdata;
    t.slverr = pslverr;
    t.fate = pslverr ? DONE_ERROR : DONE_OK;
    t.done_time = $realtime;
    transfers_total++;
    if (!pslverr) begin
      expect_true(t.executions == 1 && t.effect, $sformatf("transfer %0d ended without error but was performed %0d times (effect %0d)", t.id, t.executions, t.effect));
      expect_true(is_mapped(t.addr), $sformatf("unmapped address %h ended without PSLVERR", t.addr));
      if (!t.write) begin
        expect_true(prdata === t.expect_rdata, $sformatf("read %h gave %h, expected %h", t.addr, prdata, t.expect_rdata));
      end
    end else begin
      expect_true(prdata === 32'd0, $sformatf("PSLVERR with read data %h", prdata));
      if (is_mapped(t.addr) && t.executions > 0 && t.effect) begin
        expect_true(t.reset_after_execution, $sformatf("transfer %0d was performed but ended with PSLVERR", t.id));
      end
    end
    if (t.expect_at_once) begin
      expect_true(t.slverr && t.wait_states == 0 && t.executions == 0,
                  $sformatf("transfer %0d while the core was not ready: PSLVERR %0d after %0d wait states, %0d executions", t.id, t.slverr, t.wait_states, t.executions));
    end
  endfunction

  always @(posedge pclk or negedge presetn_pin) begin
    if (!presetn_pin) begin
      if (current != null && current.fate == OPEN) begin
        current.fate = ABANDONED;
      end
      current = null;
      psel <= 1'b0;
      penable <= 1'b0;
    end else if (current == null) begin
      expect_true(!pready, "apb_pready high outside a transfer");
      if (pending.size() > 0) begin
        drive_setup();
      end
    end else if (!in_access) begin
      expect_true(!pready, "apb_pready high in a setup phase");

      // the block decides at this edge whether the core is ready
      current.expect_at_once = !core_ready && ($realtime - ready_low_since > 6.0 * pclk_half + 4.0 * clk_half)
                               && ($realtime - apb_release_time > 6.0 * pclk_half);
      in_access = 1'b1;
      penable <= 1'b1;
    end else if (pready) begin
      finish_transfer(current);
      current = null;
      if (pending.size() > 0) begin
        drive_setup();
      end else begin
        psel <= 1'b0;
        penable <= 1'b0;
      end
    end else begin
      current.wait_states++;
      if (current.wait_states > ACCESS_TIMEOUT) begin
        fail($sformatf("transfer %0d to %h not completed after %0d cycles", current.id, current.addr, ACCESS_TIMEOUT));
        current.fate = ABANDONED;
        current = null;
        psel <= 1'b0;
        penable <= 1'b0;
      end
    end
  end

  int transfer_count = 0;
  int first_after_apb_reset;
  int refusals_after_clear;

  function automatic Transfer queue_transfer(logic [11:0] addr, bit write, logic [31:0] wdata);
    Transfer t = new();
    t.id = transfer_count++;
    t.addr = addr;
    t.write = write;
    t.wdata = wdata;
    t.fate = QUEUED;
    pending.push_back(t);
    return t;
  endfunction

  task automatic wait_transfer(Transfer t);
    while (t.fate == QUEUED || t.fate == OPEN) begin
      @(posedge pclk);
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    Transfer t = queue_transfer(addr, 1'b1, data);
    wait_transfer(t);
    expect_true(t.fate == DONE_OK, $sformatf("write %h ended with %s", addr, t.fate.name()));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    Transfer t = queue_transfer(addr, 1'b0, 32'd0);
    wait_transfer(t);
    expect_true(t.fate == DONE_OK, $sformatf("read %h ended with %s", addr, t.fate.name()));
    data = t.rdata;
  endtask

  task automatic wait_core_ready();
    while (!core_ready) begin
      @(posedge clk);
    end
    repeat (8) @(posedge pclk);
  endtask

  // scenarios
  task automatic power_up(realtime clk_period, realtime pclk_period);
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #(2.0 * pclk_period);
    clk_half = clk_period / 2.0;
    pclk_half = pclk_period / 2.0;
    #(4.0 * pclk_period + $urandom_range(0, 1000) * pclk_period / 1000.0);
    presetn_pin = 1'b1;
    #($urandom_range(0, 1000) * pclk_period / 1000.0);
    rst_n_pin = 1'b1;
    wait_core_ready();
  endtask

  task automatic basic_access();
    logic [31:0] data;
    logic [31:0] value;
    apb_read(ADDR_CAPABILITY, data);
    expect_true(data === CAPABILITY, $sformatf("CAPABILITY reads %h, expected %h", data, CAPABILITY));
    apb_read(ADDR_STATUS, data);
    expect_true(data[0] === 1'b1, "STATUS shows the core not ready");
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      apb_write(ADDR_SCRATCH, value);
      apb_read(ADDR_SCRATCH, data);
      expect_true(data === value, $sformatf("SCRATCH reads %h after writing %h", data, value));
    end

    // unmapped addresses and read-only registers
    begin
      logic [11:0] unmapped [6] = '{12'h01C, 12'h028, 12'h002, 12'h025, 12'h800, 12'hFFC};
      Transfer t;
      foreach (unmapped[i]) begin
        t = queue_transfer(unmapped[i], 1'b0, 32'd0);
        wait_transfer(t);
        expect_true(t.fate == DONE_ERROR, $sformatf("read of unmapped %h ended with %s", unmapped[i], t.fate.name()));
        t = queue_transfer(unmapped[i], 1'b1, $urandom);
        wait_transfer(t);
        expect_true(t.fate == DONE_ERROR, $sformatf("write of unmapped %h ended with %s", unmapped[i], t.fate.name()));
      end
    end
    apb_write(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_read(ADDR_CAPABILITY, data);
    expect_true(data === CAPABILITY, "CAPABILITY changed by a write");
    apb_read(ADDR_SCRATCH, data);
    expect_true(data === value, "SCRATCH changed by writes elsewhere");
  endtask

  task automatic injection();
    logic [31:0] data;
    logic [31:0] value;

    // arm, then the store reports the write done
    value = {14'd0, 1'b1, 6'd37, 6'd5, 4'd11, 1'b1};
    apb_write(ADDR_ECC_INJECT, value);
    apb_read(ADDR_ECC_INJECT, data);
    expect_true(data === value, $sformatf("ECC_INJECT reads %h", data));
    expect_true(inj_arm && inj_bank == 4'd11 && inj_bit_a == 6'd5 && inj_bit_b == 6'd37 && inj_double,
                "injection outputs do not follow ECC_INJECT");
    @(negedge clk);
    inj_done = 1'b1;
    @(negedge clk);
    inj_done = 1'b0;
    apb_read(ADDR_ECC_INJECT, data);
    expect_true(data === (value & ~32'd1), $sformatf("ECC_INJECT reads %h after the injection", data));

    // a write meets inj_done, and the write wins
    inject_done_at_take = 1'b1;
    value = {14'd0, 1'b0, 6'd0, 6'd38, 4'd2, 1'b1};
    apb_write(ADDR_ECC_INJECT, value);
    inject_done_at_take = 1'b0;
    apb_read(ADDR_ECC_INJECT, data);
    expect_true(data === value, $sformatf("ECC_INJECT reads %h after a write that met inj_done", data));

    // random arming and done pulses
    inject_done_auto = 1'b1;
    for (int i = 0; i < 6; i++) begin
      apb_write(ADDR_ECC_INJECT, $urandom);
      apb_read(ADDR_ECC_INJECT, data);
    end
    inject_done_auto = 1'b0;
  endtask

  task automatic counters();
    logic [31:0] data;

    // random increments, reads and clears
    increment_mode = 1;
    for (int i = 0; i < 12; i++) begin
      apb_read(ADDR_ECC_CORRECTED + 12'(4 * ($urandom % 5)), data);
      if (i % 3 == 2) begin
        apb_write(ADDR_ECC_CORRECTED + 12'(4 * ($urandom % 5)), $urandom);
      end
    end

    // clears meet an increment in every cycle
    increment_mode = 2;
    for (int i = 0; i < 5; i++) begin
      apb_write(ADDR_ECC_CORRECTED + 12'(4 * i), 32'd0);
      apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
      expect_true(data != 32'd0 && data < 32'd2000, $sformatf("counter %0d reads %h after a clear", i, data));
    end

    // every increment value meets a write of each counter, 0 being a write with no increment
    increment_mode = 3;
    for (int value = 0; value <= 12; value++) begin
      fixed_increment = 4'(value);
      for (int i = 0; i < 5; i++) begin
        apb_write(ADDR_ECC_CORRECTED + 12'(4 * i), $urandom);
      end
    end

    // saturation, then a clear of each saturated counter, with an increment in the first
    // round and with none in the second
    for (int round = 0; round < 2; round++) begin
      preset_near_top();
      increment_mode = 2;
      repeat (40) @(posedge clk);
      for (int i = 0; i < 5; i++) begin
        apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
        expect_true(data === 32'hFFFF_FFFF, $sformatf("counter %0d reads %h, not saturated", i, data));
      end
      increment_mode = round == 0 ? 2 : 0;
      repeat (3) @(posedge clk);
      for (int i = 0; i < 5; i++) begin
        apb_write(ADDR_ECC_CORRECTED + 12'(4 * i), 32'd0);
        apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
        if (round == 0) begin
          expect_true(data != 32'd0 && data < 32'd2000, $sformatf("counter %0d reads %h after a clear from saturation", i, data));
        end else begin
          expect_true(data === 32'd0, $sformatf("counter %0d reads %h after a clear from saturation with no increment", i, data));
        end
      end
    end
    increment_mode = 0;
  endtask

  // preset just below the top, held over one edge with no increment, so the preset stands
  // whether or not a release keeps the forced value
  task automatic preset_near_top();
    increment_mode = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    force u_dut.g_counter[0].count_q = 32'hFFFF_FF00;
    force u_dut.g_counter[1].count_q = 32'hFFFF_FFF0;
    force u_dut.g_counter[2].count_q = 32'hFFFF_FFF8;
    force u_dut.g_counter[3].count_q = 32'hFFFF_FFFE;
    force u_dut.g_counter[4].count_q = 32'hFFFF_FFFF;
    model_counter[0] = 32'hFFFF_FF00;
    model_counter[1] = 32'hFFFF_FFF0;
    model_counter[2] = 32'hFFFF_FFF8;
    model_counter[3] = 32'hFFFF_FFFE;
    model_counter[4] = 32'hFFFF_FFFF;
    @(negedge clk);
    release u_dut.g_counter[0].count_q;
    release u_dut.g_counter[1].count_q;
    release u_dut.g_counter[2].count_q;
    release u_dut.g_counter[3].count_q;
    release u_dut.g_counter[4].count_q;
  endtask

  // a core reset of one edge, at the edge that performs a counter write with an increment present
  task automatic counter_write_reset(int index);
    logic [31:0] data;
    Transfer t;
    Transfer first;
    int waited;
    increment_mode = 3;
    fixed_increment = 4'($urandom_range(1, 12));
    t = queue_transfer(ADDR_ECC_CORRECTED + 12'(4 * index), 1'b1, $urandom);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (u_dut.counter_clear[index] !== 1'b1 && waited < 20 * ACCESS_TIMEOUT);
    expect_true(waited < 20 * ACCESS_TIMEOUT, $sformatf("write of %s never reached the core", COUNTER_NAME[index]));
    core_pulse_n = 1'b0;
    increment_mode = 0;
    @(negedge clk);
    first = queue_transfer(ADDR_ECC_CORRECTED + 12'(4 * index), 1'b0, 32'd0);
    core_pulse_n = 1'b1;
    wait_transfer(t);
    expect_true(t.fate == DONE_ERROR, $sformatf("write of %s at the edge of a core reset ended with %s", COUNTER_NAME[index], t.fate.name()));
    wait_transfer(first);
    expect_true(first.fate == DONE_ERROR, $sformatf("access in the first cycle after a core reset of one edge ended with %s", first.fate.name()));
    wait_core_ready();
    apb_read(ADDR_ECC_CORRECTED + 12'(4 * index), data);
    expect_true(data === 32'd0, $sformatf("%s reads %h after a core reset at the edge of its write", COUNTER_NAME[index], data));
  endtask

  task automatic back_to_back(output int first_waits, output real pclk_per_access);
    Transfer t [8];
    for (int i = 0; i < 8; i++) begin
      t[i] = queue_transfer((i % 2 == 1) ? ADDR_SCRATCH : ADDR_STATUS, 1'(i % 4 == 1), $urandom);
    end
    wait_transfer(t[7]);
    pclk_per_access = (t[7].done_time - t[0].setup_time) / (2.0 * pclk_half) / 8.0;
    first_waits = t[0].wait_states;
  endtask

  // the access in flight when a reset comes
  task automatic wait_phase(int phase);
    case (phase)
      0: @(posedge u_dut.req_q);
      1: @(posedge u_dut.req_sync);
      2: @(posedge u_dut.take);
      3: @(posedge u_dut.ack_q);
      4: @(posedge u_dut.ack_sync);
      5: @(posedge u_dut.pready_q);
      6: @(negedge u_dut.ack_sync);
      default: @(posedge psel);
    endcase
  endtask

  task automatic apb_reset_alone(int prior, int phase, bit write);
    logic [31:0] data;
    Transfer t;
    Transfer first;
    for (int i = 0; i < prior; i++) begin
      apb_write(ADDR_SCRATCH, $urandom);
    end
    t = queue_transfer(write ? ADDR_SCRATCH : ADDR_STATUS, write, $urandom);
    wait_phase(phase);
    #($urandom_range(0, 900) * pclk_half / 500.0);
    presetn_pin = 1'b0;
    #($urandom_range(0, 3) * 2.0 * pclk_half + $urandom_range(100, 999) * pclk_half / 500.0);

    // the first cycle after the release carries an access
    first = queue_transfer(ADDR_SCRATCH, 1'b0, 32'd0);
    presetn_pin = 1'b1;
    wait_transfer(first);
    expect_true(first.fate == DONE_OK, $sformatf("first access after apb reset ended with %s", first.fate.name()));
    expect_true(first.wait_states < 20, $sformatf("first access after apb reset took %0d wait states", first.wait_states));
    if (first.wait_states > first_after_apb_reset) begin
      first_after_apb_reset = first.wait_states;
    end
    expect_true(t.fate != OPEN && t.fate != QUEUED, "access in flight was not closed");
    apb_read(ADDR_SCRATCH, data);
    expect_true(data === model_scratch, "SCRATCH changed by the apb reset");
  endtask

  task automatic core_reset_alone(int phase, bit write, int hold);
    logic [31:0] data;
    Transfer t;
    Transfer first;
    Transfer probe;
    int refusals;
    increment_mode = 1;
    apb_write(ADDR_SCRATCH, $urandom | 32'd1);
    apb_write(ADDR_ECC_INJECT, 32'h2_0003);
    t = queue_transfer(write ? ADDR_SCRATCH : ADDR_ECC_CORRECTED, write, $urandom);
    wait_phase(phase);
    #($urandom_range(0, 999) * clk_half / 500.0);
    rst_n_pin = 1'b0;
    #(hold * 2.0 * clk_half + $urandom_range(0, 999) * clk_half / 500.0);
    first = queue_transfer(ADDR_SCRATCH, 1'b0, 32'd0);
    rst_n_pin = 1'b1;
    increment_mode = 0;
    wait_transfer(t);
    expect_true(t.fate == DONE_ERROR || t.fate == DONE_OK, $sformatf("access in flight at core reset ended with %s", t.fate.name()));

    // the access queued at the release sees the table clear
    wait_transfer(first);
    expect_true(first.fate == DONE_ERROR, $sformatf("access during the table clear ended with %s", first.fate.name()));
    probe = queue_transfer(ADDR_SCRATCH, 1'b1, 32'd0);
    wait_transfer(probe);
    expect_true(core_ready || probe.fate == DONE_ERROR, "write during the table clear ended without PSLVERR");

    // the first cycle after the core is ready carries an access
    while (!core_ready) begin
      @(posedge clk);
    end
    @(posedge pclk);
    refusals = 0;
    do begin
      probe = queue_transfer(ADDR_SCRATCH, 1'b0, 32'd0);
      wait_transfer(probe);
      if (probe.fate == DONE_ERROR) begin
        refusals++;
      end
    end while (probe.fate == DONE_ERROR && refusals < 10);
    expect_true(probe.fate == DONE_OK && refusals <= 2, $sformatf("access after the clear refused %0d times", refusals));
    if (refusals > refusals_after_clear) begin
      refusals_after_clear = refusals;
    end
    expect_true(probe.rdata === 32'd0, $sformatf("SCRATCH reads %h after core reset", probe.rdata));
    apb_read(ADDR_ECC_INJECT, data);
    expect_true(data === 32'd0, $sformatf("ECC_INJECT reads %h after core reset", data));
    for (int i = 0; i < 5; i++) begin
      apb_read(ADDR_ECC_CORRECTED + 12'(4 * i), data);
      expect_true(data === 32'd0, $sformatf("counter %0d reads %h after core reset", i, data));
    end
  endtask

  task automatic run_config(realtime clk_period, realtime pclk_period);
    int first_waits;
    real per_access;
    int errors_before;
    errors_before = errors;
    first_after_apb_reset = 0;
    refusals_after_clear = 0;
    power_up(clk_period, pclk_period);
    basic_access();
    injection();
    counters();
    back_to_back(first_waits, per_access);
    $display("clk %0.4f ns pclk %0.2f ns: first access %0d wait states, %0.2f pclk cycles an access back to back",
             clk_period, pclk_period, first_waits, per_access);
    for (int phase = 0; phase < 8; phase++) begin
      apb_reset_alone(3, phase, 1'b1);
      apb_reset_alone(4, phase, 1'b1);
      apb_reset_alone(1, phase, 1'b0);
      apb_reset_alone(2, phase, 1'b0);
    end
    for (int i = 0; i < 5; i++) begin
      counter_write_reset(i);
    end
    for (int phase = 0; phase < 8; phase++) begin
      core_reset_alone(phase, 1'b1, 2);
      core_reset_alone(phase, 1'b1, $urandom_range(3, 40));
      core_reset_alone(phase, 1'b0, 2);
      core_reset_alone(phase, 1'b0, $urandom_range(3, 40));
    end
    basic_access();
    $display("clk %0.4f ns pclk %0.2f ns: first access after apb reset at most %0d wait states, at most %0d refusals after the clear",
             clk_period, pclk_period, first_after_apb_reset, refusals_after_clear);
    $display("clk %0.4f ns pclk %0.2f ns: %0d errors", clk_period, pclk_period, errors - errors_before);
  endtask

  int abandoned_performed = 0;
  int abandoned_dropped = 0;
  int refused_at_once = 0;
  int lost_to_core_reset = 0;

  // a hung handshake must end the run
  initial begin
    #2ms;
    fail("run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    run_config(0.8, 10.0);
    run_config(0.8888, 10.0);
    run_config(0.7, 13.7);
    run_config(1.13, 7.31);
    run_config(0.97, 2.57);
    run_config(1.9, 3.01);
    repeat (10) @(posedge pclk);
    foreach (history[k]) begin
      expect_true(history[k].fate != OPEN && history[k].fate != QUEUED, $sformatf("transfer %0d never closed", k));
    end

    // each counter met a write with every increment it can take, at saturation and at a reset
    for (int i = 0; i < 5; i++) begin
      for (int value = 0; value <= (i == 0 ? 12 : 1); value++) begin
        expect_true(writes_met[i][value] > 0, $sformatf("no write of %s met an increment of %0d", COUNTER_NAME[i], value));
      end
      expect_true(saturated_clears[i][0] > 0 && saturated_clears[i][1] > 0,
                  $sformatf("%s was cleared from saturation %0d times with no increment and %0d times with one", COUNTER_NAME[i],
                            saturated_clears[i][0], saturated_clears[i][1]));
      expect_true(resets_met[i] > 0, $sformatf("no core reset met a write of %s with an increment present", COUNTER_NAME[i]));
    end
    foreach (history[k]) begin
      case (history[k].fate)
        ABANDONED: begin
          if (history[k].executions > 0) begin
            abandoned_performed++;
          end else begin
            abandoned_dropped++;
          end
        end
        DONE_ERROR: begin
          if (history[k].expect_at_once) begin
            refused_at_once++;
          end else if (history[k].reset_after_execution) begin
            lost_to_core_reset++;
          end
        end
        default: begin
        end
      endcase
    end
    $display("%0d transfers ended, %0d core executions, %0d checks, %0d errors", transfers_total, executions_total, checks, errors);
    $display("abandoned by apb reset: %0d performed once, %0d never performed", abandoned_performed, abandoned_dropped);
    $display("PSLVERR at once while the core was not ready: %0d, refused by the core: %0d, performed then cleared by core reset: %0d",
             refused_at_once, refused_by_core, lost_to_core_reset);
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
