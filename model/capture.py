#!/usr/bin/env python3
# ============================================================================
# capture.py : bit-exact model of the capture window
# ============================================================================
import random
import sys

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
SWEEP_SAMPLES = 2048
SWEEP_BEATS   = 512
BEAT_SAMPLES  = 4
SAMPLE_BITS   = 16
MAX_NORM      = 15


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def coefficient_index(sample, direction):
    if direction:
        return SWEEP_SAMPLES - 1 - sample
    return sample


def window_sample(x, w):
    return (x * w + 32768) >> 16


def input_norm(v):
    magnitude = 0
    for sample in v:
        magnitude |= ~sample if sample < 0 else sample
    return MAX_NORM - magnitude.bit_length()


def window_sweep(samples, window, direction):
    if len(samples) != SWEEP_SAMPLES or len(window) != SWEEP_SAMPLES:
        raise ValueError("a sweep has 2048 samples and 2048 coefficients")
    v = [window_sample(x, window[coefficient_index(s, direction)]) for s, x in enumerate(samples)]
    return v, input_norm(v)


def pack_word(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFF) << (SAMPLE_BITS * i)
    return word


def unpack_word(word, signed=True):
    values = [(word >> (SAMPLE_BITS * i)) & 0xFFFF for i in range(BEAT_SAMPLES)]
    if signed:
        values = [to_signed(value, SAMPLE_BITS) for value in values]
    return values


def sweep_words(v):
    return [pack_word(v[BEAT_SAMPLES * b:BEAT_SAMPLES * b + BEAT_SAMPLES]) for b in range(SWEEP_BEATS)]


def window_words(window):
    return [pack_word(window[BEAT_SAMPLES * b:BEAT_SAMPLES * b + BEAT_SAMPLES]) for b in range(SWEEP_BEATS)]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check_known_values(failures):
    cases = [(-32768, 65535, -32767), (32767, 65535, 32767), (1, 32768, 1), (-1, 32768, 0),
             (-1, 32769, -1), (0, 65535, 0), (-32768, 0, 0), (12345, 65535, 12345)]
    for x, w, expected in cases:
        if window_sample(x, w) != expected:
            failures.append(f"window_sample({x}, {w}) = {window_sample(x, w)}, expected {expected}")


def check_against_float(failures, generator):
    for _ in range(20000):
        x = generator.randint(-32768, 32767)
        w = generator.randint(0, 65535)
        v = window_sample(x, w)
        exact = x * w / 65536.0
        if not (exact - 0.5 < v <= exact + 0.5):
            failures.append(f"x={x} w={w}: v={v} is more than half an LSB from {exact}")
        if not -32768 <= v <= 32767:
            failures.append(f"x={x} w={w}: v={v} exceeds 16 bits")


def check_norm(failures, generator):
    for _ in range(2000):
        top = generator.choice([0, 1, 2, 100, 4095, 16383, 16384, 32767])
        v = [generator.randint(-top - 1, top) for _ in range(16)]
        norm = input_norm(v)
        fits = all(-32768 <= sample << norm <= 32767 for sample in v)
        tighter = norm < MAX_NORM and all(-32768 <= sample << (norm + 1) <= 32767 for sample in v)
        if not fits or tighter or not 0 <= norm <= MAX_NORM:
            failures.append(f"norm {norm} wrong for peak {top}")
    if input_norm([0] * 4) != 15 or input_norm([-1, 0]) != 15 or input_norm([-32768]) != 0:
        failures.append("norm limits wrong")


def check_distinct_window(failures, generator):
    # every coefficient differs, so a swapped lane or word shows up exactly
    window = generator.sample(range(1, 65536), SWEEP_SAMPLES)
    samples = [generator.randint(-32768, 32767) for _ in range(SWEEP_SAMPLES)]
    table = window_words(window)
    for direction in (0, 1):
        v, norm = window_sweep(samples, window, direction)
        words = sweep_words(v)
        for b in range(SWEEP_BEATS):
            table_word = table[SWEEP_BEATS - 1 - b] if direction else table[b]
            lanes = unpack_word(table_word, signed=False)
            stored = unpack_word(words[b])
            for i in range(BEAT_SAMPLES):
                lane = BEAT_SAMPLES - 1 - i if direction else i
                x = samples[BEAT_SAMPLES * b + i]
                exact = x * lanes[lane] / 65536.0
                if not (exact - 0.5 < stored[i] <= exact + 0.5):
                    failures.append(f"direction {direction} beat {b} sample {i}: {stored[i]} against {exact}")
        if norm != input_norm(v):
            failures.append("norm differs from the stored samples")
    backward, _ = window_sweep(samples, window, 1)
    if backward[0] != window_sample(samples[0], window[2047]) or backward[5] != window_sample(samples[5], window[2042]):
        failures.append("backward sweep does not reverse the coefficients")


def main():
    generator = random.Random(1)
    failures = []
    check_known_values(failures)
    check_against_float(failures, generator)
    check_norm(failures, generator)
    check_distinct_window(failures, generator)
    for line in failures[:20]:
        print("FAIL", line)
    if failures:
        print(f"capture model: {len(failures)} failures")
        return 1
    print("capture model: PASS (window products within half an LSB, norm exact, distinct window exact)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
