#!/usr/bin/env python3
"""Write a reference image and the expected group vectors for the streamer testbench."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rsld import arith  # noqa: E402

COLS = 640
SUM_MIN, SUM_MAX, SQ_MAX = -1296, 1215, 20736
VARIANTS = {"range": (160, 34), "fast": (120, 38)}


def make_words(rows, seed):
    generator = np.random.default_rng(seed)
    pixel = generator.integers(-16, 16, size=(rows, COLS))
    total = generator.integers(-1400, 1300, size=(rows, COLS))
    square = generator.integers(0, 22000, size=(rows, COLS))

    # zero deviation, range limits on both sides, and erased words
    special = generator.random((rows, COLS))
    total = np.where(special < 0.05, 0, total)
    square = np.where(special < 0.05, 0, square)
    square = np.where((special >= 0.05) & (special < 0.08), 1, square)
    total = np.where((special >= 0.05) & (special < 0.08), 9, total)
    limits = [(-1296, 20736), (1215, 20736), (-1297, 20736), (1216, 20000), (0, 20737), (-1296, 0)]
    for index, (limit_total, limit_square) in enumerate(limits):
        band = (special >= 0.08 + 0.01 * index) & (special < 0.09 + 0.01 * index)
        total = np.where(band, limit_total, total)
        square = np.where(band, limit_square, square)
    word = ((pixel & 0x1F) << 27) | ((total & 0xFFF) << 15) | (square & 0x7FFF)
    word = np.where(special > 0.98, 0xFFFFFFFF, word)
    return word.astype(np.uint64)


def fields(word):
    pixel = (word >> 27) & 0x1F
    total = (word >> 15) & 0xFFF
    total = total - 4096 if total >= 2048 else total
    square = word & 0x7FFF
    return pixel, total, square


def reciprocal(total, square):
    # specification "Reciprocal of DR", written out here on its own
    dev = 81 * square - total * total
    if total < SUM_MIN or total > SUM_MAX or square > SQ_MAX or dev <= 0:
        return 0
    exponent = dev.bit_length() - 1
    mant = dev << (17 - exponent) if exponent <= 17 else dev >> (exponent - 17)
    quotient = ((1 << 35) - 1) // mant
    return (1 << 23) | (exponent << 18) | quotient


def vector(words, lanes, group, lane, row):
    column = group * lanes + lane
    enter = leave = total_out = recip = 0
    if column < COLS:
        enter = fields(int(words[row, column]))[0]
        if row >= 9:
            leave = fields(int(words[row - 9, column]))[0]
    centre = column - 4
    if 0 <= centre < COLS and row >= 4:
        _, total, square = fields(int(words[row - 4, centre]))
        total_out = total & 0xFFF
        if 4 <= centre <= 635:
            recip = reciprocal(total, square)
    return (enter << 41) | (leave << 36) | (total_out << 24) | recip


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    words = make_words(args.rows, args.seed)
    with open(os.path.join(args.out, "stream_image.hex"), "w") as handle:
        for value in words.ravel():
            handle.write(f"{int(value):08x}\n")

    # cross-check the reciprocal against the project model
    checked = 0
    for value in words.ravel()[:4000]:
        _, total, square = fields(int(value))
        mine = reciprocal(total, square)
        in_range = arith.ref_word_in_range(total, square)
        valid, exponent, quotient = arith.reciprocal(81 * square - total * total if in_range else 0)
        model = (1 << 23) | (exponent << 18) | quotient if valid else 0
        if mine != model:
            sys.exit(f"make_stream_cases: reciprocal of SR {total} SRR {square} differs from the model")
        checked += 1

    for name, (positions, lanes) in VARIANTS.items():
        groups = -(-COLS // lanes)
        with open(os.path.join(args.out, f"stream_expected_{name}.hex"), "w") as handle:
            for row in range(args.rows):
                for group in range(groups):
                    for lane in range(lanes):
                        handle.write(f"{vector(words, lanes, group, lane, row):012x}\n")
    print(f"make_stream_cases: {args.rows} rows, {checked} reciprocals agree with the model, written to {args.out}")


if __name__ == "__main__":
    main()
