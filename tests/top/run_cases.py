#!/usr/bin/env python3
# Top-level stream runs on crops of accuracy cases

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN_TOP = ROOT / "tests" / "top" / "run_top.py"
CASES = ROOT / "tests" / "cases"
SUMMARY = re.compile(r"(\d+) passed, (\d+) failed")
TIMING = re.compile(r"run_top: simulation took (\d+) s, whole run (\d+) s")
OUTPUT = threading.Lock()
RUNNING = set()


def report(text):
    # Write whole lines under a lock, because print() from several threads can split a line.
    with OUTPUT:
        sys.stdout.write(text + "\n")
        sys.stdout.flush()


def say(text):
    report(f"run_cases: {text}")


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def find_cases(patterns):
    names = []
    for pattern in patterns:
        found = sorted(path.stem for path in CASES.glob(f"{pattern}.json"))
        if not found:
            raise SystemExit(f"run_cases: ERROR no case in tests/cases matches {pattern}")
        names += [name for name in found if name not in names]
    return names


def run(case, variant, args):
    command = [sys.executable, str(RUN_TOP), "--variant", variant, "--case", case,
               "--rows", str(args.rows), "--frames", "1", "--test", "stream", "--quiet"]
    if args.work:
        command += ["--work", str(args.work)]
    if args.rtl:
        command += ["--rtl", str(args.rtl)]
    log_path = args.out / f"{variant}_{case}_{args.rows}.log"
    say(f"start {variant} {case}, log in {log_path}")

    # Run each in its own process group, so that a hung run can be stopped with its simulator.
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        RUNNING.add(process)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            code = None
        RUNNING.discard(process)
    seconds = time.time() - started
    lines = log_path.read_text().splitlines()

    # Take the summary from the last line only, as run_top.py prints it last
    summary = SUMMARY.fullmatch(lines[-1].strip()) if lines else None
    timing = next((TIMING.search(line) for line in reversed(lines) if TIMING.search(line)), None)
    if code is None:
        verdict = f"timed out after {args.timeout} s"
    elif summary is None:
        verdict = f"no summary line, exit code {code}"
    else:
        passed, failed = int(summary[1]), int(summary[2])
        verdict = f"{passed + failed} words and checks, {failed} failed, exit code {code}"
    ok = code == 0 and summary is not None and int(summary[2]) == 0
    simulated = f", simulation {timing[1]} s" if timing else ""
    return {"case": case, "variant": variant, "ok": ok, "verdict": verdict, "seconds": seconds,
            "simulated": simulated, "tail": lines[-12:]}


def main():
    parser = argparse.ArgumentParser(description="Run the stream test of run_top.py on crops of cases")
    parser.add_argument("cases", nargs="*", default=["fresh_*", "top_*"],
                        help="case names or patterns in tests/cases, e.g. top_*")
    parser.add_argument("--variant", nargs="+", choices=["range", "fast"], default=["range", "fast"])
    parser.add_argument("--rows", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=3, choices=[1, 2, 3])
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed per run")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "top" / "cases", help="folder for run logs")
    parser.add_argument("--work", type=Path, help="folder for builds and runs, passed to run_top.py")
    parser.add_argument("--rtl", type=Path, help="RTL folder, passed to run_top.py")
    args = parser.parse_args()

    # List the runs
    if not RUN_TOP.exists():
        raise SystemExit(f"run_cases: ERROR {RUN_TOP} not found")
    cases = find_cases(args.cases)
    runs = [(case, variant) for case in cases for variant in args.variant]
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"{len(runs)} runs of {args.rows} rows, {args.jobs} at a time, logs in {args.out}")

    # Run and report each as it ends
    started = time.time()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, case, variant, args) for case, variant in runs]
        try:
            for future in as_completed(futures):
                result = future.result()
                results.append(result)
                line = (f"{'PASS' if result['ok'] else 'FAIL'} {result['variant']:5} {result['case']:20} "
                        f"{result['verdict']}, {result['seconds']:.0f} s{result['simulated']}")
                if not result["ok"]:
                    line += "".join("\n    " + text for text in result["tail"])
                report(line)
        except KeyboardInterrupt:
            # Stop the runs in flight, as their own process groups do not see the interrupt.
            for future in futures:
                future.cancel()
            for process in list(RUNNING):
                stop(process)
            raise

    passed = sum(result["ok"] for result in results)
    say(f"all runs took {time.time() - started:.0f} s")
    report(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) == len(runs) else 1)


if __name__ == "__main__":
    main()
