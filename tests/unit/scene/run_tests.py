#!/usr/bin/env python3
# Scene path unit tests

import argparse
import subprocess
import sys
import time
import zlib
from pathlib import Path

import numpy as np

import golden

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "scene"
HERE = Path(__file__).resolve().parent

RTL = [
    "rtl/common/rsld_pkg.sv",
    "rtl/lib/rsld_sync_bit.sv",
    "rtl/lib/rsld_reset_sync.sv",
    "rtl/lib/rsld_pulse_sync.sv",
    "rtl/lib/rsld_bus_sync.sv",
    "rtl/lib/rsld_async_fifo.sv",
    "rtl/core/rsld_capture.sv",
    "rtl/core/rsld_normalize.sv",
    "rtl/core/rsld_keep_reg.sv",
    "rtl/core/rsld_fanout.sv",
    "rtl/core/rsld_scene.sv",
]
BENCH = ["tests/top/sensor_model.sv", "tests/unit/scene/tb_scene_path.sv"]

# drops: (frame, sensor line) pairs; stop: (frame, sensor line, microseconds)
CASES = [
    {"name": "range_drop", "variant": 0, "frames": 3, "rows": 24, "drops": [(1, 7), (2, 30), (2, 31)]},
    {"name": "range_first_line", "variant": 0, "frames": 3, "rows": 24, "drops": [(1, 0)], "load_style": 0},
    {"name": "range_last_line", "variant": 0, "frames": 2, "rows": 20, "drops": [(0, 39)]},
    {"name": "range_pclk_stop", "variant": 0, "frames": 3, "rows": 24, "stop": (1, 20, 20)},
    {"name": "fast_drop", "variant": 1, "frames": 3, "rows": 24, "drops": [(1, 5), (2, 0)], "load_style": 0},
    {"name": "fast_pclk_stop", "variant": 1, "frames": 3, "rows": 24, "stop": (1, 12, 20)},
    {"name": "range_slow_core", "variant": 0, "frames": 2, "rows": 40, "pass_gap": 700},
    {"name": "fast_overrun", "variant": 1, "frames": 2, "rows": 40, "pass_gap": 3000, "overrun": True},
    # scene: a case of tests/cases rendered by the model's scene generator
    {"name": "range_model_scene", "variant": 0, "frames": 2, "rows": 24, "scene": "dropped_line"},
    {"name": "fast_model_scene", "variant": 1, "frames": 2, "rows": 24, "scene": "dropped_line"},
    # reset: (domain 0 pclk / 1 core / 2 usb, microseconds after start, length in microseconds)
    {"name": "range_pclk_reset", "variant": 0, "frames": 3, "rows": 24, "reset": (0, 1700, 3),
     "ids": [0, 1, 0], "cut": [1]},
    {"name": "range_core_reset", "variant": 0, "frames": 3, "rows": 24, "reset": (1, 1700, 3), "cut": [1]},
    {"name": "range_usb_reset", "variant": 0, "frames": 3, "rows": 24, "reset": (2, 1700, 3), "ir_partial": [1]},
    {"name": "fast_core_reset", "variant": 1, "frames": 3, "rows": 24, "reset": (1, 1000, 3), "cut": [1]},
    # ir_stall: the IR reader stops for a while (microseconds after start, length in microseconds)
    {"name": "range_ir_stall", "variant": 0, "frames": 3, "rows": 24, "ir_stall": (1500, 200), "ir_partial": [1]},
    # meet_merger: group loads timed so that the provider's first reads meet the merger's writes,
    # with either load style
    {"name": "range_merger_meet", "variant": 0, "frames": 2, "rows": 24, "meet_merger": True},
    {"name": "fast_merger_meet", "variant": 1, "frames": 2, "rows": 24, "meet_merger": True, "load_style": 0},
]


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"  FAIL {what}", flush=True)
        return ok


def say(message):
    print(message, flush=True)


def make_raw(variant, frames, rows, seed):
    # Speckle with a dark patch (S25 = 0) and a saturated patch (clamped pixels)
    rng = np.random.default_rng(seed)
    lines = 2 * rows if variant == 0 else rows
    width = golden.SENSOR_COLS[variant]
    scale = 2 if variant == 0 else 1
    raw = rng.integers(20, 80, size=(frames, lines, width))
    dots = rng.random((frames, lines, width)) < 0.25
    raw = np.where(dots, rng.integers(300, 1024, size=raw.shape), raw)
    raw[:, 4 * scale:10 * scale, 100 * scale:130 * scale] = 0
    raw[:, 12 * scale:16 * scale, 300 * scale:340 * scale] = 1023
    return raw.astype(np.int64)


def model_scene(case):
    # Render frames with the model's scene generator and take its dropped lines
    sys.path.insert(0, str(ROOT / "model"))
    from rsld.scenes import Scene, load_case
    scene = Scene(load_case(ROOT / "tests" / "cases" / f"{case['scene']}.json"),
                  "range" if case["variant"] == 0 else "fast")
    frames = [scene.scene_raw(index, case["rows"]) for index in range(case["frames"])]
    case["drops"] = [(index, int(line)) for index, (_, present) in enumerate(frames)
                     for line in np.flatnonzero(~present)]
    return np.stack([raw for raw, _ in frames]).astype(np.int64)


def sources(replacements):
    # A file given with --rtl replaces the RTL file of the same name
    by_name = {Path(path).name: Path(path).resolve() for path in replacements}
    unused = set(by_name) - {Path(path).name for path in RTL}
    if unused:
        raise SystemExit(f"--rtl: no RTL file named {', '.join(sorted(unused))}")
    return [str(by_name.get(Path(path).name, ROOT / path)) for path in RTL] + [str(ROOT / path) for path in BENCH]


def build(variant, build_dir, replacements):
    target = build_dir / f"obj_{variant}"
    binary = target / "Vtb_scene_path"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               f"-GVARIANT={variant}", "--top-module", "tb_scene_path", "-Mdir", str(target),
               "-o", "Vtb_scene_path"] + sources(replacements)
    say(f"build: variant {variant} with verilator")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"build: verilator failed for variant {variant}")
    return [str(binary)]


def build_icarus(variant, build_dir, replacements):
    target = build_dir / f"icarus_{variant}.vvp"
    command = ["iverilog", "-g2012", f"-Ptb_scene_path.VARIANT={variant}", "-s", "tb_scene_path",
               "-o", str(target)] + sources(replacements)
    say(f"build: variant {variant} with iverilog")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"build: iverilog failed for variant {variant}")
    return ["vvp", "-n", str(target)]


def run_sim(binary, case, work, raw):
    work.mkdir(parents=True, exist_ok=True)
    pixels = work / "pixels.bin"
    raw.astype("<u2").tofile(pixels)
    args = list(binary) + [f"+sensor_file={pixels}", f"+frames={case['frames']}", f"+rows={case['rows']}",
            f"+out_dir={work}", f"+drift_ppm={case.get('drift', 20000)}", f"+pass_gap={case.get('pass_gap', 0)}",
            f"+load_style={case.get('load_style', 1)}", f"+meet_merger={int(case.get('meet_merger', False))}",
            "+verilator+rand+reset+2", f"+verilator+seed+{7 + len(case['name'])}"]
    if "reset" in case:
        domain, at_us, length_us = case["reset"]
        args += [f"+reset_domain={domain}", f"+reset_at_us={at_us}", f"+reset_len_us={length_us}"]
    if case.get("drops"):
        args.append("+drops=" + ",".join(f"{frame}:{line}" for frame, line in case["drops"]))
    if "ir_stall" in case:
        args += [f"+ir_stall_at_us={case['ir_stall'][0]}", f"+ir_stall_us={case['ir_stall'][1]}"]
    if "stop" in case:
        args += [f"+pclk_stop_frame={case['stop'][0]}", f"+pclk_stop_line={case['stop'][1]}",
                 f"+pclk_stop_us={case['stop'][2]}"]
    say(f"{case['name']}: simulating")
    started = time.time()
    log = open(work / "sim.log", "w")
    process = subprocess.Popen(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    for line in process.stdout:
        log.write(line)
        if line.startswith("tb:") or "frame" in line and line.startswith("sensor:"):
            print("  " + line.rstrip(), flush=True)
    code = process.wait(timeout=3600)
    log.close()
    say(f"{case['name']}: simulation ended with code {code} after {time.time() - started:.0f} s")
    return code


def read_bin(path):
    # Split the binned stream into frame segments
    segments = []
    current = None
    for line in path.read_text().split("\n"):
        if not line:
            continue
        parts = line.split()
        if parts[0] == "A":
            if current is not None:
                current["cut"] = True
                segments.append(current)
            current = None
            continue
        frame, row, col, pixel, replaced, sof = (int(value) for value in parts[1:])
        if sof or current is None or current["frame"] != frame:
            if current is not None:
                segments.append(current)
            current = {"frame": frame, "pixels": [], "cut": False}
        current["pixels"].append((row, col, pixel, replaced))
    if current is not None:
        segments.append(current)
    return segments


def read_norm(path):
    # Normalized pixels in runs, one per frame seen by the scene
    runs = []
    last = None
    for line in path.read_text().split("\n"):
        if not line:
            continue
        frame, tag, row, col, value = (int(v) for v in line.split())
        if (frame, tag) != last:
            runs.append({"frame": frame, "pixels": []})
            last = (frame, tag)
        runs[-1]["pixels"].append((row, col, value))
    return runs


def read_loads(path):
    # Sequencer runs, each with its group loads and how it ended
    runs = []
    for line in path.read_text().split("\n"):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "S":
            runs.append({"frame": int(parts[1]), "loads": {}, "end": None})
        elif parts[0] == "E":
            runs[-1]["end"] = parts[1]
        else:
            p, g = int(parts[2]), int(parts[3])
            lanes = [tuple(int(value) for value in item.split(",")) for item in parts[4:]]
            runs[-1]["loads"][(p, g)] = lanes
    return runs


def read_ir(path, tally):
    # Packets from the bridge side, dropping a partial one cut by a bridge-side reset
    packets = []
    words = []
    for line in path.read_text().split("\n"):
        if line == "R":
            while words and len(words) % 321:
                words.pop()
        elif line:
            words.append(line.split())
    index = 0
    while index < len(words):
        header = int(words[index][0], 16)
        if not tally.check(header >> 24 == golden.IR_ROW, f"IR word {index}: header 0x{header:08x}"):
            return packets
        body = words[index + 1:index + 321]
        ok = len(body) == 320 and all(int(item[1]) == (n == 319) for n, item in enumerate(body))
        if not tally.check(ok, f"IR packet at word {index}: length or last flag"):
            return packets
        packets.append([header] + [int(item[0], 16) for item in body])
        index += 321
    return packets


def ir_runs(packets):
    runs = []
    for packet in packets:
        frame = (packet[0] >> 16) & 0xFF
        if not runs or runs[-1]["frame"] != frame:
            runs.append({"frame": frame, "packets": []})
        runs[-1]["packets"].append(packet)
    return runs


def assign_runs(runs, ids):
    # Match runs, in order, to the sensor frames whose capture numbers they carry
    result = []
    position = 0
    for run in runs:
        while position < len(ids) and ids[position] != run["frame"]:
            position += 1
        result.append(position if position < len(ids) else None)
        position += 1
    return result


def read_events(path):
    events = {"synced": [], "new": [], "abort": 0, "timeout": False, "summary": {}, "probe": {}, "ir_lost": {}}
    for line in path.read_text().split("\n"):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "synced":
            events["synced"].append(int(parts[1]))
        elif parts[0] == "new":
            events["new"].append(int(parts[1]))
        elif parts[0] == "abort":
            events["abort"] += 1
        elif parts[0] == "timeout":
            events["timeout"] = True
        elif parts[0] == "irlost":
            events["ir_lost"][int(parts[1])] = int(parts[2])
        elif parts[0] in ("summary", "probe"):
            events[parts[0]] = {key: int(value) for key, value in (item.split("=") for item in parts[1:])}
    return events


def expected_frames(case, raw):
    variant, rows = case["variant"], case["rows"]
    ids = case.get("ids", list(range(case["frames"])))
    result = []
    for frame in range(case["frames"]):
        lines = raw.shape[1]
        present = np.ones(lines, dtype=bool)
        for drop_frame, drop_line in case.get("drops", []):
            if drop_frame == frame:
                present[drop_line] = False
        binned, replaced = golden.bin_rows(variant, raw[frame], present)
        pixel = golden.normalize(binned, rows)
        ss, _, ds = golden.window_sums(pixel, rows)
        result.append({"present": present, "binned": binned, "replaced": replaced, "pixel": pixel,
                       "ss": ss, "ds": ds,
                       "vectors": golden.group_vectors(variant, pixel, ss, ds, rows),
                       "ir": golden.ir_packets(ids[frame], raw[frame], present) if variant == 0 else []})
    return result


def compare_model(case, raw, expect, tally):
    # Compare the golden values with the project's model where it is present
    sys.path.insert(0, str(ROOT / "model"))
    try:
        from rsld import normalize as model_normalize
        from rsld import packets as model_packets
        from rsld import sensor as model_sensor
    except ImportError as error:
        say(f"{case['name']}: model not importable ({error}), comparison skipped")
        return False
    name = "range" if case["variant"] == 0 else "fast"
    rows = case["rows"]
    failed_before = tally.failed
    for frame, item in enumerate(expect):
        binned, replaced = model_sensor.bin_frame(name, raw[frame], item["present"])
        tally.check(np.array_equal(binned, item["binned"]) and np.array_equal(replaced, item["replaced"]),
                    f"model agreement: binned frame {frame}")
        pixel = model_normalize.normalize(binned, rows)
        tally.check(np.array_equal(pixel, item["pixel"]), f"model agreement: normalized frame {frame}")
        total, _, deviation = model_normalize.window_sums(pixel, rows)
        tally.check(np.array_equal(total, item["ss"]) and np.array_equal(deviation, item["ds"]),
                    f"model agreement: window sums frame {frame}")
        if case["variant"] == 0:
            frame_id = case.get("ids", list(range(case["frames"])))[frame]
            stream = model_packets.ir_stream(frame_id, model_sensor.ir_frame(raw[frame]), item["present"])
            flat = [word for packet in item["ir"] for word in packet]
            tally.check([int(word) for word in stream] == flat, f"model agreement: IR packets frame {frame}")
    agree = tally.failed == failed_before
    say(f"{case['name']}: golden values {'agree' if agree else 'DISAGREE'} with model/rsld "
        "(sensor.bin_frame, normalize.normalize, normalize.window_sums, packets.ir_stream)")
    return True


def check_case(case, work, expect, tally, plant=False):
    rows, variant, frames = case["rows"], case["variant"], case["frames"]
    ids = case.get("ids", list(range(frames)))
    cut = set(case.get("cut", []))
    if "stop" in case:
        cut.add(case["stop"][0])
    if case.get("overrun"):
        cut = set(range(frames))
    ir_partial = cut | set(case.get("ir_partial", []))
    events = read_events(work / "events.txt")
    summary = events["summary"]

    if plant:
        # Corrupt one expected value to show that the comparison catches it.
        key = (10, 3)
        lane = list(expect[0]["vectors"][key][5])
        lane[2] += 1
        expect[0]["vectors"][key][5] = tuple(lane)

    say(f"{case['name']}: checking events")
    tally.check(not events["timeout"], "simulation reached its time limit")
    tally.check(bool(summary), "summary line missing")
    tally.check(summary.get("late_groups", -1) == 0, f"late groups {summary.get('late_groups')}")
    tally.check(summary.get("protocol_errors", -1) == 0, f"protocol errors {summary.get('protocol_errors')}")
    drops = len(case.get("drops", []))
    if case.get("reset", (None,))[0] != 1:
        tally.check(summary.get("lines_replaced", -1) == drops,
                    f"lines_replaced {summary.get('lines_replaced')} expected {drops}")
    tally.check(bool(events["synced"]) and events["synced"][-1] == 1, "capture_synced not high at the end")
    if "stop" in case:
        tally.check(events["synced"].count(0) >= 1 and events["synced"].count(1) >= 2,
                    "capture_synced did not fall and rise again around the PCLK stop")

    say(f"{case['name']}: checking store port use")
    probe = events["probe"]
    if tally.check(bool(probe), "probe line missing"):
        say(f"  provider reads held {probe['provider_holds']} cycles; a pending read had the column of a merger "
            f"read {probe['same_column_read']} times, of a merger data stage {probe['same_column_data']} times "
            f"and of a merger write {probe['same_column_write']} times; {probe['merger_meetings']} loads timed "
            "to the merger")
        tally.check(probe["port_collisions"] == 0, f"{probe['port_collisions']} store reads met a write of their column")
        if case.get("meet_merger"):
            tally.check(probe["same_column_data"] > 0,
                        "no provider read waited on the data stage of its own column, so the hold was not exercised")

    say(f"{case['name']}: checking binned stream")
    segments = read_bin(work / "bin.txt")
    complete = set()
    for segment, frame in zip(segments, assign_runs(segments, ids)):
        if frame is None:
            tally.check(False, f"binned frame {segment['frame']} was never sent")
            continue
        item = expect[frame]
        got = segment["pixels"]
        if frame in cut and not case.get("overrun"):
            ok = all(item["binned"][r, c] == v for r, c, v, _ in got)
            tally.check(ok and len(got) < rows * golden.COLS, f"cut frame {frame}: pixels before the cut")
            continue
        tally.check(not segment["cut"], f"frame {frame} cut unexpectedly")
        order = [(r, c) for r, c, _, _ in got] == [(r, c) for r in range(rows) for c in range(golden.COLS)]
        tally.check(order, f"frame {frame}: {len(got)} pixels or their order")
        if order:
            values = np.array([v for _, _, v, _ in got]).reshape(rows, golden.COLS)
            flags = np.array([f for _, _, _, f in got]).reshape(rows, golden.COLS)[:, 0].astype(bool)
            tally.check(np.array_equal(values, item["binned"]), f"frame {frame}: binned values")
            tally.check(np.array_equal(flags, item["replaced"]), f"frame {frame}: replaced rows")
            complete.add(frame)
    for frame in range(frames):
        if frame not in cut or case.get("overrun"):
            tally.check(frame in complete, f"frame {frame} missing from the binned stream")

    say(f"{case['name']}: checking normalized pixels")
    runs = read_norm(work / "norm.txt")
    seen = set()
    for run, frame in zip(runs, assign_runs(runs, ids)):
        if frame is None:
            tally.check(False, f"normalized pixels of unknown frame {run['frame']}")
            continue
        pixel = expect[frame]["pixel"]
        wrong = [(r, c, v, int(pixel[r, c])) for r, c, v in run["pixels"] if pixel[r, c] != v]
        full = len(run["pixels"]) == (rows - 4) * (golden.COLS - 4)
        tally.check((full or frame in cut) and not wrong,
                    f"frame {frame}: {len(run['pixels'])} normalized pixels, {len(wrong)} differ, first {wrong[:3]}")
        seen.add(frame)
    for frame in range(frames):
        if frame not in cut:
            tally.check(frame in seen, f"frame {frame}: no normalized pixels")

    say(f"{case['name']}: checking group loads")
    runs = read_loads(work / "loads.txt")
    done = set()
    for run, frame in zip(runs, assign_runs(runs, ids)):
        if frame is None:
            tally.check(False, f"sequencer ran unknown frame {run['frame']}")
            continue
        got = run["loads"]
        vectors = expect[frame]["vectors"]
        bad = [key for key in got if got[key] != vectors[key]]
        if frame in cut:
            tally.check(run["end"] == "cut", f"cut frame {frame} ended as {run['end']}")
            tally.check(not bad, f"cut frame {frame}: {len(bad)} of {len(got)} loaded groups differ")
            if not bad:
                say(f"  frame {frame}: cut after {len(got)} group loads, all of them correct")
            continue
        missing = [key for key in vectors if key not in got]
        tally.check(run["end"] == "done" and not missing, f"frame {frame} ended as {run['end']}")
        if bad:
            key = bad[0]
            lanes = [k for k in range(len(vectors[key])) if got[key][k] != vectors[key][k]]
            tally.check(False, f"frame {frame}: {len(bad)} of {len(vectors)} groups differ, first {key} "
                               f"lane {lanes[0]} got {got[key][lanes[0]]} expected {vectors[key][lanes[0]]}")
        else:
            tally.check(True, "")
            say(f"  frame {frame}: {len(vectors)} group loads match")
            done.add(frame)
    for frame in range(frames):
        if frame not in cut:
            tally.check(frame in done, f"frame {frame} not completed by the sequencer")
    if cut and not case.get("reset"):
        tally.check(events["abort"] >= 1, "no scene_abort for the cut frame")

    if variant == 0:
        say(f"{case['name']}: checking IR packets")
        runs = ir_runs(read_ir(work / "ir.txt", tally))
        delivered = set()
        for run, frame in zip(runs, assign_runs(runs, ids)):
            if frame is None:
                tally.check(False, f"IR packets of unknown frame {run['frame']}")
                continue
            want = expect[frame]["ir"]
            got = run["packets"]
            if frame in ir_partial:
                # packets of a cut frame match, except the one whose line was padded
                wanted = {packet[0]: packet for packet in want}
                wrong = [packet for packet in got if wanted.get(packet[0]) != packet]
                tally.check(len(wrong) <= 1 and (not wrong or wrong[0] is got[-1]),
                            f"frame {frame}: {len(wrong)} of {len(got)} IR packets differ")
            else:
                tally.check(got == want, f"frame {frame}: IR packets ({len(got)} of {len(want)})")
            delivered.add(frame)
        for frame in range(frames):
            if frame not in ir_partial:
                tally.check(frame in delivered, f"frame {frame}: no IR packets")

        say(f"{case['name']}: checking IR rows lost per frame")
        headers = {packet[0] for run in runs for packet in run["packets"]}
        table = events["ir_lost"]
        tally.check(sorted(table) == [0, 1, 2, 3], f"lost IR row counts missing ({table})")
        for frame in range(frames):
            # the core keeps the last frame of each number modulo 4
            if any(ids[later] % 4 == ids[frame] % 4 for later in range(frame + 1, frames)):
                continue
            missing = sum(packet[0] not in headers for packet in expect[frame]["ir"])
            lost = table.get(ids[frame] % 4, -1)
            say(f"  frame {frame}: {missing} of {len(expect[frame]['ir'])} IR rows not delivered, "
                f"capture reports {lost} lost")
            # Packets that a usb reset flushes from the FIFO are not counted, nor lines after a cut.
            if frame in ir_partial and "ir_stall" not in case:
                tally.check(0 <= lost <= missing, f"frame {frame}: {lost} IR rows reported lost, {missing} missing")
            else:
                tally.check(lost == missing, f"frame {frame}: {lost} IR rows reported lost, {missing} missing")
        if "ir_stall" in case:
            tally.check(any(table.values()), "the IR stall lost no row")
    else:
        table = events["ir_lost"]
        tally.check(sorted(table) == [0, 1, 2, 3] and not any(table.values()),
                    f"Fast reports lost IR rows or none at all ({table})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", help="run only the named case")
    parser.add_argument("--icarus", action="store_true", help="simulate with Icarus instead of Verilator")
    parser.add_argument("--plant", action="store_true",
                        help="corrupt one expected value and require the check to fail")
    parser.add_argument("--rtl", action="append", default=[],
                        help="use this file in place of the RTL file of the same name")
    parser.add_argument("--out", type=Path, default=BUILD, help="build and run folder")
    args = parser.parse_args()

    cases = [case for case in CASES if not args.case or case["name"] in args.case]
    if args.plant:
        cases = cases[:1]
    if not cases:
        raise SystemExit("no case selected")

    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.rtl:
        say(f"build: {Path(path).name} taken from {path}")
    builder = build_icarus if args.icarus else build
    binaries = {variant: builder(variant, args.out, args.rtl) for variant in sorted({case["variant"] for case in cases})}

    total = Tally()
    results = []
    for case in cases:
        tally = Tally()
        work = args.out / ("runs_icarus" if args.icarus else "runs") / case["name"]
        if "scene" in case:
            raw = model_scene(case)
            say(f"{case['name']}: model scene {case['scene']}, dropped lines {case['drops']}")
        else:
            raw = make_raw(case["variant"], case["frames"], case["rows"], seed=zlib.crc32(case["name"].encode()))
        say(f"{case['name']}: golden values")
        expect = expected_frames(case, raw)
        if not args.plant:
            compare_model(case, raw, expect, tally)
        code = run_sim(binaries[case["variant"]], case, work, raw)
        tally.check(code == 0, f"simulator exit code {code}")
        try:
            check_case(case, work, expect, tally, plant=args.plant)
        except (OSError, ValueError, IndexError) as error:
            tally.check(False, f"result files unreadable: {error}")
        say(f"{case['name']}: {tally.passed} passed, {tally.failed} failed")
        results.append((case["name"], tally.passed, tally.failed))
        total.passed += tally.passed
        total.failed += tally.failed

    say("")
    for name, passed, failed in results:
        say(f"{name:20s} {passed:5d} passed {failed:5d} failed")
    say(f"{'total':20s} {total.passed:5d} passed {total.failed:5d} failed")

    if args.plant:
        caught = total.failed > 0
        say("planted fault caught" if caught else "planted fault NOT caught")
        return 0 if caught else 1
    return 0 if total.failed == 0 and total.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
