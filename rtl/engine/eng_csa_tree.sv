// Carry-save adder tree
module eng_csa_tree #(
  parameter int ROWS = 6,
  parameter int WIDTH = 22
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (ROWS == 1) begin : g_single
    assign sum = rows;
    assign carry = '0;
  end else if (LEVELS == 0) begin : g_pair
    assign sum = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : g_tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      localparam int GROUPS = COUNT / 3;

      logic [COUNT*WIDTH-1:0]          inputs;
      logic [(COUNT-GROUPS)*WIDTH-1:0] outputs;

      if (level == 0) begin : g_first
        assign inputs = rows;
      end else begin : g_next
        assign inputs = g_level[level-1].outputs;
      end

      // Compress each group of three rows into a sum and a shifted carry
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = inputs[WIDTH*(3*group) +: WIDTH];
        assign b = inputs[WIDTH*(3*group+1) +: WIDTH];
        assign c = inputs[WIDTH*(3*group+2) +: WIDTH];
        assign outputs[WIDTH*(2*group) +: WIDTH] = a ^ b ^ c;
        assign outputs[WIDTH*(2*group+1) +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // Pass the remaining rows on
      if (COUNT > 3 * GROUPS) begin : g_pass
        assign outputs[(COUNT-GROUPS)*WIDTH-1:2*GROUPS*WIDTH] = inputs[COUNT*WIDTH-1:3*GROUPS*WIDTH];
      end
    end

    assign sum = g_level[LEVELS-1].outputs[WIDTH-1:0];
    assign carry = g_level[LEVELS-1].outputs[2*WIDTH-1:WIDTH];
  end

endmodule
