import random

import pytest

from skb_model import (
    compress_group, expand_group, header_counts, header_word, line_address, pack, pack_tensor,
    segment_openings, stripe, unpack, unpack_tensor,
)

DENSE = bytes(range(1, 17))
ZERO = bytes(16)


def beat(slice_groups):
    return b"".join(slice_groups)


# GROUPS

def test_dense_group_is_18_bytes():
    packed = compress_group(DENSE)
    assert len(packed) == 18
    assert packed[:2] == b"\xff\xff"
    assert packed[2:] == DENSE


def test_zero_group_is_2_bytes():
    assert compress_group(ZERO) == b"\x00\x00"


def test_mask_low_byte_first():
    group = bytearray(16)
    group[1] = 0x11
    group[9] = 0x99
    assert compress_group(bytes(group)) == bytes([0x02, 0x02, 0x11, 0x99])


def test_expand_round_trip():
    generator = random.Random(1)
    for _ in range(500):
        group = bytes(generator.choice([0, generator.randrange(256)]) for _ in range(16))
        packed = compress_group(group)
        assert len(packed) == 2 + sum(1 for value in group if value)
        assert expand_group(packed, 0) == (group, len(packed))


# LINES

def test_sixteen_dense_groups_fill_nine_lines():
    part = pack([DENSE] * 16)
    assert part.line_count == 9
    assert part.last_line_bytes == 32
    assert part.segment_fills() == [(8, 32), (1, 32)]


def test_stream_byte_order_and_straddle():
    part = pack([DENSE] * 2)
    line = part.lines[0].to_bytes(32, "little")
    assert line[:18] == b"\xff\xff" + DENSE
    assert line[18:32] == b"\xff\xff" + DENSE[:12]
    assert part.lines[1].to_bytes(32, "little")[:4] == DENSE[12:]


def test_tail_of_last_line_is_zero():
    part = pack([DENSE])
    assert part.line_count == 1
    assert part.last_line_bytes == 18
    assert part.lines[0] >> 8 * 18 == 0


def test_unpack_random_groups():
    generator = random.Random(2)
    groups = [bytes(generator.choice([0, 0, generator.randrange(1, 256)]) for _ in range(16)) for _ in range(300)]
    part = pack(groups)
    assert unpack(part.lines, len(groups)) == groups


def test_line_address():
    assert line_address(0, 0) == (0, 0)
    assert line_address(0, 1) == (1, 0)
    assert line_address(0, 7) == (1, 3)
    assert line_address(63, 6) == (0, 255)


def test_header_fields():
    word = header_word([1013, 50, 9216, 1])
    assert word == 1013 | 50 << 14 | 9216 << 28 | 1 << 42
    assert header_counts(word) == (1013, 50, 9216, 1)


# TENSORS

def test_striping_by_channel():
    data = bytes(range(64))
    assert stripe(data)[2] == bytes(range(32, 48))
    with pytest.raises(ValueError):
        stripe(data[:63])


def test_dense_32x32x64_map_exceeds_a_slice():
    parts = pack_tensor([beat([DENSE] * 4)] * 1024)
    assert [part.line_count for part in parts] == [576] * 4
    assert parts[0].segment_count == 72


def test_1800_dense_beats():
    parts = pack_tensor([beat([DENSE] * 4)] * 1800)
    assert [part.line_count for part in parts] == [1013] * 4
    assert [part.segment_count for part in parts] == [127] * 4
    assert parts[0].last_line_bytes == 16


def test_one_dense_slice():
    parts = pack_tensor([beat([DENSE, ZERO, ZERO, ZERO])] * 800)
    assert [part.line_count for part in parts] == [450, 50, 50, 50]
    assert parts[0].segment_count == 57
    assert parts[1].segment_fills()[-1] == (2, 32)


def test_tensor_round_trip():
    generator = random.Random(3)
    beats = [bytes(generator.choice([0, generator.randrange(256)]) for _ in range(64)) for _ in range(100)]
    parts = pack_tensor(beats)
    assert unpack_tensor([part.lines for part in parts], 100) == beats


def test_segment_opening_beats():
    openings = segment_openings([beat([DENSE, ZERO, ZERO, ZERO])] * 1000)
    slice0 = [index for index, k in openings if k == 0]
    assert len(slice0) == 71
    assert slice0[:2] == [0, 14]
    assert slice0[64] == 910
