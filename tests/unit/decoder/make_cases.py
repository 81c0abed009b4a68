#!/usr/bin/env python3
# Decoder unit cases

import argparse
import lzma
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lzma2  # noqa: E402
import workload  # noqa: E402
from encoder import ChunkPlan, LzmaEncoder, StreamEncoder, encode_stream  # noqa: E402
from lzma2 import ERR_DISTANCE, ERR_NONE, ERR_RC_END, ERR_RC_START, LzmaChunkDecoder, LzmaState  # noqa: E402

CHUNK = 4096
WORDS = ("the of and to in is that for it as was with be by on not he this are or his from at which "
         "but have an they you were her she there been one all we their has would when if so no "
         "decoder range probability literal match distance length chunk stream window lane bank "
         "copy reset state byte table slot row cycle clock").split()


class Case:
    def __init__(self, name, packed, unpacked, lc, lp, pb, state_reset=True, reach=0,
                 history=b"", new_stream=True, expected=None, abort_at=0):
        self.name = name
        self.packed = bytes(packed)
        self.unpacked = unpacked
        self.lc = lc
        self.lp = lp
        self.pb = pb
        self.state_reset = state_reset
        self.reach = reach
        self.history = bytes(history)
        self.new_stream = new_stream
        self.expected = expected
        self.abort_at = abort_at
        self.code = None
        self.decisions = 0
        self.direct_bits = 0


# data sets
def text(rng, size):
    out = bytearray()
    while len(out) < size:
        word = rng.choice(WORDS)
        if rng.random() < 0.08:
            word = word.capitalize()
        out += word.encode()
        out += b". " if rng.random() < 0.07 else b" "
    return bytes(out[:size])


def records(rng, size):
    out = bytearray()
    number = rng.randrange(1 << 20)
    while len(out) < size:
        number += rng.randrange(1, 40)
        out += number.to_bytes(4, "little") + bytes([rng.randrange(4), 0, 0x5A, rng.randrange(256)])
    return bytes(out[:size])


def small_alphabet(rng, size):
    return bytes(rng.choice(b"ACGT") for _ in range(size))


def block_repeats(rng, size):
    block = bytes(rng.randrange(256) for _ in range(300))
    out = bytearray()
    while len(out) < size:
        out += block
        if rng.random() < 0.3:
            out += bytes([rng.randrange(256)])
    return bytes(out[:size])


# one LZMA chunk from the system's liblzma
def xz_chunk(data, lc, lp, pb):
    raw = lzma.compress(data, format=lzma.FORMAT_RAW,
                        filters=[{"id": lzma.FILTER_LZMA2, "dict_size": 65536, "lc": lc, "lp": lp, "pb": pb}])
    control = raw[0]
    if control < 0xE0:
        return None
    unpacked = ((control & 0x1F) << 16) + (raw[1] << 8) + raw[2] + 1
    packed_size = (raw[3] << 8) + raw[4] + 1
    properties = raw[5]
    if properties != (pb * 5 + lp) * 9 + lc or unpacked != len(data):
        raise AssertionError("unexpected chunk header")
    packed = raw[6:6 + packed_size]
    if raw[6 + packed_size:] != b"\x00":
        return None
    return packed


# the model's greedy encoder, where liblzma stores the data uncompressed
def model_chunk(data, lc, lp, pb):
    packed, _ = StreamEncoder(data, lc, lp, pb, distance_rule=False).encode_chunk(0, len(data), 0, LzmaState(lc, lp, pb))
    return packed


# symbol scripts through the model's encoder
class Script:
    def __init__(self, lc, lp, pb, history=b"", state=None):
        self.state = state if state is not None else LzmaState(lc, lp, pb)
        self.initial = self.state.copy()
        self.coder = LzmaEncoder(self.state)
        self.out = bytearray(history)
        self.start = len(history)

    @property
    def pos(self):
        return len(self.out) - self.start

    def literal(self, byte):
        previous = self.out[-1] if self.out else 0
        match_byte = None
        if self.state.state >= 7:
            distance = self.state.reps[0] + 1
            match_byte = self.out[-distance] if distance <= len(self.out) else 0
        self.coder.literal(byte, self.pos, previous, match_byte)
        self.out.append(byte)

    def literals(self, data):
        for byte in data:
            self.literal(byte)

    def _copy(self, distance, length):
        for _ in range(length):
            self.out.append(self.out[-distance] if distance <= len(self.out) else 0)

    def match(self, distance, length):
        self.coder.match(distance, length, self.pos)
        self._copy(distance, length)

    def rep(self, index, length):
        distance = self.state.reps[index] + 1
        self.coder.rep(index, length, self.pos)
        self._copy(distance, length)

    def short_rep(self):
        distance = self.state.reps[0] + 1
        self.coder.short_rep(self.pos)
        self._copy(distance, 1)

    def finish(self):
        return self.coder.finish(), bytes(self.out[self.start:])


def build(rng):
    cases = []

    # liblzma chunks over the property range
    properties = [(3, 0, 2), (0, 0, 0), (0, 2, 2), (1, 2, 4), (2, 1, 3), (0, 3, 4), (3, 0, 0), (1, 1, 1), (0, 0, 4)]
    sources = [
        ("text", lambda size: text(rng, size)),
        ("records", lambda size: records(rng, size)),
        ("acgt", lambda size: small_alphabet(rng, size)),
        ("blocks", lambda size: block_repeats(rng, size)),
    ]
    for number, (lc, lp, pb) in enumerate(properties):
        for label, source in sources:
            size = CHUNK if number % 2 == 0 else rng.randrange(600, CHUNK)
            data = source(size)
            packed = xz_chunk(data, lc, lp, pb)
            if packed is None:
                continue
            cases.append(Case("xz-%s-%d%d%d" % (label, lc, lp, pb), packed, len(data), lc, lp, pb, expected=data))
    for label, data in (("zeros", bytes(CHUNK)), ("ones", b"\xff" * 3000), ("ramp", bytes(range(256)) * 16)):
        packed = xz_chunk(data, 3, 0, 2)
        cases.append(Case("xz-" + label, packed, len(data), 3, 0, 2, expected=data))
    for label, data in (("single", b"Q"), ("pair", b"ab"), ("short", b"a short line of text, a short line")):
        cases.append(Case("model-" + label, model_chunk(data, 3, 0, 2), len(data), 3, 0, 2, expected=data))

    # end-of-payload marker from the .lzma format, decoded one byte past the data
    data = text(rng, 900)
    alone = lzma.compress(data, format=lzma.FORMAT_ALONE,
                          filters=[{"id": lzma.FILTER_LZMA1, "dict_size": 65536, "lc": 3, "lp": 0, "pb": 2}])
    cases.append(Case("alone-marker", alone[13:], len(data) + 1, 3, 0, 2, expected=data))

    # random bytes as literals
    data = bytes(rng.randrange(256) for _ in range(3600))
    script = Script(0, 0, 2)
    script.literals(data)
    packed, out = script.finish()
    cases.append(Case("random-literals", packed, len(out), 0, 0, 2, expected=out))

    # rep distances, short reps and matched literals
    script = Script(1, 1, 2)
    script.literals(b"abcdefghijklmnopqrstuvwxyz0123456789")
    for _ in range(60):
        choice = rng.randrange(8)
        if choice == 0:
            script.match(rng.randrange(1, script.pos), rng.randrange(2, 40))
        elif choice in (1, 2, 3, 4):
            script.rep(choice - 1, rng.randrange(2, 30))
        elif choice == 5:
            script.short_rep()
        else:
            script.literals(bytes(rng.randrange(256) for _ in range(rng.randrange(1, 4))))
    script.match(5, 273)
    script.rep(0, 273)
    script.rep(1, 200)
    script.literals(b"end")
    packed, out = script.finish()
    cases.append(Case("script-reps", packed, len(out), 1, 1, 2, expected=out))

    # short reps back to back, so that context replies fall behind
    script = Script(0, 0, 2)
    script.literals(b"run")
    for _ in range(300):
        script.short_rep()
    script.literals(b"out")
    packed, out = script.finish()
    cases.append(Case("script-short-reps", packed, len(out), 0, 0, 2, expected=out))

    # every distance slot and length range, with four chunks of history
    history = text(rng, 4 * CHUNK)
    script = Script(0, 2, 2, history)
    script.literals(b"xyz")
    for slot in range(28):
        if slot < 4:
            value = slot
        else:
            bits = (slot >> 1) - 1
            value = ((2 | (slot & 1)) << bits) + rng.randrange(1 << bits)
        length = rng.choice((2, 3, 5, 9, 10, 17, 18, 100, 273))
        script.match(value + 1, length)
        script.literal(rng.randrange(256))
    script.match(4 * CHUNK, 7)
    packed, out = script.finish()
    cases.append(Case("script-slots", packed, len(out), 0, 2, 2, reach=4, history=history, expected=out))

    # distance beyond the dictionary
    script = Script(0, 0, 2, history)
    script.literals(b"far")
    script.match(16385, 4)
    packed, out = script.finish()
    cases.append(Case("error-distance-16385", packed, len(out), 0, 0, 2, reach=4, history=history, expected=out))

    # rep at the start of the dictionary
    script = Script(0, 0, 0)
    script.rep(0, 3)
    packed, out = script.finish()
    cases.append(Case("error-rep-at-start", packed, 3, 0, 0, 0, expected=out))
    script = Script(3, 0, 2)
    script.short_rep()
    packed, out = script.finish()
    cases.append(Case("error-short-rep-at-start", packed, 1, 3, 0, 2, expected=out))

    # end-of-payload marker as a symbol
    script = Script(0, 0, 2)
    script.literals(b"marker")
    script.match(1 << 32, 2)
    packed, out = script.finish()
    cases.append(Case("error-marker", packed, 9, 0, 0, 2, expected=out[:6]))

    # broken range-coder streams
    data = text(rng, 2000)
    good = xz_chunk(data, 3, 0, 2)
    cases.append(Case("error-first-byte", b"\x01" + good[1:], len(data), 3, 0, 2, expected=data))
    cases.append(Case("error-truncated", good[:-3], len(data), 3, 0, 2, expected=data))
    cases.append(Case("error-trailing-byte", good + b"\x00", len(data), 3, 0, 2, expected=data))
    cases.append(Case("error-unpacked-over", good, len(data) + 1, 3, 0, 2, expected=data))
    cases.append(Case("error-four-bytes", good[:4], len(data), 3, 0, 2, expected=data))
    flipped = bytearray(good)
    flipped[len(good) // 2] ^= 0x10
    cases.append(Case("error-flipped", bytes(flipped), len(data), 3, 0, 2, expected=data))

    # match running past the chunk end
    script = Script(0, 0, 2)
    script.literals(b"abcd")
    script.match(4, 20)
    packed, out = script.finish()
    cases.append(Case("error-match-past-end", packed, 10, 0, 0, 2, expected=out))
    script = Script(0, 0, 2)
    script.literals(b"abcd")
    script.match(4, 8)
    script.rep(0, 12)
    packed, out = script.finish()
    cases.append(Case("error-rep-past-end", packed, 20, 0, 0, 2, expected=out))

    # abort in mid-chunk, then a clean chunk
    data = text(rng, CHUNK)
    packed = xz_chunk(data, 3, 0, 2)
    for abort_at in (3, 120, 252, 700, 2001):
        cases.append(Case("abort-at-%d" % abort_at, packed, len(data), 3, 0, 2, expected=data, abort_at=abort_at))
    cases.append(Case("after-abort", packed, len(data), 3, 0, 2, expected=data))

    # carried state: two chunks of one stream on one lane
    for lc, lp, pb in ((0, 0, 2), (3, 0, 2), (1, 2, 1)):
        data = text(rng, CHUNK) + (block_repeats(rng, 2500) if lc == 1 else text(rng, 2500))
        stream = StreamEncoder(data, lc, lp, pb, distance_rule=False).encode(
            [ChunkPlan(size=CHUNK), ChunkPlan(size=len(data) - CHUNK, state_reset=False)])
        offset = 0
        for number, info in enumerate(stream.chunks):
            if info.control < 0x80:
                raise AssertionError("model wrote an uncompressed chunk")
            start = offset + info.header
            body = stream.data[start:start + info.packed]
            offset = start + info.packed
            out_start = number * CHUNK
            cases.append(Case("carry-%d%d%d-%d" % (lc, lp, pb, number), body, info.unpacked, lc, lp, pb,
                              state_reset=number == 0, reach=number, new_stream=number == 0,
                              expected=data[out_start:out_start + info.unpacked]))

    # carried state that starts the next chunk with a matched literal
    first = Script(0, 0, 2)
    first.literals(text(rng, 4000))
    first.match(1000, CHUNK - first.pos)
    packed, out = first.finish()
    cases.append(Case("carry-matched-0", packed, len(out), 0, 0, 2, expected=out))
    second = Script(0, 0, 2, out, first.state)
    second.literals(b"Zebra")
    second.match(CHUNK, 40)
    second.literals(b"tail")
    packed, tail = second.finish()
    cases.append(Case("carry-matched-1", packed, len(tail), 0, 0, 2, state_reset=False, reach=1,
                      new_stream=False, expected=tail))

    # the first eight chunks of the storage workload, one stream on one lane
    data = workload.generate()[:8 * CHUNK]
    stream = encode_stream(data, 0, 0, 2, distance_rule=True, check=False)
    offset = 0
    for number, info in enumerate(stream.chunks):
        if info.control < 0x80:
            raise AssertionError("model wrote an uncompressed chunk")
        start = offset + info.header
        body = stream.data[start:start + info.packed]
        offset = start + info.packed
        cases.append(Case("workload-%d" % number, body, info.unpacked, 0, 0, 2, reach=min(number, 4),
                          new_stream=number == 0, expected=data[number * CHUNK:(number + 1) * CHUNK]))

    # state reset without dictionary reset: copies into the previous chunk
    data = text(rng, CHUNK) + text(rng, 3000)
    stream = StreamEncoder(data, 0, 0, 2, distance_rule=False).encode(
        [ChunkPlan(size=CHUNK), ChunkPlan(size=len(data) - CHUNK, state_reset=True)])
    first = stream.chunks[0]
    second = stream.chunks[1]
    start = first.header + first.packed + second.header
    body = stream.data[start:start + second.packed]
    tail = data[CHUNK:]
    cases.append(Case("reset-reach-1", body, second.unpacked, 0, 0, 2, reach=1, history=data[:CHUNK], expected=tail))
    cases.append(Case("error-reach-0", body, second.unpacked, 0, 0, 2, reach=0, expected=tail))
    return cases


def annotate(cases):
    """Decode every case with the model, for the expected code and the decision counts."""
    carried = None
    history = b""
    for case in cases:
        if case.new_stream:
            history = case.history
        if case.state_reset:
            carried = LzmaState(case.lc, case.lp, case.pb)
        decoder = LzmaChunkDecoder(case.lc, case.lp, case.pb, carried, strict=False)
        window = history[-case.reach * CHUNK:] if case.reach else b""
        result = decoder.decode(case.packed, case.unpacked, window, position=len(window))
        case.code = result.error
        case.decisions = result.decisions
        case.direct_bits = result.direct_bits
        if case.code == ERR_NONE and result.output != case.expected:
            raise AssertionError("%s: model output differs from the data" % case.name)
        if case.code != ERR_NONE:
            case.expected = result.output
        if case.abort_at == 0:
            history += result.output
        if case.abort_at == 0 and case.code == ERR_NONE:
            history = history[-4 * CHUNK:]


def write(cases, path):
    with open(path, "w") as handle:
        for case in cases:
            history = case.history if case.new_stream else b""
            handle.write("chunk %s %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                case.name, int(case.new_stream), case.unpacked, len(case.packed), case.lc, case.lp, case.pb,
                int(case.state_reset), case.reach, case.code, case.decisions, case.direct_bits,
                len(history), len(case.expected), case.abort_at))
            for block in (history, case.packed, case.expected):
                for start in range(0, len(block), 32):
                    handle.write(" ".join("%02x" % value for value in block[start:start + 32]) + "\n")
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="Write the decoder unit cases.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    print("make_cases: building cases")
    cases = build(rng)
    print("make_cases: decoding %d chunks with the model" % len(cases))
    annotate(cases)
    codes = {}
    for case in cases:
        codes[case.code] = codes.get(case.code, 0) + 1
    write(cases, args.output)
    names = {ERR_NONE: "NONE", ERR_DISTANCE: "DISTANCE", ERR_RC_START: "RC_START", ERR_RC_END: "RC_END"}
    summary = ", ".join("%s %d" % (names.get(code, str(code)), count) for code, count in sorted(codes.items()))
    print("make_cases: wrote %d chunks (%s) to %s" % (len(cases), summary, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
