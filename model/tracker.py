#!/usr/bin/env python3
# ============================================================================
# tracker.py : bit-exact model of the mirror tracker
# ============================================================================
import math
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Widths and constants
# ----------------------------------------------------------------------------
WINDOW          = 32
LAST_START      = 992
TURN_BITS       = 24
TURN            = 1 << TURN_BITS
PHASE_BITS      = 18
CORDIC_STAGES   = 16
REF_BITS        = 23
REF_LIMIT       = 1 << 21
REF_SCALE_SHIFT = 5
NORM_TOP        = 16
PRODUCT_TOP     = 20
WEIGHT_BITS     = 10
RECIPROCAL_BITS = 24
COEFF_SHIFT     = 25
TERM_SHIFT      = 10
POWER_SHIFT     = 12
CENTER_FRACTION = 16

ATAN = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * TURN + 0.5)) for i in range(CORDIC_STAGES)]
GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STAGES))
GAIN_INVERSE = int(math.floor(65536 / GAIN + 0.5))


def _table(function):
    return [min(32767, int(math.floor(32768 * function(math.pi * n / 1024) + 0.5))) for n in range(257)]


COS_TABLE = _table(math.cos)
SIN_TABLE = _table(math.sin)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def magnitude_bits(value):
    return value if value >= 0 else ~value


def top_bit(value):
    return value.bit_length() - 1 if value > 0 else 0


def shift_to(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def saturate(value, limit):
    return max(-limit, min(limit - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def exponent_index(k):
    return 4 * (k % 4) + (k >> 2) % 4


# ----------------------------------------------------------------------------
# Split twiddle exp(-j pi k / 1024)
# ----------------------------------------------------------------------------
def twiddle(k):
    region = k >> 8
    low = k & 255
    index = 256 - low if region & 1 else low
    cos_value = COS_TABLE[index]
    sin_value = SIN_TABLE[index]
    if (region ^ (region >> 1)) & 1:
        cos_value, sin_value = sin_value, cos_value
    if region & 2:
        cos_value = -cos_value
    return cos_value, -sin_value


# ----------------------------------------------------------------------------
# Window bin from a pair
# ----------------------------------------------------------------------------
def split_bin(k, bin_value, bin_exp, partner_value, partner_exp):
    exp_max = max(bin_exp, partner_exp)
    shift_bin = min(exp_max - bin_exp, 17)
    shift_partner = min(exp_max - partner_exp, 17)
    bin_re = bin_value[0] >> shift_bin
    bin_im = bin_value[1] >> shift_bin
    partner_re = partner_value[0] >> shift_partner
    partner_im = partner_value[1] >> shift_partner

    sum_re = bin_re + partner_re
    sum_im = bin_im - partner_im
    diff_re = bin_re - partner_re
    diff_im = bin_im + partner_im

    w_re, w_im = twiddle(k)
    turned_re = w_re * diff_re - w_im * diff_im
    turned_im = w_re * diff_im + w_im * diff_re

    x_re = ((sum_re << 15) + turned_im + (1 << 15)) >> 16
    x_im = ((sum_im << 15) - turned_re + (1 << 15)) >> 16
    return x_re, x_im, exp_max


def align_bin(value, exp_max):
    shift = exp_max - REF_SCALE_SHIFT
    if shift >= 0:
        return saturate(value << min(shift, 22), REF_LIMIT)
    return value >> min(-shift, 20)


# ----------------------------------------------------------------------------
# CORDIC, vectoring and rotation
# ----------------------------------------------------------------------------
def cordic_vector(x, y):
    angle = 32
    if x < 0:
        x, y, angle = -x, -y, angle + (TURN >> 1)
    for i in range(CORDIC_STAGES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    return (angle % TURN) >> (TURN_BITS - PHASE_BITS)


def cordic_rotate(x, y, angle):
    angle %= TURN
    if (angle >> 22) in (1, 2):
        x, y, angle = -x, -y, (angle - (TURN >> 1)) % TURN
    angle = signed(angle, TURN_BITS)
    for i in range(CORDIC_STAGES):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
    x = saturate((x * GAIN_INVERSE + (1 << 15)) >> 16, REF_LIMIT)
    y = saturate((y * GAIN_INVERSE + (1 << 15)) >> 16, REF_LIMIT)
    return x, y


# ----------------------------------------------------------------------------
# Weights and fit coefficients
# ----------------------------------------------------------------------------
def normalize_reference(reference):
    merged = 0
    for re, im in reference:
        merged |= magnitude_bits(re) | magnitude_bits(im)
    shift = top_bit(merged) - NORM_TOP
    return [(shift_to(re, shift), shift_to(im, shift)) for re, im in reference]


def reciprocal(value):
    shift = value.bit_length() - RECIPROCAL_BITS
    if value == 0:
        return shift, 0
    return shift, (1 << 47) // shift_to(value, shift)


def prepare(reference, threshold, start):
    normal = normalize_reference(reference)
    power = [re * re + im * im for re, im in normal]
    peak_power = max(power)
    base = power.index(peak_power)
    weight_shift = max(0, peak_power.bit_length() - WEIGHT_BITS)
    floor = peak_power >> (2 * threshold)
    weight = [max(1, p >> weight_shift) if p > 0 and p >= floor else 0 for p in power]

    total = sum(weight)
    moment = sum(w * i for i, w in enumerate(weight))
    square = sum(w * i * i for i, w in enumerate(weight))
    det = total * square - moment * moment

    det_shift, det_reciprocal = reciprocal(det)
    total_shift, total_reciprocal = reciprocal(total)
    center = (start << CENTER_FRACTION) + ((shift_to(moment, total_shift) * total_reciprocal) >> (47 - CENTER_FRACTION))

    slope_coeff = []
    mean_coeff = []
    tail = 0
    tail_moment = 0
    for j in range(WINDOW - 2, -1, -1):
        tail += weight[j + 1]
        tail_moment += weight[j + 1] * (j + 1)
        numerator = total * tail_moment - moment * tail
        offset = tail - (total if j < base else 0)
        half = 1 << (COEFF_SHIFT - 1)
        slope_coeff.append((shift_to(numerator, det_shift) * det_reciprocal + half) >> COEFF_SHIFT)
        mean_coeff.append((shift_to(offset, total_shift) * total_reciprocal + half) >> COEFF_SHIFT)
    slope_coeff.reverse()
    mean_coeff.reverse()

    # a weighted bin steps to the next weighted bin, every other bin to itself
    next_bin = list(range(WINDOW - 1))
    weighted = [i for i, w in enumerate(weight) if w]
    for low, high in zip(weighted, weighted[1:]):
        next_bin[low] = high
    return dict(normal=normal, weight=weight, base=base, center=center,
                slope_coeff=slope_coeff, mean_coeff=mean_coeff, next_bin=next_bin)


def fit_phases(phase, prep):
    slope_sum = 32
    mean_sum = 32 + (phase[prep['base']] << (30 - PHASE_BITS))
    for j in range(WINDOW - 1):
        diff = signed(phase[prep['next_bin'][j]] - phase[j], PHASE_BITS)
        slope_sum += (prep['slope_coeff'][j] * diff) >> TERM_SHIFT
        mean_sum += (prep['mean_coeff'][j] * diff) >> TERM_SHIFT
    slope = saturate(slope_sum >> 6, 1 << 23)
    phase0 = ((mean_sum - ((slope * prep['center']) >> (CENTER_FRACTION - 6))) >> 6) % TURN
    return phase0, slope


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------
class Tracker:
    def __init__(self):
        self.ref = [None, None]

    def window_bins(self, re, im, exps, start):
        bins = []
        for i in range(WINDOW):
            k = start + i
            m = (1024 - k) % 1024
            x_re, x_im, exp_max = split_bin(k, (re[k], im[k]), exps[exponent_index(k)],
                                            (re[m], im[m]), exps[exponent_index(m)])
            bins.append((x_re, x_im, align_bin(x_re, exp_max), align_bin(x_im, exp_max)))
        return bins

    def run(self, re, im, exps, desc):
        direction = desc['dir']
        start = min(desc['window_start'], LAST_START)
        bins = self.window_bins(re, im, exps, start)

        powers = [(b[2] * b[2] + b[3] * b[3]) >> POWER_SHIFT for b in bins]
        peak_power = max(powers)
        peak_bin = start + powers.index(peak_power)
        aligned = [(b[2], b[3]) for b in bins]

        if desc['clear']:
            self.ref[direction] = aligned
            return dict(apply=0, phase0=0, slope=0, peak_bin=peak_bin, peak_power=peak_power)

        reference = self.ref[direction]
        if reference is None:
            raise ValueError('the first sweep of a direction must be a clear sweep')

        prep = prepare(reference, desc['fit_threshold'], start)
        phase = []
        for (x_re, x_im, _, _), (r_re, r_im) in zip(bins, prep['normal']):
            p_re = x_re * r_re + x_im * r_im
            p_im = x_im * r_re - x_re * r_im
            shift = top_bit(magnitude_bits(p_re) | magnitude_bits(p_im)) - PRODUCT_TOP
            phase.append(cordic_vector(shift_to(p_re, shift), shift_to(p_im, shift)))
        phase0, slope = fit_phases(phase, prep)

        if desc['update_en']:
            updated = []
            for i, ((a_re, a_im), (r_re, r_im)) in enumerate(zip(aligned, reference)):
                theta = phase0 + slope * (start + i)
                c_re, c_im = cordic_rotate(a_re, a_im, -theta)
                shift = desc['update_shift']
                updated.append((r_re + ((c_re - r_re) >> shift), r_im + ((c_im - r_im) >> shift)))
            self.ref[direction] = updated

        return dict(apply=int(bool(desc['correct_en'])), phase0=phase0, slope=slope & (TURN - 1),
                    peak_bin=peak_bin, peak_power=peak_power)

    def ref_words(self, direction):
        mask = (1 << REF_BITS) - 1
        return [((im & mask) << REF_BITS) | (re & mask) for re, im in self.ref[direction]]


# ----------------------------------------------------------------------------
# Test spectra
# ----------------------------------------------------------------------------
def synth_sweep(rng, peak, width, amplitude, theta, slope, noise, center=None):
    """Real 2048-sample sweep whose spectrum holds a Gaussian mirror peak rotated by theta + slope (k - center) turns."""
    k = np.arange(1025)
    center = peak if center is None else center
    shape = amplitude * np.exp(-0.5 * ((k - peak) / width) ** 2)
    spectrum = shape * np.exp(2j * np.pi * (theta + slope * (k - center)))
    spectrum = spectrum + noise * (rng.standard_normal(1025) + 1j * rng.standard_normal(1025))
    spectrum[0] = spectrum[0].real
    spectrum[1024] = spectrum[1024].real
    samples = np.fft.irfft(spectrum, 2048)
    return np.clip(np.round(samples), -32768, 32767).astype(np.int64)


def reflector_spectra(rng, start, sweeps):
    """Two reflectors at window offsets 5 to 7 and 19 to 21 over bins 30 dB down, whose offsets 8 to 18 take new
    phases in every sweep after the first, with complex noise of rms 0.02 outside the window."""
    def random_phase(count):
        return np.exp(2j * np.pi * rng.random(count))

    spectrum = 0.02 / math.sqrt(2) * (rng.standard_normal(1025) + 1j * rng.standard_normal(1025))
    level = np.full(WINDOW, 0.03)
    level[[5, 6, 7, 19, 20, 21]] = (0.7, 1.0, 0.7, 0.7, 1.0, 0.7)
    spectrum[start:start + WINDOW] = level * random_phase(WINDOW)
    spectrum[0] = spectrum[0].real
    spectrum[1024] = spectrum[1024].real
    scale = 20000 / np.max(np.abs(np.fft.irfft(spectrum, 2048)))
    result = []
    for number in range(sweeps):
        if number:
            spectrum[start + 8:start + 19] = 0.03 * random_phase(11)
        samples = np.fft.irfft(spectrum, 2048) * scale
        result.append(np.clip(np.round(samples), -32768, 32767).astype(np.int64))
    return result


def block_float(samples):
    """Complex transform of the packed sweep in 16-bit mantissas and 16 exponents."""
    z = samples[0::2] + 1j * samples[1::2]
    spectrum = np.fft.fft(z)
    k = np.arange(1024)
    exps = [0] * 16
    re = np.zeros(1024, dtype=np.int64)
    im = np.zeros(1024, dtype=np.int64)
    for index in range(16):
        group = (4 * (k % 4) + (k >> 2) % 4) == index
        values = spectrum[group]
        largest = max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)), 1.0)
        exp = max(-32, math.ceil(math.log2(largest / 32767.0)))
        while np.max(np.abs(np.round(np.concatenate([values.real, values.imag]) / 2.0 ** exp))) > 32767:
            exp += 1
        exps[index] = exp
        re[group] = np.round(values.real / 2.0 ** exp)
        im[group] = np.round(values.imag / 2.0 ** exp)
    return [int(x) for x in re], [int(x) for x in im], exps


def descriptor(**fields):
    desc = dict(tag=0, dir=0, clear=0, correct_en=1, update_en=1, update_shift=4,
                window_start=0, fit_threshold=4, norm=0)
    desc.update(fields)
    return desc


# ----------------------------------------------------------------------------
# Floating-point reference
# ----------------------------------------------------------------------------
def float_split(re, im, exps):
    """Window-independent split of the block floating-point spectrum, in floating point."""
    k = np.arange(1024)
    scale = 2.0 ** np.array([exps[exponent_index(i)] for i in k])
    z = (np.array(re) + 1j * np.array(im)) * scale
    partner = np.conj(z[(1024 - k) % 1024])
    return (z + partner) / 2 - 0.5j * np.exp(-1j * np.pi * k / 1024) * (z - partner)


def float_fit(phase_turns, weight, start, every_neighbour=False):
    """Weighted least-squares line through the phases, each weighted phase unwrapped against the one before."""
    total = np.sum(weight)
    if total == 0:
        return 0.0, 0.0
    chain = np.arange(WINDOW) if every_neighbour else np.flatnonzero(weight)
    diff = np.diff(phase_turns[chain])
    diff = diff - np.round(diff)
    unwrapped = np.zeros(WINDOW)
    unwrapped[chain] = phase_turns[chain[0]] + np.concatenate([[0.0], np.cumsum(diff)])
    offset = np.arange(WINDOW)
    mean_offset = np.sum(weight * offset) / total
    mean_phase = np.sum(weight * unwrapped) / total
    spread = np.sum(weight * (offset - mean_offset) ** 2)
    slope = 0.0 if spread == 0 else np.sum(weight * (offset - mean_offset) * (unwrapped - mean_phase)) / spread
    phase0 = mean_phase - slope * (mean_offset + start)
    return phase0 % 1.0, slope


def turn_error(a, b):
    e = (a - b) % 1.0
    return min(e, 1.0 - e)


# ----------------------------------------------------------------------------
# Own check
# ----------------------------------------------------------------------------
class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, name, ok, detail=''):
        self.count += 1
        if not ok:
            self.failures += 1
            print(f'FAIL {name} {detail}')


def check_split(check, rng):
    worst = 0.0
    for start in (0, 1, 31, 480, 497, 512, 700, 991, 992):
        samples = synth_sweep(rng, start + 16, 2.0, 2.0 ** 21, rng.random(), 0.003, 2.0 ** 13)
        re, im, exps = block_float(samples)
        exact = np.fft.rfft(samples.astype(float))[:1024]
        bins = Tracker().window_bins(re, im, exps, start)
        for i, (x_re, x_im, a_re, a_im) in enumerate(bins):
            k = start + i
            m = (1024 - k) % 1024
            scale = 2.0 ** max(exps[exponent_index(k)], exps[exponent_index(m)])
            error = abs(complex(a_re, a_im) * 32 - exact[k])
            worst = max(worst, error / max(scale, 32.0))
    check.expect('split accuracy', worst < 3.0, f'{worst:.2f} mantissa units')
    return worst


def check_fit_direct(check):
    # narrow peak at offsets 14..18 with a noise bin at offset 5 whose product phase is a quarter turn
    reference = [(0, 0)] * WINDOW
    for i, level in zip(range(14, 19), (0.3, 0.7, 1.0, 0.7, 0.3)):
        reference[i] = (int(level * 2 ** 20), 0)
    reference[5] = (900, 0)
    prep = prepare(reference, 4, 400)
    phase = [0] * WINDOW
    phase[5] = 1 << (PHASE_BITS - 2)
    phase0, slope = fit_phases(phase, prep)
    check.expect('C1 noise bin ignored', slope == 0 and phase0 in (0, TURN - 1), f'phase0 {phase0} slope {slope}')

    weight = np.ones(WINDOW)
    _, flat_slope = float_fit(np.array(phase) / 2 ** PHASE_BITS, weight, 400)
    check.expect('C1 constant weights mislead', abs(flat_slope + 0.00096) < 0.00001, f'{flat_slope:.6f}')


def check_reflectors(check, rng, start):
    # nothing moves between sweeps except the phases of zero-weight bins between the reflectors
    tracker = Tracker()
    sweeps = reflector_spectra(rng, start, 11)
    tracker.run(*block_float(sweeps[0]), descriptor(clear=1, window_start=start))
    errors = []
    misled = 0.0
    for number, samples in enumerate(sweeps[1:], 2):
        reference = tracker.ref[0]
        re, im, exps = block_float(samples)
        fit = tracker.run(re, im, exps, descriptor(window_start=start))

        weight = np.array(prepare(reference, 4, start)['weight'], dtype=float)
        ref_complex = np.array([complex(a, b) for a, b in reference])
        product = float_split(re, im, exps)[start:start + WINDOW] * np.conj(ref_complex)
        phase_turns = np.angle(product) / (2 * np.pi)
        float_phase0, float_slope = float_fit(phase_turns, weight, start)
        _, neighbour_slope = float_fit(phase_turns, weight, start, every_neighbour=True)
        misled = max(misled, abs(neighbour_slope))

        slope = signed(fit['slope'], TURN_BITS) / TURN
        centre = fit['phase0'] / TURN + slope * (start + 16)
        float_centre = float_phase0 + float_slope * (start + 16)
        error = (turn_error(centre, float_centre), abs(slope - float_slope), turn_error(centre, 0.0), abs(slope))
        name = f'reflectors start {start} sweep {number}'
        check.expect(f'{name} centre vs float', error[0] < 2e-5, f'{error[0]:.2e} turn')
        check.expect(f'{name} slope vs float', error[1] < 6e-6, f'{error[1]:.2e}')
        check.expect(f'{name} centre vs still', error[2] < 2e-5, f'{error[2]:.2e} turn')
        check.expect(f'{name} slope vs still', error[3] < 6e-6, f'{error[3]:.2e}')
        errors.append(error)

    # the case must unwrap wrongly through the noise bins
    check.expect(f'reflectors start {start} misleads every neighbour', misled > 0.05, f'{misled:.4f}')
    return errors, misled


def run_pair(check, rng, name, start, theta_turns, slope_turns, shift=4, threshold=4, width=2.0,
             noise=2.0 ** 12, direction=0, tolerance=(2e-5, 6e-6, 2e-3, 5e-4)):
    peak = start + 15.3
    tracker = Tracker()
    first = synth_sweep(rng, peak, width, 2.0 ** 21, 0.1, 0.0, noise)
    tracker.run(*block_float(first), descriptor(clear=1, dir=direction, window_start=start))
    reference = tracker.ref[direction]

    second = synth_sweep(rng, peak, width, 2.0 ** 21, 0.1 + theta_turns, slope_turns, noise, center=peak)
    re, im, exps = block_float(second)
    desc = descriptor(dir=direction, window_start=start, update_shift=shift, fit_threshold=threshold)
    fit = tracker.run(re, im, exps, desc)

    # floating point on the same reference and the exact spectrum
    exact = float_split(re, im, exps)
    ref_complex = np.array([complex(a, b) for a, b in reference])
    window = exact[start:start + WINDOW]
    product = window * np.conj(ref_complex)
    weight = np.array(prepare(reference, threshold, start)['weight'], dtype=float)
    float_phase0, float_slope = float_fit(np.angle(product) / (2 * np.pi), weight, start)

    phase0 = fit['phase0'] / TURN
    slope = signed(fit['slope'], TURN_BITS) / TURN
    bins = np.arange(1024)
    model_theta = phase0 + slope * bins
    float_theta = float_phase0 + float_slope * bins
    true_theta = theta_turns + slope_turns * (bins - peak)
    error_far = max(turn_error(a, b) for a, b in zip(model_theta, float_theta))
    error_centre = turn_error(model_theta[start + 16], float_theta[start + 16])
    error_slope = abs(slope - float_slope)
    error_true = turn_error(model_theta[start + 16], true_theta[start + 16])
    check.expect(f'{name} centre vs float', error_centre < tolerance[0], f'{error_centre:.2e} turn')
    check.expect(f'{name} slope vs float', error_slope < tolerance[1], f'{error_slope:.2e}')
    check.expect(f'{name} spectrum vs float', error_far < 1000 * tolerance[1], f'{error_far:.2e}')
    check.expect(f'{name} centre vs injected', error_true < tolerance[2], f'{error_true:.2e} turn')
    check.expect(f'{name} slope vs injected', abs(slope - slope_turns) < tolerance[3], f'{slope:.6f}')

    # update against floating point
    worst = 0.0
    for i in range(WINDOW):
        theta = 2 * np.pi * (fit['phase0'] + signed(fit['slope'], TURN_BITS) * (start + i)) / TURN
        aligned = tracker.window_bins(re, im, exps, start)[i]
        corrected = complex(aligned[2], aligned[3]) * np.exp(-1j * theta)
        expected = ref_complex[i] + (corrected - ref_complex[i]) / 2 ** shift
        got = complex(*tracker.ref[direction][i])
        worst = max(worst, abs(got - expected))
    check.expect(f'{name} update', worst < 3.0 + 2 ** 21 * 2 ** -14 / 2 ** shift, f'{worst:.2f} LSB')
    return error_centre, error_slope, error_far, worst


def main():
    rng = np.random.default_rng(7)
    check = Check()

    worst_split = check_split(check, rng)
    check_fit_direct(check)

    limit = 0.25
    results = []
    for radians in (0.0, 3.0, -3.0, 3.14, -3.14):
        for slope in (0.0, 0.01, -0.01, limit, -limit):
            for start in (0, 992, 497):
                results.append(run_pair(check, rng, f'R4 {radians:+.2f} rad slope {slope:+.3f} start {start}',
                                        start, radians / (2 * math.pi), slope, shift=(0 if start == 0 else 15)))
    results.append(run_pair(check, rng, 'C1 narrow peak in noise', 300, 0.0, 0.0, width=0.7, noise=2.0 ** 15,
                            tolerance=(2e-5, 6e-6, 2e-2, 1e-2)))
    results.append(run_pair(check, rng, 'backward', 640, 0.2, -0.02, direction=1))

    reflector_errors = []
    reflector_misled = 0.0
    for start in (0, 37, 497, 960):
        errors, misled = check_reflectors(check, rng, start)
        reflector_errors += errors
        reflector_misled = max(reflector_misled, misled)

    # clear semantics
    tracker = Tracker()
    samples = synth_sweep(rng, 500, 2.0, 2.0 ** 21, 0.3, 0.0, 2.0 ** 12)
    re, im, exps = block_float(samples)
    fit = tracker.run(re, im, exps, descriptor(clear=1, window_start=485))
    bins = tracker.window_bins(re, im, exps, 485)
    check.expect('clear fit', fit['apply'] == 0 and fit['phase0'] == 0 and fit['slope'] == 0)
    check.expect('clear load', tracker.ref[0] == [(b[2], b[3]) for b in bins])
    check.expect('clear peak', abs(fit['peak_bin'] - 500) <= 1, str(fit['peak_bin']))
    try:
        Tracker().run(re, im, exps, descriptor())
        check.expect('missing reference refused', False)
    except ValueError:
        pass

    centre_error = max(r[0] for r in results)
    slope_error = max(r[1] for r in results)
    far_error = max(r[2] for r in results)
    update_error = max(r[3] for r in results)
    print(f'split error {worst_split:.2f} units of the larger block exponent or of the reference LSB (limit 3)')
    print(f'fit against floating point: window centre {centre_error:.2e} turn (limit 2e-5), '
          f'slope {slope_error:.2e} turn/bin (limit 6e-6), whole spectrum {far_error:.2e} turn')
    print(f'update error {update_error:.2f} LSB')
    print(f'two reflectors over noise bins, 40 sweeps: centre {max(e[0] for e in reflector_errors):.2e} turn and '
          f'slope {max(e[1] for e in reflector_errors):.2e} turn/bin against floating point, centre '
          f'{max(e[2] for e in reflector_errors):.2e} turn and slope {max(e[3] for e in reflector_errors):.2e} '
          f'turn/bin against no motion, unwrapped through every neighbour {reflector_misled:.4f} turn/bin')
    print(f'{check.count - check.failures} of {check.count} checks pass')
    return 1 if check.failures else 0


# ----------------------------------------------------------------------------
# Twiddle table for the RTL
# ----------------------------------------------------------------------------
def twiddle_rom():
    rule = '// ' + '=' * 76
    lines = [rule,
             '// sjc_tracker_twiddle.sv : split twiddle octant, generated by model/tracker.py',
             rule,
             'module sjc_tracker_twiddle (',
             '  input  logic [8:0]  index,',
             '  output logic [14:0] cos_value,',
             '  output logic [14:0] sin_value',
             ');',
             '',
             '  always_comb begin',
             '    case (index)']
    for n in range(257):
        lines.append(f"      9'd{n:<3}  : {{cos_value, sin_value}} = {{15'd{COS_TABLE[n]}, 15'd{SIN_TABLE[n]}}};")
    lines += ["      default : {cos_value, sin_value} = 30'd0;",
              '    endcase',
              '  end',
              '',
              'endmodule']
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    if sys.argv[1:] == ['--twiddle-rom']:
        sys.stdout.write(twiddle_rom())
        sys.exit(0)
    sys.exit(main())
