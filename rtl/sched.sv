module sched
  import belay_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_en,

  // slot counter
  input logic slot_tick,
  output logic [9:0] slot,

  // accepted transmits and blocks that became readable
  input logic push_valid,
  input transmit_t push_fields,
  input logic push_stored,
  input logic bcast_valid,
  input logic [7:0] bcast_process,
  output logic queue_full,

  // grant of the nearest deadline
  output logic grant_valid,
  output transmit_t grant_fields,
  input logic grant_ready
);

  localparam int DEPTH = QUEUE_DEPTH;

  // queue in arrival order; a grant closes the gap above the granted entry
  logic [DEPTH-1:0] q_valid;
  logic [DEPTH-1:0] q_ready;
  transmit_t q_data [DEPTH];
  logic [5:0] q_count;

  logic [4:0] win_index;
  logic remove;

  assign remove = grant_valid & grant_ready;
  assign queue_full = q_count == 6'(DEPTH);

  logic [5:0] push_index;

  assign push_index = q_count - {5'd0, remove};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_ready <= '0;
      q_count <= 6'd0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic src_valid;
        logic src_ready;
        logic [7:0] src_process;
        if (remove && (5'(i) >= win_index)) begin
          src_valid = (i < DEPTH - 1) ? q_valid[(i + 1) % DEPTH] : 1'b0;
          src_ready = (i < DEPTH - 1) ? q_ready[(i + 1) % DEPTH] : 1'b0;
          src_process = q_data[(i + 1) % DEPTH].process;
        end else begin
          src_valid = q_valid[i];
          src_ready = q_ready[i];
          src_process = q_data[i].process;
        end
        if (push_valid && (push_index == 6'(i))) begin
          q_valid[i] <= 1'b1;
          q_ready[i] <= push_stored;
        end else begin
          q_valid[i] <= src_valid;
          q_ready[i] <= src_ready | (src_valid & bcast_valid & (src_process == bcast_process));
        end
      end
      q_count <= q_count + {5'd0, push_valid} - {5'd0, remove};
    end
  end

  // each entry is clocked only in a cycle that loads it, since the queue stands still for most cycles
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic push_here;
    logic shift;
    logic entry_clk;
    transmit_t data_q;

    assign push_here = push_valid && (push_index == 6'(i));
    assign shift = remove && (5'(i) >= win_index) && (i < DEPTH - 1);

    clock_gate u_gate (
      .clk(clk),
      .en(push_here | shift),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        data_q <= push_fields;
      end else if (shift) begin
        data_q <= q_data[(i + 1) % DEPTH];
      end
    end

    assign q_data[i] = data_q;
  end

  // slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 10'd0;
    end else if (slot_tick) begin
      slot <= slot + 10'd1;
    end
  end

  // minimum over the queue in three registered stages. The key is
  // (deadline - slot) in offset binary, so an unsigned compare orders the
  // two's-complement distance; on equal keys the lower (older) entry wins.
  logic [10:0] key [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      key[i][10] = ~(q_valid[i] & q_ready[i]);
      key[i][9:0] = (q_data[i].deadline - slot) ^ 10'h200;
    end
  end

  logic m1_valid;
  logic [10:0] m1_key [DEPTH/2];
  logic [4:0] m1_index [DEPTH/2];
  logic m2_valid;
  logic [10:0] m2_key [DEPTH/8];
  logic [4:0] m2_index [DEPTH/8];
  logic m3_valid;
  logic win_eligible;

  // first level, 32 to 16. The winner's bit 10 is the AND of both, the same value as the selected one's, written
  // apart so that the unknown deadlines of empty entries after a reset cannot make it unknown in a netlist
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH / 2; i++) begin
      if (key[2*i+1] < key[2*i]) begin
        m1_key[i][9:0] <= key[2*i+1][9:0];
        m1_index[i] <= 5'(2*i+1);
      end else begin
        m1_key[i][9:0] <= key[2*i][9:0];
        m1_index[i] <= 5'(2*i);
      end
      m1_key[i][10] <= key[2*i+1][10] & key[2*i][10];
    end
  end

  // two levels, 16 to 4
  logic [10:0] l2_key [DEPTH/4];
  logic [4:0] l2_index [DEPTH/4];

  always_comb begin
    for (int i = 0; i < DEPTH / 4; i++) begin
      if (m1_key[2*i+1] < m1_key[2*i]) begin
        l2_key[i][9:0] = m1_key[2*i+1][9:0];
        l2_index[i] = m1_index[2*i+1];
      end else begin
        l2_key[i][9:0] = m1_key[2*i][9:0];
        l2_index[i] = m1_index[2*i];
      end
      l2_key[i][10] = m1_key[2*i+1][10] & m1_key[2*i][10];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH / 8; i++) begin
      if (l2_key[2*i+1] < l2_key[2*i]) begin
        m2_key[i][9:0] <= l2_key[2*i+1][9:0];
        m2_index[i] <= l2_index[2*i+1];
      end else begin
        m2_key[i][9:0] <= l2_key[2*i][9:0];
        m2_index[i] <= l2_index[2*i];
      end
      m2_key[i][10] <= l2_key[2*i+1][10] & l2_key[2*i][10];
    end
  end

  // two levels, 4 to 1
  logic [10:0] l4_key [2];
  logic [4:0] l4_index [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (m2_key[2*i+1] < m2_key[2*i]) begin
        l4_key[i][9:0] = m2_key[2*i+1][9:0];
        l4_index[i] = m2_index[2*i+1];
      end else begin
        l4_key[i][9:0] = m2_key[2*i][9:0];
        l4_index[i] = m2_index[2*i];
      end
      l4_key[i][10] = m2_key[2*i+1][10] & m2_key[2*i][10];
    end
  end

  always_ff @(posedge clk) begin
    if (l4_key[1] < l4_key[0]) begin
      win_index <= l4_index[1];
    end else begin
      win_index <= l4_index[0];
    end
    win_eligible <= ~(l4_key[1][10] & l4_key[0][10]);
  end

  // a grant moves entries, so the stages in flight are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= ~remove;
      m2_valid <= m1_valid & ~remove;
      m3_valid <= m2_valid & ~remove;
    end
  end

  assign grant_valid = m3_valid & win_eligible;
  assign grant_fields = q_data[win_index];

  a_grant_live: assert property (@(posedge clk) disable iff (!rst_n) grant_valid |-> (q_valid[win_index] & q_ready[win_index]));
  a_push_room: assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> (q_count != 6'(DEPTH)));

endmodule
