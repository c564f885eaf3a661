#!/usr/bin/env python3
# Stimulus and expected frames for the output path testbench

import argparse
import json
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import golden  # noqa: E402

KEY_INVALID = golden.KEY_INVALID
POSITIONS = {"range": 160, "fast": 120}
LANES = {"range": 34, "fast": 38}
VARIANT_CODE = {"range": 0, "fast": 1}

BASE_CONFIG = {
    "depth_enable": 1, "texture_min": 60000, "ncc_min": 64, "confidence_min": 8,
    "region_min": 8, "depth_a": 16 * 600 * 50, "depth_b": 160,
}


def key_code(value):
    # Key code of a positive real value, 0 below the smallest code
    if value <= 0:
        return 0
    mantissa, exponent = math.frexp(value)
    exponent -= 1
    if exponent < -22:
        return 0
    mk = int(mantissa * 2.0 * (1 << 17))
    return min((exponent + 22) * (1 << 17) + (mk - (1 << 17)), (1 << 23) - 1)


def signed_code(ncc, dev):
    code = key_code(ncc * ncc * dev)
    return -code if ncc < 0 else code


def make_results(rng, rows, positions, style, base=None):
    """Correlator results of one frame, keyed by (row, col)."""
    results = {}
    if base is None:
        base = rng.uniform(12, positions - 12)
    slope = rng.uniform(-0.01, 0.01)
    for row in range(4, rows - 4):
        for col in range(4, 636):
            true_position = base + slope * col + 0.3 * row
            if style == "step" and col >= 320:
                true_position += 20
            best = int(round(true_position))
            phase = true_position - best
            kind = rng.random()

            # keys from an NCC parabola around the true position
            peak = rng.uniform(0.5, 1.0)
            curvature = rng.uniform(0.05, 0.4)
            ncc_best = peak - curvature * phase * phase
            ncc_left = peak - curvature * (1 + phase) ** 2
            ncc_right = peak - curvature * (1 - phase) ** 2
            ncc_second = rng.uniform(-0.2, 0.6) * ncc_best
            dev = int(rng.integers(70000, 1679617))

            if kind < 0.05:
                best = int(rng.integers(0, positions))
            elif kind < 0.08:
                ncc_best = rng.uniform(0.02, 0.2)
                ncc_left = ncc_best - 0.05
                ncc_right = ncc_best - 0.02
            elif kind < 0.11:
                dev = int(rng.integers(0, 60000))
            elif kind < 0.14:
                ncc_second = ncc_best * rng.uniform(0.97, 1.0)
            elif kind < 0.16:
                ncc_best = -rng.uniform(0.05, 0.5)
                ncc_left = ncc_best - 0.1
                ncc_right = ncc_best - 0.1
            best = min(max(best, 0), positions - 1)

            kb = signed_code(ncc_best, dev)
            kl = min(signed_code(ncc_left, dev), kb - 1)
            kr = min(signed_code(ncc_right, dev), kb)
            k2 = min(signed_code(ncc_second, dev), kb)
            if kind >= 0.16 and kind < 0.18:
                kb = kl = kr = k2 = KEY_INVALID
            elif kind >= 0.18 and kind < 0.20:
                kl = KEY_INVALID
            elif kind >= 0.20 and kind < 0.22:
                kr = KEY_INVALID
            elif kind >= 0.22 and kind < 0.26:
                k2 = KEY_INVALID
            if best == 0:
                kl = KEY_INVALID
            if best == positions - 1:
                kr = KEY_INVALID
            results[(row, col)] = (best, kb, kl, kr, k2, dev)
    return results


def known_keys(positions):
    """Hand-made keys for the fit and confidence, placed in row 4."""
    one = key_code(1.0 * 2 ** 20)
    half = key_code(0.5 * 2 ** 20)
    quarter = key_code(0.25 * 2 ** 20)
    dev = 1 << 20
    return [
        ("symmetric, no second", (40, one, half, half, KEY_INVALID, dev)),
        ("left higher", (40, one, key_code(0.9 * 2 ** 20), quarter, KEY_INVALID, dev)),
        ("right equals best", (40, one, quarter, one, half, dev)),
        ("second equals best", (40, one, half, half, one, dev)),
        ("negative neighbours", (40, one, -half, -quarter, -one, dev)),
        ("flat top", (40, one, one - 1, one, KEY_INVALID, dev)),
        ("small key", (40, key_code(2.0 ** -20), 0, 0, KEY_INVALID, dev)),
        ("lowest position", (1, one, half, quarter, quarter, dev)),
    ]


def emit_frame(lines, results, rows, variant, frame, inserts, stop_at=None, first_wait=0, close="E"):
    positions, lanes = POSITIONS[variant], LANES[variant]
    lines.append(f"S {frame}")
    if first_wait:
        lines.append(f"W {first_wait}")
    for row in range(4, rows - 4):
        cols = list(range(4, 636))
        for group in range(0, len(cols), lanes):
            for col in cols[group:group + lanes]:
                lines.extend(inserts.get((row, col), []))
                if (row, col) == stop_at:
                    return
                best, kb, kl, kr, k2, dev = results[(row, col)]
                lines.append(f"R {row} {col} {best} {kb} {kl} {kr} {k2} {dev}")
            lines.append(f"W {positions - lanes}")
        lines.append("W 32")
    lines.append("W 2")
    lines.append(close)


def model_agreement(results, rows, cfg, grid, words):
    """Compare this reference with the project model on one frame."""
    try:
        from rsld import post
        from rsld.config import Config
    except ImportError:
        return None
    shape = (rows, golden.COLS)
    arrays = {name: np.zeros(shape, dtype=np.int64) for name in ("best", "dev")}
    for name in ("kb", "kl", "kr", "k2"):
        arrays[name] = np.full(shape, KEY_INVALID, dtype=np.int64)
    for (row, col), (best, kb, kl, kr, k2, dev) in results.items():
        for name, value in zip(("best", "kb", "kl", "kr", "k2", "dev"), (best, kb, kl, kr, k2, dev)):
            arrays[name][row, col] = value
    config = Config(depth_a=cfg["depth_a"], depth_b=cfg["depth_b"],
                    texture_min=cfg["texture_min"], ncc_min=cfg["ncc_min"],
                    confidence_min=cfg["confidence_min"], region_min=cfg["region_min"],
                    depth_enable=bool(cfg["depth_enable"]))
    out = post.process(arrays, rows, config)
    peak = out["peak"]
    same_peak = same_words = 0
    for row in range(rows):
        for col in range(golden.COLS):
            reason, dsub, conf, _ = grid[row][col]
            same_peak += (reason == peak["reason"][row, col] and
                          (reason != 0 or (dsub == peak["dsub"][row, col] and conf == peak["conf"][row, col])))
            same_words += words[row][col] == int(out["word"][row, col])
    return same_peak, same_words, rows * golden.COLS


def config_line(cfg, rows):
    return ("C {depth_enable} {texture_min} {ncc_min} {confidence_min} {region_min} "
            "{rows} {depth_a} {depth_b}").format(rows=rows, **cfg)


def build(case, seed):
    rng = np.random.default_rng(seed)
    variant = case["variant"]
    rows = case["rows"]
    positions = POSITIONS[variant]
    lines = [f"V {VARIANT_CODE[variant]}"]
    if "time_limit_us" in case:
        lines.append(f"T {case['time_limit_us']}")
    frames = []

    for number, spec in enumerate(case["frames"]):
        cfg = dict(BASE_CONFIG)
        cfg.update(spec.get("config", {}))
        results = make_results(rng, rows, positions, spec.get("style", "plane"), spec.get("base"))
        known = []
        if spec.get("known"):
            for index, (label, result) in enumerate(known_keys(positions)):
                results[(4, 100 + 3 * index)] = result
                known.append([label, 4, 100 + 3 * index])
        frame = (case.get("first_frame", 0) + number) & 0xFF
        inserts, stop_at = {}, None
        if "cut_at" in spec:
            stop_at = tuple(spec["cut_at"])
            inserts[stop_at] = ["W 3", "A"]
        if "core_reset_at" in spec:
            stop_at = tuple(spec["core_reset_at"])
            inserts[stop_at] = ["W 3", "K 20"]
        if "usb_reset_at" in spec:
            inserts[tuple(spec["usb_reset_at"])] = ["U 30"]
        if "inject" in spec:
            lines.append("X {} {} {}".format(*spec["inject"]))

        # The next frame's results come at least eight passes after the
        # previous frame's last result.
        pass_cycles = len(range(0, 632, LANES[variant])) * positions + 32
        if number > 0:
            gap = spec.get("gap_before", 8 * pass_cycles)
            if gap:
                lines.append(f"W {gap}")
        lines.append(config_line(cfg, rows))
        if spec.get("ir_lost"):
            lines.append(f"L {frame} {spec['ir_lost']}")
        for command in spec.get("before", []):
            lines.append(command)
        emit_frame(lines, results, rows, variant, frame, inserts, stop_at, spec.get("first_wait", 0),
                   "A" if spec.get("abort_at_end") else "E")
        for command in spec.get("after", []):
            lines.append(command)

        grid = golden.peak_frame(results, rows, cfg)
        words = golden.output_frame(grid, cfg)
        agreement = model_agreement(results, rows, cfg, grid, words)
        if agreement is None:
            print(f"make_cases: frame {frame}: project model not found, not compared")
        else:
            print(f"make_cases: frame {frame}: model agrees on {agreement[0]} of {agreement[2]} "
                  f"peak pixels and {agreement[1]} of {agreement[2]} output words")
            if agreement[0] != agreement[2] or agreement[1] != agreement[2]:
                raise SystemExit("make_cases: reference and project model disagree")
        frames.append({
            "frame": frame, "rows": rows, "variant": VARIANT_CODE[variant], "positions": positions,
            "row_cycles": pass_cycles,
            "config": cfg,
            "cut": "cut_at" in spec or "abort_at_end" in spec or spec.get("cut", False),
            "lands": spec.get("lands"),
            "reset": "core_reset_at" in spec or "usb_reset_at" in spec,
            "overflow_allowed": spec.get("overflow_allowed", False),
            "ir_lost": spec.get("ir_lost", 0),
            "known": known,
            "pk": [[list(pixel[:3]) for pixel in line] for line in grid],
            "words": words,
            "results": {f"{r},{c}": list(v) for (r, c), v in results.items()},
        })
    lines.append("Q")
    return lines, frames


CASES = {
    # every reason code, known keys, two frames back to back, IR traffic
    "reasons_range": {
        "variant": "range", "rows": 16, "first_frame": 250,
        "frames": [
            {"known": True, "base": 22, "before": ["I 1"], "config": {"depth_b": -400}},
            {"style": "step", "config": {"depth_a": 40000000, "region_min": 12}},
            {"config": {"depth_enable": 0}, "after": ["W 4000"]},
        ],
    },
    # Fast frames with the first result right after the start
    "region_fast": {
        "variant": "fast", "rows": 20,
        "frames": [
            {"first_wait": 0, "config": {"region_min": 4}},
            {"style": "step", "first_wait": 0, "config": {"region_min": 16, "ncc_min": 0,
                                                           "texture_min": 0}},
        ],
    },
    # host stops reading, the FIFO fills and the rest of a frame is discarded
    "overflow_fast": {
        "variant": "fast", "rows": 16,
        "frames": [
            {"before": ["H 0"], "overflow_allowed": True},
            {"overflow_allowed": True, "after": ["W 2000", "H 1"]},
            {},
        ],
    },
    # results of the next frame right after the end of the last one, so the
    # peak queue overflows and the frame is cut
    "backlog_fast": {
        "variant": "fast", "rows": 16,
        "frames": [
            {},
            {"gap_before": 2, "cut": True},
            {},
        ],
    },
    # a usb reset in one frame and a core reset in the next, each followed
    # at once by traffic, then a normal frame
    "reset_fast": {
        "variant": "fast", "rows": 16,
        "frames": [
            {"usb_reset_at": [10, 200], "before": ["I 1"]},
            {"core_reset_at": [9, 100]},
            {"gap_before": 0},
        ],
    },
    # a frame cut part way, then a normal frame, both with IR rows lost in capture
    "cut_range": {
        "variant": "range", "rows": 16,
        "frames": [
            {"cut_at": [7, 300], "before": ["I 1"], "ir_lost": 5},
            {"ir_lost": 960},
        ],
    },
}


def cut_sweep(variant):
    # Cuts across the end of row 7 and through the filter's pad steps. A cut at the
    # output unit's input (inject: row, column, cycles after that pixel) also cuts the
    # results later, so the peak stage closes its frame.
    later = [9, 4]
    frames = [
        {"cut_at": [7, 630], "lands": ["run", 630, 7]},
        {"cut_at": [7, 635], "lands": ["run", 635, 7]},
        {"inject": [7, 637, 1], "cut_at": later, "lands": ["run", 638, 7]},
        {"inject": [7, 639, 1], "cut_at": later, "lands": ["pad", 640, 7]},
        {"inject": [7, 639, 2], "cut_at": later, "lands": ["pad", 641, 7]},
        {"inject": [7, 639, 3], "cut_at": later, "lands": ["pad", 642, 7]},
        {"inject": [7, 639, 4], "cut_at": later, "lands": ["run", 0, 8]},
        {"inject": [8, 0, 1], "cut_at": later, "lands": ["run", 1, 8]},
        {"cut_at": [8, 4], "lands": ["run", 4, 8]},
        {"abort_at_end": True, "lands": ["run", 0, 12]},
        {},
    ]
    # Start each frame soon after the last one, once the peak stage's frame gap is over.
    for frame in frames[1:]:
        frame["gap_before"] = 6000
    return {"variant": variant, "rows": 16, "time_limit_us": 5000, "frames": frames}


CASES["cut_sweep_range"] = cut_sweep("range")
CASES["cut_sweep_fast"] = cut_sweep("fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    print(f"make_cases: building {args.case}")
    lines, frames = build(CASES[args.case], args.seed)
    with open(os.path.join(args.out, args.case + ".stim"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, args.case + ".json"), "w") as handle:
        json.dump({"case": args.case, "frames": frames}, handle)
    reasons = {}
    for frame in frames:
        for line in frame["words"]:
            for word in line:
                key = "saturated" if word >> 16 == 0xFFFF else (word >> 4) & 0xF
                reasons[key] = reasons.get(key, 0) + 1
    print(f"make_cases: {len(lines)} commands, {len(frames)} frames, output words by reason: " +
          ", ".join(f"{key}: {reasons[key]}" for key in sorted(reasons, key=str)))


if __name__ == "__main__":
    main()
