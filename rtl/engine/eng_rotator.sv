// Complex rotation by a twiddle factor
module eng_rotator #(
  parameter int DATA_WIDTH = 10,
  parameter int TWIDDLE_WIDTH = 10,
  parameter int OUT_WIDTH = 10,
  parameter int SHIFT = 8
) (
  input  logic                            clk,
  input  logic signed [DATA_WIDTH-1:0]    data_re,
  input  logic signed [DATA_WIDTH-1:0]    data_im,
  input  logic signed [TWIDDLE_WIDTH-1:0] twiddle_re,
  input  logic signed [TWIDDLE_WIDTH-1:0] twiddle_im,
  output logic signed [OUT_WIDTH-1:0]     out_re,
  output logic signed [OUT_WIDTH-1:0]     out_im,
  output logic                            im_tie
);

  localparam int P_WIDTH = DATA_WIDTH + TWIDDLE_WIDTH + 1;
  localparam int ROWS = (TWIDDLE_WIDTH + 1) / 2 + 1;
  localparam logic [P_WIDTH-1:0] ROUNDING = P_WIDTH'(1) << (SHIFT - 1);

  // Products in the order dr wr, -di wi, dr wi, di wr
  logic signed [DATA_WIDTH-1:0]    multiplicand [4];
  logic signed [TWIDDLE_WIDTH-1:0] multiplier [4];
  logic        [3:0]               negate;

  assign multiplicand[0] = data_re;
  assign multiplicand[1] = data_im;
  assign multiplicand[2] = data_re;
  assign multiplicand[3] = data_im;
  assign multiplier[0] = twiddle_re;
  assign multiplier[1] = twiddle_im;
  assign multiplier[2] = twiddle_im;
  assign multiplier[3] = twiddle_re;
  assign negate = 4'b0010;

  logic [4*ROWS*P_WIDTH-1:0] rows;

  for (genvar p = 0; p < 4; p++) begin : g_product
    eng_booth_rows #(
      .A_WIDTH(DATA_WIDTH),
      .B_WIDTH(TWIDDLE_WIDTH),
      .P_WIDTH(P_WIDTH),
      .ROWS   (ROWS)
    ) u_rows (
      .multiplicand(multiplicand[p]),
      .multiplier  (multiplier[p]),
      .negate      (negate[p]),
      .rows        (rows[ROWS*P_WIDTH*p +: ROWS*P_WIDTH])
    );
  end

  // Stage 1: both products of a part and the rounding constant in carry-save form
  logic [P_WIDTH-1:0] part_sum [2];
  logic [P_WIDTH-1:0] part_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [P_WIDTH-1:0] sum;
    logic [P_WIDTH-1:0] carry;

    eng_csa_tree #(
      .ROWS (2 * ROWS + 1),
      .WIDTH(P_WIDTH)
    ) u_tree (
      .rows ({ROUNDING, rows[ROWS*P_WIDTH*2*part +: 2*ROWS*P_WIDTH]}),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      part_sum[part] <= sum;
      part_carry[part] <= carry;
    end
  end

  // Stage 2: carry-propagate add and drop the fraction
  logic [P_WIDTH-1:0] total_re;
  logic [P_WIDTH-1:0] total_im;

  assign total_re = part_sum[0] + part_carry[0];
  assign total_im = part_sum[1] + part_carry[1];

  // A tie marks an imaginary product whose rounding would move for its negation
  always_ff @(posedge clk) begin
    out_re <= OUT_WIDTH'(total_re >> SHIFT);
    out_im <= OUT_WIDTH'(total_im >> SHIFT);
    im_tie <= total_im[SHIFT-1:0] == '0;
  end

endmodule
