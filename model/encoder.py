#!/usr/bin/env python3
# LZMA2 encoder of the storage format

import lzma
import math
import sys
from dataclasses import dataclass, field

import lzma2
from lzma2 import (
    ALIGN, CHUNK_BYTES, DICT_BYTES, DIST_SLOT, DIST_SPECIAL, IS_MATCH, IS_REP,
    IS_REP0, IS_REP0_LONG, IS_REP1, IS_REP2, LEN_CHOICE, LEN_CHOICE2, LEN_CODER,
    LEN_HIGH, LEN_LOW, LEN_MID, LITERAL, LzmaState, MOVE_BITS, PROB_BITS,
    REP_LEN_CODER, TOP, in_place_limit, next_state_literal,
)

MATCH_MIN = 2
MATCH_MAX = 273
NICE_LENGTH = 64
CHAIN_DEPTH = 48

# price of a decision in bits, by the probability's top seven bits
PRICE = [-math.log2(((index << 4) + 8) / 2048.0) for index in range(128)]


def bit_price(prob, bit):
    if bit:
        prob = 2048 - prob
    return PRICE[prob >> 4]


class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = 0xFFFFFFFF
        self.cache = 0
        self.cache_size = 1
        self.out = bytearray()
        self.normalizations = 0

    def _shift_low(self):
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            value = self.cache
            while True:
                self.out.append((value + carry) & 0xFF)
                value = 0xFF
                self.cache_size -= 1
                if self.cache_size == 0:
                    break
            self.cache = (self.low >> 24) & 0xFF
        self.cache_size += 1
        self.low = (self.low & 0x00FFFFFF) << 8

    def _normalize(self):
        if self.range < TOP:
            self.range <<= 8
            self._shift_low()
            self.normalizations += 1

    def bit(self, probs, index, bit):
        prob = probs[index]
        bound = (self.range >> PROB_BITS) * prob
        if bit == 0:
            self.range = bound
            probs[index] = prob + (((1 << PROB_BITS) - prob) >> MOVE_BITS)
        else:
            self.low += bound
            self.range -= bound
            probs[index] = prob - (prob >> MOVE_BITS)
        self._normalize()

    def direct(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.range >>= 1
            if (value >> shift) & 1:
                self.low += self.range
            self._normalize()

    def tree(self, probs, base, bits, value):
        node = 1
        for shift in range(bits - 1, -1, -1):
            bit = (value >> shift) & 1
            self.bit(probs, base + node, bit)
            node = (node << 1) | bit

    def reverse_tree(self, probs, base, bits, value):
        node = 1
        for shift in range(bits):
            bit = (value >> shift) & 1
            self.bit(probs, base + node, bit)
            node = (node << 1) | bit

    def length(self, probs, base, pos_state, value):
        if value < 8:
            self.bit(probs, base + LEN_CHOICE, 0)
            self.tree(probs, base + LEN_LOW + pos_state * 8, 3, value)
        elif value < 16:
            self.bit(probs, base + LEN_CHOICE, 1)
            self.bit(probs, base + LEN_CHOICE2, 0)
            self.tree(probs, base + LEN_MID + pos_state * 8, 3, value - 8)
        else:
            self.bit(probs, base + LEN_CHOICE, 1)
            self.bit(probs, base + LEN_CHOICE2, 1)
            self.tree(probs, base + LEN_HIGH, 8, value - 16)

    def finish(self):
        for _ in range(5):
            self._shift_low()
        return bytes(self.out)

    @property
    def consumed(self):
        # bytes that the decoder has read at this point: five to start, one a normalization
        return 5 + self.normalizations


def distance_slot(distance):
    if distance < 4:
        return distance
    top = distance.bit_length() - 1
    return (top << 1) | ((distance >> (top - 1)) & 1)


class LzmaEncoder:
    """Symbol coder of one LZMA chunk. Distances are 1-based, as the lane sees them."""

    def __init__(self, state):
        self.state = state
        self.rc = RangeEncoder()
        self.symbols = []
        self.ends = []
        self.produced = 0

    def _record(self, symbol, count):
        self.produced += count
        self.symbols.append(symbol)
        self.ends.append((self.produced, self.rc.consumed))

    def literal(self, byte, pos, previous, match_byte=None):
        st = self.state
        probs = st.probs
        rc = self.rc
        state = st.state
        rc.bit(probs, IS_MATCH + state * 16 + (pos & ((1 << st.pb) - 1)), 0)
        base = LITERAL + 0x300 * (((pos & ((1 << st.lp) - 1)) << st.lc) + (previous >> (8 - st.lc)))
        symbol = 1
        if state >= 7:
            mismatch = False
            for shift in range(7, -1, -1):
                bit = (byte >> shift) & 1
                if mismatch:
                    rc.bit(probs, base + symbol, bit)
                else:
                    match_bit = (match_byte >> shift) & 1
                    rc.bit(probs, base + 0x100 + (match_bit << 8) + symbol, bit)
                    mismatch = bit != match_bit
                symbol = (symbol << 1) | bit
        else:
            for shift in range(7, -1, -1):
                bit = (byte >> shift) & 1
                rc.bit(probs, base + symbol, bit)
                symbol = (symbol << 1) | bit
        st.state = next_state_literal(state)
        self._record(("lit", byte), 1)

    def match(self, distance, length, pos):
        st = self.state
        probs = st.probs
        rc = self.rc
        state = st.state
        pos_state = pos & ((1 << st.pb) - 1)
        rc.bit(probs, IS_MATCH + state * 16 + pos_state, 1)
        rc.bit(probs, IS_REP + state, 0)
        rc.length(probs, LEN_CODER, pos_state, length - 2)
        st.state = 7 if state < 7 else 10
        value = distance - 1
        slot = distance_slot(value)
        rc.tree(probs, DIST_SLOT + min(length - 2, 3) * 64, 6, slot)
        if slot >= 4:
            direct = (slot >> 1) - 1
            base = (2 | (slot & 1)) << direct
            extra = value - base
            if slot < 14:
                rc.reverse_tree(probs, DIST_SPECIAL + base - slot - 1, direct, extra)
            else:
                rc.direct(extra >> 4, direct - 4)
                rc.reverse_tree(probs, ALIGN, 4, extra & 15)
        reps = st.reps
        reps[3] = reps[2]
        reps[2] = reps[1]
        reps[1] = reps[0]
        reps[0] = value
        self._record(("copy", distance, length), length)

    def rep(self, index, length, pos):
        st = self.state
        probs = st.probs
        rc = self.rc
        state = st.state
        pos_state = pos & ((1 << st.pb) - 1)
        reps = st.reps
        rc.bit(probs, IS_MATCH + state * 16 + pos_state, 1)
        rc.bit(probs, IS_REP + state, 1)
        if index == 0:
            rc.bit(probs, IS_REP0 + state, 0)
            rc.bit(probs, IS_REP0_LONG + state * 16 + pos_state, 1)
        else:
            rc.bit(probs, IS_REP0 + state, 1)
            distance = reps[index]
            if index == 1:
                rc.bit(probs, IS_REP1 + state, 0)
            else:
                rc.bit(probs, IS_REP1 + state, 1)
                rc.bit(probs, IS_REP2 + state, index - 2)
                if index == 3:
                    reps[3] = reps[2]
                reps[2] = reps[1]
            reps[1] = reps[0]
            reps[0] = distance
        rc.length(probs, REP_LEN_CODER, pos_state, length - 2)
        st.state = 8 if state < 7 else 11
        self._record(("copy", reps[0] + 1, length), length)

    def short_rep(self, pos):
        st = self.state
        probs = st.probs
        rc = self.rc
        state = st.state
        pos_state = pos & ((1 << st.pb) - 1)
        rc.bit(probs, IS_MATCH + state * 16 + pos_state, 1)
        rc.bit(probs, IS_REP + state, 1)
        rc.bit(probs, IS_REP0 + state, 0)
        rc.bit(probs, IS_REP0_LONG + state * 16 + pos_state, 0)
        st.state = 9 if state < 7 else 11
        self._record(("copy", st.reps[0] + 1, 1), 1)

    def literal_price(self, byte, pos, previous, match_byte):
        st = self.state
        probs = st.probs
        price = bit_price(probs[IS_MATCH + st.state * 16 + (pos & ((1 << st.pb) - 1))], 0)
        base = LITERAL + 0x300 * (((pos & ((1 << st.lp) - 1)) << st.lc) + (previous >> (8 - st.lc)))
        symbol = 1
        mismatch = st.state < 7
        for shift in range(7, -1, -1):
            bit = (byte >> shift) & 1
            if mismatch:
                price += bit_price(probs[base + symbol], bit)
            else:
                match_bit = (match_byte >> shift) & 1
                price += bit_price(probs[base + 0x100 + (match_bit << 8) + symbol], bit)
                mismatch = bit != match_bit
            symbol = (symbol << 1) | bit
        return price

    def short_rep_price(self, pos):
        st = self.state
        probs = st.probs
        state = st.state
        pos_state = pos & ((1 << st.pb) - 1)
        return (bit_price(probs[IS_MATCH + state * 16 + pos_state], 1)
                + bit_price(probs[IS_REP + state], 1)
                + bit_price(probs[IS_REP0 + state], 0)
                + bit_price(probs[IS_REP0_LONG + state * 16 + pos_state], 0))

    def finish(self):
        return self.rc.finish()

    def in_place_ok(self, packed_size):
        return all(end <= in_place_limit(packed_size, consumed) for end, consumed in self.ends)


def lzma_header(control, unpacked, packed, properties=None):
    size = unpacked - 1
    header = bytearray([control | (size >> 16), (size >> 8) & 0xFF, size & 0xFF,
                        ((packed - 1) >> 8) & 0xFF, (packed - 1) & 0xFF])
    if control >= 0xC0:
        lc, lp, pb = properties
        header.append((pb * 5 + lp) * 9 + lc)
    return bytes(header)


def plain_header(control, unpacked):
    return bytes([control, ((unpacked - 1) >> 8) & 0xFF, (unpacked - 1) & 0xFF])


def match_length(data, a, b, limit):
    count = 0
    while count + 16 <= limit and data[a + count:a + count + 16] == data[b + count:b + count + 16]:
        count += 16
    while count < limit and data[a + count] == data[b + count]:
        count += 1
    return count


@dataclass
class ChunkPlan:
    """Options of one chunk, for test streams. The default is the storage format's chunk."""
    size: int = CHUNK_BYTES
    state_reset: bool = True
    dict_reset: bool = False
    properties: object = None
    plain: bool = False
    literals_only: bool = False
    lzma: bool = False


@dataclass
class ChunkInfo:
    control: int
    unpacked: int
    packed: int
    header: int
    fallback: bool
    symbols: list = field(default_factory=list)


@dataclass
class EncodedStream:
    data: bytes
    chunks: list
    fallbacks: int


class StreamEncoder:
    """Greedy LZMA2 encoder with one step of lazy matching and a hash chain."""

    def __init__(self, data, lc=0, lp=0, pb=2, distance_rule=True, depth=CHAIN_DEPTH):
        if lc + lp > 3 or pb > 4:
            raise ValueError("properties outside the engine's range")
        self.data = bytes(data)
        self.properties = (lc, lp, pb)
        self.distance_rule = distance_rule
        self.depth = depth
        self.heads = {}
        self.pairs = {}
        self.previous = [-1] * len(self.data)
        self.inserted = 0

    def _insert_to(self, end):
        data = self.data
        heads = self.heads
        pairs = self.pairs
        previous = self.previous
        stop = min(end, len(data) - 2)
        for i in range(self.inserted, stop):
            key = data[i:i + 3]
            previous[i] = heads.get(key, -1)
            heads[key] = i
            pairs[data[i:i + 2]] = i
        self.inserted = max(self.inserted, stop)

    def _allowed(self, distance, pos, offset):
        # The storage format takes a source in an earlier chunk only at or
        # before the copy's own chunk offset, so a held read stays rare.
        if distance > min(pos, DICT_BYTES):
            return False
        if self.distance_rule and distance % CHUNK_BYTES > offset:
            return False
        return True

    def _find(self, i, pos, offset, limit):
        """Longest match at data[i] as (length, distance), nearest first on ties."""
        if limit < MATCH_MIN or i + 2 >= len(self.data):
            return 0, 0
        self._insert_to(i)
        data = self.data
        best_length = 1
        best_distance = 0
        candidate = self.heads.get(data[i:i + 3], -1)
        steps = self.depth
        while candidate >= 0 and steps:
            steps -= 1
            distance = i - candidate
            if distance > min(pos, DICT_BYTES):
                break
            if self._allowed(distance, pos, offset) and data[candidate + best_length] == data[i + best_length]:
                length = match_length(data, i, candidate, limit)
                if length > best_length:
                    best_length = length
                    best_distance = distance
                    if length >= min(NICE_LENGTH, limit):
                        break
            candidate = self.previous[candidate]

        # Take a two-byte match only close by, where it is cheap.
        if best_length < 3:
            best_length = 0
            candidate = self.pairs.get(data[i:i + 2], -1)
            if candidate >= 0 and i - candidate < 128 and self._allowed(i - candidate, pos, offset):
                return 2, i - candidate
            return 0, 0
        return best_length, best_distance

    def _rep_lengths(self, i, pos, offset, limit, reps):
        lengths = []
        for rep in reps:
            distance = rep + 1
            if limit >= MATCH_MIN and self._allowed(distance, pos, offset):
                lengths.append(match_length(self.data, i, i - distance, limit))
            else:
                lengths.append(0)
        return lengths

    def encode_chunk(self, start, size, position, state, literals_only=False):
        """Encode data[start:start+size] as one LZMA chunk; `position` counts bytes since the dictionary reset."""
        data = self.data
        coder = LzmaEncoder(state)
        offset = 0
        pending = None
        while offset < size:
            i = start + offset
            pos = position + offset
            limit = min(MATCH_MAX, size - offset)
            previous = data[i - 1] if pos > 0 else 0
            reps = state.reps
            if literals_only:
                match_byte = data[i - reps[0] - 1] if state.state >= 7 else None
                coder.literal(data[i], pos, previous, match_byte)
                offset += 1
                continue

            rep_lengths = self._rep_lengths(i, pos, offset, limit, reps)
            rep_index = max(range(4), key=lambda r: (rep_lengths[r], -r))
            rep_length = rep_lengths[rep_index]
            if pending is not None and pending[0] == i:
                main_length, main_distance = pending[1]
            else:
                main_length, main_distance = self._find(i, pos, offset, limit)
            pending = None

            # long rep or long match
            if rep_length >= NICE_LENGTH or (rep_length >= MATCH_MIN and rep_length >= limit):
                coder.rep(rep_index, rep_length, pos)
                offset += rep_length
                continue
            if main_length >= NICE_LENGTH or (main_length >= MATCH_MIN and main_length >= limit):
                coder.match(main_distance, main_length, pos)
                offset += main_length
                continue

            # rep against match
            if rep_length >= MATCH_MIN and (
                    rep_length + 1 >= main_length
                    or (rep_length + 2 >= main_length and main_distance > 512)
                    or (rep_length + 3 >= main_length and main_distance > 8192)):
                coder.rep(rep_index, rep_length, pos)
                offset += rep_length
                continue

            # lazy step
            if main_length >= MATCH_MIN and offset + 1 < size:
                next_limit = min(MATCH_MAX, size - offset - 1)
                following = self._find(i + 1, pos + 1, offset + 1, next_limit)
                pending = (i + 1, following)
                next_length, next_distance = following
                if next_length > main_length + 1 or (
                        next_length == main_length + 1 and next_distance <= 4 * main_distance) or (
                        next_length == main_length and next_distance < main_distance // 16):
                    main_length = 0

            if main_length >= MATCH_MIN:
                coder.match(main_distance, main_length, pos)
                offset += main_length
                continue

            # literal or short rep
            distance = reps[0] + 1
            match_byte = data[i - distance] if distance <= min(pos, DICT_BYTES) else 0
            literal_match_byte = match_byte if state.state >= 7 else None
            if (distance <= min(pos, DICT_BYTES) and self._allowed(distance, pos, offset)
                    and data[i] == match_byte
                    and coder.short_rep_price(pos) < coder.literal_price(data[i], pos, previous, match_byte)):
                coder.short_rep(pos)
            else:
                coder.literal(data[i], pos, previous, literal_match_byte)
            offset += 1
        packed = coder.finish()
        return packed, coder

    def encode(self, plan=None, check=True):
        """Write the stream. `plan` lists ChunkPlan entries; by default every chunk is a 4 KiB state-reset chunk."""
        data = self.data
        if plan is None:
            plan = []
            start = 0
            while start < len(data):
                plan.append(ChunkPlan(size=min(CHUNK_BYTES, len(data) - start)))
                start += CHUNK_BYTES
        if sum(entry.size for entry in plan) != len(data):
            raise ValueError("chunk plan does not cover the data")

        out = bytearray()
        infos = []
        fallbacks = 0
        start = 0
        position = 0
        properties = self.properties
        need_dict_reset = True
        need_properties = True
        state = None
        for number, entry in enumerate(plan):
            dict_reset = need_dict_reset or entry.dict_reset
            if dict_reset:
                position = 0
            chunk_properties = entry.properties or properties
            new_properties = need_properties or dict_reset or chunk_properties != properties
            state_reset = entry.state_reset or new_properties or state is None

            # LZMA attempt
            packed = None
            if not entry.plain:
                trial = LzmaState(*chunk_properties) if state_reset else state.copy()
                packed, coder = self.encode_chunk(start, entry.size, position, trial, entry.literals_only)
                header = 6 if need_properties or dict_reset or chunk_properties != properties else 5
                if (len(packed) > CHUNK_BYTES or not coder.in_place_ok(len(packed))
                        or (header + len(packed) > 3 + entry.size and not entry.lzma)):
                    packed = None
                    fallbacks += 1

            # uncompressed chunk
            if packed is None:
                control = 0x01 if dict_reset else 0x02
                out += plain_header(control, entry.size)
                out += data[start:start + entry.size]
                infos.append(ChunkInfo(control, entry.size, entry.size, 3, not entry.plain))
                if dict_reset:
                    need_properties = True
                need_dict_reset = False

            # LZMA chunk
            else:
                if dict_reset:
                    control = 0xE0
                elif new_properties:
                    control = 0xC0
                elif state_reset:
                    control = 0xA0
                else:
                    control = 0x80
                header = lzma_header(control, entry.size, len(packed), chunk_properties)
                out += header
                out += packed
                infos.append(ChunkInfo(control, entry.size, len(packed), len(header), False, coder.symbols))
                state = trial
                properties = chunk_properties
                need_properties = False
                need_dict_reset = False
            start += entry.size
            position += entry.size
        out.append(0x00)
        stream = EncodedStream(bytes(out), infos, fallbacks)
        if check:
            check_stream(stream.data, data)
        return stream


def encode_symbols(symbols, history=b"", position=None, state=None, properties=(0, 0, 2)):
    """Write a given symbol list as one LZMA chunk, for crafted test chunks.

    Symbols are ('lit', byte) and ('copy', distance, length). A copy takes a rep
    distance where one fits, and length 1 is a short rep of rep0. A distance
    beyond the history is written as it is and yields zero bytes, so that
    chunks with a distance error can be made.
    """
    if state is None:
        state = LzmaState(*properties)
    if position is None:
        position = len(history)
    window = bytearray(history)
    start = len(window)
    coder = LzmaEncoder(state)
    for symbol in symbols:
        pos = position + len(window) - start
        previous = window[-1] if pos > 0 else 0
        if symbol[0] == "lit":
            match_byte = window[-(state.reps[0] + 1)] if state.state >= 7 else None
            coder.literal(symbol[1], pos, previous, match_byte)
            window.append(symbol[1])
            continue
        distance, length = symbol[1], symbol[2]
        reps = [rep + 1 for rep in state.reps]
        if length == 1:
            if distance != reps[0]:
                raise ValueError("a one-byte copy must be a short rep")
            coder.short_rep(pos)
        elif distance in reps:
            coder.rep(reps.index(distance), length, pos)
        else:
            coder.match(distance, length, pos)
        for _ in range(length):
            window.append(window[-distance] if distance <= len(window) else 0)
    return coder.finish(), bytes(window[start:]), coder


def check_stream(stream, expected):
    """Decode with the model and with the system's liblzma, and compare both with the data."""
    result = lzma2.decode_stream(stream)
    if result.error:
        raise AssertionError("model finds %s in the stream" % lzma2.ERROR_NAMES[result.error])
    if result.output != expected:
        raise AssertionError("model output differs from the data")
    reference = lzma.decompress(stream, format=lzma.FORMAT_RAW,
                                filters=[{"id": lzma.FILTER_LZMA2, "dict_size": DICT_BYTES}])
    if reference != expected:
        raise AssertionError("liblzma decodes the stream differently")
    return result


def encode_stream(data, lc=0, lp=0, pb=2, distance_rule=True, plan=None, check=True):
    return StreamEncoder(data, lc, lp, pb, distance_rule).encode(plan, check)


def main():
    import time
    import workload

    print("encoder: self-check on the workload")
    data = workload.generate()
    for name, lc, lp, pb, rule in (("storage profile", 0, 0, 2, True), ("free profile", 3, 0, 2, False)):
        begin = time.time()
        stream = encode_stream(data, lc, lp, pb, rule)
        print("  %-16s lc=%d lp=%d pb=%d: %d bytes to %d, ratio %.3f, %d chunks uncompressed, %.1f s"
              % (name, lc, lp, pb, len(data), len(stream.data), len(data) / len(stream.data),
                 stream.fallbacks, time.time() - begin))
    print("encoder: both streams decode by the model and by liblzma")
    return 0


if __name__ == "__main__":
    sys.exit(main())
