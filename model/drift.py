# Gradient drift on uncorrelated input
import sys

import numpy as np

from rxdsp import Registers, RxDsp
from sizes import Sizes

ROUNDS = 120
BLOCKS = 8


def main():
    sizes = Sizes()
    registers = Registers(sizes)
    rng = np.random.default_rng(5)
    dsp = RxDsp(sizes, registers)
    start = dsp.store.values.copy()

    # Feed noise only, so that every gradient sign is uncorrelated
    print(f"drift: {ROUNDS} rounds of noise, mu_shift {registers.mu_shift}")
    for _ in range(ROUNDS):
        noise = rng.normal(0, 22, sizes.round_samples)
        dsp.run_round(np.clip(np.round(noise), -128, 127).astype(np.int64))

    # Compare the mean change with what a zero coded as +1 would give
    updates = ROUNDS - 6
    change = (dsp.store.values - start).mean()
    biased = BLOCKS * 0.5 * (1 << registers.mu_shift) * updates
    print(f"drift: mean change per part {change:+.2f} over {updates} updates; "
          f"a zero coded as +1 would add about {biased:.0f}")
    limit = biased / 20
    if abs(change) > limit:
        print(f"drift: FAIL, mean change beyond {limit:.0f}")
        return 1
    print("drift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
