#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field

SLICES = 4
GROUP_BYTES = 16
BEAT_BYTES = SLICES * GROUP_BYTES
LINE_BYTES = 32
SEGMENT_LINES = 8
SEGMENT_BYTES = SEGMENT_LINES * LINE_BYTES
SLICE_SEGMENTS = 64
TAGS = 32
MAX_BEATS = 16383
COUNT_BITS = 14

STATES = ("FREE", "WRITING", "RESIDENT", "SPILLING", "SPILLED", "REFETCHING", "READING")


class ModelError(Exception):
    pass


# COMPRESSION

def group_length(group):
    return 2 + sum(1 for value in group if value)


def compress_group(group):
    if len(group) != GROUP_BYTES:
        raise ValueError(f"a group has {GROUP_BYTES} bytes, not {len(group)}")
    mask = 0
    payload = bytearray()
    for j, value in enumerate(group):
        if value:
            mask |= 1 << j
            payload.append(value)
    return bytes([mask & 0xFF, mask >> 8]) + bytes(payload)


def expand_group(stream, offset):
    mask = stream[offset] | stream[offset + 1] << 8
    position = offset + 2
    group = bytearray(GROUP_BYTES)
    for j in range(GROUP_BYTES):
        if mask >> j & 1:
            group[j] = stream[position]
            position += 1
    return bytes(group), position


# PACKING

@dataclass
class SlicePart:
    lines: list  # 256-bit words, byte m in bits [8m+7:8m]
    size: int  # bytes of compressed stream

    @property
    def line_count(self):
        return len(self.lines)

    @property
    def segment_count(self):
        return -(-len(self.lines) // SEGMENT_LINES)

    @property
    def last_line_bytes(self):
        return self.size - LINE_BYTES * (len(self.lines) - 1)

    def segment_fills(self):
        fills = []
        for first in range(0, self.line_count, SEGMENT_LINES):
            used = min(SEGMENT_LINES, self.line_count - first)
            last = self.last_line_bytes if first + used == self.line_count else LINE_BYTES
            fills.append((used, last))
        return fills


def pack(groups):
    stream = b"".join(compress_group(group) for group in groups)
    padded = stream + bytes(-len(stream) % LINE_BYTES)
    lines = [int.from_bytes(padded[i:i + LINE_BYTES], "little") for i in range(0, len(padded), LINE_BYTES)]
    return SlicePart(lines, len(stream))


def unpack(lines, group_count):
    stream = b"".join(line.to_bytes(LINE_BYTES, "little") for line in lines)
    groups = []
    offset = 0
    for _ in range(group_count):
        group, offset = expand_group(stream, offset)
        groups.append(group)
    return groups


def line_address(segment, line):
    return line % 2, segment << 2 | line >> 1


def header_word(counts):
    return sum(count << COUNT_BITS * k for k, count in enumerate(counts))


def header_counts(word):
    return tuple(word >> COUNT_BITS * k & (1 << COUNT_BITS) - 1 for k in range(SLICES))


# STRIPING

def beat_bytes(value):
    return value.to_bytes(BEAT_BYTES, "little")


def beat_value(beat):
    return int.from_bytes(beat, "little")


def stripe(beat):
    if len(beat) != BEAT_BYTES:
        raise ValueError(f"a beat has {BEAT_BYTES} bytes, not {len(beat)}")
    return [bytes(beat[GROUP_BYTES * k:GROUP_BYTES * (k + 1)]) for k in range(SLICES)]


def pack_tensor(beats):
    groups = [stripe(beat) for beat in beats]
    return [pack(row[k] for row in groups) for k in range(SLICES)]


def unpack_tensor(slice_lines, beat_count):
    columns = [unpack(lines, beat_count) for lines in slice_lines]
    return [b"".join(row) for row in zip(*columns)]


def segment_openings(beats):
    # A slice opens segment n on the beat whose group first passes byte 256n.
    openings = []
    for k in range(SLICES):
        total = 0
        opened = 0
        for index, beat in enumerate(beats):
            total += group_length(beat[GROUP_BYTES * k:GROUP_BYTES * (k + 1)])
            while total > opened * SEGMENT_BYTES:
                openings.append((index, k))
                opened += 1
    return sorted(openings)


# REQUANTIZATION

def to_signed(value):
    return value - 256 if value > 127 else value


def requantize(skip, activation, scale, shift):
    if not (-128 <= skip <= 127 and -128 <= activation <= 127 and 0 <= scale <= 255 and 0 <= shift <= 15):
        raise ValueError("operand out of range")
    product = skip * scale
    rounded = product if shift == 0 else (product + (1 << (shift - 1))) >> shift
    return max(-128, min(127, activation + rounded))


def sum_beat(skip_beat, decoder_beat, scale, shift):
    return bytes(
        requantize(to_signed(skip), to_signed(activation), scale, shift) & 0xFF
        for skip, activation in zip(skip_beat, decoder_beat)
    )


# RESIDENCY

def segments_for(lines):
    return -(-lines // SEGMENT_LINES)


@dataclass
class Tensor:
    state: str = "FREE"
    producer: int = 0
    consumer: int = 0
    beats: int = 0
    lines: list = None  # on-chip copy, per slice
    held: list = field(default_factory=lambda: [0] * SLICES)  # segments per slice
    spilled: list = field(default_factory=lambda: [0] * SLICES)  # head lines already sent


class SkipBuffer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tensors = [Tensor() for _ in range(TAGS)]
        self.config = [(0, 0, 0, 0)] * TAGS
        self.free = [SLICE_SEGMENTS] * SLICES
        self.layer = 0
        self.distance = 0
        self.errors = set()
        self.memory = {}
        self.headers = {}
        self.traffic = []
        self.flits = Counter()

    # REGISTERS

    def configure(self, tag, producer=0, consumer=0, scale=0, shift=0):
        self.config[tag] = (producer, consumer, scale, shift)

    def set_layer(self, layer, distance=0):
        self.layer = layer
        self.distance = distance
        self._prefetch()

    def state(self, tag):
        return self.tensors[tag].state

    def free_register(self):
        return sum(count << 8 * k for k, count in enumerate(self.free))

    def spilled_tags(self):
        return [event[1] for event in self.traffic if event[0] == "spill"]

    # ENCODER

    def write(self, tag, beats):
        tensor = self.tensors[tag]
        if tensor.state != "FREE":
            raise ModelError(f"encoder tag {tag} is {tensor.state}")
        if not 1 <= len(beats) <= MAX_BEATS:
            raise ValueError(f"a tensor has 1 to {MAX_BEATS} beats")
        parts = pack_tensor(beats)
        producer, consumer, _, _ = self.config[tag]
        self.tensors[tag] = tensor = Tensor("WRITING", producer, consumer, len(beats))
        tensor.lines = [part.lines for part in parts]

        for index, k in segment_openings(beats):
            if not self.free[k]:
                victim = self._victim()
                if victim is not None:
                    self._spill(victim)
                else:
                    self._spill_head(tag, k, index)
            self._take(tensor, k)

        # A tensor that lost its head goes out whole at its last beat.
        if any(tensor.spilled):
            self._spill(tag)
        else:
            tensor.state = "RESIDENT"
        self._prefetch()

    # DECODER

    def read(self, tag, decoder_beats):
        tensor = self.tensors[tag]
        _, _, scale, shift = self.config[tag]
        if tensor.state == "FREE":
            self.errors.add("free_tag")
            return [sum_beat(bytes(BEAT_BYTES), beat, scale, shift) for beat in decoder_beats]
        if tensor.state == "SPILLED":
            self._refetch_on_demand(tag)
        elif tensor.state != "RESIDENT":
            raise ModelError(f"decoder tag {tag} is {tensor.state}")
        tensor.state = "READING"

        if len(decoder_beats) != tensor.beats:
            self.errors.add("beats")
        skips = unpack_tensor(tensor.lines, min(len(decoder_beats), tensor.beats))
        skips += [bytes(BEAT_BYTES)] * (len(decoder_beats) - len(skips))
        sums = [sum_beat(skip, beat, scale, shift) for skip, beat in zip(skips, decoder_beats)]

        self._release(tensor)
        tensor.state = "FREE"
        self._prefetch()
        return sums

    # SEGMENTS

    def _take(self, tensor, k):
        self.free[k] -= 1
        tensor.held[k] += 1

    def _release(self, tensor):
        for k in range(SLICES):
            self.free[k] += tensor.held[k]
            tensor.held[k] = 0
        tensor.lines = None

    def _victim(self):
        best = None
        for tag, tensor in enumerate(self.tensors):
            if tensor.state != "RESIDENT":
                continue
            if best is None or tensor.consumer > self.tensors[best].consumer:
                best = tag
        return best

    # SPILL

    def _send_lines(self, tag, k, first, last):
        tensor = self.tensors[tag]
        for line in range(first, last):
            self.memory[(tag, k, line)] = tensor.lines[k][line]
        self.flits["SPILL_LINE"] += last - first

    def _spill_head(self, tag, k, beat):
        tensor = self.tensors[tag]
        if not tensor.held[k]:
            raise ModelError(f"writer of tag {tag} finds nothing to spill in slice {k}")
        first = tensor.spilled[k]
        self._send_lines(tag, k, first, first + SEGMENT_LINES)
        tensor.spilled[k] += SEGMENT_LINES
        tensor.held[k] -= 1
        self.free[k] += 1
        self.traffic.append(("head_spill", tag, k, first, beat))

    def _spill(self, tag):
        tensor = self.tensors[tag]
        tensor.state = "SPILLING"
        for k in range(SLICES):
            self._send_lines(tag, k, tensor.spilled[k], len(tensor.lines[k]))
        counts = tuple(len(lines) for lines in tensor.lines)
        self.headers[tag] = counts
        self.flits["SPILL_END"] += 1
        self.traffic.append(("spill", tag, counts))
        self._release(tensor)
        tensor.spilled = [0] * SLICES
        tensor.state = "SPILLED"

    # REFETCH

    def _fetch_header(self, tag):
        self.flits["FETCH_HDR"] += 1
        return self.headers[tag]

    def _fetch_lines(self, tag, counts):
        self.flits["FETCH_LINE"] += sum(counts)
        return [[self.memory[(tag, k, line)] for line in range(count)] for k, count in enumerate(counts)]

    def _refetch_on_demand(self, tag):
        tensor = self.tensors[tag]
        tensor.state = "REFETCHING"
        counts = self._fetch_header(tag)
        segments = [segments_for(count) for count in counts]

        # A demand refetch may evict any RESIDENT tag, because the decoder waits for it.
        # Evict before reusing a segment that the decoder has read, so these spills are the most the block can make.
        for n in range(max(segments)):
            for k in range(SLICES):
                if n >= segments[k]:
                    continue
                if not self.free[k]:
                    victim = self._victim()
                    if victim is not None:
                        self._spill(victim)
                    elif tensor.held[k]:
                        continue
                    else:
                        raise ModelError(f"refetch of tag {tag} waits for slice {k}, which holds none of its segments")
                self._take(tensor, k)

        tensor.lines = self._fetch_lines(tag, counts)
        self.traffic.append(("fetch", tag, "demand", counts))

    def _prefetch(self):
        while True:
            candidates = [
                (tensor.consumer, tag)
                for tag, tensor in enumerate(self.tensors)
                if tensor.state == "SPILLED" and self.layer <= tensor.consumer <= self.layer + self.distance
            ]
            if not candidates:
                return
            _, tag = min(candidates)
            tensor = self.tensors[tag]
            counts = self._fetch_header(tag)
            segments = [segments_for(count) for count in counts]
            if any(need > free for need, free in zip(segments, self.free)):
                self.traffic.append(("prefetch_refused", tag, counts))
                return

            for k in range(SLICES):
                self.free[k] -= segments[k]
                tensor.held[k] = segments[k]
            tensor.lines = self._fetch_lines(tag, counts)
            tensor.state = "RESIDENT"
            self.traffic.append(("fetch", tag, "prefetch", counts))


# COMMAND LINE

def read_beats(path):
    handle = sys.stdin if path == "-" else open(path)
    with handle:
        words = [line.split("//")[0].strip().replace("_", "") for line in handle]
    return [beat_bytes(int(word, 16)) for word in words if word]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Per-slice packing and sums of one skip tensor.")
    parser.add_argument("encoder", help="encoder beats, one 512-bit hex word a line, or - for stdin")
    parser.add_argument("--decoder", help="decoder beats in the same format")
    parser.add_argument("--scale", type=int, default=1)
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--lines", action="store_true", help="print every packed line")
    options = parser.parse_args(argv)

    beats = read_beats(options.encoder)
    parts = pack_tensor(beats)
    print(f"beats {len(beats)}")
    print("slice  lines  segments  last_bytes")
    for k, part in enumerate(parts):
        print(f"{k:5d}  {part.line_count:5d}  {part.segment_count:8d}  {part.last_line_bytes:10d}")
    print(f"header {header_word(part.line_count for part in parts):064x}")

    if options.lines:
        for k, part in enumerate(parts):
            for n, line in enumerate(part.lines):
                print(f"line {k} {n:4d} {line:064x}")

    if options.decoder:
        decoder = read_beats(options.decoder)
        skips = unpack_tensor([part.lines for part in parts], min(len(beats), len(decoder)))
        skips += [bytes(BEAT_BYTES)] * (len(decoder) - len(skips))
        for skip, activation in zip(skips, decoder):
            print(f"sum {beat_value(sum_beat(skip, activation, options.scale, options.shift)):0128x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
