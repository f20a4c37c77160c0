// Band store and splitter at the bin offset
module eng_band_store #(
  parameter int POINTS = 64,
  parameter int POSITION_WIDTH = 6,
  parameter int X_WIDTH = 12,
  parameter int OFFSET_BITS = 4,
  parameter int ODD_DELAY = 11
) (
  input  logic                      clk,
  input  logic [POSITION_WIDTH-1:0] write_position,
  input  logic [POSITION_WIDTH-1:0] read_position,
  input  logic signed [OFFSET_BITS-1:0] offset,
  input  logic signed [X_WIDTH-1:0] even_a_re,
  input  logic signed [X_WIDTH-1:0] even_a_im,
  input  logic signed [X_WIDTH-1:0] even_b_re,
  input  logic signed [X_WIDTH-1:0] even_b_im,
  input  logic signed [X_WIDTH-1:0] odd_a_re,
  input  logic signed [X_WIDTH-1:0] odd_a_im,
  input  logic signed [X_WIDTH-1:0] odd_b_re,
  input  logic signed [X_WIDTH-1:0] odd_b_im,
  output logic signed [X_WIDTH-1:0] band_x_re,
  output logic signed [X_WIDTH-1:0] band_x_im,
  output logic signed [X_WIDTH-1:0] band_y_re,
  output logic signed [X_WIDTH-1:0] band_y_im
);

  localparam int BINS = POINTS / 2;
  localparam int BIN_BITS = POSITION_WIDTH - 1;
  localparam int ENTRY = 2 * X_WIDTH;

  // FFT output slot of bin k (see the real split)
  function automatic int slot_of(int bin);
    int reversed;
    reversed = 0;
    for (int b = 0; b < POSITION_WIDTH; b++) begin
      if (((bin >> b) & 1) != 0) begin
        reversed = reversed | (1 << (POSITION_WIDTH - 1 - b));
      end
    end
    return reversed ^ (POINTS / 2);
  endfunction

  // Slot at which bin k is split, and whether it is the arriving bin (port a)
  function automatic int pair_slot(int bin);
    int own;
    int mirror;
    if (bin == POINTS) begin
      return slot_of(0);
    end
    own = slot_of(bin);
    mirror = slot_of((POINTS - bin) % POINTS);
    return (own > mirror) ? own : mirror;
  endfunction

  function automatic bit arrives(int bin);
    return bin != POINTS && slot_of(bin % POINTS) == pair_slot(bin);
  endfunction

  function automatic int write_slot(int bin);
    int slot;
    slot = pair_slot(bin);
    return (slot < BINS) ? (slot + ODD_DELAY) % (2 ** POSITION_WIDTH) : slot;
  endfunction

  // Entries hold X[k] and X[k + BINS] side by side, plus X[POINTS]
  logic [ENTRY-1:0] lower [BINS];
  logic [ENTRY-1:0] upper [BINS];
  logic [ENTRY-1:0] last;

  logic [ENTRY-1:0] port_even_a;
  logic [ENTRY-1:0] port_even_b;
  logic [ENTRY-1:0] port_odd_a;
  logic [ENTRY-1:0] port_odd_b;

  assign port_even_a = {even_a_im, even_a_re};
  assign port_even_b = {even_b_im, even_b_re};
  assign port_odd_a = {odd_a_im, odd_a_re};
  assign port_odd_b = {odd_b_im, odd_b_re};

  // Write each bin from its own port in its own slot
  for (genvar bin = 0; bin <= POINTS; bin++) begin : g_entry
    localparam bit ODD = pair_slot(bin) < BINS;
    localparam bit ARRIVES = arrives(bin);
    localparam logic [POSITION_WIDTH-1:0] SLOT = POSITION_WIDTH'(write_slot(bin));

    logic [ENTRY-1:0] source;
    logic [ENTRY-1:0] value;

    assign source = ODD ? (ARRIVES ? port_odd_a : port_odd_b) : (ARRIVES ? port_even_a : port_even_b);

    always_ff @(posedge clk) begin
      if (write_position == SLOT) begin
        value <= source;
      end
    end

    if (bin == POINTS) begin : g_last
      assign last = value;
    end else if (bin >= BINS) begin : g_upper
      assign upper[bin - BINS] = value;
    end else begin : g_lower
      assign lower[bin] = value;
    end
  end

  // Read band bin j = q ^ BINS/2 of both tributaries at bin o + j and o + j + BINS
  logic [BIN_BITS-1:0]              next_index;
  logic signed [POSITION_WIDTH+1:0] next_bin;
  logic [BIN_BITS-1:0]              address;
  logic                             below;
  logic                             above;
  logic                             at_last;

  assign next_index = BIN_BITS'(read_position + POSITION_WIDTH'(1)) ^ BIN_BITS'(BINS / 2);
  assign next_bin = (POSITION_WIDTH + 2)'(offset) + signed'((POSITION_WIDTH + 2)'(next_index));

  always_ff @(posedge clk) begin
    address <= next_bin[BIN_BITS-1:0];
    below <= next_bin < 0;
    above <= next_bin >= (POSITION_WIDTH + 2)'(BINS);
    at_last <= next_bin == (POSITION_WIDTH + 2)'(BINS);
  end

  logic [ENTRY-1:0] read_lower;
  logic [ENTRY-1:0] read_upper;
  logic [ENTRY-1:0] select_x;
  logic [ENTRY-1:0] select_y;

  assign read_lower = lower[address];
  assign read_upper = upper[address];

  // Bins below 0 and above POINTS read as zero
  always_comb begin
    if (below) begin
      select_x = '0;
      select_y = read_lower;
    end else if (above) begin
      select_x = read_upper;
      select_y = at_last ? last : '0;
    end else begin
      select_x = read_lower;
      select_y = read_upper;
    end
  end

  always_ff @(posedge clk) begin
    {band_x_im, band_x_re} <= select_x;
    {band_y_im, band_y_re} <= select_y;
  end

endmodule
