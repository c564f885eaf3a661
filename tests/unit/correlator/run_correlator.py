#!/usr/bin/env python3
"""Correlator unit test: random short frames through the RTL, checked against the model."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROWS_CASE = 20
FRAMES_MAX = 8
COLS = 640
POSITIONS = {"range": 160, "fast": 120}
LANES = {"range": 34, "fast": 38}
VARIANT_ID = {"range": 0, "fast": 1}
TURNAROUND = {"range": 32, "fast": 13}

RTL = ["rtl/common/rsld_pkg.sv", "sim/ecp5/prim_mult18x18d.sv", "rtl/core/rsld_multiplier.sv",
       "rtl/core/rsld_keep_reg.sv", "rtl/core/rsld_fanout.sv", "rtl/core/rsld_key.sv", "rtl/core/rsld_lane.sv",
       "rtl/core/rsld_sequencer.sv", "rtl/core/rsld_result_chain.sv",
       "rtl/core/rsld_correlator.sv"]
TESTBENCH = "tests/unit/correlator/tb_correlator.sv"

# frame number, rows, abort pass, abort group, abort kind (1 scene_abort, 2 new frame), offset, gap
PLAN = [
    (10, 16, 0, 0, 0, 0, 20),
    (11, 16, 11, 5, 1, 37, 100),
    (12, 16, 0, 0, 0, 0, 50),
    (13, 16, 12, 0, 2, 3, 40),
    (14, 20, 0, 0, 0, 0, 0),
    (15, 16, 0, 0, 0, 0, 10),
]


def say(message):
    print(f"correlator: {message}", flush=True)


def groups(variant):
    return -(-COLS // LANES[variant])


def make_reference(rng, normalize, reference):
    pixel = np.clip(np.round(rng.normal(0, 7, (ROWS_CASE, COLS))), -16, 15).astype(np.int64)

    # Repeat a short pattern so that keys tie, and leave a flat patch with DR = 0.
    for c in range(200, 331):
        pixel[:, c] = pixel[:, 200 + (c - 200) % 13]
    pixel[:, 500:531] = 0

    total, square, _ = normalize.window_sums(pixel, ROWS_CASE)
    words = reference.pack_words(pixel, total, square).astype(np.int64)

    # Sums that do not belong to their pixels, and words out of range
    inside = [(y, x) for y in range(4, ROWS_CASE - 4) for x in range(4, COLS - 4)]
    picks = rng.choice(len(inside), 80, replace=False)
    for index, pick in enumerate(picks):
        y, x = inside[pick]
        if index < 50:
            sr = int(rng.integers(-300, 300))
            srr = int(rng.integers((sr * sr) // 81 + 1, 4000))
        elif index < 65:
            sr, srr = int(rng.choice([-1300, 1216, 2000])), int(square[y, x])
        else:
            sr, srr = int(total[y, x]), int(rng.integers(20737, 32768))
        words[y, x] = int(reference.pack_words(pixel[y, x], sr, srr))
    return words.astype(np.uint32)


def make_scene(rng, ref_pixel, rows, frame_index, normalize):
    base = 20 + 9 * frame_index
    scene = np.clip(np.round(rng.normal(0, 7, (rows, COLS))), -16, 15).astype(np.int64)
    for x in range(COLS):
        disparity = (base + (x // 64) * 11) % 150
        if x - disparity >= 0:
            scene[:, x] = ref_pixel[:rows, x - disparity]
    noise = rng.random((rows, COLS)) < 0.15
    scene = np.where(noise, rng.integers(-16, 16, (rows, COLS)), scene)
    scene[:, 100:121] = 0
    total, _, deviation = normalize.window_sums(scene, rows)
    return scene, total, deviation


def make_delays(rng, variant, plan):
    d, g = POSITIONS[variant], groups(variant)
    turnaround = TURNAROUND[variant]
    delays = np.zeros((FRAMES_MAX, ROWS_CASE, 32, 2), dtype=np.int64)
    for f, (_, rows, _, _, kind, _, _) in enumerate(plan):
        delays[f] = rng.integers(1, d - 1, (ROWS_CASE, 32, 2))
        delays[f, 0, 0] = rng.integers(1, 8, 2)
        if kind:
            continue
        # pass gaps on both sides of the limit, and stalls inside a pass
        if f == 0:
            delays[f, 3, 0, 0] = d - 1 + turnaround
            delays[f, 5, 0, 1] = d - 1 + turnaround + 1
            delays[f, 7, 0, 1] = d - 1 + turnaround
            delays[f, 8, 7, 0] = d - 1 + 20
            delays[f, 9, 0, 1] = d - 1 + 13
        if f == 2:
            delays[f, 6, 7, 1] = d - 1 + 200
            delays[f, 10, 1, 0] = d - 1 + 5
        if f == 4:
            delays[f, 14, g - 1, 0] = d - 1 + 31
            delays[f, 17, 0, 0] = d - 1 + 2
    return delays


def expected_overruns(variant, plan, delays):
    # a pass counts when, at its group 0, the reference keeps it waiting more
    # than the turnaround budget after the scene and the load slot were ready
    d = POSITIONS[variant]
    count = 0
    for f, (_, rows, _, _, kind, _, _) in enumerate(plan):
        if kind:
            continue
        for p in range(1, rows):
            scene, reference = (int(value) for value in delays[f, p, 0])
            wait = (reference + 1) - max(d, scene + 1)
            if wait > TURNAROUND[variant]:
                count += 1
    return count


def write_hex(path, values, width):
    digits = -(-width // 4)
    mask = (1 << width) - 1
    with open(path, "w") as handle:
        for value in np.asarray(values, dtype=np.int64).ravel():
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def build_case(root, variant, out, seed, fault):
    sys.path.insert(0, os.path.join(root, "model"))
    from rsld import match, normalize, reference

    rng = np.random.default_rng(seed)
    words = make_reference(rng, normalize, reference)
    ref_pixel, ref_sum, _ = reference.unpack_words(words)
    valid, exponent, mant, _ = reference.positions(words)
    recip = np.where(valid, (1 << 23) | (exponent << 18) | mant, 0)

    scene_pixel = np.zeros((FRAMES_MAX, ROWS_CASE, COLS), dtype=np.int64)
    scene_sum = np.zeros_like(scene_pixel)
    scene_dev = np.zeros_like(scene_pixel)
    expected = []
    for f, (number, rows, *_rest) in enumerate(PLAN):
        pixel, total, deviation = make_scene(rng, ref_pixel, rows, f, normalize)
        scene_pixel[f, :rows], scene_sum[f, :rows], scene_dev[f, :rows] = pixel, total, deviation
        say(f"{variant}: model frame {number}, {rows} rows")
        result = match.match_frame(pixel, total, deviation, words[:rows], POSITIONS[variant], rows)
        rows_out = []
        for y in range(4, rows - 4):
            for x in range(4, COLS - 4):
                rows_out.append((y, x, int(result["best"][y, x]), int(result["kb"][y, x]),
                                 int(result["kl"][y, x]), int(result["kr"][y, x]),
                                 int(result["k2"][y, x]), int(result["dev"][y, x])))
        expected.append(rows_out)

    if fault:
        # Disturb one reciprocal that a matched pixel uses, to show that the check can fail.
        recip[8, 320] += 1
        say(f"{variant}: planted a wrong reciprocal at row 8, column 320")

    delays = make_delays(rng, variant, PLAN)
    plan_words = [len(PLAN)] + [value for frame in PLAN for value in frame]

    os.makedirs(out, exist_ok=True)
    write_hex(os.path.join(out, "scene_pixel.hex"), scene_pixel, 5)
    write_hex(os.path.join(out, "scene_sum.hex"), scene_sum, 12)
    write_hex(os.path.join(out, "scene_dev.hex"), scene_dev, 21)
    write_hex(os.path.join(out, "ref_pixel.hex"), ref_pixel, 5)
    write_hex(os.path.join(out, "ref_sum.hex"), ref_sum, 12)
    write_hex(os.path.join(out, "ref_recip.hex"), recip, 24)
    write_hex(os.path.join(out, "plan.hex"), plan_words + [0] * (64 - len(plan_words)), 32)
    write_hex(os.path.join(out, "delays.hex"), delays, 16)
    return expected, expected_overruns(variant, PLAN, delays)


def build_sim(root, variant, out):
    sim_dir = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", "2", "-O2", "--top-module", "tb_correlator",
               f"-GVARIANT={VARIANT_ID[variant]}", f'-GCASE_DIR="{out}"', "--Mdir", sim_dir,
               *[os.path.join(root, path) for path in RTL], os.path.join(root, TESTBENCH)]
    say(f"{variant}: building the simulation")
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"{variant}: verilator build failed, see {out}/build.log")
        return None
    return os.path.join(sim_dir, "Vtb_correlator")


def parse_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "R":
                events.append(("R", tuple(int(value) for value in fields[1:])))
            elif kind in "SEAOL":
                events.append((kind, int(fields[1])))
            else:
                raise ValueError(f"unparsed event line: {line.strip()}")
    return events


def compare(variant, events, expected, overruns_expected):
    d, lanes = POSITIONS[variant], LANES[variant]
    passed = failed = 0
    problems = []
    stream = [event for event in events if event[0] in "SREA"]
    tail = {kind: value for kind, value in events if kind in "OL"}
    position = 0

    def problem(text):
        if len(problems) < 20:
            problems.append(text)

    for f, (number, rows, _, _, kind, _, _) in enumerate(PLAN):
        want = expected[f]
        if position >= len(stream) or stream[position] != ("S", number):
            problem(f"frame {number}: expected a frame start, got "
                    f"{stream[position] if position < len(stream) else 'end of stream'}")
            failed += 1
            continue
        position += 1
        index = 0
        while position < len(stream) and stream[position][0] == "R":
            got = stream[position][1]
            if index < len(want) and got == want[index]:
                passed += 1
            else:
                failed += 1
                problem(f"frame {number} result {index}: got {got}, expected "
                        f"{want[index] if index < len(want) else 'nothing'}")
            index += 1
            position += 1
        closing = stream[position] if position < len(stream) else None
        position += 1
        if kind:
            if closing != ("A", number):
                failed += 1
                problem(f"frame {number}: expected an abort, got {closing}")
            else:
                say(f"{variant}: frame {number} cut after {index} results, abort seen")
        else:
            if index != len(want):
                failed += 1
                problem(f"frame {number}: {index} results, expected {len(want)}")
            if closing != ("E", number):
                failed += 1
                problem(f"frame {number}: expected a frame end, got {closing}")
    if position < len(stream):
        failed += 1
        problem(f"{len(stream) - position} events after the last frame")

    overruns = tail.get("O")
    if overruns != overruns_expected:
        failed += 1
        problem(f"pass_overruns {overruns}, expected {overruns_expected}")
    drain = tail.get("L")
    drain_limit = d + lanes + 40
    if drain is None or drain < 0 or drain > drain_limit:
        failed += 1
        problem(f"frame end {drain} cycles after the last group load, limit {drain_limit}")
    say(f"{variant}: pass_overruns {overruns} (expected {overruns_expected}), "
        f"frame end {drain} cycles after the last load (limit {drain_limit})")
    return passed, failed, problems


def run_variant(root, variant, build_root, seed, fault):
    out = os.path.join(build_root, variant + ("_fault" if fault else ""))
    expected, overruns_expected = build_case(root, variant, out, seed, fault)
    binary = build_sim(root, variant, out)
    if binary is None:
        return 0, 1
    say(f"{variant}: simulating")
    with open(os.path.join(out, "sim.log"), "w") as log:
        result = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("tb:"):
            print(f"  {line}", flush=True)
    events_path = os.path.join(out, "events.txt")
    if result.returncode != 0 or "tb: done" not in result.stdout or not os.path.isfile(events_path):
        say(f"{variant}: simulation did not finish (exit {result.returncode})")
        return 0, 1
    passed, failed, problems = compare(variant, parse_events(events_path), expected,
                                       overruns_expected)
    for text in problems:
        print(f"  {text}", flush=True)
    say(f"{variant}: {passed} results match, {failed} failures")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.abspath(os.path.join(os.path.dirname(__file__), "../../..")))
    parser.add_argument("--out", default=None)
    parser.add_argument("--variant", choices=["range", "fast", "both"], default="both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="plant a wrong reciprocal")
    args = parser.parse_args()
    build_root = args.out or os.path.join(args.root, "build", "correlator", "unit")

    total_passed = total_failed = 0
    variants = ["range", "fast"] if args.variant == "both" else [args.variant]
    for variant in variants:
        passed, failed = run_variant(args.root, variant, build_root, args.seed, args.fault)
        total_passed += passed
        total_failed += failed
    say(f"{total_passed} passed, {total_failed} failed")
    sys.exit(1 if total_failed or not total_passed else 0)


if __name__ == "__main__":
    main()
