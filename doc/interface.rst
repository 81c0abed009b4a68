Piopio-LZD interface
====================

Piopio-LZD takes LZMA2 streams on a 128-bit AXI4-Stream input and returns the decompressed bytes, in stream order, on a 128-bit AXI4-Stream output. Control and status registers sit on a 32-bit AXI4-Lite port in the control clock domain. This page gives everything that is visible at the ports and registers of ``lzd_top``, and at the ports of the lane partition ``lzd_lane``, in enough detail to verify the design from it.

Top-level ports
---------------

============================ ===== ===== =========== ==========================================================
Port                         Dir   Width Clock       Function
============================ ===== ===== =========== ==========================================================
``clk``                      in    1                 Core clock, 800 MHz
``ctl_clk``                  in    1                 Control clock, ``clk`` divided by two, rising with every second ``clk`` edge
``rst_n``                    in    1     async       Core reset, active low
``ctl_rst_n``                in    1     async       Control reset, active low
``scan_en``                  in    1                 Scan enable, low in functional operation
``scan_in``                  in    1                 Scan chain input
``scan_out``                 out   1                 Scan chain output, low in functional operation
``s_axis_tvalid``            in    1     ``clk``     Compressed stream
``s_axis_tready``            out   1     ``clk``
``s_axis_tdata``             in    128   ``clk``     Byte 0 in bits 7:0
``s_axis_tkeep``             in    16    ``clk``
``s_axis_tlast``             in    1     ``clk``     Last beat of an LZMA2 stream
``m_axis_tvalid``            out   1     ``clk``     Decompressed stream
``m_axis_tready``            in    1     ``clk``
``m_axis_tdata``             out   128   ``clk``     Byte 0 in bits 7:0
``m_axis_tkeep``             out   16    ``clk``
``m_axis_tlast``             out   1     ``clk``     Last beat of the output of one input packet
``m_axis_tuser``             out   1     ``clk``     Error flag, only on the last beat
``s_axil_awvalid``           in    1     ``ctl_clk`` AXI4-Lite write address
``s_axil_awready``           out   1     ``ctl_clk``
``s_axil_awaddr``            in    8     ``ctl_clk``
``s_axil_wvalid``            in    1     ``ctl_clk`` AXI4-Lite write data
``s_axil_wready``            out   1     ``ctl_clk``
``s_axil_wdata``             in    32    ``ctl_clk``
``s_axil_wstrb``             in    4     ``ctl_clk``
``s_axil_bvalid``            out   1     ``ctl_clk`` AXI4-Lite write response
``s_axil_bready``            in    1     ``ctl_clk``
``s_axil_bresp``             out   2     ``ctl_clk``
``s_axil_arvalid``           in    1     ``ctl_clk`` AXI4-Lite read address
``s_axil_arready``           out   1     ``ctl_clk``
``s_axil_araddr``            in    8     ``ctl_clk``
``s_axil_rvalid``            out   1     ``ctl_clk`` AXI4-Lite read data
``s_axil_rready``            in    1     ``ctl_clk``
``s_axil_rdata``             out   32    ``ctl_clk``
``s_axil_rresp``             out   2     ``ctl_clk``
============================ ===== ===== =========== ==========================================================

Every input is sampled on the rising edge of its clock, and every output changes only after a rising edge of its clock. The AXI4-Lite address bits 1:0 are ignored.

Compressed stream
-----------------

Each input packet (tvalid beats up to and including the one with tlast) carries one raw LZMA2 stream: a sequence of chunks that ends with the end byte 0x00. Bytes are taken in order from byte 0 of each beat. ``s_axis_tkeep`` must be a contiguous mask from bit 0; every beat before the one with tlast must be full (all 16 bits set), and the tlast beat must hold at least one byte. A beat that breaks this rule is the format error ``FRAMING``.

The chunk headers are those of LZMA2:

============== ======================================= ============================================
Control byte   Chunk                                   Header bytes after the control byte
============== ======================================= ============================================
0x00           End of stream                           none
0x01           Uncompressed, dictionary reset          unpacked size - 1 (2 bytes, big-endian)
0x02           Uncompressed, no reset                  unpacked size - 1 (2 bytes)
0x80 to 0x9F   LZMA, no reset                          unpacked size - 1 (bits 20:16 in the control byte, then 2 bytes), packed size - 1 (2 bytes)
0xA0 to 0xBF   LZMA, state reset                       as 0x80
0xC0 to 0xDF   LZMA, state reset and new properties    as 0x80, then the properties byte
0xE0 to 0xFF   LZMA, dictionary reset, state reset and new properties  as 0xC0
============== ======================================= ============================================

The properties byte is (pb x 5 + lp) x 9 + lc. The engine accepts lc + lp of at most 3 and pb of at most 4. Every chunk except the last of its stream must hold exactly 4,096 output bytes, and the last one 1 to 4,096. Packed sizes above 4,096 are not accepted. The dictionary is at most 16 KiB, so every match distance is at most 16,384.

Once the engine has no free slot for the next chunk, it takes at most two more beats into its input queue and then holds ``s_axis_tready`` low. ``s_axis_tready`` is also low while ``CONTROL.ENABLE`` is 0 at the start of a packet, and while the core is in reset. Input may stall for any number of cycles between beats.

Decompressed stream
-------------------

Every input packet gives exactly one output packet, in the order of the input packets. Its beats carry the stream's bytes in order, 16 bytes to a beat, and every beat but the last is full. The last beat has tlast set and a contiguous ``m_axis_tkeep`` from bit 0. On a stream without error, ``m_axis_tuser`` is 0 on every beat, and the last beat carries the last bytes (a stream whose output is empty gives one beat with tlast and ``m_axis_tkeep`` = 0).

On a stream with an error, the packet holds a prefix of the stream's correct output, then a last beat with tlast, ``m_axis_tuser`` = 1 and ``m_axis_tkeep`` = 0. The prefix's beats are full except its last one, which may be partial (with a contiguous ``m_axis_tkeep`` from bit 0), because the prefix ends at a chunk boundary or at the failed chunk's last correct byte. The prefix holds at least every byte of the chunks before the failed chunk, and at most the bytes that the failed chunk had decoded correctly before the error was found. The output holds no other beat with ``m_axis_tkeep`` = 0. ``m_axis_tdata`` bytes whose ``m_axis_tkeep`` bit is 0 are undefined.

``m_axis_tvalid`` stays asserted until the beat is taken, and the beat does not change meanwhile. Back-pressure on the output only holds the drain and the reuse of slots, so a long stall fills every slot and then stops the input.

Format errors
-------------

========== ============== ==================================================================================================
Code       Name           Condition
========== ============== ==================================================================================================
1          CHUNK_SIZE     A chunk that is not the last of its stream holds other than 4,096 bytes, or any chunk holds more
2          RESET_ORDER    The first chunk of a stream has no dictionary reset (control 0x02 or 0x80 to 0xDF); an LZMA chunk after a dictionary reset has no properties (0x80 to 0xBF after 0x01); a chunk without state reset (0x80 to 0x9F) has no earlier LZMA chunk in its stream
3          PROPERTIES     lc + lp above 3, pb above 4, or a properties byte of 225 or more
4          PACKED_SIZE    A packed size above 4,096
5          CONTROL        A control byte of 0x03 to 0x7F
6          DISTANCE       A match distance above 16,384, or reaching before the last dictionary reset
7          RC_START       The first byte of an LZMA chunk's range-coder data is not 0
8          RC_END         The range coder needs a byte past the chunk's packed size, or does not end with code 0 exactly at it, a match runs past the chunk's unpacked size, or the stream holds an end-of-payload marker
9          IN_PLACE       The chunk's output would overwrite packed bytes that the lane has not read while its 64-byte input buffer is full
10         FRAMING        tlast before the end byte, or a partial beat before tlast
11         END_BYTE       The end byte is not the last byte of the packet
========== ============== ==================================================================================================

An error ends the stream. The failed chunk and every younger chunk of the same stream are aborted, and the output packet is closed as described above. If the input port is still inside the failed stream's packet, the rest of that packet is read and discarded up to and including its tlast beat. If the port has already moved on to a later packet, that packet is left untouched and decodes normally. Streams after the failed one are not affected in any way. The first error since ``ERROR`` was last cleared is recorded there, and ``ERRORS`` counts every stream that ended with an error. Both take a stream's error in the cycle of its last output beat, the tlast beat that carries the error flag.

When two chunks of one stream fail, the older chunk's error is the one that is reported, because the younger chunk is aborted by it.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and ignore writes. A read of an address that is not listed returns 0 with ``SLVERR``, and a write there has no effect and returns ``SLVERR``. All other accesses return ``OKAY``. Write strobes are honoured byte by byte.

========= ============ ====== =========================================================================================
Offset    Name         Access Fields
========= ============ ====== =========================================================================================
0x00      ID           RO     0x4C5A4400 plus the lane count (0x4C5A4408)
0x04      CONTROL      RW     bit 0 ENABLE (reset 1): the engine starts a new input packet only while set. bit 1 CLEAR (write 1, reads 0): clears STREAMS, ERRORS, BYTES_IN, BYTES_OUT and ERROR
0x08      STATUS       RO     bit 0 BUSY: a packet is open at the input or the output, or a chunk is in flight. bit 1 CORE_RESET: the core domain is in reset. bits 15:8 LANE_BUSY: one bit a lane
0x0C      ERROR        RW1C   bit 31 VALID, bits 11:8 SOURCE (the lane that found the error, or 0xF for the chunk parser), bits 3:0 CODE. Writing 1 to bit 31 clears the register
0x10      STREAMS      RO     Output packets completed, with or without error
0x14      ERRORS       RO     Output packets completed with the error flag
0x18      BYTES_IN     RO     Bytes accepted on the compressed stream, counted as the set ``s_axis_tkeep`` bits of each beat taken, a malformed beat included
0x1C      BYTES_OUT    RO     Bytes returned on the decompressed stream
========= ============ ====== =========================================================================================

The counters wrap at 2\ :sup:`32`. They count an event in the cycle of the port handshake (for STREAMS and ERRORS, the tlast beat of the output). A read of any register returns its value at most four ``clk`` cycles before the ``ctl_clk`` edge at which ``s_axil_rvalid`` rises. ``CORE_RESET`` reads 1 from at most four ``clk`` cycles after ``rst_n`` falls until the core has left reset, and the counters and ``ERROR`` read 0 meanwhile.

A write of 1 to CONTROL.CLEAR clears ``ERROR`` in the same ``clk`` cycle as the counters. With the port idle and the write's address and data offered together, it acts at the third ``clk`` edge after the ``ctl_clk`` edge that first samples them: an event sampled at that edge is not counted, and one sampled at the edge before it is counted and then cleared. A write of 1 to ERROR.VALID, offered the same way, acts at the same edge. When that cycle meets a failed stream's last output beat, ``ERROR`` records the stream's error while ``ERRORS`` and ``STREAMS`` do not count the stream, so a CLEAR separates the figures of one job from those of the next only when it is written while STATUS.BUSY reads 0. A driver that starts each job with one write of 0x3 to CONTROL (CLEAR, with ENABLE kept at 1) therefore polls STATUS.BUSY first.

Requests that meet
------------------

=========================================================== =====================================================================================================
Case                                                        Outcome
=========================================================== =====================================================================================================
Two lanes read or write one bank in one cycle               The bank serves them in a free order. Each source's requests of one class (fetch reads, copy reads or writes) to one bank are served in issue order, a fetch read may pass a held copy read, and none waits for ever
A copy read and the output write it waits for               The read is granted only after the bank reports the row written, and returns the written bytes
A lane reads its own chunk's recent bytes                   The lane takes them from its own tail buffer and sends no window read
Staging of a slot and the drain of its old chunk            Staging for chunk k + 2·LANES starts only after chunk k is drained and chunks k + 1 to k + 4 are complete or aborted
An aborted chunk's reads and writes still in flight         The lane is reported free only after every read it issued has returned. A write that arrives after its slot was staged for a newer chunk is dropped by the bank
Staging of a packed chunk and its first fetch               The chunk is dispatched only after the bank reports its last staging row in the SRAM
AXI4-Lite read and write in the same cycle                  The write is taken first, and the read returns the value after the write
A write of CONTROL.CLEAR in the cycle of a counted event    The counters read 0 afterwards, and the event is not counted
A write of 1 to ERROR.VALID in the cycle of a new error     The new error is recorded
A write of CONTROL.CLEAR in the cycle of a new error        ERROR holds the new error, whether or not it held an older one. The counters read 0 and the event of that cycle is not counted
A write of CONTROL.CLEAR between an error and its last beat ERROR and the counters read 0 afterwards. At the failed stream's last output beat ERROR records the error and ERRORS counts the stream
CONTROL.ENABLE cleared while a packet is open               The packet continues to its end; the next packet waits
=========================================================== =====================================================================================================

Resets
------

Both resets are asserted asynchronously and released synchronously. Each reset's synchronizer is followed by two ordinary flops, so that its assertion also reaches the logic in step with the clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every stream in flight is dropped. ``s_axis_tready`` and ``m_axis_tvalid`` are low. STATUS.CORE_RESET reads 1, the counters and ERROR read 0. CONTROL keeps its value, and AXI4-Lite accesses continue
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles (8 ``clk`` cycles)
     - CONTROL returns to ENABLE = 1. The AXI4-Lite port accepts nothing and has no response pending. Streams continue to decode, the core's counters keep counting and ERROR keeps its value. A CLEAR that the reset meets clears the counters and ERROR together or not at all

The minimum lengths cover the synchronizer and retiming flops (four cycles of the domain's clock), the registered reset of the lanes (three more ``clk`` cycles) and the pipelines that the reset must empty, with margin for a reset that is asserted close to a clock edge.

Both clocks run during reset. No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low from at most three ``clk`` edges after ``rst_n`` falls until the core has left reset, which is at most 6 ``clk`` cycles after ``rst_n`` rises. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from at most three ``ctl_clk`` edges after ``ctl_rst_n`` falls until at most 4 ``ctl_clk`` cycles after it rises. A stream beat taken between the fall of ``rst_n`` and its arrival at the logic is dropped with the rest of the traffic. An AXI4-Lite transfer taken between the fall of ``ctl_rst_n`` and its arrival gets no response, and a write among them is completed or lost whole. A transfer that was offered during reset is taken once the port leaves reset. A control write that is in flight between the clocks when either domain is reset is either completed or lost whole, never applied in part.

Lane partition ports
--------------------

``lzd_lane`` decodes one LZMA chunk at a time and holds one bank of the history window (two slots). Every port is registered next to its pin inside the lane. Widths come from ``lzd_pkg``: SLOT_W = 4, TAG_W = 5, WORD_W = 9, RTAG_W = 5, SRC_W = 4.

=================== ===== ======= ==============================================================================================
Port                Dir   Width   Function
=================== ===== ======= ==============================================================================================
``clk``             in    1       Core clock
``rst_n``           in    1       Synchronous reset, active low, registered at the top
``scan_en``         in    1       Scan enable
``scan_in``         in    1       Scan chain input
``scan_out``        out   1       Scan chain output
``dsp_valid``       in    1       Dispatch of an LZMA chunk, held until ``dsp_ready``
``dsp_ready``       out   1       The lane is free
``dsp_slot``        in    4       The chunk's slot
``dsp_chunk``       in    5       The chunk's tag
``dsp_unpacked``    in    13      Output bytes, 1 to 4,096
``dsp_packed``      in    13      Packed bytes, 1 to 4,096, staged at offsets 4,096 - packed to 4,095
``dsp_lc``          in    2       Literal context bits
``dsp_lp``          in    2       Literal position bits
``dsp_pb``          in    3       Position bits
``dsp_state_reset`` in    1       Reset the probabilities, the state and the rep distances before the chunk
``dsp_reach``       in    3       Chunks of the dictionary before this one (0 to 4), which bounds the distance
``dsp_abort``       in    1       One-cycle pulse: abandon the chunk in progress. It is sent only while the lane holds the aborted chunk (after its dispatch and before its ``sts_valid``)
``dsp_rows``        in    9       Rows of the lane's current slot that the slot's bank has reported written, for the current chunk's tag. It is valid from the dispatch cycle on and reads 0 until the bank's reported tag equals the chunk's tag
``sts_valid``       out   1       One-cycle pulse: the chunk has ended
``sts_code``        out   4       0 when the chunk decoded correctly, else the error code
``hrd_valid``       out   1       Window read request
``hrd_ready``       in    1
``hrd_class``       out   1       0 fetch of packed bytes, 1 copy
``hrd_slot``        out   4       Slot read
``hrd_chunk``       out   5       Tag of the chunk that the slot must hold
``hrd_word``        out   9       8-byte word in the slot
``hrd_tag``         out   5       Request tag, returned with the response
``hwr_valid``       out   1       Window write request (output bytes)
``hwr_ready``       in    1
``hwr_slot``        out   4
``hwr_chunk``       out   5       Tag of the writing chunk
``hwr_word``        out   9
``hwr_data``        out   64
``hwr_mask``        out   8       Byte enables
``hwr_last``        out   1       Last write of the chunk's output
``hrsp_valid``      in    1       Read response, always accepted
``hrsp_tag``        in    5
``hrsp_data``       in    64
``brd_valid``       in    1       Read request to the lane's bank
``brd_ready``       out   1
``brd_half``        in    1       Which of the bank's two slots (slot div LANES)
``brd_word``        in    9
``brd_src``         in    4       Requester (lane number, or LANES for the drain)
``brd_tag``         in    5       Requester's tag
``bwr_valid``       in    1       Write request to the lane's bank
``bwr_ready``       out   1
``bwr_half``        in    1
``bwr_word``        in    9
``bwr_data``        in    64
``bwr_mask``        in    8
``bwr_kind``        in    2       0 output, 1 uncompressed staging, 2 packed staging
``bwr_chunk``       in    5       Tag of the writing chunk
``bwr_last``        in    1       Last write of the chunk's output or staging
``brsp_valid``      out   1       Read response from the bank
``brsp_ready``      in    1
``brsp_src``        out   4
``brsp_tag``        out   5
``brsp_data``       out   64
``bptr_chunk``      out   10      For each half (bits 4:0 for half 0): the tag of the chunk that the slot holds
``bptr_rows``       out   18      For each half (bits 8:0 for half 0): rows written in order from offset 0, 0 to 256
``bptr_staged``     out   2       For each half: the last staging row is in the SRAM
=================== ===== ======= ==============================================================================================

The bank takes the tag of a slot from the first staging write of a new chunk, and then clears the slot's row count and staged flag. An output write whose tag differs from the slot's is dropped. A row is written into the SRAM when all 16 of its bytes have arrived, when a write to another row of the same slot arrives, or with the write marked last; bytes of a row that no write covered are undefined. Output and uncompressed staging rows advance the row count; packed staging rows never do.
