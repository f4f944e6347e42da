#!/usr/bin/env python3
# ============================================================================
# corrector.py : bit-exact model of the corrector unit
# ============================================================================
import math
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Widths and constants
# ----------------------------------------------------------------------------
POINTS          = 1024
BEATS           = 512
ANGLE_BITS      = 24
ANGLE_MASK      = (1 << ANGLE_BITS) - 1
TABLE_STEP      = 1 << 14
HALF_STEP       = 1 << 13
BIN_TURN        = 1 << 13
TWIDDLE_ENTRIES = 257
TWIDDLE_SCALE   = 1 << 15
ALIGN_GUARD     = 2
SPLIT_SHIFT     = 17
ALIGN_WIDTH     = 18
SPLIT_WIDTH     = 19
FACTOR_WIDTH    = 19
OFFSET_GAIN     = 25736
OFFSET_SHIFT    = 11
SLOPE_SHIFT     = 23
GAIN_SHIFT      = 13
ROTATE_SHIFT    = 19
OUTPUT_MAX      = 32767
OUTPUT_MIN      = -32768


def signed(values, width):
    values = np.asarray(values, dtype=np.int64) & ((1 << width) - 1)
    return np.where(values >= (1 << (width - 1)), values - (1 << width), values)


def check_width(name, values, width):
    values = np.asarray(values, dtype=np.int64)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{name} exceeds {width} bits")


def round_shift(values, shift):
    return (values + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def standard_sine_table():
    """Quarter-wave table as loaded by software: {sin, cos} of 2 pi i / 1024."""
    table = []
    for i in range(256):
        cosine = math.floor(32767 * math.cos(2 * math.pi * i / 1024) + 0.5)
        sine = math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5)
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


def twiddle_table():
    """Octant of the split twiddle: magnitudes of cos and sin of pi m / 1024."""
    cosine = [math.floor(TWIDDLE_SCALE * math.cos(math.pi * m / 1024) + 0.5) for m in range(TWIDDLE_ENTRIES)]
    sine = [math.floor(TWIDDLE_SCALE * math.sin(math.pi * m / 1024) + 0.5) for m in range(TWIDDLE_ENTRIES)]
    return cosine, sine


TWIDDLE_COS, TWIDDLE_SIN = (np.array(t, dtype=np.int64) for t in twiddle_table())


def split_twiddle(k):
    """W = Wc - j Ws = exp(-j pi k / 1024), scaled by 2^15."""
    k = np.asarray(k, dtype=np.int64)
    m = k & 511
    upper = k >> 9
    folded = m > 256
    entry = np.where(folded, 512 - m, m)
    cos_octant = np.where(folded, TWIDDLE_SIN[entry], TWIDDLE_COS[entry])
    sin_octant = np.where(folded, TWIDDLE_COS[entry], TWIDDLE_SIN[entry])
    cos_value = np.where(upper == 1, -sin_octant, cos_octant)
    sin_value = np.where(upper == 1, cos_octant, sin_octant)
    return cos_value, sin_value


# ----------------------------------------------------------------------------
# Exponents and alignment
# ----------------------------------------------------------------------------
def bin_exponent_index(k):
    k = np.asarray(k, dtype=np.int64)
    return 4 * (k & 3) + ((k >> 2) & 3)


def sweep_exponent(exps):
    return int(signed(exps, 6).max()) + 1


def align(mantissa, shift):
    """Round (4 * mantissa) / 2^shift to an 18-bit value, half up."""
    shift = np.minimum(shift, 31)
    widened = np.asarray(mantissa, dtype=np.int64) << (ALIGN_GUARD + 1)
    return ((widened >> shift) + 1) >> 1


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
def split(re, im, exps):
    re = signed(re, 16)
    im = signed(im, 16)
    exps = signed(exps, 6)
    emax = int(exps.max())

    k = np.arange(POINTS, dtype=np.int64)
    shift = emax - exps[bin_exponent_index(k)]
    own_re = align(re, shift)
    own_im = align(im, shift)
    partner = (POINTS - k) % POINTS
    partner_re = own_re[partner]
    partner_im = own_im[partner]
    check_width("aligned", np.concatenate([own_re, own_im]), ALIGN_WIDTH)

    sum_re = own_re + partner_re
    sum_im = own_im - partner_im
    diff_re = own_re - partner_re
    diff_im = own_im + partner_im

    w_cos, w_sin = split_twiddle(k)
    x_re = round_shift((sum_re << 15) + w_cos * diff_im - w_sin * diff_re, SPLIT_SHIFT)
    x_im = round_shift((sum_im << 15) - w_cos * diff_re - w_sin * diff_im, SPLIT_SHIFT)
    check_width("split", np.concatenate([x_re, x_im]), SPLIT_WIDTH)
    return x_re, x_im


# ----------------------------------------------------------------------------
# Angle and rotation factor
# ----------------------------------------------------------------------------
def rotation_angles(desc, fit):
    """Rounded angle of exp(+j alpha) for every bin, alpha in 2^-24 turn."""
    apply = int(fit.get("apply", 0)) & int(desc.get("correct_en", 1))
    phase0 = int(fit.get("phase0", 0)) & ANGLE_MASK if apply else 0
    slope = int(fit.get("slope", 0)) & ANGLE_MASK if apply else 0
    if desc["dir"]:
        base = phase0
        delta = slope + BIN_TURN
    else:
        base = -phase0
        delta = -slope
    base = (base + HALF_STEP) & ANGLE_MASK
    delta &= ANGLE_MASK
    k = np.arange(POINTS, dtype=np.int64)
    return (base + delta * k) & ANGLE_MASK


def rotation_factor(angle, sine_table):
    table = np.asarray(sine_table, dtype=np.int64)
    quadrant = angle >> 22
    entry = (angle >> 14) & 255
    offset = (angle & (TABLE_STEP - 1)) - HALF_STEP

    cosine = signed(table[entry], 16)
    sine = signed(table[entry] >> 16, 16)
    radians = (offset * OFFSET_GAIN) >> OFFSET_SHIFT
    cos_value = (cosine << 2) + (cosine >> GAIN_SHIFT) - round_shift(radians * sine, SLOPE_SHIFT)
    sin_value = (sine << 2) + (sine >> GAIN_SHIFT) + round_shift(radians * cosine, SLOPE_SHIFT)

    factor_re = np.choose(quadrant, [cos_value, -sin_value, -cos_value, sin_value])
    factor_im = np.choose(quadrant, [sin_value, cos_value, -sin_value, -cos_value])
    check_width("factor", np.concatenate([factor_re, factor_im]), FACTOR_WIDTH)
    return factor_re, factor_im


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
def saturate(values):
    return np.clip(values, OUTPUT_MIN, OUTPUT_MAX)


def correct_bins(re, im, exps, desc, fit, sine_table):
    """Corrected bins (I, Q) and the sweep exponent."""
    x_re, x_im = split(re, im, exps)
    if desc["dir"]:
        x_im = -x_im

    factor_re, factor_im = rotation_factor(rotation_angles(desc, fit), sine_table)
    y_re = saturate(round_shift(x_re * factor_re - x_im * factor_im, ROTATE_SHIFT))
    y_im = saturate(round_shift(x_re * factor_im + x_im * factor_re, ROTATE_SHIFT))
    return y_re, y_im, sweep_exponent(exps)


def correct_sweep(re, im, exps, desc, fit, sine_table):
    y_re, y_im, eout = correct_bins(re, im, exps, desc, fit, sine_table)
    lanes = (y_re & 0xFFFF) | ((y_im & 0xFFFF) << 16)
    beats = [int(lanes[2 * c]) | (int(lanes[2 * c + 1]) << 32) for c in range(BEATS)]
    return beats, eout


def beat_user(beat, eout, direction):
    return ((eout & 63) << 2) | (int(direction) << 1) | int(beat == 0)


def unpack_beats(beats):
    words = np.array(beats, dtype=np.uint64)
    fields = [signed((words >> np.uint64(16 * n)) & np.uint64(0xFFFF), 16) for n in range(4)]
    y_re = np.empty(POINTS, dtype=np.int64)
    y_im = np.empty(POINTS, dtype=np.int64)
    y_re[0::2], y_im[0::2], y_re[1::2], y_im[1::2] = fields
    return y_re, y_im


def twiddle_rom_source():
    """SystemVerilog case table of the split twiddle octant, one port per lane."""
    lines = [
        "// " + "=" * 76,
        "// sjc_corrector_twiddle.sv : split twiddle octant, written by model/corrector.py",
        "// " + "=" * 76,
        "module sjc_corrector_twiddle (",
        "  input  logic        clk,",
        "  input  logic [7:0]  even_entry,",
        "  input  logic [6:0]  odd_entry,",
        "  output logic [15:0] even_cos,",
        "  output logic [15:0] even_sin,",
        "  output logic [15:0] odd_cos,",
        "  output logic [15:0] odd_sin",
        ");",
        "",
    ]
    for lane, name, width, count in ((0, "even", 8, 129), (1, "odd", 7, 128)):
        lines += [
            f"  // {name} octant entries",
            "  always_ff @(posedge clk) begin",
            f"    case ({name}_entry)",
        ]
        for n in range(count):
            m = 2 * n + lane
            value = (int(TWIDDLE_COS[m]) << 16) | int(TWIDDLE_SIN[m])
            lines.append(f"      {width}'d{n:<3} : {{{name}_cos, {name}_sin}} <= 32'h{value:08X};")
        if lane == 0:
            value = (int(TWIDDLE_COS[256]) << 16) | int(TWIDDLE_SIN[256])
            lines.append(f"      default : {{{name}_cos, {name}_sin}} <= 32'h{value:08X};")
        lines += [
            "    endcase",
            "  end",
            "",
        ]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Check against floating point
# ----------------------------------------------------------------------------
ACCURACY_LSB = 1.5


def quantize_spectrum(z, rng, spread):
    """Mantissas and 16 exponents for a complex spectrum, exponents varied per group."""
    k = np.arange(POINTS)
    group = bin_exponent_index(k)
    exps = np.zeros(16, dtype=np.int64)
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    for g in range(16):
        members = group == g
        peak = max(np.abs(z[members].real).max(), np.abs(z[members].imag).max(), 1.0)
        exponent = math.ceil(math.log2(peak / 32000.0)) + int(rng.integers(0, spread + 1))
        exps[g] = exponent
        re[members] = np.clip(np.round(z[members].real / 2.0 ** exponent), -32768, 32767)
        im[members] = np.clip(np.round(z[members].imag / 2.0 ** exponent), -32768, 32767)
    return re, im, exps


def test_sweep(rng, amplitude):
    n = np.arange(2048)
    v = rng.normal(0, amplitude / 64, 2048)
    for _ in range(3):
        frequency = rng.uniform(20, 1000)
        v += amplitude / 4 * np.cos(2 * math.pi * frequency * n / 2048 + rng.uniform(0, 2 * math.pi))
    v *= np.hanning(2048)
    return np.round(v)


def float_reference(re, im, exps, desc, fit):
    exps = signed(exps, 6)
    k = np.arange(POINTS)
    z = (signed(re, 16) + 1j * signed(im, 16)) * 2.0 ** exps[bin_exponent_index(k)]
    partner = np.conj(z[(POINTS - k) % POINTS])
    x = (z + partner) / 2 - 0.5j * np.exp(-1j * np.pi * k / 1024) * (z - partner)
    apply = fit["apply"] and desc.get("correct_en", 1)
    phase0 = fit["phase0"] if apply else 0
    slope = int(signed(fit["slope"], 24)) if apply else 0
    theta = 2 * np.pi * ((phase0 + slope * k) % (1 << 24)) / 2.0 ** 24
    y = x * np.exp(-1j * theta)
    if desc["dir"]:
        y = np.conj(y) * np.exp(1j * np.pi * k / 1024)
    return y, x


def self_check():
    rng = np.random.default_rng(7)
    table = standard_sine_table()
    worst = 0.0
    failures = 0
    cases = 0
    for trial in range(48):
        v = test_sweep(rng, 2.0 ** rng.integers(8, 15))
        z = np.fft.fft(v[0::2] + 1j * v[1::2])
        re, im, exps = quantize_spectrum(z, rng, spread=trial % 4)
        if trial >= 40:
            # full-scale mantissas drive the output into saturation
            re = rng.integers(-32768, 32768, POINTS)
            im = rng.integers(-32768, 32768, POINTS)

        k = np.arange(POINTS)
        direct = np.fft.fft(v)[:POINTS]
        _, x_formula = float_reference(re, im, exps, {"dir": 0}, {"apply": 0, "phase0": 0, "slope": 0})
        x_exact = (z + np.conj(z[(POINTS - k) % POINTS])) / 2 - 0.5j * np.exp(-1j * np.pi * k / 1024) * (z - np.conj(z[(POINTS - k) % POINTS]))
        if np.abs(x_exact - direct).max() > 1e-6 * max(np.abs(direct).max(), 1):
            print(f"split formula differs from the direct transform in trial {trial}")
            failures += 1

        for direction in (0, 1):
            for apply in (0, 1):
                desc = {"dir": direction, "correct_en": 1}
                fit = {
                    "apply": apply,
                    "phase0": int(rng.integers(0, 1 << 24)),
                    "slope": int(rng.integers(-(1 << 23), 1 << 23)) & ANGLE_MASK,
                }
                if trial % 3 == 0:
                    fit["slope"] = int(rng.integers(-4096, 4096)) & ANGLE_MASK
                y_re, y_im, eout = correct_bins(re, im, exps, desc, fit, table)
                y_float, _ = float_reference(re, im, exps, desc, fit)
                scale = 2.0 ** eout
                expected_re = np.clip(y_float.real / scale, OUTPUT_MIN, OUTPUT_MAX)
                expected_im = np.clip(y_float.imag / scale, OUTPUT_MIN, OUTPUT_MAX)
                error = max(np.abs(y_re - expected_re).max(), np.abs(y_im - expected_im).max())
                worst = max(worst, error)
                cases += 1
                if error > ACCURACY_LSB:
                    print(f"trial {trial} dir {direction} apply {apply}: error {error:.3f} LSB")
                    failures += 1

    print(f"{cases} sweeps, worst error {worst:.3f} LSB of the output (limit {ACCURACY_LSB})")
    return failures


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "--twiddle-rom":
        with open(arguments[1], "w") as handle:
            handle.write(twiddle_rom_source())
        return 0
    failures = self_check()
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
