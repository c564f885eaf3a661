#!/usr/bin/env python3
# Compare the output path testbench dumps with the expected frames

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import golden  # noqa: E402

COLS = 640
BORDER_WORD = 1 << 4
IR_WORDS = 321
CORE_MHZ = 90.0

# The first bottom border row starts at the frame end, one row after the last matching row, and
# the paced rows follow one row apart. The margin covers the last flush row (643 cycles), the
# division and the last DEPTH_ROW behind one IR packet at the bridge.
PACED_ROWS = 6
LATENCY_MARGIN_US = 30.0
FILTER_MODES = ["run", "pad", "flush", "finish", "end", "abort"]


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
            return True
        self.failed += 1
        if self.shown < 20:
            print(f"  FAIL {message}")
            self.shown += 1
        return False


def read_peak(path):
    frames, current, events = [], None, []
    counts = None
    after_reset = 0
    with open(path) as handle:
        for line in handle:
            field = line.split()
            if not field:
                continue
            if field[0] == "FS":
                current = {"frame": int(field[1]), "rows": int(field[2]),
                           "reason": int(field[3]), "pixels": [], "close": None, "lands": None}
                frames.append(current)
            elif field[0] == "P":
                current["pixels"].append(tuple(int(value) for value in field[1:]))
            elif field[0] in ("FE", "FA"):
                current["close"] = field[0]
            elif field[0] == "CUT" and current is not None:
                # filter mode, step column and step row when the cut reached the filter
                mode = int(field[1])
                current["lands"] = [FILTER_MODES[mode] if mode < len(FILTER_MODES) else str(mode),
                                    int(field[2]), int(field[3])]
            elif field[0] in ("RE", "RA"):
                events.append((field[0], int(field[1])))
            elif field[0] == "COUNT":
                counts = (int(field[1]), int(field[2]), int(field[3]))
            elif field[0] == "K":
                # counters restart with a core reset
                after_reset = len(frames)
                current = None
    return frames, events, counts, after_reset


def read_out(path):
    # One list of words per stretch between usb resets
    segments = [[]]
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                segments.append([])
                continue
            time, word, last = line.split()
            segments[-1].append((int(time), int(word, 16), int(last)))
    return segments


def split_packets(words, tally, cut_short=False):
    packets, index = [], 0
    lengths = {0xA1: 2, 0xA2: 641, 0xA3: IR_WORDS, 0xA4: 2}
    while index < len(words):
        kind = words[index][1] >> 24
        if not tally.check(kind in lengths, f"word {index}: unknown packet type {kind:#x}"):
            index += 1
            continue
        length = lengths[kind]
        chunk = words[index:index + length]
        if cut_short and index + length > len(words):
            # the packet in flight when the usb side was reset
            break
        lasts = [word[2] for word in chunk]
        tally.check(len(chunk) == length and lasts == [0] * (length - 1) + [1],
                    f"word {index}: packet {kind:#x} length or last flag wrong")
        packets.append({"kind": kind, "header": chunk[0][1],
                        "payload": [word[1] for word in chunk[1:]], "time": chunk[-1][0]})
        index += length
    return packets


def cut_border(reference, pixels, last_row):
    # The last row sent before a cut in the middle of a row is completed with
    # border words from the first pixel whose window reaches past the last
    # pixel that the peak stage emitted, three columns before it.
    seen = sum(1 for row, *_ in pixels if row == last_row)
    sent = last_row - 3
    if seen == 0 or seen == COLS or sent < 0:
        return reference
    rows = [list(line) for line in reference]
    for col in range(max(0, seen - 3), COLS):
        rows[sent][col] = BORDER_WORD
    return rows


def seen_grid(pixels, rows):
    # Pixels that never left the peak stage count as invalid, as in the RTL
    grid = [[(1, 0, 0, 0) for _ in range(COLS)] for _ in range(rows)]
    for row, col, dsub, conf, reason, best in pixels:
        grid[row][col] = (reason, dsub, conf, best)
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected")
    parser.add_argument("peak")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.expected) as handle:
        expected = json.load(handle)["frames"]
    peak_frames, events, counts, after_reset = read_peak(args.peak)
    segments = read_out(args.out)
    tally = Tally()

    # peak stage pixels
    print(f"check: {len(peak_frames)} frames from the peak stage, {len(expected)} expected")
    tally.check(len(peak_frames) == len(expected), "frame count at the peak stage")
    for want, got in zip(expected, peak_frames):
        rows = want["rows"]
        tally.check(got["frame"] == want["frame"] and got["rows"] == rows,
                    f"frame {want['frame']}: start fields {got['frame']} {got['rows']}")
        cut = want["cut"]
        if not want["reset"]:
            tally.check(got["close"] == ("FA" if cut else "FE"), f"frame {want['frame']}: close")
        if not cut and not want["reset"]:
            tally.check(len(got["pixels"]) == rows * COLS,
                        f"frame {want['frame']}: {len(got['pixels'])} pixels")
        for index, pixel in enumerate(got["pixels"]):
            row, col, dsub, conf, reason, _ = pixel
            tally.check((row, col) == divmod(index, COLS), f"pixel {index} at {row},{col}")
            ref = want["pk"][row][col]
            same = reason == ref[0] and (reason != 0 or (dsub == ref[1] and conf == ref[2]))
            tally.check(same, f"frame {want['frame']} pixel {row},{col}: got reason {reason} "
                              f"dsub {dsub} conf {conf}, want {ref}")
        if want.get("lands"):
            tally.check(got["lands"] == want["lands"],
                        f"frame {want['frame']}: cut reached the filter at {got['lands']}, want {want['lands']}")
            print(f"check: frame {want['frame']}: cut reached the filter at step {got['lands']} "
                  f"after pixel {got['pixels'][-1][:2] if got['pixels'] else None}")
        for label, row, col in want["known"]:
            pixel = got["pixels"][row * COLS + col]
            print(f"check: known keys, {label}: dsub {pixel[2]} conf {pixel[3]} reason {pixel[4]}, "
                  f"expected {want['pk'][row][col]}")
    print(f"check: peak stage {tally.passed} passed, {tally.failed} failed")

    # bridge packets
    packets = []
    for number, words in enumerate(segments):
        packets += split_packets(words, tally, cut_short=number < len(segments) - 1)
    if len(segments) > 1:
        print(f"check: {len(segments) - 1} usb resets split the bridge stream")
    ir = [packet for packet in packets if packet["kind"] == 0xA3]
    for number, packet in enumerate(ir):
        sequence = packet["header"] & 0xFFFF
        tally.check(sequence == number, f"IR packet {number} has sequence {sequence}")
        tally.check(packet["payload"] == [(sequence << 16) | i for i in range(1, IR_WORDS)],
                    f"IR packet {number} payload")

    # never two depth packets in a row while IR packets are waiting
    if ir:
        first = packets.index(ir[0])
        last = len(packets) - 1 - packets[::-1].index(ir[-1])
        for index in range(first, last):
            both_depth = packets[index]["kind"] != 0xA3 and packets[index + 1]["kind"] != 0xA3
            tally.check(not both_depth, f"packets {index} and {index + 1} both depth with IR waiting")

    depth = [packet for packet in packets if packet["kind"] != 0xA3]
    sent, current = [], None
    for packet in depth:
        if packet["kind"] == 0xA1:
            current = {"header": packet["header"], "payload": packet["payload"][0], "rows": []}
        elif packet["kind"] == 0xA2:
            if tally.check(current is not None, "DEPTH_ROW outside a frame"):
                current["rows"].append(packet)
        elif packet["kind"] == 0xA4:
            if tally.check(current is not None, "FRAME_END outside a frame"):
                current["end"] = packet
                sent.append(current)
                current = None
    print(f"check: {len(sent)} frames and {len(ir)} IR packets on the bridge")

    end_times = [time for kind, time in events]
    latencies = []
    discarded = 0
    by_number = {frame["header"] >> 16 & 0xFF: frame for frame in sent}
    for index, want in enumerate(expected):
        number = want["frame"]
        frame = by_number.get(number)
        if frame is None:
            print(f"check: frame {number}: not on the bridge")
            tally.check(want["overflow_allowed"] or want["reset"], f"frame {number} missing on the bridge")
            discarded += 1
            continue
        rows = want["rows"]
        header = frame["header"]
        tally.check(header == (0xA1 << 24 | number << 16 | want["variant"] << 12 | rows),
                    f"frame {number}: FRAME_START header {header:08x}")
        tally.check(frame["payload"] == (want["positions"] << 8 | number), f"frame {number}: FRAME_START payload")

        status = frame["end"]["header"] & 0xFFFF
        rows_sent = frame["end"]["payload"][0]
        print(f"check: frame {number}: FRAME_END status {status:#04x}, {rows_sent} of {rows} rows")
        flags = 16 if not want["config"]["depth_enable"] else 0
        lost = want.get("ir_lost", 0)
        if lost:
            flags |= 32 | lost << 6
        reference = want["words"]
        if want["cut"]:
            pixels = peak_frames[index]["pixels"]
            last_row = pixels[-1][0] if pixels else 0
            reference = golden.output_frame(seen_grid(pixels, rows), want["config"])
            reference = cut_border(reference, pixels, last_row)
            tally.check(status == 8 | flags, f"frame {number}: cut status {status:#x}")
            tally.check(rows_sent == max(0, last_row - 2), f"frame {number}: cut rows {rows_sent}")
        elif want["reset"]:
            tally.check(False, f"frame {number}: FRAME_END after a reset")
        elif status & 4:
            discarded += 1
            tally.check(want["overflow_allowed"] and status == 4 | flags,
                        f"frame {number}: overflow status {status:#x}")
            tally.check(rows_sent < rows, f"frame {number}: rows {rows_sent}")
        else:
            tally.check(status == 1 | flags, f"frame {number}: status {status:#x}")
            tally.check(rows_sent == rows, f"frame {number}: rows {rows_sent}")
            if index < len(end_times) and not want["overflow_allowed"]:
                latencies.append((frame["end"]["time"] - end_times[index]) / 1e6)

        tally.check(len(frame["rows"]) == rows_sent, f"frame {number}: row packets")
        for row_number, packet in enumerate(frame["rows"]):
            tally.check(packet["header"] == (0xA2 << 24 | number << 16 | row_number),
                        f"frame {number}: row header {packet['header']:08x}")
            for col, word in enumerate(packet["payload"]):
                tally.check(word == reference[row_number][col],
                            f"frame {number} row {row_number} col {col}: "
                            f"{word:08x} want {reference[row_number][col]:08x}")

    if latencies:
        worst = max(latencies)
        limit = PACED_ROWS * expected[0]["row_cycles"] / CORE_MHZ + LATENCY_MARGIN_US
        print(f"check: frame end to FRAME_END out, worst {worst:.1f} us of {limit:.1f} us")
        tally.check(worst <= limit, f"latency {worst:.1f} us")

    if tally.check(counts is not None, "counters missing"):
        if after_reset:
            # only frames after the last core reset count, and none of them may be discarded
            discarded = sum(1 for want in expected[after_reset:] if want["overflow_allowed"])
        tally.check(counts[0] == len(peak_frames) - after_reset, f"frame_count {counts[0]}")
        tally.check(counts[1] == discarded, f"frames_discarded {counts[1]} want {discarded}")
        rows_out = sum(len(frame["rows"]) for frame in sent)
        if len(segments) == 1 and not after_reset:
            tally.check(counts[2] == rows_out,
                        f"depth_row_toggle changed {counts[2]} times for {rows_out} rows")
        print(f"check: frame_count {counts[0]}, frames_discarded {counts[1]}, "
              f"depth_row_toggle changes {counts[2]}")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 and tally.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
