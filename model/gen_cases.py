# Testbench case generator
import argparse
import os
import sys
from dataclasses import dataclass, fields

import numpy as np

from channel import Channel, generate
from rxdsp import (CoefficientStore, Registers, RxDsp, identity_coefficients,
                   perturbed_coefficients)
from scoring import Scorer
from sizes import FFT_LENGTH, LENGTHS, Sizes

COMMAND = "python3 model/gen_cases.py"
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ADC_SAMPLES = 16


@dataclass
class Case:
    name: str
    purpose: str
    channel: Channel
    rounds: int
    registers: Registers
    perturbation: float = 0.0
    perturbation_seed: int = 0
    held_bins: tuple = ()
    steps: int = 0
    limit: bool = False
    clean_by: int = 40
    edge: bool = False
    exact_margin: int = 0
    restart_after: int = 0


def cases(sizes):
    last_bin = sizes.band_bins - 1
    highest = sizes.offset_limit
    return [
        Case("workload",
             "Sign-sign adaptation from a perturbed start against 20 degree cross-polarization "
             f"leakage, then sustained traffic, with bins 0 and {last_bin} held",
             Channel(seed=101, leakage_degrees=20, offset_bins=0.02, phase_degrees=30,
                     linewidth_symbol=2e-4, snr_db=20, level=22),
             rounds=166, registers=Registers(sizes), perturbation=0.3, perturbation_seed=8,
             held_bins=(0, last_bin), clean_by=100),
        Case("offset_step",
             "A drifting carrier makes the tracker step once, from offset 2 to the odd offset 3",
             Channel(seed=102, leakage_degrees=20, offset_bins=2.5, drift_bins=0.03,
                     phase_degrees=-30, linewidth_symbol=2e-4, snr_db=20, level=22),
             rounds=106,
             registers=Registers(sizes, offset=2, freq_init=round(0.5 * sizes.bin_step)),
             steps=1),
        Case("offset_limit",
             f"A carrier {highest + 0.7} bins off drives the tracker from {highest - 2} to "
             f"{highest}, where it stops and sets offset_limit",
             Channel(seed=103, leakage_degrees=20, offset_bins=highest + 0.7, phase_degrees=10,
                     linewidth_symbol=2e-4, snr_db=20, level=22),
             rounds=66,
             registers=Registers(sizes, offset=highest - 2,
                                 freq_init=round(2.7 * sizes.bin_step)),
             steps=2, limit=True),
        Case("offset_down",
             f"A carrier {highest + 0.7} bins below drives the tracker down from {1 - highest} to the "
             f"odd offset {-highest}, where it stops and sets offset_limit",
             Channel(seed=105, leakage_degrees=20, offset_bins=-(highest + 0.7), phase_degrees=-50,
                     linewidth_symbol=2e-4, snr_db=20, level=22),
             rounds=66,
             registers=Registers(sizes, offset=1 - highest,
                                 freq_init=round(-1.7 * sizes.bin_step)),
             steps=1, limit=True),
        Case("phase",
             "A 90 degree starting phase with laser phase noise, and Alamouti pairs starting one "
             "symbol late, so the pair phase switches once",
             Channel(seed=104, leakage_degrees=20, phase_degrees=90, linewidth_symbol=3e-4,
                     offset_bins=-0.03, pair_alignment=1, snr_db=20, level=22),
             rounds=86, registers=Registers(sizes)),
        Case("offset_edge",
             "A carrier drifting down makes the tracker step once, from offset -2 to the odd offset "
             "-3, at a threshold that nu crosses with the loop correction of the last symbol of a "
             "round",
             Channel(seed=112, leakage_degrees=20, offset_bins=-2.5, drift_bins=-0.03,
                     phase_degrees=40, linewidth_symbol=2e-4, snr_db=20, level=22,
                     pair_alignment=1),
             rounds=106,
             registers=Registers(sizes, offset=-2, freq_init=round(-0.5 * sizes.bin_step)),
             steps=1, edge=True),
        Case("offset_down_odd",
             "A carrier 1.7 bins below drives the tracker down from the odd offset -1 to -2, while "
             "a cma_radius of 7573 puts symbol centres with I^2 + Q^2 = 5525 at an error margin of "
             "exactly 2048",
             Channel(seed=116, leakage_degrees=20, offset_bins=-1.7, phase_degrees=20,
                     linewidth_symbol=2e-4, snr_db=20, level=22),
             rounds=300,
             registers=Registers(sizes, cma_radius=7573, offset=-1,
                                 freq_init=round(-0.7 * sizes.bin_step)),
             steps=1, exact_margin=2048),
        Case("restart",
             "A carrier 0.3 bins off with the converter stopped after 40 rounds and enable cleared "
             "and set again, so that the carrier state and the coefficients are carried across the "
             "restart while the symbols in flight are dropped",
             Channel(seed=117, leakage_degrees=20, offset_bins=0.3, phase_degrees=-20,
                     linewidth_symbol=2e-4, snr_db=20, level=22),
             rounds=64, registers=Registers(sizes, freq_init=round(0.3 * sizes.bin_step)),
             perturbation=0.3, perturbation_seed=9, restart_after=40),
    ]


def adc_words(samples):
    # Pack sixteen samples per clk_adc word, sample 0 in the low byte
    words = []
    for start in range(0, len(samples), ADC_SAMPLES):
        word = 0
        for index, sample in enumerate(samples[start:start + ADC_SAMPLES]):
            word |= (int(sample) & 0xFF) << (8 * index)
        words.append(word)
    return words


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(case, sizes, nu_trace=None, registers=None):
    round_samples = sizes.round_samples
    signal = generate(case.channel, case.rounds * round_samples, sizes)
    start = (identity_coefficients(sizes) if case.perturbation == 0
             else perturbed_coefficients(seed=case.perturbation_seed, size=case.perturbation,
                                         sizes=sizes))
    hold = np.zeros((start.shape[0], 4), dtype=bool)
    hold[list(case.held_bins), :] = True
    initial_store = CoefficientStore(start, hold)
    dsp = RxDsp(sizes, registers or case.registers, start, hold)

    # Record nu after every symbol
    if nu_trace is not None:
        carrier = dsp.carrier
        symbol = carrier.symbol

        def traced(*arguments):
            record = symbol(*arguments)
            nu_trace.append(carrier.nu)
            return record

        carrier.symbol = traced
    for r in range(case.rounds):
        if case.restart_after and r == case.restart_after:
            dsp.restart()
        dsp.run_round(signal["samples"][r * round_samples:(r + 1) * round_samples])
    return signal, dsp, initial_store


def round_ends(nu_trace, sizes):
    # Return nu before and after the last symbol of each readout round, from round 1
    count = len(nu_trace) // sizes.symbol_times
    return {r + 1: (nu_trace[(r + 1) * sizes.symbol_times - 2], nu_trace[(r + 1) * sizes.symbol_times - 1])
            for r in range(count)}


def set_edge_threshold(case, sizes):
    # Run with the tracker held off, then take the first round after acquisition whose last
    # symbol carries nu below every earlier round end, and set the threshold between
    print(f"case {case.name}: searching the threshold that the last symbol of a round decides")
    held_off = {item.name: getattr(case.registers, item.name) for item in fields(case.registers)}
    held_off["track_threshold"] = (1 << 19) - 1
    nu_trace = []
    build(case, sizes, nu_trace, Registers(sizes, **held_off))
    lowest = None
    for r, (before, last) in round_ends(nu_trace, sizes).items():
        if lowest is not None and r >= 10 and last < min(before, lowest):
            threshold = -min(before, lowest)
            if 0.55 * sizes.bin_step <= threshold <= 0.6 * sizes.bin_step:
                case.registers.track_threshold = threshold
                return r
        lowest = last if lowest is None else min(lowest, last)
    raise AssertionError("no round end decides the threshold")


def expected_stream(case, signal, dsp):
    # The soft-bit stream depends only on the sequence of dealt rounds, so it holds whichever
    # rounds the block leaves idle. Keep the rounds whose readout ends within the last dealt round.
    records = dsp.read_rounds()
    pair_of_symbol = {int(start): pair for pair, start in enumerate(signal["pair_start"])}
    words = []
    bits = []
    for record in records:
        for word, start in zip(record["words"], record["starts"]):
            words.append(word)
            pair = pair_of_symbol.get(start)
            if pair is None:
                bits.append("x")
            else:
                value = sum(int(bit) << index for index, bit in enumerate(signal["bits"][pair]))
                bits.append(f"{value:x}")
    return records, words, bits


def write_case(case, sizes, cases_directory, command):
    edge_round = set_edge_threshold(case, sizes) if case.edge else None
    print(f"case {case.name}: {case.rounds} dealt rounds")
    nu_trace = []
    signal, dsp, initial_store = build(case, sizes, nu_trace)
    records, words, bits = expected_stream(case, signal, dsp)

    # Check that the case does what it is for
    scorer = Scorer(signal)
    scorer.choose_rotation(records)
    clean = scorer.clean_from(records)
    errors = [scorer.round_errors(record) for record in records]
    tracker = dsp.tracker
    steps = [step for step in tracker.steps if step[0] <= records[-1]["round"]]
    tags = sorted({record["tag"] for record in dsp.history})
    drops = [record["round"] for record in records if record["dropped"]]
    print(f"  {len(words)} expected words from rounds 1 to {records[-1]['round']}, "
          f"bit errors {sum(e[0] for e in errors)}, none from round {clean} on")
    print(f"  steps {steps}, offset tags {tags}, offset_limit {tracker.offset_limit}, "
          f"pair-phase switches after rounds {drops}")
    assert clean is not None and clean <= case.clean_by, "soft bits do not become correct"
    assert len(steps) == case.steps and tracker.offset_limit == case.limit, "tracker misbehaves"
    assert signal["clipped"] == 0

    # The edge case steps where nu after the last symbol is below -threshold and nu before it is not
    edge_text = []
    if case.edge:
        before, last = round_ends(nu_trace, sizes)[edge_round]
        threshold = case.registers.track_threshold
        print(f"  threshold {threshold}: round {edge_round} ends with nu {before} before its last "
              f"symbol and {last} after it")
        assert steps and steps[0][0] == edge_round and last < -threshold <= before, \
            "the step is not decided by the last symbol"
        edge_text = [f"The step at the end of the readout of round {edge_round} rests on the loop "
                     f"correction of its last symbol: nu is {before} before that symbol and {last} "
                     f"after it, against a threshold of {threshold}."]

    # Count the symbol centres, other than zero, whose margin R - I^2 - Q^2 is the case's
    margin_text = []
    if case.exact_margin:
        radius = case.registers.cma_radius
        reached = {}
        for record in records:
            real = np.rint(record["centres"].real).astype(np.int64)
            imag = np.rint(record["centres"].imag).astype(np.int64)
            count = int(np.sum((radius - real * real - imag * imag == case.exact_margin)
                               & ((real != 0) | (imag != 0))))
            if count:
                reached[record["round"]] = count
        print(f"  centres at a margin of {case.exact_margin}, by readout round: {reached}")
        assert reached, "no symbol centre reaches the margin"
        margin_text = [f"Symbol centres at a margin R - I^2 - Q^2 of exactly {case.exact_margin}, with "
                       f"R = cma_radius {radius}, by readout round: {reached}."]

    # Restart: the rounds of the run that are read, and the words before the restart
    read_ranges = f"1 to {records[-1]['round']}"
    restart_text = []
    if case.restart_after:
        before = [record for record in records if record["round"] < case.restart_after]
        after = [record for record in records if record["round"] >= case.restart_after]
        before_words = sum(len(record["words"]) for record in before)
        restart_word = case.restart_after * sizes.round_samples // ADC_SAMPLES
        assert before and after and after[0]["round"] == case.restart_after + 1
        read_ranges = (f"1 to {before[-1]['round']} and, counted on from the first, "
                       f"{after[0]['round']} to {after[-1]['round']}")
        restart_text = [f"Restart: the bench stops the converter before word {restart_word}, the "
                        f"first of dealt round {case.restart_after}, lets the block deal every "
                        f"round before it and go idle, clears enable, lets the converter side see "
                        f"it, sets enable again and starts the converter with word "
                        f"{restart_word} after two edges that carry no data. Round "
                        f"{case.restart_after} is then round 0 after the restart. Expected "
                        f"soft-bit words before the restart: {before_words}."]
        print(f"  restart before converter word {restart_word}, {before_words} words before it")

    directory = os.path.join(cases_directory, case.name)
    os.makedirs(directory, exist_ok=True)

    # Stimulus, configuration and expected output
    adc = adc_words(signal["samples"])
    write_lines(os.path.join(directory, "adc.hex"), [f"{word:032x}" for word in adc])
    write_lines(os.path.join(directory, "regs.hex"),
                [line for address, value in case.registers.writes()
                 for line in (f"{address:03x}", f"{value:08x}")])
    write_lines(os.path.join(directory, "coef.hex"),
                [f"{word:08x}" for word in initial_store.axi_words()])
    write_lines(os.path.join(directory, "fec.hex"), [f"{word:04x}" for word in words])
    write_lines(os.path.join(directory, "bits.hex"), bits)

    # Description
    registers = ", ".join(f"{item.name} {getattr(case.registers, item.name)}"
                          for item in fields(case.registers))
    first_tag = {}
    for record in dsp.history:
        first_tag.setdefault(record["tag"], record["round"])
    info = [
        f"Case {case.name}",
        f"{case.purpose}.",
        f"Generated by {command} from the reference model; do not edit.",
        "",
        f"Channel: {case.channel.describe()}.",
        f"Registers written before enable (regs.hex): {registers}.",
        "Write them while rst_core_n is low, or pulse rst_core_n afterwards, because offset "
        "and freq_init are loaded by rst_core_n.",
        f"Coefficients (coef.hex, registers 0x400 to 0x{0x3FC + 16 * sizes.band_bins:03X}): "
        + ("identity" if case.perturbation == 0
           else f"identity plus a smooth random response of rms {case.perturbation} "
                f"(seed {case.perturbation_seed})")
        + (f", bins {', '.join(map(str, case.held_bins))} held" if case.held_bins else "")
        + ".",
        "",
        f"Converter words (adc.hex): {len(adc)}, {case.rounds} dealt rounds of "
        f"{sizes.round_samples // ADC_SAMPLES} words.",
        f"Expected soft-bit words (fec.hex): {len(words)}, the readouts of the blocks dealt in "
        f"rounds {read_ranges}, which end within the last dealt round.",
        "The block stops part way through the readout of the next round when the converter "
        "data ends; the words it emits there are not listed.",
        "The stream assumes that the bench enables the block, starts the converter with the "
        "first word and never stalls it" + (" other than at the restart" if case.restart_after else "")
        + ". Idle rounds change only the timing of the words.",
        *restart_text,
        "",
        f"Tracker steps (readout round, new offset): {steps}; offset tags by first dealt "
        f"round: {first_tag}; offset_limit set at the end of the readout of round: "
        f"{tracker.limit_round}.",
        f"Pair-phase switches after the readout of rounds: {drops}.",
        f"Soft words by readout round, from round 1: {[len(record['words']) for record in records]}.",
        *edge_text,
        *margin_text,
        f"Transmitted bits (bits.hex): one hex digit per expected word, bit 0 b1.re, bit 1 "
        f"b1.im, bit 2 b2.re, bit 3 b2.im, 1 for a negative part; x where the word is not an "
        f"Alamouti pair.",
        f"The combined symbols are b1 turned by j^a and b2 by j^-a with a = {scorer.rotation} "
        f"(the QPSK ambiguity); after that rotation the hard decisions of fec.hex differ from "
        f"bits.hex in {sum(e[0] for e in errors)} bits, none from round {clean} on.",
    ]
    write_lines(os.path.join(directory, "info.txt"), info)
    print(f"  wrote {os.path.normpath(directory)}")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--length", type=int, choices=LENGTHS, default=FFT_LENGTH,
                        help="FFT_LENGTH of the design")
    parser.add_argument("--directory", default=CASES_DIRECTORY, help="folder of the case folders")
    arguments = parser.parse_args()
    sizes = Sizes(arguments.length)
    command = (COMMAND if arguments.length == FFT_LENGTH
               else f"{COMMAND} --length {arguments.length}")
    for case in cases(sizes):
        if not arguments.names or case.name in arguments.names:
            write_case(case, sizes, arguments.directory, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
