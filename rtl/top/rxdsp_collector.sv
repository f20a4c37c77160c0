// Output collector and time-order readout
module rxdsp_collector
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic [ROUND_BITS-1:0]  round_cycle,
  input  logic [3:0]             round_index,
  input  logic                   restart_start,
  input  logic [127:0]           out_data,
  input  logic [OFFSET_BITS-1:0] engine_offset,
  output logic [1:0]             write_enable,
  output logic [5:0]             write_address,
  output logic [63:0]            write_data,
  output logic [1:0]             read_enable,
  output logic [5:0]             read_address,
  input  logic [127:0]           read_data,
  output logic                   sym_valid,
  output logic [15:0]            sym_u,
  output logic [15:0]            sym_v,
  output logic [2:0]             sym_engine,
  output logic [OFFSET_BITS-1:0] sym_tag,
  output logic                   sym_first,
  output logic                   sym_last,
  output logic                   sym_restart
);

  localparam int Slots = 2 ** REORDER_SLOT_BITS;

  // Collector rounds before this round index after a restart hold blocks that are discarded
  localparam logic [3:0] FirstKeptRound = 4'(READOUT_ROUNDS);
  localparam logic [ROUND_BITS-1:0] ReadoutStart = ROUND_BITS'(READOUT_START);
  localparam logic [ROUND_BITS-1:0] LastTime = ROUND_BITS'(ROUND_CYCLES - 1);

  // Engine 0's last word of a round is written a cycle after its read when the readout starts in
  // the collecting round at the earliest cycle that allows it; it is then taken from the write
  // register instead
  localparam bit Bypass = !READOUT_LATE && READOUT_START + BLOCK_SYMBOLS == 8 * BLOCK_SYMBOLS - 4 + OUTPUT_LAG;
  localparam logic [ROUND_BITS-1:0] BypassTime = ROUND_BITS'(BLOCK_SYMBOLS - 1);

  // A collector round starts OUTPUT_LAG cycles after the dealt round, and its first slot after a
  // core reset follows from that; the readout's slot counter starts so that it meets the same slot
  localparam logic [REORDER_SLOT_BITS-1:0] WriteSlotReset = '0;
  localparam logic [REORDER_SLOT_BITS-1:0] ReadSlotReset = REORDER_SLOT_BITS'((OUTPUT_LAG > 0 ? 1 : 0) - (READOUT_LATE ? 1 : 0) - 1);

  logic [REORDER_SLOT_BITS-1:0] write_slot;
  logic [OFFSET_BITS-1:0]       offset_site;
  logic [OFFSET_BITS-1:0]       tag [Slots];
  logic [15:0]                  centre_x [8];
  logic [ROUND_BITS-1:0]        next_cycle;
  logic [1:0]                   next_complete_slot;
  logic                         odd_cycle;
  logic                         last_cycle;
  logic                         cycle_one;
  logic [1:0]                   sample_slot;
  logic [1:0]                   complete_slot;
  logic [SYMBOL_BITS-1:0]       complete_symbol;
  logic [31:0]                  write_word;
  logic [REORDER_SLOT_BITS-1:0] word_slot;
  logic [31:0]                  hold_word;
  logic [ROUND_BITS-1:0]        hold_word_address;
  logic [REORDER_SLOT_BITS-1:0] hold_slot;
  logic [ROUND_BITS-1:0]        write_word_address;

  logic                         readout_current;
  logic [REORDER_SLOT_BITS-1:0] read_slot;
  logic [ROUND_BITS-1:0]        readout_time;
  logic                         readout_keep;
  logic                         read_keep;
  logic                         read_bypass;
  logic                         read_restart;
  logic [ROUND_BITS-1:0]        read_time;
  logic [OFFSET_BITS-1:0]       read_tag;
  logic                         read_memory;

  // Gate-site register of engine 0's offset, the tag of every block of the round
  always_ff @(posedge clk) begin
    if (run) begin
      offset_site <= engine_offset;
    end
  end

  // Count the cycles of the collector round, which trails the dealt round by OUTPUT_LAG. In its odd
  // cycle c each engine with slot d receives sample p = (c >> 1) - d mod 4; only the symbol centres
  // (p = 0 tributary x, p = 1 tributary y) are kept, since the odd samples are not used. The word of
  // symbol time m of slot d completes in cycle 8m + 2d + 3, and slot 3 completes its last symbol in
  // cycle 1 of the next collector round.
  assign next_cycle = round_cycle + ROUND_BITS'(1 - OUTPUT_LAG);
  assign next_complete_slot = next_cycle[2:1] - 2'd1;

  // Decode the schedule one run cycle ahead, since its selects fan out over the collector; the run
  // cycle after the last cycle of a round is cycle 0 of the next dealt round, however many idle
  // rounds come between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
      last_cycle <= 1'b0;
      cycle_one <= 1'b0;
    end else if (run) begin
      odd_cycle <= next_cycle[0];
      last_cycle <= next_cycle == LastTime;
      cycle_one <= next_cycle == ROUND_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      sample_slot <= next_cycle[2:1];
      complete_slot <= next_complete_slot;
      complete_symbol <= SYMBOL_BITS'((next_cycle - ROUND_BITS'(3) - ROUND_BITS'({next_complete_slot, 1'b0})) >> 3);
    end
  end

  // Reorder slot and tag of the collector round; engine 0 sample 0 arrives in its cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= WriteSlotReset;
    end else if (run && last_cycle) begin
      write_slot <= write_slot + REORDER_SLOT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (run && cycle_one) begin
      tag[write_slot] <= offset_site;
    end
  end

  always_ff @(posedge clk) begin
    if (run && odd_cycle) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (sample_slot == 2'(engine % 4)) begin
          centre_x[engine] <= out_data[16 * engine +: 16];
        end
      end
    end
  end

  // Engines d and d+4 complete together: write one word, hold the other for the even cycle. Words
  // completed in cycle 1 belong to the previous collector round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_slot <= '0;
      hold_slot <= '0;
    end else if (run) begin
      if (odd_cycle) begin
        word_slot <= write_slot - REORDER_SLOT_BITS'(cycle_one);
        hold_slot <= write_slot - REORDER_SLOT_BITS'(cycle_one);
      end else begin
        word_slot <= hold_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (odd_cycle) begin
        write_word <= {out_data[16 * complete_slot +: 16], centre_x[{1'b0, complete_slot}]};
        write_word_address <= {1'b0, complete_slot, complete_symbol};
        hold_word <= {out_data[16 * {1'b1, complete_slot} +: 16], centre_x[{1'b1, complete_slot}]};
        hold_word_address <= {1'b1, complete_slot, complete_symbol};
      end else begin
        write_word <= hold_word;
        write_word_address <= hold_word_address;
      end
    end
  end

  // Slot s of a round's words sits in memory s mod 2 at word (s >> 1) ROUND_CYCLES
  assign write_enable[0] = run && !word_slot[0];
  assign write_enable[1] = run && word_slot[0];
  assign write_address = 6'({word_slot >> 1, write_word_address});
  assign write_data = {32'd0, write_word};

  // Readout in time order from READOUT_START, word BLOCK_SYMBOLS e + m in cycle READOUT_START + t of
  // that word's symbol time t, in the round that collects it or, with READOUT_LATE, in the round
  // after. Symbol time t reaches the carrier two cycles after its read, and the carrier's ten-cycle
  // latency then puts every soft word of the round into the next dealt round, as the round-based
  // latencies require.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= ReadSlotReset;
    end else if (run && round_cycle == ReadoutStart - ROUND_BITS'(1)) begin
      read_slot <= read_slot + REORDER_SLOT_BITS'(1);
    end
  end

  assign readout_current = round_cycle >= ReadoutStart;
  assign readout_time = round_cycle - ReadoutStart;
  assign readout_keep = readout_current ? round_index >= FirstKeptRound : round_index > FirstKeptRound;
  assign read_address = 6'({read_slot >> 1, readout_time});
  assign read_enable[0] = run && !read_slot[0];
  assign read_enable[1] = run && read_slot[0];

  // The two symbols in flight at the end of a round are presented in the next dealt round, so a
  // restart before that round drops them
  always_ff @(posedge clk) begin
    if (!rst_n || restart_start) begin
      read_keep <= 1'b0;
    end else if (run) begin
      read_keep <= readout_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      read_restart <= readout_current && round_index == FirstKeptRound && readout_time == '0;
      read_bypass <= Bypass && readout_time == BypassTime;
      read_time <= readout_time;
      read_tag <= tag[read_slot];
      read_memory <= read_slot[0];
    end
  end

  // Symbol stream, one register after the read data
  always_ff @(posedge clk) begin
    if (!rst_n || restart_start) begin
      sym_valid <= 1'b0;
    end else if (run) begin
      sym_valid <= read_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (read_bypass) begin
        sym_u <= write_word[15:0];
        sym_v <= write_word[31:16];
      end else begin
        sym_u <= read_data[64 * read_memory +: 16];
        sym_v <= read_data[64 * read_memory + 16 +: 16];
      end
      sym_engine <= read_time[ROUND_BITS-1:ROUND_BITS-3];
      sym_tag <= read_tag;
      sym_first <= read_time == '0;
      sym_last <= read_time == LastTime;
      sym_restart <= read_restart;
    end
  end

endmodule
