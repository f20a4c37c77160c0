// Radix-2 decimation-in-frequency delay-feedback stage
module eng_fft_stage #(
  parameter int POINTS = 64,
  parameter int STAGE = 1,
  parameter int IN_WIDTH = 8,
  parameter int OUT_WIDTH = 10,
  parameter int POSITION_WIDTH = 6,
  parameter bit INVERSE = 1'b0,
  parameter bit SWAP = 1'b0
) (
  input  logic                        clk,
  input  logic [POSITION_WIDTH-1:0]   position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  function automatic int bits_for(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int SPAN = POINTS >> STAGE;
  localparam int SPAN_BITS = bits_for(SPAN);
  localparam int INDEX_WIDTH = bits_for(POINTS);
  localparam int BUTTERFLY_WIDTH = IN_WIDTH + 1;

  // Feedback delay line
  logic signed [BUTTERFLY_WIDTH-1:0] push_re;
  logic signed [BUTTERFLY_WIDTH-1:0] push_im;
  logic signed [BUTTERFLY_WIDTH-1:0] a_re;
  logic signed [BUTTERFLY_WIDTH-1:0] a_im;
  logic signed [BUTTERFLY_WIDTH-1:0] c_re;
  logic signed [BUTTERFLY_WIDTH-1:0] c_im;
  logic                              second_half;

  eng_delay #(
    .WIDTH(2 * BUTTERFLY_WIDTH),
    .DEPTH(SPAN)
  ) u_line (
    .clk     (clk),
    .in_data ({push_im, push_re}),
    .out_data({a_im, a_re})
  );

  assign c_re = BUTTERFLY_WIDTH'(in_re);
  assign c_im = BUTTERFLY_WIDTH'(in_im);
  assign second_half = position[SPAN_BITS];

  // Butterfly
  logic signed [BUTTERFLY_WIDTH-1:0] sum_re;
  logic signed [BUTTERFLY_WIDTH-1:0] sum_im;
  logic signed [BUTTERFLY_WIDTH-1:0] difference_re;
  logic signed [BUTTERFLY_WIDTH-1:0] difference_im;
  logic signed [BUTTERFLY_WIDTH-1:0] first_re;
  logic signed [BUTTERFLY_WIDTH-1:0] first_im;
  logic signed [BUTTERFLY_WIDTH-1:0] second_re;
  logic signed [BUTTERFLY_WIDTH-1:0] second_im;

  assign sum_re = a_re + c_re;
  assign sum_im = a_im + c_im;

  if (SPAN == 2 && !SWAP) begin : g_quarter
    // Fold the rotation by -j (or +j) into the difference at odd indices
    logic quarter;

    assign quarter = position[0];
    always_comb begin
      if (!quarter) begin
        difference_re = a_re - c_re;
        difference_im = a_im - c_im;
      end else if (INVERSE) begin
        difference_re = c_im - a_im;
        difference_im = a_re - c_re;
      end else begin
        difference_re = a_im - c_im;
        difference_im = c_re - a_re;
      end
    end
  end else begin : g_plain
    assign difference_re = a_re - c_re;
    assign difference_im = a_im - c_im;
  end

  // The swapped stage sends the difference first, so its rotation sees the input order
  assign first_re = SWAP ? difference_re : sum_re;
  assign first_im = SWAP ? difference_im : sum_im;
  assign second_re = SWAP ? sum_re : difference_re;
  assign second_im = SWAP ? sum_im : difference_im;

  // Fill the line in the first half, feed back the second branch in the second
  logic signed [BUTTERFLY_WIDTH-1:0] result_re;
  logic signed [BUTTERFLY_WIDTH-1:0] result_im;

  assign push_re = second_half ? second_re : c_re;
  assign push_im = second_half ? second_im : c_im;

  always_ff @(posedge clk) begin
    result_re <= second_half ? first_re : a_re;
    result_im <= second_half ? first_im : a_im;
  end

  // Rotate the difference: it leaves from the line, or at once in the swapped stage
  if (SPAN == 4) begin : g_eighth
    // Indices 0 to 3 turn by 0, 1, 2 or 3 eighths
    logic [1:0] turn;

    assign turn = (second_half == SWAP) ? position[1:0] : 2'd0;

    eng_eighth_rotator #(
      .DATA_WIDTH(BUTTERFLY_WIDTH),
      .OUT_WIDTH (OUT_WIDTH),
      .INVERSE   (INVERSE)
    ) u_rotator (
      .clk    (clk),
      .data_re(result_re),
      .data_im(result_im),
      .next_turn(turn),
      .out_re (out_re),
      .out_im (out_im)
    );
  end else if (SPAN > 4) begin : g_general
    logic [INDEX_WIDTH-1:0] index;
    logic signed [9:0]      twiddle_re;
    logic signed [9:0]      twiddle_im;
    logic signed [9:0]      weight_re;
    logic signed [9:0]      weight_im;
    logic                   tie_unused;

    assign index = (second_half == SWAP) ? INDEX_WIDTH'(position[SPAN_BITS-1:0]) << (STAGE - 1) : '0;

    eng_twiddle #(
      .POINTS     (POINTS),
      .INVERSE    (INVERSE),
      .INDEX_WIDTH(INDEX_WIDTH),
      .WIDTH      (10)
    ) u_twiddle (
      .index     (index),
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
      .data_re   (result_re),
      .data_im   (result_im),
      .twiddle_re(weight_re),
      .twiddle_im(weight_im),
      .out_re    (out_re),
      .out_im    (out_im),
      .im_tie    (tie_unused)
    );
  end else begin : g_direct
    assign out_re = OUT_WIDTH'(result_re);
    assign out_im = OUT_WIDTH'(result_im);
  end

endmodule
