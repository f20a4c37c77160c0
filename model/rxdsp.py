# Receive DSP model in dealt rounds
import math
from dataclasses import InitVar, dataclass

import numpy as np

from engine import engine_batch
from fixed import rnd, round_nearest, sat, sgn3
from sizes import ENGINES, PHASE_BITS, Sizes

# Latencies in dealt rounds; the readout and the offset decision follow sizes.readout_lag
COEF_LAG = 3
LOOP_DELAY = 8

# At a restart other than rst_core_n the datapath froze at the boundary after the last dealt round
# (specification, Restart and discard). The readout of the round after it had begun: its first
# DRAINED_SYMBOLS symbols were taken by the carrier and the rest is dropped. The coefficient store
# had added the gradients of rounds up to UPDATES_BEHIND rounds before the last dealt one; its
# updates are made UPDATES_BEHIND - COEF_LAG rounds later than this model makes them.
DRAINED_SYMBOLS = 10
UPDATES_BEHIND = 5

PSI_BITS = 16

COS_TABLE = [round_nearest(127 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]
SIN_TABLE = [round_nearest(127 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]


@dataclass
class Registers:
    sizes: InitVar[Sizes] = Sizes()
    cma_radius: int = 2048
    mu_shift: int = 1
    kp_shift: int = 12
    ki_shift: int = 4
    kd_shift: int = 6
    sb_shift: int = 4
    offset: int = 0
    freq_init: int = 0
    track_threshold: int | None = None

    def __post_init__(self, sizes):
        self.offset_bits = sizes.offset_bits

        # Reset the tracker threshold to 9/16 of a bin
        if self.track_threshold is None:
            self.track_threshold = 9 * sizes.bin_step // 16

    def writes(self):
        # Return (address, value) pairs in register-map order
        offset_mask = (1 << self.offset_bits) - 1
        return [(0x00C, self.cma_radius), (0x010, self.mu_shift), (0x014, self.kp_shift),
                (0x018, self.ki_shift), (0x01C, self.kd_shift), (0x020, self.sb_shift),
                (0x024, self.offset & offset_mask), (0x028, self.freq_init & 0xFFFFF),
                (0x02C, self.track_threshold)]


def identity_coefficients(sizes):
    # Return 11-bit parts (bin j, hxx hxy hyx hyy, re im); unity is 256
    values = np.zeros((sizes.band_bins, 4, 2), dtype=np.int64)
    values[:, 0, 0] = 256
    values[:, 3, 0] = 256
    return values


def perturbed_coefficients(seed, size, sizes):
    # Add a smooth random response (three taps per coefficient, rms size over the bins)
    rng = np.random.default_rng(seed)
    band_bins = sizes.band_bins
    frequency = np.arange(band_bins) - band_bins // 2
    values = identity_coefficients(sizes).astype(float)
    for c in range(4):
        taps = (rng.normal(0, size, 3) + 1j * rng.normal(0, size, 3)) / math.sqrt(6)
        response = sum(taps[k] * np.exp(-2j * np.pi * frequency * (k - 1) / band_bins)
                       for k in range(3))
        values[:, c, 0] += 256 * response.real
        values[:, c, 1] += 256 * response.imag
    return np.clip(np.round(values), -1024, 1023).astype(np.int64)


class CoefficientStore:
    def __init__(self, values, hold=None):
        self.values = np.array(values, dtype=np.int64)
        self.hold = (np.zeros(self.values.shape[:2], dtype=bool) if hold is None
                     else np.array(hold))

    def broadcast(self):
        # Bits 10..1 of each part
        return self.values >> 1

    def update(self, total, mu_shift):
        stepped = sat(self.values + total * (1 << mu_shift), 11)
        self.values = np.where(self.hold[..., None], self.values, stepped)

    def axi_words(self):
        # Return the register values at 0x400 + 4 i, i = 4 j + coefficient
        words = []
        for j in range(self.values.shape[0]):
            for c in range(4):
                real, imag = (int(v) for v in self.values[j, c])
                words.append((int(self.hold[j, c]) << 31) | ((imag & 0x7FF) << 16) | (real & 0x7FF))
        return words


class Carrier:
    """Carrier recovery, Alamouti combining and demapping, one symbol time per call."""

    def __init__(self, registers, sizes):
        self.registers = registers
        self.sizes = sizes
        self.phi = 0
        self.nu = sat(registers.freq_init, PHASE_BITS)
        self.psi = 0
        self.restart()

    def derotate(self, sample, k, direction):
        # Multiply by c - j s (direction -1) or c + j s (direction +1), rounded
        real, imag = sample
        c = COS_TABLE[k]
        s = SIN_TABLE[k] * -direction
        return rnd(real * c + imag * s, 7), rnd(imag * c - real * s, 7)

    def soft_word(self, values):
        word = 0
        for index, value in enumerate(values):
            word |= (sat(rnd(value, self.registers.sb_shift), 4) & 0xF) << (4 * index)
        return word

    def symbol(self, u, v, engine, tag, first):
        registers = self.registers
        record = {}

        # Tag change
        if self.previous_tag is None:
            self.previous_tag = tag
        if tag != self.previous_tag:
            difference = tag - self.previous_tag
            self.nu = sat(self.nu - difference * self.sizes.bin_step, PHASE_BITS)
            turn = difference * self.sizes.kept_start_phase
            self.phi = (self.phi + turn) % (1 << PHASE_BITS)
            self.previous_tag = tag

        # Block sign
        if tag % 2 and engine % 2:
            u = (-u[0], -u[1])
            v = (-v[0], -v[1])

        # Derotation
        k = self.phi >> (PHASE_BITS - 10)
        x = self.derotate(u, k, -1)
        y = self.derotate(v, k, -1)
        assert all(-256 <= part < 256 for part in x + y), "derotation exceeds 9 bits"

        # Pair metric
        g = None
        if self.index >= 1:
            x1, y1 = self.previous
            g = (x1[0] * y[0] - x1[1] * y[1] - (y1[0] * x[0] - y1[1] * x[1]),
                 x1[0] * y[1] + x1[1] * y[0] - (y1[0] * x[1] + y1[1] * x[0]))
            metric = abs(g[0]) + abs(g[1])
            if self.previous_started:
                self.metric_current += metric
            else:
                self.metric_alternate += metric

        # Pairing
        role = "drop" if first and self.drop_first else self.next_role
        self.next_role = "end" if role == "start" else "start"
        if first:
            self.drop_first = False

        # Combining, soft bits and loop errors
        if role == "end":
            x1, y1 = self.previous
            a1 = (x1[0] + y[0], x1[1] - y[1])
            a2 = (y1[0] - x[0], y1[1] + x[1])
            k = self.psi >> (PSI_BITS - 10)
            b1 = self.derotate(a1, k, -1)
            b2 = self.derotate(a2, k, +1)
            assert all(-1024 <= part < 1024 for part in b1 + b2), "combining exceeds 11 bits"
            record["word"] = self.soft_word((b1[0], b1[1], b2[0], b2[1]))
            record["pair"] = (b1, b2)
            phase_error = sgn3(g[1])
            sign1 = (sgn3(b1[0]), sgn3(b1[1]))
            sign2 = (sgn3(b2[0]), sgn3(b2[1]))
            differential_error = (sgn3(b1[1] * sign1[0] - b1[0] * sign1[1])
                                  - sgn3(b2[1] * sign2[0] - b2[0] * sign2[1]))
            self.pending[self.index + LOOP_DELAY - 1] = (phase_error, differential_error)

        self.previous = (x, y)
        self.previous_started = role == "start"

        # Advance, with loop corrections due after this symbol
        phase_error, differential_error = self.pending.pop(self.index, (0, 0))
        phi = self.phi + self.nu + phase_error * (1 << registers.kp_shift)
        self.phi = phi % (1 << PHASE_BITS)
        self.nu = sat(self.nu + phase_error * (1 << registers.ki_shift), PHASE_BITS)
        self.psi = (self.psi + differential_error * (1 << registers.kd_shift)) % (1 << PSI_BITS)
        self.index += 1
        record["role"] = role
        return record

    def restart(self):
        # Start the pairing, the pair metrics and the stream index, at the start and at a restart, where
        # phi, nu and psi are kept. Corrections not yet due fall due while no symbol passes and are
        # not made.
        self.previous_tag = None
        self.index = 0
        self.previous = None
        self.previous_started = False
        self.next_role = "start"
        self.drop_first = False
        self.metric_current = 0
        self.metric_alternate = 0
        self.pending = {}

    def end_of_round(self):
        # Compare the pair phases and restart both sums
        dropped = self.metric_alternate > self.metric_current + (self.metric_current >> 2)
        self.drop_first = dropped
        self.metric_current = 0
        self.metric_alternate = 0
        return dropped


class Tracker:
    """Bin offset decisions at the end of each round's readout."""

    def __init__(self, registers, sizes):
        self.threshold = registers.track_threshold
        self.limit = sizes.offset_limit
        self.lag = sizes.readout_lag + 1
        self.offset = registers.offset
        self.offset_limit = False
        self.limit_round = None
        self.lockout_until = None
        self.steps = []

    def decide(self, nu, round_index):
        # Return the step taken (first dealt round that carries it, new offset) or None
        if self.lockout_until is not None and round_index < self.lockout_until:
            return None
        self.lockout_until = None
        step = 0
        if nu > self.threshold:
            step = 1
        elif nu < -self.threshold:
            step = -1
        if step == 0:
            return None
        if abs(self.offset + step) > self.limit:
            if not self.offset_limit:
                self.limit_round = round_index
            self.offset_limit = True
            return None
        self.offset += step
        self.lockout_until = round_index + self.lag
        self.steps.append((round_index, self.offset))
        return round_index + self.lag, self.offset

    def write(self, offset):
        self.offset = offset
        self.lockout_until = None


class RxDsp:
    """The block from rst_core_n and enable, one dealt round per call.

    history[r] describes the blocks dealt in round r, counted over the whole run; their readout,
    carrier recovery and soft bits are filled in when round r + sizes.readout_lag is dealt. A
    restart (restart()) starts the rounds of the specification again at 0 from the next call;
    self.first is the run's index of that round 0.
    """

    def __init__(self, sizes, registers=None, coefficients=None, hold=None):
        self.sizes = sizes
        self.registers = registers or Registers(sizes)
        self.store = CoefficientStore(identity_coefficients(sizes) if coefficients is None
                                      else coefficients, hold)
        self.carrier = Carrier(self.registers, sizes)
        self.tracker = Tracker(self.registers, sizes)
        self.round = 0
        self.first = 0
        self.store_before = {}
        self.overlap = np.zeros(sizes.chunk, dtype=np.int64)
        self.offset_changes = {0: self.registers.offset}
        self.gradients = {}
        self.outputs = {}
        self.words = []
        self.history = []

    def read_rounds(self):
        return [record for record in self.history if record["read"]]

    def write_offset(self, offset):
        # Model an AXI write of the offset register that lands before the next dealt round
        self.offset_changes = {r: value for r, value in self.offset_changes.items()
                               if r < self.round}
        self.offset_changes[self.round] = offset
        self.tracker.write(offset)

    def offset_of_round(self, round_index):
        start = max(r for r in self.offset_changes if r <= round_index)
        return self.offset_changes[start]

    def deal(self, samples):
        # Engine e takes chunk e-1 and chunk e; engine 0 takes chunk 7 of the previous round
        chunk = self.sizes.chunk
        stream = np.concatenate([self.overlap, samples])
        self.overlap = samples[-chunk:].copy()
        return np.stack([stream[chunk * e: chunk * e + 2 * chunk] for e in range(ENGINES)])

    def run_round(self, samples):
        samples = np.asarray(samples, dtype=np.int64)
        assert samples.shape == (self.sizes.round_samples,)
        r = self.round
        registers = self.registers

        # Update with the gradients of round r - 3, the last one this round's blocks see
        self.store_before[r] = self.store.values.copy()
        self.store_before.pop(r - UPDATES_BEHIND, None)
        total = self.gradients.pop(r - COEF_LAG, None)
        if total is not None:
            self.store.update(total, registers.mu_shift)

        # Engines
        tag = self.offset_of_round(r)
        result = engine_batch(self.deal(samples), [tag] * ENGINES, self.store.broadcast(),
                              registers.cma_radius, self.sizes)
        self.history.append({"round": r, "tag": tag, "read": False, "words": [], "pairs": [],
                             "starts": []})

        # Discard blocks dealt before round 1 since the last restart
        if r - self.first >= 1:
            self.gradients[r] = result["grad_signs"].sum(axis=0)
            self.outputs[r] = (result["y_x"], result["y_y"])

        # Read out the blocks of round r - readout_lag
        finished = r - self.sizes.readout_lag
        if finished in self.outputs:
            self.history[finished].update(self.read_out(finished))
        self.round += 1
        return self.history[finished] if finished >= 0 and self.history[finished]["read"] else None

    def restart(self):
        # A restart by enable, rst_adc_n or a wake after the datapath froze at the boundary after
        # the last dealt round; the next call deals round 0 of the specification
        last = self.round - 1
        assert all(r <= last for r in self.offset_changes), \
            "a tracker step or offset write waits to be carried over the restart"

        # The first symbols of the readout that had begun go through the carrier; their words
        # and the rest of the round are dropped
        begun = last + 1 - self.sizes.readout_lag
        if begun in self.outputs:
            self.read_out(begun, DRAINED_SYMBOLS)
        self.carrier.restart()

        # Return the store to the gradients that it had added by the last dealt round; no update
        # is made for blocks dealt before the restart
        behind = last - (UPDATES_BEHIND - COEF_LAG) + 1
        if behind in self.store_before:
            self.store.values = self.store_before[behind]
        self.store_before = {}
        self.gradients = {}
        self.outputs = {}
        self.overlap = np.zeros(self.sizes.chunk, dtype=np.int64)
        self.first = self.round

    def read_out(self, r, drained=None):
        # drained: the number of symbols taken at a restart, which leave no words and no round end
        carrier = self.carrier
        tag = self.history[r]["tag"]
        (x_real, x_imag), (y_real, y_imag) = self.outputs.pop(r)
        words = []
        pairs = []
        starts = []
        roles = []
        symbols = self.sizes.symbols
        for t in range(self.sizes.symbol_times if drained is None else drained):
            e = t // symbols
            m = t % symbols
            u = (int(x_real[e, 2 * m]), int(x_imag[e, 2 * m]))
            v = (int(y_real[e, 2 * m]), int(y_imag[e, 2 * m]))
            symbol = carrier.symbol(u, v, e, tag, t == 0)
            roles.append(symbol["role"])
            if "word" in symbol:
                words.append(symbol["word"])
                pairs.append(symbol["pair"])
                starts.append(self.sizes.symbol_times * r + t - 1)
        if drained is not None:
            return None
        self.words.extend(words)
        dropped = carrier.end_of_round()
        tracker = self.tracker
        change = tracker.decide(carrier.nu, r)
        if change is not None:
            self.offset_changes[change[0]] = change[1]
        centres = np.stack([x_real[:, 0::2] + 1j * x_imag[:, 0::2],
                            y_real[:, 0::2] + 1j * y_imag[:, 0::2]]).reshape(2, -1)
        return {"read": True, "words": words, "pairs": pairs, "starts": starts, "roles": roles,
                "centres": centres, "dropped": dropped, "step": change, "nu": carrier.nu,
                "phi": carrier.phi, "psi": carrier.psi, "offset": tracker.offset,
                "offset_limit": tracker.offset_limit,
                "lockout": tracker.lockout_until is not None}
