// Output collector and time-order readout
module rxdsp_collector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [5:0]       round_cycle,
  input  logic [3:0]       round_index,
  input  logic             restart_start,
  input  logic [127:0]      out_data,
  input  logic [3:0]       engine_offset,
  output logic [1:0]       write_enable,
  output logic [5:0]       write_address,
  output logic [63:0]      write_data,
  output logic [1:0]       read_enable,
  output logic [5:0]       read_address,
  input  logic [127:0]      read_data,
  output logic             sym_valid,
  output logic [15:0]      sym_u,
  output logic [15:0]      sym_v,
  output logic [2:0]       sym_engine,
  output logic [3:0]       sym_tag,
  output logic             sym_first,
  output logic             sym_last,
  output logic             sym_restart
);

  // Collector rounds before round index 5 after a restart hold blocks that are discarded
  localparam logic [3:0] FirstKeptRound = 4'd5;
  localparam logic [5:0] ReadoutStart = 6'd52;
  localparam logic [5:0] BypassTime = 6'd7;

  logic             parity;
  logic [3:0]       offset_site;
  logic [3:0]       tag [2];
  logic [15:0]      centre_x [8];
  logic [5:0]       next_cycle;
  logic [1:0]       next_complete_slot;
  logic             odd_cycle;
  logic             last_cycle;
  logic             cycle_one;
  logic [1:0]       sample_slot;
  logic [1:0]       complete_slot;
  logic [2:0]       complete_symbol;
  logic [31:0]      write_word;
  logic             write_half;
  logic [31:0]      hold_word;
  logic [5:0]       hold_address;
  logic             hold_half;

  logic             readout_current;
  logic             readout_half;
  logic [5:0]       readout_time;
  logic             readout_keep;
  logic             read_keep;
  logic             read_bypass;
  logic             read_restart;
  logic [5:0]       read_time;
  logic [3:0]       read_tag;
  logic             read_half;

  // Gate-site register of engine 0's offset, the tag of every block of the round
  always_ff @(posedge clk) begin
    if (run) begin
      offset_site <= engine_offset;
    end
  end

  // In odd cycle c each engine with slot d receives sample p = (c >> 1) - d mod 4; only the
  // symbol centres (p = 0 tributary x, p = 1 tributary y) are kept, since the odd samples are not used.
  // The word of symbol time m of slot d completes in cycle 8m + 2d + 3, and slot 3 completes m = 7
  // in cycle 1 of the next round.
  assign next_cycle = round_cycle + 6'd1;
  assign next_complete_slot = next_cycle[2:1] - 2'd1;

  // Decode the schedule one run cycle ahead, since its selects fan out over the collector; the run
  // cycle after cycle 63 is cycle 0 of the next dealt round, however many idle rounds come between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
      last_cycle <= 1'b0;
      cycle_one <= 1'b0;
    end else if (run) begin
      odd_cycle <= next_cycle[0];
      last_cycle <= next_cycle == 6'd63;
      cycle_one <= next_cycle == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      sample_slot <= next_cycle[2:1];
      complete_slot <= next_complete_slot;
      complete_symbol <= 3'((next_cycle - 6'd3 - {3'd0, next_complete_slot, 1'b0}) >> 3);
    end
  end

  // Collector half and tag of the round; engine 0 sample 0 arrives in cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (run && last_cycle) begin
      parity <= !parity;
    end
  end

  always_ff @(posedge clk) begin
    if (run && cycle_one) begin
      tag[parity] <= offset_site;
    end
  end

  always_ff @(posedge clk) begin
    if (run && odd_cycle) begin
      for (int engine = 0; engine < rxdsp_pkg::ENGINES; engine++) begin
        if (sample_slot == 2'(engine % 4)) begin
          centre_x[engine] <= out_data[16 * engine +: 16];
        end
      end
    end
  end

  // Engines d and d+4 complete together: write one word, hold the other for the even cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      hold_half <= 1'b0;
    end else if (run) begin
      if (odd_cycle) begin
        write_half <= parity ^ cycle_one;
        hold_half <= parity ^ cycle_one;
      end else begin
        write_half <= hold_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (odd_cycle) begin
        write_word <= {out_data[16 * complete_slot +: 16], centre_x[{1'b0, complete_slot}]};
        write_address <= {1'b0, complete_slot, complete_symbol};
        hold_word <= {out_data[16 * {1'b1, complete_slot} +: 16], centre_x[{1'b1, complete_slot}]};
        hold_address <= {1'b1, complete_slot, complete_symbol};
      end else begin
        write_word <= hold_word;
        write_address <= hold_address;
      end
    end
  end

  assign write_enable[0] = run && !write_half;
  assign write_enable[1] = run && write_half;
  assign write_data = {32'd0, write_word};

  // Readout in time order from cycle 52 of the round that collects it, word 8e + m in cycle
  // 52 + 8e + m. Symbol time t reaches the carrier in cycle 54 + t, and the carrier's ten-cycle
  // latency then puts every soft word of the round into the next dealt round, as the round-based
  // latencies require. Word 7 (engine 0, m = 7) is written in cycle 60, a cycle after its read, so it
  // is taken from the write register instead.
  assign readout_current = round_cycle >= ReadoutStart;
  assign readout_time = round_cycle - ReadoutStart;
  assign readout_keep = readout_current ? round_index >= FirstKeptRound : round_index > FirstKeptRound;
  assign read_address = readout_time;
  assign readout_half = parity ^ !readout_current;
  assign read_enable[0] = run && !readout_half;
  assign read_enable[1] = run && readout_half;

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
      read_restart <= readout_current && round_index == FirstKeptRound && readout_time == 6'd0;
      read_bypass <= readout_time == BypassTime;
      read_time <= readout_time;
      read_tag <= tag[readout_half];
      read_half <= readout_half;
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
        sym_u <= read_data[64 * read_half +: 16];
        sym_v <= read_data[64 * read_half + 16 +: 16];
      end
      sym_engine <= read_time[5:3];
      sym_tag <= read_tag;
      sym_first <= read_time == 6'd0;
      sym_last <= read_time == 6'd63;
      sym_restart <= read_restart;
    end
  end

endmodule
