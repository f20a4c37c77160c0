// Sum of signed products in carry-save form
module rxdsp_product_sum #(
  parameter int               TERMS = 2,
  parameter int               MULTIPLICAND_WIDTH = 8,
  parameter int               MULTIPLIER_WIDTH = 8,
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [TERMS-1:0]                         negate,
  output logic [WIDTH-1:0]                         sum,
  output logic [WIDTH-1:0]                         carry
);

  // sum + carry = ADDEND + sum of (-1)^negate multiplicand * multiplier, modulo 2^WIDTH
  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int PART_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = TERMS * (DIGITS + 1) + 1;

  // Fold the sign extension of every partial product into one constant
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (PART_WIDTH - 1 + 2 * digit < WIDTH) begin
          total = total - (WIDTH'(1) << (PART_WIDTH - 1 + 2 * digit));
        end
      end
    end
    return total;
  endfunction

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

  logic [WIDTH-1:0] rows [ROWS];

  // Radix-4 Booth rows, each with its sign bit inverted, and a row of the negation carries per term
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0]     window;
    logic [WIDTH-1:0]      carries;
    logic [DIGITS-1:0]     negative;

    assign window = {(2 * DIGITS)'(signed'(multiplier[term])), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]            triple;
      logic                  one;
      logic                  two;
      logic [PART_WIDTH-1:0] magnitude;
      logic [PART_WIDTH-1:0] value;

      assign triple = window[2*digit +: 3];
      assign one = triple[1] ^ triple[0];
      assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      assign negative[digit] = (triple[2] & ~(triple[1] & triple[0])) ^ negate[term];
      assign magnitude = one ? PART_WIDTH'(signed'(multiplicand[term])) : (two ? {multiplicand[term], 1'b0} : '0);
      assign value = negative[digit] ? ~magnitude : magnitude;
      assign rows[term*DIGITS+digit] = WIDTH'({~value[PART_WIDTH-1], value[PART_WIDTH-2:0]}) << (2 * digit);
    end

    always_comb begin
      carries = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        carries[2*digit] = negative[digit];
      end
    end

    assign rows[TERMS*DIGITS+term] = carries;
  end

  assign rows[ROWS-1] = extension_constant();

  // Reduce the rows by levels of full adders
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] inputs [COUNT];
    logic [WIDTH-1:0] outputs [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign inputs = rows;
    end else begin : g_next
      assign inputs = g_level[level-1].outputs;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = inputs[3*group];
      assign b = inputs[3*group+1];
      assign c = inputs[3*group+2];
      assign outputs[2*group] = a ^ b ^ c;
      assign outputs[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
      assign outputs[rest - GROUPS] = inputs[rest];
    end
  end

  if (LEVELS == 0) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_result
    assign sum = g_level[LEVELS-1].outputs[0];
    assign carry = g_level[LEVELS-1].outputs[1];
  end

endmodule
