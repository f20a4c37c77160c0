# Soft-bit scoring against transmitted bits
import numpy as np

from fixed import to_signed


def hard_bits(word):
    # Return b1.re, b1.im, b2.re, b2.im decisions; a positive soft value means 0
    return [1 if to_signed(word >> (4 * index), 4) < 0 else 0 for index in range(4)]


def rotated_bits(bits, rotation):
    # Combining leaves b1 turned by j^a and b2 by j^-a; return the bits the block then sends
    levels = 1 - 2 * bits
    s1 = (levels[:, 0] + 1j * levels[:, 1]) * 1j ** rotation
    s2 = (levels[:, 2] + 1j * levels[:, 3]) * 1j ** (-rotation)
    return np.stack([s1.real < 0, s1.imag < 0, s2.real < 0, s2.imag < 0], axis=1).astype(int)


class Scorer:
    def __init__(self, signal):
        self.pair_of_symbol = {int(start): pair for pair, start in enumerate(signal["pair_start"])}
        self.expected = [rotated_bits(signal["bits"], rotation) for rotation in range(4)]
        self.rotation = 0

    def round_errors(self, record, rotation=None):
        # Return bit errors, bits and misaligned words of one round; a misaligned word counts 4 errors
        expected = self.expected[self.rotation if rotation is None else rotation]
        errors = 0
        misaligned = 0
        for word, start in zip(record["words"], record["starts"]):
            pair = self.pair_of_symbol.get(start)
            if pair is None:
                misaligned += 1
                errors += 4
                continue
            errors += int(np.sum(np.array(hard_bits(word)) != expected[pair]))
        return errors, 4 * len(record["words"]), misaligned

    def choose_rotation(self, history, last_rounds=20):
        # Fix the QPSK ambiguity on the last rounds of the run
        recent = history[-last_rounds:]
        self.rotation = min(range(4), key=lambda rotation: sum(
            self.round_errors(record, rotation)[0] for record in recent))
        return self.rotation

    def clean_from(self, history):
        # Return the first read round from which on no round has a bit error
        clean = None
        for record in history:
            if self.round_errors(record)[0]:
                clean = None
            elif clean is None:
                clean = record["round"]
        return clean


def modulus_error(record, radius):
    # Return the mean constant-modulus error of the symbol centres, relative to R
    centres = record["centres"]
    return float(np.mean(np.abs(np.abs(centres) ** 2 - radius)) / radius)


def combined_evm(record):
    # Return the rms error of the combined symbols against their QPSK decisions, in percent
    parts = np.array([[b1[0], b1[1], b2[0], b2[1]] for b1, b2 in record["pairs"]], dtype=float)
    scale = np.mean(np.abs(parts))
    error = np.abs(parts) - scale
    return float(100 * np.sqrt(np.mean(error ** 2)) / scale)
