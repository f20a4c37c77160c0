// Coefficient store
module rxdsp_coef_store
  import rxdsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic [ROUND_BITS-1:0] round_cycle,
  input  logic [3:0]            round_index,
  input  logic [2:0]            mu_shift,
  input  logic [7:0][15:0]      grad_data,
  output logic [79:0]           coef_bcast,
  input  logic                  coef_req,
  input  logic                  coef_write,
  input  logic [BIN_BITS+1:0]   coef_addr,
  input  logic [22:0]           coef_wdata,
  output logic                  coef_ack,
  output logic [22:0]           coef_rdata
);

  // Cycles of the round schedule: reads for the update from BAND_BINS - 3 to ROUND_CYCLES - 4, its
  // writes a cycle later; the gradient of the first bin arrives from the engines' gate sites in
  // GRADIENT_FIRST + 1 and waits for its write
  localparam int UpdateWriteStart = BAND_BINS - 2;
  localparam logic [ROUND_BITS-1:0] UpdateReadFirst = ROUND_BITS'(BAND_BINS - 3);
  localparam logic [ROUND_BITS-1:0] UpdateReadLast = ROUND_BITS'(ROUND_CYCLES - 4);
  localparam logic [ROUND_BITS-1:0] UpdateWriteFirst = ROUND_BITS'(UpdateWriteStart);
  localparam logic [ROUND_BITS-1:0] UpdateWriteLast = ROUND_BITS'(ROUND_CYCLES - 3);
  localparam logic [ROUND_BITS-1:0] BroadcastLoadFirst = ROUND_BITS'(ROUND_CYCLES - 2);
  localparam logic [ROUND_BITS-1:0] BroadcastLoadLast = ROUND_BITS'(BAND_BINS - 3);
  localparam logic [ROUND_BITS-1:0] LastCycle = ROUND_BITS'(ROUND_CYCLES - 1);
  localparam logic [BIN_BITS-1:0] BinSwap = BIN_BITS'(BAND_BINS / 2);
  localparam int GradientDelay = UpdateWriteStart - 1 - GRADIENT_FIRST;

  // Step one 11-bit coefficient part by a gradient sum, saturating
  function automatic logic [10:0] step_part(input logic [10:0] value, input logic signed [4:0] total,
                                            input logic [2:0] shift);
    logic signed [12:0] sum;
    sum = 13'(signed'(value)) + (13'(total) <<< shift);
    if (sum > 13'sd1023) begin
      return 11'h3FF;
    end
    if (sum < -13'sd1024) begin
      return 11'h400;
    end
    return sum[10:0];
  endfunction

  // Step one {hold, im, re} coefficient unless its hold bit is set
  function automatic logic [22:0] step_coefficient(input logic [22:0] value, input logic signed [4:0] real_total,
                                                   input logic signed [4:0] imag_total, input logic [2:0] shift);
    if (value[22]) begin
      return value;
    end
    return {1'b0, step_part(value[21:11], imag_total, shift), step_part(value[10:0], real_total, shift)};
  endfunction

  // Memory ports
  logic               read_enable;
  logic        [4:0]  read_address;
  logic        [4:0]  write_address;
  logic        [45:0] read_data [2];
  logic        [1:0]  write_enable;
  logic        [45:0] write_data [2];
  logic        [45:0] write_mask [2];

  // Schedule
  logic        [BIN_BITS-1:0] schedule_bin;
  logic        [BIN_BITS-1:0] schedule_address;
  logic        [BIN_BITS-1:0] update_address;
  logic               update_read;
  logic               update_write;
  logic               update_active;
  logic               broadcast_load;
  logic               run_delayed;
  logic        [ROUND_BITS-1:0] last_cycle;
  logic        [45:0] read_hold [2];
  logic        [45:0] read_current [2];

  // Gradient sums, one 5-bit total per part, delayed to meet the update's read
  logic        [127:0]                     gradient_bits;
  logic        [7:0][4:0]                  gradient_total;
  logic        [GradientDelay-1:0][7:0][4:0] gradient_delay;
  logic        [7:0][4:0]                  gradient_due;
  logic        [45:0]                      updated_word [2];

  // Configuration access
  logic        [BIN_BITS-1:0] access_address;
  logic               access_macro;
  logic               access_half;
  logic               access_pending;
  logic               read_pending;
  logic               write_pending;
  logic               read_issued;
  logic               read_from_update;
  logic               read_in_idle;
  logic               read_capture;
  logic               capture_macro;
  logic               capture_half;
  logic               write_blocked;
  logic               write_now;
  logic        [ROUND_BITS-1:0] access_position;
  logic        [ROUND_BITS-1:0] access_update_write;
  logic               skip_needed;
  logic               skip_valid;
  logic        [BIN_BITS-1:0] skip_address;
  logic        [1:0]  skip_coefficient;
  logic               skip_hit;
  logic               skip_clear;
  logic               keep_upper;
  logic               keep_lower;

  // Read bin q = (c + 3) mod BAND_BINS in cycle c: the broadcast from the third-last cycle of the
  // round to BAND_BINS - 4, then the update's read
  assign schedule_bin = BIN_BITS'(round_cycle + ROUND_BITS'(3));
  assign schedule_address = schedule_bin ^ BinSwap;
  assign update_read = run && round_cycle >= UpdateReadFirst && round_cycle <= UpdateReadLast;

  // The update of bin q reads it in cycle UpdateReadFirst + q and writes it in the cycle after
  assign update_address = BIN_BITS'(round_cycle + ROUND_BITS'(2)) ^ BinSwap;
  assign update_active = round_index >= 4'd6;
  assign update_write = run && update_active && round_cycle >= UpdateWriteFirst && round_cycle <= UpdateWriteLast;
  assign broadcast_load = run && (round_cycle >= BroadcastLoadFirst || round_cycle <= BroadcastLoadLast);

  // Keep the last scheduled read across an idle gap, because the memory output does not hold it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cycle <= LastCycle;
    end else if (run) begin
      last_cycle <= round_cycle;
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_hold
    always_ff @(posedge clk) begin
      if (run_delayed && !run) begin
        read_hold[macro] <= read_data[macro];
      end
    end

    assign read_current[macro] = run_delayed ? read_data[macro] : read_hold[macro];
  end

  // Broadcast bits 10..1 of each part, bin q in cycle q - 1
  always_ff @(posedge clk) begin
    if (broadcast_load) begin
      coef_bcast <= {read_current[1][44:35], read_current[1][33:24], read_current[1][21:12], read_current[1][10:1],
                     read_current[0][44:35], read_current[0][33:24], read_current[0][21:12], read_current[0][10:1]};
    end
  end

  // Sum the eight engines' gradient parts (00 zero, 01 +1, 11 -1, a 2-bit two's complement value)
  assign gradient_bits = grad_data;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      gradient_total[part] = '0;
      for (int engine = 0; engine < 8; engine++) begin
        gradient_total[part] = gradient_total[part] + 5'(signed'(gradient_bits[16*engine+2*part +: 2]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      gradient_delay <= {gradient_delay[GradientDelay-2:0], gradient_total};
    end
  end

  assign gradient_due = gradient_delay[GradientDelay-1];

  // Step the four coefficients of the word that the update read in the previous cycle
  assign updated_word[0] = {step_coefficient(read_current[0][45:23], gradient_due[2], gradient_due[3], mu_shift),
                            step_coefficient(read_current[0][22:0], gradient_due[0], gradient_due[1], mu_shift)};
  assign updated_word[1] = {step_coefficient(read_current[1][45:23], gradient_due[6], gradient_due[7], mu_shift),
                            step_coefficient(read_current[1][22:0], gradient_due[4], gradient_due[5], mu_shift)};

  // Decode the configuration address into bin, macro and half
  assign access_address = coef_addr[BIN_BITS+1:2];
  assign access_macro = coef_addr[1];
  assign access_half = coef_addr[0];
  assign access_pending = rst_n && coef_req && !coef_ack;
  assign read_pending = access_pending && !coef_write && !read_issued;
  assign write_pending = access_pending && coef_write;

  // Answer a read from the update's read of its bin, or from the free read port while no round is dealt
  assign read_from_update = read_pending && update_read && schedule_address == access_address;
  assign read_in_idle = read_pending && !run;

  // A written coefficient is left out of this round's update if the update has not yet written its bin
  assign access_position = run ? round_cycle : last_cycle;
  assign access_update_write = ROUND_BITS'(access_address ^ BinSwap) + UpdateWriteFirst;
  assign skip_needed = access_update_write > access_position;

  // Write in a cycle that the update does not use, and not onto the word being read
  assign write_blocked = update_write || (run && schedule_address == access_address) || (skip_needed && skip_valid);
  assign write_now = write_pending && !write_blocked;

  assign skip_hit = skip_valid && skip_address == update_address;
  assign skip_clear = (update_write && skip_hit) || (run && round_cycle == LastCycle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
    end else if (write_now && skip_needed) begin
      skip_valid <= 1'b1;
    end else if (skip_clear) begin
      skip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && skip_needed) begin
      skip_address <= access_address;
      skip_coefficient <= coef_addr[1:0];
    end
  end

  assign keep_upper = skip_hit && skip_coefficient[0];
  assign keep_lower = skip_hit && !skip_coefficient[0];

  // Memory port selection
  assign read_enable = run || read_in_idle;
  // Use the low words of the memories; at BAND_BINS below 32 the upper words stay unused
  assign read_address = 5'(run ? schedule_address : access_address);
  assign write_address = 5'(update_write ? update_address : access_address);

  for (genvar macro = 0; macro < 2; macro++) begin : g_memory
    always_comb begin
      if (update_write) begin
        write_enable[macro] = 1'b1;
        write_data[macro] = updated_word[macro];
        write_mask[macro] = '1;
        if (skip_coefficient[1] == 1'(macro)) begin
          write_mask[macro][45:23] = {23{!keep_upper}};
          write_mask[macro][22:0] = {23{!keep_lower}};
        end
      end else begin
        write_enable[macro] = write_now && access_macro == 1'(macro);
        write_data[macro] = {coef_wdata, coef_wdata};
        write_mask[macro] = {{23{access_half}}, {23{!access_half}}};
      end
    end

    rxdsp_sram_32x46 u_sram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[macro]),
      .write_enable (write_enable[macro]),
      .write_address(write_address),
      .write_data   (write_data[macro]),
      .write_mask   (write_mask[macro])
    );
  end

  // Acknowledge a write as it is done and a read as its data is taken
  assign read_capture = read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      read_issued <= read_from_update || read_in_idle;
      if (write_now || read_capture) begin
        coef_ack <= 1'b1;
      end else if (!coef_req) begin
        coef_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_from_update || read_in_idle) begin
      capture_macro <= access_macro;
      capture_half <= access_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      coef_rdata <= capture_half ? read_data[capture_macro][45:23] : read_data[capture_macro][22:0];
    end
  end

endmodule
