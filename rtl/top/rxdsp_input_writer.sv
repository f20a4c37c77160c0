// Input writer
module rxdsp_input_writer
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        input_reset,
  input  logic        fetch_done,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  output logic        word_take,
  output logic [2:0]  write_round,
  output logic [3:0]  write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data
);

  logic [ROUND_BITS-1:0] word_index;
  logic [1:0] lead;
  logic       room;
  logic       write;
  logic       round_written;

  // A round may reuse the slot of the round four before it once the round three before it has been
  // fetched (its engine 0 reads chunk 7 of the older round), so lead, the written round minus the
  // fetched rounds, stays below three
  assign room = lead != 2'd3;
  assign write = word_valid && accept && room;
  assign round_written = write && word_index == ROUND_BITS'(ROUND_WORDS - 1);

  // Drop words while not accepting, and stall the FIFO while there is no room
  assign word_take = !accept || room;

  always_ff @(posedge clk) begin
    if (!rst_n || input_reset) begin
      word_index <= '0;
      write_round <= '0;
      lead <= '0;
    end else begin
      if (write) begin
        word_index <= word_index + ROUND_BITS'(1);
      end
      if (round_written) begin
        write_round <= write_round + 3'd1;
      end
      if (round_written && !fetch_done) begin
        lead <= lead + 2'd1;
      end else if (!round_written && fetch_done) begin
        lead <= lead - 2'd1;
      end
    end
  end

  // Word w of chunk c of round r: pair (r >> 1) & 1, macro by chunk parity,
  // address ROUND_WORDS / 2 (r & 1) + CHUNK_WORDS (c >> 1) + w
  assign write_enable = 4'(write) << {write_round[1], word_index[CHUNK_WORD_BITS]};

  assign write_address = 6'({write_round[0], word_index[ROUND_BITS-1:CHUNK_WORD_BITS+1], word_index[CHUNK_WORD_BITS-1:0]});
  assign write_data = word_data;

endmodule
