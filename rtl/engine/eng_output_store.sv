// Paced output store
module eng_output_store #(
  parameter int KEPT = 16,
  parameter int POSITION_WIDTH = 6,
  parameter int SAMPLE_WIDTH = 8,
  parameter int LAG = 0
) (
  input  logic                           clk,
  input  logic [POSITION_WIDTH-1:0]      write_position,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_x_re,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_x_im,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_y_re,
  input  logic signed [SAMPLE_WIDTH-1:0] kept_y_im,
  input  logic [POSITION_WIDTH-1:0]      cycle,
  input  logic [1:0]                     slot,
  output logic [2*SAMPLE_WIDTH-1:0]      sample
);

  function automatic int log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int KEPT_BITS = log2(KEPT);
  localparam int WORD = 2 * SAMPLE_WIDTH;

  // Kept sample i leaves the inverse FFT at output position 2 bitrev(i) + 1
  function automatic int write_slot(int index);
    int reversed;
    reversed = 0;
    for (int b = 0; b < KEPT_BITS; b++) begin
      if (((index >> b) & 1) != 0) begin
        reversed = reversed | (1 << (KEPT_BITS - 1 - b));
      end
    end
    return 2 * reversed + 1;
  endfunction

  logic [WORD-1:0] samples [2*KEPT];

  for (genvar index = 0; index < KEPT; index++) begin : g_entry
    localparam logic [POSITION_WIDTH-1:0] SLOT = POSITION_WIDTH'(write_slot(index));

    logic [WORD-1:0] value_x;
    logic [WORD-1:0] value_y;

    always_ff @(posedge clk) begin
      if (write_position == SLOT) begin
        value_x <= {kept_x_im, kept_x_re};
        value_y <= {kept_y_im, kept_y_re};
      end
    end

    assign samples[2*index] = value_x;
    assign samples[2*index+1] = value_y;
  end

  // Output sample s = 4m + p leaves in port cycle 2s + 2 slot + LAG; p selects the tributary and the phase
  logic [KEPT_BITS:0] address;

  always_ff @(posedge clk) begin
    address <= (KEPT_BITS + 1)'((cycle + POSITION_WIDTH'(2 - LAG) - POSITION_WIDTH'({slot, 1'b0})) >> 1);
  end

  assign sample = samples[address];

endmodule
