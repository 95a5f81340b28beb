module event_port (
  input logic clk,
  input logic rst_n,
  input logic test_en,
  input logic core_ready,

  // event stream
  output logic [31:0] event_tdata,
  output logic event_tvalid,
  input logic event_tready,

  // sources, in priority order after the core-reset event
  input logic ctrl_valid,
  input logic [31:0] ctrl_data,
  output logic ctrl_ready,
  input logic ing_valid,
  input logic [31:0] ing_data,
  output logic ing_ready,
  input logic seg_valid,
  input logic [31:0] seg_data,
  output logic seg_ready,
  input logic cmd_valid,
  input logic [31:0] cmd_data,
  output logic cmd_ready
);

  localparam int DEPTH = 16;
  localparam logic [31:0] CORE_RESET_EVENT = 32'h8000_0000;

  logic [31:0] mem [DEPTH];
  logic [3:0] wptr;
  logic [3:0] rptr;
  logic [4:0] count;
  logic reset_pending;
  logic open;
  logic push;
  logic pop;
  logic [31:0] push_data;

  // the core-reset event goes first, and nothing enters before it
  assign open = core_ready & (count != 5'(DEPTH));
  assign ctrl_ready = open & ~reset_pending;
  assign ing_ready = ctrl_ready & ~ctrl_valid;
  assign seg_ready = ing_ready & ~ing_valid;
  assign cmd_ready = seg_ready & ~seg_valid;
  assign push = (open & reset_pending) | (ctrl_valid & ctrl_ready) | (ing_valid & ing_ready)
                | (seg_valid & seg_ready) | (cmd_valid & cmd_ready);

  always_comb begin
    if (reset_pending) begin
      push_data = CORE_RESET_EVENT;
    end else if (ctrl_valid) begin
      push_data = ctrl_data;
    end else if (ing_valid) begin
      push_data = ing_data;
    end else if (seg_valid) begin
      push_data = seg_data;
    end else begin
      push_data = cmd_data;
    end
  end

  // output register
  assign pop = (count != 5'd0) & (~event_tvalid | event_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr <= 4'd0;
      rptr <= 4'd0;
      count <= 5'd0;
      reset_pending <= 1'b1;
      event_tvalid <= 1'b0;
    end else begin
      if (push) begin
        wptr <= wptr + 4'd1;
      end
      if (pop) begin
        rptr <= rptr + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
      if (open) begin
        reset_pending <= 1'b0;
      end
      if (pop) begin
        event_tvalid <= 1'b1;
      end else if (event_tready) begin
        event_tvalid <= 1'b0;
      end
    end
  end

  // each entry, and the output data, is clocked only in a cycle that loads it
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [31:0] data_q;

    assign load = push && (wptr == 4'(entry));

    clock_gate u_gate (
      .clk(clk),
      .en(load),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        data_q <= push_data;
      end
    end

    assign mem[entry] = data_q;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .en(pop),
    .test_en(test_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop) begin
      event_tdata <= mem[rptr];
    end
  end

endmodule
