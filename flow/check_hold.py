#!/usr/bin/env python3
"""Check hold inside every clock of a routed image.

Loads the routed image into nextpnr-ecp5 and runs flow/hold.py on it (earliest data arrival against
the latest clock arrival plus hold time plus an assumed residual skew at every clocked input whose
clock does not share the launching clock's branch wire). Fails
when an input misses, when a net or clock pin has no routed path, when a cell type has no timing in
the model, when no clocked input was found, or when nextpnr or the report is missing.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
# Skew of the global clock network that nextpnr's routed clock delays do not show (assumed, not a
# data sheet figure); the report also gives the margin without it.
RESIDUAL_SKEW_NS = 0.20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed image written by nextpnr --write")
    parser.add_argument("--json", required=True, help="report to write")
    parser.add_argument("--residual-skew", type=float, default=RESIDUAL_SKEW_NS)
    parser.add_argument("--no-common-branch", action="store_true",
                        help="add the residual skew on every input, also where the launch shares the branch wire")
    parser.add_argument("--device", nargs="+", default=DEVICE)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.routed):
        print(f"check_hold: FAIL: no routed image {args.routed}")
        sys.exit(1)
    if os.path.exists(args.json):
        os.remove(args.json)
    flow = os.path.dirname(os.path.abspath(__file__))
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "hold_run.py")
        with open(script, "w") as handle:
            handle.write(f"import sys\nsys.path.insert(0, {flow!r})\nimport hold\n"
                         f"hold.run(ctx, {os.path.abspath(args.json)!r}, residual_skew={args.residual_skew!r}, "
                         f"common_branch={not args.no_common_branch!r})\n")
        command = ["nextpnr-ecp5", *args.device, "--json", args.routed, "--lpf-allow-unconstrained",
                   "--run", script]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except FileNotFoundError:
            print("check_hold: FAIL: nextpnr-ecp5 not found")
            sys.exit(1)
        except subprocess.TimeoutExpired:
            print(f"check_hold: FAIL: nextpnr did not finish in {args.timeout} s")
            sys.exit(1)
    if result.returncode != 0 or "ERROR" in result.stdout + result.stderr or not os.path.isfile(args.json):
        print((result.stdout + result.stderr)[-3000:])
        print(f"check_hold: FAIL: nextpnr exit {result.returncode}, report {'written' if os.path.isfile(args.json) else 'missing'}")
        sys.exit(1)

    with open(args.json) as handle:
        report = json.load(handle)
    failures = []
    if not report.get("domains"):
        failures.append("no clocked input found")
    for clock, entry in sorted(report.get("domains", {}).items()):
        print(f"  {clock}: {entry['endpoints']} clocked inputs, worst margin {entry['worst_margin_ns']:.3f} ns "
              f"({entry['worst_without_residual_ns']:.3f} ns without any residual skew), "
              f"{entry['failing']} failing")
        if entry["failing"]:
            failures.append(f"{clock}: {entry['failing']} inputs miss hold")
    for row in report.get("worst", [])[:5]:
        print(f"  worst: {row['endpoint']} from {row['from']}: data {row['data_ns']:.3f} ns, clock {row['clock_ns']:.3f} ns, "
              f"hold {row['hold_ns']:.3f} ns, margin {row['margin_ns']:.3f} ns")
    if report.get("problem_count"):
        failures.append(f"{report['problem_count']} unrouted connections, first: {report['problems'][0]}")
    if report.get("unknown_types"):
        failures.append(f"cell types without a timing model: {report['unknown_types']}")
    print(f"check_hold: residual skew {report['residual_skew_ns']:.2f} ns (assumed) between clock pins on different "
          f"branch wires, none on {report['common_branch_inputs']} inputs whose clock shares the launch's branch wire; "
          f"inputs by cell type {report['inputs_by_type']}; Trellis speed {report['speed']}")
    if failures:
        for failure in failures:
            print(f"check_hold: {failure}")
        print("check_hold: FAIL")
        sys.exit(1)
    print("check_hold: PASS")


if __name__ == "__main__":
    main()
