#!/usr/bin/env python3
"""Place and route both images on several seeds side by side, check them and tabulate the clocks."""

import argparse
import json
import os
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from io_delays import netlist_delay_steps  # noqa: E402
from routed_image import ImageError  # noqa: E402

VARIANTS = ["range", "fast"]
TARGETS = {"core_clk": 90.0, "sensor_pclk": 96.0, "usb_pll_clk": 100.0, "sclk": 50.0, "osc_50m": 50.0,
           "guard_clk": 2.42}
NAMES = {"core_clk": "core", "sensor_pclk": "PCLK", "usb_pll_clk": "usb", "sclk": "HyperRAM SCLK",
         "osc_50m": "ctrl", "guard_clk": "guard"}


def say(text):
    print(f"seeds: {text}", flush=True)


def clock_key(name):
    for key in TARGETS:
        if key in name:
            return key
    return None


def run(command, log_path, timeout=None):
    """Run a command with its output in a log; on a time-out kill it with every process it started
    and return None."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            log.write(f"\nseeds: stopped after {timeout} s\n")
            return None


def place(args, variant, seed):
    out = os.path.join(args.out, variant, f"seed{seed}")
    os.makedirs(out, exist_ok=True)
    command = [sys.executable, os.path.join(args.root, "flow", "pnr.py"), "--variant", variant, "--seed", str(seed),
               "--root", args.root, "--out", out, "--pack"]
    if args.allow_fail:
        command.append("--allow-fail")
    say(f"{variant} seed {seed}: started")
    code = run(command, os.path.join(out, "pnr.out"), timeout=args.timeout_minutes * 60)
    if code is None:
        # a placer that does not converge (the heap legaliser has hung on one seed) ends the image here
        code = "time-out"
        with open(os.path.join(out, "summary.json"), "w") as handle:
            json.dump({"variant": variant, "seed": seed, "exit": code, "minutes": args.timeout_minutes,
                       "fmax": {}}, handle, indent=1)
    say(f"{variant} seed {seed}: pnr exit {code}")
    return variant, seed, code


def check(args, variant, seed):
    out = os.path.join(args.out, variant, f"seed{seed}")
    routed, report = os.path.join(out, "routed.json"), os.path.join(out, "report.json")
    results = {}
    for name, command in (
            ("crossings", [sys.executable, os.path.join(args.root, "flow", "check_crossings.py"), "--variant", variant,
                           "--routed", routed, "--report", report, "--verbose"]),
            ("io_delays", [sys.executable, os.path.join(args.root, "flow", "io_delays.py"), "--routed", routed,
                           "--report", report, "--json", os.path.join(out, "io_delays.json"),
                           "--unused", "usb_wakeup_n", "--static", "usb_wakeup_n", "--delay-netlist", args.shell,
                           "--flash"]),
            ("hold", [sys.executable, os.path.join(args.root, "flow", "check_hold.py"), "--routed", routed,
                      "--json", os.path.join(out, "hold.json")])):
        results[name] = run(command, os.path.join(out, f"{name}.txt"))
    return results


def io_figures(out):
    """Input delay result and flash paths that io_delays.py wrote for one image."""
    path = os.path.join(out, "io_delays.json")
    if not os.path.isfile(path):
        return None, []
    with open(path) as handle:
        figures = json.load(handle)
    return figures.get("input_delay"), figures.get("flash", [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", default=["1", "2", "3", "4"],
                        help="seeds of every image, or VARIANT:SEED,SEED,... for one image, e.g. range:1,2 fast:5,6")
    parser.add_argument("--shell", help="synthesized shell netlist, whose input delay steps every image must "
                                        "carry (default build/synth/shell/shell.json under the root)")
    parser.add_argument("--committed", default="range:1,fast:1",
                        help="the seed that the release names for each image, e.g. range:2,fast:1")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--allow-fail", action="store_true",
                        help="exploratory: keep figures of images that fail timing (records must say so)")
    parser.add_argument("--variants", nargs="+", choices=VARIANTS, default=VARIANTS, help="images to place")
    parser.add_argument("--check-only", action="store_true", help="check and tabulate the images already placed")
    parser.add_argument("--timeout-minutes", type=int, default=120,
                        help="stop an image whose place and route has not ended by then")
    args = parser.parse_args()

    # take the bridge input delay from the shell netlist before any image is placed
    args.shell = args.shell or os.path.join(args.root, "build", "synth", "shell", "shell.json")
    try:
        steps, cells = netlist_delay_steps(args.shell)
    except ImageError as error:
        sys.exit(f"seeds: FAIL, no bridge input delay to compare: {error}")
    say(f"bridge input delay: {cells} DELAYG cells of {steps} steps in {args.shell}")

    # seeds of each image
    seeds_of = {variant: [] for variant in VARIANTS}
    for item in args.seeds:
        variant, _, listed = item.rpartition(":")
        if variant and variant not in VARIANTS:
            sys.exit(f"seeds: --seeds names an unknown image in {item!r}")
        if not all(seed.isdigit() for seed in listed.split(",")):
            sys.exit(f"seeds: --seeds needs SEED or VARIANT:SEED,SEED,..., got {item!r}")
        for name in [variant] if variant else VARIANTS:
            seeds_of[name] += [int(seed) for seed in listed.split(",") if int(seed) not in seeds_of[name]]
    all_seeds = sorted({seed for seeds in seeds_of.values() for seed in seeds})

    committed = {}
    for item in args.committed.split(","):
        variant, _, seed = item.partition(":")
        if variant not in VARIANTS or not seed.isdigit():
            sys.exit(f"seeds: --committed needs VARIANT:SEED pairs, got {item!r}")
        committed[variant] = int(seed)
    if sorted(committed) != sorted(VARIANTS):
        sys.exit(f"seeds: --committed names {sorted(committed)}, expected {VARIANTS}")
    for variant in VARIANTS:
        if committed[variant] not in seeds_of[variant]:
            sys.exit(f"seeds: FAIL, committed {variant} seed {committed[variant]} is not among its seeds "
                     f"{seeds_of[variant]}")

    # place and route every image
    jobs = [] if args.check_only else [(variant, seed) for seed in all_seeds for variant in args.variants
                                       if seed in seeds_of[variant]]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        exits = {(v, s): code for v, s, code in pool.map(lambda job: place(args, *job), jobs)}

    # Compare the shell sites of every routed image with the committed image of the other variant,
    # or with its first routed seed when the committed one did not route, so that an image does not
    # depend on the seed of the same number in the other variant.
    def routed_path(variant, seed):
        path = os.path.join(args.out, variant, f"seed{seed}", "routed.json")
        return path if os.path.isfile(path) and exits.get((variant, seed)) != "time-out" else None

    site_jobs = {}
    for variant in VARIANTS:
        other = VARIANTS[1 - VARIANTS.index(variant)]
        order = [committed[other]] + [seed for seed in seeds_of[other] if seed != committed[other]]
        partner = next(((seed, routed_path(other, seed)) for seed in order if routed_path(other, seed)), None)
        for seed in seeds_of[variant]:
            if routed_path(variant, seed) and partner:
                site_jobs[(variant, seed)] = (partner[0], [sys.executable, os.path.join(args.root, "flow", "check_sites.py"),
                                                          routed_path(variant, seed), partner[1]],
                                              os.path.join(args.out, f"check_sites_{variant}_seed{seed}.txt"))
    with ThreadPoolExecutor(max_workers=4) as pool:
        site_results = dict(zip(site_jobs, pool.map(lambda job: run(job[1], job[2]), site_jobs.values())))
    for (variant, seed), (partner_seed, _, log_path) in site_jobs.items():
        say(f"{variant} seed {seed}: shell sites against {VARIANTS[1 - VARIANTS.index(variant)]} seed {partner_seed}: "
            f"{'pass' if site_results[(variant, seed)] == 0 else 'FAIL'} ({log_path})")

    # check every routed image
    rows, problems = [], []
    met = {}
    for seed in all_seeds:
        for variant in [name for name in VARIANTS if seed in seeds_of[name]]:
            sites = site_results.get((variant, seed))
            out = os.path.join(args.out, variant, f"seed{seed}")
            summary_path = os.path.join(out, "summary.json")
            if not os.path.isfile(summary_path):
                problems.append(f"{variant} seed {seed}: no summary")
                met[(variant, seed)] = False
                continue
            with open(summary_path) as handle:
                summary = json.load(handle)
            exits.setdefault((variant, seed), summary.get("exit"))
            routed_ok = os.path.isfile(os.path.join(out, "routed.json")) and exits[(variant, seed)] != "time-out"
            checks = check(args, variant, seed) if routed_ok else {}
            figures = {}
            for name, value in summary.get("fmax", {}).items():
                key = clock_key(name)
                if key:
                    figures[key] = value.get("achieved", 0.0)
            missing = [key for key in TARGETS if key not in figures]
            clocks_met = not missing and all(figures[key] >= TARGETS[key] for key in TARGETS)
            hold = [line for line in summary.get("log_excerpt", []) if "hold" in line.lower()]
            ok = (exits[(variant, seed)] == 0 and clocks_met and sites == 0
                  and all(code == 0 for code in checks.values()) and bool(checks))
            met[(variant, seed)] = ok
            delay, flash = io_figures(out)
            rows.append((variant, seed, figures, missing, sites, checks, hold, exits[(variant, seed)], ok,
                         delay, flash))

    # write the table
    header = ["Image", "Seed"] + [f"{NAMES[key]} ({TARGETS[key]:g})" for key in TARGETS] + \
             ["sites", "crossings", "I/O", f"input delay ({steps} steps)", "hold", "nextpnr", "all met"]
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for variant, seed, figures, missing, sites, checks, hold, code, ok, delay, _ in rows:
        cells = [variant, str(seed)]
        cells += [f"{figures[key]:.1f}" if key in figures else "missing" for key in TARGETS]
        if delay is None:
            delay_cell = "not run"
        elif not delay["compared"]:
            delay_cell = "FAIL, none registered"
        elif delay["differ"]:
            delay_cell = f"FAIL, {delay['differ']} of {delay['compared']} differ"
        else:
            delay_cell = f"{delay['compared']} inputs at {delay['expected']}"
        cells += ["pass" if sites == 0 else ("not run" if sites is None else "FAIL"),
                  {0: "pass", None: "not run"}.get(checks.get("crossings"), "FAIL"),
                  {0: "pass", None: "not run"}.get(checks.get("io_delays"), "FAIL"), delay_cell,
                  {0: "pass", None: "not run"}.get(checks.get("hold"), "FAIL"),
                  code if code == "time-out" else f"exit {code}", "yes" if ok else "no"]
        lines.append("| " + " | ".join(cells) + " |")

    # Give the flash paths of every image in ns, shortest to longest, from the ctrl register to the
    # I/O cell or USRMCLK and back. The pad buffers are not in the figures.
    lines += ["", "| Image | Seed | CCLK | CS# | MOSI | MISO |", "|---|---|---|---|---|---|"]
    for variant, seed, *_, flash in rows:
        paths = {path["path"]: f"{path['shortest']:.3f} to {path['longest']:.3f}" for path in flash}
        lines.append(f"| {variant} | {seed} | " + " | ".join(paths.get(name, "not run")
                                                           for name in ("CCLK", "CS#", "MOSI", "MISO")) + " |")
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "seeds.md"), "w") as handle:
        handle.write(table)
    print(table, end="")
    for problem in problems:
        say(problem)

    # the committed seed and one other must meet everything
    verdicts = []
    for variant in VARIANTS:
        named = met.get((variant, committed[variant]), False)
        others = any(met.get((variant, seed), False) for seed in seeds_of[variant] if seed != committed[variant])
        verdicts.append(named and others)
        say(f"{variant}: committed seed {committed[variant]} {'met' if named else 'not met'}, "
            f"another seed {'met' if others else 'not met'}")
    say("PASS" if all(verdicts) else "FAIL")
    sys.exit(0 if all(verdicts) else 1)


if __name__ == "__main__":
    main()
