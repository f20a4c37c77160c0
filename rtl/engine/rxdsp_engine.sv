// Receive DSP engine
module rxdsp_engine
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            deal_data,
  input  logic                   ctl_start,
  input  logic [OFFSET_BITS-1:0] ctl_offset,
  input  logic [1:0]             ctl_slot,
  input  logic [15:0]            ctl_radius,
  input  logic [79:0]            coef_data,
  output logic [15:0]            out_data,
  output logic [OFFSET_BITS-1:0] out_offset,
  output logic                   out_valid,
  output logic [15:0]            grad_data,
  output logic                   grad_valid,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int ROUND = ROUND_CYCLES;
  localparam int POINTS = FFT_POINTS;
  localparam int BINS = BAND_BINS;
  localparam int KEPT = KEPT_SAMPLES;
  localparam int POSITION_WIDTH = ROUND_BITS;
  localparam int STAGES = log2(POINTS);

  // Schedule, in engine cycles from ctl_start of a block (cycle 0). The band store reads
  // bin q = 0 in cycle 0 of round b+3, and coef_data of that cycle is registered in the next.
  localparam int BAND_READ = 3 * ROUND;

  // The FFT sends the odd bins first; they are split first and held back by ODD_DELAY.
  // Every band store entry then lives at most one round, which holds only when the
  // first split slot leads the first read by BAND_LEAD cycles, with no slack.
  localparam int ODD_DELAY = 11 * POINTS / 64;
  localparam int BAND_LEAD = POINTS - 2;
  localparam int SPLIT_LATENCY = 7;
  localparam int SPLIT_INPUT = BAND_READ + 1 - BAND_LEAD - SPLIT_LATENCY;
  localparam int BAND_WRITE = SPLIT_INPUT + SPLIT_LATENCY - 1;
  localparam int FFT_INPUT = SPLIT_INPUT - fft_latency(POINTS, STAGES);
  localparam int INPUT_DELAY = FFT_INPUT - 1;

  // Equalizer output and inverse FFT kept samples (KEPT_LATENCY); the output store keeps
  // each sample for at most one round only if kept position 0 is in cycle
  // 4R - KEPT + OUTPUT_LAG or the cycle after it
  localparam int IFFT_INPUT = BAND_READ + 4;
  localparam int KEPT_WINDOW = 4 * ROUND - KEPT + OUTPUT_LAG;
  localparam int KEPT_OUTPUT = (KEPT_LATENCY > KEPT_WINDOW) ? KEPT_LATENCY : KEPT_WINDOW;
  localparam int KEPT_DELAY = KEPT_OUTPUT - KEPT_LATENCY;

  // Gradient
  localparam int GRAD_LOAD = 5 * ROUND + GRADIENT_FIRST - 1;
  localparam int SIGN_DELAY = GRAD_LOAD - (BAND_READ + 1);

  // Port registers
  logic        reset_q;
  logic [15:0] deal_q;
  logic        start_q;
  logic [OFFSET_BITS-1:0] offset_q;
  logic [1:0]  slot_q;
  logic [15:0] radius_q;
  logic [79:0] coef_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
    deal_q <= deal_data;
    start_q <= ctl_start;
    offset_q <= ctl_offset;
    slot_q <= ctl_slot;
    radius_q <= ctl_radius;
    coef_q <= coef_data;
  end

  // Round cycle: equals the engine cycle of the block from cycle 2 on
  logic [POSITION_WIDTH-1:0] cycle;
  logic                      parity;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cycle <= '0;
      parity <= 1'b0;
    end else begin
      cycle <= start_q ? POSITION_WIDTH'(2) : cycle + POSITION_WIDTH'(1);
      if (cycle == POSITION_WIDTH'(ROUND - 1)) begin
        parity <= ~parity;
      end
    end
  end

  // Block history: entry k describes the block that started k rounds before the next cycle
  localparam int HISTORY = 5;

  logic                   current_valid;
  logic [OFFSET_BITS-1:0] current_offset;
  logic [HISTORY:1]       history_valid;
  logic [OFFSET_BITS-1:0] history_offset [HISTORY:1];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      current_valid <= 1'b0;
      current_offset <= '0;
      history_valid <= '0;
      for (int k = 1; k <= HISTORY; k++) begin
        history_offset[k] <= '0;
      end
    end else if (start_q) begin
      current_valid <= 1'b1;
      current_offset <= offset_q;
    end else if (cycle == POSITION_WIDTH'(ROUND - 2)) begin
      current_valid <= 1'b0;
      history_valid <= {history_valid[HISTORY-1:1], current_valid};
      history_offset[1] <= current_offset;
      for (int k = 2; k <= HISTORY; k++) begin
        history_offset[k] <= history_offset[k-1];
      end
    end
  end

  // Unit positions: each is the engine cycle minus the cycle in which the unit sees item 0
  function automatic logic [POSITION_WIDTH-1:0] position_step(int start);
    return POSITION_WIDTH'(1 - start);
  endfunction

  logic [POSITION_WIDTH-1:0] fft_position;
  logic [POSITION_WIDTH-1:0] split_position;
  logic [POSITION_WIDTH-1:0] band_write_position;
  logic [POSITION_WIDTH-1:0] band_read_position;
  logic [POSITION_WIDTH-1:0] ifft_position;
  logic [POSITION_WIDTH-1:0] kept_position;
  logic [POSITION_WIDTH-1:0] grad_position;

  always_ff @(posedge clk) begin
    fft_position <= cycle + position_step(FFT_INPUT);
    split_position <= cycle + position_step(SPLIT_INPUT);
    band_write_position <= cycle + position_step(BAND_WRITE);
    band_read_position <= cycle + position_step(BAND_READ);
    ifft_position <= cycle + position_step(IFFT_INPUT);
    kept_position <= cycle + position_step(KEPT_OUTPUT);
    grad_position <= cycle + position_step(GRAD_LOAD);
  end

  // Input delay up to the FFT
  logic [15:0] samples;

  eng_delay #(
    .WIDTH(16),
    .DEPTH(INPUT_DELAY)
  ) u_input_delay (
    .clk     (clk),
    .in_data (deal_q),
    .out_data(samples)
  );

  // Packed FFT, odd bins first
  localparam int Z_WIDTH = 9 + STAGES;

  logic signed [Z_WIDTH-1:0] z_re;
  logic signed [Z_WIDTH-1:0] z_im;

  eng_fft #(
    .POINTS        (POINTS),
    .STAGES        (STAGES),
    .IN_WIDTH      (8),
    .POSITION_WIDTH(POSITION_WIDTH),
    .INVERSE       (1'b0),
    .SWAP_FIRST    (1'b1)
  ) u_fft (
    .clk     (clk),
    .position(fft_position),
    .in_re   (samples[7:0]),
    .in_im   (samples[15:8]),
    .out_re  (z_re),
    .out_im  (z_im)
  );

  // Real split, scaled to 13 bits before saturation to the band width
  localparam int X_WIDTH = 12;
  localparam int SPLIT_SHIFT = STAGES - 3;

  logic signed [X_WIDTH-1:0] even_a_re;
  logic signed [X_WIDTH-1:0] even_a_im;
  logic signed [X_WIDTH-1:0] even_b_re;
  logic signed [X_WIDTH-1:0] even_b_im;
  logic signed [X_WIDTH-1:0] odd_a_re;
  logic signed [X_WIDTH-1:0] odd_a_im;
  logic signed [X_WIDTH-1:0] odd_b_re;
  logic signed [X_WIDTH-1:0] odd_b_im;

  eng_real_split #(
    .POINTS        (POINTS),
    .POSITION_WIDTH(POSITION_WIDTH),
    .Z_WIDTH       (Z_WIDTH),
    .X_WIDTH       (X_WIDTH),
    .ODD_DELAY     (ODD_DELAY),
    .SHIFT         (SPLIT_SHIFT)
  ) u_real_split (
    .clk      (clk),
    .position (split_position),
    .z_re     (z_re),
    .z_im     (z_im),
    .even_a_re(even_a_re),
    .even_a_im(even_a_im),
    .even_b_re(even_b_re),
    .even_b_im(even_b_im),
    .odd_a_re (odd_a_re),
    .odd_a_im (odd_a_im),
    .odd_b_re (odd_b_re),
    .odd_b_im (odd_b_im)
  );

  // Splitter at the bin offset of the block
  logic signed [X_WIDTH-1:0] band_x_re;
  logic signed [X_WIDTH-1:0] band_x_im;
  logic signed [X_WIDTH-1:0] band_y_re;
  logic signed [X_WIDTH-1:0] band_y_im;

  eng_band_store #(
    .POINTS        (POINTS),
    .POSITION_WIDTH(POSITION_WIDTH),
    .X_WIDTH       (X_WIDTH),
    .OFFSET_BITS   (OFFSET_BITS),
    .ODD_DELAY     (ODD_DELAY)
  ) u_band_store (
    .clk           (clk),
    .write_position(band_write_position),
    .read_position (band_read_position),
    .offset        (history_offset[3]),
    .even_a_re     (even_a_re),
    .even_a_im     (even_a_im),
    .even_b_re     (even_b_re),
    .even_b_im     (even_b_im),
    .odd_a_re      (odd_a_re),
    .odd_a_im      (odd_a_im),
    .odd_b_re      (odd_b_re),
    .odd_b_im      (odd_b_im),
    .band_x_re     (band_x_re),
    .band_x_im     (band_x_im),
    .band_y_re     (band_y_re),
    .band_y_im     (band_y_im)
  );

  // Equalizer
  logic signed [11:0] equalized_x_re;
  logic signed [11:0] equalized_x_im;
  logic signed [11:0] equalized_y_re;
  logic signed [11:0] equalized_y_im;

  eng_equalizer #(
    .X_WIDTH(X_WIDTH),
    .H_WIDTH(10),
    .Y_WIDTH(12),
    .SHIFT  (7)
  ) u_equalizer (
    .clk         (clk),
    .band_x_re   (band_x_re),
    .band_x_im   (band_x_im),
    .band_y_re   (band_y_re),
    .band_y_im   (band_y_im),
    .coefficients(coef_q),
    .out_x_re    (equalized_x_re),
    .out_x_im    (equalized_x_im),
    .out_y_re    (equalized_y_re),
    .out_y_im    (equalized_y_im)
  );

  // Inverse FFT of each tributary
  logic signed [7:0] kept_x_re;
  logic signed [7:0] kept_x_im;
  logic signed [7:0] kept_y_re;
  logic signed [7:0] kept_y_im;

  eng_ifft #(
    .POINTS        (BINS),
    .POSITION_WIDTH(POSITION_WIDTH),
    .IN_WIDTH      (12),
    .OUT_WIDTH     (8)
  ) u_ifft (
    .clk      (clk),
    .position (ifft_position),
    .x_re     (equalized_x_re),
    .x_im     (equalized_x_im),
    .y_re     (equalized_y_re),
    .y_im     (equalized_y_im),
    .kept_x_re(kept_x_re),
    .kept_x_im(kept_x_im),
    .kept_y_re(kept_y_re),
    .kept_y_im(kept_y_im)
  );

  // Align the kept samples with the output store
  logic signed [7:0] store_x_re;
  logic signed [7:0] store_x_im;
  logic signed [7:0] store_y_re;
  logic signed [7:0] store_y_im;

  eng_delay #(
    .WIDTH(32),
    .DEPTH(KEPT_DELAY)
  ) u_kept_delay (
    .clk     (clk),
    .in_data ({kept_y_im, kept_y_re, kept_x_im, kept_x_re}),
    .out_data({store_y_im, store_y_re, store_x_im, store_x_re})
  );

  // Paced output
  logic [15:0] sample;

  eng_output_store #(
    .KEPT          (KEPT),
    .POSITION_WIDTH(POSITION_WIDTH),
    .SAMPLE_WIDTH  (8),
    .LAG           (OUTPUT_LAG)
  ) u_output_store (
    .clk           (clk),
    .write_position(kept_position),
    .kept_x_re     (store_x_re),
    .kept_x_im     (store_x_im),
    .kept_y_re     (store_y_re),
    .kept_y_im     (store_y_im),
    .cycle         (cycle),
    .slot          (slot_q),
    .sample        (sample)
  );

  // Gradient signs
  logic [15:0] grad;

  eng_gradient #(
    .KEPT          (KEPT),
    .POSITION_WIDTH(POSITION_WIDTH),
    .SAMPLE_WIDTH  (8),
    .X_WIDTH       (X_WIDTH),
    .SIGN_DELAY    (SIGN_DELAY),
    .KEPT_OFFSET   (KEPT_OUTPUT),
    .GRAD_OFFSET   (GRAD_LOAD)
  ) u_gradient (
    .clk          (clk),
    .parity       (parity),
    .radius       (radius_q),
    .band_x_re    (band_x_re),
    .band_x_im    (band_x_im),
    .band_y_re    (band_y_re),
    .band_y_im    (band_y_im),
    .kept_position(kept_position),
    .kept_x_re    (store_x_re),
    .kept_x_im    (store_x_im),
    .kept_y_re    (store_y_re),
    .kept_y_im    (store_y_im),
    .grad_position(grad_position),
    .grad         (grad)
  );

  // Output port registers; port cycle c is the cycle after the load
  logic [POSITION_WIDTH-1:0] port_cycle;
  logic                      late_sample;

  assign port_cycle = cycle + POSITION_WIDTH'(1);
  assign late_sample = port_cycle < POSITION_WIDTH'({slot_q, 1'b0}) + POSITION_WIDTH'(OUTPUT_LAG);

  always_ff @(posedge clk) begin
    out_data <= sample;
    grad_data <= grad;
    out_offset <= late_sample ? history_offset[5] : history_offset[4];
    if (reset_q) begin
      out_valid <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      out_valid <= ~port_cycle[0] & (late_sample ? history_valid[5] : history_valid[4]);
      grad_valid <= history_valid[5] && port_cycle >= POSITION_WIDTH'(GRADIENT_FIRST) && port_cycle < POSITION_WIDTH'(GRADIENT_FIRST + BINS);
    end
  end

  // Scan is inserted in the netlist
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = 4'b0000;

endmodule
