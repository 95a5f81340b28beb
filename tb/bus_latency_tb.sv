`timescale 1ns/1ps

module bus_latency_tb;
  import belay_harq_tb_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [127:0] ingest_tdata = '0;
  logic [15:0] ingest_tkeep = '0;
  logic ingest_tuser = 1'b0;
  logic ingest_tlast = 1'b0;
  logic ingest_tvalid = 1'b0;
  logic ingest_tready;
  logic [63:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] event_tdata;
  logic event_tvalid;
  logic event_tready = 1'b1;
  logic [127:0] out_tdata;
  logic [15:0] out_tkeep;
  logic [15:0] out_tuser;
  logic out_tlast;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  belay_harq dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .event_tdata(event_tdata),
    .event_tvalid(event_tvalid),
    .event_tready(event_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tuser(out_tuser),
    .out_tlast(out_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #0.4444 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // probes are read at the falling edge, when every register loaded at the rising edge has
  // settled. snapshot n holds the values after edge n, so an enable seen there loads at edge n + 1
  longint edge_count = 0;
  longint snapshot = 0;

  always @(posedge clk) edge_count = edge_count + 1;

  int errors = 0;
  int reported = 0;

  function automatic void fail(string message);
    errors++;
    reported++;
    if (reported <= 20) $display("ERROR at edge %0d: %s", snapshot, message);
  endfunction

  // plan
  typedef enum int {
    BUS_INGEST,
    BUS_WRITE,
    BUS_READ_ADDRESS,
    BUS_READ_GATHER,
    BUS_CB_WRITE,
    BUS_CB_READ,
    BUS_CODEWORD,
    BUS_OUTPUT,
    BUS_COMMAND,
    BUS_TABLE,
    BUSES
  } bus_t;

  localparam int HISTORY = 32;
  localparam int NOT_FOUND = HISTORY;

  string bus_name [BUSES] = '{"ingest", "write broadcast", "read address", "read gather", "code-block write",
    "code-block read", "codeword", "output", "command", "process table"};
  string bus_key [BUSES] = '{"ingest", "write", "read_address", "read_gather", "cb_write", "cb_read", "codeword",
    "output", "command", "table"};
  string bus_unit [BUSES] = '{"beats", "bank writes", "bank reads", "rows", "register-file writes", "loads",
    "columns", "output cycles", "commands", "accesses"};
  int planned [BUSES] = '{1, 3, 2, 5, 1, 1, 1, 0, 1, 1};
  int planned_displaced = 4;

  int tally [BUSES][HISTORY + 1];
  int tally_displaced [HISTORY + 1];
  int bank_writes [12];
  int bank_displaced [12];
  int bank_reads [12];

  initial begin
    foreach (bus_key[bus]) void'($value$plusargs({"plan_", bus_key[bus], "=%d"}, planned[bus]));
    void'($value$plusargs("plan_write_displaced=%d", planned_displaced));
  end

  function automatic void measured(bus_t bus, int latency, bit displaced, string where);
    int expected;
    expected = displaced ? planned_displaced : planned[bus];
    if (displaced) tally_displaced[latency]++;
    else tally[bus][latency]++;
    if (latency == NOT_FOUND) fail($sformatf("%s: %s has no source in the last %0d cycles", bus_name[bus], where, HISTORY - 1));
    else if (latency != expected) fail($sformatf("%s: %s took %0d cycles, the plan gives %0d", bus_name[bus], where, latency, expected));
  endfunction

  // bank and register-file probes
  logic [11:0] bank_ce;
  logic [11:0] bank_we;
  logic [11:0][10:0] bank_addr;
  logic [11:0][38:0] bank_wdata;
  logic [5:0] rf_wen;
  logic [5:0][5:0] rf_waddr;
  logic [5:0][63:0] rf_wdata;

  for (genvar bank = 0; bank < 12; bank++) begin : g_bank_probe
    assign bank_ce[bank] = dut.u_pstore.gen_bank[bank].u_bank.ce;
    assign bank_we[bank] = dut.u_pstore.gen_bank[bank].u_bank.we;
    assign bank_addr[bank] = dut.u_pstore.gen_bank[bank].u_bank.addr;
    assign bank_wdata[bank] = dut.u_pstore.gen_bank[bank].u_bank.wdata;
  end

  for (genvar slice = 0; slice < 6; slice++) begin : g_slice_probe
    assign rf_wen[slice] = dut.u_cbbuf.g_slice[slice].u_rf.u_ram.wen_in;
    assign rf_waddr[slice] = dut.u_cbbuf.g_slice[slice].u_rf.u_ram.waddr_in;
    assign rf_wdata[slice] = dut.u_cbbuf.g_slice[slice].u_rf.u_ram.wdata_in;
  end

  // launch history
  typedef struct {
    bit valid;
    longint launched;
    logic [10:0] addr;
    logic [1:0] group;
    logic [127:0] data;
    bit displaced;
    logic [3:0] left;
  } write_launch_t;

  typedef struct {
    bit valid;
    longint launched;
    logic [10:0] addr;
    logic [383:0] row;
    logic [11:0] left;
    bit gathered;
  } read_launch_t;

  typedef struct {
    bit valid;
    longint launched;
    logic [5:0] addr;
    logic [383:0] data;
    logic [5:0] left;
  } cb_launch_t;

  write_launch_t write_launch [HISTORY];
  read_launch_t read_launch [HISTORY];
  cb_launch_t cb_launch [HISTORY];
  logic [146:0] ingest_pins [HISTORY];
  logic [63:12] command_pins [HISTORY];
  logic [383:0] buffer_out [HISTORY];
  logic [383:0] codeword_out [HISTORY];
  logic [160:0] output_register [HISTORY];

  logic [383:0] shadow [2048];

  // enables seen in the last snapshot
  bit ingest_taken;
  bit command_taken;
  bit row_arrives;
  bit operand_loads;
  bit codeword_reads;
  bit [1:0] cache_loads;
  bit column_taken;
  bit table_write;
  bit table_read;
  logic [7:0] table_addr;
  logic [63:0] table_data;
  bit running = 1'b0;

  function automatic int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  // a launch that leaves the window with a destination still open was lost
  function automatic void retire(longint at);
    int i;
    i = slot_of(at);
    if (write_launch[i].valid && write_launch[i].left != 0)
      fail($sformatf("write broadcast: beat of edge %0d, address %0d, group %0d never reached banks %b",
        write_launch[i].launched, write_launch[i].addr, write_launch[i].group, write_launch[i].left));
    if (read_launch[i].valid && read_launch[i].left != 0)
      fail($sformatf("read address: read of edge %0d, address %0d never reached banks %b", read_launch[i].launched,
        read_launch[i].addr, read_launch[i].left));
    if (read_launch[i].valid && !read_launch[i].gathered)
      fail($sformatf("read gather: row %0d read at edge %0d never reached the segmenter", read_launch[i].addr,
        read_launch[i].launched));
    if (cb_launch[i].valid && cb_launch[i].left != 0)
      fail($sformatf("code-block write: row %0d of edge %0d never reached register files %b", cb_launch[i].addr,
        cb_launch[i].launched, cb_launch[i].left));
    write_launch[i].valid = 1'b0;
    read_launch[i].valid = 1'b0;
    cb_launch[i].valid = 1'b0;
  endfunction

  always @(negedge clk) begin
    snapshot = edge_count;
    if (!rst_n || !running) begin
      foreach (write_launch[i]) begin
        write_launch[i].valid = 1'b0;
        read_launch[i].valid = 1'b0;
        cb_launch[i].valid = 1'b0;
      end
      ingest_taken = 1'b0;
      command_taken = 1'b0;
      row_arrives = 1'b0;
      operand_loads = 1'b0;
      codeword_reads = 1'b0;
      cache_loads = '0;
      column_taken = 1'b0;
      table_write = 1'b0;
      table_read = 1'b0;
    end else begin
      sample();
    end
  end

  task automatic sample();
    int here;
    int latency;
    logic [383:0] value;
    here = slot_of(snapshot);
    retire(snapshot);

    // launches
    ingest_pins[here] = {ingest_tdata, ingest_tkeep, ingest_tuser, ingest_tlast, 1'b1};
    command_pins[here] = cmd_data[63:12];
    buffer_out[here] = dut.cbr_data;
    codeword_out[here] = dut.cw_data;
    output_register[here] = {dut.u_rm.out_tdata, dut.u_rm.out_tkeep, dut.u_rm.out_tuser, dut.u_rm.out_tlast,
      dut.u_rm.out_tvalid};

    if (dut.wr_valid) begin
      write_launch[here] = '{valid: 1'b1, launched: snapshot, addr: dut.wr_addr, group: dut.wr_group, data: dut.wr_data,
        displaced: 1'b0, left: 4'hF};
    end
    if (dut.rd_valid) begin
      read_launch[here] = '{valid: 1'b1, launched: snapshot, addr: dut.rd_addr, row: shadow[dut.rd_addr], left: 12'hFFF,
        gathered: 1'b0};
      // this read meets, at the banks, the beat that the port register stage presented one edge earlier
      if (write_launch[slot_of(snapshot - 1)].valid && write_launch[slot_of(snapshot - 1)].launched == snapshot - 1)
        write_launch[slot_of(snapshot - 1)].displaced = 1'b1;
    end
    if (dut.cbw_valid) begin
      cb_launch[here] = '{valid: 1'b1, launched: snapshot, addr: dut.cbw_addr, data: dut.cbw_data, left: 6'h3F};
    end

    // loads at this edge
    if (ingest_taken) measured(BUS_INGEST, find_ingest(), 1'b0, "beat");
    if (command_taken) measured(BUS_COMMAND, find_command(), 1'b0, "command");
    if (row_arrives) gather();
    if (operand_loads) measured(BUS_CB_READ, find_buffer(dut.u_enc.g_engine[0].u_engine.operand_c), 1'b0, "engine operand");
    if (codeword_reads) measured(BUS_CB_READ, find_buffer(dut.cw_data), 1'b0, "codeword register");
    if (cache_loads[0]) measured(BUS_CB_READ, find_buffer(dut.u_enc.g_cache[0].value), 1'b0, "column 0 cache");
    if (cache_loads[1]) measured(BUS_CB_READ, find_buffer(dut.u_enc.g_cache[1].value), 1'b0, "column 1 cache");
    if (column_taken) measured(BUS_CODEWORD, find_codeword(dut.u_rm.column_data), 1'b0, "column");
    if (table_write) begin
      latency = dut.u_ctrl.u_table.u_ram.u_macro.mem[table_addr] === table_data ? 1 : NOT_FOUND;
      measured(BUS_TABLE, latency, 1'b0, $sformatf("write of entry %0d", table_addr));
    end
    if (table_read) begin
      latency = dut.u_ctrl.u_table.u_ram.rdata === table_data ? 1 : NOT_FOUND;
      measured(BUS_TABLE, latency, 1'b0, $sformatf("read of entry %0d", table_addr));
    end
    if (out_tvalid) measured(BUS_OUTPUT, find_output(), 1'b0, "output beat");

    // bank and register-file accesses
    for (int bank = 0; bank < 12; bank++) begin
      if (bank_ce[bank] && bank_we[bank]) bank_write(bank);
      if (bank_ce[bank] && !bank_we[bank]) bank_read(bank);
    end
    for (int slice = 0; slice < 6; slice++) if (rf_wen[slice]) buffer_write(slice);

    // enables for the next edge
    ingest_taken = ingest_tvalid && ingest_tready;
    command_taken = cmd_valid && cmd_ready;
    row_arrives = dut.rd_data_valid;
    operand_loads = dut.u_enc.advance && dut.u_enc.op_b[0] && dut.u_enc.source_b[0][0];
    codeword_reads = dut.u_enc.cw_load && dut.u_enc.cw_from_read;
    cache_loads = dut.u_enc.cache_load;
    column_taken = dut.cw_valid && dut.cw_ready;
    table_write = dut.u_ctrl.u_table.u_ram.ce && dut.u_ctrl.u_table.u_ram.we;
    table_read = dut.u_ctrl.u_table.u_ram.ce && !dut.u_ctrl.u_table.u_ram.we;
    table_addr = dut.u_ctrl.u_table.u_ram.addr;
    table_data = table_write ? dut.u_ctrl.u_table.u_ram.wdata : dut.u_ctrl.u_table.u_ram.u_macro.mem[table_addr];
  endtask

  // edges back to the matching launch
  function automatic int find_ingest();
    logic [146:0] port;
    port = {dut.u_ingest.port_data_q, dut.u_ingest.port_keep_q, dut.u_ingest.port_user_q, dut.u_ingest.port_last_q, 1'b1};
    for (int back = 1; back < HISTORY; back++) if (ingest_pins[slot_of(snapshot - back)] === port) return back;
    return NOT_FOUND;
  endfunction

  function automatic int find_command();
    for (int back = 1; back < HISTORY; back++)
      if (command_pins[slot_of(snapshot - back)] === dut.u_ctrl.u_cmd.main_data) return back;
    return NOT_FOUND;
  endfunction

  function automatic int find_buffer(logic [383:0] value);
    for (int back = 1; back < HISTORY; back++) if (buffer_out[slot_of(snapshot - back)] === value) return back;
    return NOT_FOUND;
  endfunction

  function automatic int find_codeword(logic [383:0] value);
    for (int back = 1; back < HISTORY; back++) if (codeword_out[slot_of(snapshot - back)] === value) return back;
    return NOT_FOUND;
  endfunction

  function automatic int find_output();
    logic [160:0] pins;
    pins = {out_tdata, out_tkeep, out_tuser, out_tlast, out_tvalid};
    for (int back = 0; back < HISTORY; back++) if (output_register[slot_of(snapshot - back)] === pins) return back;
    return NOT_FOUND;
  endfunction

  function automatic void bank_write(int bank);
    int lane;
    lane = bank % 4;
    for (int back = 0; back < HISTORY - 1; back++) begin
      int i;
      i = slot_of(snapshot - back);
      if (write_launch[i].valid && write_launch[i].left[lane] && write_launch[i].group == 2'(bank / 4)
          && write_launch[i].addr == bank_addr[bank] && write_launch[i].data[32 * lane +: 32] === bank_wdata[bank][31:0]) begin
        write_launch[i].left[lane] = 1'b0;
        shadow[bank_addr[bank]][32 * bank +: 32] = bank_wdata[bank][31:0];
        bank_writes[bank]++;
        if (write_launch[i].displaced) bank_displaced[bank]++;
        measured(BUS_WRITE, back + 1, write_launch[i].displaced, $sformatf("beat of edge %0d to bank %0d", write_launch[i].launched, bank));
        return;
      end
    end
    fail($sformatf("write broadcast: bank %0d writes address %0d with no beat to match", bank, bank_addr[bank]));
  endfunction

  function automatic void bank_read(int bank);
    for (int back = 0; back < HISTORY - 1; back++) begin
      int i;
      i = slot_of(snapshot - back);
      if (read_launch[i].valid && read_launch[i].left[bank] && read_launch[i].addr == bank_addr[bank]) begin
        read_launch[i].left[bank] = 1'b0;
        bank_reads[bank]++;
        measured(BUS_READ_ADDRESS, back + 1, 1'b0, $sformatf("read of edge %0d at bank %0d", read_launch[i].launched, bank));
        return;
      end
    end
    fail($sformatf("read address: bank %0d reads address %0d with no read to match", bank, bank_addr[bank]));
  endfunction

  function automatic void buffer_write(int slice);
    for (int back = 0; back < HISTORY - 1; back++) begin
      int i;
      i = slot_of(snapshot - back);
      if (cb_launch[i].valid && cb_launch[i].left[slice] && cb_launch[i].addr == rf_waddr[slice]
          && cb_launch[i].data[64 * slice +: 64] === rf_wdata[slice]) begin
        cb_launch[i].left[slice] = 1'b0;
        measured(BUS_CB_WRITE, back + 1, 1'b0, $sformatf("row %0d to register file %0d", cb_launch[i].addr, slice));
        return;
      end
    end
    fail($sformatf("code-block write: register file %0d writes row %0d with no segmenter row to match", slice, rf_waddr[slice]));
  endfunction

  function automatic void gather();
    for (int back = 1; back < HISTORY; back++) begin
      int i;
      i = slot_of(snapshot - back);
      if (read_launch[i].valid && !read_launch[i].gathered && read_launch[i].row === dut.u_seg.slot_3) begin
        read_launch[i].gathered = 1'b1;
        measured(BUS_READ_GATHER, back, 1'b0, $sformatf("row %0d", read_launch[i].addr));
        return;
      end
    end
    measured(BUS_READ_GATHER, NOT_FOUND, 1'b0, "row");
  endfunction

  // traffic
  beat_t ingest_queue [$];
  logic [63:0] command_queue [$];
  beat_t packet [$];

  always @(posedge clk) begin
    if (ingest_tvalid && ingest_tready) void'(ingest_queue.pop_front());
    if (!ingest_tvalid || ingest_tready) begin
      ingest_tvalid <= ingest_queue.size() != 0;
      if (ingest_queue.size() != 0) begin
        ingest_tdata <= ingest_queue[0].data;
        ingest_tkeep <= ingest_queue[0].keep;
        ingest_tuser <= ingest_queue[0].user;
        ingest_tlast <= ingest_queue[0].last;
      end
    end
    if (cmd_valid && cmd_ready) void'(command_queue.pop_front());
    if (!cmd_valid || cmd_ready) begin
      cmd_valid <= command_queue.size() != 0;
      if (command_queue.size() != 0) cmd_data <= command_queue[0];
    end
  end

  function automatic void push_block(int process, int tbs, int seed_value);
    logic [23:0] register;
    int beats;
    register = '0;
    beats = block_beats(tbs, 1'b0);
    ingest_queue.push_back('{data: descriptor_word(process, 1'b0, tbs, 1'b0, 1'b0, 400, 0, '0), keep: 16'hFFFF, user: 1'b1,
      last: 1'b0});
    for (int j = 0; j < beats; j++) begin
      beat_t beat;
      beat.data = fill_word(seed_value, j);
      for (int i = 0; i < 128; i++) begin
        int k;
        k = 128 * j + i;
        if (k < tbs) register = crc_bit(register, beat.data[i], 1'b0);
        else if (k < tbs + 24) beat.data[i] = crc_parity(register, k - tbs, 1'b0);
      end
      beat.last = (j == beats - 1);
      beat.keep = beat.last ? keep_mask(tbs + 24) : 16'hFFFF;
      beat.user = 1'b0;
      ingest_queue.push_back(beat);
    end
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (ingest_queue.size() != 0 || command_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $display("BENCH FAIL: %0d beats and %0d commands still waiting", ingest_queue.size(), command_queue.size());
        $fatal(1);
      end
    end
  endtask

  int transmissions = 0;

  always @(posedge clk) begin
    if (rst_n && out_tvalid && out_tready && out_tlast && out_tuser[1]) transmissions++;
  end

  function automatic string measured_text(bus_t bus);
    string text;
    text = "";
    for (int latency = 0; latency <= HISTORY; latency++) begin
      int count;
      count = tally[bus][latency] + (bus == BUS_WRITE ? tally_displaced[latency] : 0);
      if (count == 0) continue;
      if (text != "") text = {text, ", "};
      text = {text, latency == NOT_FOUND ? "none" : $sformatf("%0d", latency), $sformatf(" on %0d", count)};
    end
    return text == "" ? "nothing" : text;
  endfunction

  function automatic void report();
    for (int bus = 0; bus < BUSES; bus++) begin
      int samples;
      int wrong;
      string plan;
      samples = 0;
      wrong = 0;
      for (int latency = 0; latency <= HISTORY; latency++) begin
        samples += tally[bus][latency];
        if (latency != planned[bus]) wrong += tally[bus][latency];
        if (bus == BUS_WRITE) begin
          samples += tally_displaced[latency];
          if (latency != planned_displaced) wrong += tally_displaced[latency];
        end
      end
      plan = bus == BUS_WRITE ? $sformatf("%0d, %0d when displaced", planned[bus], planned_displaced) : $sformatf("%0d", planned[bus]);
      if (samples == 0) errors++;
      $display("LATENCY %s %s: plan %s, measured %s %s", (samples != 0 && wrong == 0) ? "PASS" : "FAIL", bus_name[bus], plan,
        measured_text(bus_t'(bus)), bus_unit[bus]);
    end

    // displaced writes and every bank
    begin
      int displaced;
      displaced = 0;
      foreach (tally_displaced[i]) displaced += tally_displaced[i];
      if (displaced == 0) fail("write broadcast: no beat was displaced by a read");
    end
    for (int bank = 0; bank < 12; bank++) begin
      $display("bank %2d: %0d writes, %0d of them displaced, %0d reads", bank, bank_writes[bank], bank_displaced[bank],
        bank_reads[bank]);
      if (bank_writes[bank] == 0 || bank_displaced[bank] == 0 || bank_reads[bank] == 0)
        fail($sformatf("bank %0d was not measured for every access", bank));
    end
  endfunction

  initial begin
    int waited;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #0.2;
    presetn = 1'b1;
    rst_n = 1'b1;
    running = 1'b1;

    // block A stored alone, so its writes are not displaced
    push_block(1, 4 * 8424 - 24, 11);
    wait_drained(20000);
    repeat (100) @(posedge clk);

    // block B arrives while A is read for two transmissions, and ticks wait in the command port
    command_queue.push_back(transmit_word(1, 1'b0, 0, 2, 0, 10, 4 * 16896, '0));
    command_queue.push_back(transmit_word(1, 1'b0, 3, 2, 0, 11, 2 * 16896, '0));
    for (int k = 0; k < 4; k++) command_queue.push_back(tick_word('0));
    push_block(2, 3 * 8424 - 24, 12);
    wait_drained(20000);
    repeat (100) @(posedge clk);
    command_queue.push_back(transmit_word(2, 1'b0, 2, 2, 0, 12, 3 * 16896, '0));
    wait_drained(20000);

    waited = 0;
    while (transmissions < 3) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        $display("BENCH FAIL: %0d of 3 transmissions ended", transmissions);
        $fatal(1);
      end
    end
    repeat (2 * HISTORY) @(posedge clk);
    running = 1'b0;
    @(negedge clk);

    report();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
