# Scene path golden values

import numpy as np

COLS = 640
LANES = {0: 34, 1: 38}
POSITIONS = {0: 160, 1: 120}
SENSOR_COLS = {0: 1280, 1: 640}
IR_ROW = 0xA3


def groups(variant):
    return -(-COLS // LANES[variant])


def bin_rows(variant, raw, present):
    # Binned frame and replaced-row flags, missing rows copied from the row above
    raw = np.asarray(raw, dtype=np.int64)
    present = np.asarray(present, dtype=bool)
    if variant == 0:
        binned = raw[0::2, 0::2] + raw[0::2, 1::2] + raw[1::2, 0::2] + raw[1::2, 1::2]
        row_ok = present[0::2] & present[1::2]
    else:
        binned = raw * 4
        row_ok = present.copy()
    for row in range(binned.shape[0]):
        if not row_ok[row]:
            binned[row] = binned[row - 1] if row > 0 else 0
    return binned, ~row_ok


def normalize(binned, rows):
    # Normalized 5-bit pixels, written out step by step from the arithmetic definition
    p = np.asarray(binned, dtype=np.int64)[:rows]
    padded = np.zeros((rows + 4, COLS + 4), dtype=np.int64)
    padded[2:rows + 2, 2:COLS + 2] = p
    s25 = np.zeros((rows, COLS), dtype=np.int64)
    for dy in range(5):
        for dx in range(5):
            s25 += padded[dy:dy + rows, dx:dx + COLS]
    out = np.zeros((rows, COLS), dtype=np.int64)
    for y in range(2, rows - 2):
        for x in range(2, COLS - 2):
            s = int(s25[y, x])
            if s == 0:
                continue
            d = 25 * int(p[y, x]) - s
            e = s.bit_length() - 1
            m = s >> (e - 9) if e >= 9 else s << (9 - e)
            t = ((1 << 26) + m) // (2 * m)
            v = (d * t + (1 << (11 + e))) >> (12 + e)
            out[y, x] = max(-16, min(15, v))
    return out


def window_sums(pixel, rows):
    n = np.asarray(pixel, dtype=np.int64)[:rows]
    ss = np.zeros((rows, COLS), dtype=np.int64)
    sss = np.zeros((rows, COLS), dtype=np.int64)
    for y in range(4, rows - 4):
        block_rows = n[y - 4:y + 5]
        col_sum = block_rows.sum(axis=0)
        col_sq = (block_rows * block_rows).sum(axis=0)
        for x in range(4, COLS - 4):
            ss[y, x] = col_sum[x - 4:x + 5].sum()
            sss[y, x] = col_sq[x - 4:x + 5].sum()
    return ss, sss, 81 * sss - ss * ss


def group_vectors(variant, pixel, ss, ds, rows):
    # Expected (enter, leave, sum, dev) per pass, group and lane
    lanes = LANES[variant]
    vectors = {}
    for p in range(rows):
        for g in range(groups(variant)):
            lane_values = []
            for k in range(lanes):
                c = g * lanes + k
                inside = c < COLS
                enter = int(pixel[p, c]) if inside else 0
                leave = int(pixel[p - 9, c]) if inside and p >= 9 else 0
                x, y = c - 4, p - 4
                centre = 0 <= x < COLS and y >= 0
                total = int(ss[y, x]) if centre else 0
                dev = int(ds[y, x]) if centre else 0
                lane_values.append((enter, leave, total, dev))
            vectors[(p, g)] = lane_values
    return vectors


def ir_packets(frame, raw, present):
    # One IR_ROW per delivered line, header then 320 words
    raw = np.asarray(raw, dtype=np.int64) >> 2
    packets = []
    for line in range(raw.shape[0]):
        if not present[line]:
            continue
        quad = raw[line].reshape(-1, 4)
        words = (quad[:, 0] | (quad[:, 1] << 8) | (quad[:, 2] << 16) | (quad[:, 3] << 24)).tolist()
        header = (IR_ROW << 24) | ((frame & 0xFF) << 16) | line
        packets.append([header] + [int(word) for word in words])
    return packets
