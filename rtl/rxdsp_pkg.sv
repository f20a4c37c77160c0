// Design-wide sizes
package rxdsp_pkg;

  function automatic int log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // Cycles from a delay-feedback stage input to the next stage input: its span, the butterfly
  // register and two more with a rotator
  function automatic int fft_latency(int points, int stages);
    int total;
    int span;
    total = 0;
    for (int s = 1; s <= stages; s++) begin
      span = points >> s;
      total = total + span + 1 + ((span > 2) ? 2 : 0);
    end
    return total;
  endfunction

  // Block length of the real FFT; the sizing parameter of the engine
  localparam int FFT_LENGTH = 64;

  // Derived sizes
  localparam int ENGINES = 8;
  localparam int ROUND_CYCLES = FFT_LENGTH / 2;
  localparam int ROUND_BITS = log2(ROUND_CYCLES);
  localparam int FFT_POINTS = FFT_LENGTH / 2;
  localparam int BAND_BINS = FFT_LENGTH / 4;
  localparam int BIN_BITS = log2(BAND_BINS);
  localparam int KEPT_SAMPLES = FFT_LENGTH / 8;
  localparam int BLOCK_SYMBOLS = FFT_LENGTH / 16;
  localparam int SYMBOL_BITS = log2(BLOCK_SYMBOLS);

  // Input words of eight samples: a chunk of FFT_LENGTH / 2 new samples, a round of eight chunks
  localparam int CHUNK_WORDS = FFT_LENGTH / 16;
  localparam int CHUNK_WORD_BITS = log2(CHUNK_WORDS);
  localparam int ROUND_WORDS = ENGINES * CHUNK_WORDS;

  // Bin offset: FFT_LENGTH / 16 - 1 bins either way, in a signed field
  localparam int OFFSET_BITS = log2(FFT_LENGTH) - 3;
  localparam int OFFSET_LIMIT = FFT_LENGTH / 16 - 1;

  // One bin of frequency is 2^BIN_STEP_BITS per symbol of 8 samples, 2^20 a turn
  localparam int BIN_STEP_BITS = 23 - log2(FFT_LENGTH);
  localparam logic [19:0] TRACK_THRESHOLD_RESET = 20'(9 << (BIN_STEP_BITS - 4));

  // Engine output: sample s of slot d leaves in cycle 2 s + 2 d + OUTPUT_LAG of the fourth round
  // after the block start. The lag is the least even value that lets the inverse FFT's kept
  // samples meet the output store's window (see rxdsp_engine).
  localparam int KEPT_LATENCY = 3 * ROUND_CYCLES + 4 + fft_latency(BAND_BINS, BIN_BITS - 1) + 2;
  localparam int KEPT_EXCESS = KEPT_LATENCY - (4 * ROUND_CYCLES - KEPT_SAMPLES + 1);
  localparam int OUTPUT_LAG = (KEPT_EXCESS > 0) ? 2 * ((KEPT_EXCESS + 1) / 2) : 0;

  // Gradient signs of band bin q ^ BAND_BINS / 2 leave in cycle GRADIENT_FIRST + q of the fifth round
  localparam int GRADIENT_FIRST = BAND_BINS - 8;

  // Readout of a round's symbol times, one a cycle, from READOUT_START of the round that collects
  // it, or of the round after that when the last words of engine 0 would arrive too late; the
  // carrier then needs 10 cycles for the last soft word, and the tracker takes the decision in time
  localparam int READOUT_START = ROUND_CYCLES - 12;
  localparam bit READOUT_LATE = READOUT_START + BLOCK_SYMBOLS < 8 * BLOCK_SYMBOLS - 4 + OUTPUT_LAG;
  localparam int READOUT_ROUNDS = READOUT_LATE ? 6 : 5;

  // Output reorder buffer: rounds of ROUND_CYCLES words, as many as the two 64-word memories hold
  localparam int REORDER_SLOT_BITS = 7 - ROUND_BITS;

endpackage
