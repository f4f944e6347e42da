#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : FFT unit test sweeps and expected spectrum writes
# ============================================================================
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fft  # noqa: E402

# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
# Each entry: kind, gap before its first beat, corrector release delay after
# its last spectrum write (512 is a corrector that keeps pace).
PLAN = {
    2: [
        ("random", 0, 512),
        ("tone", 0, 512),
        ("small", 0, 512),
        ("random", 0, 512),
        ("medium", 0, 700),
        ("tone", 0, 513),
        ("random", 0, 1300),
        ("small", 0, 512),
        ("random", 900, 600),
        ("tone", 37, 512),
        ("random", 0, 512),
        ("medium", 0, 512),
    ],
    1: [
        ("random", 0, 512),
        ("tone", 0, 512),
        ("small", 0, 1500),
        ("medium", 0, 512),
        ("random", 300, 512),
    ],
}


def make_sweep(kind, rng):
    if kind == "random":
        return fft.random_sweep(rng)
    if kind == "medium":
        return fft.random_sweep(rng, amplitude=1000)
    if kind == "tone":
        return fft.tone_sweep(rng, bin_position=rng.uniform(20, 1000))
    return [x // 300 for x in fft.tone_sweep(rng, bin_position=rng.uniform(20, 1000))]


def descriptor(index, norm, rng):
    fields = (
        (index % 8, 3),
        (index % 2, 1),
        (int(rng.integers(2)), 1),
        (1, 1),
        (1, 1),
        (int(rng.integers(16)), 4),
        (int(rng.integers(993)), 10),
        (int(rng.integers(16)), 4),
        (norm, 4),
    )
    value = 0
    for field, width in fields:
        value = (value << width) | field
    return value


def buffer_words(v):
    words = []
    for b in range(512):
        word = 0
        for i in range(4):
            word |= (v[4 * b + i] & 0xFFFF) << (16 * i)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one bit of this expected write")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    plan = PLAN[arguments.lanes]
    os.makedirs(arguments.out, exist_ok=True)
    files = {name: open(os.path.join(arguments.out, name + ".hex"), "w")
             for name in ("input", "desc", "expect_data", "expect_tag", "exps", "gap", "release")}

    write_count = 0
    for index, (kind, gap, release) in enumerate(plan):
        v = make_sweep(kind, rng)
        norm = fft.input_norm(v)
        re, im, exps = fft.fft_sweep(v, norm, arguments.lanes)

        for word in buffer_words(v):
            files["input"].write(f"{word:016x}\n")
        files["desc"].write(f"{descriptor(index, norm, rng):08x}\n")
        files["gap"].write(f"{gap:08x}\n")
        files["release"].write(f"{release:08x}\n")

        exponent_word = 0
        for e in reversed(exps):
            exponent_word = (exponent_word << 6) | (e & 63)
        files["exps"].write(f"{exponent_word:024x}\n")

        for word, data, low, high in fft.write_sequence(re, im, exps, arguments.lanes):
            if write_count == arguments.corrupt:
                data ^= 1 << 17
            tag = ((high & 63) << 15) | ((low & 63) << 9) | word
            files["expect_data"].write(f"{data:016x}\n")
            files["expect_tag"].write(f"{tag:06x}\n")
            write_count += 1

    files["count"] = open(os.path.join(arguments.out, "count.hex"), "w")
    files["count"].write(f"{len(plan):08x}\n")
    for handle in files.values():
        handle.close()
    print(f"{len(plan)} sweeps, {write_count} spectrum writes, lanes {arguments.lanes}, in {arguments.out}")


if __name__ == "__main__":
    main()
