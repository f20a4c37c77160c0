// Soft-bit output register
module rxdsp_soft_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [15:0] fec_word,
  input  logic        fec_word_valid,
  output logic [15:0] fec_data,
  output logic        fec_valid
);

  // Load only in a dealt cycle, so a word frozen across an idle round is not repeated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= run && fec_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && fec_word_valid) begin
      fec_data <= fec_word;
    end
  end

endmodule
