#!/usr/bin/env python3
"""Run every full-size result of a release side by side and tabulate the stages.

Synthesis runs first, because most stages read its netlists. Then the CI suite, place and route of
both images on four seeds with their checks, the out-of-context runs, the full-length runs, line
coverage, the four-state run, the gate-level unit runs and the netlist smoke test of each variant run
at once, each as a make target with a log of its own. A stage that has not ended after its time
limit is stopped and counts as failed. The table names the commit and says whether the work tree
held changes to committed files; it is written to summary.md in the output folder.
"""

import argparse
import os
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# make target, time limit in minutes, niceness
# The long simulations run at a lower priority, so that place and route, whose seeds have a time
# limit of their own, and the short stages get the cores first on a loaded machine.
STAGES = [
    ("test", 150, 0),
    ("pnr", 200, 0),
    ("ooc", 120, 0),
    ("full", 240, 10),
    ("coverage", 180, 10),
    ("cases", 120, 10),
    ("four-state", 120, 0),
    ("netlist-units", 60, 0),
    ("netlist-smoke-range", 300, 10),
    ("netlist-smoke-fast", 300, 10),
]


def say(text):
    print(f"release: {text}", flush=True)


def run_stage(root, out, target, limit_minutes, niceness=0):
    log_path = os.path.join(out, f"{target}.log")
    started = time.time()
    with open(log_path, "w") as log:
        # every stage runs its scripts with the interpreter that runs this one, as CI does
        process = subprocess.Popen(["nice", "-n", str(niceness), "make", "-C", root, target,
                                    f"PYTHON={sys.executable}"], stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=limit_minutes * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            log.write(f"\nrelease: stopped after {limit_minutes} minutes\n")
            code = "time-out"
    minutes = (time.time() - started) / 60
    say(f"{target}: {'pass' if code == 0 else 'FAIL'} ({code}) after {minutes:.0f} min")
    return target, code, minutes, log_path


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", nargs="+", default=[name for name, _, _ in STAGES],
                        help="targets to run after synthesis (all by default)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    limits = {name: (limit, niceness) for name, limit, niceness in STAGES}
    unknown = [name for name in args.stages if name not in limits]
    if unknown:
        sys.exit(f"release: unknown stages {unknown}")

    missing = []
    for module in ("numpy", "pytest"):
        try:
            __import__(module)
        except ImportError:
            missing.append(module)
    if missing:
        sys.exit(f"release: {sys.executable} has no {', '.join(missing)}; run make release "
                 f"PYTHON=/usr/bin/python3 after installing Debian's python3-numpy and python3-pytest, as CI does")

    commit = git(args.root, "rev-parse", "HEAD")
    changes = git(args.root, "status", "--porcelain", "--untracked-files=no")
    say(f"commit {commit}, work tree {'clean' if changes == '' else 'with changes'}")

    rows = [run_stage(args.root, args.out, "synth", 60)]
    if rows[0][1] == 0:
        with ThreadPoolExecutor(max_workers=len(args.stages)) as pool:
            rows += list(pool.map(lambda name: run_stage(args.root, args.out, name, *limits[name]), args.stages))
    else:
        rows += [(name, "not run (synthesis failed)", 0.0, "") for name in args.stages]

    lines = [f"Release run of commit {commit}, work tree "
             f"{'clean' if changes == '' else 'with changes to committed files'}.", "",
             "| Stage (make target) | Result | Wall time | Log |", "|---|---|---|---|"]
    for target, code, minutes, log_path in rows:
        result = "pass" if code == 0 else (code if isinstance(code, str) else f"FAIL (exit {code})")
        lines.append(f"| {target} | {result} | {minutes:.0f} min | {os.path.basename(log_path)} |")
    failed = [row[0] for row in rows if row[1] != 0]
    if commit is None or changes is None:
        failed.append("git state unknown")
    lines += ["", f"Result: {'every stage passed' if not failed else 'failed: ' + ', '.join(failed)}."]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.md"), "w") as handle:
        handle.write(text)
    print(text, end="")
    say("PASS" if not failed else "FAIL")
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    main()
