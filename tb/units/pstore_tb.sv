`timescale 1ns/1ps

module pstore_tb;

  import belay_pkg::*;

  localparam int WRITE_LATENCY = 3;
  localparam int READ_LATENCY = 5;
  localparam int ROW_POOL = 48;
  localparam int INJECTIONS = 9;

  // the documented Hsiao table, bit r of a column is check bit r
  localparam logic [31:0][6:0] TABLE = {
    7'h70, 7'h68, 7'h64, 7'h62, 7'h61, 7'h58, 7'h54, 7'h52,
    7'h51, 7'h4C, 7'h4A, 7'h49, 7'h46, 7'h45, 7'h34, 7'h32,
    7'h31, 7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C,
    7'h1A, 7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B
  };

  function automatic logic [38:0] encode(logic [31:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ TABLE[i];
      end
    end
    return {check, data};
  endfunction

  typedef struct {
    int head_edge;
    int bank_edge;
    logic [10:0] addr;
    logic [3:0][38:0] word;
    logic [3:0][31:0] data;
    logic [11:0] banks_left;
  } write_t;

  typedef struct {
    int due_edge;
    logic [10:0] addr;
    logic [383:0] data;
    logic uncorrectable;
    logic [3:0] bad_bank;
    logic [3:0] corrected;
  } read_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  logic wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic [10:0] wr_addr = '0;
  logic [1:0] wr_group = '0;
  logic wr_busy;

  logic rd_valid = 1'b0;
  logic [10:0] rd_addr = '0;
  logic rd_data_valid;
  logic [383:0] rd_data;
  logic rd_uncorrectable;
  logic [3:0] rd_bad_bank;
  logic [3:0] rd_corrected;

  logic inj_arm = 1'b0;
  logic [3:0] inj_bank = '0;
  logic [5:0] inj_bit_a = '0;
  logic [5:0] inj_bit_b = '0;
  logic inj_double = 1'b0;
  logic inj_done;

  int errors = 0;
  int edge_count = 0;

  always #0.4444 clk = ~clk;

  pstore dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_addr(wr_addr),
    .wr_group(wr_group),
    .wr_busy(wr_busy),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_uncorrectable(rd_uncorrectable),
    .rd_bad_bank(rd_bad_bank),
    .rd_corrected(rd_corrected),
    .inj_arm(inj_arm),
    .inj_bank(inj_bank),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .inj_double(inj_double),
    .inj_done(inj_done)
  );

  // reference copy of every bank word and the data written into it
  logic [38:0] stored_word [12][2048];
  logic [31:0] stored_data [12][2048];
  bit lane_written [12][2048];

  write_t writes [$];
  write_t bank_queue [$];
  read_t reads [$];
  int read_edges [int];
  int pending_rows [int];

  // measured figures
  int write_latency_count [int];
  int read_latency_count [int];
  int displaced_writes = 0;
  int bank_writes = 0;
  int rows_read = 0;
  int injections = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("edge %0d: %s", edge_count, message);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // writes as the head takes them, with the injection that inj_done follows by one edge
  bit inject_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (inj_done !== inject_pending) begin
        fail($sformatf("inj_done %b, expected %b", inj_done, inject_pending));
      end
      inject_pending = 1'b0;
    end
    if (rst_n && wr_valid) begin
      automatic write_t w;
      w.head_edge = edge_count;
      w.bank_edge = -1;
      w.addr = wr_addr;
      for (int lane = 0; lane < 4; lane++) begin
        w.data[lane] = wr_data[32*lane +: 32];
        w.word[lane] = encode(wr_data[32*lane +: 32]);
      end
      if (inj_arm && inj_bank[3:2] == wr_group) begin
        automatic logic [38:0] mask;
        mask = '0;
        for (int position = 0; position < 39; position++) begin
          if (position == inj_bit_a || (inj_double && position == inj_bit_b)) begin
            mask[position] = 1'b1;
          end
        end
        w.word[inj_bank[1:0]] = w.word[inj_bank[1:0]] ^ mask;
        inject_pending = 1'b1;
        injections++;
      end
      w.banks_left = 12'hF << (4 * wr_group);
      bank_queue.push_back(w);
      pending_rows[wr_addr] = pending_rows.exists(wr_addr) ? pending_rows[wr_addr] + 1 : 1;
      writes.push_back(w);
    end
  end

  // every bank write, its word and its latency
  logic [11:0] bank_enabled;

  for (genvar bank = 0; bank < 12; bank++) begin : gen_monitor
    assign bank_enabled[bank] = dut.gen_bank[bank].u_bank.u_macro.ce_in;

    always @(posedge clk) begin
      if (rst_n && dut.gen_bank[bank].u_bank.u_macro.ce_in === 1'b1 && dut.gen_bank[bank].u_bank.u_macro.we_in === 1'b1) begin
        automatic int found;
        found = -1;
        for (int i = 0; i < bank_queue.size() && found < 0; i++) begin
          if (bank_queue[i].banks_left[bank]) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("bank %0d writes with nothing in flight", bank));
        end else begin
          automatic write_t w;
          automatic int latency;
          automatic int collided;
          w = bank_queue[found];
          bank_queue[found].banks_left[bank] = 1'b0;
          if (bank_queue[found].banks_left == '0) begin
            bank_queue.delete(found);
          end
          latency = edge_count - (w.head_edge - 1);
          collided = read_edges.exists(w.head_edge + 1) ? 1 : 0;
          if (latency != WRITE_LATENCY + collided) begin
            fail($sformatf("bank %0d write latency %0d, expected %0d", bank, latency, WRITE_LATENCY + collided));
          end
          if (dut.gen_bank[bank].u_bank.u_macro.addr_in !== w.addr) begin
            fail($sformatf("bank %0d write address %h, expected %h", bank, dut.gen_bank[bank].u_bank.u_macro.addr_in, w.addr));
          end
          if (dut.gen_bank[bank].u_bank.u_macro.wd_in !== w.word[bank % 4]) begin
            fail($sformatf("bank %0d word %h, expected %h", bank, dut.gen_bank[bank].u_bank.u_macro.wd_in, w.word[bank % 4]));
          end
          stored_word[bank][w.addr] = w.word[bank % 4];
          stored_data[bank][w.addr] = w.data[bank % 4];
          lane_written[bank][w.addr] = 1'b1;
          if (bank % 4 == 0) begin
            pending_rows[w.addr] = pending_rows[w.addr] - 1;
            write_latency_count[latency] = write_latency_count.exists(latency) ? write_latency_count[latency] + 1 : 1;
            displaced_writes += collided;
            bank_writes++;
            for (int i = 0; i < writes.size(); i++) begin
              if (writes[i].head_edge == w.head_edge) begin
                writes[i].bank_edge = edge_count;
              end
            end
          end
        end
      end
    end
  end

  // wr_busy is high from the cycle after the head takes a write until its bank write
  always @(posedge clk) begin
    if (rst_n) begin
      automatic bit busy;
      busy = 1'b0;
      foreach (writes[i]) begin
        if (writes[i].head_edge + 1 <= edge_count && (writes[i].bank_edge < 0 || writes[i].bank_edge >= edge_count)) begin
          busy = 1'b1;
        end
      end
      if (wr_busy !== busy) begin
        fail($sformatf("wr_busy %b, expected %b", wr_busy, busy));
      end
      while (writes.size() > 0 && writes[0].bank_edge >= 0 && writes[0].bank_edge < edge_count) begin
        void'(writes.pop_front());
      end
    end
  end

  // expected row from the reference copy
  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      automatic read_t r;
      r.due_edge = edge_count - 1 + READ_LATENCY;
      r.addr = rd_addr;
      r.uncorrectable = 1'b0;
      r.bad_bank = 4'd0;
      r.corrected = 4'd0;
      read_edges[edge_count] = 1;
      for (int bank = 0; bank < 12; bank++) begin
        automatic logic [38:0] error;
        automatic int weight;
        error = stored_word[bank][rd_addr] ^ encode(stored_data[bank][rd_addr]);
        weight = $countones(error);
        if (weight == 0 || weight == 1) begin
          r.data[32*bank +: 32] = stored_data[bank][rd_addr];
        end else begin
          r.data[32*bank +: 32] = stored_word[bank][rd_addr][31:0];
        end
        if (weight == 1) begin
          r.corrected = r.corrected + 4'd1;
        end
        if (weight == 2 && !r.uncorrectable) begin
          r.uncorrectable = 1'b1;
          r.bad_bank = 4'(bank);
        end
      end
      reads.push_back(r);
    end
  end

  // rows arrive 5 edges after the address, zero otherwise
  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_data_valid === 1'b1) begin
        if (reads.size() == 0) begin
          fail("row with no read in flight");
        end else begin
          automatic read_t r;
          automatic int latency;
          r = reads.pop_front();
          latency = edge_count - (r.due_edge - READ_LATENCY);
          read_latency_count[latency] = read_latency_count.exists(latency) ? read_latency_count[latency] + 1 : 1;
          rows_read++;
          if (latency != READ_LATENCY) begin
            fail($sformatf("read latency %0d", latency));
          end
          if (rd_data !== r.data) begin
            fail($sformatf("row %h data %h, expected %h", r.addr, rd_data, r.data));
          end
          if (rd_uncorrectable !== r.uncorrectable || rd_bad_bank !== r.bad_bank || rd_corrected !== r.corrected) begin
            fail($sformatf("flags %b %0d %0d, expected %b %0d %0d", rd_uncorrectable, rd_bad_bank, rd_corrected, r.uncorrectable, r.bad_bank, r.corrected));
          end
        end
      end else if (rd_data_valid !== 1'b0 || rd_data !== '0 || rd_uncorrectable !== 1'b0 || rd_bad_bank !== 4'd0 || rd_corrected !== 4'd0) begin
        fail("read outputs not zero without a row");
      end
    end
  end

  // arm clears at the edge that sees inj_done, as in the register block
  always @(posedge clk) begin
    if (inj_done === 1'b1) begin
      inj_arm <= 1'b0;
    end
  end

  // drivers, one call a cycle
  task automatic idle_cycle();
    @(negedge clk);
    wr_valid = 1'b0;
    rd_valid = 1'b0;
  endtask

  task automatic drive(bit write, logic [10:0] waddr, logic [1:0] group, logic [127:0] data, bit read, logic [10:0] raddr);
    @(negedge clk);
    wr_valid = write;
    wr_addr = waddr;
    wr_group = group;
    wr_data = data;
    rd_valid = read;
    rd_addr = raddr;
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic write_row(logic [10:0] addr, bit read_second, logic [10:0] raddr);
    drive(1'b1, addr, 2'd0, random_beat(), 1'b0, '0);
    drive(1'b1, addr, 2'd1, random_beat(), read_second, raddr);
    drive(1'b1, addr, 2'd2, random_beat(), 1'b0, '0);
  endtask

  // the first beat goes in with the edge that ends the reset
  task automatic release_with_row(logic [10:0] addr);
    @(negedge clk);
    rst_n = 1'b1;
    wr_valid = 1'b1;
    wr_addr = addr;
    wr_group = 2'd0;
    wr_data = random_beat();
    rd_valid = 1'b0;
    drive(1'b1, addr, 2'd1, random_beat(), 1'b0, '0);
    drive(1'b1, addr, 2'd2, random_beat(), 1'b0, '0);
  endtask

  task automatic settle();
    repeat (10) idle_cycle();
  endtask

  task automatic read_row(logic [10:0] addr);
    drive(1'b0, '0, '0, '0, 1'b1, addr);
    idle_cycle();
  endtask

  function automatic logic [38:0] peek(int bank, logic [10:0] addr);
    case (bank)
      0: return dut.gen_bank[0].u_bank.u_macro.mem[addr];
      1: return dut.gen_bank[1].u_bank.u_macro.mem[addr];
      2: return dut.gen_bank[2].u_bank.u_macro.mem[addr];
      3: return dut.gen_bank[3].u_bank.u_macro.mem[addr];
      4: return dut.gen_bank[4].u_bank.u_macro.mem[addr];
      5: return dut.gen_bank[5].u_bank.u_macro.mem[addr];
      6: return dut.gen_bank[6].u_bank.u_macro.mem[addr];
      7: return dut.gen_bank[7].u_bank.u_macro.mem[addr];
      8: return dut.gen_bank[8].u_bank.u_macro.mem[addr];
      9: return dut.gen_bank[9].u_bank.u_macro.mem[addr];
      10: return dut.gen_bank[10].u_bank.u_macro.mem[addr];
      default: return dut.gen_bank[11].u_bank.u_macro.mem[addr];
    endcase
  endfunction

  task automatic backdoor_flip(int bank, logic [10:0] addr, logic [38:0] mask);
    case (bank)
      0: dut.gen_bank[0].u_bank.u_macro.mem[addr] ^= mask;
      1: dut.gen_bank[1].u_bank.u_macro.mem[addr] ^= mask;
      2: dut.gen_bank[2].u_bank.u_macro.mem[addr] ^= mask;
      3: dut.gen_bank[3].u_bank.u_macro.mem[addr] ^= mask;
      4: dut.gen_bank[4].u_bank.u_macro.mem[addr] ^= mask;
      5: dut.gen_bank[5].u_bank.u_macro.mem[addr] ^= mask;
      6: dut.gen_bank[6].u_bank.u_macro.mem[addr] ^= mask;
      7: dut.gen_bank[7].u_bank.u_macro.mem[addr] ^= mask;
      8: dut.gen_bank[8].u_bank.u_macro.mem[addr] ^= mask;
      9: dut.gen_bank[9].u_bank.u_macro.mem[addr] ^= mask;
      10: dut.gen_bank[10].u_bank.u_macro.mem[addr] ^= mask;
      default: dut.gen_bank[11].u_bank.u_macro.mem[addr] ^= mask;
    endcase
    stored_word[bank][addr] = stored_word[bank][addr] ^ mask;
  endtask

  function automatic bit row_ready(logic [10:0] addr);
    if (pending_rows.exists(addr) && pending_rows[addr] != 0) begin
      return 1'b0;
    end
    for (int bank = 0; bank < 12; bank++) begin
      if (!lane_written[bank][addr]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // random traffic, rows written group by group with gaps, reads every other cycle at most
  task automatic random_traffic(int cycles, int base);
    int group;
    logic [10:0] waddr;
    bit last_read;
    logic [10:0] recent_reads [$];
    logic [10:0] recent_writes [$];
    group = 0;
    waddr = 11'(base);
    last_read = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      bit write;
      bit read;
      logic [10:0] raddr;
      write = ($urandom_range(0, 9) < 7);
      read = 1'b0;
      raddr = '0;
      // rows written in the last five cycles are not read, so no check races a monitor
      if (!last_read && $urandom_range(0, 9) < 4) begin
        raddr = 11'(base + $urandom_range(0, ROW_POOL - 1));
        if (row_ready(raddr) && raddr != waddr && !(raddr inside {recent_writes})) begin
          read = 1'b1;
        end
      end
      recent_writes.push_back(write ? waddr : 11'h7FF);
      if (recent_writes.size() > 5) begin
        void'(recent_writes.pop_front());
      end
      if (read) begin
        recent_reads.push_back(raddr);
        if (recent_reads.size() > 3) begin
          void'(recent_reads.pop_front());
        end
      end
      drive(write, waddr, 2'(group), random_beat(), read, raddr);
      last_read = read;
      if (write) begin
        group = (group + 1) % 3;
        if (group == 0) begin
          do begin
            waddr = 11'(base + $urandom_range(0, ROW_POOL - 1));
          end while (waddr inside {recent_reads});
        end
      end
    end
    settle();
  endtask

  task automatic arm(logic [3:0] bank, logic [5:0] bit_a, logic [5:0] bit_b, bit double_error);
    @(negedge clk);
    inj_arm = 1'b1;
    inj_bank = bank;
    inj_bit_a = bit_a;
    inj_bit_b = bit_b;
    inj_double = double_error;
  endtask

  // single and double errors, one injection at a time
  task automatic injection_cases();
    logic [10:0] row;
    int earlier;

    // single data bit
    row = 11'h100;
    arm(4'd5, 6'd17, 6'd0, 1'b0);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // single check bit
    row = 11'h101;
    arm(4'd0, 6'd35, 6'd0, 1'b0);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // double, data and data
    row = 11'h102;
    arm(4'd9, 6'd3, 6'd30, 1'b1);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // double, data and check, in the last bank
    row = 11'h103;
    arm(4'd11, 6'd0, 6'd38, 1'b1);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // the same position twice flips it once
    row = 11'h104;
    arm(4'd2, 6'd12, 6'd12, 1'b1);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // a position past the word flips nothing, and inj_done still follows
    row = 11'h105;
    arm(4'd7, 6'd50, 6'd0, 1'b0);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // a bank past 11 never matches, so arm stays set
    earlier = injections;
    arm(4'd13, 6'd1, 6'd0, 1'b0);
    write_row(11'h106, 1'b0, '0);
    settle();
    if (injections != earlier || inj_arm !== 1'b1) begin
      fail("bank 13 took an injection");
    end
    @(negedge clk);
    inj_arm = 1'b0;
    settle();

    // two uncorrectable lanes, the first bank is reported
    row = 11'h107;
    arm(4'd10, 6'd4, 6'd5, 1'b1);
    write_row(row, 1'b0, '0);
    settle();
    arm(4'd6, 6'd1, 6'd2, 1'b1);
    write_row(row, 1'b0, '0);
    settle();
    read_row(row);
    settle();

    // the injection takes the displaced write, latency 4, and the read is clean
    row = 11'h109;
    write_row(11'h10A, 1'b0, '0);
    write_row(row, 1'b0, '0);
    settle();
    arm(4'd1, 6'd20, 6'd0, 1'b0);
    drive(1'b1, row, 2'd0, random_beat(), 1'b0, '0);
    drive(1'b0, '0, '0, '0, 1'b1, 11'h10A);
    idle_cycle();
    settle();
    read_row(row);
    settle();

    // one flipped bit in every bank of a row, put in behind the port
    row = 11'h10B;
    write_row(row, 1'b0, '0);
    settle();
    for (int bank = 0; bank < 12; bank++) begin
      backdoor_flip(bank, row, 39'd1 << (bank * 3));
    end
    read_row(row);
    settle();

    // two flipped bits in banks 4 and 9, one in bank 0
    row = 11'h10C;
    write_row(row, 1'b0, '0);
    settle();
    backdoor_flip(9, row, 39'h3 << 30);
    backdoor_flip(4, row, 39'h5);
    backdoor_flip(0, row, 39'd1 << 38);
    read_row(row);
    settle();
  endtask

  // every single and double error of several words on a separate encoder and decoder
  logic [31:0] code_data;
  logic [38:0] code_word;
  logic [38:0] code_received;
  logic [31:0] code_decoded;
  logic code_corrected;
  logic code_uncorrectable;

  secded_encoder #(
    .COLUMNS(TABLE)
  ) u_encoder (
    .data(code_data),
    .code(code_word)
  );

  secded_decoder #(
    .COLUMNS(TABLE)
  ) u_decoder (
    .code(code_received),
    .data(code_decoded),
    .corrected(code_corrected),
    .uncorrectable(code_uncorrectable)
  );

  task automatic code_check();
    int row_weight [7];
    logic [31:0] words [4];

    // distinct columns of weight 3, rows of 13 or 14
    for (int row = 0; row < 7; row++) begin
      row_weight[row] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      if ($countones(TABLE[i]) != 3) begin
        fail($sformatf("column %0d has weight %0d", i, $countones(TABLE[i])));
      end
      for (int j = 0; j < i; j++) begin
        if (TABLE[i] == TABLE[j]) begin
          fail($sformatf("columns %0d and %0d are equal", i, j));
        end
      end
      for (int row = 0; row < 7; row++) begin
        row_weight[row] += TABLE[i][row];
      end
    end
    for (int row = 0; row < 7; row++) begin
      if (row_weight[row] < 13 || row_weight[row] > 14) begin
        fail($sformatf("row %0d has weight %0d", row, row_weight[row]));
      end
    end

    words[0] = 32'h0000_0000;
    words[1] = 32'hFFFF_FFFF;
    words[2] = $urandom();
    words[3] = $urandom();
    foreach (words[w]) begin
      code_data = words[w];
      #1;
      if (code_word !== encode(words[w])) begin
        fail($sformatf("encoder gives %h for %h", code_word, words[w]));
      end
      if (w == 0 && code_word !== 39'd0) begin
        fail("the zero word does not encode to zero");
      end
      code_received = code_word;
      #1;
      if (code_decoded !== words[w] || code_corrected || code_uncorrectable) begin
        fail($sformatf("clean word %h decodes wrongly", words[w]));
      end
      for (int i = 0; i < 39; i++) begin
        code_received = code_word ^ (39'd1 << i);
        #1;
        if (code_decoded !== words[w] || !code_corrected || code_uncorrectable) begin
          fail($sformatf("single error at %0d of %h not corrected", i, words[w]));
        end
        for (int j = 0; j < i; j++) begin
          code_received = code_word ^ (39'd1 << i) ^ (39'd1 << j);
          #1;
          if (code_corrected || !code_uncorrectable) begin
            fail($sformatf("double error at %0d and %0d of %h not detected", i, j, words[w]));
          end
        end
      end
    end
  endtask

  // no bank access in reset
  task automatic reset_checks();
    int seen;
    seen = 0;
    for (int c = 0; c < 8; c++) begin
      @(negedge clk);
      for (int bank = 0; bank < 12; bank++) begin
        if (c > 1 && bank_enabled[bank] !== 1'b0) begin
          seen++;
        end
      end
    end
    if (seen != 0) begin
      fail("a bank is enabled in reset");
    end
  endtask

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    fail("the run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    code_check();

    // reset, with the stimulus busy to show that nothing gets in
    @(negedge clk);
    wr_valid = 1'b1;
    rd_valid = 1'b1;
    reset_checks();
    @(negedge clk);
    wr_valid = 1'b0;
    rd_valid = 1'b0;

    // an access in the first cycle after reset
    release_with_row(11'h000);
    settle();
    read_row(11'h000);
    settle();

    // latency alone, then a read that displaces the middle beat of a row
    write_row(11'h001, 1'b0, '0);
    settle();
    write_row(11'h002, 1'b1, 11'h000);
    settle();
    read_row(11'h002);
    settle();

    // a read in the cycle after a write and in the cycle before
    drive(1'b1, 11'h003, 2'd0, random_beat(), 1'b0, '0);
    drive(1'b0, '0, '0, '0, 1'b1, 11'h001);
    drive(1'b1, 11'h003, 2'd1, random_beat(), 1'b0, '0);
    drive(1'b1, 11'h003, 2'd2, random_beat(), 1'b1, 11'h002);
    settle();
    read_row(11'h003);
    settle();

    // zero rows are codewords and read back clean
    drive(1'b1, 11'h004, 2'd0, '0, 1'b0, '0);
    drive(1'b1, 11'h004, 2'd1, '0, 1'b0, '0);
    drive(1'b1, 11'h004, 2'd2, '0, 1'b0, '0);
    settle();
    for (int bank = 0; bank < 12; bank++) begin
      if (peek(bank, 11'h004) !== 39'd0) begin
        fail($sformatf("zero lane in bank %0d stored as %h", bank, peek(bank, 11'h004)));
      end
    end
    read_row(11'h004);
    settle();

    injection_cases();

    // random traffic, then the same with the clock gates held open
    random_traffic(4000, 11'h200);
    @(negedge clk);
    test_en = 1'b1;
    random_traffic(1000, 11'h300);
    @(negedge clk);
    test_en = 1'b0;

    // reset in mid-traffic, then an access in the first cycle after it
    fork
      random_traffic(60, 11'h400);
      begin
        repeat (25) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    reset_checks();
    writes.delete();
    reads.delete();
    read_edges.delete();
    bank_queue.delete();
    foreach (pending_rows[row]) begin
      pending_rows[row] = 0;
    end
    // rows that the reset may have cut are written again before they are read
    for (int row = 11'h400; row < 11'h400 + ROW_POOL; row++) begin
      for (int bank = 0; bank < 12; bank++) begin
        lane_written[bank][row] = 1'b0;
      end
    end
    release_with_row(11'h005);
    settle();
    read_row(11'h005);
    random_traffic(500, 11'h400);
    settle();

    if (reads.size() != 0) begin
      fail($sformatf("%0d reads never returned", reads.size()));
    end
    if (bank_queue.size() != 0) begin
      fail($sformatf("%0d writes never done", bank_queue.size()));
    end

    $display("MEASURED pstore_bank_writes %0d", bank_writes);
    $display("MEASURED pstore_displaced_writes %0d", displaced_writes);
    foreach (write_latency_count[latency]) begin
      $display("MEASURED pstore_write_latency_%0d %0d", latency, write_latency_count[latency]);
    end
    $display("MEASURED pstore_rows_read %0d", rows_read);
    foreach (read_latency_count[latency]) begin
      $display("MEASURED pstore_read_latency_%0d %0d", latency, read_latency_count[latency]);
    end
    $display("MEASURED pstore_injections %0d", injections);
    if (displaced_writes == 0 || injections != INJECTIONS) begin
      fail($sformatf("%0d displaced writes and %0d injections, expected some and %0d", displaced_writes, injections, INJECTIONS));
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
