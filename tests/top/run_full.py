#!/usr/bin/env python3
# Full-length top-level runs

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_top  # noqa: E402

ROOT = run_top.ROOT
OUT = ROOT / "build" / "fulllength"
PROBE = run_top.TESTBENCH / "probe_full.sv"

# Targets from the requirements and the specification's pass schedule. A matching row takes two
# sensor lines in Range and one in Fast, and a frame has one window correlation per pixel and position.
VARIANT_FIGURES = {
    "range": {"fps": 60, "positions": 160, "groups": 19, "line_pclk": 1640, "lines_per_row": 2,
              "correlations": 2.95e9, "turnaround": 32},
    "fast": {"fps": 90, "positions": 120, "groups": 17, "line_pclk": 2190, "lines_per_row": 1,
             "correlations": 3.32e9, "turnaround": 13},
}
LATENCY_LIMIT_US = 2000.0
LASER_LIMIT_US = 1000.0
USB_PERIOD_NS = 10.001
LOAD_TIMEOUT_US = 600000


def say(text):
    print(f"run_full: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


def frame_us(variant, rows):
    figures = VARIANT_FIGURES[variant]
    lines = figures["lines_per_row"] * rows + (15 if variant == "range" else 7)
    return lines * figures["line_pclk"] / 96.0


# Model, build and simulation of one variant
def run_variant(args):
    out = OUT / f"{args.variant}_{args.rows}"
    out.mkdir(parents=True, exist_ok=True)
    run_top.BUILD = OUT
    say(f"{args.variant}: case {args.case}, {args.rows} rows, {args.frames} frames, test {args.test}, "
        f"output in {out}")

    # model outputs
    started = time.time()
    settings = run_top.make_model_inputs(args.variant, args.case, args.rows, args.frames, False, out)

    # build with the probe bound in
    binary = run_top.build(run_top.VARIANTS[args.variant], False, args.jobs, ROOT / "rtl", [PROBE])

    # Give the loader time for a full reference and the run time for every frame
    period_us = frame_us(args.variant, args.rows)
    limit_us = LOAD_TIMEOUT_US + int((args.frames + 4) * period_us) + 10000
    plusargs = [f"+test={args.test}", f"+rows={args.rows}", f"+frames={args.frames}",
                f"+sensor_file={out / 'sensor.raw'}", f"+flash_image={out / 'flash.bin'}",
                f"+flash_base={run_top.FLASH_BASE:x}", f"+expected={out / 'expected.bin'}",
                f"+hram_tckd_ps={round(args.tckd_ns * 1000)}", f"+seed={args.seed}",
                f"+txe_stall_pct={args.stall}", f"+rxf_stall_pct={args.stall}", "+verbose=0",
                f"+verilator+seed+{args.seed}", "+verilator+rand+reset+0",
                f"+load_timeout_us={LOAD_TIMEOUT_US}", f"+limit_us={limit_us}", f"+drift_ppm={args.drift_ppm}"]
    plusargs += [f"+{key}={value}" for key, value in settings.items()]
    say("simulating: " + str(binary) + " " + " ".join(plusargs))

    # simulate, echoing all but the per-row host lines
    sim_started = time.time()
    log_path = out / "sim.log"
    with open(log_path, "w") as log:
        launcher = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
        process = subprocess.Popen([*launcher, str(binary), *plusargs], cwd=out, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(f"[{time.time() - sim_started:8.1f} s] {line}")
            log.flush()
            if not line.startswith("host:") or "FAIL" in line or "VIOLATION" in line:
                print(f"[{time.time() - sim_started:8.1f} s] {line}", end="", flush=True)
        code = process.wait()
    say(f"simulation took {time.time() - sim_started:.0f} s, whole run {time.time() - started:.0f} s, "
        f"exit code {code}")
    return judge(args.variant, args.rows, log_path, code)


# Figures from the probe lines of a simulation log
def parse(log_path):
    run = {"sensor": {}, "start": {}, "end": {}, "latency": {}, "core": [], "bridge": None, "summary": None,
           "laser": None, "fault_frame": None,
           "first_load": [], "overrun_lines": []}
    last_core = None
    for line in log_path.read_text().splitlines():
        line = re.sub(r"^\[\s*[\d.]+ s\] ", "", line)
        if match := re.match(r"probe: ([\d.]+) us sensor frame (\d+) start", line):
            run["sensor"][int(match[2])] = float(match[1])
        elif match := re.match(r"probe: ([\d.]+) us output frame (\d+) start", line):
            run["start"].setdefault(int(match[2]), float(match[1]))
        elif match := re.match(r"probe: ([\d.]+) us output frame (\d+) end, status ([0-9a-f]+), (\d+) rows", line):
            run["end"][int(match[2])] = (float(match[1]), int(match[3], 16), int(match[4]))
        elif match := re.match(r"probe: latency frame (\d+) ([\d.]+) us", line):
            run["latency"][int(match[1])] = float(match[2])
        elif match := re.match(r"probe: ([\d.]+) us core frame (\d+) start", line):
            last_core = {"frame": int(match[2]), "start_us": float(match[1])}
        elif match := re.match(r"probe: ([\d.]+) us core frame (end|abort), (\d+) pass pairs, busy max (\d+) "
                               r"mean ([\d.]+), span min (\d+) max (\d+) mean ([\d.]+), (\d+) over (\d+), "
                               r"overruns (\d+)", line):
            if last_core is None:
                raise ValueError(f"core frame end without a start: {line}")
            last_core.update(how=match[2], pairs=int(match[3]), busy_max=int(match[4]), busy_mean=float(match[5]),
                             span_min=int(match[6]), span_max=int(match[7]), span_mean=float(match[8]),
                             overlong=int(match[9]), overruns=int(match[11]))
        elif match := re.match(r"probe: ([\d.]+) us correlations (\d+) positions, (\d+) valid keys, (\d+) core "
                               r"cycles", line):
            if last_core is None or "how" not in last_core:
                raise ValueError(f"correlation line without a core frame: {line}")
            last_core.update(positions=int(match[2]), keys=int(match[3]), cycles=int(match[4]))
            run["core"].append(last_core)
            last_core = None
        elif match := re.match(r"probe: ([\d.]+) us core first load (\d+) cycles after the frame start, (\d+) of "
                               r"them waiting for the reference", line):
            run["first_load"].append((int(match[2]), int(match[3])))
        elif re.match(r"probe: [\d.]+ us PASS_OVERRUNS \d+ at pass \d+ group \d+", line):
            run["overrun_lines"].append(line)
        elif match := re.match(r"probe: bridge (\d+) usb cycles, (\d+) busy, (\d+) paused, (\d+) words, "
                               r"longest run (\d+) cycles (\d+) words", line):
            run["bridge"] = tuple(int(value) for value in match.groups())
        elif match := re.match(r"tb: [\d.]+ us (FAIL )?laser_en low after PCLK stopped: ?(ok)? ?\((?:still high )?"
                               r"([\d.]+) us", line):
            run["laser"] = (match[2] == "ok", float(match[3]))
        elif match := re.match(r"sensor: [\d.]+ us PCLK stopped", line):
            run["fault_frame"] = max(run["sensor"]) if run["sensor"] else None
        elif match := re.fullmatch(r"(\d+) passed, (\d+) failed\s*", line):
            run["summary"] = (int(match[1]), int(match[2]))
        elif line.startswith("probe:"):
            raise ValueError(f"probe line not understood: {line}")
    return run


def judge(variant, rows, log_path, code):
    figures = VARIANT_FIGURES[variant]
    try:
        run = parse(log_path)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    results = []

    def check(name, figure, target, ok):
        results.append((name, figure, target, ok))
        say(f"{'ok  ' if ok else 'FAIL'} {name}: {figure} (target {target})")

    # testbench result
    summary = run["summary"]
    check("testbench words and checks", f"{summary[0]} passed, {summary[1]} failed" if summary else "no summary",
          "0 failed, exit code 0", summary is not None and summary[1] == 0 and code == 0)

    # Clean frames end with status 0x0001 and lie before the fault
    fault = run["fault_frame"]
    clean = [frame for frame, (_, status, _) in sorted(run["end"].items())
             if status == 0x0001 and (fault is None or frame < fault)]
    sensor = run["sensor"]
    row_us = figures["lines_per_row"] * figures["line_pclk"] / 96.0
    period_limit = 1.0e6 / figures["fps"]
    expected = [frame for frame in sensor if fault is None or frame < fault]
    check("frames before the fault complete", f"{len(clean)} of {len(expected)}", "all",
          len(expected) >= 2 and clean == expected)

    sensor_periods = [sensor[frame + 1] - sensor[frame] for frame in clean if frame + 1 in sensor]
    check("sensor frame period", f"{max(sensor_periods):.1f} us" if sensor_periods else "none",
          f"at most {period_limit:.1f} us", bool(sensor_periods) and max(sensor_periods) <= period_limit)

    pairs = [(frame, frame + 1) for frame in clean if frame + 1 in clean]
    output_periods = [run["start"][b] - run["start"][a] for a, b in pairs if a in run["start"] and b in run["start"]]
    deviation = [abs((run["start"][b] - run["start"][a]) - (sensor[b] - sensor[a])) for a, b in pairs
                 if a in run["start"] and b in run["start"]]
    check("output frame period", f"{min(output_periods):.1f} to {max(output_periods):.1f} us, "
          f"at most {max(deviation):.1f} us off the sensor" if output_periods else "none",
          f"sensor period within one matching row ({row_us:.2f} us)",
          len(output_periods) == len(pairs) and bool(pairs) and max(deviation) <= row_us)

    # passes of the clean frames
    core = [entry for entry in run["core"] if entry["frame"] in clean and entry["how"] == "end"]
    turnaround = figures["turnaround"]
    pass_limit = figures["groups"] * figures["positions"] + turnaround
    busy_max = max((entry["busy_max"] for entry in core), default=None)
    check("busy cycles per pass", f"max {busy_max}, turnaround {busy_max - pass_limit + turnaround}"
          if busy_max is not None else "none", f"at most {pass_limit}, turnaround at most {turnaround}",
          len(core) == len(clean) and busy_max is not None and busy_max <= pass_limit)
    span = [entry["span_mean"] for entry in core]
    check("mean pass span", f"{min(span):.1f} to {max(span):.1f} cycles" if span else "none",
          f"the sensor's {row_us * 90:.1f} cycles a matching row, within 0.5%",
          bool(span) and all(abs(value - row_us * 90) < row_us * 90 * 0.005 for value in span))
    # The counter is cumulative, so take it at the end of the last clean frame
    overruns = core[-1]["overruns"] if core else None
    check("PASS_OVERRUNS over the clean frames", f"{overruns} (after each: "
          f"{', '.join(str(entry['overruns']) for entry in core)})", "0", overruns == 0)

    if run["first_load"]:
        say("info first load of each frame after its start: " + ", ".join(
            f"{cycles} cycles ({waited} waiting for the reference)" for cycles, waited in run["first_load"]))
    for line in run["overrun_lines"]:
        say(f"info {line}")

    # Correlations of a frame at the sensor frame rate
    rates = [entry["positions"] * 1.0e6 / (sensor[entry["frame"] + 1] - sensor[entry["frame"]])
             for entry in core if entry["frame"] + 1 in sensor]
    per_frame = 640 * rows * figures["positions"]
    check("window correlations per frame", ", ".join(str(entry["positions"]) for entry in core) or "none",
          f"{per_frame}", bool(core) and all(entry["positions"] == per_frame for entry in core))
    check("window correlations per second", f"{min(rates) / 1e9:.4f} G" if rates else "none",
          f"{figures['correlations'] / 1e9:.2f} G at three figures",
          bool(rates) and round(min(rates) / 1e9, 2) >= figures["correlations"] / 1e9)
    key_rates = [entry["keys"] * 1.0e6 / (sensor[entry["frame"] + 1] - sensor[entry["frame"]])
                 for entry in core if entry["frame"] + 1 in sensor]
    if key_rates:
        say(f"info valid keys per second {min(key_rates) / 1e9:.4f} G "
            f"({', '.join(str(entry['keys']) for entry in core)} a frame)")

    # latency
    latency = [run["latency"][frame] for frame in clean if frame in run["latency"]]
    check("last depth word after the last sensor line", f"max {max(latency):.1f} us" if latency else "none",
          f"under {LATENCY_LIMIT_US:.0f} us", len(latency) == len(clean) and bool(latency)
          and max(latency) < LATENCY_LIMIT_US)

    # bridge
    if run["bridge"] is None:
        check("bridge write rate", "no figures", "measured", False)
    else:
        usb_cycles, busy, paused, words, longest_cycles, longest_words = run["bridge"]
        rate = words * 4 / (busy * USB_PERIOD_NS) * 1000.0 if busy else 0.0
        unpaused = words * 4 / ((busy - paused) * USB_PERIOD_NS) * 1000.0 if busy > paused else 0.0
        longest = longest_words * 4 / (longest_cycles * USB_PERIOD_NS) * 1000.0 if longest_cycles else 0.0
        say(f"info bridge {words} words in {busy} busy cycles, {100.0 * paused / max(busy, 1):.1f}% paused by the "
            f"host, {unpaused:.1f} MB/s outside pauses, longest busy run {longest_cycles} cycles at {longest:.1f} MB/s")
        # The stream needs every packet word of a frame within the sensor frame period
        words_per_frame = 4 + rows * 641 + (2 * rows * 321 if variant == "range" else 0)
        periods = [sensor[frame + 1] - sensor[frame] for frame in sorted(sensor)[:-1]]
        demand = words_per_frame * 4 / min(periods) if periods else float("inf")
        discarded = [frame for frame, (_, status, _) in run["end"].items() if status & 0x4]
        check("bridge sustained write rate with host pauses", f"{rate:.1f} MB/s",
              f"at least the stream's {demand:.1f} MB/s, no frame discarded",
              rate >= demand and not discarded)

    # laser
    if run["laser"] is None:
        check("laser cut-off after PCLK stops", "not run", f"under {LASER_LIMIT_US:.0f} us", False)
    else:
        check("laser cut-off after PCLK stops", f"{run['laser'][1]:.1f} us", f"under {LASER_LIMIT_US:.0f} us",
              run["laser"][0] and run["laser"][1] < LASER_LIMIT_US)

    failed = sum(1 for result in results if not result[3])
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


# Both variants side by side, each in its own process and log
def run_both(args):
    children = {}
    OUT.mkdir(parents=True, exist_ok=True)
    for variant in ("range", "fast"):
        log = OUT / f"{variant}_{args.rows}.log"
        command = [sys.executable, __file__, "--variant", variant, "--case", args.case, "--rows", str(args.rows),
                   "--frames", str(args.frames), "--test", args.test, "--seed", str(args.seed),
                   "--stall", str(args.stall), "--drift-ppm", str(args.drift_ppm), "--tckd-ns", str(args.tckd_ns),
                   "--jobs", str(args.jobs)]
        say(f"{variant}: {' '.join(command)}, log in {log}")
        children[variant] = (subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT), log)

    # report the last line of each log every few minutes
    while any(process.poll() is None for process, _ in children.values()):
        time.sleep(args.report_s)
        for variant, (process, log) in children.items():
            lines = log.read_text().splitlines()
            state = "running" if process.poll() is None else f"done ({process.returncode})"
            say(f"{variant} {state}: {lines[-1] if lines else ''}")

    codes = {}
    for variant, (process, log) in children.items():
        codes[variant] = process.returncode
        say(f"{variant} exit code {process.returncode}")
        for line in log.read_text().splitlines():
            if line.startswith("run_full: ok") or line.startswith("run_full: FAIL") or "passed," in line:
                print(f"  {variant}: {line}")
    return 0 if all(code == 0 for code in codes.values()) else 1


def main():
    parser = argparse.ArgumentParser(description="Full-length top-level runs with the rate probe")
    parser.add_argument("--variant", choices=["range", "fast", "both"], default="both")
    parser.add_argument("--case", default="steps")
    parser.add_argument("--rows", type=int, default=480)
    parser.add_argument("--frames", type=int, default=5)
    parser.add_argument("--test", default="pclk_stop", choices=["pclk_stop", "stream"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=2, help="host stall chance per cycle, percent")
    parser.add_argument("--drift-ppm", type=int, default=0, help="PCLK slowdown in mid-frame")
    parser.add_argument("--tckd-ns", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report-s", type=int, default=300, help="progress report interval with both variants")
    parser.add_argument("--judge", type=Path, help="judge an existing sim.log of --variant and --rows without running")
    args = parser.parse_args()

    if args.judge:
        if args.variant == "both":
            fail("--judge needs --variant range or fast")
        sys.exit(judge(args.variant, args.rows, args.judge, 0))
    if not 16 <= args.rows <= 480:
        fail("--rows must be 16 to 480")
    sys.exit(run_both(args) if args.variant == "both" else run_variant(args))


if __name__ == "__main__":
    main()
