# Model runs for adaptation, offsets and carrier recovery
import argparse
import sys

from channel import Channel, generate
from engine import self_check
from rxdsp import Registers, RxDsp, perturbed_coefficients
from scoring import Scorer, combined_evm, modulus_error
from sizes import FFT_LENGTH, LENGTHS, Sizes

ROUNDS = 166
WINDOW = 20


def run(sizes, channel, registers, rounds=ROUNDS, coefficients=None):
    round_samples = sizes.round_samples
    signal = generate(channel, rounds * round_samples, sizes)
    dsp = RxDsp(sizes, registers, coefficients)
    for r in range(rounds):
        dsp.run_round(signal["samples"][r * round_samples:(r + 1) * round_samples])
    scorer = Scorer(signal)
    scorer.choose_rotation(dsp.read_rounds())
    return dsp, signal, scorer


def print_windows(dsp, scorer, window=WINDOW):
    history = dsp.read_rounds()
    for first in range(0, len(history), window):
        records = history[first:first + window]
        errors = [scorer.round_errors(record) for record in records]
        modulus = sum(modulus_error(record, dsp.registers.cma_radius) for record in records)
        evm = sum(combined_evm(record) for record in records)
        print(f"  rounds {records[0]['round']:3d}-{records[-1]['round']:3d}: "
              f"CM error {modulus / len(records):.3f}, EVM {evm / len(records):5.1f} %, "
              f"bit errors {sum(e[0] for e in errors):5d} of {sum(e[1] for e in errors)}, "
              f"misaligned words {sum(e[2] for e in errors)}, "
              f"offset tags {records[0]['tag']}..{records[-1]['tag']}, nu {records[-1]['nu']}")


def check(results, name, condition, detail):
    results.append((name, condition))
    print(f"  {'PASS' if condition else 'FAIL'} {name}: {detail}")


def adaptation(results, sizes):
    print("Sign-sign adaptation from a perturbed start, 20 degree leakage")
    channel = Channel(seed=11, leakage_degrees=20, snr_db=20, level=22)
    start = perturbed_coefficients(seed=8, size=0.3, sizes=sizes)
    dsp, signal, scorer = run(sizes, channel, Registers(sizes), coefficients=start)
    print(f"  channel: {channel.describe()}")
    print_windows(dsp, scorer)
    clean = scorer.clean_from(dsp.read_rounds())
    first = sum(scorer.round_errors(record)[0] for record in dsp.read_rounds()[:WINDOW])
    check(results, "adaptation", first > 0 and clean is not None and clean <= 150,
          f"{first} bit errors in the first {WINDOW} rounds, none from round {clean} on")

    print("Adaptation from twelve random starts of rms 0.25")
    cleans = []
    for seed in range(1, 13):
        start = perturbed_coefficients(seed=seed, size=0.25, sizes=sizes)
        dsp, signal, scorer = run(sizes, channel, Registers(sizes), coefficients=start)
        cleans.append(scorer.clean_from(dsp.read_rounds()))
        first = sum(scorer.round_errors(record)[0] for record in dsp.read_rounds()[:WINDOW])
        print(f"  start {seed:2d}: {first:4d} bit errors in the first {WINDOW} rounds, "
              f"none from round {cleans[-1]} on")
    check(results, "random starts", all(c is not None and c <= 150 for c in cleans),
          f"latest clean round {max(c or 999 for c in cleans)}")


def offsets(results, sizes):
    print("Odd bin offset")
    channel = Channel(seed=12, leakage_degrees=20, offset_bins=3.1, phase_degrees=60,
                      linewidth_symbol=2e-4, snr_db=20, level=22)
    registers = Registers(sizes, offset=3, freq_init=round(0.1 * sizes.bin_step))
    dsp, signal, scorer = run(sizes, channel, registers)
    print(f"  channel: {channel.describe()}")
    print_windows(dsp, scorer)
    clean = scorer.clean_from(dsp.read_rounds())
    check(results, "odd offset", clean is not None and clean <= 40 and not dsp.tracker.steps,
          f"offset 3 held, no bit error from round {clean} on")

    print("Offset step from even to odd, taken by the tracker")
    channel = Channel(seed=13, leakage_degrees=20, offset_bins=2.5, drift_bins=0.03,
                      phase_degrees=-30, linewidth_symbol=2e-4, snr_db=20, level=22)
    registers = Registers(sizes, offset=2, freq_init=round(0.5 * sizes.bin_step))
    dsp, signal, scorer = run(sizes, channel, registers)
    print(f"  channel: {channel.describe()}")
    print_windows(dsp, scorer)
    clean = scorer.clean_from(dsp.read_rounds())
    steps = dsp.tracker.steps
    carried = [record["round"] for record in dsp.history if record["tag"] == 3]
    print(f"  steps (decided at the end of the readout of round, new offset): {steps}, "
          f"first round tagged 3: {carried[0] if carried else None}")
    check(results, "offset step", len(steps) == 1 and clean is not None and carried
          and clean < carried[0] - 4,
          f"exactly one step, no bit error from round {clean} on, "
          f"across the tag change at round {carried[0] if carried else None}")


def carrier_recovery(results, sizes):
    print("Starting phase, phase noise and pair alignment")
    for phase in (0, 90, 200):
        for alignment in (0, 1):
            channel = Channel(seed=20 + phase + alignment, leakage_degrees=20,
                              phase_degrees=phase, linewidth_symbol=2e-4,
                              offset_bins=0.03, pair_alignment=alignment, snr_db=20, level=22)
            dsp, signal, scorer = run(sizes, channel, Registers(sizes), rounds=106)
            clean = scorer.clean_from(dsp.read_rounds())
            drops = sum(record["dropped"] for record in dsp.read_rounds())
            check(results, f"phase {phase} alignment {alignment}",
                  clean is not None and clean <= 30,
                  f"{drops} pair-phase switch, no bit error from round {clean} on "
                  f"(of 100), QPSK rotation {scorer.rotation}")


def limit(results, sizes):
    print("Tracker driven to its limit")
    highest = sizes.offset_limit
    channel = Channel(seed=14, leakage_degrees=20, offset_bins=highest + 0.7, phase_degrees=10,
                      linewidth_symbol=2e-4, snr_db=20, level=22)
    registers = Registers(sizes, offset=highest - 2, freq_init=round(2.7 * sizes.bin_step))
    dsp, signal, scorer = run(sizes, channel, registers, rounds=106)
    print(f"  channel: {channel.describe()}")
    print_windows(dsp, scorer)
    clean = scorer.clean_from(dsp.read_rounds())
    tracker = dsp.tracker
    print(f"  steps: {tracker.steps}, offset {tracker.offset}, offset_limit {tracker.offset_limit}")
    check(results, "offset limit", tracker.offset == highest and tracker.offset_limit
          and len(tracker.steps) == 2 and clean is not None,
          f"offset {highest} with the sticky bit, no bit error from round {clean} on")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, choices=LENGTHS, default=FFT_LENGTH,
                        help="FFT_LENGTH of the design")
    sizes = Sizes(parser.parse_args().length)
    print(f"FFT length {sizes.fft_length}")
    self_check(sizes, 100)
    results = []
    adaptation(results, sizes)
    offsets(results, sizes)
    carrier_recovery(results, sizes)
    limit(results, sizes)
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
