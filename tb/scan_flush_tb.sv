`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHECKED_BITS = 96;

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
  logic event_tready = 1'b0;

  logic [127:0] out_tdata;
  logic [15:0] out_tkeep;
  logic [15:0] out_tuser;
  logic out_tlast;
  logic out_tvalid;
  logic out_tready = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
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
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // patterns: 0011 for both transitions at every stage, then pseudo-random bits
  bit pattern [CHAINS][$];
  int checked [CHAINS] = '{default: 0};
  int wrong [CHAINS] = '{default: 0};
  int first_wrong [CHAINS] = '{default: -1};

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1 + 32'(chain) * 32'h9e3779b9;
      pattern[chain] = '{0, 0, 1, 1};
      while (pattern[chain].size() < CHECKED_BITS) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  function automatic bit bit_in(int chain, int cycle);
    return cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
  endfunction

  // only the chains of one clock shift, and only that clock runs
  task automatic shift(bit apb);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] == apb && LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] == apb) scan_in[chain] = bit_in(chain, cycle);
      end
      #(SHIFT_PERIOD / 2);
      if (apb) pclk = 1'b1;
      else clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      if (apb) pclk = 1'b0;
      else clk = 1'b0;

      // after edge cycle + 1 the chain end shows the bit that went in LENGTH edges before
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        if (ON_PCLK[chain] != apb) continue;
        position = cycle + 1 - LENGTH[chain];
        if (position < 0 || position >= CHECKED_BITS) continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][position] ^ INVERTING[chain])) begin
          if (wrong[chain] == 0) first_wrong[chain] = position;
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;

    failed = 0;
    make_patterns();
    #(SHIFT_PERIOD);
    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed++;
        $display("scan flush: chain %0d on %s, %0d flops: %0d of %0d bits wrong, first at bit %0d", chain,
                 ON_PCLK[chain] ? "pclk" : "clk", LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end else begin
        $display("scan flush: chain %0d on %s, %0d flops, %s: %0d bits through", chain,
                 ON_PCLK[chain] ? "pclk" : "clk", LENGTH[chain], INVERTING[chain] ? "inverting" : "not inverting",
                 checked[chain]);
      end
    end

    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
