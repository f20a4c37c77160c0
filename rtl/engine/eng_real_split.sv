// Real-input split of the packed FFT
module eng_real_split #(
  parameter int POINTS = 64,
  parameter int POSITION_WIDTH = 6,
  parameter int Z_WIDTH = 15,
  parameter int X_WIDTH = 12,
  parameter int ODD_DELAY = 11,
  parameter int SHIFT = 3
) (
  input  logic                      clk,
  input  logic [POSITION_WIDTH-1:0] position,
  input  logic signed [Z_WIDTH-1:0] z_re,
  input  logic signed [Z_WIDTH-1:0] z_im,
  output logic signed [X_WIDTH-1:0] even_a_re,
  output logic signed [X_WIDTH-1:0] even_a_im,
  output logic signed [X_WIDTH-1:0] even_b_re,
  output logic signed [X_WIDTH-1:0] even_b_im,
  output logic signed [X_WIDTH-1:0] odd_a_re,
  output logic signed [X_WIDTH-1:0] odd_a_im,
  output logic signed [X_WIDTH-1:0] odd_b_re,
  output logic signed [X_WIDTH-1:0] odd_b_im
);

  localparam int BIN_WIDTH = POSITION_WIDTH + 1;
  localparam int DEPTH = POINTS / 4;

  // Bin k leaves the FFT at bitrev(k) ^ POINTS/2, odd bins first
  function automatic int bin_at(int slot);
    int unmasked;
    int result;
    unmasked = slot ^ (POINTS / 2);
    result = 0;
    for (int b = 0; b < POSITION_WIDTH; b++) begin
      if (((unmasked >> b) & 1) != 0) begin
        result = result | (1 << (POSITION_WIDTH - 1 - b));
      end
    end
    return result;
  endfunction

  // Bins k and -k share an octave of the output order, mirrored within it
  function automatic int octave_top(int slot);
    int unmasked;
    int top;
    unmasked = slot ^ (POINTS / 2);
    top = 0;
    for (int b = 0; b < POSITION_WIDTH; b++) begin
      if (((unmasked >> b) & 1) != 0) begin
        top = b;
      end
    end
    return top;
  endfunction

  function automatic bit pushes(int slot);
    int unmasked;
    int top;
    unmasked = slot ^ (POINTS / 2);
    top = octave_top(slot);
    return unmasked >= 2 && ((unmasked >> (top - 1)) & 1) == 0;
  endfunction

  // Decode the control of the next slot
  logic [POSITION_WIDTH-1:0] next_slot;
  logic                      push;
  logic                      self;
  logic [BIN_WIDTH-1:0]      bin;

  assign next_slot = position + POSITION_WIDTH'(1);

  always_ff @(posedge clk) begin
    push <= 1'b0;
    self <= 1'b0;
    bin <= '0;
    for (int slot = 0; slot < POINTS; slot++) begin
      if (next_slot == POSITION_WIDTH'(slot)) begin
        push <= pushes(slot);
        self <= (slot ^ (POINTS / 2)) < 2;
        bin <= BIN_WIDTH'(bin_at(slot));
      end
    end
  end

  // Mirror stack: push the first half of each octave, pop against the second
  // Odd entries are held inverted, as in the delay lines, to save an inverter per flop.
  logic [2*Z_WIDTH-1:0]      stack [DEPTH];
  logic signed [Z_WIDTH-1:0] top_re;
  logic signed [Z_WIDTH-1:0] top_im;

  always_ff @(posedge clk) begin
    if (push) begin
      stack[0] <= {z_im, z_re};
      for (int i = 1; i < DEPTH; i++) begin
        stack[i] <= ~stack[i-1];
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        stack[i] <= ~stack[i+1];
      end
    end
  end

  assign {top_im, top_re} = stack[0];

  // Pair the arriving bin with its mirror (or with itself at bins 0 and POINTS/2)
  logic signed [Z_WIDTH-1:0] pair_a_re;
  logic signed [Z_WIDTH-1:0] pair_a_im;
  logic signed [Z_WIDTH-1:0] pair_b_re;
  logic signed [Z_WIDTH-1:0] pair_b_im;
  logic [BIN_WIDTH-1:0]      pair_bin;

  always_ff @(posedge clk) begin
    pair_a_re <= z_re;
    pair_a_im <= z_im;
    pair_b_re <= self ? z_re : top_re;
    pair_b_im <= self ? z_im : top_im;
    pair_bin <= bin;
  end

  // X[k] of the arriving bin and X[-k] of its mirror (X[POINTS] at bin 0)
  logic signed [X_WIDTH-1:0] x_a_re;
  logic signed [X_WIDTH-1:0] x_a_im;
  logic signed [X_WIDTH-1:0] x_b_re;
  logic signed [X_WIDTH-1:0] x_b_im;

  eng_split_unit #(
    .Z_WIDTH  (Z_WIDTH),
    .X_WIDTH  (X_WIDTH),
    .LENGTH   (2 * POINTS),
    .BIN_WIDTH(BIN_WIDTH),
    .SHIFT    (SHIFT)
  ) u_unit (
    .clk  (clk),
    .za_re(pair_a_re),
    .za_im(pair_a_im),
    .zb_re(pair_b_re),
    .zb_im(pair_b_im),
    .bin  (pair_bin),
    .xa_re(x_a_re),
    .xa_im(x_a_im),
    .xb_re(x_b_re),
    .xb_im(x_b_im)
  );

  assign even_a_re = x_a_re;
  assign even_a_im = x_a_im;
  assign even_b_re = x_b_re;
  assign even_b_im = x_b_im;

  // Hold the odd bins back so that no band store entry lives past one round
  eng_delay #(
    .WIDTH(4 * X_WIDTH),
    .DEPTH(ODD_DELAY)
  ) u_odd_delay (
    .clk     (clk),
    .in_data ({x_b_im, x_b_re, x_a_im, x_a_re}),
    .out_data({odd_b_im, odd_b_re, odd_a_im, odd_a_re})
  );

endmodule
