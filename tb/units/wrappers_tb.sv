`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endfunction

  // reset synchronizer
  logic arst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(arst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  // bit synchronizer
  logic d = 1'b0;
  logic q;

  sync_2ff u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q)
  );

  // clock gate
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int gated_edges = 0;

  clock_gate u_gate (
    .clk(clk),
    .en(en),
    .test_en(test_en),
    .gclk(gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  // gclk may only be high while clk is high
  always @(posedge gclk or negedge clk) begin
    #0.01;
    if (gclk) begin
      expect_true(clk === 1'b1, "gclk high while clk is low");
    end
  end

  task automatic count_gated(int cycles, int expected, string what);
    int start_count;
    start_count = gated_edges;
    repeat (cycles) @(posedge clk);
    #0.1;
    expect_true(gated_edges - start_count == expected, $sformatf("%s: %0d gated edges in %0d cycles", what, gated_edges - start_count, cycles));
  endtask

  initial begin
    // reset asserts without a clock edge and releases on the second edge
    repeat (3) @(posedge clk);
    #0.1;
    expect_true(rst_n === 1'b0, "rst_n not low while arst_n is low");
    #0.2;
    arst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_true(rst_n === 1'b0, "rst_n released after one edge");
    @(posedge clk);
    #0.1;
    expect_true(rst_n === 1'b1, "rst_n not released after two edges");
    #0.2;
    arst_n = 1'b0;
    #0.01;
    expect_true(rst_n === 1'b0, "rst_n not asserted at once");
    #0.3;
    arst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    expect_true(rst_n === 1'b1, "rst_n not released after a short reset");

    // the pin drives the reset in test mode
    test_mode = 1'b1;
    arst_n = 1'b0;
    #0.01;
    expect_true(rst_n === 1'b0, "test mode does not pass arst_n low");
    @(posedge clk);
    #0.1;
    arst_n = 1'b1;
    #0.01;
    expect_true(rst_n === 1'b1, "test mode does not pass arst_n high");
    test_mode = 1'b0;
    #0.01;
    expect_true(rst_n === 1'b0, "functional reset not held after arst_n in test mode");
    repeat (2) @(posedge clk);
    #0.1;
    expect_true(rst_n === 1'b1, "rst_n not released after test mode");

    // a bit takes two edges to cross, and the reset clears both stages
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #0.1;
    expect_true(q === 1'b0, "synchronizer passed d after one edge");
    @(posedge clk);
    #0.1;
    expect_true(q === 1'b1, "synchronizer did not pass d after two edges");
    @(negedge clk);
    d = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    expect_true(q === 1'b0, "synchronizer did not pass the fall of d");
    @(negedge clk);
    d = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    arst_n = 1'b0;
    @(posedge clk);
    #0.1;
    expect_true(q === 1'b0 && u_sync.stage1_q === 1'b0, "synchronizer not cleared by its reset");
    @(negedge clk);
    arst_n = 1'b1;
    d = 1'b0;

    // gating, test enable, and an enable that changes while clk is high
    count_gated(8, 0, "enable low");
    @(negedge clk);
    en = 1'b1;
    count_gated(8, 8, "enable high");
    @(negedge clk);
    en = 1'b0;
    test_en = 1'b1;
    count_gated(8, 8, "test enable high");
    @(negedge clk);
    test_en = 1'b0;
    count_gated(4, 0, "both low again");
    @(posedge clk);
    #0.2;
    en = 1'b1;
    #0.1;
    expect_true(gclk === 1'b0, "enable raised while clk is high passed through");
    count_gated(4, 4, "enable raised in the high phase");
    @(posedge clk);
    #0.2;
    en = 1'b0;
    #0.1;
    expect_true(gclk === 1'b1, "enable dropped while clk is high cut the pulse");
    count_gated(4, 0, "enable dropped in the high phase");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
