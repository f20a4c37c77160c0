// Sign-sign gradient
module eng_gradient #(
  parameter int KEPT = 16,
  parameter int POSITION_WIDTH = 6,
  parameter int SAMPLE_WIDTH = 8,
  parameter int X_WIDTH = 12,
  parameter int SIGN_DELAY = 150,
  parameter int KEPT_OFFSET = 240,
  parameter int GRAD_OFFSET = 343
) (
  input  logic                           clk,
  input  logic                           parity,
  input  logic [15:0]                    radius,
  input  logic signed [X_WIDTH-1:0]      band_x_re,
  input  logic signed [X_WIDTH-1:0]      band_x_im,
  input  logic signed [X_WIDTH-1:0]      band_y_re,
  input  logic signed [X_WIDTH-1:0]      band_y_im,
  input  logic [POSITION_WIDTH-1:0]      kept_position,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_x_re,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_x_im,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_y_re,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_y_im,
  input  logic [POSITION_WIDTH-1:0]      grad_position,
  output logic [15:0]                    grad
);

  function automatic int bits_of(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // Reverse the low bits of a value
  function automatic int reverse(int value, int bits);
    int result;
    result = 0;
    for (int b = 0; b < bits; b++) begin
      if (((value >> b) & 1) != 0) begin
        result = result | (1 << (bits - 1 - b));
      end
    end
    return result;
  endfunction

  localparam int SYMBOLS = KEPT / 2;
  localparam int SYMBOL_BITS = bits_of(SYMBOLS);
  localparam int DFT_BITS = bits_of(KEPT);
  localparam int TERMS = KEPT / 4;
  localparam int TERM_BITS = bits_of(TERMS);
  localparam int ROUND = 2 ** POSITION_WIDTH;
  localparam int ERROR_LATENCY = 3;
  localparam int SPECTRUM_OFFSET = GRAD_OFFSET - 2 * KEPT;
  localparam int SQUARE_WIDTH = 2 * SAMPLE_WIDTH + 2;

  // Ternary values are 2-bit two's complement: 00 zero, 01 +1, 11 -1
  function automatic logic [1:0] ternary_product(logic [1:0] a, logic [1:0] b);
    if (a[0] && b[0]) begin
      return {a[1] ^ b[1], 1'b1};
    end
    return 2'b00;
  endfunction

  function automatic logic [1:0] ternary_sign(logic signed [2:0] value);
    return {value[2], value != 0};
  endfunction

  // Input bin signs, held until the gradient of their block
  logic [7:0] band_signs;
  logic [7:0] held_signs;

  assign band_signs = {band_y_im[X_WIDTH-1], band_y_im != 0,
                       band_y_re[X_WIDTH-1], band_y_re != 0,
                       band_x_im[X_WIDTH-1], band_x_im != 0,
                       band_x_re[X_WIDTH-1], band_x_re != 0};

  eng_delay #(
    .WIDTH(8),
    .DEPTH(SIGN_DELAY)
  ) u_sign_delay (
    .clk     (clk),
    .in_data (band_signs),
    .out_data(held_signs)
  );

  // Symbol centres leave at odd kept positions; y follows x one cycle later
  logic signed [SAMPLE_WIDTH-1:0] late_y_re;
  logic signed [SAMPLE_WIDTH-1:0] late_y_im;
  logic signed [SAMPLE_WIDTH-1:0] centre [2];

  always_ff @(posedge clk) begin
    late_y_re <= kept_y_re;
    late_y_im <= kept_y_im;
  end

  assign centre[0] = kept_position[0] ? kept_x_re : late_y_re;
  assign centre[1] = kept_position[0] ? kept_x_im : late_y_im;

  // Step 1: squares of both parts in carry-save form, negated
  logic [SQUARE_WIDTH-1:0] square_sum [2];
  logic [SQUARE_WIDTH-1:0] square_carry [2];
  logic [1:0]              centre_sign [2];

  for (genvar part = 0; part < 2; part++) begin : g_square
    localparam int ROWS = (SAMPLE_WIDTH + 1) / 2 + 1;

    logic [ROWS*SQUARE_WIDTH-1:0] rows;
    logic [SQUARE_WIDTH-1:0]      sum;
    logic [SQUARE_WIDTH-1:0]      carry;

    eng_booth_rows #(
      .A_WIDTH(SAMPLE_WIDTH),
      .B_WIDTH(SAMPLE_WIDTH),
      .P_WIDTH(SQUARE_WIDTH),
      .ROWS   (ROWS)
    ) u_rows (
      .multiplicand(centre[part]),
      .multiplier  (centre[part]),
      .negate      (1'b1),
      .rows        (rows)
    );

    eng_csa_tree #(
      .ROWS (ROWS),
      .WIDTH(SQUARE_WIDTH)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      square_sum[part] <= sum;
      square_carry[part] <= carry;
      centre_sign[part] <= {centre[part][SAMPLE_WIDTH-1], centre[part] != 0};
    end
  end

  // Step 2: R - I^2 - Q^2 in carry-save form
  logic [SQUARE_WIDTH-1:0] margin_next_sum;
  logic [SQUARE_WIDTH-1:0] margin_next_carry;
  logic [SQUARE_WIDTH-1:0] margin_sum;
  logic [SQUARE_WIDTH-1:0] margin_carry;
  logic [1:0]              margin_sign [2];

  eng_csa_tree #(
    .ROWS (5),
    .WIDTH(SQUARE_WIDTH)
  ) u_margin_tree (
    .rows ({square_carry[1], square_sum[1], square_carry[0], square_sum[0], SQUARE_WIDTH'(radius)}),
    .sum  (margin_next_sum),
    .carry(margin_next_carry)
  );

  always_ff @(posedge clk) begin
    margin_sum <= margin_next_sum;
    margin_carry <= margin_next_carry;
    margin_sign[0] <= centre_sign[0];
    margin_sign[1] <= centre_sign[1];
  end

  // Step 3: eps = sgn3(R - |y|^2) csgn3(y), im in bits 3:2
  logic [SQUARE_WIDTH-1:0] margin;
  logic [1:0]              modulus_sign;
  logic [3:0]              error;

  assign margin = margin_sum + margin_carry;
  assign modulus_sign = {margin[SQUARE_WIDTH-1], margin != 0};

  always_ff @(posedge clk) begin
    error <= {ternary_product(modulus_sign, margin_sign[1]), ternary_product(modulus_sign, margin_sign[0])};
  end

  // Store the errors of two blocks; a block's bank is the parity of its start round
  logic [POSITION_WIDTH-1:0] error_position;
  logic                      write_bank;
  logic [POSITION_WIDTH-1:0] spectrum_position;
  logic                      read_bank;
  logic [3:0]                errors [2][2][SYMBOLS];

  assign error_position = kept_position - POSITION_WIDTH'(ERROR_LATENCY);
  assign write_bank = parity ^ 1'((KEPT_OFFSET + ERROR_LATENCY + int'(error_position)) / ROUND);
  assign spectrum_position = grad_position + POSITION_WIDTH'(2 * KEPT);
  assign read_bank = parity ^ 1'((SPECTRUM_OFFSET + int'(spectrum_position)) / ROUND);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar a = 0; a < 2; a++) begin : g_tributary
      for (genvar m = 0; m < SYMBOLS; m++) begin : g_symbol
        localparam logic [POSITION_WIDTH-1:0] SLOT = POSITION_WIDTH'(2 * reverse(m, SYMBOL_BITS) + 1 + a);

        logic [3:0] value;

        always_ff @(posedge clk) begin
          if (error_position == SLOT && write_bank == 1'(bank)) begin
            value <= error;
          end
        end

        assign errors[bank][a][m] = value;
      end
    end
  end

  // Spectrum of tributary c / KEPT at bin c mod KEPT in spectrum cycle c < 2 KEPT, which ends as the
  // output starts. With P = KEPT points, T = P / 4 terms and k = k0 + T l:
  // F[k] = sum over r < T of (-j)^(r l) W_P^(r k0) (eps[r] + (-j)^k eps[r + T])
  logic                tributary;
  logic [DFT_BITS-1:0] bin;
  logic [1:0]          low;

  assign tributary = spectrum_position[DFT_BITS];
  assign bin = spectrum_position[DFT_BITS-1:0];
  assign low = bin[1:0];

  // Step 1: fold the symbols T apart
  logic signed [2:0]    folded_re [TERMS];
  logic signed [2:0]    folded_im [TERMS];
  logic [TERM_BITS-1:0] folded_low;
  logic [1:0]           folded_high;
  logic [DFT_BITS+1:0]  folded_index;

  for (genvar r = 0; r < TERMS; r++) begin : g_fold
    logic [3:0]        first;
    logic [3:0]        second;
    logic signed [2:0] first_re;
    logic signed [2:0] first_im;
    logic signed [2:0] second_re;
    logic signed [2:0] second_im;
    logic signed [2:0] turned_re;
    logic signed [2:0] turned_im;

    assign first = errors[read_bank][tributary][r];
    assign second = errors[read_bank][tributary][r+TERMS];
    assign first_re = 3'(signed'(first[1:0]));
    assign first_im = 3'(signed'(first[3:2]));
    assign second_re = 3'(signed'(second[1:0]));
    assign second_im = 3'(signed'(second[3:2]));

    // Turn the second symbol by (-j)^k
    always_comb begin
      case (low)
        2'd0: begin
          turned_re = second_re;
          turned_im = second_im;
        end
        2'd1: begin
          turned_re = second_im;
          turned_im = -second_re;
        end
        2'd2: begin
          turned_re = -second_re;
          turned_im = -second_im;
        end
        default: begin
          turned_re = -second_im;
          turned_im = second_re;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      folded_re[r] <= first_re + turned_re;
      folded_im[r] <= first_im + turned_im;
    end
  end

  always_ff @(posedge clk) begin
    folded_low <= bin[TERM_BITS-1:0];
    folded_high <= bin[DFT_BITS-1:DFT_BITS-2];
    folded_index <= spectrum_position[DFT_BITS+1:0];
  end

  // Step 2: multiply by W_P^(r k0) = W16^(r k0 16 / P) = c - js at scale 64
  function automatic int twiddle_cos(int t);
    case (t % 16)
      0: return 64;
      1: return 59;
      2: return 45;
      3: return 24;
      4: return 0;
      5: return -24;
      6: return -45;
      7: return -59;
      8: return -64;
      9: return -59;
      10: return -45;
      11: return -24;
      12: return 0;
      13: return 24;
      14: return 45;
      default: return 59;
    endcase
  endfunction

  function automatic int twiddle_sin(int t);
    return twiddle_cos(t + 12);
  endfunction

  localparam int TERM_WIDTH = 10;

  logic signed [TERM_WIDTH-1:0] term_re [TERMS];
  logic signed [TERM_WIDTH-1:0] term_im [TERMS];
  logic [1:0]                   term_high;
  logic [DFT_BITS+1:0]          term_index;

  for (genvar r = 0; r < TERMS; r++) begin : g_term
    logic signed [TERM_WIDTH-1:0] cu;
    logic signed [TERM_WIDTH-1:0] sv;
    logic signed [TERM_WIDTH-1:0] cv;
    logic signed [TERM_WIDTH-1:0] su;

    // Look up the products of the small folded parts with this term's constants
    always_comb begin
      cu = '0;
      sv = '0;
      cv = '0;
      su = '0;
      for (int k0 = 0; k0 < TERMS; k0++) begin
        for (int value = -2; value <= 2; value++) begin
          if (folded_low == TERM_BITS'(k0) && folded_re[r] == 3'(value)) begin
            cu = TERM_WIDTH'(twiddle_cos(r * k0 * 16 / KEPT) * value);
            su = TERM_WIDTH'(twiddle_sin(r * k0 * 16 / KEPT) * value);
          end
          if (folded_low == TERM_BITS'(k0) && folded_im[r] == 3'(value)) begin
            cv = TERM_WIDTH'(twiddle_cos(r * k0 * 16 / KEPT) * value);
            sv = TERM_WIDTH'(twiddle_sin(r * k0 * 16 / KEPT) * value);
          end
        end
      end
    end

    // (c - js)(u + jv) = (cu + sv) + j(cv - su)
    always_ff @(posedge clk) begin
      term_re[r] <= cu + sv;
      term_im[r] <= cv - su;
    end
  end

  always_ff @(posedge clk) begin
    term_high <= folded_high;
    term_index <= folded_index;
  end

  // Step 3: add the terms turned by (-j)^(r l) and keep the signs
  localparam int F_WIDTH = TERM_WIDTH + 2;

  logic [1:0] spectrum_sign [2];

  for (genvar part = 0; part < 2; part++) begin : g_spectrum
    logic [(TERMS+1)*F_WIDTH-1:0] rows;
    logic [TERMS-1:0]             inverted;
    logic [F_WIDTH-1:0]           correction;
    logic [F_WIDTH-1:0]           sum;
    logic [F_WIDTH-1:0]           carry;
    logic [F_WIDTH-1:0]           total;

    // Part 0 of (-j)^n T is re, im, -re, -im; part 1 is im, -re, -im, re
    for (genvar r = 0; r < TERMS; r++) begin : g_term
      logic [1:0]                   turn;
      logic signed [TERM_WIDTH-1:0] chosen;

      assign turn = 2'(r) * term_high + 2'(part);
      assign chosen = turn[0] ? term_im[r] : term_re[r];
      assign inverted[r] = turn[1];
      assign rows[F_WIDTH*r +: F_WIDTH] = F_WIDTH'(chosen) ^ {F_WIDTH{turn[1]}};
    end

    // Complete the two's-complement negations of the inverted terms
    always_comb begin
      correction = '0;
      for (int r = 0; r < TERMS; r++) begin
        correction = correction + F_WIDTH'(inverted[r]);
      end
    end

    assign rows[F_WIDTH*TERMS +: F_WIDTH] = correction;

    eng_csa_tree #(
      .ROWS (TERMS + 1),
      .WIDTH(F_WIDTH)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    assign total = sum + carry;
    assign spectrum_sign[part] = {total[F_WIDTH-1], total != 0};
  end

  // Hold the signs of F for the gradient round
  logic [3:0] spectrum [2][KEPT];

  for (genvar a = 0; a < 2; a++) begin : g_hold
    for (genvar k = 0; k < KEPT; k++) begin : g_bin
      logic [3:0] value;

      always_ff @(posedge clk) begin
        if (term_index == (DFT_BITS + 2)'(KEPT * a + k)) begin
          value <= {spectrum_sign[1], spectrum_sign[0]};
        end
      end

      assign spectrum[a][k] = value;
    end
  end

  // G_ab = csgn3(csgn3(E_a) conj(csgn3(X_b))) with E = (-1)^q F, re and im of hxx, hxy, hyx, hyy
  logic odd;

  assign odd = grad_position[0];

  for (genvar a = 0; a < 2; a++) begin : g_product
    logic [3:0] stored;
    logic [1:0] er;
    logic [1:0] ei;

    assign stored = spectrum[a][grad_position[DFT_BITS-1:0]];
    assign er = {stored[1] ^ (odd & stored[0]), stored[0]};
    assign ei = {stored[3] ^ (odd & stored[2]), stored[2]};

    for (genvar b = 0; b < 2; b++) begin : g_input
      logic [1:0]        xr;
      logic [1:0]        xi;
      logic signed [2:0] real_part;
      logic signed [2:0] imaginary_part;

      assign xr = held_signs[4*b+1:4*b];
      assign xi = held_signs[4*b+3:4*b+2];

      // E conj(X) = (er xr + ei xi) + j(ei xr - er xi)
      assign real_part = 3'(signed'(ternary_product(er, xr))) + 3'(signed'(ternary_product(ei, xi)));
      assign imaginary_part = 3'(signed'(ternary_product(ei, xr))) - 3'(signed'(ternary_product(er, xi)));

      assign grad[4*(2*a+b)+1:4*(2*a+b)] = ternary_sign(real_part);
      assign grad[4*(2*a+b)+3:4*(2*a+b)+2] = ternary_sign(imaginary_part);
    end
  end

endmodule
