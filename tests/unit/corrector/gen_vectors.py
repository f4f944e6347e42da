#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : corrector unit test vectors from the model
# ============================================================================
import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import corrector  # noqa: E402
import fft  # noqa: E402

# ----------------------------------------------------------------------------
# Sweep plan
# ----------------------------------------------------------------------------
# ready mode: 0 always ready, 1 random stalls, 2 one long stall at beat 100
READY      = 0
RANDOM     = 1
LONG_STALL = 2
FIELDS     = 12


def plan(rng, lanes):
    sweeps = []

    # latency with an empty pipeline, the fit after and before the split data
    for delay, direction in ((42, 0), (42, 1), (30, 0), (12, 1), (3, 0), (1, 1)):
        sweeps.append(dict(gap=120, ready=READY, fit_delay=delay, dir=direction, apply=1, correct=1, table=0))

    # back to back at full rate
    for n in range(10):
        sweeps.append(dict(gap=0, ready=READY, fit_delay=int(rng.integers(1, 43)), dir=int(rng.integers(0, 2)),
                           apply=int(rng.integers(0, 2)), correct=int(rng.random() < 0.8), table=0))

    # random and long stalls
    for n in range(6):
        sweeps.append(dict(gap=int(rng.integers(0, 3)), ready=RANDOM, fit_delay=int(rng.integers(1, 43)),
                           dir=int(rng.integers(0, 2)), apply=1, correct=1, table=0))
    sweeps.append(dict(gap=0, ready=LONG_STALL, fit_delay=42, dir=0, apply=1, correct=1, table=0))
    sweeps.append(dict(gap=0, ready=RANDOM, fit_delay=17, dir=1, apply=1, correct=1, table=0))

    # another table
    sweeps.append(dict(gap=40, ready=READY, fit_delay=42, dir=1, apply=1, correct=1, table=1))
    sweeps.append(dict(gap=0, ready=RANDOM, fit_delay=5, dir=0, apply=1, correct=1, table=1))

    # one lane: a long stall that holds the writer of the second sweep after it
    if lanes == 1:
        sweeps.append(dict(gap=0, ready=LONG_STALL, fit_delay=42, dir=1, apply=1, correct=1, table=1))
        sweeps.append(dict(gap=0, ready=READY, fit_delay=20, dir=0, apply=1, correct=1, table=1))
        sweeps.append(dict(gap=0, ready=READY, fit_delay=42, dir=1, apply=1, correct=1, table=1))
    return sweeps


def spectrum(rng, kind):
    if kind == "full":
        re = rng.integers(-32768, 32768, corrector.POINTS)
        im = rng.integers(-32768, 32768, corrector.POINTS)
        exps = rng.integers(-6, 8, 16)
        return re, im, exps
    v = corrector.test_sweep(rng, 2.0 ** rng.integers(8, 15))
    z = np.fft.fft(v[0::2] + 1j * v[1::2])
    re, im, exps = corrector.quantize_spectrum(z, rng, spread=3)
    return re, im, exps


def modified_table(rng):
    table = corrector.standard_sine_table()
    for i in range(256):
        cosine = corrector.signed(table[i] & 0xFFFF, 16) - int(rng.integers(0, 3))
        sine = corrector.signed(table[i] >> 16, 16) + int(rng.integers(-2, 3))
        sine = max(min(int(sine), 32767), -32768)
        table[i] = ((sine & 0xFFFF) << 16) | (int(cosine) & 0xFFFF)
    return table


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-beat", type=int, default=-1,
                        help="flip one expected beat to show that the bench fails")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2,
                        help="spectrum word packing of the FFT's lane count")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    tables = [corrector.standard_sine_table(), modified_table(rng)]
    sweeps = plan(rng, arguments.lanes)

    words = []
    expected = []
    exponents = []
    records = []
    for n, sweep in enumerate(sweeps):
        kind = "full" if n % 5 == 4 else "signal"
        re, im, exps = spectrum(rng, kind)
        phase0 = int(rng.integers(0, 1 << 24))
        slope = int(rng.integers(-(1 << 23), 1 << 23)) & corrector.ANGLE_MASK
        if n % 3 == 0:
            slope = int(rng.integers(-3000, 3000)) & corrector.ANGLE_MASK
        desc = {"dir": sweep["dir"], "correct_en": sweep["correct"]}
        fit = {"apply": sweep["apply"], "phase0": phase0, "slope": slope}
        beats, eout = corrector.correct_sweep(re, im, exps, desc, fit, tables[sweep["table"]])

        words += fft.spectrum_words([int(x) for x in re], [int(x) for x in im], arguments.lanes)
        expected += beats
        exponents += [int(e) & 63 for e in exps]
        records += [sweep["dir"], sweep["correct"], sweep["apply"], phase0, slope, sweep["fit_delay"],
                    sweep["ready"], sweep["gap"], sweep["table"], eout & 63, n & 7, 0]

    if arguments.break_beat >= 0:
        expected[arguments.break_beat] ^= 1 << 17

    def write(name, values, digits):
        with open(os.path.join(arguments.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("spectrum.hex", words, 16)
    write("expected.hex", expected, 16)
    write("exponents.hex", exponents, 2)
    write("sweeps.hex", records, 8)
    write("tables.hex", tables[0] + tables[1], 8)
    with open(os.path.join(arguments.out, "count.txt"), "w") as handle:
        handle.write(f"{len(sweeps)}\n")
    print(f"{len(sweeps)} sweeps written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
