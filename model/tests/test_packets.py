# Packet stream round trip

import numpy as np
import pytest

from rsld import packets


def test_depth_stream_round_trip():
    print("checking depth packets")
    rng = np.random.default_rng(5)
    words = rng.integers(0, 1 << 32, size=(24, 640), dtype=np.uint64).astype(np.uint32)
    stream = packets.depth_stream(257, 1, words, packets.STATUS_COMPLETE | packets.STATUS_REPLACED)
    assert len(stream) == 2 + 24 * 641 + 2
    assert stream[0] == 0xA1011018 and stream[1] == (120 << 8) | 1
    assert stream[2] == 0xA2010000 and stream[-2] == 0xA4010003 and stream[-1] == 24
    frames = packets.depth_words(packets.parse(stream))
    assert len(frames) == 1
    frame = frames[0]
    assert (frame["rows"], frame["variant"], frame["status"], frame["rows_sent"]) == (24, 1, 3, 24)
    for row in range(24):
        assert frame["words"][row] == [int(value) for value in words[row]]


def test_frame_end_ir_lost():
    print("checking FRAME_END with lost IR rows")
    assert packets.frame_end(4, packets.STATUS_COMPLETE, 24) == [0xA4040001, 24]
    stream = packets.frame_start(4, 0, 24) + packets.frame_end(4, packets.STATUS_COMPLETE, 24, 37)
    assert stream[2] == 0xA4040961
    frame = packets.depth_words(packets.parse(stream))[0]
    assert frame["status"] & packets.STATUS_IR_LOST and frame["ir_lost"] == 37
    assert packets.frame_end(4, 0, 0, 960)[0] & 0xFFFF == 960 << 6 | packets.STATUS_IR_LOST


def test_ir_stream_round_trip():
    print("checking IR packets")
    rng = np.random.default_rng(6)
    ir = rng.integers(0, 256, size=(6, 1280))
    present = np.array([True, True, False, True, True, True])
    stream = packets.ir_stream(3, ir, present)
    parsed = packets.parse(stream)
    assert [packet["low"] for packet in parsed] == [0, 1, 3, 4, 5]
    for packet in parsed:
        assert packet["kind"] == packets.IR_ROW and packet["frame"] == 3
        words = np.array(packet["payload"], dtype=np.int64)
        pixels = np.stack([(words >> shift) & 0xFF for shift in (0, 8, 16, 24)], axis=1).reshape(-1)
        assert np.array_equal(pixels, ir[packet["low"]])


def test_parser_rejects_bad_streams():
    stream = packets.depth_stream(0, 0, np.zeros((16, 640), dtype=np.uint32), 1)
    with pytest.raises(packets.PacketError, match="cut short"):
        packets.parse(stream[:700])
    with pytest.raises(packets.PacketError, match="unknown"):
        packets.parse([0x12345678])
    orphan = packets.parse(stream[2:643])
    with pytest.raises(packets.PacketError, match="outside"):
        packets.depth_words(orphan)
