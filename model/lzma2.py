#!/usr/bin/env python3
# LZMA2 reference decoder

from dataclasses import dataclass, field

CHUNK_BYTES = 4096
DICT_BYTES = 16384
FIFO_BYTES = 64
ROW_BYTES = 16
REACH = 4

# error codes
ERR_NONE = 0
ERR_CHUNK_SIZE = 1
ERR_RESET_ORDER = 2
ERR_PROPERTIES = 3
ERR_PACKED_SIZE = 4
ERR_CONTROL = 5
ERR_DISTANCE = 6
ERR_RC_START = 7
ERR_RC_END = 8
ERR_IN_PLACE = 9
ERR_FRAMING = 10
ERR_END_BYTE = 11

ERROR_NAMES = {
    ERR_NONE: "NONE",
    ERR_CHUNK_SIZE: "CHUNK_SIZE",
    ERR_RESET_ORDER: "RESET_ORDER",
    ERR_PROPERTIES: "PROPERTIES",
    ERR_PACKED_SIZE: "PACKED_SIZE",
    ERR_CONTROL: "CONTROL",
    ERR_DISTANCE: "DISTANCE",
    ERR_RC_START: "RC_START",
    ERR_RC_END: "RC_END",
    ERR_IN_PLACE: "IN_PLACE",
    ERR_FRAMING: "FRAMING",
    ERR_END_BYTE: "END_BYTE",
}

# error sources
SOURCE_PARSER = 0xF
SOURCE_LANE = 0xE
LANE_ERRORS = (ERR_DISTANCE, ERR_RC_START, ERR_RC_END, ERR_IN_PLACE)

# probability table layout
IS_MATCH = 0
IS_REP = IS_MATCH + 12 * 16
IS_REP0 = IS_REP + 12
IS_REP1 = IS_REP0 + 12
IS_REP2 = IS_REP1 + 12
IS_REP0_LONG = IS_REP2 + 12
DIST_SLOT = IS_REP0_LONG + 12 * 16
DIST_SPECIAL = DIST_SLOT + 4 * 64
ALIGN = DIST_SPECIAL + 114
LEN_CODER = ALIGN + 16
REP_LEN_CODER = LEN_CODER + 514
LITERAL = REP_LEN_CODER + 514

LEN_CHOICE = 0
LEN_CHOICE2 = 1
LEN_LOW = 2
LEN_MID = LEN_LOW + 16 * 8
LEN_HIGH = LEN_MID + 16 * 8

PROB_INIT = 1024
PROB_BITS = 11
MOVE_BITS = 5
TOP = 1 << 24
MASK32 = 0xFFFFFFFF
EOPM_DISTANCE = 0xFFFFFFFF


def table_size(lc, lp):
    return LITERAL + (0x300 << (lc + lp))


def next_state_literal(state):
    if state < 4:
        return 0
    if state < 10:
        return state - 3
    return state - 6


def in_place_limit(packed, consumed):
    """Largest output count that the in-place rule allows once `consumed` packed bytes are read."""
    room = CHUNK_BYTES - packed + min(packed, consumed + FIFO_BYTES)
    return ROW_BYTES * (room // ROW_BYTES)


class LzmaState:
    """Probabilities, state and rep distances that a chunk without state reset carries over."""

    def __init__(self, lc, lp, pb):
        self.lc = lc
        self.lp = lp
        self.pb = pb
        self.probs = [PROB_INIT] * table_size(lc, lp)
        self.state = 0
        self.reps = [0, 0, 0, 0]

    def copy(self):
        other = LzmaState.__new__(LzmaState)
        other.lc = self.lc
        other.lp = self.lp
        other.pb = self.pb
        other.probs = list(self.probs)
        other.state = self.state
        other.reps = list(self.reps)
        return other


class _Stop(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class _RangeDecoder:
    # Normalization runs right after every decision and direct bit, so the count
    # of consumed bytes is final when a symbol ends, as in the lane.

    def __init__(self, data):
        self.data = data
        self.size = len(data)
        if self.size == 0 or data[0] != 0:
            raise _Stop(ERR_RC_START)
        if self.size < 5:
            raise _Stop(ERR_RC_END)
        self.code = int.from_bytes(data[1:5], "big")
        self.range = MASK32
        self.pos = 5
        self.decisions = 0
        self.direct_bits = 0

    def _normalize(self):
        if self.range < TOP:
            if self.pos >= self.size:
                raise _Stop(ERR_RC_END)
            self.range = self.range << 8
            self.code = ((self.code << 8) | self.data[self.pos]) & MASK32
            self.pos += 1

    def bit(self, probs, index):
        self.decisions += 1
        prob = probs[index]
        bound = (self.range >> PROB_BITS) * prob
        if self.code < bound:
            self.range = bound
            probs[index] = prob + (((1 << PROB_BITS) - prob) >> MOVE_BITS)
            value = 0
        else:
            self.range -= bound
            self.code -= bound
            probs[index] = prob - (prob >> MOVE_BITS)
            value = 1
        self._normalize()
        return value

    def direct(self, count):
        value = 0
        for _ in range(count):
            self.direct_bits += 1
            self.range >>= 1
            if self.code >= self.range:
                self.code -= self.range
                value = (value << 1) | 1
            else:
                value <<= 1
            self._normalize()
        return value

    def tree(self, probs, base, bits):
        node = 1
        for _ in range(bits):
            node = (node << 1) | self.bit(probs, base + node)
        return node - (1 << bits)

    def reverse_tree(self, probs, base, bits):
        node = 1
        value = 0
        for i in range(bits):
            bit = self.bit(probs, base + node)
            node = (node << 1) | bit
            value |= bit << i
        return value

    def length(self, probs, base, pos_state):
        if self.bit(probs, base + LEN_CHOICE) == 0:
            return self.tree(probs, base + LEN_LOW + pos_state * 8, 3)
        if self.bit(probs, base + LEN_CHOICE2) == 0:
            return 8 + self.tree(probs, base + LEN_MID + pos_state * 8, 3)
        return 16 + self.tree(probs, base + LEN_HIGH, 8)


@dataclass
class ChunkResult:
    output: bytes
    symbols: list
    trace: list
    error: int
    decisions: int
    direct_bits: int
    consumed: int


class LzmaChunkDecoder:
    """Decoder of one LZMA chunk of an LZMA2 stream.

    `state` is the LzmaState carried from the previous LZMA chunk, or None for a
    state reset. `history` holds the bytes since the last dictionary reset (at
    least its last 16 KiB), and `position` counts them when history is cut.
    With `strict` the engine's rules apply (16 KiB dictionary, in-place rule);
    without, only LZMA's own rules and the given dictionary size.
    """

    def __init__(self, lc, lp, pb, state=None, strict=True, dict_bytes=DICT_BYTES):
        if state is None:
            state = LzmaState(lc, lp, pb)
        if (state.lc, state.lp, state.pb) != (lc, lp, pb):
            raise ValueError("carried state has other properties")
        self.state = state
        self.strict = strict
        self.dict_bytes = dict_bytes

    def decode(self, packed, unpacked, history=b"", position=None):
        if position is None:
            position = len(history)
        keep = min(position, self.dict_bytes, len(history))
        window = bytearray(history[len(history) - keep:])
        start = len(window)
        symbols = []
        trace = []
        error = ERR_NONE
        decoder = None
        try:
            decoder = _RangeDecoder(packed)
            self._run(decoder, packed, unpacked, window, start, position, symbols, trace)
            if decoder.pos != decoder.size or decoder.code != 0:
                raise _Stop(ERR_RC_END)
        except _Stop as stop:
            error = stop.code
        return ChunkResult(
            output=bytes(window[start:]),
            symbols=symbols,
            trace=trace,
            error=error,
            decisions=decoder.decisions if decoder else 0,
            direct_bits=decoder.direct_bits if decoder else 0,
            consumed=decoder.pos if decoder else min(1, len(packed)),
        )

    def _run(self, rc, packed, unpacked, window, start, position, symbols, trace):
        st = self.state
        probs = st.probs
        reps = st.reps
        lc = st.lc
        lp_mask = (1 << st.lp) - 1
        pb_mask = (1 << st.pb) - 1
        packed_size = len(packed)
        produced = 0

        while produced < unpacked:
            decisions_before = rc.decisions
            direct_before = rc.direct_bits
            pos = position + produced
            pos_state = pos & pb_mask
            state = st.state

            # literal
            if rc.bit(probs, IS_MATCH + state * 16 + pos_state) == 0:
                previous = window[-1] if pos > 0 and window else 0
                base = LITERAL + 0x300 * (((pos & lp_mask) << lc) + (previous >> (8 - lc)))
                if state < 7:
                    kind = "lit"
                    symbol = 1
                    while symbol < 0x100:
                        symbol = (symbol << 1) | rc.bit(probs, base + symbol)
                else:
                    kind = "mlit"
                    match_byte = window[len(window) - reps[0] - 1]
                    symbol = 1
                    while symbol < 0x100:
                        match_bit = (match_byte >> 7) & 1
                        match_byte <<= 1
                        bit = rc.bit(probs, base + 0x100 + (match_bit << 8) + symbol)
                        symbol = (symbol << 1) | bit
                        if bit != match_bit:
                            break
                    while symbol < 0x100:
                        symbol = (symbol << 1) | rc.bit(probs, base + symbol)
                st.state = next_state_literal(state)
                if produced + 1 > self._allowed(packed_size, rc.pos):
                    raise _Stop(ERR_IN_PLACE)
                window.append(symbol & 0xFF)
                produced += 1
                symbols.append(("lit", symbol & 0xFF))
                trace.append((kind, rc.decisions - decisions_before, rc.direct_bits - direct_before, rc.pos))
                continue

            # match with a new distance
            if rc.bit(probs, IS_REP + state) == 0:
                kind = "match"
                length = 2 + rc.length(probs, LEN_CODER, pos_state)
                st.state = 7 if state < 7 else 10
                len_state = min(length - 2, 3)
                slot = rc.tree(probs, DIST_SLOT + len_state * 64, 6)
                if slot < 4:
                    distance = slot
                else:
                    direct = (slot >> 1) - 1
                    distance = (2 | (slot & 1)) << direct
                    if slot < 14:
                        distance += rc.reverse_tree(probs, DIST_SPECIAL + distance - slot - 1, direct)
                    else:
                        distance += rc.direct(direct - 4) << 4
                        distance += rc.reverse_tree(probs, ALIGN, 4)
                reps[3] = reps[2]
                reps[2] = reps[1]
                reps[1] = reps[0]
                reps[0] = distance
                if distance == EOPM_DISTANCE:
                    raise _Stop(ERR_RC_END)

            # match with a rep distance
            else:
                if rc.bit(probs, IS_REP0 + state) == 0:
                    if rc.bit(probs, IS_REP0_LONG + state * 16 + pos_state) == 0:
                        kind = "srep"
                    else:
                        kind = "rep0"
                else:
                    if rc.bit(probs, IS_REP1 + state) == 0:
                        kind = "rep1"
                        distance = reps[1]
                    else:
                        if rc.bit(probs, IS_REP2 + state) == 0:
                            kind = "rep2"
                            distance = reps[2]
                        else:
                            kind = "rep3"
                            distance = reps[3]
                            reps[3] = reps[2]
                        reps[2] = reps[1]
                    reps[1] = reps[0]
                    reps[0] = distance
                if kind == "srep":
                    length = 1
                    st.state = 9 if state < 7 else 11
                else:
                    length = 2 + rc.length(probs, REP_LEN_CODER, pos_state)
                    st.state = 8 if state < 7 else 11

            # copy
            distance = reps[0] + 1
            limit = min(pos, self.dict_bytes)
            if distance > limit:
                raise _Stop(ERR_DISTANCE)
            overrun = length > unpacked - produced
            count = unpacked - produced if overrun else length
            allowed = self._allowed(packed_size, rc.pos) - produced
            for _ in range(min(count, allowed)):
                window.append(window[-distance])
            if count > allowed:
                raise _Stop(ERR_IN_PLACE)
            produced += count
            symbols.append(("copy", distance, length))
            trace.append((kind, rc.decisions - decisions_before, rc.direct_bits - direct_before, rc.pos))
            if overrun:
                raise _Stop(ERR_RC_END)

    def _allowed(self, packed_size, consumed):
        # A copy that breaks the rule keeps its bytes up to the last row that
        # the rule allows, which is the most that the engine can have written.
        if not self.strict:
            return 1 << 22
        return in_place_limit(packed_size, consumed)


@dataclass
class Chunk:
    index: int
    control: int
    lzma: bool
    header_start: int
    header_bytes: int
    unpacked: int
    packed: int
    lc: int
    lp: int
    pb: int
    dict_reset: bool
    state_reset: bool
    reach: int
    out_start: int
    decisions: int = 0
    direct_bits: int = 0
    error: int = ERR_NONE
    symbols: list = field(default_factory=list)
    trace: list = field(default_factory=list)


@dataclass
class StreamResult:
    output: bytes
    error: int
    error_source: int
    error_chunk: object
    out_min: int
    out_max: int
    chunks: list
    end: int


def decode_stream(data, beats=None, strict=True, dict_bytes=DICT_BYTES):
    """Decode one packet holding one LZMA2 stream, with the engine's format errors.

    `beats` optionally lists the bytes of each beat of the packet. A beat before
    the last that is not full, or an empty last beat, ends the packet at the
    start of that beat, which gives FRAMING for the chunk that it cuts. With `strict`
    off only LZMA2's own limits apply, which serves to check the decoder against
    streams from other encoders.
    """
    data = bytes(data)
    if beats is not None:
        offset = 0
        for number, count in enumerate(beats):
            last = number == len(beats) - 1
            if (not last and count != 16) or (last and count == 0):
                data = data[:offset]
                break
            offset += count

    output = bytearray()
    window = bytearray()
    chunks = []
    need_dict_reset = True
    need_properties = True
    properties = (0, 0, 0)
    lzma_state = None
    chunks_since_reset = 0
    position = 0
    pos = 0
    size = len(data)
    max_unpacked = CHUNK_BYTES if strict else 1 << 21

    def stop(code, chunk_index, out_min):
        source = SOURCE_LANE if code in LANE_ERRORS else SOURCE_PARSER
        return StreamResult(bytes(output), code, source, chunk_index, out_min, len(output), chunks, pos)

    while True:
        index = len(chunks)
        if pos >= size:
            return stop(ERR_FRAMING, index, len(output))
        control = data[pos]

        # end byte
        if control == 0x00:
            pos += 1
            if pos != size:
                return stop(ERR_END_BYTE, index, len(output))
            return StreamResult(bytes(output), ERR_NONE, 0, None, len(output), len(output), chunks, pos)

        # a short chunk must be the last
        if strict and chunks and chunks[-1].unpacked != CHUNK_BYTES:
            last = chunks[-1]
            return stop(ERR_CHUNK_SIZE, last.index, last.out_start)

        if 0x03 <= control <= 0x7F:
            return stop(ERR_CONTROL, index, len(output))

        # reset order
        dict_reset = control == 0x01 or control >= 0xE0
        if not dict_reset and need_dict_reset:
            return stop(ERR_RESET_ORDER, index, len(output))
        if 0x80 <= control < 0xC0 and need_properties:
            return stop(ERR_RESET_ORDER, index, len(output))

        # header
        lzma = control >= 0x80
        header_bytes = (6 if control >= 0xC0 else 5) if lzma else 3
        if pos + header_bytes > size:
            return stop(ERR_FRAMING, index, len(output))
        header = data[pos:pos + header_bytes]
        if lzma:
            unpacked = ((control & 0x1F) << 16) + (header[1] << 8) + header[2] + 1
        else:
            unpacked = (header[1] << 8) + header[2] + 1
        if unpacked > max_unpacked:
            return stop(ERR_CHUNK_SIZE, index, len(output))
        packed = unpacked
        if lzma:
            packed = (header[3] << 8) + header[4] + 1
            if strict and packed > CHUNK_BYTES:
                return stop(ERR_PACKED_SIZE, index, len(output))
        if lzma and control >= 0xC0:
            value = header[5]
            if value >= 225:
                return stop(ERR_PROPERTIES, index, len(output))
            lc = value % 9
            value //= 9
            lp = value % 5
            pb = value // 5
            if lc + lp > (3 if strict else 4) or pb > 4:
                return stop(ERR_PROPERTIES, index, len(output))
            new_properties = (lc, lp, pb)
        else:
            new_properties = properties

        # payload
        if pos + header_bytes + packed > size:
            return stop(ERR_FRAMING, index, len(output))
        payload = data[pos + header_bytes:pos + header_bytes + packed]

        # resets
        if dict_reset:
            need_dict_reset = False
            need_properties = True
            window = bytearray()
            position = 0
            chunks_since_reset = 0
        if lzma and control >= 0xC0:
            need_properties = False
            properties = new_properties
        state_reset = lzma and control >= 0xA0
        lc, lp, pb = properties
        chunk = Chunk(
            index=index,
            control=control,
            lzma=lzma,
            header_start=pos,
            header_bytes=header_bytes,
            unpacked=unpacked,
            packed=packed,
            lc=lc,
            lp=lp,
            pb=pb,
            dict_reset=dict_reset,
            state_reset=state_reset,
            reach=min(chunks_since_reset, REACH),
            out_start=len(output),
        )
        chunks.append(chunk)
        pos += header_bytes + packed

        # uncompressed chunk
        if not lzma:
            output += payload
            window += payload
            position += unpacked
            chunks_since_reset += 1
            continue

        # LZMA chunk
        if state_reset or lzma_state is None:
            lzma_state = LzmaState(lc, lp, pb)
        decoder = LzmaChunkDecoder(lc, lp, pb, lzma_state, strict=strict, dict_bytes=dict_bytes)
        result = decoder.decode(payload, unpacked, window, position)
        chunk.decisions = result.decisions
        chunk.direct_bits = result.direct_bits
        chunk.symbols = result.symbols
        chunk.trace = result.trace
        chunk.error = result.error
        output += result.output
        window += result.output
        if len(window) > 2 * dict_bytes:
            del window[:len(window) - dict_bytes]
        position += len(result.output)
        chunks_since_reset += 1
        if result.error:
            return stop(result.error, index, chunk.out_start)


def main():
    import lzma

    # Check the decoder against liblzma's own encoder, whose streams keep none
    # of the engine's limits, so the strict rules are off here.
    print("lzma2: decoding liblzma streams with the engine's rules off")
    failures = 0
    seed = 12345
    for number, (lc, lp, pb, size, preset, noise) in enumerate((
            (0, 0, 2, 70000, 6, 7), (3, 0, 2, 70000, 6, 7), (1, 2, 0, 30000, 9, 7), (0, 4, 4, 30000, 0, 7),
            (4, 0, 1, 150000, 6, 7), (2, 1, 3, 1, 6, 7), (0, 0, 0, 0, 6, 7), (3, 1, 2, 9000, 9, 7),
            (0, 0, 2, 200000, 6, 2), (3, 0, 2, 90000, 6, 1))):
        data = bytearray()
        while len(data) < size:
            seed = (seed * 1103515245 + 12345) & 0x7FFFFFFF
            if seed % noise == 0:
                data += bytes((seed >> shift) & 0xFF for shift in range(0, 24, 3))
            else:
                data += b"record %d value %d; " % (seed % 97, seed % 1013)
        data = bytes(data[:size])
        filters = [{"id": lzma.FILTER_LZMA2, "dict_size": DICT_BYTES, "lc": lc, "lp": lp, "pb": pb,
                    "preset": preset}]
        stream = lzma.compress(data, format=lzma.FORMAT_RAW, filters=filters)
        result = decode_stream(stream, strict=False)
        good = result.error == ERR_NONE and result.output == data
        failures += not good
        controls = sorted(set("%02x" % chunk.control for chunk in result.chunks))
        print("  stream %d: lc=%d lp=%d pb=%d, %d bytes from %d, chunks %s: %s" % (
            number, lc, lp, pb, len(data), len(stream), " ".join(controls), "ok" if good else "MISMATCH"))
    print("lzma2: %s" % ("every stream matches" if failures == 0 else "%d streams differ" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
