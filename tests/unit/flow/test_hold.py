#!/usr/bin/env python3
"""Hold check on two small routed images.

The first (a shift register, a counter and a distributed RAM) passes with the default residual skew,
and fails with a residual skew larger than the shortest register-to-register path, on a missing image
and on an image with one connection unrouted. The second (a distributed-RAM queue read into the
flip-flops of its own slices, a fully registered multiplier and a multiplier without registers)
passes with the residual skew removed where launch and capture share a branch wire, counts the
multiplier inputs and the flip-flops behind the unregistered multiplier, and fails when the residual
skew is added on every input."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "hold", "shift_ram.v")
CASE_MULT = os.path.join(ROOT, "tests", "cases", "hold", "fifo_mult.v")
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def check(routed, report, extra=()):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "check_hold.py"), "--routed", routed,
                             "--json", report, *extra], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=600)
    return result.returncode, result.stdout


def route(case, top, out):
    """Synthesize and place and route one test case; return the routed image."""
    netlist = os.path.join(out, f"{top}.json")
    routed = os.path.join(out, f"{top}_routed.json")
    subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top {top} -json {netlist}", case], check=True)
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf-allow-unconstrained", "--seed", "1",
                    "--write", routed, "-q", "-l", os.path.join(out, f"nextpnr_{top}.log")], check=True)
    return routed


def passing_figures(routed, report, failed, label):
    """Run the check with its defaults; it must pass. Return its report, or None after noting a failure."""
    code, text = check(routed, report)
    print(text, end="")
    if code != 0 or "check_hold: PASS" not in text:
        failed.append(f"{label}, default residual skew: expected a pass")
        return None
    with open(report) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "hold.json")
    routed = route(CASE, "shift_ram", args.out)

    failed = []
    figures = passing_figures(routed, report, failed, "shift register and RAM")
    if figures and not any(entry["endpoints"] >= 40 for entry in figures["domains"].values()):
        failed.append("expected at least 40 clocked inputs on the one clock")

    code, text = check(routed, report, ["--residual-skew", "1.0"])
    if code == 0 or "inputs miss hold" not in text:
        failed.append("residual skew 1.0 ns: expected a miss")

    code, text = check(os.path.join(args.out, "missing.json"), report)
    if code == 0 or "no routed image" not in text:
        failed.append("missing image: expected a failure")

    # drop the routing of one register-to-register net
    with open(routed) as handle:
        image = json.load(handle)
    module = next(iter(image["modules"].values()))
    cut = None
    for name, net in sorted(module["netnames"].items()):
        if name.startswith("r[") and net.get("attributes", {}).get("ROUTING"):
            net["attributes"]["ROUTING"] = ""
            cut = name
            break
    broken = os.path.join(args.out, "unrouted.json")
    with open(broken, "w") as handle:
        json.dump(image, handle)
    code, text = check(broken, report)
    if cut is None or code == 0:
        failed.append(f"unrouted net {cut}: expected a failure")

    # queue and multipliers
    routed = route(CASE_MULT, "fifo_mult", args.out)
    figures = passing_figures(routed, report, failed, "queue and multipliers")
    if figures:
        kinds = figures["inputs_by_type"]
        if kinds.get("MULT18X18D", 0) < 36:
            failed.append(f"expected the 36 data inputs of the registered multiplier, got {kinds}")
        if kinds.get("TRELLIS_FF", 0) < 8 + 36:
            failed.append(f"expected the 8 queue and 36 product flip-flops, got {kinds}")
        if figures["common_branch_inputs"] < 8:
            failed.append(f"expected the 8 queue reads on a shared branch wire, got {figures['common_branch_inputs']}")
    code, text = check(routed, report, ["--no-common-branch"])
    if code == 0 or "inputs miss hold" not in text:
        failed.append("queue and multipliers, residual skew on every input: expected a miss")

    for item in failed:
        print(f"test_hold: FAIL: {item}")
    print("test_hold: " + ("FAIL" if failed else "PASS: passes on both images, fails on a large skew, "
                                                 "a missing image, an unrouted net and the queue reads without "
                                                 "common-branch removal"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
