#!/usr/bin/env python3
# ============================================================================
# fft.py : bit-exact model of the FFT unit
# ============================================================================
import math
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Widths and constants
# ----------------------------------------------------------------------------
POINTS         = 1024
LANE_POINTS    = 256
SUB_BLOCK      = 64
TWIDDLE_SHIFT  = 14
TWIDDLE_ENTRIES = 129
INPUT_WIDTH    = 16
FIRST_WIDTH    = 18
LANE_WIDTH     = 19
SUB_WIDTH      = 21
NORM_WIDTH     = 17
NORM_TARGET    = 16
OUTPUT_SHIFT   = 7
MANTISSA_WIDTH = 16
EXP_WIDTH      = 6


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table():
    cosine = [math.floor(16384 * math.cos(2 * math.pi * e / POINTS) + 0.5) for e in range(TWIDDLE_ENTRIES)]
    sine = [math.floor(16384 * math.sin(2 * math.pi * e / POINTS) + 0.5) for e in range(TWIDDLE_ENTRIES)]
    return cosine, sine


COSINE, SINE = (np.array(t, dtype=np.int64) for t in twiddle_table())


def twiddle(angle):
    """W = exp(-j 2 pi angle / 1024) in Q14, from the 129-entry octant table."""
    angle = np.asarray(angle, dtype=np.int64) & (POINTS - 1)
    octant = angle >> 7
    offset = angle & 127
    entry = np.where(octant & 1, 128 - offset, offset)
    c = COSINE[entry]
    s = SINE[entry]
    cos_by_octant = [c, s, -s, -c, -c, -s, s, c]
    sin_by_octant = [s, c, c, s, -s, -c, -c, -s]
    cos_value = np.choose(octant, cos_by_octant)
    sin_value = np.choose(octant, sin_by_octant)
    return cos_value, -sin_value


# ----------------------------------------------------------------------------
# Arithmetic primitives
# ----------------------------------------------------------------------------
def check_width(name, values, width):
    for v in values:
        low = int(v.min()) if v.size else 0
        high = int(v.max()) if v.size else 0
        if low < -(1 << (width - 1)) or high >= (1 << (width - 1)):
            raise OverflowError(f"{name} exceeds {width} bits: {low} .. {high}")


def wrap(values, width):
    mask = (1 << width) - 1
    values = values & mask
    return np.where(values >= (1 << (width - 1)), values - (1 << width), values)


def cmul(xr, xi, wr, wi):
    half = 1 << (TWIDDLE_SHIFT - 1)
    real = (xr * wr - xi * wi + half) >> TWIDDLE_SHIFT
    imag = (xr * wi + xi * wr + half) >> TWIDDLE_SHIFT
    return real, imag


def bf2i(xr, xi, span):
    """Radix-2 stage over blocks of 2*span, sums first."""
    pos = np.arange(xr.size)
    first = (pos & span) == 0
    a = pos[first]
    b = a + span
    yr = np.empty_like(xr)
    yi = np.empty_like(xi)
    yr[a] = xr[a] + xr[b]
    yi[a] = xi[a] + xi[b]
    yr[b] = xr[a] - xr[b]
    yi[b] = xi[a] - xi[b]
    return yr, yi


def bf2ii(xr, xi, span):
    """Radix-2 stage whose second operand turns by -j in the odd half of 4*span."""
    pos = np.arange(xr.size)
    first = (pos & span) == 0
    a = pos[first]
    b = a + span
    turn = (a & (2 * span)) != 0
    br = np.where(turn, xi[b], xr[b])
    bi = np.where(turn, -xr[b], xi[b])
    yr = np.empty_like(xr)
    yi = np.empty_like(xi)
    yr[a] = xr[a] + br
    yi[a] = xi[a] + bi
    yr[b] = xr[a] - br
    yi[b] = xi[a] - bi
    return yr, yi


def stage_twiddle(xr, xi, span, step):
    """Twiddle after a radix-2^2 pair: W1024^(step * n * t), t from the two split bits."""
    pos = np.arange(xr.size)
    n = pos & (span - 1)
    split = (pos // span) & 3
    t = ((split & 1) << 1) | (split >> 1)
    wr, wi = twiddle(step * n * t)
    return cmul(xr, xi, wr, wi)


def sub_block_shift(xr, xi):
    """Bits needed by the sub-block minus the 16-bit target, -15 .. 5."""
    redundant = (xr ^ (xr >> 63)) | (xi ^ (xi >> 63))
    accumulated = int(np.bitwise_or.reduce(redundant))
    return accumulated.bit_length() + 1 - NORM_TARGET


def normalize(xr, xi, shift):
    if shift > 0:
        half = 1 << (shift - 1)
        return (xr + half) >> shift, (xi + half) >> shift
    return xr << -shift, xi << -shift


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------
def first_stage(zr, zi, norm):
    """Input normalization, radix-4 butterfly and W1024^(n r) for the four residues."""
    sr = wrap(zr << norm, INPUT_WIDTH)
    si = wrap(zi << norm, INPUT_WIDTH)
    quarter = [(sr[i * 256:(i + 1) * 256], si[i * 256:(i + 1) * 256]) for i in range(4)]
    (ar, ai), (br, bi), (cr, ci), (dr, di) = quarter
    u0r, u0i = ar + cr, ai + ci
    u1r, u1i = ar - cr, ai - ci
    v0r, v0i = br + dr, bi + di
    v1r, v1i = br - dr, bi - di
    butterfly = [
        (u0r + v0r, u0i + v0i),
        (u1r + v1i, u1i - v1r),
        (u0r - v0r, u0i - v0i),
        (u1r - v1i, u1i + v1r),
    ]
    n = np.arange(LANE_POINTS)
    lanes = []
    for r, (yr, yi) in enumerate(butterfly):
        check_width("radix-4 butterfly", (yr, yi), FIRST_WIDTH)
        wr, wi = twiddle(n * r)
        xr, xi = cmul(yr, yi, wr, wi)
        check_width("first twiddle", (xr, xi), LANE_WIDTH)
        lanes.append((xr, xi))
    return lanes


def lane_transform(xr, xi):
    """256-point radix-2^2 transform of one residue, output in bit-reversed order."""
    xr, xi = bf2i(xr, xi, 128)
    check_width("span 128", (xr, xi), LANE_WIDTH + 1)
    xr, xi = bf2ii(xr, xi, 64)
    check_width("span 64", (xr, xi), LANE_WIDTH + 2)
    xr, xi = stage_twiddle(xr, xi, 64, 4)
    check_width("twiddle 256", (xr, xi), SUB_WIDTH)

    shifts = []
    yr = np.empty_like(xr)
    yi = np.empty_like(xi)
    for s in range(4):
        block = slice(s * SUB_BLOCK, (s + 1) * SUB_BLOCK)
        shift = sub_block_shift(xr[block], xi[block])
        shifts.append(shift)
        yr[block], yi[block] = normalize(xr[block], xi[block], shift)
    check_width("normalized", (yr, yi), NORM_WIDTH)

    yr, yi = bf2i(yr, yi, 32)
    yr, yi = bf2ii(yr, yi, 16)
    check_width("span 16", (yr, yi), NORM_WIDTH + 2)
    yr, yi = stage_twiddle(yr, yi, 16, 16)
    check_width("twiddle 64", (yr, yi), NORM_WIDTH + 2)
    yr, yi = bf2i(yr, yi, 8)
    yr, yi = bf2ii(yr, yi, 4)
    check_width("span 4", (yr, yi), NORM_WIDTH + 4)
    yr, yi = stage_twiddle(yr, yi, 4, 64)
    check_width("twiddle 16", (yr, yi), NORM_WIDTH + 4)
    yr, yi = bf2i(yr, yi, 2)
    yr, yi = bf2ii(yr, yi, 1)
    check_width("span 1", (yr, yi), NORM_WIDTH + 6)

    half = 1 << (OUTPUT_SHIFT - 1)
    mr = (yr + half) >> OUTPUT_SHIFT
    mi = (yi + half) >> OUTPUT_SHIFT
    check_width("mantissa", (mr, mi), MANTISSA_WIDTH)
    return mr, mi, shifts


def fft_sweep(v, norm, lanes=2):
    """Mantissas by bin and the 16 exponents E[r][t] (index 4r + t) of one sweep.

    Z[k] ~= (re[k] + j im[k]) * 2^E[r][t] with r = k mod 4, t = (k >> 2) mod 4.
    The arithmetic does not depend on the lane count; only the spectrum word layout does.
    """
    if lanes not in (1, 2):
        raise ValueError("lanes must be 1 or 2")
    samples = np.asarray(v, dtype=np.int64)
    zr = samples[0::2]
    zi = samples[1::2]
    re = [0] * POINTS
    im = [0] * POINTS
    exps = [0] * 16
    for r, (xr, xi) in enumerate(first_stage(zr, zi, norm)):
        mr, mi, shifts = lane_transform(xr, xi)
        for pos in range(LANE_POINTS):
            k = 4 * bitrev(pos, 8) + r
            re[k] = int(mr[pos])
            im[k] = int(mi[pos])
        for t in range(4):
            exps[4 * r + t] = OUTPUT_SHIFT + shifts[bitrev(t, 2)] - norm
    return re, im, exps


# ----------------------------------------------------------------------------
# Spectrum buffer layout
# ----------------------------------------------------------------------------
def word_bins(word, lanes=2):
    """Bins of the low and high halves of a spectrum word."""
    if lanes == 2:
        return 2 * word, 2 * word + 1
    return word, word + 512


def spectrum_words(re, im, lanes=2):
    words = []
    for w in range(512):
        low, high = word_bins(w, lanes)
        value = 0
        for k, position in ((low, 0), (high, 32)):
            value |= (re[k] & 0xFFFF) << position
            value |= (im[k] & 0xFFFF) << (position + 16)
        words.append(value)
    return words


def write_order(lanes=2):
    if lanes == 2:
        return [2 * bitrev(c, 8) + p for p in range(2) for c in range(256)]
    return [4 * bitrev(m, 7) + p for p in range(4) for m in range(128)]


def word_exponents(word, exps, lanes=2):
    """Exponents of the low and high halves of a spectrum word."""
    result = []
    for k in word_bins(word, lanes):
        result.append(exps[4 * (k % 4) + (k >> 2) % 4])
    return tuple(result)


def write_sequence(re, im, exps, lanes=2):
    """(word, data, low exponent, high exponent) of every spectrum write, in order."""
    words = spectrum_words(re, im, lanes)
    return [(w, words[w]) + word_exponents(w, exps, lanes) for w in write_order(lanes)]


# ----------------------------------------------------------------------------
# Test sweeps
# ----------------------------------------------------------------------------
def input_norm(v):
    """Largest left shift (up to 15) that keeps every sample within 16 bits."""
    peak = max(max(v), -min(v) - 1, 0)
    norm = 0
    while norm < 15 and (peak << (norm + 1)) < 32768:
        norm += 1
    return norm


def random_sweep(rng, amplitude=32767):
    return [int(x) for x in rng.integers(-amplitude - 1, amplitude + 1, 2048)]


def tone_sweep(rng, amplitude=32000.0, bin_position=301.37):
    """Hann-windowed real tone with a little noise, as capture would deliver it."""
    n = np.arange(2048)
    window = 0.5 - 0.5 * np.cos(2 * np.pi * n / 2048)
    phase = rng.uniform(0, 2 * np.pi)
    signal = amplitude * np.cos(2 * np.pi * bin_position * n / 2048 + phase) + rng.normal(0, 4, 2048)
    values = np.clip(np.round(signal * window), -32768, 32767)
    return [int(x) for x in values]


def reference(v):
    samples = np.asarray(v, dtype=np.float64)
    return np.fft.fft(samples[0::2] + 1j * samples[1::2])


def accuracy(v, norm):
    re, im, exps = fft_sweep(v, norm)
    scale = np.array([2.0 ** exps[4 * (k % 4) + (k >> 2) % 4] for k in range(POINTS)])
    result = (np.array(re) + 1j * np.array(im)) * scale
    exact = reference(v)
    error = np.sum(np.abs(result - exact) ** 2)
    return 10 * np.log10(np.sum(np.abs(exact) ** 2) / error)


# ----------------------------------------------------------------------------
# Twiddle ROM source
# ----------------------------------------------------------------------------
def rom_source():
    lines = [
        "// " + "=" * 76,
        "// sjc_fft_twiddle_rom.sv : octant twiddle table, generated by model/fft.py",
        "// " + "=" * 76,
        "module sjc_fft_twiddle_rom (",
        "  input  logic [7:0]  entry,",
        "  output logic [14:0] cosine,",
        "  output logic [14:0] sine",
        ");",
        "",
        "  logic [29:0] value;",
        "",
        "  always_comb begin",
        "    case (entry)",
    ]
    for e in range(TWIDDLE_ENTRIES):
        lines.append(f"      8'd{e:<3} : value = {{15'd{int(COSINE[e]):<5}, 15'd{int(SINE[e]):<5}}};")
    lines += [
        "      default : value = 30'd0;",
        "    endcase",
        "  end",
        "",
        "  assign cosine = value[29:15];",
        "  assign sine   = value[14:0];",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Self check
# ----------------------------------------------------------------------------
SNR_BOUND_DB = 60.0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--rom":
        with open(sys.argv[2], "w") as rom:
            rom.write(rom_source())
        return 0

    rng = np.random.default_rng(2024)
    cases = [
        ("random full scale", random_sweep(rng)),
        ("windowed tone", tone_sweep(rng)),
        ("small tone", [x // 300 for x in tone_sweep(rng, bin_position=77.6)]),
    ]
    failed = False
    for name, v in cases:
        norm = input_norm(v)
        snr = accuracy(v, norm)
        verdict = "pass" if snr >= SNR_BOUND_DB else "FAIL"
        failed |= snr < SNR_BOUND_DB
        print(f"{name:<20} norm {norm:2d}  SNR {snr:6.2f} dB  (bound {SNR_BOUND_DB:.0f} dB)  {verdict}")

    order = write_order(2)
    if sorted(order) != list(range(512)) or order[-1] != 511:
        print("write order at L = 2 is not a permutation ending in word 511  FAIL")
        failed = True
    order = write_order(1)
    if sorted(order) != list(range(512)) or order[-1] != 511:
        print("write order at L = 1 is not a permutation ending in word 511  FAIL")
        failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
