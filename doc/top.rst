Top level
=========

``lzd_top`` holds the eight lanes and the units that join them: the chunk parser, the ordering arbiter, the crossbar, the output drain and the control registers. The parser cuts the compressed stream into chunks, stages each chunk into a slot of the history window and dispatches it to a lane. The lanes decode and write their output into the window through the crossbar, the arbiter decides which window reads may pass, and the drain reads the slots in chunk order and returns the bytes. This page describes how these units are built. What the ports and registers do is specified in :doc:`the interface specification <interface>`, and the plan of the window in :doc:`specification`.

=================== ========================== ==========================================================================
Unit                Module                     Function
=================== ========================== ==========================================================================
Chunk parser        ``lzd_chunk_parser``       Headers, format errors, slots and tags, staging writes, dispatch
Ordering arbiter    ``lzd_order_arbiter``      Slot table, read grants, aborts, lane status, the lanes' dispatch ports
Crossbar            ``lzd_xbar``               Read, write and response paths between the lanes, the parser, the drain and the banks
Output drain        ``lzd_drain``              Slot reads in chunk order, beats, tkeep, tlast and the error flag
Control registers   ``lzd_csr``                AXI4-Lite, CONTROL in the control domain, counters and ERROR in the core
=================== ========================== ==========================================================================

Chunk parser
------------

The compressed stream's inputs go straight into a port register, and ``s_axis_tready`` comes from a flop. A beat taken at the port moves into a queue of two beats one cycle later, so the ready flop is computed from the queue's count after the current edge plus the beat in the port register, and never from the parser's own decisions. The port register has its own clock gate, which opens only on a handshake. A beat that breaks the framing rule (a hole in tkeep, a short beat before tlast, or an empty tlast beat) is marked when it enters the queue, and the parser treats the packet as ended in front of it.

The parser takes one header byte a cycle and up to eight payload bytes a cycle. It registers the control byte and decides the chunk type in the next cycle, collects the header, and checks it in two more cycles: the sizes and the split of the properties byte into pb and a remainder first, then lc, lp and the rest. The errors are checked in this order, which is that of the reference model:

#. a control byte other than the end byte after a short chunk (CHUNK_SIZE);
#. CONTROL, then RESET_ORDER;
#. FRAMING when the packet ends inside the header;
#. CHUNK_SIZE and PACKED_SIZE from the sizes, then PROPERTIES;
#. FRAMING when the packet ends inside the payload.

An end byte that is not the last byte of its packet gives END_BYTE. When the end byte is the last byte of a full beat without tlast, the parser waits for the next beat, and gives FRAMING if that beat breaks the framing rule and END_BYTE otherwise. A chunk without state reset always follows an LZMA chunk with properties in its stream, because a stream needs properties before its first LZMA chunk, so the third RESET_ORDER rule of the interface specification needs no check of its own.

For each packet the parser keeps the properties, the number of chunks since the last dictionary reset (which gives ``dsp_reach``, at most 4) and whether properties are due. The dispatcher keeps the lane of the last LZMA chunk. Stream numbers count modulo 4·LANES like the tags. Every packet takes at least one slot, so at most 2·LANES packets are in flight and their numbers are all different.

Slots and tags
~~~~~~~~~~~~~~

The slot counter counts 0 to 2·LANES - 1 by itself, and the tag counter 0 to 4·LANES - 1, so neither is a reduced wider count and both stay correct at six lanes. A chunk takes its slot once the arbiter reports the slot ready under the reuse rule, the drain's queue has room, no entry for the same slot still waits in the dispatch queue (so the dispatcher has passed the old chunk) and, for an LZMA chunk, the dispatch queue has room. The parser then sends the allocation to the arbiter, the chunk's descriptor to the drain, and stages the payload.

As the window ordering protocol requires, a parser error outside a payload takes the next slot as a fault entry, which the arbiter marks aborted with the error code and source 0xF, and a packet without any chunk takes the next slot as an empty entry, which is complete at once. Both get a descriptor of size 0.

An entry that writes no payload (an empty or fault entry, or a chunk that ends before its first word) sends one staging write without bytes instead: kind 2, word 511, mask 0 and ``bwr_last``. The bank takes a slot's tag only from a staging write, and a slot's tags alternate between two values, so two entries in a row without a write would leave the bank with the tag that the slot's next chunk gets again, together with the old chunk's row count and staged flag.

Staging
~~~~~~~

Payload bytes are gathered into one 8-byte word aligned to the slot, so every word of the chunk is written once, with its byte mask. An uncompressed chunk goes to offsets 0 to U - 1 with kind 1, and an LZMA chunk to offsets 4096 - C to 4095 with kind 2. The last word carries ``bwr_last``. A byte of word lane l is taken from byte (l + pointer - offset) mod 16 of the head beat, so one rotation serves every alignment. The remaining count is decreased by carry select, because the step is known late in the cycle.

Dispatch
~~~~~~~~

Staged LZMA chunks wait in a queue of two. The head is dispatched once the arbiter's table shows its last staging row reported by the bank. A chunk with a state reset goes to lane s mod LANES when that lane is free, and otherwise to the free lane with the lowest number. A chunk without state reset waits for the lane of the previous LZMA chunk. An aborted head is dropped. The dispatcher issues at most one chunk every other cycle, so that the arbiter's lane state has seen each dispatch before the next decision.

Errors
~~~~~~

On an error the parser discards the rest of the packet up to its tlast beat, unless the error was found at that beat, takes the fault entry, and sends an end descriptor with the error flag and code. When the packet ends inside a payload, the parser instead asks the arbiter to abort the chunk being staged, with FRAMING and source 0xF. When the arbiter reports an abort in the stream that the parser is still reading, the parser stops staging and discards in the same way, without a fault entry. A stream that the parser has already closed is not touched.

Ordering arbiter
----------------

The arbiter keeps the slot table of the window ordering protocol, one entry a slot, and each lane's status. It registers every bank's report (``bptr_chunk``, ``bptr_rows``, ``bptr_staged``) once, and counts a slot's pointer and staged flag only while the reported tag equals the slot's tag.

=============== ======= =====================================================================================
Field           Bits    Set and cleared
=============== ======= =====================================================================================
Tag             5       Written at allocation
Stream          5       Written at allocation
Kind            2       LZMA, uncompressed, empty or fault entry, written at allocation
Complete        1       Cleared at allocation. Set for an empty entry at once, for an uncompressed chunk when it is staged, and for an LZMA chunk on the lane's status with code 0
Drained         1       Cleared at allocation, set by the drain
Aborted         1       Set at allocation for a fault entry or for an entry of a failed stream, and by an abort
Code, source    4 + 4   The entry's first error, kept for the drain's report
=============== ======= =====================================================================================

Slot s is ready for its next entry when it is drained and the next four slots hold entries that are complete or aborted. After reset every slot is drained and complete.

Failures come from the parser (FRAMING inside a payload) and from the lanes' error status. Each sets a pending bit on its slot, and the arbiter takes one pending failure a cycle, lowest slot first. It then aborts, in one cycle, every entry that is not yet drained and has the failed entry's stream and a tag from the failed one to SLOTS - 1 tags after it. It reports the stream to the parser and keeps it, so that an entry that the parser allocates to that stream in the same or a later cycle is aborted at once. The status of a lane whose chunk is already aborted is ignored.

Lane status
~~~~~~~~~~~

A dispatch from the parser loads the lane's dispatch registers and raises ``dsp_valid`` until ``dsp_ready`` takes it. The lane is then busy until its ``dsp_ready``, sampled at the top, has been seen low and then high again. ``dsp_rows`` is the pointer of the lane's slot, registered. A dispatch of a chunk that is already aborted is dropped. When an abort hits the chunk of a busy lane, the lane's release flag is set and ``dsp_abort`` is pulsed once the lane has taken the chunk. A lane that found the error itself is already free when its failure is taken. The release flag is cleared when the lane is free again.

The arbiter registers a copy of the table's tags, pointers and staged flags for each lane's crossbar input, so that the grant check never reaches across the spine. The release flag goes with it.

Crossbar
--------

The crossbar joins nine readers (eight lanes and the drain) and nine writers (eight lanes and the parser) to the eight banks, and returns each bank's responses to nine destinations.

Each lane's read requests enter one of two queues at the crossbar input. The copy queue holds 16 reads (a head register and 15 entries behind it), which is every copy read that a lane can have open, so a held copy never fills it and ``hrd_ready`` depends on the fetch queue of two entries alone. The check reads the head of each queue against the lane's copy of the table:

* a copy read of slot s, word w, for chunk tag c passes when the copy's tag of s is c and its pointer is above w div 2;
* a fetch read passes when the copy's staged flag of s is set;
* every read of a released lane passes.

When both heads pass, the lane's two classes take turns. Each bank then grants one read a cycle, in turn among the requesters that want it, into its output register. A request waits only for its own head, so one source's reads of one class reach a bank in issue order, and a fetch can overtake a held copy.

Each lane's writes pass a buffer of two entries (clock-gated) and the parser's staging writes come straight from its register. Each bank grants one write a cycle, in turn, into its write output register, which gives lane writes kind 0 and passes the parser's kind.

Each bank's responses enter a buffer of two entries, so that ``brsp_ready`` is a flop and the bank can send a response every cycle. Each destination takes one response a cycle, in turn among the banks whose head is addressed to it, into its response register, which drives ``hrsp_*`` or the drain's response input.

Read pipeline
~~~~~~~~~~~~~

======= ================================================== ===========================
Cycle   Register                                            Unit
======= ================================================== ===========================
1       Request port                                        lane
2       Copy or fetch queue, ordering check on the head     crossbar input
3       Bank read output register                           crossbar
4       Bank request port                                   lane (bank)
5       SRAM access                                         lane (bank)
6       Bank response port                                  lane (bank)
7       Response buffer                                     crossbar
8       Response output register                            crossbar
9       Response port                                       lane
10      Spare, for a register stage on the longest leg      (not used)
======= ================================================== ===========================

Output drain
------------

The drain keeps a queue of 2·LANES + 4 descriptors: one for each chunk, in slot order, and one end descriptor for each packet. For the chunk at its head it reads the slot word by word, as far as the slot's output pointer in the arbiter's table allows, with at most four reads in flight. It reads one slot at a time and waits for the last response of a chunk before it starts the next, so the words return in order from one bank and need no tag. Pairs of words make beats.

The last beat of each chunk is held until the next descriptor is known. A following entry releases it without tlast, and an end descriptor releases it with tlast. A chunk is marked drained, and its slot may be reused, when every word has returned and the table shows the chunk complete. An entry of size 0 is drained as soon as it is complete or aborted.

When the table shows the current entry aborted, the drain stops reading, drops the words in flight and the entry's own held beat, records the entry's error code and source, and skips the descriptors of its stream up to the end descriptor, marking each entry drained once it is complete or aborted. It then sends the error beat (tlast, ``m_axis_tuser`` = 1, ``m_axis_tkeep`` = 0). The error that the drain reports is therefore the one of the oldest failed entry, which the interface specification asks for when two chunks of one stream fail.

Every byte of the chunks before a failed chunk goes out, as the reference model's lower bound requires. When the last of them is a short chunk (an END_BYTE error after the stream's last chunk, or CHUNK_SIZE found at the control byte after it), its short last beat therefore comes ahead of the error beat, and such a packet has a short beat that is not its last.

The output port is a beat register with a skid entry behind it. ``m_axis_tready`` reaches only the loads of these two registers, and the drain's own logic sees only whether the skid entry is free. The beat register's clock gate opens only when a beat moves up. Each handshake is reported to the control registers one cycle later with its byte count, tlast and error flag.

Control registers
-----------------

The AXI4-Lite port runs on ``ctl_clk``. Address, data and read address are each held in a register once taken, and a write is done once both of its parts are held. A write that is complete is done ahead of a read that is held in the same cycle. CONTROL lives in the control domain. A write of CONTROL.CLEAR or of 1 to ERROR.VALID becomes a pulse of one control cycle, and the core takes its rising edge, so a pulse is seen exactly once and a reset of either domain can only drop it whole. The write response, and any read held behind the write, wait three control cycles, until the core's registers and their copies show the write.

The counters and ERROR live in the core domain. A clear wins over the event of its own cycle, and a new error wins over a clear of ERROR in its cycle. The core copies the counters, ERROR and the status bits every second ``clk`` cycle, so that every value that the control domain reads holds for two ``clk`` cycles. CONTROL.ENABLE reaches the parser through a core register that copies it in every cycle. While the core or a lane is in reset, STATUS reads CORE_RESET, and the counters, ERROR and the other status bits read 0.

The readies, ``s_axil_bvalid`` and ``s_axil_rvalid`` are flops gated with the control domain's synchronized reset, so that they fall two control edges after ``ctl_rst_n`` falls and rise in the cycle in which the logic leaves reset, four control edges after ``ctl_rst_n`` rises.

Resets and scan
---------------

Three groups of registers sit behind clock gates (``lzd_clock_gate``, with SE on ``scan_en``), because they are wide and load only on a transfer: the parser's port register, the drain's beat register, and each lane's write buffer in the crossbar. The gates of the first two open on a handshake at the stream port, and the drain's gate also opens during reset so that its control fields reset.

Each domain has one ``lzd_reset_sync``. The lanes take the core reset through ``lzd_pipe`` with two stages, one copy a lane, so that every lane gets a registered synchronous reset from a flop placed next to it. For now ``scan_in`` passes one flop of the top and then the lanes' chains in series, and ``scan_out`` is that chain's end gated with ``scan_en``. The flow stitches the top's registers into the chain later.

Results
-------

The unit benches are run with ``make unit-top`` (the fragment ``tests/unit/top/top.mk``), which takes about two minutes. Each bench prints its progress and a closing PASS or FAIL line.

=================== ====================================================================================================
Bench               What it checks
=================== ====================================================================================================
``tb_parser``       Every header type, each parser error (codes 1 to 5, 10 and 11, with the framing cases), a lane's abort in mid-stream, 64 packets with random stalls across slot, tag and stream wraps, at 8 lanes and at 6 lanes (12 slots, tags modulo 24). A reference parser in the bench gives the expected entries, staging image, dispatch fields and lane rule. The same bench reads each case in ``tests/cases`` and checks that its reference gives the parser's error code of every packet
``tb_drain``        120 packets with chunks of random size, empty and fault entries, aborts in mid-chunk, two faults in one stream, random rows, reads of 8 to 14 cycles and random back-pressure, at 8 and 6 lanes. It checks every byte, tkeep, tlast, the error beat, the prefix bounds, the grant rule on every read, the drained marks and the error record
``tb_csr``          Every register and response, strobes, CLEAR and ERROR with an event in the same cycle, a read and a write taken in one cycle at both phases of the core's copies, each reset alone and both together at the minimum length, a reset in each of ten cycles of a CLEAR crossing, and the ready timing around a control reset. It is run a second time from a random start state of ``lzd_csr``
``tb_top_smoke``    ``lzd_top`` with its eight lanes on ``cross_chunk_copies``, ``error_rc_end``, ``late_error`` and ``error_in_place``, with random input gaps and back-pressure: every output byte, the error flag, STREAMS, ERRORS, BYTES_OUT and STATUS, and the time of every window read. The case ``error_in_place`` is sent four times in a row, so that a lane that stopped on IN_PLACE takes later chunks
``tb_csr_clear``    CLEAR and ERROR, with a new error landed on every core cycle from two before the CLEAR's edge to two after it, with ERROR.VALID at 0 and with an older error held (see :doc:`verification`)
``tb_top_lanes``    ``lzd_top`` built with LANES = 6 from a copy of ``lzd_pkg``: six streams from ``tests/cases`` (LZMA, uncompressed, mixed, single and short chunks) started in each of the 12 slots after a core reset and empty packets, every byte, tlast, tkeep, tuser, STREAMS, BYTES_OUT and STATUS, a hang reported with its slot after 50,000 idle cycles, and the workload's throughput against 0.45 byte a cycle. It runs in the simulator and in Verilator, after a lint at six lanes
=================== ====================================================================================================

Each bench was seen to fail once on a changed design: a tag counter that wraps at 32 at six lanes, a slot counter that wraps at 16, a dispatch that ignores the preferred lane, a reach counted from 0, FRAMING replaced by END_BYTE after an end byte at the end of a beat, a drain without the pointer check, a drain that drops a chunk before it is complete, a lost error code, a level in place of the edge of CLEAR, a new error that loses to a clear of ERROR, readies not gated with the reset, a write that answers one control cycle early, and a grant check that asks for 16 rows more than a read needs (the assertion that no held read targets its own chunk then fails). The smoke runs on ``late_error`` and on ``error_in_place`` failed on two lane faults that the testbench's ``errors`` run had shown (record ``errors-run-1``): a symbol decoder that still counted the context replies of an aborted chunk, so its next chunk never finished, and a copy unit that kept its IN_PLACE flag after the chunk, so the lane stopped its next chunk at once with that code. A crossbar without the lane's release still passed ``tb_top_smoke``, because neither case holds a read when its chunk is aborted. The release is covered by the testbench cases that the window ordering protocol lists.

Measured on the smoke bench at eight lanes:

=================================================== ===================================================
Figure                                              Value
=================================================== ===================================================
Shortest window read, cycles 1 to 9                 9 cycles (``cross_chunk_copies`` and ``workload``)
Mean window read on ``workload``                    12.6 cycles, held copy reads included
Workload, first input to last output                243,558 cycles for 163,840 bytes, 0.67 byte a cycle, with random stalls at both streams
=================================================== ===================================================

The first synthesis, done alone for each unit at the slow corner with RVT cells and no layout, gives these estimates. The top's registers of the table copies are counted once, because synthesis joins equal registers unless the flow keeps them. Kept, they add about 1,700 registers.

=================== ========== ========== =====================================
Unit                Cells      Registers  Clock of 1,250 ps, by the estimate
=================== ========== ========== =====================================
Chunk parser        3,841      978        met, 4 ps to spare
Ordering arbiter    9,083      1,412      met, 13 ps to spare
Crossbar            36,690     7,548      met, 4 ps to spare
Output drain        4,535      1,216      met, 2 ps to spare
Control registers   1,221      351        met, 3 ps to spare
Top without lanes   49,767     11,512     met, 9 ps to spare
=================== ========== ========== =====================================

Most of the crossbar is its data paths: eight 9-to-1 write paths of 89 bits, nine 8-to-1 response paths of 69 bits, and the copy queues (2,640 registers). Synthesis trades spare time for area, so the small spares are not margins. No placement or timing of the top after placement has been run.

