#!/usr/bin/env python3
# Top-level testbench runner

import argparse
import fcntl
import hashlib
import json
import os
import random
import re
import shutil
import struct
import subprocess
import sys
import time
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = ROOT / "tests" / "top"
BUILD = ROOT / "build" / "top"

VARIANTS = {"range": 0, "fast": 1}
TESTS = ["stream", "overflow", "pclk_stop", "osc_stop", "vsync_stop", "resets", "bad_crc", "erased", "i2c",
         "watchdog", "calibration_reload", "frame_rows", "line_cuts", "flush_stall", "cut_no_depth",
         "one_pixel_line", "depth_on", "reference_lost", "dropped_last_lines"]
FRAMES = {"stream": 2, "overflow": 3, "pclk_stop": 6, "osc_stop": 5, "vsync_stop": 6, "resets": 11,
          "bad_crc": 2, "erased": 2, "i2c": 4, "watchdog": 12, "line_cuts": 7, "flush_stall": 3,
          "dropped_last_lines": 6}

# Shorter frames and reference for the tests that need many frames of no particular size
ROWS = {"i2c": 16, "watchdog": 16, "line_cuts": 16, "flush_stall": 16, "dropped_last_lines": 16}

# Tests whose case drops lines by number, so that the lines are the last of a frame only at these rows
ROWS_FIXED = {"dropped_last_lines": 16}

# Frames as model segments of (rows, frames, depth disabled), for tests whose frames differ in rows or
# depth. Their case has no dropped line, because every segment renders its first frame from frame 0.
SEGMENTS = {
    "calibration_reload": [(16, 2, False), (16, 1, True), (16, 1, False)],
    "frame_rows": [(20, 1, True), (16, 2, True)],
    "cut_no_depth": [(16, 3, True)],
    "one_pixel_line": [(16, 3, True)],
    "depth_on": [(16, 3, True), (16, 3, False), (16, 1, True), (16, 1, False)],
    "reference_lost": [(16, 2, False), (16, 1, True), (16, 2, False), (16, 1, True)],
}
CASES = {"calibration_reload": "plane_tilted", "frame_rows": "plane_tilted", "cut_no_depth": "plane_tilted",
         "one_pixel_line": "plane_tilted", "depth_on": "plane_tilted", "reference_lost": "plane_tilted",
         "dropped_last_lines": "dropped_last_lines"}

# Tests whose segments all take the row count of --rows
ROWS_FREE = {"depth_on", "reference_lost"}
SETTINGS = ["depth_a", "depth_b", "texture_min", "ncc_min", "confidence_min", "region_min"]
FLASH_BASE = 0x400000
TB_FILES = ["sensor_model.sv", "hyperram_model.sv", "spi_flash_model.sv", "i2c_sensor_model.sv", "bridge_host.sv",
            "tb_top.sv"]


def say(text):
    print(f"run_top: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


# Synthetic inputs for the stand-in top, with the packet structure of the real stream
def make_stub_inputs(variant, rows, frames, out, seed):
    rng = random.Random(seed)
    lines = 2 * rows if variant == 0 else rows
    pixels = 1280 if variant == 0 else 640

    with open(out / "sensor.raw", "wb") as file:
        for _ in range(frames * lines):
            file.write(struct.pack(f"<{pixels}H", *(rng.randrange(1024) for _ in range(pixels))))

    payload = struct.pack(f"<{640 * rows}I", *(rng.getrandbits(32) for _ in range(640 * rows)))
    header = struct.pack("<8I", 0x52534C44, 1, (640 << 16) | rows, len(payload), zlib.crc32(payload), 0, 0, 0)
    (out / "flash.bin").write_bytes(header + payload)

    words = []
    for frame in range(frames):
        words += [0xA1000000 | (frame << 16) | (variant << 12) | rows, frame]
        if variant == 0:
            for line in range(lines):
                words += [0xA3000000 | (frame << 16) | line] + [rng.getrandbits(32) for _ in range(320)]
        for row in range(rows):
            words += [0xA2000000 | (frame << 16) | row] + [rng.getrandbits(32) & 0xFFFFFFF0 for _ in range(640)]
        words += [0xA4000000 | (frame << 16) | 0x0001, rows]
    (out / "expected.bin").write_bytes(struct.pack(f"<{len(words)}I", *words))

    return {"depth_a": 1234567, "depth_b": 16, "texture_min": 4000, "ncc_min": 64,
            "confidence_min": 10, "region_min": 6}


# Model outputs, converted to the files that the testbench reads. Segments of frames with their own
# row count or depth setting are run one model each and joined, frame numbers running on.
def make_model_inputs(variant_name, case, rows, frames, depth_disabled, out, segments=None):
    model = ROOT / "model"
    if not (model / "rsld" / "run.py").exists():
        fail(f"the model is missing ({model / 'rsld' / 'run.py'} not found)")
    case_file = ROOT / "tests" / "cases" / f"{case}.json"
    if not case_file.exists():
        known = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("*.json"))
        fail(f"case {case} not found in tests/cases (known: {', '.join(known) or 'none'})")
    segments = segments or [(rows, frames, depth_disabled)]

    drops = []
    words = []
    first = 0
    with open(out / "sensor.raw", "wb") as file:
        for number, (segment_rows, segment_frames, segment_disabled) in enumerate(segments):
            model_out = out / ("model" if len(segments) == 1 else f"model_{number}")
            if model_out.exists():
                shutil.rmtree(model_out)
            command = [sys.executable, "-m", "rsld.run", "--variant", variant_name, "--case", str(case_file),
                       "--rows", str(segment_rows), "--frames", str(segment_frames), "--out", str(model_out)]
            if first:
                command += ["--first-frame", str(first)]
            if segment_disabled:
                command.append("--depth-disabled")
            say("model: " + " ".join(command))
            started = time.time()
            result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, PYTHONPATH=str(model)))
            if result.returncode != 0:
                fail(f"model run failed with exit code {result.returncode}")
            say(f"model finished in {time.time() - started:.1f} s")

            manifest_file = model_out / "manifest.json"
            if not manifest_file.exists():
                fail("model output has no manifest.json")
            manifest = json.loads(manifest_file.read_text())
            if manifest["rows"] != segment_rows or len(manifest["frames"]) != segment_frames:
                fail(f"model wrote {manifest['rows']} rows and {len(manifest['frames'])} frames")

            # sensor frames, every line included, as little-endian 16-bit pixels
            lines = manifest["sensor_lines"]
            columns = manifest["sensor_columns"]
            for index in range(segment_frames):
                pixels = read_hex(model_out / f"sensor_{index}.hex")
                if len(pixels) != lines * columns:
                    fail(f"sensor_{index}.hex has {len(pixels)} pixels, expected {lines * columns}")
                file.write(struct.pack(f"<{len(pixels)}H", *pixels))
                present = read_hex(model_out / f"lines_{index}.txt")
                drops += [f"{first + index}:{line}" for line, flag in enumerate(present) if flag == 0]

            # the reference comes from the first segment
            if number == 0:
                shutil.copyfile(model_out / "flash.bin", out / "flash.bin")
                settings = {key: int(manifest["config"][key]) for key in SETTINGS}
            words += read_hex(model_out / "expected_depth.hex") + read_hex(model_out / "expected_ir.hex")
            say(f"frames {first} to {first + segment_frames - 1}: {segment_rows} rows, {lines} sensor lines"
                + (", depth disabled" if segment_disabled else ""))
            first += segment_frames

    (out / "expected.bin").write_bytes(struct.pack(f"<{len(words)}I", *words))
    say(f"{first} frames, {len(drops)} dropped lines, {len(words)} expected words")

    if drops:
        settings["drops"] = ",".join(drops)
    return settings


def read_hex(path):
    if not path.exists():
        fail(f"model output {path.name} is missing")
    return [int(line, 16) for line in path.read_text().split()]


# Build once per distinct set of sources and options
def build(variant, stub, jobs, rtl=ROOT / "rtl", extra=(), netlist=None, coverage=False):
    flavour = "stub_" if stub else "netlist_" if netlist else "cov_" if coverage else ""
    if stub:
        design = [BUILD / "stub" / "rsld_top.sv"]
    elif netlist:
        design = netlist["files"]
    else:
        common = sorted((rtl / "common").glob("*.sv"))
        design = common + sorted(p for p in rtl.rglob("*.sv") if p not in common)
        design += sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
        if not any(p.name == "rsld_top.sv" for p in design):
            fail("rtl/top/rsld_top.sv does not exist yet")
    sources = design + [TESTBENCH / name for name in TB_FILES] + [Path(p).resolve() for p in extra]
    includes = sorted(TESTBENCH.glob("*.svh"))

    options = ["--binary", "--timing", "--top-module", "tb_top", f"-GVARIANT={variant}", f"-I{TESTBENCH}",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--x-assign", "unique", "--x-initial", "unique", "-O2", "-CFLAGS", "-O1",
               "-o", "Vtb_top"]
    if netlist:
        options += ["-I" + str(netlist["include"]), "-Wno-MULTIDRIVEN", "-Wno-MODDUP", "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN",
                    "--unroll-count", "256",
                    "--output-groups", "24"]
    if coverage:
        options.append("--coverage-line")

    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest.update(version.encode())
    digest.update(" ".join(options).encode())
    for path in sources + includes:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    key = digest.hexdigest()[:16]
    obj = BUILD / f"obj_{flavour}{variant}_{key}"
    binary = obj / "Vtb_top"

    # one build per variant at a time, so runs side by side share it
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / f"build_{flavour}{variant}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(obj, binary, variant, flavour, options, jobs, sources)


def build_locked(obj, binary, variant, flavour, options, jobs, sources):
    if binary.exists():
        say(f"using cached build {obj.name}")
        return binary

    # keep one build per variant
    for old in BUILD.glob(f"obj_{flavour}{variant}_*"):
        shutil.rmtree(old, ignore_errors=True)
    say(f"building {obj.name} from {len(sources)} files")
    started = time.time()
    obj.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *options, "--Mdir", str(obj), "-j", str(jobs), *map(str, sources)]
    log = obj / "build.log"
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        lines = log.read_text().splitlines()
        errors = [line for line in lines if "%Error" in line] or lines[-20:]
        for line in errors[:30]:
            print(line)
        shutil.rmtree(obj, ignore_errors=True)
        (BUILD / "last_build.log").write_text("\n".join(lines) + "\n")
        fail(f"Verilator build failed, log in {BUILD / 'last_build.log'}")
    say(f"build took {time.time() - started:.0f} s")
    return binary


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run the top-level testbench against the model")
    parser.add_argument("--variant", choices=VARIANTS, required=True)
    parser.add_argument("--case", help="scene in tests/cases, short_tilted unless the test sets it")
    parser.add_argument("--rows", type=int, help="matching rows per frame, 24 unless the test sets it")
    parser.add_argument("--frames", type=int)
    parser.add_argument("--test", choices=TESTS, default="stream")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tckd-ns", type=float, default=1.0, help="HyperRAM CK to data delay, 1 to 7 ns")
    parser.add_argument("--stall", type=int, default=2, help="host stall chance per cycle, percent")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, for trying a local change")
    parser.add_argument("--extra", action="append", default=[], help="extra SystemVerilog file, e.g. a probe")
    parser.add_argument("--quiet", action="store_true", help="report IR rows only on failure")
    parser.add_argument("--stub", action="store_true", help="use the stand-in top in build/top/stub")
    parser.add_argument("--stub-corrupt", type=int, default=-1, help="word that the stand-in top corrupts")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg, e.g. +limit_us=9000")
    parser.add_argument("--netlist", type=Path, help="linked netlist to simulate in place of the RTL, "
                        "e.g. build/synth/range/linked.json")
    parser.add_argument("--model", action="append", default=[], help="extra cell model for --netlist")
    parser.add_argument("--coverage", action="store_true", help="collect line coverage of the RTL")
    parser.add_argument("--work", type=Path, default=BUILD, help="folder for builds and runs")
    args = parser.parse_args()

    segments = SEGMENTS.get(args.test)
    if segments and (args.frames or (args.rows and args.test not in ROWS_FREE)):
        fail(f"the {args.test} test sets its own rows and frames")
    if args.test in ROWS_FIXED and args.rows not in (None, ROWS_FIXED[args.test]):
        fail(f"the {args.test} test runs {ROWS_FIXED[args.test]} rows only")
    if segments and args.rows:
        segments = [(args.rows, count, disabled) for _, count, disabled in segments]
    args.case = args.case or CASES.get(args.test, "short_tilted")
    args.rows = args.rows or (segments[0][0] if segments else ROWS.get(args.test, 24))
    if not 16 <= args.rows <= 480:
        fail("--rows must be 16 to 480")
    if not 1.0 <= args.tckd_ns <= 7.0:
        fail("--tckd-ns must be 1 to 7")
    variant = VARIANTS[args.variant]
    frames = sum(segment[1] for segment in segments) if segments else args.frames or FRAMES[args.test]
    started = time.time()
    BUILD = args.work.resolve()
    if args.netlist and (args.stub or args.coverage):
        fail("--netlist does not combine with --stub or --coverage")

    # model outputs
    name = f"{args.variant}_{'stub' if args.stub else args.case}_{args.rows}_{args.test}"
    name += f"_s{args.seed}_st{args.stall}_t{round(args.tckd_ns * 1000)}"
    name += "_netlist" if args.netlist else "_cov" if args.coverage else ""
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    say(f"{args.test} test, {args.variant}, case {args.case}, {args.rows} rows, {frames} frames, output in {out}")
    if args.stub:
        settings = make_stub_inputs(variant, args.rows, frames, out, args.seed)
    else:
        settings = make_model_inputs(args.variant, args.case, args.rows, frames,
                                     args.test in ("bad_crc", "erased"), out, segments)
    if segments and len({segment[0] for segment in segments}) > 1:
        settings["frame_rows"] = ",".join(str(rows) for rows, count, _ in segments for _ in range(count))

    # spoil the reference for the boot tests
    image = bytearray((out / "flash.bin").read_bytes())
    if args.test == "bad_crc":
        image[32 + len(image) // 2] ^= 0x01
    if args.test == "erased":
        image = bytearray(b"\xff" * len(image))
    (out / "flash.bin").write_bytes(image)

    netlist = prepare_netlist(args.netlist, args.model) if args.netlist else None
    binary = build(variant, args.stub, args.jobs, args.rtl.resolve(), args.extra, netlist, args.coverage)

    # simulate
    plusargs = [f"+test={args.test}", f"+rows={args.rows}", f"+frames={frames}",
                f"+sensor_file={out / 'sensor.raw'}", f"+flash_image={out / 'flash.bin'}",
                f"+flash_base={FLASH_BASE:x}", f"+expected={out / 'expected.bin'}",
                f"+hram_tckd_ps={round(args.tckd_ns * 1000)}", f"+seed={args.seed}",
                f"+txe_stall_pct={args.stall}", f"+rxf_stall_pct={args.stall}",
                f"+verbose={0 if args.quiet else 1}",
                f"+verilator+seed+{args.seed}", "+verilator+rand+reset+0"]
    plusargs += [f"+{key}={value}" for key, value in settings.items()]
    if args.stub_corrupt >= 0:
        plusargs.append(f"+stub_corrupt={args.stub_corrupt}")
    plusargs += args.plusarg
    if args.coverage:
        plusargs.append(f"+verilator+coverage+file+{out / 'coverage.dat'}")
    say("simulating: " + binary.name + " " + " ".join(plusargs))

    summary = None
    sim_started = time.time()
    with open(out / "sim.log", "w") as log:
        # Line buffering keeps the progress report live through the pipe
        launcher = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
        process = subprocess.Popen([*launcher, str(binary), *plusargs], cwd=out, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            print(line, end="", flush=True)
            log.write(f"[{time.time() - sim_started:7.1f} s] {line}")
            match = re.fullmatch(r"(\d+) passed, (\d+) failed\s*", line)
            if match:
                summary = (int(match[1]), int(match[2]))
        code = process.wait()

    say(f"simulation took {time.time() - sim_started:.0f} s, whole run {time.time() - started:.0f} s")
    if summary is None:
        fail(f"simulation ended (exit code {code}) without a summary line")
    passed, failed = summary
    if code != 0 and failed == 0:
        failed = 1
        say(f"simulation exit code {code}")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(0 if failed == 0 and code == 0 else 1)


# Gate-level sources: the netlist, its wrapper and a model for every cell type
def prepare_netlist(json_path, models):
    sys.path.insert(0, str(ROOT / "tests" / "netlist"))
    import netlist

    try:
        verilog, wrapper, summary = netlist.prepare(json_path, BUILD / "netlist" / json_path.resolve().parent.name)
        files, library = netlist.models(summary["cells"], models, "verilator")
    except netlist.NetlistError as error:
        fail(str(error))
    cells = sum(summary["cells"].values())
    say(f"netlist {json_path}: {cells} cells of {len(summary['cells'])} types")
    return {"files": [verilog, wrapper, *files], "include": library}


if __name__ == "__main__":
    main()
