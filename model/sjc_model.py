#!/usr/bin/env python3
# ============================================================================
# sjc_model.py : bit-exact model of the whole block
# ============================================================================
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capture    # noqa: E402
import corrector  # noqa: E402
import fft        # noqa: E402
import tracker    # noqa: E402

# ----------------------------------------------------------------------------
# Register defaults
# ----------------------------------------------------------------------------
SWEEP_SAMPLES  = 2048
BEATS          = 512
LAST_START     = 992
TURN           = 1 << 24
OUTPUT_BOUND   = 2.0

RESET_SETTINGS = dict(enable=0, correct_en=1, update_en=1, window_start=0, update_shift=4, fit_threshold=4)


class SjcModel:
    """Sweeps that the block accepts and completes, in order, with the state that links them."""

    def __init__(self, window, sine_table=None, lanes=2):
        self.lanes = lanes
        self.window = list(window)
        self.sine_table = list(sine_table) if sine_table is not None else corrector.standard_sine_table()
        self.settings = dict(RESET_SETTINGS)
        self.reset_clk()

    # ------------------------------------------------------------------------
    # Resets and registers
    # ------------------------------------------------------------------------
    def reset_clk(self):
        self.tracker = tracker.Tracker()
        self.pending_clear = [1, 1]
        self.tag = 0

    def reset_aclk(self):
        self.settings = dict(RESET_SETTINGS)

    def write_settings(self, **fields):
        for name, value in fields.items():
            if name not in self.settings:
                raise KeyError(name)
            self.settings[name] = value

    def clear(self, mask):
        for direction in (0, 1):
            if mask >> direction & 1:
                self.pending_clear[direction] = 1

    def load_window(self, window):
        self.window = list(window)

    def corrupt_references(self):
        """After a BIST run the references hold no usable value until cleared."""
        self.tracker = tracker.Tracker()

    # ------------------------------------------------------------------------
    # One accepted sweep
    # ------------------------------------------------------------------------
    def descriptor(self, direction):
        return dict(tag=self.tag, dir=direction, clear=self.pending_clear[direction],
                    correct_en=self.settings['correct_en'], update_en=self.settings['update_en'],
                    update_shift=self.settings['update_shift'],
                    window_start=min(self.settings['window_start'], LAST_START),
                    fit_threshold=self.settings['fit_threshold'], norm=0)

    def accept(self, direction):
        """Settings taken at acceptance; the pending clear is consumed."""
        desc = self.descriptor(direction)
        self.pending_clear[direction] = 0
        self.tag = (self.tag + 1) % 8
        return desc

    def cut(self, desc):
        """A framing error leaves the pending clear of its direction as it was."""
        if desc['clear']:
            self.pending_clear[desc['dir']] = 1

    def complete(self, samples, desc):
        v, norm = capture.window_sweep(samples, self.window, desc['dir'])
        desc = dict(desc, norm=norm)
        re, im, exps = fft.fft_sweep(v, norm, self.lanes)
        fit = self.tracker.run(re, im, exps, desc)
        beats, eout = corrector.correct_sweep(re, im, exps, desc, fit, self.sine_table)
        return dict(beats=[int(b) for b in beats], eout=int(eout), desc=desc, fit=fit, v=v)

    def sweep(self, samples, direction):
        return self.complete(samples, self.accept(direction))


# ----------------------------------------------------------------------------
# Own check
# ----------------------------------------------------------------------------
def unpack_output(beats, eout):
    values = np.zeros(2 * BEATS, dtype=complex)
    for c, word in enumerate(beats):
        for j in range(2):
            lane = (word >> (32 * j)) & 0xFFFFFFFF
            values[2 * c + j] = complex(capture.to_signed(lane, 16), capture.to_signed(lane >> 16, 16))
    return values * 2.0 ** eout


def float_output(v, direction, fit):
    spectrum = np.fft.fft(np.asarray(v, dtype=float))[:1024]
    k = np.arange(1024)
    theta = 0.0
    if fit['apply']:
        slope = fit['slope'] - TURN if fit['slope'] >= TURN // 2 else fit['slope']
        theta = (fit['phase0'] + slope * k) / TURN
    rotated = spectrum * np.exp(-2j * np.pi * theta)
    if direction:
        rotated = np.conj(rotated) * np.exp(1j * np.pi * k / 1024)
    return rotated


def part_error(result):
    """Largest error of a real or imaginary part, in units of 2^Eout."""
    got = unpack_output(result['beats'], result['eout'])
    expected = float_output(result['v'], result['desc']['dir'], result['fit'])
    difference = (got - expected) / 2.0 ** result['eout']
    return float(max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag))))


def test_sweep(rng, phase, delay, reflectors):
    n = np.arange(SWEEP_SAMPLES)
    signal = np.zeros(SWEEP_SAMPLES)
    for position, amplitude in reflectors:
        signal += amplitude * np.cos(2 * np.pi * position * (n - delay) / SWEEP_SAMPLES + phase)
    signal += rng.normal(0.0, 60.0, SWEEP_SAMPLES)
    return [int(x) for x in np.clip(np.round(signal), -32768, 32767)]


def main():
    rng = np.random.default_rng(7)
    window = [int(0.5 + 65535 * (0.54 - 0.46 * math.cos(2 * math.pi * (c + 0.5) / SWEEP_SAMPLES))) - (c % 7)
              for c in range(SWEEP_SAMPLES)]
    model = SjcModel(window)
    model.write_settings(enable=1, window_start=290, update_shift=2)
    reflectors = [(300.3, 9000.0), (120.0, 2500.0), (611.7, 1800.0)]
    failures = 0
    worst = 0.0
    residuals = []

    for index in range(8):
        direction = index % 2
        phase = 0.9 * index
        samples = test_sweep(rng, phase, 0.3 * index, reflectors)
        arrival = samples[::-1] if direction else samples
        result = model.sweep(arrival, direction)

        error = part_error(result)
        worst = max(worst, error)
        if error > OUTPUT_BOUND:
            print(f"sweep {index} direction {direction}: error {error:.2f} LSB against floating point")
            failures += 1

        # corrected mirror phase stays near the first sweep of the direction
        peak = unpack_output(result['beats'], result['eout'])[300]
        residuals.append((direction, result['desc']['clear'], np.angle(peak)))

    # further sweeps of other levels, window starts and directions
    for index in range(24):
        direction = int(rng.integers(2))
        level = 2.0 ** -int(rng.integers(0, 9))
        peaks = [(float(rng.uniform(20, 1000)), level * float(rng.uniform(500, 9000))) for _ in range(3)]
        model.write_settings(window_start=int(rng.integers(0, 1024)), update_shift=int(rng.integers(0, 8)))
        samples = test_sweep(rng, float(rng.uniform(0, 6.3)), float(rng.uniform(0, 2)), peaks)
        error = part_error(model.sweep(samples, direction))
        worst = max(worst, error)
        if error > OUTPUT_BOUND:
            print(f"further sweep {index} direction {direction}: error {error:.2f} LSB against floating point")
            failures += 1

    for direction in (0, 1):
        angles = [angle for d, clear, angle in residuals if d == direction]
        spread = max(abs(math.remainder(a - angles[0], 2 * math.pi)) for a in angles)
        if spread > 0.05:
            print(f"direction {direction}: corrected mirror phase moves by {spread:.3f} rad")
            failures += 1

    print(f"whole-block model: worst error {worst:.2f} LSB of a part against floating point over 32 sweeps")
    print(f"{1 if failures == 0 else 0} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
