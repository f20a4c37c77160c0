# Converter signal generator
import math
from dataclasses import dataclass

import numpy as np

FILTER_SPAN = 32


@dataclass
class Channel:
    seed: int = 1
    rolloff: float = 0.1
    offset_bins: float = 0.0
    drift_bins: float = 0.0
    phase_degrees: float = 0.0
    linewidth_symbol: float = 0.0
    leakage_degrees: float = 0.0
    leakage_phase_degrees: float = 30.0
    snr_db: float = 30.0
    level: float = 24.0
    pair_alignment: int = 0

    def describe(self):
        return (f"seed {self.seed}, RRC roll-off {self.rolloff}, offset {self.offset_bins} bins "
                f"drifting {self.drift_bins} bins per 1000 symbols, "
                f"phase {self.phase_degrees} deg, linewidth x symbol time "
                f"{self.linewidth_symbol:g}, leakage {self.leakage_degrees} deg "
                f"(phase {self.leakage_phase_degrees} deg), SNR {self.snr_db} dB, "
                f"level {self.level} LSB rms, pair alignment {self.pair_alignment}")


def root_raised_cosine(rolloff, oversampling, span=FILTER_SPAN):
    # Return taps normalised to unit energy per symbol
    t = np.arange(-span * oversampling // 2, span * oversampling // 2 + 1) / oversampling
    taps = np.zeros(t.size)
    for index, time in enumerate(t):
        if abs(time) < 1e-12:
            taps[index] = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(4 * rolloff * time) - 1) < 1e-12:
            taps[index] = rolloff / math.sqrt(2) * (
                (1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            taps[index] = ((math.sin(math.pi * time * (1 - rolloff))
                            + 4 * rolloff * time * math.cos(math.pi * time * (1 + rolloff)))
                           / (math.pi * time * (1 - (4 * rolloff * time) ** 2)))
    return taps * math.sqrt(oversampling / np.sum(taps ** 2))


def generate(channel, samples, sizes):
    """Return converter samples (int8 values) and the transmitted Alamouti pairs.

    Symbol N is centred on converter sample 8 N (samples_per_symbol of sizes), and offset and
    drift are in bins of the FFT length. Pair p starts at symbol 2 p + pair_alignment;
    bits[p] are the sign bits b1.re, b1.im, b2.re, b2.im (0 for a positive part).
    """
    rng = np.random.default_rng(channel.seed)
    spacing = sizes.samples_per_symbol
    symbols = samples // spacing
    margin = FILTER_SPAN // 2 + 2
    first_pair = -(margin // 2) - 1
    pairs = (symbols + 2 * margin) // 2 + 2
    bits = rng.integers(0, 2, (pairs, 4))
    start_symbol = 2 * (first_pair + np.arange(pairs)) + channel.pair_alignment

    # Alamouti coding: slot 1 X = s1, Y = s2; slot 2 X = -conj(s2), Y = conj(s1)
    levels = (1 - 2 * bits) / math.sqrt(2)
    s1 = levels[:, 0] + 1j * levels[:, 1]
    s2 = levels[:, 2] + 1j * levels[:, 3]
    tx_x = np.stack([s1, -np.conj(s2)], axis=1).reshape(-1)
    tx_y = np.stack([s2, np.conj(s1)], axis=1).reshape(-1)
    first_symbol = start_symbol[0]

    # Cross-polarization leakage
    angle = math.radians(channel.leakage_degrees)
    rotation = np.exp(1j * math.radians(channel.leakage_phase_degrees))
    mixed_x = math.cos(angle) * tx_x - math.sin(angle) * np.conj(rotation) * tx_y
    mixed_y = math.sin(angle) * rotation * tx_x + math.cos(angle) * tx_y

    # Pulse shaping on the converter grid
    taps = root_raised_cosine(channel.rolloff, spacing)
    half = taps.size // 2
    baseband = []
    for stream in (mixed_x, mixed_y):
        impulses = np.zeros(stream.size * spacing, dtype=complex)
        impulses[::spacing] = stream
        shaped = np.convolve(impulses, taps)
        start = -first_symbol * spacing + half
        baseband.append(shaped[start:start + samples])

    # Carrier at the two intermediate frequencies, with phase and Wiener phase noise
    n = np.arange(samples)
    phase = math.radians(channel.phase_degrees) * np.ones(samples)
    if channel.linewidth_symbol > 0:
        variance = 2 * math.pi * channel.linewidth_symbol / spacing
        phase += np.cumsum(rng.normal(0, math.sqrt(variance), samples))
    signal = np.zeros(samples)
    drift = channel.drift_bins / (1000 * spacing)
    for stream, centre in zip(baseband, sizes.band_centres):
        cycles = ((centre + channel.offset_bins) * n + drift * n * n / 2) / sizes.fft_length
        signal += np.real(stream * np.exp(1j * (2 * math.pi * cycles + phase)))

    # Noise, scaling and rounding
    power = np.mean(signal ** 2)
    signal += rng.normal(0, math.sqrt(power / 10 ** (channel.snr_db / 10)), samples)
    scaled = np.round(signal * channel.level / math.sqrt(np.mean(signal ** 2)))
    clipped = int(np.sum((scaled > 127) | (scaled < -128)))
    return {"samples": np.clip(scaled, -128, 127).astype(np.int64), "bits": bits,
            "pair_start": start_symbol, "clipped": clipped}
