module cmd_port
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic core_ready,
  input logic admission_wait,

  // command port
  // bits 11:0 are reserved in every command
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic cmd_valid,
  output logic cmd_ready,

  // decoded command to the process table
  output logic op_valid,
  output logic [1:0] op_kind,
  output transmit_t op_fields,
  input logic op_ready,

  // bad-command event
  output logic ev_valid,
  output logic [31:0] ev_data,
  input logic ev_ready
);

  localparam logic [1:0] KIND_TRANSMIT = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_TICK = 2'd2;

  // port register; cmd_ready is a register and stays low while a command is
  // held, so the port holds at most one command. the table starts no
  // admission and decides no eviction while a command is held, unless the
  // command waits for that admission, so a held transmit or release is
  // checked before its block can be evicted. cmd_ready is also low while a
  // descriptor waits for admission, because a transmit or release for its
  // process must not be taken before the new block is known
  logic main_valid;
  logic [63:12] main_data;
  logic ready_q;
  logic accept;
  logic consume;
  logic main_next;

  assign accept = cmd_valid & ready_q;
  assign cmd_ready = ready_q;
  assign main_next = accept | (main_valid & ~consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_next;
      ready_q <= core_ready & ~main_next & ~admission_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      main_data <= cmd_data[63:12];
    end
  end

  // decode
  logic [3:0] opcode;
  logic known;

  assign opcode = main_data[63:60];
  assign known = (opcode == OP_TRANSMIT) | (opcode == OP_RELEASE) | (opcode == OP_SLOT_TICK);

  assign op_valid = main_valid & known;
  assign op_fields.process = main_data[59:52];
  assign op_fields.ndi = main_data[51];
  assign op_fields.rv = main_data[50:49];
  assign op_fields.qm = main_data[48:45];
  assign op_fields.layers_m1 = main_data[44:43];
  assign op_fields.deadline = main_data[42:33];
  assign op_fields.g = main_data[32:12];

  always_comb begin
    unique case (opcode)
      OP_RELEASE: op_kind = KIND_RELEASE;
      OP_SLOT_TICK: op_kind = KIND_TICK;
      default: op_kind = KIND_TRANSMIT;
    endcase
  end

  assign ev_valid = main_valid & ~known;
  assign ev_data = event_word(EV_BAD_COMMAND, 8'd0, {16'd0, opcode});
  assign consume = (op_valid & op_ready) | (ev_valid & ev_ready);

endmodule
