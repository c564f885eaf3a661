#!/usr/bin/env python3
"""Run the top-level tests that CI needs side by side and sum up."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Range stream with shortest bridge refusals (3% of edges) and a long stall
# of 2 to 20 us every 40 us on average
HOST_STALLS = ["--seed", "3", "--plusarg", "+txe_refuse_pml=30", "--plusarg", "+txe_long_every=4000",
               "--plusarg", "+txe_long_min=200", "--plusarg", "+txe_long_max=2000"]

# every test at least once, the main comparison, the resets and the frame-end stall in both
# variants, and crops of two accuracy cases with disparities near the top of the search range
SUITE = [
    ("range", "stream"), ("fast", "stream"),
    ("range", "resets"), ("fast", "resets"),
    ("fast", "overflow"), ("range", "pclk_stop"), ("range", "osc_stop"), ("fast", "osc_stop"),
    ("range", "vsync_stop"), ("fast", "bad_crc"), ("range", "erased"), ("range", "i2c"), ("fast", "watchdog"),
    ("range", "calibration_reload"), ("fast", "frame_rows"),
    ("range", "line_cuts"), ("range", "flush_stall"), ("fast", "flush_stall"),
    ("range", "cut_no_depth"), ("fast", "cut_no_depth"), ("range", "one_pixel_line"),
    ("range", "depth_on"), ("fast", "depth_on"), ("range", "reference_lost"), ("fast", "reference_lost"),
    ("range", "dropped_last_lines"),
    ("range", "stream", "host_stalls", HOST_STALLS),
    ("fast", "stream", "top_steps", ["--case", "top_steps"]),
    ("range", "stream", "top_plane_tilted", ["--case", "top_plane_tilted"]),
]


def run(out, variant, test, label=None, extra=()):
    start = time.time()
    label = label or test
    log_path = os.path.join(out, f"{variant}_{label}.log")
    command = [sys.executable, os.path.join(ROOT, "tests/top/run_top.py"), "--variant", variant,
               "--test", test, "--quiet", *extra]
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    summary = next((line for line in reversed(lines) if re.fullmatch(r"\d+ passed, \d+ failed", line)), "")
    ok = result.returncode == 0 and summary.endswith(" 0 failed")
    return variant, label, ok, summary or "no summary line", time.time() - start, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "top", "suite"))
    parser.add_argument("--jobs", type=int, default=len(SUITE))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    print(f"top suite: {len(SUITE)} runs, logs in {args.out}", flush=True)
    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.out, *entry) for entry in SUITE]
        for future in futures:
            variant, test, ok, summary, seconds, lines = future.result()
            print(f"top {variant} {test}: {'PASS' if ok else 'FAIL'} in {seconds:.0f} s, {summary}", flush=True)
            if not ok:
                print("\n".join(lines[-15:]))
            passed, failed = passed + ok, failed + (not ok)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
