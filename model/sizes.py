# Sizes derived from the FFT length
import numpy as np

from fixed import twiddles

LENGTHS = (64, 128, 256)
FFT_LENGTH = 64
ENGINES = 8
PHASE_BITS = 20


class Sizes:
    """Every quantity of the model that follows from FFT_LENGTH (64, 128 or 256)."""

    def __init__(self, fft_length=FFT_LENGTH):
        assert fft_length in LENGTHS, f"FFT length {fft_length} is not one of {LENGTHS}"
        self.fft_length = fft_length
        log2_length = fft_length.bit_length() - 1

        # Forward FFT on packed pairs, then the real split
        self.fft_points = fft_length // 2
        self.fft_stages = log2_length - 1
        self.spectrum_width = 10 + self.fft_stages

        # Tributary bands, centred on bins N/8 and 3N/8
        self.band_bins = fft_length // 4
        self.band_centres = (fft_length // 8, 3 * fft_length // 8)
        self.offset_limit = fft_length // 16 - 1
        self.offset_bits = log2_length - 3

        # Scale the band to 13 bits before saturation, so the output level does not depend on N
        self.split_shift = self.spectrum_width - 13

        # Inverse FFT, kept half and symbol centres
        self.kept = self.band_bins // 2
        self.symbols = self.kept // 2
        self.error_points = 2 * self.symbols

        # The inverse FFT decimates by N / (N/4) and keeps two samples per symbol
        self.samples_per_symbol = 2 * fft_length // self.band_bins

        # Rounds of eight blocks
        self.chunk = fft_length // 2
        self.round_samples = ENGINES * self.chunk
        self.symbol_times = ENGINES * self.symbols

        # Phase of one bin over a symbol and at the first kept sample, 2^PHASE_BITS a turn
        self.bin_step = (self.samples_per_symbol << PHASE_BITS) // fft_length
        self.kept_start_phase = (self.chunk << PHASE_BITS) // fft_length

        # Dealt rounds from the deal of a block to the end of its readout. Below 128 the engines'
        # last symbols of a round reach the output buffer after the readout would need them, so the
        # readout starts a round later.
        self.readout_lag = 5 if fft_length >= 128 else 6

        # Twiddle tables
        self.forward_twiddles = twiddles(self.fft_points, 256)
        self.split_twiddles = twiddles(fft_length, 256)
        self.inverse_twiddles = twiddles(self.band_bins, 256, inverse=True)
        self.error_twiddles = twiddles(self.error_points, 64)

        # Band bin j is inverse-FFT index q = j ^ (N/8), and the other way round
        self.bin_of_index = np.arange(self.band_bins) ^ (self.band_bins // 2)
