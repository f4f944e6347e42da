#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : one-lane top-level sweeps and expected beats
# ============================================================================
import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))
sys.path.insert(0, os.path.join(HERE, '..', 'cases'))

import capture    # noqa: E402
import corrector  # noqa: E402
from gen_cases import noise_sweeps  # noqa: E402
from sjc_model import SjcModel, test_sweep  # noqa: E402

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
LANES        = 1
SAMPLES      = 2048
WINDOW_START = 288
UPDATE_SHIFT = 2
THRESHOLD    = 4
REFLECTORS   = [(300.3, 9000.0), (121.6, 2500.0), (611.7, 1800.0)]

# direction of each sweep, both references cleared before the first
DIRECTIONS   = [0, 1, 0, 1, 1, 0]

# forward sweeps with noise bins between two reflectors, flat window
NOISE_SWEEPS = 11
NOISE_UPDATE = 0x404


def window_coefficients():
    # asymmetric, so a backward sweep read with the forward order fails
    values = []
    for c in range(SAMPLES):
        hann = 0.54 - 0.46 * math.cos(2 * math.pi * (c + 0.5) / SAMPLES)
        values.append(int(65535 * hann * (0.8 + 0.2 * c / (SAMPLES - 1))) - (c % 5))
    return values


def write(path, values, digits):
    with open(path, 'w') as handle:
        handle.writelines(f'{value:0{digits}x}\n' for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--break-beat', type=int, default=-1,
                        help='flip one expected beat to show that the bench fails')
    parser.add_argument('--noise-start', type=int, default=-1,
                        help='window start of the sweeps with noise bins between two reflectors')
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    window = window_coefficients()
    window_start = WINDOW_START
    update = (THRESHOLD << 8) | UPDATE_SHIFT
    directions = DIRECTIONS
    sweeps = None
    if arguments.noise_start >= 0:
        window = [65535] * SAMPLES
        window_start = arguments.noise_start
        update = NOISE_UPDATE
        directions = [0] * NOISE_SWEEPS
        sweeps = noise_sweeps(np.random.default_rng(window_start), window_start, NOISE_SWEEPS)
    sine = corrector.standard_sine_table()
    model = SjcModel(window, sine, lanes=LANES)
    model.write_settings(enable=1, window_start=window_start, update_shift=update & 15, fit_threshold=update >> 8)
    model.clear(3)

    inputs = []
    expected = []
    users = []
    for index, direction in enumerate(directions):
        samples = sweeps[index] if sweeps else test_sweep(rng, 0.7 * index, 0.2 * index, REFLECTORS)
        arrival = samples[::-1] if direction else samples
        result = model.sweep(arrival, direction)
        inputs += capture.sweep_words(arrival)
        expected += result['beats']
        users.append(((result['eout'] & 0x3F) << 2) | (direction << 1))

    if arguments.break_beat >= 0:
        expected[arguments.break_beat] ^= 1 << 40

    write(os.path.join(arguments.out, 'window.hex'), capture.window_words(window), 16)
    write(os.path.join(arguments.out, 'sine.hex'), sine, 8)
    write(os.path.join(arguments.out, 'input.hex'), inputs, 16)
    write(os.path.join(arguments.out, 'expected.hex'), expected, 16)
    write(os.path.join(arguments.out, 'user.hex'), users, 2)
    # the last word gives the noise sweeps' window start plus one, or 0
    write(os.path.join(arguments.out, 'config.hex'),
          [len(directions), window_start, update, arguments.noise_start + 1], 8)
    print(f'{len(directions)} sweeps written to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
