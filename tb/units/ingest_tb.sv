`timescale 1ns/1ps

module ingest_tb;

  import belay_pkg::*;

  localparam int CORE_CLEAR = 20;
  localparam int LARGEST_TBS = 786408;

  // parity of the 256-bit pattern 00 01 .. 1F from the reference model, p_0 at bit 0
  localparam logic [23:0] PATTERN_CRC24A = 24'h6C218D;
  localparam logic [15:0] PATTERN_CRC16 = 16'h9E94;

  typedef enum int {
    NORMAL,
    CRC_BAD,
    EARLY_LAST,
    MISSING_LAST,
    CUT,
    DESC_LAST,
    OVERSIZE,
    STRAY
  } kind_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] keep;
    logic user;
    logic last;
    int block;
    int index;
    int fills_after;
    bit written;
    bit waits_admission;
    bit waits_end;
  } beat_t;

  typedef struct {
    int block;
    logic [7:0] process;
    int pages;
    logic [1:0] status;
  } end_t;

  typedef struct {
    int block;
    int index;
    int accept_edge;
    logic [127:0] data;
    int fills_after;
  } accepted_t;

  typedef struct {
    int accept_edge;
    int head_edge;
    int group;
    bit fill;
    bit page_start;
  } write_t;

  typedef struct {
    int due_edge;
    logic [383:0] data;
  } read_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_ready = 1'b0;

  logic [127:0] ingest_tdata = '0;
  logic [15:0] ingest_tkeep = '0;
  logic ingest_tuser = 1'b0;
  logic ingest_tlast = 1'b0;
  logic ingest_tvalid = 1'b0;
  logic ingest_tready;

  logic adm_valid;
  block_desc_t adm_desc;
  logic adm_ready = 1'b0;

  logic pg_valid = 1'b0;
  logic [7:0] pg_page = '0;
  logic pg_pop;

  logic wr_valid;
  logic [127:0] wr_data;
  logic [10:0] wr_addr;
  logic [1:0] wr_group;
  logic wr_busy;

  logic end_valid;
  block_end_t end_info;
  logic end_ready = 1'b0;

  logic ev_valid;
  logic [31:0] ev_data;
  logic ev_ready = 1'b0;

  logic rd_valid = 1'b0;
  logic [10:0] rd_addr = '0;
  logic rd_data_valid;
  logic [383:0] rd_data;
  logic rd_uncorrectable;
  logic [3:0] rd_bad_bank;
  logic [3:0] rd_corrected;
  logic inj_done;

  int errors = 0;
  int edge_count = 0;

  always #0.4444 clk = ~clk;

  ingest_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .adm_valid(adm_valid),
    .adm_desc(adm_desc),
    .adm_ready(adm_ready),
    .pg_valid(pg_valid),
    .pg_page(pg_page),
    .pg_pop(pg_pop),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_addr(wr_addr),
    .wr_group(wr_group),
    .wr_busy(wr_busy),
    .end_valid(end_valid),
    .end_info(end_info),
    .end_ready(end_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready)
  );

  pstore u_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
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
    .inj_arm(1'b0),
    .inj_bank(4'd0),
    .inj_bit_a(6'd0),
    .inj_bit_b(6'd0),
    .inj_double(1'b0),
    .inj_done(inj_done)
  );

  // stream and expectations, in the order the port must meet them
  beat_t stream [$];
  block_desc_t expected_admissions [$];
  int admission_blocks [$];
  end_t expected_ends [$];
  logic [31:0] expected_events [$];
  logic [383:0] block_rows [int][$];
  logic [7:0] block_pages [int][$];
  int block_page_count [int];
  int next_block = 0;
  kind_t last_kind = NORMAL;

  // port side
  accepted_t to_write [$];
  write_t group_writes [$];
  int fills_pending = 0;
  int written_block = -1;
  int written_index = 0;
  bit awaiting_admission = 1'b0;
  bit awaiting_end = 1'b0;
  int read_edges [int];

  // control side
  int active_block = -1;
  int pages_left = 0;
  logic [7:0] free_pages [$];
  int to_read [$];
  read_t reads [$];

  // measured
  int latency_count [int];
  int displaced = 0;
  int held_beats = 0;
  int blocks_ok = 0;
  int blocks_crc_fail = 0;
  int blocks_malformed = 0;
  int events_seen = 0;
  int rows_checked = 0;

  // knobs
  int gap_percent = 20;
  int ready_percent = 70;
  int page_delay_max = 6;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("edge %0d: %s", edge_count, message);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // crc as TS 38.212 section 5.1 divides, a_0 first
  function automatic logic [23:0] crc_of(logic [127:0] beats [$], int length, bit crc16);
    logic [23:0] state;
    logic [23:0] poly;
    int top;
    state = '0;
    poly = crc16 ? 24'h001021 : 24'h864CFB;
    top = crc16 ? 15 : 23;
    for (int k = 0; k < length; k++) begin
      logic feedback;
      feedback = state[top] ^ beats[k / 128][k % 128];
      state = (state << 1) ^ (feedback ? poly : 24'd0);
      if (crc16) begin
        state[23:16] = '0;
      end
    end
    return state;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] byte_masked(logic [127:0] data, logic [15:0] keep);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = keep[i] ? data[8*i +: 8] : 8'h00;
    end
    return result;
  endfunction

  function automatic beat_t plain_beat(logic [127:0] data, logic [15:0] keep, logic user, logic last);
    beat_t b;
    b.data = data;
    b.keep = keep;
    b.user = user;
    b.last = last;
    b.block = -1;
    b.index = 0;
    b.fills_after = 0;
    b.written = 1'b0;
    b.waits_admission = 1'b0;
    b.waits_end = 1'b0;
    return b;
  endfunction

  // one packet on the stream, and what the port must do with it
  task automatic add_packet(kind_t kind, int tbs, bit crc16, logic [7:0] harq_process, int cut_at, bit use_pattern);
    descriptor_t desc;
    logic [127:0] beats [$];
    int length;
    int crc_length;
    int count;
    int pages;
    int block;
    int sent;
    logic [23:0] parity;
    logic [15:0] last_keep;
    int keep_bytes;

    last_kind = kind;
    crc_length = crc16 ? 16 : 24;
    length = tbs + crc_length;
    count = (length + 127) / 128;
    pages = (length + 3071) / 3072;

    desc.process = harq_process;
    desc.ndi = 1'($urandom());
    desc.tbs = 20'(tbs);
    desc.crc16 = crc16;
    desc.bg2 = 1'($urandom());
    desc.expiry = 10'($urandom());
    desc.nref = 16'($urandom());

    if (kind == STRAY) begin
      for (int i = 0; i < cut_at; i++) begin
        stream.push_back(plain_beat(random_word(), 16'($urandom()), 1'b0, i == cut_at - 1 && harq_process[0]));
      end
      return;
    end

    if (kind == DESC_LAST) begin
      stream.push_back(plain_beat({71'($urandom()), 57'(desc)}, 16'($urandom()), 1'b1, 1'b1));
      expected_events.push_back(event_word(EV_MALFORMED, harq_process, 20'd0));
      return;
    end

    if (kind == OVERSIZE) begin
      stream.push_back(plain_beat({71'($urandom()), 57'(desc)}, 16'($urandom()), 1'b1, 1'b0));
      expected_events.push_back(event_word(EV_OVERSIZE, harq_process, 20'd0));
      for (int i = 0; i < cut_at; i++) begin
        stream.push_back(plain_beat(random_word(), 16'($urandom()), 1'b0, i == cut_at - 1));
      end
      return;
    end

    // admitted kinds
    block = next_block;
    next_block++;
    expected_admissions.push_back({9'(pages), desc});
    admission_blocks.push_back(block);
    begin
      beat_t b;
      b = plain_beat({71'($urandom()), 57'(desc)}, 16'($urandom()), 1'b1, 1'b0);
      b.waits_admission = 1'b1;
      stream.push_back(b);
    end

    // payload, parity after bit A, garbage past A + L
    for (int i = 0; i < count; i++) begin
      if (use_pattern) begin
        beats.push_back(i == 0 ? 128'h0F0E0D0C0B0A09080706050403020100 : 128'h1F1E1D1C1B1A19181716151413121110);
      end else begin
        beats.push_back(random_word());
      end
    end
    parity = crc_of(beats, tbs, crc16);
    for (int i = 0; i < crc_length; i++) begin
      beats[(tbs + i) / 128][(tbs + i) % 128] = parity[crc_length - 1 - i];
    end
    if (use_pattern) begin
      logic [23:0] word;
      word = '0;
      for (int i = 0; i < crc_length; i++) begin
        word[i] = parity[crc_length - 1 - i];
      end
      if (word != (crc16 ? 24'(PATTERN_CRC16) : PATTERN_CRC24A)) begin
        fail($sformatf("bench crc %h differs from the reference model", word));
      end
    end
    if (kind == CRC_BAD) begin
      int position;
      position = $urandom_range(0, length - 1);
      beats[position / 128][position % 128] = ~beats[position / 128][position % 128];
    end
    keep_bytes = ((length - 128 * (count - 1)) + 7) / 8;
    last_keep = 16'((32'd1 << keep_bytes) - 1);

    // beats that the port takes and writes
    sent = count;
    if (kind == EARLY_LAST) begin
      sent = cut_at + 1;
    end else if (kind == CUT) begin
      sent = cut_at;
    end
    for (int i = 0; i < sent; i++) begin
      beat_t b;
      bit last;
      last = (kind == NORMAL || kind == CRC_BAD) ? (i == count - 1) : (kind == EARLY_LAST && i == sent - 1);
      b = plain_beat(beats[i], last && (kind == NORMAL || kind == CRC_BAD) ? last_keep : 16'($urandom()), 1'b0, last);
      b.block = block;
      b.index = i;
      b.written = 1'b1;
      if (last && (kind == NORMAL || kind == CRC_BAD)) begin
        b.fills_after = 2 - i % 3;
        b.waits_end = 1'b1;
      end
      stream.push_back(b);
    end
    if (kind == MISSING_LAST) begin
      for (int i = 0; i <= cut_at; i++) begin
        stream.push_back(plain_beat(random_word(), 16'($urandom()), 1'b0, i == cut_at));
      end
    end

    // rows as the store must hold them
    if (kind == NORMAL || kind == CRC_BAD) begin
      for (int r = 0; r < (count + 2) / 3; r++) begin
        logic [383:0] row;
        for (int g = 0; g < 3; g++) begin
          int i;
          i = 3 * r + g;
          row[128*g +: 128] = i >= count ? 128'd0 : (i == count - 1 ? byte_masked(beats[i], last_keep) : beats[i]);
        end
        block_rows[block].push_back(row);
      end
    end

    begin
      end_t e;
      e.block = block;
      e.process = harq_process;
      e.pages = (kind == NORMAL || kind == CRC_BAD || kind == MISSING_LAST) ? pages : (sent + 23) / 24;
      e.status = (kind == NORMAL) ? END_OK : (kind == CRC_BAD ? END_CRC_FAIL : END_MALFORMED);
      expected_ends.push_back(e);
    end
    if (kind != NORMAL && kind != CRC_BAD) begin
      expected_events.push_back(event_word(EV_MALFORMED, harq_process, 20'd0));
    end
    block_page_count[block] = pages;
  endtask

  // sender, holding each beat until it is taken, with gaps between beats
  beat_t current;
  bit holding = 1'b0;
  int taken_block = -1;
  int taken_index = -1;

  always @(posedge clk) begin
    automatic bit taken;
    taken = ingest_tvalid && ingest_tready && rst_n;
    if (taken) begin
      if (awaiting_admission || awaiting_end) begin
        fail($sformatf("beat taken while the port waits for %s", awaiting_admission ? "admission" : "the block end"));
      end
      if (current.waits_admission) begin
        awaiting_admission = 1'b1;
      end
      if (current.waits_end) begin
        awaiting_end = 1'b1;
      end
      if (current.written) begin
        automatic accepted_t a;
        a.block = current.block;
        a.index = current.index;
        a.accept_edge = edge_count;
        a.data = current.last ? byte_masked(current.data, current.keep) : current.data;
        a.fills_after = current.fills_after;
        to_write.push_back(a);
      end
      taken_block = current.block;
      taken_index = current.index;
      holding = 1'b0;
    end
    if (!holding && stream.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      current = stream.pop_front();
      holding = 1'b1;
    end
    ingest_tvalid <= holding;
    ingest_tdata <= holding ? current.data : random_word();
    ingest_tkeep <= current.keep;
    ingest_tuser <= holding ? current.user : 1'($urandom());
    ingest_tlast <= holding ? current.last : 1'($urandom());
  end

  // control outputs are known from the first edge after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({ingest_tready, adm_valid, pg_pop, wr_valid, wr_busy, end_valid, ev_valid, rd_data_valid, rd_uncorrectable, rd_corrected})) begin
      fail("a control output is unknown");
    end
  end

  // the port must keep tready low through the core clear and while admission is pending
  always @(posedge clk) begin
    if (rst_n && (!core_ready || adm_valid) && ingest_tready !== 1'b0) begin
      fail("ingest_tready high while the core clears or a descriptor waits");
    end
  end

  // writes of the port, with data, address, lane group, fills and pops
  always @(posedge clk) begin
    if (rst_n) begin
      if (pg_pop === 1'b1) begin
        if (!pg_valid) begin
          fail("pop without a page");
        end else if (written_block < 0 && to_write.size() == 0) begin
          fail("pop with no block");
        end
      end
      if (wr_valid === 1'b1) begin
        automatic write_t w;
        w.head_edge = edge_count;
        w.page_start = 1'b0;
        if (fills_pending > 0) begin
          automatic int index;
          fills_pending--;
          index = written_index;
          written_index++;
          w.fill = 1'b1;
          w.accept_edge = -1;
          if (wr_data !== 128'd0) begin
            fail("fill beat carries data");
          end
          if (wr_group !== 2'(index % 3) || wr_addr !== {block_pages[written_block][index / 24], 3'((index / 3) % 8)}) begin
            fail($sformatf("fill beat at %h group %0d, expected index %0d", wr_addr, wr_group, index));
          end
          if (pg_pop === 1'b1) begin
            fail("pop on a fill beat");
          end
        end else if (to_write.size() == 0) begin
          fail("write with no beat taken");
          w.fill = 1'b0;
          w.accept_edge = -1;
        end else begin
          automatic accepted_t a;
          a = to_write.pop_front();
          w.fill = 1'b0;
          w.accept_edge = a.accept_edge;
          w.page_start = (a.index % 24 == 0);
          if (a.index == 0) begin
            block_pages[a.block] = {};
          end
          if (a.index % 24 == 0) begin
            if (pg_pop !== 1'b1) begin
              fail($sformatf("no pop at beat %0d of block %0d", a.index, a.block));
            end else begin
              block_pages[a.block].push_back(pg_page);
            end
          end else if (pg_pop === 1'b1) begin
            fail($sformatf("pop at beat %0d of block %0d", a.index, a.block));
          end
          if (wr_data !== a.data) begin
            fail($sformatf("beat %0d of block %0d written as %h, expected %h", a.index, a.block, wr_data, a.data));
          end
          if (wr_group !== 2'(a.index % 3)) begin
            fail($sformatf("beat %0d of block %0d in group %0d", a.index, a.block, wr_group));
          end
          if (block_pages[a.block].size() > a.index / 24 && wr_addr !== {block_pages[a.block][a.index / 24], 3'((a.index / 3) % 8)}) begin
            fail($sformatf("beat %0d of block %0d at %h", a.index, a.block, wr_addr));
          end
          written_block = a.block;
          written_index = a.index + 1;
          fills_pending = a.fills_after;
        end
        w.group = wr_group;
        group_writes.push_back(w);
      end
    end
  end

  // latency from the port register to the banks, 3 or 4 when a read displaces the beat
  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      read_edges[edge_count] = 1;
    end
  end

  for (genvar group = 0; group < 3; group++) begin : gen_bank_monitor
    always @(posedge clk) begin
      if (rst_n && u_store.gen_bank[4*group].u_bank.u_macro.ce_in === 1'b1 && u_store.gen_bank[4*group].u_bank.u_macro.we_in === 1'b1) begin
        automatic int found;
        found = -1;
        for (int i = 0; i < group_writes.size() && found < 0; i++) begin
          if (group_writes[i].group == group) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("group %0d bank write with nothing in flight", group));
        end else begin
          automatic write_t w;
          automatic int collided;
          w = group_writes[found];
          group_writes.delete(found);
          collided = read_edges.exists(w.head_edge + 1) ? 1 : 0;
          if (edge_count - w.head_edge != 2 + collided) begin
            fail($sformatf("group %0d store latency %0d", group, edge_count - w.head_edge + 1));
          end
          if (!w.fill) begin
            automatic int held;
            automatic int latency;
            held = w.head_edge - 1 - w.accept_edge;
            latency = edge_count - w.accept_edge;
            if (held == 0) begin
              latency_count[latency] = latency_count.exists(latency) ? latency_count[latency] + 1 : 1;
              displaced += collided;
            end else begin
              held_beats++;
              if (!w.page_start) begin
                fail($sformatf("beat held %0d cycles in the port register", held));
              end
            end
          end
        end
      end
    end
  end

  // control units, with admission after a random wait, one page offered at a time and held
  // until popped, and block ends
  int admission_wait = 0;
  int page_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      adm_ready <= 1'b0;
      end_ready <= 1'b0;
      admission_wait = 0;
      if (pg_valid) begin
        free_pages.push_back(pg_page);
      end
      pg_valid <= 1'b0;
      pages_left = 0;
    end else begin
      // admission
      adm_ready <= 1'b0;
      if (adm_valid && adm_ready) begin
        if (expected_admissions.size() == 0) begin
          fail("admission with none expected");
        end else begin
          automatic block_desc_t expected;
          expected = expected_admissions.pop_front();
          active_block = admission_blocks.pop_front();
          pages_left = block_page_count[active_block];
          if (adm_desc !== expected) begin
            fail($sformatf("admission %h, expected %h", adm_desc, expected));
          end
        end
        awaiting_admission = 1'b0;
        admission_wait = $urandom_range(0, 12);
      end else if (adm_valid) begin
        if (admission_wait == 0) begin
          adm_ready <= 1'b1;
        end else begin
          admission_wait--;
        end
      end

      // pages
      if (pg_valid && pg_pop) begin
        pg_valid <= 1'b0;
        pages_left--;
        page_wait = $urandom_range(0, page_delay_max);
      end else if (!pg_valid && pages_left > 0 && free_pages.size() > 0) begin
        if (page_wait == 0) begin
          pg_valid <= 1'b1;
          pg_page <= free_pages.pop_front();
        end else begin
          page_wait--;
        end
      end

      // block end
      end_ready <= ($urandom_range(0, 99) < ready_percent);
      if (end_valid && end_ready) begin
        if (expected_ends.size() == 0) begin
          fail("block end with none expected");
        end else begin
          automatic end_t e;
          e = expected_ends.pop_front();
          if (end_info.process !== e.process || end_info.status !== e.status || end_info.pages !== 9'(e.pages)) begin
            fail($sformatf("end of block %0d: process %0d status %0d pages %0d, expected %0d %0d %0d", e.block, end_info.process, end_info.status, end_info.pages, e.process, e.status, e.pages));
          end
          if (e.pages > 0 && (end_info.first_page !== block_pages[e.block][0] || end_info.last_page !== block_pages[e.block][e.pages - 1])) begin
            fail($sformatf("end of block %0d: pages %0d to %0d", e.block, end_info.first_page, end_info.last_page));
          end
          if (wr_busy !== 1'b0 || group_writes.size() != 0) begin
            fail("block end before its writes retired");
          end
          if (e.status == END_MALFORMED) begin
            blocks_malformed++;
            for (int i = 0; i < e.pages; i++) begin
              free_pages.insert($urandom_range(0, free_pages.size()), block_pages[e.block][i]);
            end
          end else begin
            if (e.status == END_OK) begin
              blocks_ok++;
            end else begin
              blocks_crc_fail++;
            end
            to_read.push_back(e.block);
          end
        end
        if (pg_valid && !pg_pop) begin
          free_pages.push_back(pg_page);
          pg_valid <= 1'b0;
        end
        pages_left = 0;
        active_block = -1;
        awaiting_end = 1'b0;
      end
    end
  end

  // events
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= ($urandom_range(0, 99) < ready_percent);
      if (ev_valid && ev_ready) begin
        events_seen++;
        if (expected_events.size() == 0) begin
          fail($sformatf("event %h with none expected", ev_data));
        end else begin
          automatic logic [31:0] expected;
          expected = expected_events.pop_front();
          if (ev_data !== expected) begin
            fail($sformatf("event %h, expected %h", ev_data, expected));
          end
        end
      end
    end
  end

  // read-back of stored blocks through the store's read port, every other cycle at most
  int reading_block = -1;
  int next_row = 0;
  int rows_due = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      if (reading_block < 0 && to_read.size() > 0) begin
        reading_block = to_read.pop_front();
        next_row = 0;
        rows_due = block_rows[reading_block].size();
      end
      if (reading_block >= 0 && next_row < rows_due && !rd_valid && $urandom_range(0, 99) < 60) begin
        automatic read_t r;
        rd_valid <= 1'b1;
        rd_addr <= {block_pages[reading_block][next_row / 8], 3'(next_row % 8)};
        r.due_edge = edge_count + 5;
        r.data = block_rows[reading_block][next_row];
        reads.push_back(r);
        next_row++;
      end else begin
        rd_valid <= 1'b0;
      end
      if (reading_block >= 0 && next_row == rows_due && reads.size() == 0) begin
        for (int i = 0; i < block_pages[reading_block].size(); i++) begin
          free_pages.insert($urandom_range(0, free_pages.size()), block_pages[reading_block][i]);
        end
        block_rows.delete(reading_block);
        reading_block = -1;
      end
      if (rd_data_valid === 1'b1) begin
        if (reads.size() == 0) begin
          fail("row with no read");
        end else begin
          automatic read_t r;
          r = reads.pop_front();
          rows_checked++;
          if (edge_count != r.due_edge) begin
            fail($sformatf("row after %0d edges", edge_count - r.due_edge + 5));
          end
          if (rd_data !== r.data || rd_uncorrectable !== 1'b0 || rd_corrected !== 4'd0) begin
            fail($sformatf("row read %h, expected %h", rd_data, r.data));
          end
        end
      end
    end
  end

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while ((stream.size() > 0 || holding || expected_ends.size() > 0 || expected_events.size() > 0 || to_read.size() > 0 || reading_block >= 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (cycles >= limit) begin
      fail($sformatf("stuck: %0d beats, %0d ends, %0d events, %0d blocks to read left", stream.size(), expected_ends.size(), expected_events.size(), to_read.size()));
    end
  endtask

  task automatic start_core();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_CLEAR) @(negedge clk);
    core_ready = 1'b1;
  endtask

  function automatic int random_tbs(int largest);
    return 8 * $urandom_range(3, largest / 8);
  endfunction

  // watchdog
  initial begin
    repeat (3000000) @(posedge clk);
    fail("the run did not finish");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    for (int page = 0; page < 256; page++) begin
      free_pages.insert($urandom_range(0, free_pages.size()), 8'(page));
    end

    // beats before the first descriptor are dropped
    add_packet(STRAY, 0, 1'b0, 8'd1, 7, 1'b0);
    repeat (4) @(negedge clk);
    start_core();

    // the reference model's pattern with both crcs, then the smallest block and a full last beat
    add_packet(NORMAL, 256, 1'b0, 8'd10, 0, 1'b1);
    add_packet(NORMAL, 256, 1'b1, 8'd11, 0, 1'b1);
    add_packet(NORMAL, 24, 1'b1, 8'd12, 0, 1'b0);
    add_packet(NORMAL, 104, 1'b0, 8'd13, 0, 1'b0);

    // one, two and three lane groups in the last row, across pages
    add_packet(NORMAL, 128 * 24 - 24, 1'b0, 8'd14, 0, 1'b0);
    add_packet(NORMAL, 128 * 25 - 24, 1'b0, 8'd15, 0, 1'b0);
    add_packet(NORMAL, 128 * 26 - 16, 1'b1, 8'd16, 0, 1'b0);
    add_packet(NORMAL, 128 * 49 - 64, 1'b0, 8'd17, 0, 1'b0);
    add_packet(CRC_BAD, 5000, 1'b0, 8'd18, 0, 1'b0);
    add_packet(CRC_BAD, 200, 1'b1, 8'd19, 0, 1'b0);

    // malformed packets, each followed by a good one
    add_packet(EARLY_LAST, 6000, 1'b0, 8'd20, 4, 1'b0);
    add_packet(NORMAL, 1000, 1'b0, 8'd21, 0, 1'b0);
    add_packet(MISSING_LAST, 3000, 1'b0, 8'd22, 3, 1'b0);
    add_packet(NORMAL, 1000, 1'b1, 8'd23, 0, 1'b0);
    add_packet(CUT, 9000, 1'b0, 8'd24, 30, 1'b0);
    add_packet(CUT, 9000, 1'b0, 8'd25, 0, 1'b0);
    add_packet(NORMAL, 704, 1'b0, 8'd26, 0, 1'b0);
    add_packet(DESC_LAST, 500, 1'b0, 8'd27, 0, 1'b0);
    add_packet(EARLY_LAST, 200, 1'b0, 8'd28, 0, 1'b0);
    add_packet(STRAY, 0, 1'b0, 8'd0, 5, 1'b0);
    add_packet(NORMAL, 400, 1'b1, 8'd29, 0, 1'b0);

    // oversize by one page, dropped with one event, and one cut by the next descriptor
    add_packet(OVERSIZE, LARGEST_TBS + 8, 1'b0, 8'd30, 6, 1'b0);
    add_packet(NORMAL, 2000, 1'b0, 8'd31, 0, 1'b0);
    add_packet(OVERSIZE, 1000000, 1'b1, 8'd32, 0, 1'b0);
    add_packet(NORMAL, 2000, 1'b1, 8'd33, 0, 1'b0);
    wait_drained(200000);

    // the largest block, all 256 pages
    add_packet(NORMAL, LARGEST_TBS, 1'b0, 8'd34, 0, 1'b0);
    wait_drained(400000);

    // random packets, with slow pages for part of the run
    for (int n = 0; n < 200; n++) begin
      int pick;
      int tbs;
      bit crc16;
      int count;
      pick = $urandom_range(0, 99);
      tbs = ($urandom_range(0, 9) == 0) ? random_tbs(60000) : random_tbs(6000);
      crc16 = 1'($urandom());
      count = (tbs + (crc16 ? 16 : 24) + 127) / 128;
      if (n == 100) begin
        page_delay_max = 40;
      end
      // a cut packet is always followed by a descriptor
      if (last_kind == CUT && pick >= 95) begin
        pick = 0;
      end
      if (pick < 60 || (count < 2 && pick >= 70 && pick < 76)) begin
        add_packet(NORMAL, tbs, crc16, 8'($urandom()), 0, 1'b0);
      end else if (pick < 70) begin
        add_packet(CRC_BAD, tbs, crc16, 8'($urandom()), 0, 1'b0);
      end else if (pick < 76) begin
        add_packet(EARLY_LAST, tbs, crc16, 8'($urandom()), $urandom_range(0, count - 2), 1'b0);
      end else if (pick < 82) begin
        add_packet(MISSING_LAST, tbs, crc16, 8'($urandom()), $urandom_range(0, 4), 1'b0);
      end else if (pick < 88) begin
        add_packet(CUT, tbs, crc16, 8'($urandom()), $urandom_range(0, count - 1), 1'b0);
      end else if (pick < 91) begin
        add_packet(DESC_LAST, tbs, crc16, 8'($urandom()), 0, 1'b0);
      end else if (pick < 95) begin
        add_packet(OVERSIZE, LARGEST_TBS + 8 * $urandom_range(1, 30000), 1'b0, 8'($urandom()), $urandom_range(0, 5), 1'b0);
      end else begin
        add_packet(STRAY, 0, 1'b0, 8'($urandom()), $urandom_range(1, 4), 1'b0);
      end
    end
    add_packet(NORMAL, 800, 1'b0, 8'd39, 0, 1'b0);
    wait_drained(2000000);
    page_delay_max = 6;

    // core reset in mid-packet, the rest of the packet is dropped and the next one goes through
    begin
      int block;
      block = next_block;
      add_packet(NORMAL, 128 * 200 - 24, 1'b0, 8'd40, 0, 1'b0);
      add_packet(NORMAL, 3000, 1'b1, 8'd41, 0, 1'b0);
      wait (taken_block == block && taken_index == 60);
      @(negedge clk);
      rst_n = 1'b0;
      core_ready = 1'b0;
      @(negedge clk);
      // the cut block leaves the expectations, its beats become stray
      foreach (stream[i]) begin
        if (stream[i].block == block) begin
          stream[i].written = 1'b0;
          stream[i].waits_end = 1'b0;
        end
      end
      if (holding && current.block == block) begin
        current.written = 1'b0;
        current.waits_end = 1'b0;
      end
      void'(expected_ends.pop_front());
      to_write.delete();
      fills_pending = 0;
      if (block_pages.exists(block)) begin
        for (int i = 0; i < block_pages[block].size(); i++) begin
          free_pages.push_back(block_pages[block][i]);
        end
      end
      repeat (4) @(negedge clk);
      group_writes.delete();
      active_block = -1;
      start_core();
    end
    wait_drained(100000);

    if (to_write.size() != 0 || expected_admissions.size() != 0) begin
      fail($sformatf("%0d beats never written, %0d admissions never made", to_write.size(), expected_admissions.size()));
    end
    foreach (latency_count[latency]) begin
      $display("MEASURED ingest_write_latency_%0d %0d", latency, latency_count[latency]);
    end
    $display("MEASURED ingest_displaced_beats %0d", displaced);
    $display("MEASURED ingest_held_beats %0d", held_beats);
    $display("MEASURED ingest_blocks_ok %0d", blocks_ok);
    $display("MEASURED ingest_blocks_crc_fail %0d", blocks_crc_fail);
    $display("MEASURED ingest_blocks_malformed %0d", blocks_malformed);
    $display("MEASURED ingest_events %0d", events_seen);
    $display("MEASURED ingest_rows_checked %0d", rows_checked);
    if (displaced == 0 || held_beats == 0 || !latency_count.exists(3) || latency_count.size() != 2) begin
      fail("latencies 3 and 4 and held beats were not all seen");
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
