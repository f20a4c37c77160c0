// Delay-feedback FFT pipeline
module eng_fft #(
  parameter int POINTS = 64,
  parameter int STAGES = 6,
  parameter int IN_WIDTH = 8,
  parameter int POSITION_WIDTH = 6,
  parameter bit INVERSE = 1'b0,
  parameter bit SWAP_FIRST = 1'b0,
  parameter int OUT_WIDTH = IN_WIDTH + 1 + STAGES
) (
  input  logic                        clk,
  input  logic [POSITION_WIDTH-1:0]   position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  // Cycles from a stage input to the next stage input
  function automatic int stage_latency(int stage);
    int span;
    span = POINTS >> stage;
    return span + 1 + ((span > 2) ? 2 : 0);
  endfunction

  function automatic int stage_offset(int stage);
    int total;
    total = 0;
    for (int s = 1; s < stage; s++) begin
      total = total + stage_latency(s);
    end
    return total;
  endfunction

  // Stage s input has IN_WIDTH + s bits (the first stage grows by two)
  logic signed [OUT_WIDTH-1:0] link_re [STAGES+1];
  logic signed [OUT_WIDTH-1:0] link_im [STAGES+1];

  assign link_re[0] = OUT_WIDTH'(in_re);
  assign link_im[0] = OUT_WIDTH'(in_im);

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int STAGE_IN = (s == 1) ? IN_WIDTH : IN_WIDTH + s;
    localparam int STAGE_OUT = IN_WIDTH + 1 + s;

    logic [POSITION_WIDTH-1:0]   stage_position;
    logic signed [STAGE_OUT-1:0] result_re;
    logic signed [STAGE_OUT-1:0] result_im;

    always_ff @(posedge clk) begin
      stage_position <= position + POSITION_WIDTH'(1 - stage_offset(s));
    end

    eng_fft_stage #(
      .POINTS        (POINTS),
      .STAGE         (s),
      .IN_WIDTH      (STAGE_IN),
      .OUT_WIDTH     (STAGE_OUT),
      .POSITION_WIDTH(POSITION_WIDTH),
      .INVERSE       (INVERSE),
      .SWAP          (SWAP_FIRST && s == 1)
    ) u_stage (
      .clk     (clk),
      .position(stage_position),
      .in_re   (link_re[s-1][STAGE_IN-1:0]),
      .in_im   (link_im[s-1][STAGE_IN-1:0]),
      .out_re  (result_re),
      .out_im  (result_im)
    );

    assign link_re[s] = OUT_WIDTH'(result_re);
    assign link_im[s] = OUT_WIDTH'(result_im);
  end

  assign out_re = link_re[STAGES];
  assign out_im = link_im[STAGES];

endmodule
