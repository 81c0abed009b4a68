#!/usr/bin/env python3
# Lane test chunks

"""Writes the lane testbench's chunks, compressed by the system's liblzma.

Each input is at most 4,096 bytes and becomes one raw LZMA2 stream with a
single LZMA chunk. The files are generated at test time and never committed.
"""

import argparse
import lzma
import os
import random

WORDS = ("lane bank slot row word chunk copy tail fetch window decoder range literal match "
         "distance length state reset probability table stream byte cycle clock the of and to "
         "in is that for it as was with be by on not this are or from at").split()


def text(rng, size):
    out = bytearray()
    while len(out) < size:
        out += rng.choice(WORDS).encode()
        out += b". " if rng.random() < 0.1 else b" "
    return bytes(out[:size])


def runs(rng, size):
    out = bytearray()
    while len(out) < size:
        out += bytes([rng.randrange(4)]) * rng.randrange(1, 300)
    return bytes(out[:size])


def short_periods(rng, size):
    out = bytearray()
    while len(out) < size:
        period = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 9)))
        out += period * rng.randrange(2, 60)
        out += bytes(rng.randrange(256) for _ in range(rng.randrange(0, 6)))
    return bytes(out[:size])


def far_repeats(rng, size):
    block = bytes(rng.randrange(256) for _ in range(600))
    out = bytearray(block)
    while len(out) < size:
        start = rng.randrange(len(out))
        out += out[start:start + rng.randrange(3, 280)]
        out += bytes(rng.randrange(256) for _ in range(rng.randrange(0, 4)))
    return bytes(out[:size])


def records(rng, size):
    out = bytearray()
    number = rng.randrange(1 << 20)
    while len(out) < size:
        number += rng.randrange(1, 40)
        out += number.to_bytes(4, "little") + bytes([rng.randrange(4), 0, 0x5A, rng.randrange(256)])
    return bytes(out[:size])


SOURCES = [text, runs, short_periods, far_repeats, records]
PROPERTIES = [(0, 0, 2), (0, 2, 0), (0, 0, 0), (0, 1, 4), (3, 0, 2), (1, 2, 1), (2, 1, 3), (0, 3, 2)]


def one_chunk(data, lc, lp, pb, preset):
    raw = lzma.compress(data, format=lzma.FORMAT_RAW,
                        filters=[{"id": lzma.FILTER_LZMA2, "preset": preset, "dict_size": 4096,
                                  "lc": lc, "lp": lp, "pb": pb}])
    control = raw[0]
    if control < 0xE0:
        return None
    unpacked = ((control & 0x1F) << 16) + (raw[1] << 8) + raw[2] + 1
    packed_size = (raw[3] << 8) + raw[4] + 1
    if raw[5] != (pb * 5 + lp) * 9 + lc or unpacked != len(data):
        raise SystemExit("make_lane_cases: unexpected chunk header")
    if raw[6 + packed_size:] != b"\x00":
        return None
    return raw[6:6 + packed_size]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the case files")
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    index = []
    stream = bytearray()
    made = 0
    while made < args.count:
        source = SOURCES[made % len(SOURCES)]
        size = 4096 if made % 3 != 2 else rng.randrange(1, 4096)
        lc, lp, pb = PROPERTIES[made % len(PROPERTIES)]
        data = source(rng, size)
        packed = one_chunk(data, lc, lp, pb, rng.choice([1, 6, 9]))
        if packed is None:
            print(f"make_lane_cases: {source.__name__} of {size} bytes stays uncompressed, skipped")
            continue
        index.append((len(stream), len(packed), len(stream) + len(packed), len(data), lc | lp << 2 | pb << 4))
        stream += packed + data
        print(f"make_lane_cases: case {made}: {source.__name__}, {len(data)} bytes in {len(packed)}, "
              f"lc {lc} lp {lp} pb {pb}")
        made += 1

    with open(os.path.join(args.out, "lane_cases.bytes.hex"), "w") as handle:
        for start in range(0, len(stream), 16):
            handle.write(" ".join(f"{byte:02x}" for byte in stream[start:start + 16]) + "\n")
    with open(os.path.join(args.out, "lane_cases.idx.hex"), "w") as handle:
        handle.write(f"{len(index):08x}\n")
        for entry in index:
            for value in entry:
                handle.write(f"{value:08x}\n")
    print(f"make_lane_cases: {len(index)} cases, {len(stream)} bytes")


if __name__ == "__main__":
    main()
