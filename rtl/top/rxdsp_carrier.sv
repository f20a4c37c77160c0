// Carrier recovery, Alamouti combining and soft bits
module rxdsp_carrier
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   sym_valid,
  input  logic [15:0]            sym_u,
  input  logic [15:0]            sym_v,
  input  logic [2:0]             sym_engine,
  input  logic [OFFSET_BITS-1:0] sym_tag,
  input  logic                   sym_first,
  input  logic                   sym_last,
  input  logic                   sym_restart,
  input  logic [4:0]             kp_shift,
  input  logic [4:0]             ki_shift,
  input  logic [4:0]             kd_shift,
  input  logic [2:0]             sb_shift,
  input  logic [19:0]            freq_init,
  output logic [15:0]            fec_word,
  output logic                   fec_word_valid,
  output logic [19:0]            round_nu,
  output logic                   round_nu_valid
);

  localparam logic signed [19:0] NuMax = 20'sh7FFFF;
  localparam logic signed [19:0] NuMin = -20'sh80000;

  // Clamp a sum to the 20-bit frequency range
  function automatic logic signed [19:0] saturate20(input logic signed [21:0] value);
    if (value > 22'(NuMax)) begin
      return NuMax;
    end
    if (value < 22'(NuMin)) begin
      return NuMin;
    end
    return value[19:0];
  endfunction

  // Add error * 2^k to a 20-bit value with saturation, where below marks the bits under k and
  // beyond means k >= 20. A single-bit step only toggles the run of bits that the carry passes.
  function automatic logic signed [19:0] step_saturate(input logic signed [19:0] value, input logic signed [1:0] error,
                                                       input logic [19:0] below, input logic beyond);
    logic        up;
    logic        down;
    logic [19:0] propagate;
    logic [19:0] reach;
    logic [19:0] toggle;
    up = error == 2'sd1;
    down = error == -2'sd1;
    propagate = (up ? value : ~value) | below;
    reach[0] = 1'b1;
    for (int i = 1; i < 20; i++) begin
      reach[i] = reach[i-1] & propagate[i-1];
    end
    toggle = reach & ~below & {20{up | down}};
    if (up && (beyond || (toggle[19] && !value[19]))) begin
      return NuMax;
    end
    if (down && (beyond || (toggle[19] && value[19]))) begin
      return NuMin;
    end
    return value ^ toggle;
  endfunction

  // Return rnd(sum, 7) of a derotated part
  function automatic logic signed [8:0] round_derotated(input logic signed [16:0] sum);
    return 9'((sum + 17'sd64) >>> 7);
  endfunction

  // Return rnd(sum, 7) of a combined part
  function automatic logic signed [10:0] round_combined(input logic signed [17:0] sum);
    return 11'((sum + 18'sd64) >>> 7);
  endfunction

  // Return the soft value sat(rnd(value, shift), 4)
  function automatic logic [3:0] soft_value(input logic signed [10:0] value, input logic [2:0] shift);
    logic signed [11:0] rounded;
    logic signed [11:0] shifted;
    rounded = 12'(value);
    if (shift != 3'd0) begin
      rounded = rounded + (12'sd1 <<< (shift - 3'd1));
    end
    shifted = rounded >>> shift;
    if (shifted > 12'sd7) begin
      return 4'h7;
    end
    if (shifted < -12'sd8) begin
      return 4'h8;
    end
    return shifted[3:0];
  endfunction

  // Return sgn3(im(b conj(csgn3(b)))) of a combined symbol
  function automatic logic signed [1:0] quadrant_error(input logic signed [10:0] real_part,
                                                       input logic signed [10:0] imag_part);
    logic signed [11:0] real_term;
    logic signed [11:0] imag_term;
    logic signed [12:0] difference;
    real_term = '0;
    imag_term = '0;
    if (real_part > 11'sd0) begin
      real_term = 12'(imag_part);
    end else if (real_part < 11'sd0) begin
      real_term = -12'(imag_part);
    end
    if (imag_part > 11'sd0) begin
      imag_term = 12'(real_part);
    end else if (imag_part < 11'sd0) begin
      imag_term = -12'(real_part);
    end
    difference = 13'(real_term) - 13'(imag_term);
    if (difference > 13'sd0) begin
      return 2'sd1;
    end
    if (difference < 13'sd0) begin
      return -2'sd1;
    end
    return 2'sd0;
  endfunction

  // Input stage and loop state
  logic        [OFFSET_BITS-1:0] previous_tag;
  logic               tag_known;
  logic signed [4:0]  tag_difference;
  logic               tag_changed;
  logic               block_negate;
  logic signed [19:0] nu;
  logic signed [19:0] nu_ahead;
  logic        [19:0] phi;
  logic signed [1:0]  error_pending;
  logic signed [1:0]  error_due;
  logic signed [1:0]  error_ahead;
  logic        [19:0] ki_below;
  logic               ki_beyond;
  logic        [19:0] kp_below;
  logic        [19:0] kp_bit;
  logic signed [19:0] nu_stepped;
  logic signed [19:0] nu_retagged;
  logic signed [19:0] nu_next;
  logic signed [19:0] nu_ahead_next;
  logic        [19:0] phi_step;
  logic        [19:0] phi_partial;
  logic        [19:0] phi_carry;
  logic        [19:0] phi_sum;
  logic        [19:0] phi_next;

  // Derotation stages
  logic               stage1_valid;
  logic               stage1_first;
  logic               stage1_restart;
  logic               stage1_last;
  logic               stage1_negate;
  logic        [15:0] stage1_u;
  logic        [15:0] stage1_v;
  logic        [9:0]  derotate_angle;
  logic signed [7:0]  derotate_cosine;
  logic signed [7:0]  derotate_sine;

  logic               stage2_valid;
  logic               stage2_first;
  logic               stage2_restart;
  logic signed [7:0]  stage2_u_real;
  logic signed [7:0]  stage2_u_imag;
  logic signed [7:0]  stage2_v_real;
  logic signed [7:0]  stage2_v_imag;
  logic signed [7:0]  stage2_cosine;
  logic signed [7:0]  stage2_sine;

  logic               stage3_valid;
  logic               stage3_first;
  logic               stage3_restart;
  logic signed [14:0] stage3_u_real_cosine;
  logic signed [14:0] stage3_u_imag_sine;
  logic signed [14:0] stage3_u_imag_cosine;
  logic signed [14:0] stage3_u_real_sine;
  logic signed [14:0] stage3_v_real_cosine;
  logic signed [14:0] stage3_v_imag_sine;
  logic signed [14:0] stage3_v_imag_cosine;
  logic signed [14:0] stage3_v_real_sine;

  // Pair metric stages
  logic               stage4_valid;
  logic               stage4_first;
  logic               stage4_restart;
  logic signed [8:0]  stage4_x_real;
  logic signed [8:0]  stage4_x_imag;
  logic signed [8:0]  stage4_y_real;
  logic signed [8:0]  stage4_y_imag;
  logic signed [8:0]  previous_x_real;
  logic signed [8:0]  previous_x_imag;
  logic signed [8:0]  previous_y_real;
  logic signed [8:0]  previous_y_imag;

  logic               stage5_valid;
  logic               stage5_first;
  logic               stage5_restart;
  logic        [3:0][8:0] metric_left;
  logic        [3:0][8:0] real_right;
  logic        [3:0][8:0] imag_right;
  logic        [18:0] real_sum;
  logic        [18:0] real_carry;
  logic        [18:0] imag_sum;
  logic        [18:0] imag_carry;
  logic        [18:0] stage5_real_sum;
  logic        [18:0] stage5_real_carry;
  logic        [18:0] stage5_imag_sum;
  logic        [18:0] stage5_imag_carry;
  logic signed [9:0]  stage5_a1_real;
  logic signed [9:0]  stage5_a1_imag;
  logic signed [9:0]  stage5_a2_real;
  logic signed [9:0]  stage5_a2_imag;

  // Pairing stage
  logic               stage6_valid;
  logic               stage6_first;
  logic               stage6_restart;
  logic signed [18:0] stage6_g_real;
  logic signed [18:0] stage6_g_imag;
  logic signed [9:0]  stage6_a1_real;
  logic signed [9:0]  stage6_a1_imag;
  logic signed [9:0]  stage6_a2_real;
  logic signed [9:0]  stage6_a2_imag;
  logic        [24:0] metric_current;
  logic signed [26:0] metric_excess;
  logic        [24:0] current_base;
  logic signed [26:0] excess_base;
  logic        [17:0] real_term;
  logic        [17:0] imag_term;
  logic               real_negative;
  logic               imag_negative;
  logic        [24:0] current_real;
  logic        [24:0] current_imag;
  logic        [24:0] current_partial;
  logic        [24:0] current_carry;
  logic        [24:0] current_sum;
  logic        [26:0] excess_real;
  logic        [26:0] excess_imag;
  logic        [26:0] excess_partial;
  logic        [26:0] excess_carry;
  logic signed [26:0] excess_next;
  logic signed [28:0] excess_scaled;
  logic signed [28:0] current_scaled;
  logic               pair_switch;
  logic               previous_started;
  logic               drop_symbol;
  logic               start_pair;
  logic               end_pair;
  logic signed [1:0]  loop_error;
  logic        [15:0] psi;
  logic        [9:0]  psi_angle;
  logic signed [7:0]  psi_cosine;
  logic signed [7:0]  psi_sine;

  // Combining stages
  logic               combine_first;
  logic               combine_second;
  logic               combine_third;
  logic               combine_fourth;
  logic signed [9:0]  combine_real;
  logic signed [9:0]  combine_imag;
  logic signed [9:0]  combine_next_real;
  logic signed [9:0]  combine_next_imag;
  logic signed [7:0]  combine_cosine;
  logic signed [7:0]  combine_sine;
  logic signed [16:0] combine_real_cosine;
  logic signed [16:0] combine_imag_sine;
  logic signed [16:0] combine_imag_cosine;
  logic signed [16:0] combine_real_sine;
  logic signed [17:0] combined_real_sum;
  logic signed [17:0] combined_imag_sum;
  logic signed [10:0] b1_real;
  logic signed [10:0] b1_imag;
  logic signed [10:0] b2_real;
  logic signed [10:0] b2_imag;
  logic signed [10:0] soft_real;
  logic signed [10:0] soft_imag;
  logic        [7:0]  soft_first;
  logic signed [1:0]  error_first;
  logic signed [1:0]  error_part;
  logic signed [2:0]  differential_error;
  logic signed [2:0]  differential_wait;
  logic signed [2:0]  differential_due;

  // Measure the tag change against the previous symbol
  assign tag_difference = (sym_restart || !tag_known) ? 5'sd0 : 5'(signed'(sym_tag)) - 5'(signed'(previous_tag));
  assign tag_changed = tag_difference != 5'sd0;
  assign block_negate = sym_tag[0] & sym_engine[0];

  // Decode the loop shifts into the bits below the step and the step bit
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      ki_below[i] = 5'(i) < ki_shift;
      kp_below[i] = 5'(i) < kp_shift;
      kp_bit[i] = 5'(i) == kp_shift;
    end
  end

  assign ki_beyond = ki_shift >= 5'd20;

  // Apply the correction due after the previous symbol, or this symbol's tag change
  assign error_ahead = error_pending | error_due;
  assign nu_stepped = step_saturate(nu, error_pending, ki_below, ki_beyond);
  assign nu_retagged = saturate20(22'(nu_ahead) - (22'(tag_difference) <<< BIN_STEP_BITS));
  assign nu_next = tag_changed ? nu_retagged : nu_stepped;

  // Precompute nu after this symbol's own correction, for a tag change in the next symbol. Tags change
  // only at the first symbol of a round, so a tag change never needs this value after a tag change.
  assign nu_ahead_next = step_saturate(nu, error_ahead, ki_below, ki_beyond);

  // Advance the phase by nu and the proportional correction, then turn it for the tag change.
  // The reset value -freq_init cancels the advance before the first symbol, so that it sees phi = 0.
  assign phi_step = (error_pending == 2'sd1) ? kp_bit : ((error_pending == -2'sd1) ? ~kp_below : '0);
  assign phi_partial = phi ^ nu ^ phi_step;
  assign phi_carry = {(phi[18:0] & nu[18:0]) | (phi[18:0] & phi_step[18:0]) | (nu[18:0] & phi_step[18:0]), 1'b0};
  assign phi_sum = phi_partial + phi_carry;
  assign phi_next = {phi_sum[19] ^ tag_difference[0], phi_sum[18:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_tag <= '0;
      tag_known <= 1'b0;
      nu <= freq_init;
      nu_ahead <= freq_init;
      phi <= -freq_init;
      error_pending <= '0;
    end else if (run && sym_valid) begin
      previous_tag <= sym_tag;
      tag_known <= 1'b1;
      nu <= nu_next;
      nu_ahead <= nu_ahead_next;
      phi <= phi_next;
      error_pending <= error_due;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
    end else if (run) begin
      stage1_valid <= sym_valid;
      stage1_last <= sym_valid & sym_last;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage1_first <= sym_first;
      stage1_restart <= sym_restart;
      stage1_negate <= block_negate;
      stage1_u <= sym_u;
      stage1_v <= sym_v;
    end
  end

  assign round_nu = nu_ahead;
  assign round_nu_valid = stage1_last;

  // Look up the derotation; a half turn of the angle applies the block sign. The angle is held at
  // zero without a symbol, which keeps the table quiet and stops synthesis from merging the phi
  // register into the table's read port, which would put the table on the phi recurrence.
  assign derotate_angle = stage1_valid ? {phi[19] ^ stage1_negate, phi[18:10]} : '0;

  rxdsp_sincos u_derotate_table (
    .angle (derotate_angle),
    .cosine(derotate_cosine),
    .sine  (derotate_sine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (run) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage2_first <= stage1_first;
      stage2_restart <= stage1_restart;
      stage2_u_real <= stage1_u[7:0];
      stage2_u_imag <= stage1_u[15:8];
      stage2_v_real <= stage1_v[7:0];
      stage2_v_imag <= stage1_v[15:8];
      stage2_cosine <= derotate_cosine;
      stage2_sine <= derotate_sine;
    end
  end

  // Derotation products; the sums of the next stage give x = rnd(u (c - js), 7) and y = rnd(v (c - js), 7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (run) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage3_first <= stage2_first;
      stage3_restart <= stage2_restart;
      stage3_u_real_cosine <= 15'(stage2_u_real * stage2_cosine);
      stage3_u_imag_sine <= 15'(stage2_u_imag * stage2_sine);
      stage3_u_imag_cosine <= 15'(stage2_u_imag * stage2_cosine);
      stage3_u_real_sine <= 15'(stage2_u_real * stage2_sine);
      stage3_v_real_cosine <= 15'(stage2_v_real * stage2_cosine);
      stage3_v_imag_sine <= 15'(stage2_v_imag * stage2_sine);
      stage3_v_imag_cosine <= 15'(stage2_v_imag * stage2_cosine);
      stage3_v_real_sine <= 15'(stage2_v_real * stage2_sine);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (run) begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage4_first <= stage3_first;
      stage4_restart <= stage3_restart;
      stage4_x_real <= round_derotated(17'(stage3_u_real_cosine) + 17'(stage3_u_imag_sine));
      stage4_x_imag <= round_derotated(17'(stage3_u_imag_cosine) - 17'(stage3_u_real_sine));
      stage4_y_real <= round_derotated(17'(stage3_v_real_cosine) + 17'(stage3_v_imag_sine));
      stage4_y_imag <= round_derotated(17'(stage3_v_imag_cosine) - 17'(stage3_v_real_sine));
    end
  end

  // Keep the previous symbol for the metric and the combiner
  always_ff @(posedge clk) begin
    if (run && stage4_valid) begin
      previous_x_real <= stage4_x_real;
      previous_x_imag <= stage4_x_imag;
      previous_y_real <= stage4_y_real;
      previous_y_imag <= stage4_y_imag;
    end
  end

  // Metric products of g = x1 y2 - y1 x2 in carry-save form, and the combiner inputs a1 = x1 + conj(y2), a2 = y1 - conj(x2)
  assign metric_left = {previous_y_imag, previous_y_real, previous_x_imag, previous_x_real};
  assign real_right = {stage4_x_imag, stage4_x_real, stage4_y_imag, stage4_y_real};
  assign imag_right = {stage4_x_real, stage4_x_imag, stage4_y_real, stage4_y_imag};

  rxdsp_product_sum #(
    .TERMS             (4),
    .MULTIPLICAND_WIDTH(9),
    .MULTIPLIER_WIDTH  (9),
    .WIDTH             (19)
  ) u_metric_real (
    .multiplicand(metric_left),
    .multiplier  (real_right),
    .negate      (4'b0110),
    .sum         (real_sum),
    .carry       (real_carry)
  );

  rxdsp_product_sum #(
    .TERMS             (4),
    .MULTIPLICAND_WIDTH(9),
    .MULTIPLIER_WIDTH  (9),
    .WIDTH             (19)
  ) u_metric_imag (
    .multiplicand(metric_left),
    .multiplier  (imag_right),
    .negate      (4'b1100),
    .sum         (imag_sum),
    .carry       (imag_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else if (run) begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage5_first <= stage4_first;
      stage5_restart <= stage4_restart;
      stage5_real_sum <= real_sum;
      stage5_real_carry <= real_carry;
      stage5_imag_sum <= imag_sum;
      stage5_imag_carry <= imag_carry;
      stage5_a1_real <= 10'(previous_x_real) + 10'(stage4_y_real);
      stage5_a1_imag <= 10'(previous_x_imag) - 10'(stage4_y_imag);
      stage5_a2_real <= 10'(previous_y_real) - 10'(stage4_x_real);
      stage5_a2_imag <= 10'(previous_y_imag) + 10'(stage4_x_imag);
    end
  end

  // Resolve the metric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else if (run) begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage6_first <= stage5_first;
      stage6_restart <= stage5_restart;
      stage6_g_real <= stage5_real_sum + stage5_real_carry;
      stage6_g_imag <= stage5_imag_sum + stage5_imag_carry;
      stage6_a1_real <= stage5_a1_real;
      stage6_a1_imag <= stage5_a1_imag;
      stage6_a2_real <= stage5_a2_real;
      stage6_a2_imag <= stage5_a2_imag;
    end
  end

  // Compare the pair phases of the round that has just ended. M_alt > M_cur + (M_cur >> 2) is
  // 4 M_alt > 5 M_cur, kept as 4 (M_alt - M_cur) > M_cur so that the compare needs no adder.
  assign excess_scaled = 29'(metric_excess) <<< 2;
  assign current_scaled = 29'(metric_current);
  assign pair_switch = excess_scaled > current_scaled;

  // Pairing: a restart starts a pair, the first symbol of a round may be dropped, otherwise roles alternate
  assign drop_symbol = stage6_first & ~stage6_restart & pair_switch;
  assign start_pair = stage6_restart | (~drop_symbol & ~previous_started);
  assign end_pair = stage6_valid & ~stage6_restart & ~drop_symbol & previous_started;
  assign loop_error = {stage6_g_imag[18], stage6_g_imag != 19'sd0};

  // Split |re g| + |im g| into ones' complement magnitudes and their carries
  assign real_negative = stage6_g_real[18];
  assign imag_negative = stage6_g_imag[18];
  assign real_term = 18'(stage6_g_real ^ {19{real_negative}});
  assign imag_term = 18'(stage6_g_imag ^ {19{imag_negative}});

  // Add the metric to M_cur if the previous symbol started a pair, else to M_alt; a round starts both at zero
  assign current_base = stage6_first ? 25'd0 : metric_current;
  assign excess_base = stage6_first ? 27'sd0 : metric_excess;

  // Both sums take one carry-save level and one carry-propagate adder, the two carries of the
  // magnitudes entering at the free low bit and at the carry input.
  assign current_real = 25'(real_term);
  assign current_imag = 25'(imag_term);
  assign current_partial = current_base ^ current_real ^ current_imag;
  assign current_carry = {(current_base[23:0] & current_real[23:0]) | (current_base[23:0] & current_imag[23:0]) | (current_real[23:0] & current_imag[23:0]),
                          real_negative};
  assign current_sum = current_partial + current_carry + 25'(imag_negative);

  assign excess_real = 27'(real_term) ^ {27{previous_started}};
  assign excess_imag = 27'(imag_term) ^ {27{previous_started}};
  assign excess_partial = excess_base ^ excess_real ^ excess_imag;
  assign excess_carry = {(excess_base[25:0] & excess_real[25:0]) | (excess_base[25:0] & excess_imag[25:0]) | (excess_real[25:0] & excess_imag[25:0]),
                         real_negative ^ previous_started};
  assign excess_next = excess_partial + excess_carry + 27'(imag_negative ^ previous_started);

  // Step psi by the differential error of the pair that ended seven symbols before this one; the
  // delay line below the combiner holds that error until this symbol passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_current <= '0;
      metric_excess <= '0;
      previous_started <= 1'b0;
      psi <= '0;
    end else if (run && stage6_valid) begin
      metric_current <= (stage6_restart || !previous_started) ? current_base : current_sum;
      metric_excess <= stage6_restart ? excess_base : excess_next;
      previous_started <= start_pair;
      psi <= psi + (16'(differential_due) << kd_shift);
    end
  end

  // Send the loop error of a finished pair to the input stage, where it falls due 8 symbols later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_due <= '0;
    end else if (run) begin
      error_due <= end_pair ? loop_error : 2'sd0;
    end
  end

  // Look up the differential rotation for the pair that ends here, the angle gated as for the derotation
  assign psi_angle = stage6_valid ? psi[15:6] : '0;

  rxdsp_sincos u_combine_table (
    .angle (psi_angle),
    .cosine(psi_cosine),
    .sine  (psi_sine)
  );

  // Combine b1 = rnd(a1 (c - js), 7) in one cycle and b2 = rnd(a2 (c + js), 7) in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_first <= 1'b0;
      combine_second <= 1'b0;
      combine_third <= 1'b0;
      combine_fourth <= 1'b0;
    end else if (run) begin
      combine_first <= end_pair;
      combine_second <= combine_first;
      combine_third <= combine_second;
      combine_fourth <= combine_third;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (end_pair) begin
        combine_real <= stage6_a1_real;
        combine_imag <= stage6_a1_imag;
        combine_next_real <= stage6_a2_real;
        combine_next_imag <= stage6_a2_imag;
        combine_cosine <= psi_cosine;
        combine_sine <= psi_sine;
      end else if (combine_first) begin
        combine_real <= combine_next_real;
        combine_imag <= combine_next_imag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      combine_real_cosine <= 17'(combine_real * combine_cosine);
      combine_imag_sine <= 17'(combine_imag * combine_sine);
      combine_imag_cosine <= 17'(combine_imag * combine_cosine);
      combine_real_sine <= 17'(combine_real * combine_sine);
    end
  end

  assign combined_real_sum = combine_third ? 18'(combine_real_cosine) - 18'(combine_imag_sine) : 18'(combine_real_cosine) + 18'(combine_imag_sine);
  assign combined_imag_sum = combine_third ? 18'(combine_imag_cosine) + 18'(combine_real_sine) : 18'(combine_imag_cosine) - 18'(combine_real_sine);

  always_ff @(posedge clk) begin
    if (run) begin
      if (combine_second) begin
        b1_real <= round_combined(combined_real_sum);
        b1_imag <= round_combined(combined_imag_sum);
      end
      if (combine_third) begin
        b2_real <= round_combined(combined_real_sum);
        b2_imag <= round_combined(combined_imag_sum);
      end
    end
  end

  // Form the soft bits and quadrant error of b1 in one cycle and of b2 in the next
  assign soft_real = combine_fourth ? b2_real : b1_real;
  assign soft_imag = combine_fourth ? b2_imag : b1_imag;
  assign error_part = quadrant_error(soft_real, soft_imag);

  always_ff @(posedge clk) begin
    if (run && combine_third) begin
      soft_first <= {soft_value(soft_imag, sb_shift), soft_value(soft_real, sb_shift)};
      error_first <= error_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_word_valid <= 1'b0;
      differential_error <= '0;
      differential_wait <= '0;
      differential_due <= '0;
    end else if (run) begin
      fec_word_valid <= combine_fourth;
      differential_error <= combine_fourth ? 3'(error_first) - 3'(error_part) : 3'sd0;
      differential_wait <= differential_error;
      differential_due <= differential_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (run && combine_fourth) begin
      fec_word <= {soft_value(soft_imag, sb_shift), soft_value(soft_real, sb_shift), soft_first};
    end
  end

endmodule
