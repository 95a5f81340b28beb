`timescale 1ns/100fs

module xcheck_tb;

  localparam real CORE_PERIOD = 0.8;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int AFTER_CLEAR_CYCLES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // checks
  localparam int SIGNALS = 8;
  localparam string NAMES [SIGNALS] = '{"ingest_tready", "cmd_ready", "event_tvalid", "out_tvalid", "out_tlast",
                                         "out_tuser", "apb_pready", "apb_pslverr"};

  bit checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknowns [SIGNALS] = '{default: 0};
  realtime first_unknown [SIGNALS];
  realtime last_unknown [SIGNALS];

  function automatic void check(int index, logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknowns[index] == 0) first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  // outputs are sampled half a period after each edge of their own clock
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      check(0, ingest_tready);
      check(1, cmd_ready);
      check(2, event_tvalid);
      check(3, out_tvalid);
      check(4, out_tlast);
      check(5, out_tuser);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      check(6, apb_pready);
      check(7, apb_pslverr);
    end
  end

  // one read of STATUS after the clear, so that the access path is sampled too
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) $display("xcheck: the STATUS read got no pready in %0d cycles", waits);
  endtask

  initial begin
    logic [31:0] status;
    logic error;
    bit failed;

    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_APB_CYCLES - SETTLE_CYCLES) @(posedge pclk);

    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    repeat (CLEAR_CYCLES + AFTER_CLEAR_CYCLES) @(posedge clk);
    apb_read(12'h004, status, error);
    $display("xcheck: STATUS reads %h, pslverr %b", status, error);
    repeat (AFTER_CLEAR_CYCLES) @(posedge clk);

    $display("xcheck: %0d core and %0d APB samples from %0d pclk cycles into the reset", core_samples, apb_samples,
             SETTLE_CYCLES);
    failed = core_samples == 0 || apb_samples == 0;

    // the window must reach past the clear, or the outputs were only seen in reset
    if (status[0] !== 1'b1 || error !== 1'b0) begin
      failed = 1'b1;
      $display("xcheck: the core is not ready %0d cycles after the release", CLEAR_CYCLES + AFTER_CLEAR_CYCLES);
    end

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknowns[index] != 0) begin
        failed = 1'b1;
        $display("xcheck: %s unknown in %0d samples, from %0.3f to %0.3f ns", NAMES[index], unknowns[index],
                 first_unknown[index], last_unknown[index]);
      end else begin
        $display("xcheck: %s known", NAMES[index]);
      end
    end
    if (failed) begin
      $display("XCHECK FAIL");
      $fatal(1, "X check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
