// 2x2 per-bin equalizer
module eng_equalizer #(
  parameter int X_WIDTH = 12,
  parameter int H_WIDTH = 10,
  parameter int Y_WIDTH = 12,
  parameter int SHIFT = 7
) (
  input  logic                      clk,
  input  logic signed [X_WIDTH-1:0] band_x_re,
  input  logic signed [X_WIDTH-1:0] band_x_im,
  input  logic signed [X_WIDTH-1:0] band_y_re,
  input  logic signed [X_WIDTH-1:0] band_y_im,
  input  logic [8*H_WIDTH-1:0]      coefficients,
  output logic signed [Y_WIDTH-1:0] out_x_re,
  output logic signed [Y_WIDTH-1:0] out_x_im,
  output logic signed [Y_WIDTH-1:0] out_y_re,
  output logic signed [Y_WIDTH-1:0] out_y_im
);

  localparam int P_WIDTH = X_WIDTH + H_WIDTH + 2;
  localparam int ROWS = (H_WIDTH + 1) / 2 + 1;
  localparam int SUM_WIDTH = P_WIDTH - SHIFT;
  localparam logic [P_WIDTH-1:0] ROUNDING = P_WIDTH'(1) << (SHIFT - 1);

  // Coefficient parts: re and im of hxx, hxy, hyx, hyy
  logic signed [H_WIDTH-1:0] h [8];

  for (genvar i = 0; i < 8; i++) begin : g_coefficient
    assign h[i] = coefficients[H_WIDTH*i +: H_WIDTH];
  end

  // Products of output part n (x re, x im, y re, y im) are 4n to 4n+3
  logic signed [X_WIDTH-1:0] multiplicand [16];
  logic signed [H_WIDTH-1:0] multiplier [16];
  logic [15:0]               negate;

  for (genvar a = 0; a < 2; a++) begin : g_output
    // Real part: h1r x1r - h1i x1i + h2r x2r - h2i x2i
    assign multiplicand[8*a] = band_x_re;
    assign multiplier[8*a] = h[4*a];
    assign multiplicand[8*a+1] = band_x_im;
    assign multiplier[8*a+1] = h[4*a+1];
    assign multiplicand[8*a+2] = band_y_re;
    assign multiplier[8*a+2] = h[4*a+2];
    assign multiplicand[8*a+3] = band_y_im;
    assign multiplier[8*a+3] = h[4*a+3];

    // Imaginary part: h1r x1i + h1i x1r + h2r x2i + h2i x2r
    assign multiplicand[8*a+4] = band_x_im;
    assign multiplier[8*a+4] = h[4*a];
    assign multiplicand[8*a+5] = band_x_re;
    assign multiplier[8*a+5] = h[4*a+1];
    assign multiplicand[8*a+6] = band_y_im;
    assign multiplier[8*a+6] = h[4*a+2];
    assign multiplicand[8*a+7] = band_y_re;
    assign multiplier[8*a+7] = h[4*a+3];
  end

  assign negate = 16'b0000_1010_0000_1010;

  logic [16*ROWS*P_WIDTH-1:0] rows;

  for (genvar p = 0; p < 16; p++) begin : g_product
    eng_booth_rows #(
      .A_WIDTH(X_WIDTH),
      .B_WIDTH(H_WIDTH),
      .P_WIDTH(P_WIDTH),
      .ROWS   (ROWS)
    ) u_rows (
      .multiplicand(multiplicand[p]),
      .multiplier  (multiplier[p]),
      .negate      (negate[p]),
      .rows        (rows[ROWS*P_WIDTH*p +: ROWS*P_WIDTH])
    );
  end

  // Stage 1: each pair of products in carry-save form, the rounding constant with the first
  logic [P_WIDTH-1:0] pair_sum [8];
  logic [P_WIDTH-1:0] pair_carry [8];

  for (genvar g = 0; g < 8; g++) begin : g_pair
    localparam logic [P_WIDTH-1:0] CONSTANT = (g % 2 == 0) ? ROUNDING : '0;

    logic [P_WIDTH-1:0] sum;
    logic [P_WIDTH-1:0] carry;

    eng_csa_tree #(
      .ROWS (2 * ROWS + 1),
      .WIDTH(P_WIDTH)
    ) u_tree (
      .rows ({CONSTANT, rows[ROWS*P_WIDTH*2*g +: 2*ROWS*P_WIDTH]}),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      pair_sum[g] <= sum;
      pair_carry[g] <= carry;
    end
  end

  // Stage 2: both pairs of each output part, and the carry out of the fraction
  logic [SUM_WIDTH-1:0] part_sum [4];
  logic [SUM_WIDTH-1:0] part_carry [4];
  logic                 part_round [4];

  for (genvar n = 0; n < 4; n++) begin : g_part
    logic [P_WIDTH-1:0] sum;
    logic [P_WIDTH-1:0] carry;
    logic [SHIFT:0]     fraction;

    eng_csa_tree #(
      .ROWS (4),
      .WIDTH(P_WIDTH)
    ) u_tree (
      .rows ({pair_carry[2*n+1], pair_sum[2*n+1], pair_carry[2*n], pair_sum[2*n]}),
      .sum  (sum),
      .carry(carry)
    );

    assign fraction = (SHIFT + 1)'(sum[SHIFT-1:0]) + (SHIFT + 1)'(carry[SHIFT-1:0]);

    always_ff @(posedge clk) begin
      part_sum[n] <= sum[P_WIDTH-1:SHIFT];
      part_carry[n] <= carry[P_WIDTH-1:SHIFT];
      part_round[n] <= fraction[SHIFT];
    end
  end

  // Stage 3: add, saturate
  logic signed [Y_WIDTH-1:0] result [4];

  for (genvar n = 0; n < 4; n++) begin : g_result
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [Y_WIDTH-1:0]   limited;

    assign total = part_sum[n] + part_carry[n] + SUM_WIDTH'(part_round[n]);

    eng_saturate #(
      .IN_WIDTH (SUM_WIDTH),
      .OUT_WIDTH(Y_WIDTH)
    ) u_saturate (
      .value (total),
      .result(limited)
    );

    always_ff @(posedge clk) begin
      result[n] <= limited;
    end
  end

  assign out_x_re = result[0];
  assign out_x_im = result[1];
  assign out_y_re = result[2];
  assign out_y_im = result[3];

endmodule
