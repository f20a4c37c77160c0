// Design-wide sizes
package rxdsp_pkg;

  // Block length of the real FFT; the sizing parameter of the engine
  localparam int FFT_LENGTH = 128;

  // Derived sizes
  localparam int ROUND_CYCLES = FFT_LENGTH / 2;
  localparam int FFT_POINTS = FFT_LENGTH / 2;
  localparam int BAND_BINS = FFT_LENGTH / 4;
  localparam int KEPT_SAMPLES = FFT_LENGTH / 8;
  localparam int ENGINES = 8;

endpackage
