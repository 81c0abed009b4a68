Reference model and test streams
================================

The reference model is a Python decoder of the engine's function: it turns one input packet into the output bytes, the error code and the error source that the engine must give, and it records the symbols and decisions of every chunk. Next to it stand an LZMA2 encoder of the storage format, the workload generator, a cycle model of the eight lanes and the generator of the test streams that every bench reads. All of them are in ``model/``, use the Python 3.11 standard library only, and run from the repository root.

=========================== ========================================================================
File                        Contents
=========================== ========================================================================
``model/lzma2.py``          Bit-exact LZMA2 decoder with the engine's format errors
``model/encoder.py``        Range encoder, LZMA symbol coder and a greedy LZMA2 encoder
``model/workload.py``       Deterministic storage workload of 160 KiB
``model/cycle_model.py``    Cycle model of the lanes, the window and the drain
``model/make_cases.py``     Writes ``tests/cases/`` and checks every packet
=========================== ========================================================================

Every script prints its progress and exits with 1 when a check fails. ``python3 model/lzma2.py`` decodes streams from Python's own lzma module (liblzma) with the engine's limits off and compares the output, and ``python3 model/encoder.py`` writes the workload in both profiles and decodes it with the model and with liblzma.

Decoder
-------

``decode_stream(data, beats=None)`` decodes one packet, which holds one LZMA2 stream, and returns a ``StreamResult``. ``LzmaChunkDecoder`` decodes one LZMA chunk and is what a lane does. Other code imports these two.

==================== ====================================================================================================
Name                 Meaning
==================== ====================================================================================================
``output``           The correct output, cut at the error point when there is an error
``error``            0, or the error code of the interface specification
``error_source``     0xF for an error that the chunk parser finds, 0xE for one that a lane finds, 0 without error
``error_chunk``      Index of the failed chunk in the stream, or None
``out_min``          Output bytes of the chunks before the failed chunk (the whole output without error)
``out_max``          ``len(output)``, the most that the engine can return before the error beat, IN_PLACE aside
``chunks``           One ``Chunk`` a parsed chunk: ``control``, ``lzma``, ``unpacked``, ``packed``, ``lc``, ``lp``, ``pb``, ``dict_reset``, ``state_reset``, ``reach`` (earlier chunks of the dictionary, 0 to 4), ``out_start``, ``decisions``, ``direct_bits``, ``symbols`` and ``trace``
==================== ====================================================================================================

A symbol is ``('lit', byte)`` or ``('copy', distance, length)``, where a short rep is a copy of length 1. The trace holds one entry a symbol with its kind (``lit``, ``mlit`` for a matched literal, ``match``, ``rep0`` to ``rep3``, ``srep``), its decisions, its direct bits and the packed bytes consumed after it. ``LzmaChunkDecoder(lc, lp, pb, state=None)`` takes the ``LzmaState`` (probabilities, state and the four rep distances) carried from the previous LZMA chunk, or None for a state reset. Its ``decode(packed, unpacked, history, position)`` takes the bytes since the last dictionary reset (at least the last 16 KiB of them) and returns the output, symbols, trace, error, decisions, direct bits and consumed bytes. The state object is left as the chunk ends, so the next chunk without state reset goes on from it. With ``strict=False`` only LZMA2's own limits apply, which is how the decoder is compared with liblzma's encoder.

The range decoder normalizes right after every decision and every direct bit, as the lane does. The count of consumed bytes is therefore final when a symbol ends, and a valid chunk ends with exactly its packed size consumed and a code of 0. ``beats`` can give the bytes of each beat: a beat before the last that is not full, or an empty last beat, ends the packet at the start of that beat with FRAMING, also after a complete stream. The case files always hold full beats, so they give FRAMING only as tlast before the end byte.

Error points
~~~~~~~~~~~~

The parser checks each chunk in this order. A control byte other than the end byte after a short chunk gives CHUNK_SIZE for the short chunk. A short chunk that is not the last and fails in its lane gives the lane's error. Then follow CONTROL, RESET_ORDER, FRAMING when the packet ends inside the header, CHUNK_SIZE and PACKED_SIZE from the sizes, PROPERTIES, and FRAMING when the packet ends inside the payload. An end byte that is not the last byte of the packet gives END_BYTE. A lane checks each symbol once its decisions are done, in this order: the end marker (RC_END), the distance (DISTANCE) and a copy past the unpacked size (RC_END), and the model then checks the in-place condition (IN_PLACE). Packed bytes that run out give RC_END before the symbol's checks. Chunks are taken in order, so the oldest failing chunk is the one reported.

The output of a failed stream is cut as the table gives. Every byte in it is decoded from the stream, so the engine must never return more than ``out_max`` bytes, except for IN_PLACE, and it must return at least ``out_min``.

================================================ ====================================================================
Error                                            Output of the failed chunk in ``output``
================================================ ====================================================================
Header errors, FRAMING and END_BYTE              None, and every chunk before it is whole
CHUNK_SIZE of a short chunk that is not the last The whole chunk, because the error is found at the next control byte
RC_START                                         None
DISTANCE, end marker, packed bytes run out       The bytes before the failing symbol
A copy past the unpacked size                    The bytes up to the end of the chunk
Code not 0, or bytes left over at the end        The whole chunk
IN_PLACE                                         A correct prefix of the chunk's output
================================================ ====================================================================

In-place condition
~~~~~~~~~~~~~~~~~~

A chunk of C packed bytes is staged at offsets 4096 - C to 4095 of its slot, and its output is written over them from offset 0 in rows of 16 bytes. The model uses this static condition, for every output count o of the chunk::

    16 * ceil(o / 16) <= 4096 - C + min(C, c(o) + 64)

Here c(o) is the number of packed bytes that the range decoder has consumed when output byte o is produced, counted right after the last decision of the symbol that produces it. The left side is the end of the row that holds byte o. The right side is the end of what the 64-byte FIFO can have fetched at that point. The lane does not evaluate this condition. It writes a row once the row's packed bytes have returned, and stops with IN_PLACE when a row waits while the FIFO is full. A chunk that meets the condition therefore always decodes, and a chunk that breaks it either decodes correctly or ends with IN_PLACE after a correct prefix. When the condition holds, the row that holds byte o ends within what a full FIFO covers, so the lane can write the row once its fetches have caught up and never waits on a full FIFO. The model cuts a chunk that breaks the condition at the last row that the condition allows, and a copy that breaks it keeps the bytes of the rows that the condition still allows.

Storage format encoder
----------------------

``encode_stream(data, lc=0, lp=0, pb=2, distance_rule=True, plan=None)`` writes an LZMA2 stream with the end byte. By default it writes the storage profile:

* Every chunk holds 4,096 output bytes (the last one 1 to 4,096) and begins with a state reset, the first with a dictionary reset (0xE0), the rest as 0xA0.
* The dictionary is 16 KiB, so no distance is above 16,384 or reaches before the last dictionary reset.
* lc = 0, and lp and pb are free within lc + lp of at most 3.
* Every copy source lies in the copy's own chunk or in an earlier chunk at or before the copy's chunk offset.
* A chunk that packs above 4,096 bytes, breaks the in-place condition, or takes more bytes than its uncompressed form is written uncompressed (0x01 or 0x02).

For a copy at chunk offset x with distance d, the source of each byte lies in an earlier chunk at an offset at most its own exactly when d mod 4096 <= x, and a source in the copy's own chunk meets the same test. The state is reset in every chunk, so the rep distances and the byte after a match, which a matched literal uses, were tested at an earlier offset of the same chunk and meet the test at every later one. The encoder therefore takes a match or rep candidate only when d mod 4096 <= x. Note that under this rule a source in the fourth chunk back is only reachable at a distance of 16,384 exactly.

The encoder is greedy with one step of lazy matching, a hash chain of 48 steps over three-byte keys, two-byte matches only within 128 bytes, and a price check between a short rep and a literal. With ``distance_rule=False`` and lc = 3 it writes the free profile. A ``plan`` of ``ChunkPlan`` entries sets the chunk sizes, chunks without state reset (0x80), new properties (0xC0), dictionary resets and uncompressed chunks, for tests. ``encode_symbols`` writes a given symbol list as one LZMA chunk, which is how the cases make chunks that an encoder would not choose. Every stream that ``encode_stream`` writes is decoded by the model and by liblzma (raw LZMA2 with a 16 KiB dictionary) and compared with the data.

Workload
--------

``workload.generate()`` gives 163,840 bytes of storage-node data from a fixed seed (0x5EED2026): log lines with timestamps, hosts, services and one of 14 message templates, JSON metadata documents, and little-endian binary table pages. Hosts, users, volumes and paths come from pools with a skewed choice, so some values repeat within a line and others only several chunks back. The one setting ``FRESH_SHARE`` (0.65) is the share of fields drawn fresh rather than from the pools. It was set once so that the storage profile packs at 2.5:1 and is kept at that value.

=============================================== =================================
Figure (``python3 model/workload.py``)          Value
=============================================== =================================
Output bytes                                    163,840 (40 chunks)
Input bytes, headers and end byte included      64,928
Ratio                                           2.523
Uncompressed chunks                             0
Copies from the own chunk                       12,373
Copies from 1, 2, 3 and 4 chunks back           3,214, 2,246, 1,816 and 1
=============================================== =================================

The same data in the free profile (lc = 3, no distance rule) packs to 58,149 bytes, a ratio of 2.818.

Cycle model
-----------

The cycle model times one stream through the engine. Chunk k depends only on chunks before it, so the chunks are timed in order, each with its staging, its dispatch, every symbol of its lane, its copy unit and the rows that its bank reports written. The drain then takes the rows in chunk order. A lane costs three cycles a decision and one a direct bit, without bubbles. A matched literal waits before its first literal decision until the byte after the match has arrived, and with lc above 0 every literal after a copy or at the chunk start waits the same way for its context byte. A copy read of an earlier chunk is granted only once that chunk's bank has reported the source row written, and a held read holds the later copy reads of its lane.

=============================== =========== ========================================================================
Parameter                       Value       Source
=============================== =========== ========================================================================
Lanes                           8           The specification
Decision, direct bit            3, 1 cycle  The specification
Chunk start                     250 + 5     Probability reset and five range-coder bytes
Window read                     10 cycles   Without contention, from the lane's request to its response register
Staging, drain                  8, 16       Bytes a cycle
Copy unit                       8           Bytes a cycle, plus one word for an unaligned source
Tail buffer                     128 bytes   Recent bytes of the own chunk, read without the window
Dispatch                        2 cycles    Assumed register stages from the staged report to the lane
Row report                      6 cycles    Assumed, from the copy unit's write to the bank's report on ``bptr_rows``
Drain read                      12 cycles   Assumed, from the report to the output register
Command queue                   16          Assumed depth in symbols between decoder and copy unit
=============================== =========== ========================================================================

The model assumes no crossbar or bank contention and an input FIFO that the fetch always keeps ahead of the decoder. The assumed latencies move the result little: a row report of 12 cycles leaves it at 0.696, a command queue of 4 gives 0.696, and a window read of 14 cycles gives 0.685 byte a cycle.

``python3 model/cycle_model.py`` gives these figures on the workload. Cycles a byte are lane cycles (from dispatch to free) over output bytes, and the engine's figure is the output over the cycles from the first input beat to the last output beat.

========================================= ================= ================
Figure                                    Storage profile   Free profile
========================================= ================= ================
Ratio                                     2.523             2.818
Decisions a byte                          3.267             2.761
Direct bits a byte                        0.354             0.422
Decode cycles a byte                      10.15             8.71
Chunk start, cycles a byte                0.06              0.06
Waits for the byte after a match          0.64              0.68
Held copy reads, cycles a byte            0.29              59.41
Lane cycles a byte                        11.15             68.86
Engine cycles                             235,259           1,539,005
Engine bytes a cycle                      0.696             0.106
========================================= ================= ================

The storage profile meets the goal of 0.6 byte a cycle, 16% above it. The lanes are busy 94% to 99% of the time, and the rest is the ramp at the start and end of the stream. In the free profile each chunk's first literal needs the last byte of the chunk before, and its copies reach into bytes that the chunk before writes late, so the lanes run nearly one at a time.

Note that the chunks do not start 512 bytes apart. The first eight start one staging time apart (about 220 cycles, or 20 output bytes), and the spread grows only as the chunks' decode times differ. Copies at a distance of exactly 4,096 are then held now and then, which is the 0.29 cycle a byte above.

Case files
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases/``, and ``python3 model/make_cases.py NAME ...`` writes only the named ones. The seeds are fixed, so the files can be regenerated and compared with ``git diff``. Each packet is decoded by the model and compared with the error that the case intends, every valid packet is also decoded by liblzma and must agree, and an error packet that liblzma accepts must agree on the prefix. A case is three files, which hold no comments so that ``$readmemh`` reads them.

=================== =======================================================================================================
File                Contents
=================== =======================================================================================================
``NAME.in.hex``     The bytes of all packets, concatenated, two hex digits a byte, 16 a line
``NAME.out.hex``    The expected output of all packets, concatenated, in the same format. For a packet with an error, ``output`` as above
``NAME.idx.hex``    32-bit words, 8 hex digits a line. Word 0 is the packet count P, then six words a packet: in_start, in_len, out_start, out_min, out_max and flags
=================== =======================================================================================================

Flags bit 0 is set when an error is expected, bits 7:4 hold the expected ``ERROR.CODE`` and bits 11:8 the expected ``ERROR.SOURCE``, which is 0xF for the parser and 0xE for any lane. Where the cases need an idle gap between packets, the bench inserts it.

=================== ======== ========= ========= =======================================================================================
Case                Packets  In bytes  Out bytes Covers
=================== ======== ========= ========= =======================================================================================
chunk_types         2        31,259    53,344    Every control byte (0x01, 0x02, 0x80, 0xA0, 0xC0, 0xE0), new properties, 0x80 after an uncompressed chunk, dictionary resets inside a stream
cross_chunk_copies  2        13,331    45,056    State-reset chunks with copies one to four chunks back, with and without the distance rule
no_state_reset      2        16,426    42,956    Runs of 0x80 chunks, the second with lc = 2, lp = 1, pb = 1
uncompressed        2        18,967    24,681    Uncompressed chunks for noise (0x01, 0x02), copies from them, and a stream of uncompressed chunks only
short_and_empty     8        5,727     12,357    Empty streams, LZMA streams of 1 and 16 bytes, short last chunks of 1, 17 and 33 bytes of both kinds
back_to_back        6        11,198    24,588    Consecutive streams, each with other lc, lp and pb
error_chunk_size    10       45,811    62,844    CHUNK_SIZE: a short chunk before the last (LZMA and uncompressed), 4,097 bytes, size bits in the control byte, an uncompressed chunk of 5,000 bytes
error_reset_order   12       38,871    52,152    RESET_ORDER: first chunks 0x02, 0x80, 0xA0 and 0xC0, and 0xA0 or 0x80 after 0x01
error_properties    12       40,722    68,536    PROPERTIES: lc + lp of 4 (three forms, one in the first chunk), properties bytes 225 and 255
error_packed_size   4        14,588    25,576    PACKED_SIZE: 4,097 and 65,536 packed bytes
error_control       6        23,572    38,364    CONTROL: 0x03, 0x42 and 0x7F
error_distance      7        49,502    79,430    DISTANCE: 16,385 bytes back, before the last dictionary reset, a short rep at the first byte, and the same match at 16,384 decoding
error_rc_start      4        17,436    17,384    RC_START in the first and in a later chunk
error_rc_end        12       56,863    85,419    RC_END: one packed byte too many and too few, a code other than 0, a match past the chunk, the end marker, three packed bytes
error_in_place      2        9,483     10,596    IN_PLACE: 1,911 bytes of copies, then literals that take the less likely branch at every decision (2,271 packed bytes, cut after 1,904 output bytes)
error_framing       6        20,313    46,556    FRAMING: tlast inside a payload, right after a chunk, and inside a header
error_end_byte      4        14,005    26,576    END_BYTE: bytes after the end byte, and a whole chunk after it
slot_filling        1        65,670    81,920    Packed sizes 4,081 to 4,096, one chunk each, then four chunks of copies into those slots at 4 to 16 KiB
overlapping_copies  2        6,578     51,082    Copies at distances 1 to 300 and lengths 2 to 273, at every row phase, and 273-byte copies at distances 1 to 16
long_copy           1        1,128     12,288    Long copies inside one slot at distances 1,000, 8 and 1
crossing_copy       1        7,654     16,384    Sources that cross a chunk and bank boundary, and a copy at offset 0 taken by period from the chunk before
late_error          2        16,506    40,960    RC_END at the end of stream A, found long after its tlast, with an eight-chunk stream B behind it
row_255             1        3,658     9,012     A short last chunk of 12 packed bytes, all in row 255 of its slot
slot_reuse          2        29,104    75,728    A short stream, then 18 chunks after an idle gap, so that slot 0 is reused
workload            1        64,928    163,840   The workload in the storage profile (lc = 0, lp = 0, pb = 2)
free_profile        1        58,149    163,840   The workload's data with lc = 3 and no distance rule
=================== ======== ========= ========= =======================================================================================

In every error case each error packet is followed by a clean stream, which must decode. Parser errors come after two or more chunks that are still in flight, and lane errors have two chunks behind them in the same packet. The model never decodes the chunks behind a lane error. They may or may not decode in a lane, and the engine must abort them and report the older error. A partial beat before tlast and an empty tlast beat are FRAMING cases that the case format cannot hold, so the bench makes them itself.
