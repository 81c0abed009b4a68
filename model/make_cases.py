#!/usr/bin/env python3
# Test stream generator

import lzma
import os
import sys

import encoder
import lzma2
import workload
from encoder import ChunkPlan, StreamEncoder, encode_stream, encode_symbols, lzma_header, plain_header
from lzma2 import (
    CHUNK_BYTES, ERR_CHUNK_SIZE, ERR_CONTROL, ERR_DISTANCE, ERR_END_BYTE, ERR_FRAMING,
    ERR_IN_PLACE, ERR_NONE, ERR_PACKED_SIZE, ERR_PROPERTIES, ERR_RC_END, ERR_RC_START,
    ERR_RESET_ORDER, ERROR_NAMES, LITERAL, LzmaState,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
STORAGE = (0, 0, 2)


def text(size, seed):
    return workload.generate(size, seed)


def noise(size, seed):
    source = workload.Random(seed)
    return bytes(source.next() & 0xFF for _ in range(size))


class Builder:
    """Assembles one packet chunk by chunk, keeping the decoded data for later chunks."""

    def __init__(self, properties=STORAGE):
        self.out = bytearray()
        self.data = bytearray()
        self.position = 0
        self.properties = properties
        self.state = None
        self.need_properties = True
        self.chunks = 0

    def _control(self, state_reset, dict_reset, properties):
        if dict_reset or self.chunks == 0:
            return 0xE0
        if self.need_properties or properties != self.properties:
            return 0xC0
        return 0xA0 if state_reset else 0x80

    def _lzma(self, packed, content, control, properties, coder, check=True, unpacked=None):
        unpacked = len(content) if unpacked is None else unpacked
        if check and (len(packed) > CHUNK_BYTES or not coder.in_place_ok(len(packed))):
            raise ValueError("crafted chunk breaks the packed size or the in-place rule")
        self.out += lzma_header(control, unpacked, len(packed), properties)
        self.out += packed
        self.data += content
        self.position += len(content)
        self.properties = properties
        self.need_properties = False
        self.chunks += 1

    def _start(self, state_reset, dict_reset, properties):
        properties = properties or self.properties
        control = self._control(state_reset, dict_reset, properties)
        if control >= 0xE0:
            self.position = 0
        if control >= 0xA0 or self.state is None:
            self.state = LzmaState(*properties)
        return control, properties

    def text_chunk(self, content, state_reset=True, dict_reset=False, properties=None, rule=True, check=True):
        control, properties = self._start(state_reset, dict_reset, properties)
        whole = bytes(self.data) + bytes(content)
        stream = StreamEncoder(whole, *properties, distance_rule=rule)
        packed, coder = stream.encode_chunk(len(self.data), len(content), self.position, self.state)
        self._lzma(packed, content, control, properties, coder, check)
        return len(packed)

    def symbol_chunk(self, symbols, state_reset=True, dict_reset=False, properties=None, unpacked=None,
                     check=True):
        control, properties = self._start(state_reset, dict_reset, properties)
        packed, content, coder = encode_symbols(symbols, bytes(self.data), self.position, self.state)
        if unpacked is None:
            unpacked = len(content)
        self._lzma(packed, content[:unpacked], control, properties, coder, check, unpacked)
        return packed

    def plain_chunk(self, content, dict_reset=False):
        dict_reset = dict_reset or self.chunks == 0
        self.out += plain_header(0x01 if dict_reset else 0x02, len(content))
        self.out += content
        if dict_reset:
            self.position = 0
            self.need_properties = True
        self.data += content
        self.position += len(content)
        self.chunks += 1

    def raw(self, content):
        self.out += content

    def end(self):
        self.out.append(0x00)
        return bytes(self.out)


def raw_chunks(stream):
    result = lzma2.decode_stream(stream)
    return [stream[c.header_start:c.header_start + c.header_bytes + c.packed] for c in result.chunks]


def clean_stream(seed, chunks=2, size=None):
    size = size if size is not None else (chunks - 1) * CHUNK_BYTES + 500
    return encode_stream(text(size, seed), *STORAGE).data


class Case:
    def __init__(self, name, covers):
        self.name = name
        self.covers = covers
        self.packets = []

    def add(self, packet, error=ERR_NONE, data=None):
        self.packets.append((bytes(packet), error, data))


def reference(packet):
    """liblzma's output for a packet that LZMA2 itself accepts, else None."""
    try:
        filters = [{"id": lzma.FILTER_LZMA2, "dict_size": 1 << 20, "lc": 0, "lp": 0}]
        return lzma.LZMADecompressor(lzma.FORMAT_RAW, filters=filters).decompress(packet)
    except lzma.LZMAError:
        return None


def write_hex(path, data):
    with open(path, "w") as handle:
        for start in range(0, len(data), 16):
            handle.write(" ".join("%02x" % byte for byte in data[start:start + 16]) + "\n")


def write_case(case):
    stream_in = bytearray()
    stream_out = bytearray()
    index = [len(case.packets)]
    for number, (packet, expected, data) in enumerate(case.packets):
        result = lzma2.decode_stream(packet)
        if data is not None and result.output != bytes(data[:len(result.output)]):
            raise AssertionError("%s packet %d: the prefix differs from the data" % (case.name, number))
        if result.error != expected:
            raise AssertionError("%s packet %d: expected %s, model gives %s" % (
                case.name, number, ERROR_NAMES[expected], ERROR_NAMES[result.error]))
        check = reference(packet)
        if expected == ERR_NONE:
            if check != result.output:
                raise AssertionError("%s packet %d: liblzma disagrees" % (case.name, number))
        elif check is not None and not check.startswith(result.output):
            raise AssertionError("%s packet %d: liblzma disagrees on the prefix" % (case.name, number))
        flags = 0
        if result.error:
            flags = 1 | (result.error << 4) | (result.error_source << 8)
        index += [len(stream_in), len(packet), len(stream_out), result.out_min, result.out_max, flags]
        stream_in += packet
        stream_out += result.output
    base = os.path.join(CASES, case.name)
    write_hex(base + ".in.hex", stream_in)
    write_hex(base + ".out.hex", stream_out)
    with open(base + ".idx.hex", "w") as handle:
        for word in index:
            handle.write("%08x\n" % word)
    errors = sum(1 for _, expected, _ in case.packets if expected)
    print("  %-22s %2d packets, %2d with error, %6d bytes in, %6d bytes out"
          % (case.name, len(case.packets), errors, len(stream_in), len(stream_out)))
    return len(stream_in), len(stream_out)


# chunk kinds

def case_chunk_types():
    case = Case("chunk_types", "Every control byte: 0x01, 0x02, 0x80, 0xA0, 0xC0 and 0xE0, with new properties")
    data = text(7 * CHUNK_BYTES - 1000, 101)
    plan = [ChunkPlan(), ChunkPlan(state_reset=False), ChunkPlan(), ChunkPlan(properties=(0, 1, 0)),
            ChunkPlan(plain=True), ChunkPlan(state_reset=False), ChunkPlan(size=CHUNK_BYTES - 1000)]
    case.add(encode_stream(data, *STORAGE, plan=plan).data)
    data = text(7 * CHUNK_BYTES - 3000, 102)
    plan = [ChunkPlan(plain=True), ChunkPlan(), ChunkPlan(state_reset=False), ChunkPlan(plain=True),
            ChunkPlan(plain=True, dict_reset=True), ChunkPlan(properties=(1, 2, 3)),
            ChunkPlan(dict_reset=True, properties=(0, 3, 4), size=CHUNK_BYTES - 3000)]
    case.add(encode_stream(data, *STORAGE, plan=plan).data)
    return case


def case_cross_chunk_copies():
    case = Case("cross_chunk_copies", "State-reset chunks whose copies reach one to four chunks back")
    builder = Builder()
    base = text(2 * CHUNK_BYTES, 111)
    builder.text_chunk(base[:CHUNK_BYTES])
    builder.text_chunk(base[CHUNK_BYTES:])
    # Take each later chunk from pieces of the last four at the same offset, so
    # that every copy in it has a distance of 4,096 to 16,384.
    for number in range(2, 6):
        content = bytearray()
        for piece in range(8):
            back = 1 + (piece + number) % min(4, number)
            start = (number - back) * CHUNK_BYTES + piece * 512
            content += builder.data[start:start + 400] + text(112, 1000 * number + piece)
        builder.text_chunk(bytes(content))
    case.add(builder.end())
    data = text(5 * CHUNK_BYTES, 112)
    case.add(encoder.StreamEncoder(data, *STORAGE, distance_rule=False).encode().data)
    return case


def case_no_state_reset():
    case = Case("no_state_reset", "Runs of chunks without state reset (0x80), with lc, lp and pb other than 0")
    data = text(7 * CHUNK_BYTES - 100, 121)
    plan = [ChunkPlan(), ChunkPlan(state_reset=False), ChunkPlan(state_reset=False), ChunkPlan(state_reset=False),
            ChunkPlan(), ChunkPlan(state_reset=False), ChunkPlan(state_reset=False, size=CHUNK_BYTES - 100)]
    case.add(encode_stream(data, *STORAGE, plan=plan).data)
    data = text(4 * CHUNK_BYTES - 2000, 122)
    plan = [ChunkPlan(), ChunkPlan(state_reset=False), ChunkPlan(state_reset=False),
            ChunkPlan(state_reset=False, size=CHUNK_BYTES - 2000)]
    case.add(encoder.StreamEncoder(data, 2, 1, 1, distance_rule=False).encode(plan).data)
    return case


def case_uncompressed():
    case = Case("uncompressed", "Uncompressed chunks, written for noise and on request, and copies from them")
    first = noise(CHUNK_BYTES, 131)
    second = noise(CHUNK_BYTES, 132)
    mixed = bytearray()
    for piece in range(8):
        mixed += (first if piece % 2 else second)[piece * 512:piece * 512 + 300] + text(212, 133 + piece)
    data = first + text(CHUNK_BYTES, 134) + second + bytes(mixed) + noise(100, 135)
    stream = encode_stream(data, *STORAGE)
    if [chunk.control for chunk in stream.chunks] != [0x01, 0xC0, 0x02, 0xA0, 0x02]:
        raise AssertionError("uncompressed case has other chunks")
    case.add(stream.data)
    data = text(2 * CHUNK_BYTES + 5, 136)
    plan = [ChunkPlan(plain=True), ChunkPlan(plain=True), ChunkPlan(plain=True, size=5)]
    case.add(encode_stream(data, *STORAGE, plan=plan).data)
    return case


def case_short_and_empty():
    case = Case("short_and_empty", "Empty streams and short last chunks of both kinds")
    case.add(b"\x00")
    case.add(encode_stream(b"A", *STORAGE, plan=[ChunkPlan(size=1, lzma=True)]).data)
    case.add(encode_stream(text(16, 141), *STORAGE, plan=[ChunkPlan(size=16, lzma=True)]).data)
    case.add(encode_stream(text(CHUNK_BYTES + 1, 142), *STORAGE,
                           plan=[ChunkPlan(), ChunkPlan(size=1, lzma=True)]).data)
    case.add(encode_stream(text(CHUNK_BYTES + 17, 143), *STORAGE,
                           plan=[ChunkPlan(), ChunkPlan(size=17, lzma=True)]).data)
    case.add(encode_stream(b"Z", *STORAGE, plan=[ChunkPlan(size=1, plain=True)]).data)
    case.add(encode_stream(text(CHUNK_BYTES + 33, 144), *STORAGE,
                           plan=[ChunkPlan(), ChunkPlan(size=33, plain=True)]).data)
    case.add(b"\x00")
    return case


def case_back_to_back():
    case = Case("back_to_back", "Streams in consecutive packets with other properties each")
    for number, (lc, lp, pb) in enumerate(((0, 0, 2), (0, 3, 0), (0, 1, 4), (3, 0, 2), (1, 1, 1), (0, 0, 0))):
        size = CHUNK_BYTES + 500 * (number + 1) if number % 2 else 700 * (number + 1)
        case.add(encoder.StreamEncoder(text(size, 150 + number), lc, lp, pb, distance_rule=lc == 0).encode().data)
    return case


# format errors, each with chunks in flight and a clean stream after it

def lead_chunks(builder, count, seed):
    for number in range(count):
        builder.text_chunk(text(CHUNK_BYTES, seed + number))


def follow_chunks(builder, count, seed):
    for number in range(count):
        builder.text_chunk(text(CHUNK_BYTES, seed + number))


def error_case(name, covers, variants, seed):
    case = Case(name, covers)
    for number, variant in enumerate(variants):
        case.add(*variant)
        case.add(clean_stream(seed + number))
    return case


def case_error_chunk_size():
    variants = []
    # short chunk before the last
    builder = Builder()
    lead_chunks(builder, 2, 201)
    builder.text_chunk(text(2000, 203))
    follow_chunks(builder, 3, 204)
    variants.append((builder.end(), ERR_CHUNK_SIZE, builder.data))
    # 4,097 bytes
    builder = Builder()
    lead_chunks(builder, 2, 211)
    builder.text_chunk(text(CHUNK_BYTES + 1, 214), check=False)
    follow_chunks(builder, 2, 215)
    variants.append((builder.end(), ERR_CHUNK_SIZE, builder.data))
    # size bits in the control byte
    builder = Builder()
    lead_chunks(builder, 2, 221)
    chunk = raw_chunks(clean_stream(222, 3))[1]
    builder.raw(bytes([chunk[0] | 0x01]) + chunk[1:])
    variants.append((builder.end(), ERR_CHUNK_SIZE, builder.data))
    # uncompressed, too long and short before the last
    builder = Builder()
    lead_chunks(builder, 1, 231)
    builder.plain_chunk(noise(5000, 232))
    variants.append((builder.end(), ERR_CHUNK_SIZE, builder.data))
    builder = Builder()
    lead_chunks(builder, 2, 241)
    builder.plain_chunk(noise(1000, 242))
    follow_chunks(builder, 1, 243)
    variants.append((builder.end(), ERR_CHUNK_SIZE, builder.data))
    return error_case("error_chunk_size", "CHUNK_SIZE: a short chunk before the last, 4,097 bytes, "
                      "size bits in the control byte, a long uncompressed chunk", variants, 250)


def case_error_reset_order():
    variants = []
    good = raw_chunks(clean_stream(301, 3))
    for control in (0x02, 0x80, 0xA0, 0xC0):
        chunk = bytes(good[1])
        if control == 0x02:
            chunk = plain_header(0x02, 64) + noise(64, 302)
        elif control == 0xC0:
            chunk = bytes([0xC0]) + chunk[1:5] + bytes([2 * 45]) + chunk[5:]
        else:
            chunk = bytes([control]) + chunk[1:]
        variants.append((chunk + bytes(good[2]) + b"\x00", ERR_RESET_ORDER))
    # an LZMA chunk without properties after a dictionary reset
    for control in (0xA0, 0x80):
        builder = Builder()
        lead_chunks(builder, 2, 311)
        builder.plain_chunk(noise(CHUNK_BYTES, 313), dict_reset=True)
        builder.raw(bytes([control]) + good[1][1:])
        builder.raw(good[2])
        variants.append((builder.end(), ERR_RESET_ORDER, builder.data))
    return error_case("error_reset_order", "RESET_ORDER: a first chunk without dictionary reset, "
                      "and an LZMA chunk without properties after 0x01", variants, 320)


def case_error_properties():
    variants = []
    good = raw_chunks(clean_stream(401, 3))
    for value in ((2 * 5 + 0) * 9 + 4, (2 * 5 + 2) * 9 + 2, (0 * 5 + 3) * 9 + 1, 225, 0xFF):
        builder = Builder()
        lead_chunks(builder, 2, 402)
        builder.raw(bytes([0xC0]) + good[1][1:5] + bytes([value]) + good[1][5:])
        builder.raw(good[2])
        variants.append((builder.end(), ERR_PROPERTIES, builder.data))
    first = good[0]
    variants.append((first[:5] + bytes([(0 * 5 + 3) * 9 + 1]) + first[6:] + b"\x00", ERR_PROPERTIES))
    return error_case("error_properties", "PROPERTIES: lc+lp of 4, a properties byte of 225 and 255",
                      variants, 410)


def case_error_packed_size():
    variants = []
    good = raw_chunks(clean_stream(501, 3))
    for size in (CHUNK_BYTES + 1, 0x10000):
        builder = Builder()
        lead_chunks(builder, 2, 502)
        chunk = good[1]
        builder.raw(chunk[:3] + bytes([(size - 1) >> 8, (size - 1) & 0xFF]) + chunk[5:])
        builder.raw(good[2])
        variants.append((builder.end(), ERR_PACKED_SIZE, builder.data))
    return error_case("error_packed_size", "PACKED_SIZE: 4,097 and 65,536 packed bytes", variants, 510)


def case_error_control():
    variants = []
    good = raw_chunks(clean_stream(601, 3))
    for control in (0x03, 0x42, 0x7F):
        builder = Builder()
        lead_chunks(builder, 2, 602)
        builder.raw(bytes([control]) + good[1][1:])
        builder.raw(good[2])
        variants.append((builder.end(), ERR_CONTROL, builder.data))
    return error_case("error_control", "CONTROL: control bytes 0x03, 0x42 and 0x7F", variants, 610)


def case_error_distance():
    variants = []
    # beyond 16 KiB, with the same match at 16,384 passing in the clean stream
    for distance, code in ((16385, ERR_DISTANCE), (16384, ERR_NONE)):
        builder = Builder()
        lead_chunks(builder, 5, 701)
        symbols = [("lit", byte) for byte in b"header"] + [("copy", distance, 40)]
        symbols += [("lit", byte) for byte in text(CHUNK_BYTES - 46, 706)]
        builder.symbol_chunk(symbols)
        follow_chunks(builder, 2, 707)
        variants.append((builder.end(), code, builder.data))
    # before the last dictionary reset, which a 16 KiB window would still hold
    builder = Builder()
    lead_chunks(builder, 2, 711)
    builder.plain_chunk(text(CHUNK_BYTES, 713), dict_reset=True)
    symbols = [("lit", byte) for byte in text(100, 714)] + [("copy", CHUNK_BYTES + 200, 20)]
    symbols += [("lit", byte) for byte in text(CHUNK_BYTES - 120, 715)]
    builder.symbol_chunk(symbols)
    follow_chunks(builder, 2, 716)
    variants.append((builder.end(), ERR_DISTANCE, builder.data))
    # a short rep at the first byte of a stream
    builder = Builder()
    builder.symbol_chunk([("copy", 1, 1)] + [("lit", byte) for byte in text(200, 721)])
    variants.append((builder.end(), ERR_DISTANCE, builder.data))
    case = Case("error_distance", "DISTANCE: 16,385 bytes back, before the last dictionary reset, "
                "a rep at the first byte; the match at 16,384 decodes")
    for number, variant in enumerate(variants):
        case.add(*variant)
        if variant[1]:
            case.add(clean_stream(730 + number))
    return case


def case_error_rc_start():
    variants = []
    for lead in (0, 2):
        builder = Builder()
        lead_chunks(builder, lead, 801)
        start = len(builder.out)
        builder.text_chunk(text(CHUNK_BYTES, 805))
        header = 6 if lead == 0 else 5
        builder.out[start + header] = 0x01
        follow_chunks(builder, 2, 806)
        variants.append((builder.end(), ERR_RC_START, builder.data))
    return error_case("error_rc_start", "RC_START: a first range-coder byte of 1, in the first and a later chunk",
                      variants, 810)


def case_error_rc_end():
    variants = []

    # one packed byte too many
    builder = Builder()
    lead_chunks(builder, 2, 901)
    start = len(builder.out)
    builder.text_chunk(text(CHUNK_BYTES, 903))
    size = int.from_bytes(builder.out[start + 3:start + 5], "big") + 1
    builder.out[start + 3:start + 5] = size.to_bytes(2, "big")
    builder.out += b"\x00"
    follow_chunks(builder, 2, 904)
    variants.append((builder.end(), ERR_RC_END, builder.data))

    # one packed byte too few
    builder = Builder()
    lead_chunks(builder, 2, 911)
    start = len(builder.out)
    builder.text_chunk(text(CHUNK_BYTES, 913))
    size = int.from_bytes(builder.out[start + 3:start + 5], "big") - 1
    builder.out[start + 3:start + 5] = size.to_bytes(2, "big")
    del builder.out[-1]
    follow_chunks(builder, 2, 914)
    variants.append((builder.end(), ERR_RC_END, builder.data))

    # code not 0 at the end: the first other last byte that leaves the output as it is
    builder = Builder()
    lead_chunks(builder, 2, 921)
    start = len(builder.out)
    builder.text_chunk(text(CHUNK_BYTES, 923))
    packed = bytes(builder.out[start + 5:])
    history = bytes(builder.data[:-CHUNK_BYTES])
    for value in range(256):
        decoder = lzma2.LzmaChunkDecoder(*STORAGE)
        result = decoder.decode(packed[:-1] + bytes([value]), CHUNK_BYTES, history)
        if value != packed[-1] and result.error == ERR_RC_END and result.output == builder.data[-CHUNK_BYTES:]:
            break
    builder.out[-1] = value
    follow_chunks(builder, 2, 924)
    variants.append((builder.end(), ERR_RC_END, builder.data))

    # a match that runs past the chunk
    builder = Builder()
    lead_chunks(builder, 1, 931)
    symbols = [("lit", byte) for byte in text(CHUNK_BYTES - 30, 932)] + [("copy", 3000, 40)]
    builder.symbol_chunk(symbols, unpacked=CHUNK_BYTES, check=False)
    follow_chunks(builder, 2, 933)
    variants.append((builder.end(), ERR_RC_END, builder.data))

    # end-of-payload marker
    builder = Builder()
    lead_chunks(builder, 1, 941)
    symbols = [("lit", byte) for byte in text(500, 942)] + [("copy", 1 << 32, 2)]
    builder.symbol_chunk(symbols, unpacked=CHUNK_BYTES, check=False)
    follow_chunks(builder, 2, 943)
    variants.append((builder.end(), ERR_RC_END, builder.data))

    # fewer than five packed bytes
    builder = Builder()
    lead_chunks(builder, 2, 951)
    builder.raw(lzma_header(0xA0, CHUNK_BYTES, 3) + b"\x00\x00\x00")
    follow_chunks(builder, 1, 953)
    variants.append((builder.end(), ERR_RC_END, builder.data))
    return error_case("error_rc_end", "RC_END: packed size one long and one short, code not 0, a match past "
                      "the chunk, the end marker, three packed bytes", variants, 960)


def contrary_byte(state, pos, previous, match_byte):
    """The literal that takes the less likely branch at every decision of its tree."""
    base = LITERAL + 0x300 * (((pos & ((1 << state.lp) - 1)) << state.lc) + (previous >> (8 - state.lc)))
    matched = state.state >= 7
    symbol = 1
    for shift in range(7, -1, -1):
        match_bit = (match_byte >> shift) & 1 if matched else 0
        index = base + 0x100 + (match_bit << 8) + symbol if matched else base + symbol
        bit = 1 if state.probs[index] >= 1024 else 0
        if matched and bit != match_bit:
            matched = False
        symbol = (symbol << 1) | bit
    return symbol & 0xFF


def case_error_in_place():
    # Open with long copies that cost almost nothing, then go on with literals
    # that take the less likely branch at every decision. Those cost about 8.4
    # bits a byte, so the output overtakes the packed bytes not yet read.
    builder = Builder()
    lead_chunks(builder, 1, 1001)
    control, properties = builder._start(True, False, None)
    state = builder.state
    coder = encoder.LzmaEncoder(state)
    window = bytearray(builder.data)
    position = builder.position
    for number in range(7):
        if number == 0:
            coder.match(CHUNK_BYTES, 273, position)
        else:
            coder.rep(0, 273, position)
        for _ in range(273):
            window.append(window[-CHUNK_BYTES])
        position += 273
    while len(window) < len(builder.data) + CHUNK_BYTES:
        match_byte = window[-(state.reps[0] + 1)]
        byte = contrary_byte(state, position, window[-1], match_byte)
        coder.literal(byte, position, window[-1], match_byte if state.state >= 7 else None)
        window.append(byte)
        position += 1
    packed = coder.finish()
    builder._lzma(packed, bytes(window[len(builder.data):]), control, properties, coder, check=False)
    follow_chunks(builder, 2, 1006)
    variants = [(builder.end(), ERR_IN_PLACE, builder.data)]
    return error_case("error_in_place", "IN_PLACE: output that overtakes the unread packed bytes "
                      "(%d packed bytes)" % len(packed), variants, 1010)


def case_error_framing():
    variants = []
    whole = clean_stream(1101, 4, 4 * CHUNK_BYTES)
    chunks = raw_chunks(whole)
    variants.append((b"".join(chunks[:2]) + chunks[2][:700], ERR_FRAMING))
    variants.append((b"".join(chunks[:3]), ERR_FRAMING))
    variants.append((b"".join(chunks[:3]) + chunks[3][:3], ERR_FRAMING))
    return error_case("error_framing", "FRAMING: tlast inside a payload, after a chunk, and inside a header",
                      variants, 1110)


def case_error_end_byte():
    variants = []
    whole = clean_stream(1201, 3)
    variants.append((whole + noise(5, 1202), ERR_END_BYTE))
    chunks = raw_chunks(whole)
    variants.append((whole + chunks[1] + b"\x00", ERR_END_BYTE))
    return error_case("error_end_byte", "END_BYTE: bytes after the end byte, and a chunk after it",
                      variants, 1210)


# slots, copies and timing

def slot_chunk(target, seed):
    """A chunk of noise with a copied tail whose packed size is exactly `target`."""

    def attempt(length, seed):
        head = noise(length, seed)
        content = head + head[:CHUNK_BYTES - length]
        packed, coder = StreamEncoder(content, *STORAGE).encode_chunk(0, CHUNK_BYTES, 0, LzmaState(*STORAGE))
        return content, packed, coder

    # Measure once, then search around the corrected length. The packed size
    # can step by two, so another seed is tried where it skips the target.
    for variant in range(8):
        first = target - 80
        _, packed, _ = attempt(first, seed + 1000 * variant)
        guess = first + target - len(packed)
        for step in range(16):
            length = guess + ((step + 1) // 2) * (1 if step % 2 else -1)
            content, packed, coder = attempt(length, seed + 1000 * variant)
            if len(packed) == target and coder.in_place_ok(target):
                return content, packed
    raise AssertionError("no chunk packs to %d bytes" % target)


def case_slot_filling():
    case = Case("slot_filling", "Packed sizes 4,081 to 4,096, then copies into those slots at 4 to 16 KiB")
    builder = Builder()
    for number, target in enumerate(range(4081, 4097)):
        content, packed = slot_chunk(target, 1300 + number)
        control, properties = builder._start(True, False, None)
        builder._lzma(packed, content, control, properties, None, check=False)
    for number in range(16, 20):
        content = bytearray()
        for piece in range(8):
            back = 1 + piece % 4
            start = (number - back) * CHUNK_BYTES + piece * 512
            content += builder.data[start:start + 512]
        builder.text_chunk(bytes(content))
    case.add(builder.end())
    return case


def spread_copies(specs, seed):
    """Chunks of literals and the given copies, each copy at its row phase and inside its chunk."""
    source = workload.Random(seed)
    builder = Builder()
    symbols = []
    offset = 0
    for distance, length, phase in specs:
        while True:
            need = max(0, distance - offset)
            need += (phase - offset - need) % 16
            if offset + need + length <= CHUNK_BYTES:
                break
            symbols += [("lit", source.below(256)) for _ in range(CHUNK_BYTES - offset)]
            builder.symbol_chunk(symbols)
            symbols = []
            offset = 0
        symbols += [("lit", source.below(256)) for _ in range(need)]
        symbols.append(("copy", distance, length))
        offset += need + length
    if symbols:
        builder.symbol_chunk(symbols)
    return builder.end()


def case_overlapping_copies():
    case = Case("overlapping_copies", "Copies at distances 1 to 300 and lengths 2 to 273, at every row phase")
    specs = [(distance, 2 + (distance * 37) % 272, distance % 16) for distance in range(1, 301)]
    case.add(spread_copies(specs, 1401))
    specs = [(distance, 273, (distance * 5) % 16) for distance in range(1, 17)]
    specs += [(1 + (phase * 7) % 20, 2 + phase, phase) for phase in range(16)]
    case.add(spread_copies(specs, 1402))
    return case


def case_long_copy():
    case = Case("long_copy", "Long copies inside one slot at distances 1,000, 8 and 1")
    builder = Builder()
    head = noise(1000, 1501)
    count, remaining = divmod(CHUNK_BYTES - 1000, 273)
    symbols = [("lit", byte) for byte in head] + [("copy", 1000, 273)] * count
    symbols.append(("copy", 1000, remaining))
    builder.symbol_chunk(symbols)
    for distance in (8, 1):
        symbols = [("lit", byte) for byte in noise(distance, 1502 + distance)]
        produced = distance
        while produced < CHUNK_BYTES:
            length = min(273, CHUNK_BYTES - produced)
            if length < 2:
                symbols.append(("lit", 7))
                produced += 1
                continue
            symbols.append(("copy", distance, length))
            produced += length
        builder.symbol_chunk(symbols)
    case.add(builder.end())
    return case


def case_crossing_copy():
    case = Case("crossing_copy", "Copies whose source crosses a chunk and bank boundary, "
                "and a copy at offset 0 taken by period from the chunk before")
    builder = Builder()
    lead_chunks(builder, 2, 1601)
    filler = workload.Random(1603)
    symbols = [("copy", 5, 20)]
    symbols += [("lit", filler.below(256)) for _ in range(10)]
    symbols.append(("copy", CHUNK_BYTES + 30 + 8, 40))
    symbols += [("lit", filler.below(256)) for _ in range(10)]
    symbols.append(("copy", 80 + 80, 100))
    symbols.append(("copy", CHUNK_BYTES, 64))
    produced = 20 + 10 + 40 + 10 + 100 + 64
    symbols += [("lit", byte) for byte in text(CHUNK_BYTES - produced, 1604)]
    builder.symbol_chunk(symbols)
    follow_chunks(builder, 1, 1605)
    case.add(builder.end())
    return case


def case_late_error():
    case = Case("late_error", "A lane error at the end of stream A, found long after its tlast, "
                "with a long valid stream B behind it")
    builder = Builder()
    builder.text_chunk(text(CHUNK_BYTES, 1701))
    start = len(builder.out)
    builder.text_chunk(text(CHUNK_BYTES, 1702))
    size = int.from_bytes(builder.out[start + 3:start + 5], "big") + 1
    builder.out[start + 3:start + 5] = size.to_bytes(2, "big")
    builder.out += b"\x00"
    case.add(builder.end(), ERR_RC_END, builder.data)
    case.add(encode_stream(text(8 * CHUNK_BYTES, 1703), *STORAGE).data)
    return case


def case_row_255():
    case = Case("row_255", "A short last chunk of 12 packed bytes, all in row 255 of its slot")
    builder = Builder()
    lead_chunks(builder, 2, 1801)
    for length in range(274, 2000):
        content = bytes(builder.data[CHUNK_BYTES:CHUNK_BYTES + length])
        whole = bytes(builder.data) + content
        packed, coder = StreamEncoder(whole, *STORAGE).encode_chunk(
            len(builder.data), length, builder.position, LzmaState(*STORAGE))
        if len(packed) == 12:
            builder.text_chunk(content)
            case.add(builder.end())
            return case
    raise AssertionError("no short chunk packs to 12 bytes")


def case_slot_reuse():
    case = Case("slot_reuse", "A short stream, then after an idle gap 18 chunks, so that slot 0 is reused")
    case.add(encode_stream(text(3000, 1901), *STORAGE).data)
    case.add(encode_stream(text(18 * CHUNK_BYTES - 1000, 1902), *STORAGE).data)
    return case


def case_workload():
    case = Case("workload", "The 2.5:1 workload in the storage profile (lc=0 lp=0 pb=2)")
    case.add(encode_stream(workload.generate(), *STORAGE).data)
    return case


def case_free_profile():
    case = Case("free_profile", "The first 32 KiB of the workload's data with lc=3 and no distance rule")

    # Keep to eight chunks: this profile runs one lane at a time, so its run would otherwise take most of the bench's time.
    case.add(encoder.StreamEncoder(workload.generate()[:8 * CHUNK_BYTES], 3, 0, 2, distance_rule=False).encode().data)
    return case


BUILDERS = [
    case_chunk_types, case_cross_chunk_copies, case_no_state_reset, case_uncompressed, case_short_and_empty,
    case_back_to_back, case_error_chunk_size, case_error_reset_order, case_error_properties,
    case_error_packed_size, case_error_control, case_error_distance, case_error_rc_start, case_error_rc_end,
    case_error_in_place, case_error_framing, case_error_end_byte, case_slot_filling, case_overlapping_copies,
    case_long_copy, case_crossing_copy, case_late_error, case_row_255, case_slot_reuse, case_workload,
    case_free_profile,
]


def main():
    os.makedirs(CASES, exist_ok=True)
    names = sys.argv[1:]
    print("make_cases: writing %s" % os.path.relpath(CASES, ROOT))
    for build in BUILDERS:
        if names and build.__name__[5:] not in names:
            continue
        write_case(build())
    print("make_cases: every packet decodes by the model as expected, and valid ones by liblzma")
    return 0


if __name__ == "__main__":
    sys.exit(main())
