// Real-split butterfly for a bin and its mirror
module eng_split_unit #(
  parameter int Z_WIDTH = 15,
  parameter int X_WIDTH = 12,
  parameter int LENGTH = 128,
  parameter int BIN_WIDTH = 7,
  parameter int SHIFT = 3
) (
  input  logic                      clk,
  input  logic signed [Z_WIDTH-1:0] za_re,
  input  logic signed [Z_WIDTH-1:0] za_im,
  input  logic signed [Z_WIDTH-1:0] zb_re,
  input  logic signed [Z_WIDTH-1:0] zb_im,
  input  logic [BIN_WIDTH-1:0]      bin,
  output logic signed [X_WIDTH-1:0] xa_re,
  output logic signed [X_WIDTH-1:0] xa_im,
  output logic signed [X_WIDTH-1:0] xb_re,
  output logic signed [X_WIDTH-1:0] xb_im
);

  // |Z| is at most LENGTH / 2 x 181, so B and its rotation fit AB_WIDTH and A + C one bit more
  localparam int AB_WIDTH = Z_WIDTH + 1;
  localparam int ROTATED_WIDTH = AB_WIDTH;
  localparam int SUM_WIDTH = AB_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 1 - SHIFT;

  // A = Za + conj(Zb), B = Za - conj(Zb)
  logic signed [AB_WIDTH-1:0] a_re;
  logic signed [AB_WIDTH-1:0] a_im;
  logic signed [AB_WIDTH-1:0] b_re;
  logic signed [AB_WIDTH-1:0] b_im;
  logic signed [9:0]          twiddle_re;
  logic signed [9:0]          twiddle_im;
  logic signed [9:0]          weight_re;
  logic signed [9:0]          weight_im;

  eng_twiddle #(
    .POINTS     (LENGTH),
    .INVERSE    (1'b0),
    .INDEX_WIDTH(BIN_WIDTH),
    .WIDTH      (10)
  ) u_twiddle (
    .index     (bin),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im)
  );

  always_ff @(posedge clk) begin
    a_re <= AB_WIDTH'(za_re) + AB_WIDTH'(zb_re);
    a_im <= AB_WIDTH'(za_im) - AB_WIDTH'(zb_im);
    b_re <= AB_WIDTH'(za_re) - AB_WIDTH'(zb_re);
    b_im <= AB_WIDTH'(za_im) + AB_WIDTH'(zb_im);
    weight_re <= twiddle_re;
    weight_im <= twiddle_im;
  end

  // P = B W^k with W = W_LENGTH; the mirror bin LENGTH/2 - k sees B' = -conj(B) and W' = -conj(W),
  // so P' = conj(P)
  logic signed [ROTATED_WIDTH-1:0] rotated_re;
  logic signed [ROTATED_WIDTH-1:0] rotated_im;
  logic                            tie;
  logic signed [AB_WIDTH-1:0]      held_re;
  logic signed [AB_WIDTH-1:0]      held_im;

  eng_rotator #(
    .DATA_WIDTH   (AB_WIDTH),
    .TWIDDLE_WIDTH(10),
    .OUT_WIDTH    (ROTATED_WIDTH),
    .SHIFT        (8)
  ) u_rotator (
    .clk       (clk),
    .data_re   (b_re),
    .data_im   (b_im),
    .twiddle_re(weight_re),
    .twiddle_im(weight_im),
    .out_re    (rotated_re),
    .out_im    (rotated_im),
    .im_tie    (tie)
  );

  eng_delay #(
    .WIDTH(2 * AB_WIDTH),
    .DEPTH(2)
  ) u_hold (
    .clk     (clk),
    .in_data ({a_im, a_re}),
    .out_data({held_im, held_re})
  );

  // A + C with C = -j rnd(P): X[k] from (Ar + rnd(Pi), Ai - rnd(Pr)),
  // X[-k] from (Ar + rnd(-Pi), -Ai - rnd(Pr)); rnd(-Pi) is -rnd(Pi), plus one
  // when Pi + 128 is a multiple of 256
  logic signed [SUM_WIDTH-1:0] sum [4];

  always_ff @(posedge clk) begin
    sum[0] <= SUM_WIDTH'(held_re) + SUM_WIDTH'(rotated_im);
    sum[1] <= SUM_WIDTH'(held_im) - SUM_WIDTH'(rotated_re);
    sum[2] <= SUM_WIDTH'(held_re) - SUM_WIDTH'(rotated_im) + SUM_WIDTH'(tie);
    sum[3] <= -SUM_WIDTH'(held_im) - SUM_WIDTH'(rotated_re);
  end

  // rnd(rnd(v, 1), SHIFT) is (v + 2^SHIFT + v[0]) >> (SHIFT + 1)
  logic signed [X_WIDTH-1:0] scaled [4];
  logic signed [X_WIDTH-1:0] result [4];

  for (genvar n = 0; n < 4; n++) begin : g_scale
    logic signed [ROUNDED_WIDTH-1:0] rounded;

    assign rounded = ROUNDED_WIDTH'((sum[n] + SUM_WIDTH'(2 ** SHIFT) + SUM_WIDTH'(sum[n][0])) >>> (SHIFT + 1));

    eng_saturate #(
      .IN_WIDTH (ROUNDED_WIDTH),
      .OUT_WIDTH(X_WIDTH)
    ) u_saturate (
      .value (rounded),
      .result(scaled[n])
    );
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      result[n] <= scaled[n];
    end
  end

  assign xa_re = result[0];
  assign xa_im = result[1];
  assign xb_re = result[2];
  assign xb_im = result[3];

endmodule
