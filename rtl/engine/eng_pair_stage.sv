// Delay-feedback stage for two streams sharing one rotator
module eng_pair_stage #(
  parameter int POINTS = 32,
  parameter int STAGE = 1,
  parameter int IN_WIDTH = 12,
  parameter int OUT_WIDTH = 14,
  parameter int POSITION_WIDTH = 6,
  parameter bit INVERSE = 1'b1
) (
  input  logic                        clk,
  input  logic [POSITION_WIDTH-1:0]   position,
  input  logic signed [IN_WIDTH-1:0]  x_in_re,
  input  logic signed [IN_WIDTH-1:0]  x_in_im,
  input  logic signed [IN_WIDTH-1:0]  y_in_re,
  input  logic signed [IN_WIDTH-1:0]  y_in_im,
  output logic signed [OUT_WIDTH-1:0] x_out_re,
  output logic signed [OUT_WIDTH-1:0] x_out_im,
  output logic signed [OUT_WIDTH-1:0] y_out_re,
  output logic signed [OUT_WIDTH-1:0] y_out_im
);

  function automatic int bits_of(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int SPAN = POINTS >> STAGE;
  localparam int SPAN_BITS = bits_of(SPAN);
  localparam int INDEX_WIDTH = bits_of(POINTS);
  localparam int BUTTERFLY_WIDTH = IN_WIDTH + 1;

  logic second_half;

  assign second_half = position[SPAN_BITS];

  // Stream x rotates its difference when it leaves the line (first half)
  logic signed [BUTTERFLY_WIDTH-1:0] push_x_re;
  logic signed [BUTTERFLY_WIDTH-1:0] push_x_im;
  logic signed [BUTTERFLY_WIDTH-1:0] ax_re;
  logic signed [BUTTERFLY_WIDTH-1:0] ax_im;
  logic signed [BUTTERFLY_WIDTH-1:0] cx_re;
  logic signed [BUTTERFLY_WIDTH-1:0] cx_im;

  eng_delay #(
    .WIDTH(2 * BUTTERFLY_WIDTH),
    .DEPTH(SPAN)
  ) u_line_x (
    .clk     (clk),
    .in_data ({push_x_im, push_x_re}),
    .out_data({ax_im, ax_re})
  );

  assign cx_re = BUTTERFLY_WIDTH'(x_in_re);
  assign cx_im = BUTTERFLY_WIDTH'(x_in_im);
  assign push_x_re = second_half ? ax_re - cx_re : cx_re;
  assign push_x_im = second_half ? ax_im - cx_im : cx_im;

  // Stream y rotates its difference before it enters the line (second half)
  localparam int REST = SPAN - 3;

  logic signed [OUT_WIDTH-1:0]       push_y_re;
  logic signed [OUT_WIDTH-1:0]       push_y_im;
  logic signed [OUT_WIDTH-1:0]       pop_y_re;
  logic signed [OUT_WIDTH-1:0]       pop_y_im;
  logic signed [BUTTERFLY_WIDTH-1:0] ay_re;
  logic signed [BUTTERFLY_WIDTH-1:0] ay_im;
  logic signed [BUTTERFLY_WIDTH-1:0] cy_re;
  logic signed [BUTTERFLY_WIDTH-1:0] cy_im;
  logic signed [OUT_WIDTH-1:0]       result_y_re;
  logic signed [OUT_WIDTH-1:0]       result_y_im;

  eng_delay #(
    .WIDTH(2 * OUT_WIDTH),
    .DEPTH(REST)
  ) u_line_y (
    .clk     (clk),
    .in_data ({push_y_im, push_y_re}),
    .out_data({pop_y_im, pop_y_re})
  );

  // The popped value is raw in the second half and already rotated in the first
  assign ay_re = BUTTERFLY_WIDTH'(pop_y_re);
  assign ay_im = BUTTERFLY_WIDTH'(pop_y_im);
  assign cy_re = BUTTERFLY_WIDTH'(y_in_re);
  assign cy_im = BUTTERFLY_WIDTH'(y_in_im);

  always_ff @(posedge clk) begin
    result_y_re <= second_half ? OUT_WIDTH'(ay_re + cy_re) : pop_y_re;
    result_y_im <= second_half ? OUT_WIDTH'(ay_im + cy_im) : pop_y_im;
  end

  // One rotator: the x difference in the first half, the y difference in the second;
  // what is not rotated (the x sum or the raw y sample) passes beside it
  logic                              from_y;
  logic signed [BUTTERFLY_WIDTH-1:0] rotate_re;
  logic signed [BUTTERFLY_WIDTH-1:0] rotate_im;
  logic signed [BUTTERFLY_WIDTH-1:0] beside_re;
  logic signed [BUTTERFLY_WIDTH-1:0] beside_im;
  logic signed [OUT_WIDTH-1:0]       rotated_re;
  logic signed [OUT_WIDTH-1:0]       rotated_im;

  always_ff @(posedge clk) begin
    from_y <= second_half;
    rotate_re <= second_half ? ay_re - cy_re : ax_re;
    rotate_im <= second_half ? ay_im - cy_im : ax_im;
    beside_re <= second_half ? ax_re + cx_re : cy_re;
    beside_im <= second_half ? ax_im + cx_im : cy_im;
  end

  if (SPAN == 4) begin : g_eighth
    eng_eighth_rotator #(
      .DATA_WIDTH(BUTTERFLY_WIDTH),
      .OUT_WIDTH (OUT_WIDTH),
      .INVERSE   (INVERSE)
    ) u_rotator (
      .clk    (clk),
      .data_re(rotate_re),
      .data_im(rotate_im),
      .next_turn(position[1:0]),
      .out_re (rotated_re),
      .out_im (rotated_im)
    );
  end else begin : g_general
    logic signed [9:0] twiddle_re;
    logic signed [9:0] twiddle_im;
    logic signed [9:0] weight_re;
    logic signed [9:0] weight_im;
    logic              tie_unused;

    eng_twiddle #(
      .POINTS     (POINTS),
      .INVERSE    (INVERSE),
      .INDEX_WIDTH(INDEX_WIDTH),
      .WIDTH      (10)
    ) u_twiddle (
      .index     (INDEX_WIDTH'(position[SPAN_BITS-1:0]) << (STAGE - 1)),
      .twiddle_re(twiddle_re),
      .twiddle_im(twiddle_im)
    );

    always_ff @(posedge clk) begin
      weight_re <= twiddle_re;
      weight_im <= twiddle_im;
    end

    eng_rotator #(
      .DATA_WIDTH   (BUTTERFLY_WIDTH),
      .TWIDDLE_WIDTH(10),
      .OUT_WIDTH    (OUT_WIDTH),
      .SHIFT        (8)
    ) u_rotator (
      .clk       (clk),
      .data_re   (rotate_re),
      .data_im   (rotate_im),
      .twiddle_re(weight_re),
      .twiddle_im(weight_im),
      .out_re    (rotated_re),
      .out_im    (rotated_im),
      .im_tie    (tie_unused)
    );
  end

  // Match the rotator latency beside it
  logic                              late_from_y;
  logic signed [BUTTERFLY_WIDTH-1:0] pass_re;
  logic signed [BUTTERFLY_WIDTH-1:0] pass_im;

  eng_delay #(
    .WIDTH(2 * BUTTERFLY_WIDTH + 1),
    .DEPTH(2)
  ) u_bypass (
    .clk     (clk),
    .in_data ({from_y, beside_im, beside_re}),
    .out_data({late_from_y, pass_im, pass_re})
  );

  // Complete the y line with the rotated difference or the raw sample
  assign push_y_re = late_from_y ? rotated_re : OUT_WIDTH'(pass_re);
  assign push_y_im = late_from_y ? rotated_im : OUT_WIDTH'(pass_im);

  // Both outputs leave SPAN + 3 cycles after their input
  assign x_out_re = late_from_y ? OUT_WIDTH'(pass_re) : rotated_re;
  assign x_out_im = late_from_y ? OUT_WIDTH'(pass_im) : rotated_im;

  eng_delay #(
    .WIDTH(2 * OUT_WIDTH),
    .DEPTH(2)
  ) u_align_y (
    .clk     (clk),
    .in_data ({result_y_im, result_y_re}),
    .out_data({y_out_im, y_out_re})
  );

endmodule
