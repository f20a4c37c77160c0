// Booth partial products
module eng_booth_rows #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 10,
  parameter int P_WIDTH = 22,
  parameter int ROWS = (B_WIDTH + 1) / 2 + 1
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic signed [B_WIDTH-1:0] multiplier,
  input  logic                      negate,
  output logic [ROWS*P_WIDTH-1:0]   rows
);

  localparam int DIGITS = ROWS - 1;

  // Sum the constants that replace the sign extension of every row
  function automatic logic [P_WIDTH-1:0] extension_constant();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (A_WIDTH + 2 * i < P_WIDTH) begin
        total = total - (P_WIDTH'(1) << (A_WIDTH + 2 * i));
      end
    end
    return total;
  endfunction

  localparam logic [P_WIDTH-1:0] EXTENSION = extension_constant();

  // radix-4 recoding window, with a zero below bit 0
  logic [2*DIGITS:0] window;
  logic [DIGITS-1:0] negative;

  assign window = {(2 * DIGITS)'(multiplier), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]       triple;
    logic             one;
    logic             two;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;

    assign triple = window[2*i+2:2*i];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[i] = triple[2] ^ negate;

    // Select 0, a or 2a, then invert for a negative digit
    assign magnitude = one ? {multiplicand[A_WIDTH-1], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign partial = magnitude ^ {(A_WIDTH + 1){negative[i]}};

    // Invert the sign bit; the constant row restores the sign extension
    assign rows[P_WIDTH*i +: P_WIDTH] = P_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i);
  end

  // Add one for each inverted row, at its digit position
  logic [P_WIDTH-1:0] correction;

  always_comb begin
    correction = EXTENSION;
    for (int i = 0; i < DIGITS; i++) begin
      correction[2*i] = negative[i];
    end
  end

  assign rows[P_WIDTH*DIGITS +: P_WIDTH] = correction;

endmodule
