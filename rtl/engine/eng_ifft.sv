// Inverse FFT of both tributaries with overlap-save discard
module eng_ifft #(
  parameter int POINTS = 32,
  parameter int POSITION_WIDTH = 6,
  parameter int IN_WIDTH = 12,
  parameter int OUT_WIDTH = 8
) (
  input  logic                        clk,
  input  logic [POSITION_WIDTH-1:0]   position,
  input  logic signed [IN_WIDTH-1:0]  x_re,
  input  logic signed [IN_WIDTH-1:0]  x_im,
  input  logic signed [IN_WIDTH-1:0]  y_re,
  input  logic signed [IN_WIDTH-1:0]  y_im,
  output logic signed [OUT_WIDTH-1:0] kept_x_re,
  output logic signed [OUT_WIDTH-1:0] kept_x_im,
  output logic signed [OUT_WIDTH-1:0] kept_y_re,
  output logic signed [OUT_WIDTH-1:0] kept_y_im
);

  function automatic int bits_of(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int STAGES = bits_of(POINTS);
  localparam int SHARED = STAGES - 2;
  localparam int LAST_WIDTH = IN_WIDTH + STAGES;
  localparam int DIFFERENCE_WIDTH = LAST_WIDTH + 1;
  localparam int ROUNDED_WIDTH = DIFFERENCE_WIDTH - 2;

  // Cycles from the inverse FFT input to the input of stage s
  function automatic int stage_offset(int stage);
    int total;
    total = 0;
    for (int s = 1; s < stage; s++) begin
      total = total + (POINTS >> s) + 1 + ((POINTS >> s) > 2 ? 2 : 0);
    end
    return total;
  endfunction

  // Stage s input has IN_WIDTH + s bits (the first stage grows by two)
  logic signed [LAST_WIDTH-1:0] link_re [2][STAGES];
  logic signed [LAST_WIDTH-1:0] link_im [2][STAGES];

  assign link_re[0][0] = LAST_WIDTH'(x_re);
  assign link_im[0][0] = LAST_WIDTH'(x_im);
  assign link_re[1][0] = LAST_WIDTH'(y_re);
  assign link_im[1][0] = LAST_WIDTH'(y_im);

  // Stages with twiddles other than +j: one rotator serves both tributaries
  for (genvar s = 1; s <= SHARED; s++) begin : g_shared
    localparam int STAGE_IN = (s == 1) ? IN_WIDTH : IN_WIDTH + s;
    localparam int STAGE_OUT = IN_WIDTH + 1 + s;

    logic [POSITION_WIDTH-1:0]   stage_position;
    logic signed [STAGE_OUT-1:0] x_out_re;
    logic signed [STAGE_OUT-1:0] x_out_im;
    logic signed [STAGE_OUT-1:0] y_out_re;
    logic signed [STAGE_OUT-1:0] y_out_im;

    always_ff @(posedge clk) begin
      stage_position <= position + POSITION_WIDTH'(1 - stage_offset(s));
    end

    eng_pair_stage #(
      .POINTS        (POINTS),
      .STAGE         (s),
      .IN_WIDTH      (STAGE_IN),
      .OUT_WIDTH     (STAGE_OUT),
      .POSITION_WIDTH(POSITION_WIDTH),
      .INVERSE       (1'b1)
    ) u_stage (
      .clk     (clk),
      .position(stage_position),
      .x_in_re (link_re[0][s-1][STAGE_IN-1:0]),
      .x_in_im (link_im[0][s-1][STAGE_IN-1:0]),
      .y_in_re (link_re[1][s-1][STAGE_IN-1:0]),
      .y_in_im (link_im[1][s-1][STAGE_IN-1:0]),
      .x_out_re(x_out_re),
      .x_out_im(x_out_im),
      .y_out_re(y_out_re),
      .y_out_im(y_out_im)
    );

    assign link_re[0][s] = LAST_WIDTH'(x_out_re);
    assign link_im[0][s] = LAST_WIDTH'(x_out_im);
    assign link_re[1][s] = LAST_WIDTH'(y_out_re);
    assign link_im[1][s] = LAST_WIDTH'(y_out_im);
  end

  // Stage with twiddles 1 and +j, one per tributary
  localparam int QUARTER = STAGES - 1;
  localparam int QUARTER_IN = IN_WIDTH + QUARTER;

  logic [POSITION_WIDTH-1:0] quarter_position;

  always_ff @(posedge clk) begin
    quarter_position <= position + POSITION_WIDTH'(1 - stage_offset(QUARTER));
  end

  logic signed [LAST_WIDTH-1:0] last_re [2];
  logic signed [LAST_WIDTH-1:0] last_im [2];

  for (genvar t = 0; t < 2; t++) begin : g_tributary
    eng_fft_stage #(
      .POINTS        (POINTS),
      .STAGE         (QUARTER),
      .IN_WIDTH      (QUARTER_IN),
      .OUT_WIDTH     (LAST_WIDTH),
      .POSITION_WIDTH(POSITION_WIDTH),
      .INVERSE       (1'b1),
      .SWAP          (1'b0)
    ) u_stage (
      .clk     (clk),
      .position(quarter_position),
      .in_re   (link_re[t][QUARTER-1][QUARTER_IN-1:0]),
      .in_im   (link_im[t][QUARTER-1][QUARTER_IN-1:0]),
      .out_re  (last_re[t]),
      .out_im  (last_im[t])
    );

    // Last stage: only the difference branch holds kept samples (n >= POINTS/2)
    logic signed [LAST_WIDTH-1:0]       held_re;
    logic signed [LAST_WIDTH-1:0]       held_im;
    logic signed [DIFFERENCE_WIDTH-1:0] difference_re;
    logic signed [DIFFERENCE_WIDTH-1:0] difference_im;

    always_ff @(posedge clk) begin
      held_re <= last_re[t];
      held_im <= last_im[t];
      difference_re <= DIFFERENCE_WIDTH'(held_re) - DIFFERENCE_WIDTH'(last_re[t]);
      difference_im <= DIFFERENCE_WIDTH'(held_im) - DIFFERENCE_WIDTH'(last_im[t]);
    end

    // Round by 2 and saturate to the output width
    logic signed [ROUNDED_WIDTH-1:0] rounded_re;
    logic signed [ROUNDED_WIDTH-1:0] rounded_im;
    logic signed [OUT_WIDTH-1:0]     limited_re;
    logic signed [OUT_WIDTH-1:0]     limited_im;

    assign rounded_re = ROUNDED_WIDTH'((difference_re + DIFFERENCE_WIDTH'(2)) >>> 2);
    assign rounded_im = ROUNDED_WIDTH'((difference_im + DIFFERENCE_WIDTH'(2)) >>> 2);

    eng_saturate #(
      .IN_WIDTH (ROUNDED_WIDTH),
      .OUT_WIDTH(OUT_WIDTH)
    ) u_saturate_re (
      .value (rounded_re),
      .result(limited_re)
    );

    eng_saturate #(
      .IN_WIDTH (ROUNDED_WIDTH),
      .OUT_WIDTH(OUT_WIDTH)
    ) u_saturate_im (
      .value (rounded_im),
      .result(limited_im)
    );

    always_ff @(posedge clk) begin
      if (t == 0) begin
        kept_x_re <= limited_re;
        kept_x_im <= limited_im;
      end else begin
        kept_y_re <= limited_re;
        kept_y_im <= limited_im;
      end
    end
  end

endmodule
