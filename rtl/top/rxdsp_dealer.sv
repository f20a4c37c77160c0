// Dealer: input memory fetch, staging and deal source registers
module rxdsp_dealer
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic [ROUND_BITS-1:0]  round_cycle,
  input  logic                   deal_next,
  input  logic                   fetch_active,
  input  logic [1:0]             fetch_round,
  input  logic                   fetch_first,
  input  logic                   never_dealt,
  input  logic [OFFSET_BITS-1:0] offset_next,
  output logic [3:0]             read_enable,
  output logic [5:0]             even_address,
  output logic [5:0]             odd_address,
  input  logic [255:0]           read_data,
  output logic [127:0]           deal_source,
  output logic                   ctl_start_source,
  output logic [OFFSET_BITS-1:0] ctl_offset_source,
  output logic                   offset_take
);

  // Words of a block: a chunk of overlap, then a chunk of new samples
  localparam int BlockWordBits = CHUNK_WORD_BITS + 1;
  localparam logic [ROUND_BITS-1:0] FetchStartCycle = ROUND_BITS'(ROUND_CYCLES - 9);
  localparam logic [ROUND_BITS-1:0] StartCycle = ROUND_BITS'(ROUND_CYCLES - 2);

  logic [ROUND_BITS-1:0]    fetch_index;
  logic [BlockWordBits-1:0] fetch_word;
  logic [1:0]               fetch_pair;
  logic        fetch_next;
  logic        overlap_half;
  logic [1:0]  odd_round;
  logic        odd_zero;

  logic        address_active;
  logic [1:0]  address_pair;
  logic        address_overlap;
  logic        address_slot;
  logic        address_even_bank;
  logic        address_odd_bank;
  logic        address_zero;

  logic        stage_active;
  logic [1:0]  stage_pair;
  logic        stage_overlap;
  logic        stage_slot;
  logic        stage_even_bank;
  logic        stage_odd_bank;
  logic        stage_zero;

  logic [63:0] even_lane;
  logic [63:0] odd_lane;
  logic [63:0] staging [8][2];
  logic [2:0]  source_select;
  logic        source_enable;

  // Fetch for the next cycle. Word j of engines 2i and 2i+1 is read in cycle 4j + i - 8 of their
  // block, late enough not to overwrite staging slot j & 1 before word j - 2 is used up
  assign fetch_index = round_cycle + ROUND_BITS'(9);
  assign fetch_word = fetch_index[ROUND_BITS-1:2];
  assign fetch_pair = fetch_index[1:0];
  assign fetch_next = round_cycle == FetchStartCycle ? deal_next : fetch_active;
  assign overlap_half = !fetch_word[BlockWordBits-1];

  // Even chunk 2i; odd chunk 2i-1 in the first half (chunk 7 of the previous round for i = 0), else 2i+1
  assign odd_round = fetch_round - 2'(overlap_half && fetch_pair == 2'd0);
  assign odd_zero = overlap_half && fetch_pair == 2'd0 && fetch_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      address_active <= 1'b0;
    end else begin
      read_enable[0] <= fetch_next && !fetch_round[1];
      read_enable[2] <= fetch_next && fetch_round[1];
      read_enable[1] <= fetch_next && !odd_zero && !odd_round[1];
      read_enable[3] <= fetch_next && !odd_zero && odd_round[1];
      address_active <= fetch_next;
    end
  end

  // Word w of chunk c of round r is at ROUND_WORDS / 2 (r & 1) + CHUNK_WORDS (c >> 1) + w
  always_ff @(posedge clk) begin
    even_address <= 6'({fetch_round[0], fetch_pair, fetch_word[CHUNK_WORD_BITS-1:0]});
    odd_address <= 6'({odd_round[0], fetch_pair - 2'(overlap_half), fetch_word[CHUNK_WORD_BITS-1:0]});
    address_pair <= fetch_pair;
    address_overlap <= overlap_half;
    address_slot <= fetch_word[0];
    address_even_bank <= fetch_round[1];
    address_odd_bank <= odd_round[1];
    address_zero <= odd_zero;
  end

  // Read data follows the address by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
    end else begin
      stage_active <= address_active;
    end
  end

  always_ff @(posedge clk) begin
    stage_pair <= address_pair;
    stage_overlap <= address_overlap;
    stage_slot <= address_slot;
    stage_even_bank <= address_even_bank;
    stage_odd_bank <= address_odd_bank;
    stage_zero <= address_zero;
  end

  assign even_lane = stage_even_bank ? read_data[128 +: 64] : read_data[0 +: 64];
  assign odd_lane = stage_zero ? '0 : (stage_odd_bank ? read_data[192 +: 64] : read_data[64 +: 64]);

  // Staging, two words per engine
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (stage_active && stage_pair == 2'(engine >> 1)) begin
        if ((engine % 2 == 0) == stage_overlap) begin
          staging[engine][stage_slot] <= odd_lane;
        end else begin
          staging[engine][stage_slot] <= even_lane;
        end
      end
    end
  end

  // Deal source: pair n of the block is loaded two cycles before engine cycle n; the select is
  // registered a cycle ahead because it fans out to every source bit
  always_ff @(posedge clk) begin
    source_select <= round_cycle[2:0] + 3'd3;
  end

  // Hold the deal bus still outside a dealt round, since it crosses the die
  assign source_enable = (run && round_cycle < StartCycle) || (deal_next && round_cycle >= StartCycle);

  always_ff @(posedge clk) begin
    if (source_enable) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        deal_source[16 * engine +: 16] <= staging[engine][source_select[2]][16 * source_select[1:0] +: 16];
      end
    end
  end

  // Block start and bin offset. The readout of a round ends 13 cycles before the round boundary and
  // its offset decision is due 6 cycles before it. Take offset_next two cycles before the boundary
  // together with the block start, the last cycle that still reaches the engine pins with it, so
  // that the blocks of the next dealt round carry the decision, and an offset written over AXI while
  // rounds are idle goes with the next start as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start_source <= 1'b0;
    end else begin
      ctl_start_source <= round_cycle == StartCycle && deal_next;
    end
  end

  assign offset_take = (round_cycle == StartCycle && deal_next) || never_dealt;

  always_ff @(posedge clk) begin
    if (offset_take) begin
      ctl_offset_source <= offset_next;
    end
  end

endmodule
