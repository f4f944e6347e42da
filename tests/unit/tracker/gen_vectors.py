#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : sweeps and expected fits for the tracker testbench
# ============================================================================
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import fft  # noqa: E402
import tracker as model  # noqa: E402

# ----------------------------------------------------------------------------
# Sweep plan
# ----------------------------------------------------------------------------
# gap: idle cycles before the sweep; order: fft or reversed
PLAN = [
    dict(dir=0, clear=1, start=0,   peak=14.3,   theta=0.0,   slope=0.0,   gap=4),
    dict(dir=1, clear=1, start=992, peak=1007.2, theta=0.0,   slope=0.0,   gap=0),
    dict(dir=0, start=0,   peak=14.3,   theta=3.0,   slope=0.01,  shift=0,  gap=0),
    dict(dir=0, start=0,   peak=14.3,   theta=-3.14, slope=-0.25, shift=15, gap=0),
    dict(dir=1, start=992, peak=1007.2, theta=3.14,  slope=0.25,  shift=4,  gap=0),
    dict(dir=1, start=992, peak=1007.2, theta=-3.0,  slope=-0.01, update_en=0, gap=0),
    dict(dir=0, start=0,   peak=14.3,   theta=0.5,   slope=0.0,   correct_en=0, gap=0),
    dict(dir=1, start=992, peak=1007.2, theta=0.0,   slope=0.002, gap=0),
    dict(dir=0, clear=1, start=497, peak=512.4, theta=0.2, slope=0.0, gap=0),
    dict(dir=0, start=497, peak=512.4, theta=0.3, slope=0.0, width=0.7, noise=2.0 ** 15, gap=0),
    dict(dir=0, start=497, peak=512.4, theta=-0.4, slope=0.05, threshold=0, gap=0),
    dict(dir=1, clear=1, start=1,   peak=16.0,  theta=0.1, slope=0.0, gap=0),
    dict(dir=1, start=1,   peak=16.0,  theta=3.1, slope=-0.1, shift=2, gap=0),
    dict(dir=0, start=1000, peak=1007.5, theta=1.0, slope=0.03, threshold=8, gap=0),
    dict(dir=0, start=497, peak=1000.0, theta=2.0, slope=0.01, gap=80, order='reversed'),
    dict(dir=1, start=1,   peak=16.0,  theta=-1.0, slope=0.0, gap=80),
    dict(dir=0, clear=1, start=300, reflectors=0, gap=0),
    dict(dir=0, start=300, reflectors=1, gap=0),
    dict(dir=0, start=300, reflectors=2, gap=0),
    dict(dir=0, start=300, reflectors=3, gap=0),
    dict(dir=0, start=300, reflectors=4, gap=0),
]

# two reflectors over zero-weight bins whose phases change from sweep to sweep
REFLECTOR_SWEEPS = 5


LAST_START = 992


def pack_desc(desc):
    return ((desc['tag'] << 26) | (desc['dir'] << 25) | (desc['clear'] << 24) | (desc['correct_en'] << 23)
            | (desc['update_en'] << 22) | (desc['update_shift'] << 18) | (desc['window_start'] << 8)
            | (desc['fit_threshold'] << 4) | desc['norm'])


def window_plan():
    """Every window position once in the FFT's order, back to back in one direction."""
    plan = [dict(dir=0, clear=1, start=0, peak=14.3, theta=0.0, slope=0.0, gap=4)]
    for start in range(LAST_START + 1):
        plan.append(dict(dir=0, start=start, peak=start + 15.3, theta=0.3 * (start % 7), slope=0.002, gap=0))
    plan.append(dict(dir=1, clear=1, start=500, peak=515.3, theta=0.0, slope=0.0, gap=0))
    return plan


def window_change_plan(rng):
    """Every window start, each followed back to back by a start one to three bins lower or a random one."""
    plan = [dict(dir=0, clear=1, start=0, peak=14.3, theta=0.0, slope=0.0, gap=4),
            dict(dir=1, clear=1, start=500, peak=515.3, theta=0.0, slope=0.0, gap=0)]
    for start in range(LAST_START + 1):
        step = int(rng.integers(1, 5))
        following = start - step if step < 4 and start >= step else int(rng.integers(0, LAST_START + 1))
        for window in (start, following):
            plan.append(dict(dir=int(rng.integers(2)), start=window, peak=window + 15.3,
                             theta=0.3 * (window % 7), slope=0.002, gap=0))
    return plan


def main():
    out = sys.argv[1]
    broken = '--broken' in sys.argv
    # one lane: the FFT's L = 1 word packing and order, one write every other cycle
    lanes = 1 if '--one-lane' in sys.argv else 2
    fft_order = fft.write_order(lanes)
    rng = np.random.default_rng(2024)
    plan = PLAN
    if '--windows' in sys.argv:
        plan = window_plan()
    elif '--window-changes' in sys.argv:
        plan = window_change_plan(np.random.default_rng(495))
    os.makedirs(out, exist_ok=True)
    tracker = model.Tracker()

    cycles = []
    fits = []
    writes = []
    for number, step in enumerate(plan):
        desc = model.descriptor(tag=number % 8, dir=step['dir'], clear=step.get('clear', 0),
                                correct_en=step.get('correct_en', 1), update_en=step.get('update_en', 1),
                                update_shift=step.get('shift', 4), window_start=step['start'],
                                fit_threshold=step.get('threshold', 4))
        if 'reflectors' in step:
            if step['reflectors'] == 0:
                reflectors = model.reflector_spectra(np.random.default_rng(step['start']), step['start'], REFLECTOR_SWEEPS)
            samples = reflectors[step['reflectors']]
        else:
            samples = model.synth_sweep(rng, step['peak'], step.get('width', 2.0), 2.0 ** 21,
                                        0.1 + step['theta'] / (2 * math.pi), step['slope'], step.get('noise', 2.0 ** 12),
                                        center=step['peak'])
        re, im, exps = model.block_float(samples)
        fit = tracker.run(re, im, exps, desc)

        phase0 = fit['phase0'] ^ (1 if broken and number == 2 else 0)
        fits.append((desc['tag'] << 92) | (desc['dir'] << 91) | (fit['apply'] << 90) | (phase0 << 66)
                    | (fit['slope'] << 42) | (fit['peak_bin'] << 32) | fit['peak_power'])
        if desc['clear'] or desc['update_en']:
            for address, word in enumerate(tracker.ref_words(desc['dir'])):
                writes.append((desc['dir'] << 51) | (address << 46) | word)

        order = fft_order[::-1] if step.get('order') == 'reversed' else fft_order
        cycles.extend([0] * step['gap'])
        packed = pack_desc(desc)
        for position, w in enumerate(order):
            low, high = fft.word_bins(w, lanes)
            data = 0
            for lane, k in enumerate((low, high)):
                data |= ((im[k] & 0xFFFF) << 16 | (re[k] & 0xFFFF)) << (32 * lane)
            exp_even = exps[model.exponent_index(low)] & 0x3F
            exp_odd = exps[model.exponent_index(high)] & 0x3F
            if lanes == 1:
                cycles.append(0)
            first = int(position == 0)
            last = int(position == 511)
            cycles.append((1 << 116) | (first << 115) | (last << 114) | (packed << 85)
                          | (exp_odd << 79) | (exp_even << 73) | (w << 64) | data)
    cycles.extend([0] * 400)

    final = tracker.ref_words(0) + tracker.ref_words(1)
    with open(os.path.join(out, 'cycles.hex'), 'w') as handle:
        handle.writelines(f'{value:030x}\n' for value in cycles)
    with open(os.path.join(out, 'fits.hex'), 'w') as handle:
        handle.writelines(f'{value:024x}\n' for value in fits)
    with open(os.path.join(out, 'writes.hex'), 'w') as handle:
        handle.writelines(f'{value:013x}\n' for value in writes)
    with open(os.path.join(out, 'final.hex'), 'w') as handle:
        handle.writelines(f'{value:012x}\n' for value in final)
    with open(os.path.join(out, 'counts.hex'), 'w') as handle:
        handle.write(f'{len(cycles):08x}\n{len(fits):08x}\n{len(writes):08x}\n')
    print(f'{len(plan)} sweeps, {len(cycles)} cycles, {len(writes)} reference writes')


if __name__ == '__main__':
    main()
