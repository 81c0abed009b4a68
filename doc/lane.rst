Lane datapath
=============

``lzd_lane`` is the lane partition. It decodes one LZMA chunk at a time and serves one bank of the history window, which holds two slots. Besides the decision loop (:doc:`decoder`), it contains three units of its own and the port registers around them.

=================== ==================== ===========================================================================================
Unit                Module               Function
=================== ==================== ===========================================================================================
Symbol decoder      lzd_symbol_decoder   Turns packed bytes into literal, copy and context commands
Input fetch         lzd_input_fetch      Reads the chunk's packed bytes from its slot into a 64-byte FIFO and feeds the decoder
Copy unit           lzd_copy_unit        Executes the commands 8 bytes a cycle, answers each copy and context command, writes the output words
Bank                lzd_bank             Two history SRAMs with row assembly, read buffers, row counts and tags, and the bank's ports
=================== ==================== ===========================================================================================

The ports are those of the lane partition in :doc:`interface`. Every input is sampled by a register next to its pin, and every output comes from one. The ``brd_``, ``bwr_``, ``brsp_`` and ``bptr_`` ports belong to the bank, whose port registers are these pin registers. Only ``scan_en`` goes to the cells directly, because it drives the scan and clock-gate enables in ``shift``. ``scan_out`` comes from one flop that samples ``scan_in``, which the chain replaces when it is stitched after placement.

Chunk sequence
--------------

The lane is free while ``dsp_ready`` is high. It takes a chunk in the cycle in which ``dsp_valid`` and ``dsp_ready`` are both high, latches the chunk's fields, drops ``dsp_ready`` in the next cycle and starts the decoder, the fetch and the copy unit one cycle later.

The chunk ends in one of four ways.

=================================== ===================================================================== ==================
Event                               What the lane does                                                    ``sts_code``
=================================== ===================================================================== ==================
Decoder done without error          Waits until the copy unit has written every byte, the write with      NONE
                                    ``hwr_last`` included, and the write port is empty
Decoder done with an error          Stops the fetch and the copy unit                                     DISTANCE, RC_START or RC_END
In-place error of the copy unit     Stops the decoder, the fetch and the copy unit                        IN_PLACE
``dsp_abort``                       Stops the decoder, the fetch and the copy unit                        no status
=================================== ===================================================================== ==================

In every case the lane then waits until each read that it has issued has returned and its read and write ports are empty. It drops the data of late responses. It then raises ``dsp_ready`` and, except after an abort, pulses ``sts_valid`` in the same cycle. A write that is already in the write port register is still sent, and the bank drops it if its slot has been staged for a newer chunk. ``dsp_abort`` is ignored while the lane is free. An abort that arrives while the lane waits for its reads, or in the cycle in which it would report, suppresses the status. An abort that meets the start pulse is held for one cycle, so that no unit sees a start and an abort together.

A stopped copy unit drops the commands that it holds and sends no reply for them, and a start clears its queue in the same way. The decoder therefore clears its count of replies owed at every start, so that the next chunk waits only for replies to its own commands.

Window reads and writes
-----------------------

The fetch and the copy unit share the read port. The fetch goes first, because the decoder stops when the FIFO runs dry, and it asks for at most one word in eight cycles on average. Bit 4 of ``hrd_tag`` is the class, so each class has 16 tags, and a response is placed by its tag alone because responses return in any order.

======== ============ ===========================================================================
Class    Tags         Use
======== ============ ===========================================================================
Fetch    0 to 15      Word i of the chunk's packed bytes has tag i mod 16 and FIFO word i mod 8
Copy     0 to 13      Source words of copies, issued in order as a ring and consumed in that order
Copy     14 and 15    The two context bytes of the command that the context engine works on
======== ============ ===========================================================================

A read is in the lane's request port register in cycle 1 of the ten-cycle budget in the specification, and its response is in the lane's response port register in cycle 9, so the unit that asked can use the data in cycle 10. The read and write ports each have one spare entry behind the port register. ``hrd_ready`` and ``hwr_ready`` only select between two next states that are prepared from registers.

Input fetch
-----------

The chunk's C packed bytes sit at offsets 4,096 - C to 4,095 of its slot. The fetch reads the 8-byte words from ``(4096 - C) div 8`` to 511 in order, as long as the FIFO has room for a word, and skips the leading bytes of the first word. Up to eight words are in flight. Responses fill their FIFO word by tag, and the decoder takes one byte a cycle from the oldest word.

The fetch counts the words that have returned in order from the first one, and the copy unit reads that count for the in-place rule. The fetch reports its FIFO as full when all eight FIFO words are taken and have returned, because the count can then grow only when the decoder finishes a word.

Copy unit
---------

Commands enter a queue of four. Two engines take them in order.

* The context engine answers each copy and context command with the byte at distance 1 after it (``ctx_prev``) and the byte at distance D after it (``ctx_match``). For a copy of length L these are the bytes at source offsets L - 1 and L, and when L > D both are reduced by the period to ``(L - 1) mod D`` and ``L mod D``, which a restoring division finds in five cycles. Both bytes then lie before the command's start. A byte among the last 256 written is read from the tail buffer. Other bytes are read from the window with tags 14 and 15, and a byte that the bulk engine has not yet written is waited for.
* The bulk engine writes the copy's bytes. Source bytes of earlier chunks, and of the own chunk at distances above 256, come from window reads (the window piece). The rest come from the tail buffer (the tail piece). A copy that starts less than D bytes into a chunk with D up to 256 is a window piece followed by a tail piece.

The context engine runs ahead of the bulk engine, so a reply does not wait for the previous copy to finish. The bulk engine never passes the context engine, and the queue frees an entry when the bulk engine takes it.

Each cycle the bulk engine fills the rest of the current output word, so that a long copy produces one 8-byte word a cycle. Lane i of output word w takes source byte ``8w + i - D``, which lies in the two source words ``w - D div 8 - 1`` and ``w - D div 8``. The two words are shifted by ``D mod 8`` bytes. In a window piece the older word is the last one taken from the read buffer and the newer one is the buffer head, so one read serves each output word. A distance below 8 in the tail piece writes at most D bytes a cycle at distance D until ``D · ceil(8 / D) - D`` bytes are written, and then uses the distance ``D · ceil(8 / D)``, which is at least 8, at a full word a cycle.

For distance j chunks back the source is found without a wide count. For a source offset s relative to the chunk's start (negative for earlier chunks), ``j = -floor(s / 4096)``, and the tag and the slot are the own ones less j, each taken modulo its own range (TAG_MOD and SLOTS), with the word ``(s mod 4096) div 8``.

A completed output word waits in one register for the write port. The word with the chunk's last byte carries ``hwr_last`` and a mask of its written bytes, and every other word is whole.

Tail buffer
~~~~~~~~~~~

The tail buffer holds the last 32 output words (256 bytes), as 32 registers of 8 bytes indexed by the output word number modulo 32, so a byte's place follows from its age. The byte at age a, with a from 1 to 256, is still in the buffer, because the current word overwrites only bytes older than 256. The lane sends no read for its own chunk's bytes up to 256 back. An own-chunk read of an older byte is sent only once ``dsp_rows`` covers its row, and otherwise it waits. Bytes of earlier chunks always come through the window, and the top's arbiter holds those reads until the older chunk has written them.

In-place rule
~~~~~~~~~~~~~

An output word is sent only when every packed byte in its 16-byte row has returned to the fetch, that is when the fetch's count of returned words reaches the row's end. A word that waits while the fetch reports its FIFO as full stops the chunk with IN_PLACE. The stop also clears the copy unit's error flag, because the lane reads that flag from the cycle of its next start, and a flag left set would stop the next chunk at once. The decision depends on how far the decoder has run ahead of the copy unit, which the command queue bounds to four commands, so a stream that is within a few bytes of the limit may or may not stop. The specification's margin of 49 bytes covers the row rounding but not this difference.

Bank
----

Each SRAM of the bank holds one slot, and the half is slot div LANES. A 16-byte row is assembled from 8-byte words in one assembly register for each half. The row goes to a pending row write when all 16 bytes have arrived, when a word of another row of the same half arrives, or with ``bwr_last``. Bytes that no word covered are undefined. The pending row write takes the SRAM in a cycle without a read of that SRAM. When a row write and a read miss want the same SRAM, the one that lost the last such conflict goes first, so neither waits for ever.

================================== ======================================================================================
Write                              Effect
================================== ======================================================================================
Staging, tag other than the slot's The slot takes the tag, its row count and staged flag clear, and a partly assembled or
                                   pending row of the old chunk is dropped
Staging or output, same tag        Assembled into rows
Output, other tag                  Dropped
================================== ======================================================================================

When a row reaches the SRAM, an output or uncompressed staging row advances the row count if it is the next row in order, and the last row of a staging carries the staged flag. Packed staging rows never move the count. The counts, tags and flags are the ``bptr_`` registers themselves, so they change in the cycle after the row is written.

Each half keeps a buffer of the last row that it read. A read of that row takes no SRAM cycle, so a copy inside one slot costs one SRAM read and one SRAM write a row. A row write to the buffered row also updates the buffer, and wins over a fill that lands in the same cycle. A read and a row write of the same row that meet return either the old or the new row. The window rules never let them meet.

A read is in the bank's port register in cycle 4, reads the SRAM in cycle 5, and is in the response port register in cycle 6. Two queue entries behind the response port register take the responses of reads that were in the SRAM while ``brsp_ready`` was low. A read starts only while the queue can take its response, so the bank holds at most three responses and then stops taking reads.

Results
-------

``make unit-lane`` lints the lane's modules in Verilator (``-Wall``) and Yosys (``read_slang``), builds the three testbenches in Verilator and runs them. A clean build and run took 22 s with three build jobs. The lane test compresses its chunks with the system's liblzma at run time (``tests/unit/lane/make_lane_cases.py``).

================================================================= =============================================
Bank testbench (``tb_bank``)                                      Result, seed 1
================================================================= =============================================
Rows checked in the SRAM in the cycle their count was reported    705, all correct
Shortest read, request transfer to response transfer              3 cycles
256 reads and 256 writes on one SRAM, to the last response        259 cycles
The same writes, to the last row reported                         260 cycles
================================================================= =============================================

The bank testbench also covers partial first words of staging, a packed chunk that fills the slot, a new tag that clears the slot, dropped output writes of the old tag, 200 rewrites of buffered rows, and 1,500 reads with random gaps and ``brsp_ready`` high in 40% of cycles.

================================================================= =============================================
Copy unit testbench (``tb_copy_unit``)                            Result, seed 1
================================================================= =============================================
273-byte copy inside one slot (distance 1,500)                    34 whole words in 34 cycles
273-byte copy from the previous chunk (distance 4,796)            34 whole words in 34 cycles
273-byte copy from the tail buffer (distance 100)                 34 whole words in 34 cycles
Distance 1 to 300 at each of 16 row phases                        4,800 of 4,800 pairs, over 300 chunks
================================================================= =============================================

The rates are taken with reads of ten cycles and open ports. The copy that covers a pair with a distance of 272 or less overlaps its own output. The sweep uses reads of 9 to 40 cycles in any order, ports that stall, commands with gaps, reach into up to four earlier chunks and row counts that are reported 20 cycles late, and checks every written byte, every reply, every mask and ``hwr_last``. Eight more chunks run with the row counts 300 cycles late, which makes own-slot reads wait for ``dsp_rows``. The testbench also checks the in-place stop, that the cancel after it clears the error, and an abort in mid-chunk followed by a clean chunk.

The lane testbench (``tb_lane``) decodes 24 chunks of text, runs, short periods, repeats and records, at eight property sets with lc + lp up to 3. A behavioural window serves the 16 slots, and the lane's own two slots are served through its bank. Reads take 10 to 30 cycles and return in any order, and each port is ready in 80% of cycles. One chunk is aborted after 900 cycles, and one chunk is run with a bad first range-coder byte and with one output byte too few. A text chunk of 1,482 bytes is also dispatched 64 times with U cut to 200 to 263 bytes, which ends it with RC_END. A cut at the end of a copy ends the chunk while that copy's reply is owed, which happens 11 times, and the bench fails if it never does. Every chunk after them must decode. The same chunk is then stopped with IN_PLACE, forced after 300 cycles by holding the fetch's count at 0 and its FIFO full, and the clean chunk after it must decode on the same lane.

================================================================= =============================================
Lane testbench                                                    Result, seed 1
================================================================= =============================================
Output bytes, all correct                                         79,559
Cycles from dispatch to ``dsp_ready``, cut chunks not counted     442,070, 5.56 a byte
Context replies, after the command on average and at most         8.1 and 100 cycles
The same run with ten-cycle reads and open ports                  438,440 cycles, replies 6.4 and 41 cycles
Damaged chunk, abort                                              RC_START and RC_END, free 904 cycles after a dispatch aborted at 900
================================================================= =============================================

The second run is ``build/unit-lane/lane/Vtb_lane +cases=build/unit-lane/cases +latency_low=10 +latency_high=10 +ready=100``. The cycles a byte include the decision loop, whose rate sets them. The reply figures include the replies of the cut chunks, which are short and mostly served from the tail buffer. Seeds 2 to 6 of all three testbenches, and the lane testbench on 30 chunks made with seed 7, also pass. The three testbenches also pass in the four-state simulator. Since the decoder's reply count changed, the lane testbench has been rerun with seeds 1 to 6 only, and the 30-chunk and four-state runs have not been repeated.

``make unit-lane`` also runs the lane testbench on its first chunk from six random start states (``+verilator+rand+reset+2`` with seeds 1 to 6). The lane registers ``rst_n`` once, so for the first cycles its own reset input is a random value too. The testbench therefore ignores the lane's requests and status while its ``rst_n`` is low, and the decoder's assertions wait until the decoder has seen a reset. Before that change, seeds 1, 3 and 5 stopped on ``start_when_idle`` at 1,000 ps, and the chunk after the first cut with a reply owed hung the lane. Before the cancel cleared the copy unit's error, the clean chunk after the forced in-place stop ended with IN_PLACE in its start cycle.

The lane's synthesis script (the step that ``make lane-synth`` runs), with three threads, gave 25,738 cells and 6,545 registers and met the 1,250 ps clock with 4 ps to spare by its estimate of the layout, before any placement.

============== ==========
Unit           Registers
============== ==========
Copy unit      3,623
Bank           1,363
Input fetch    587
Lane level     374
Decoder        618
============== ==========

The tail buffer (2,048 bits) and the copy read buffer (896) make up most of the copy unit, and the FIFO (512) most of the fetch.

Open points
-----------

* The in-place stop is seen in the copy unit testbench, with a fixed fetch count, and in the lane testbench only when forced. None of the liblzma chunks comes near the limit.
* The slot and tag arithmetic modulo SLOTS and TAG_MOD was run at eight lanes only, where both are powers of two.
* A context reply takes 7.6 cycles on average with ten-cycle reads. A byte from the window costs a full read, and an overlapping copy costs the five cycles of the division.
* The pin-to-register paths of ``brsp_ready``, ``hrd_ready`` and ``hwr_ready`` hold a multiplexer in the RTL, but synthesis may move logic behind them. Their timing has not been checked after placement.
