module ldpc_bg_rom
  import ldpc_bg_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input logic bg2,
  input logic [2:0] set,
  input logic [8:0] pc,
  input logic [5:0] group,
  output step_t step,
  output logic [4:0] column,
  output logic [ENGINES-1:0][8:0] shift,
  output logic [8:0] group_start,
  output logic [4:0] group_length
);

  localparam int E = ENGINES - 1;
  localparam int BG1_INDEX = $clog2(BG1_ENTRIES + 2);
  localparam int BG2_INDEX = $clog2(BG2_ENTRIES + 2);

  // The loops unroll into one table per output bit. The entry of each op
  // is a constant inside the loop, so its shift and column fold into the
  // step table instead of being looked up once per engine.
  always_comb begin
    step = '0;
    column = '0;
    shift = '0;
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < PROGRAM_LENGTH[E][g]; p++) begin
        if (bg2 == 1'(g) && pc == 9'(p)) begin
          step |= PROGRAM[PROGRAM_BASE[E][g] + p];
          for (int e = 0; e < ENGINES; e++) begin
            if (PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].op) begin
              if (g == 0) begin
                shift[e] |= BG1_SHIFT[BG1_INDEX'(PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].entry)][set];
              end else begin
                shift[e] |= BG2_SHIFT[BG2_INDEX'(PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].entry)][set];
              end
            end
            if (PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].op && PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].source == 3'd0) begin
              if (g == 0) begin
                column |= 5'(BG1_COLUMN[BG1_INDEX'(PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].entry)]);
              end else begin
                column |= 5'(BG2_COLUMN[BG2_INDEX'(PROGRAM[PROGRAM_BASE[E][g] + p].ops[e].entry)]);
              end
            end
          end
        end
      end
    end
  end

  // group table
  always_comb begin
    group_start = GROUP_START[E][bg2][group];
    group_length = GROUP_LENGTH[E][bg2][group];
  end

endmodule
