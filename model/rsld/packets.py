# Bridge packets

import numpy as np

from .config import POSITIONS, VARIANTS

FRAME_START = 0xA1
DEPTH_ROW = 0xA2
IR_ROW = 0xA3
FRAME_END = 0xA4
REG_DATA = 0xB1

COLS = 640
IR_WORDS = 320

STATUS_COMPLETE = 1 << 0
STATUS_REPLACED = 1 << 1
STATUS_OVERFLOW = 1 << 2
STATUS_CUT = 1 << 3
STATUS_DEPTH_DISABLED = 1 << 4
STATUS_IR_LOST = 1 << 5
IR_LOST_SHIFT = 6


class PacketError(Exception):
    pass


def header(kind, frame, low):
    return ((kind & 0xFF) << 24) | ((frame & 0xFF) << 16) | (low & 0xFFFF)


def positions_of(variant):
    return next(POSITIONS[name] for name, number in VARIANTS.items() if number == variant)


def frame_start(frame, variant, rows):
    # The core counts frames in 8 bits, so the payload repeats frame[7:0]
    # after the number of disparity positions.
    return [header(FRAME_START, frame, ((variant & 0xF) << 12) | (rows & 0x1FF)),
            (positions_of(variant) << 8) | (frame & 0xFF)]


def frame_end(frame, status, rows_sent, ir_lost=0):
    # Range reports IR_ROW packets that capture could not queue in bits 15:6, with bit 5.
    if ir_lost:
        status |= STATUS_IR_LOST | (ir_lost & 0x3FF) << IR_LOST_SHIFT
    return [header(FRAME_END, frame, status), rows_sent]


def depth_stream(frame, variant, words, status):
    # FRAME_START, one DEPTH_ROW per row, FRAME_END
    words = np.asarray(words, dtype=np.uint32)
    rows = words.shape[0]
    stream = frame_start(frame, variant, rows)
    for row in range(rows):
        stream.append(header(DEPTH_ROW, frame, row))
        stream.extend(int(value) for value in words[row])
    stream.extend(frame_end(frame, status, rows))
    return stream


def ir_stream(frame, ir, present):
    # One IR_ROW per delivered sensor line, four pixels a word, first pixel in bits 7:0
    ir = np.asarray(ir, dtype=np.int64)
    stream = []
    for line in range(ir.shape[0]):
        if not present[line]:
            continue
        pixels = ir[line].reshape(-1, 4)
        packed = (pixels[:, 0] | (pixels[:, 1] << 8) | (pixels[:, 2] << 16)
                  | (pixels[:, 3] << 24))
        stream.append(header(IR_ROW, frame, line))
        stream.extend(int(value) for value in packed)
    return stream


def parse(stream):
    # Split a word stream into packets, checking lengths and order
    packets = []
    index = 0
    stream = [int(word) for word in stream]
    lengths = {FRAME_START: 1, DEPTH_ROW: COLS, IR_ROW: IR_WORDS, FRAME_END: 1, REG_DATA: 1}
    while index < len(stream):
        word = stream[index]
        kind = word >> 24
        if kind not in lengths:
            raise PacketError(f"word {index}: unknown packet type 0x{kind:02x}")
        length = lengths[kind]
        if index + 1 + length > len(stream):
            raise PacketError(f"word {index}: packet 0x{kind:02x} cut short")
        packet = {"kind": kind, "frame": (word >> 16) & 0xFF, "low": word & 0xFFFF,
                  "payload": stream[index + 1:index + 1 + length]}
        if kind == FRAME_START:
            packet["variant"] = (word >> 12) & 0xF
            packet["rows"] = word & 0x1FF
            packet["positions"] = (packet["payload"][0] >> 8) & 0xFF
        packets.append(packet)
        index += 1 + length
    return packets


def depth_words(packets):
    # Rebuild the output words of each frame from parsed packets
    frames = {}
    current = None
    for packet in packets:
        if packet["kind"] == FRAME_START:
            current = {"frame": packet["frame"], "rows": packet["rows"],
                       "variant": packet["variant"], "positions": packet["positions"], "words": {}}
        elif packet["kind"] == DEPTH_ROW:
            if current is None or packet["frame"] != current["frame"]:
                raise PacketError(f"DEPTH_ROW of frame {packet['frame']} outside its frame")
            current["words"][packet["low"]] = packet["payload"]
        elif packet["kind"] == FRAME_END:
            if current is None or packet["frame"] != current["frame"]:
                raise PacketError(f"FRAME_END of frame {packet['frame']} outside its frame")
            current["status"] = packet["low"]
            current["ir_lost"] = packet["low"] >> IR_LOST_SHIFT
            current["rows_sent"] = packet["payload"][0]
            frames[len(frames)] = current
            current = None
    return [frames[key] for key in sorted(frames)]
