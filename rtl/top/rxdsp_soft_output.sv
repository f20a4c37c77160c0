// Soft-bit output register
module rxdsp_soft_output
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  round_index,
  input  logic [15:0] fec_word,
  input  logic        fec_word_valid,
  output logic [15:0] fec_data,
  output logic        fec_valid
);

  localparam logic [3:0] FirstKeptRound = 4'(READOUT_ROUNDS);

  logic word_new;
  logic word_kept;

  // The carrier's word is new in the cycle after a dealt cycle. Taking it then, and not in the next
  // dealt cycle, lets the word of a round's last cycle leave before an idle round, a sleep or a restart.
  // Words that leave in the first rounds after a restart come from discarded rounds still in the
  // carrier, so they are dropped.
  assign word_kept = word_new && fec_word_valid && round_index >= FirstKeptRound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_new <= 1'b0;
      fec_valid <= 1'b0;
    end else begin
      word_new <= run;
      fec_valid <= word_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (word_kept) begin
      fec_data <= fec_word;
    end
  end

endmodule
