import random

import pytest

from skb_model import BEAT_BYTES, ModelError, SkipBuffer, sum_beat

FULL_STORE = [64] * 4


def dense(count, seed):
    generator = random.Random(seed)
    return [bytes(generator.randrange(1, 256) for _ in range(BEAT_BYTES)) for _ in range(count)]


def mixed(count, seed):
    generator = random.Random(seed)
    return [bytes(generator.choice([0, 0, generator.randrange(256)]) for _ in range(BEAT_BYTES)) for _ in range(count)]


def expected(skips, activations, scale, shift):
    return [sum_beat(skip, activation, scale, shift) for skip, activation in zip(skips, activations)]


def segments(dense_beats):
    return -(-dense_beats * 18 // 256)


# RESIDENT TENSORS

def test_resident_round_trip():
    buffer = SkipBuffer()
    buffer.configure(3, producer=1, consumer=8, scale=77, shift=6)
    skips = mixed(300, 1)
    activations = mixed(300, 2)
    buffer.write(3, skips)
    assert buffer.state(3) == "RESIDENT"
    assert buffer.free != FULL_STORE

    assert buffer.read(3, activations) == expected(skips, activations, 77, 6)
    assert buffer.state(3) == "FREE"
    assert buffer.free == FULL_STORE
    assert buffer.traffic == []
    assert not buffer.flits
    assert buffer.free_register() == 0x40404040


def test_layers_latch_at_write_and_scale_at_read():
    buffer = SkipBuffer()
    buffer.configure(0, consumer=9)
    buffer.configure(1, consumer=5)
    skips = dense(128, 3)
    buffer.write(0, skips)
    buffer.write(1, dense(128, 4))
    buffer.configure(0, consumer=1, scale=2, shift=1)

    buffer.write(2, dense(128 * 6, 5))
    assert buffer.spilled_tags() == [0]

    activations = dense(128, 6)
    assert buffer.read(0, activations) == expected(skips, activations, 2, 1)


# EVICTION

def test_eviction_takes_largest_consumer_lowest_tag():
    assert segments(128) == 9
    buffer = SkipBuffer()
    for tag, consumer in enumerate([3, 9, 9, 4, 5, 6, 7]):
        buffer.configure(tag, consumer=consumer)
        buffer.write(tag, dense(128, tag))
    assert buffer.free == [1] * 4

    buffer.write(7, dense(128, 7))
    assert buffer.spilled_tags() == [1]
    assert buffer.traffic == [("spill", 1, (72, 72, 72, 72))]
    assert buffer.flits == {"SPILL_LINE": 288, "SPILL_END": 1}
    assert buffer.state(1) == "SPILLED"
    assert buffer.free == [1] * 4

    buffer.write(8, dense(20, 8))
    assert buffer.spilled_tags() == [1, 2]


def test_demand_refetch_returns_the_spilled_data():
    buffer = SkipBuffer()
    buffer.configure(0, consumer=7, scale=255, shift=9)
    buffer.configure(1, consumer=9)
    skips = dense(128, 10)
    buffer.write(0, skips)
    buffer.write(1, dense(800, 11))
    assert buffer.spilled_tags() == [0]

    # Tag 1 is evicted for the refetch and lies outside the prefetch window.
    activations = dense(128, 12)
    assert buffer.read(0, activations) == expected(skips, activations, 255, 9)
    assert ("fetch", 0, "demand", (72, 72, 72, 72)) in buffer.traffic
    assert buffer.spilled_tags() == [0, 1]
    assert buffer.flits["FETCH_HDR"] == 1
    assert buffer.flits["FETCH_LINE"] == 288
    assert buffer.memory[(0, 2, 71)] != 0


def test_demand_refetch_evicts_the_farthest_resident_tag():
    # Y at layer 13 evicts X at layer 12, the farthest RESIDENT tag, because the decoder waits for Y.
    buffer = SkipBuffer()
    x, y, z = 0, 1, 2
    buffer.configure(x, consumer=12)
    buffer.configure(y, consumer=13)
    buffer.configure(z, consumer=11)
    buffer.write(x, dense(128, 20))
    skips = dense(128, 21)
    buffer.write(y, skips)
    buffer.write(z, dense(768, 22))
    assert buffer.spilled_tags() == [y]
    assert buffer.free == [1] * 4

    activations = dense(128, 23)
    assert buffer.read(y, activations) == expected(skips, activations, 0, 0)
    assert buffer.spilled_tags() == [y, x]
    assert buffer.state(x) == "SPILLED"
    assert buffer.state(z) == "RESIDENT"


def test_demand_refetch_evicts_the_later_tag_first():
    buffer = SkipBuffer()
    x, y, w = 0, 1, 2
    buffer.configure(x, consumer=12)
    buffer.configure(y, consumer=13)
    buffer.configure(w, consumer=5)
    skips = dense(128, 30)
    buffer.write(x, skips)
    buffer.write(w, dense(60 * 256 // 18, 31))
    assert buffer.spilled_tags() == [x]
    buffer.write(y, dense(buffer.free[0] * 256 // 18, 32))
    assert buffer.free == [0] * 4

    activations = dense(128, 33)
    assert buffer.read(x, activations) == expected(skips, activations, 0, 0)
    # The farthest tag goes first, and the nearer one only when the store is still short.
    assert buffer.spilled_tags() == [x, y, w]


def test_demand_refetch_evicts_an_earlier_tag_rather_than_wait():
    # With only a later-layer victim allowed, this read deadlocked: tag 1 fills the store and no segment is ever freed.
    buffer = SkipBuffer()
    skips = dense(500, 40)
    buffer.write(0, skips)
    buffer.write(1, dense(910, 41))
    assert buffer.spilled_tags() == [0]
    assert buffer.free == [0] * 4

    activations = dense(500, 42)
    assert buffer.read(0, activations) == expected(skips, activations, 0, 0)
    assert buffer.spilled_tags() == [0, 1]


# PREFETCH

def test_prefetch_reserves_all_or_nothing():
    buffer = SkipBuffer()
    buffer.configure(0, consumer=5)
    buffer.configure(1, consumer=3)
    skips = [beat[:16] + bytes(48) for beat in dense(128, 50)]
    buffer.write(0, skips)
    buffer.write(1, dense(60 * 256 // 18, 51))
    assert buffer.spilled_tags() == [0]
    assert buffer.free == [4] * 4

    # Slice 0 lacks room while the other three have it.
    buffer.set_layer(3, 1)
    assert buffer.flits["FETCH_HDR"] == 0
    buffer.set_layer(3, 2)
    assert buffer.traffic[-1] == ("prefetch_refused", 0, (72, 8, 8, 8))
    assert buffer.state(0) == "SPILLED"
    assert buffer.free == [4] * 4
    assert "FETCH_LINE" not in buffer.flits

    buffer.read(1, dense(60 * 256 // 18, 52))
    assert buffer.traffic[-1] == ("fetch", 0, "prefetch", (72, 8, 8, 8))
    assert buffer.state(0) == "RESIDENT"
    assert buffer.free == [55, 63, 63, 63]

    activations = dense(128, 53)
    assert buffer.read(0, activations) == expected(skips, activations, 0, 0)
    assert buffer.flits["FETCH_HDR"] == 2


def test_prefetch_takes_smallest_consumer_in_window():
    buffer = SkipBuffer()
    for tag, consumer in [(0, 6), (1, 4), (2, 20), (4, 3)]:
        buffer.configure(tag, consumer=consumer)
        buffer.write(tag, dense(128, 60 + tag))
    buffer.write(3, dense(910, 63))
    assert buffer.spilled_tags() == [2, 0, 1, 4]

    buffer.read(3, dense(910, 64))
    buffer.set_layer(4, 2)
    fetched = [event[1] for event in buffer.traffic if event[0] == "fetch"]
    assert fetched == [1, 0]
    assert buffer.state(2) == "SPILLED"
    assert buffer.state(4) == "SPILLED"


# LARGER THAN THE STORE

def test_tensor_larger_than_the_store():
    buffer = SkipBuffer()
    buffer.configure(2, consumer=1)
    buffer.configure(5, consumer=9, scale=3, shift=2)
    buffer.write(2, dense(100, 70))
    skips = dense(1800, 71)
    buffer.write(5, skips)

    assert buffer.spilled_tags() == [2, 5]
    assert buffer.state(5) == "SPILLED"
    assert buffer.headers[5] == (1013, 1013, 1013, 1013)
    heads = [event for event in buffer.traffic if event[0] == "head_spill"]
    assert len(heads) == 4 * (127 - 64)
    assert [event[3] for event in heads if event[2] == 0] == list(range(0, 63 * 8, 8))
    assert buffer.flits["SPILL_LINE"] == 4 * (57 + 1013)
    assert buffer.free == FULL_STORE

    activations = dense(1800, 72)
    assert buffer.read(5, activations) == expected(skips, activations, 3, 2)
    assert buffer.flits["FETCH_LINE"] == 4 * 1013
    assert buffer.free == FULL_STORE


def test_one_dense_slice_spills_its_head_at_beat_911():
    buffer = SkipBuffer()
    zero = bytes(16)
    generator = random.Random(80)
    skips = [bytes(generator.randrange(1, 256) for _ in range(16)) + zero * 3 for _ in range(1000)]
    buffer.write(0, skips)

    heads = [event for event in buffer.traffic if event[0] == "head_spill"]
    assert heads[0] == ("head_spill", 0, 0, 0, 910)
    assert {event[2] for event in heads} == {0}
    assert buffer.headers[0] == (563, 63, 63, 63)
    activations = dense(1000, 81)
    assert buffer.read(0, activations) == expected(skips, activations, 0, 0)


def test_800_beats_with_one_dense_slice_stay_resident():
    buffer = SkipBuffer()
    zero = bytes(16)
    buffer.write(0, [bytes(range(1, 17)) + zero * 3] * 800)
    assert buffer.state(0) == "RESIDENT"
    assert buffer.free == [64 - 57, 64 - 7, 64 - 7, 64 - 7]


# ERRORS AND RESET

def test_free_tag_reads_zero_skip():
    buffer = SkipBuffer()
    buffer.configure(4, scale=255)
    activations = mixed(5, 90)
    assert buffer.read(4, activations) == activations
    assert buffer.errors == {"free_tag"}


def test_extra_decoder_beats_use_zero_skip():
    buffer = SkipBuffer()
    buffer.configure(0, scale=1)
    skips = mixed(10, 91)
    activations = mixed(12, 92)
    buffer.write(0, skips)
    sums = buffer.read(0, activations)
    assert sums[:10] == expected(skips, activations, 1, 0)
    assert sums[10:] == activations[10:]
    assert buffer.errors == {"beats"}


def test_short_decoder_tensor_frees_the_tag():
    buffer = SkipBuffer()
    skips = mixed(40, 93)
    activations = mixed(5, 94)
    buffer.write(0, skips)
    assert buffer.read(0, activations) == expected(skips, activations, 0, 0)
    assert buffer.errors == {"beats"}
    assert buffer.state(0) == "FREE"
    assert buffer.free == FULL_STORE


def test_encoder_waits_on_a_busy_tag():
    buffer = SkipBuffer()
    buffer.write(0, mixed(4, 95))
    with pytest.raises(ModelError):
        buffer.write(0, mixed(4, 96))


def test_reset_frees_every_tag():
    buffer = SkipBuffer()
    buffer.write(0, dense(500, 97))
    buffer.write(1, dense(910, 98))
    buffer.read(7, mixed(1, 99))
    buffer.reset()
    assert all(buffer.state(tag) == "FREE" for tag in range(32))
    assert buffer.free == FULL_STORE
    assert buffer.errors == set()
    assert buffer.memory == {}
