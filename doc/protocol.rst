Window ordering protocol
========================

Chunks of one LZMA2 stream decode in parallel on the lanes, but a copy can reach back into the output of an earlier chunk that is still being written. The window ordering protocol keeps every read of the history window behind the write it needs, keeps each slot of the window with one chunk at a time, and lets an error end a stream without leaving reads, writes or slots behind. Two Murphi models check it, and the rules that they added are part of the specification.

Slots and tags
--------------

The window is made of ``2·LANES`` slots of 4 KiB, one per SRAM, and slot ``s`` is SRAM ``s div LANES`` of bank ``s mod LANES``. The chunk parser gives each chunk the next slot and a chunk tag, both counted by themselves (the slot modulo ``2·LANES``, the tag modulo ``4·LANES``). The top keeps one slot table entry per slot.

================ ============================================================================================
Field            Meaning
================ ============================================================================================
tag              Tag of the chunk that the parser gave the slot
stream           Stream number of the chunk (one number per input packet)
staged           The bank has reported the slot's last staging row in the SRAM, under the slot's tag
pointer          Rows written in order from offset 0, as the bank reports them under the slot's tag
complete         The lane reported the chunk done, or the chunk is uncompressed and staged
aborted          The chunk failed, or an older chunk of its stream failed
drained          The output drain has passed the chunk
================ ============================================================================================

The bank keeps, for each of its two slots, the tag of the chunk that it holds, the rows written in order and a staged flag, and reports them on ``bptr_chunk``, ``bptr_rows`` and ``bptr_staged``. Every bank write carries the writing chunk's tag and its kind (``bwr_kind``: output, uncompressed staging, packed staging). The first staging write of a new chunk sets the bank's tag for the slot and clears its row count and staged flag. An output write whose tag differs from the bank's tag for the slot is dropped. Output and uncompressed staging rows advance the row count, and packed staging rows never do.

The top treats a slot's pointer as zero until the reported tag equals the slot's tag. It sets the staged flag, and can then dispatch the chunk, only after such a report.

Messages
--------

=================== ==================== ===================================================================
Message             From, to             Content
=================== ==================== ===================================================================
Staging write       parser to bank       slot, word, data, kind, chunk tag, last
Bank report         bank to top          per slot: tag, rows in order, staged (a level, sampled late)
Dispatch            top to lane          slot, chunk tag, sizes, properties, reach
Read request        lane to crossbar     class (copy or fetch), slot, expected chunk tag, word, request tag
Grant               crossbar input       the read passes the check and goes on to the bank
Read response       bank to lane         request tag, data
Output write        lane to bank         slot, word, data, mask, chunk tag, last
Status              lane to top          done, or an error code
Abort               top to lane          one-cycle pulse on ``dsp_abort``
Lane free           lane to top          ``dsp_ready``
=================== ==================== ===================================================================

Read grant
----------

The check sits at the crossbar input of each lane, ahead of every shared path, and uses a copy of the slot table that is registered next to that lane's port.

* A copy read of slot ``s`` up to row ``r`` is granted when the slot's tag equals the read's expected tag and the pointer is above ``r``. The drain is gated the same way.
* A fetch read is granted when the slot's staged flag is set.
* A read of a lane whose chunk is aborted is granted at once (released). The bank serves it, and its data is undefined and discarded.
* Copy reads wait in a queue of their own. A held copy read holds only the later copy reads of its lane. Fetch reads wait in a separate queue, and writes travel on their own channel, so both pass a held copy read.
* A lane never sends a window read for bytes of its own chunk that the bank has not reported written. It takes them from its tail buffer.

Abort
-----

When a chunk fails, the top aborts it and every younger chunk of its stream in one cycle. A chunk that the parser allocates in that cycle to the failed stream is aborted as well. For every aborted chunk that is on a lane, the top sets that lane's release flag, which grants the lane's held reads, and pulses ``dsp_abort`` unless the lane itself reported the error. The lane stops, waits until every read it issued has returned, and then raises ``dsp_ready``. The input is discarded up to tlast only while the parser is still inside the failed stream's packet. The drain sends the rows of chunks before the failed chunk, and at most the rows that the failed chunk wrote before the error, and then closes the packet with tlast and the error flag.

Slot reuse
----------

Slot ``s`` is staged for chunk ``k + 2·LANES`` only after chunk ``k`` is drained, the dispatcher has passed chunk ``k``, and chunks ``k + 1`` to ``k + D`` are complete or aborted, where ``D = 4`` is the copy reach in chunks. A write of an aborted chunk that arrives after its slot was restaged is dropped by the bank's tag check.

Rules added by model checking
-----------------------------

Writing the models forced the following decisions. Each one is a rule of the specification from now on, and the RTL and the testbench must follow it.

1. The release is kept per lane, not per slot. The top sets a lane's release flag in the cycle of the abort and clears it when the lane raises ``dsp_ready``. The crossbar input grants every read of a released lane. Taking the release from the slot table instead deadlocks, because the failed chunk's slot can be restaged before the held read is released, and the read then waits for a tag that never returns.
2. Data of an aborted chunk is undefined. A released read can return to the lane before the lane sees ``dsp_abort``, and the lane can go on decoding with that data. Its writes still carry the chunk's tag and land only in its own slot, the drain never sends them, and the top ignores the lane's status for an aborted chunk.
3. ``dsp_abort`` and ``dsp_valid`` pass through the same register stages, so a lane sees an abort before any later dispatch. A lane ignores an abort that arrives while it is free or stopping. A lane that takes an abort sends no ``sts_valid`` for that chunk.
4. Slot reuse also waits until the dispatcher has passed the old chunk. The dispatcher walks the slot table in chunk order, and without this rule a slot whose chunk needs no lane can be restaged before the dispatcher reaches it.
5. A format error that the parser finds outside a chunk's payload (a header, the end byte, a framing error between chunks) takes the next slot as an aborted entry with no rows. A packet that ends without any chunk takes the next slot as an empty entry that is complete and last. Every output packet therefore ends at a slot table entry in chunk order, at most ``2·LANES`` packets are in flight, and a stream number counted modulo ``4·LANES`` tells every stream in flight apart.
6. The drain leaves a chunk only when the chunk is complete or aborted, and closes a packet only once the parser has read the end byte after the chunk. An error found after a chunk's last write (``RC_END``) can then still set the error flag.
7. Issue order holds per requester, per bank and per class: copy reads, fetch reads and writes each keep their order, but a fetch read can overtake a held copy read to the same bank. The lane places every response by its request tag.
8. A lane keeps no more copy reads open (issued and not yet returned) than its copy queue at the crossbar input holds. Otherwise a copy read that waits for room stays in the lane's request port register, and a fetch read cannot pass it.
9. A write into the SRAM row that the bank's read buffer holds also updates the buffer. Otherwise a read after a restage returns the old chunk's row from the buffer.
10. When a lane's copy head and fetch head are both ready, the crossbar input takes them in turn. When a bank has a read and a row write pending, its single SRAM port also serves them in turn.

The models
----------

Both models are in ``model/murphi`` and are run with ``make model``, which generates each verifier with Rumur, compiles it and runs it with four threads. The run stops at the first failed property or deadlock and prints it, and each verifier leaves its log, with the trace of a failure, next to it in ``build/model/murphi``. The target is not part of CI.

The message model (``window_messages.m``) has three lanes, six slots, a reach of two chunks and two rows a slot, where the last row holds a chunk's packed bytes. Each run stages seven chunks, so that one slot is reused, in at most two input packets, and then returns to idle. Every message in the table above is a step of its own, except where the cut below folds it into another, and a message that a state does not expect fails an assertion. The model checks these properties:

============ ===================================================================================================
Kind         Property
============ ===================================================================================================
Ownership    A lane is dispatched only while free and with no read in flight. A decoding chunk keeps its slot. An abort never reaches a later chunk. The bank never holds a chunk that the slot table has not yet given the slot
Data         A fetch returns its own chunk's packed row. A copy of a chunk that is not aborted returns a row that the expected chunk wrote. The drain sends only rows written by the chunk it drains. A stale write never lands in a restaged slot
Order        The drain passes chunks in order, closes a packet without the error flag only if no chunk of its stream failed, closes a failed packet exactly at the failed chunk, and sends no chunk after it
Progress     No state is stuck (Rumur's deadlock check). Every step but the restart moves a run forward, so every run returns to idle and every chunk ends or is aborted
============ ===================================================================================================

The pipeline model (``xbar_input.m``) is one bank and the crossbar input of lane A, one clock cycle per step. Lane A copies from chunk PREV in half 0, which lane B writes, fetches its packed row from half 1 and writes its output there, and reads its own reported rows. Half 0 is then restaged for an uncompressed chunk that the drain reads back. The model holds the bank's report register, the slot table and the copy of it next to lane A's port (each one cycle behind the one before), the lane's request port register, a copy queue of one entry and a fetch queue of one entry, the crossbar output registers, the bank's port registers, its read buffer and its single SRAM port. It checks that a fetch waits at most two cycles once the lane wants it and the slot is staged, that a write waits at most two cycles, that each requester's copy reads, fetch reads and writes reach the bank in issue order, and that every read returns the row that its chunk wrote.

What the cut leaves out
-----------------------

The message model stays within five minutes only because of these limits:

* Each run fixes at its start which chunk may fail, if any. The failing chunk must then fail, in the parser while it is staged or in its lane while it has a read or write in flight or has written its last row.
* A run holds either one error or one chunk other than an LZMA chunk with a state reset (an uncompressed chunk, an empty packet or a chunk without state reset), and at most one copy read. Two errors in one stream, and an error together with an uncompressed chunk, are not checked.
* Chunk tags and stream numbers never wrap within a run of seven chunks, so aliasing of tags is not checked.
* A lane has one copy read in flight, and its fetch is folded into the dispatch, so responses to one lane never return out of order in the message model. The pipeline model covers a fetch read that overtakes a held copy read.
* Each chunk is two rows long, and a copy reads one row. Short last chunks, copies that span rows or chunks, the in-place limit and row assembly from 8-byte words are left out.
* The drain runs as soon as it can, and messages of chunks that no error can abort take effect at once. A delay of those only postpones a grant, and the free order of the other steps covers that. Back-pressure on the output is covered the same way, through the parser's own delays.
* Only the failing chunk's last write can be held in the crossbar, and only the status of the chunk after the failing one can be in flight when the abort is sent. The report lags the bank only after the bank takes a new tag.
* After an abort, the parser opens the next packet only once the aborted lanes have stopped. An abort that overlaps a later packet is checked only when that packet opened before the error.
* That every run ends follows from the deadlock check and from reading the rules. Rumur's own liveness check was tried on an earlier, smaller version of the model and ran far longer than the search itself, so it is not part of the model. No bound on how long the oldest chunk waits is checked.

The pipeline model has one bank, one competing reader (the drain) and folds the four response registers into one. It does not check arbitration among eight lanes, so its two-cycle bound holds for its own configuration only.

Counterexamples and testbench cases
-----------------------------------

Each counterexample that the models produced becomes a testbench case. The cases use eight lanes (16 slots, reach 4). Unless a case says otherwise, ``m_axis_tready`` is held high and every stream is followed by a clean stream with copies across chunk boundaries, which must decode byte for byte.

Released read before the abort (message model, copy data check)
   A lane took the response of a released copy read while it was still decoding, before its abort arrived, and the model's data check saw an unwritten row. This led to rule 2.

   Stream: one packet with two LZMA chunks of 4,096 bytes. Chunk 0 decodes normally to offset 3,000 and then holds a match of distance 20,000 (``DISTANCE``). Chunk 1 opens with a match of distance 100, so that it reads offsets 3,996 to 4,095 of chunk 0, which chunk 0 never writes.

   Timing: both chunks are dispatched back to back. The testbench checks that the copy read of chunk 1's lane has no response yet when ``dsp_abort`` pulses.

   Expected: the output packet holds at most the first 3,000 bytes of chunk 0 and then a beat with tlast, ``m_axis_tuser`` = 1 and ``m_axis_tkeep`` = 0. No byte of chunk 1 appears. ``ERROR`` holds code 6 and the lane of chunk 0. Both bits of ``STATUS.LANE_BUSY`` clear.

Dispatcher behind a reused slot (message model, deadlock)
   A packet with a header error and five empty packets filled all six slots, and the seventh entry restaged slot 0 before the dispatcher had passed the entry of the header error, which then stopped the dispatcher. This led to rule 4.

   Stream: one packet of the single byte 0x03 with tlast (``CONTROL``), then 16 packets that each hold only the byte 0x00 with tlast, all back to back.

   Timing: ``m_axis_tready`` low for the first 200 cycles, then high.

   Expected: 17 output packets of one beat each with ``m_axis_tkeep`` = 0, the first with ``m_axis_tuser`` = 1. ``ERROR`` holds code 5 and source 0xF, ``ERRORS`` reads 1 and ``STREAMS`` reads 17.

Release read from the slot table (message model, deadlock)
   In a version of the model that took the release from the aborted flag of the requester's slot, a lane failed while its read of its own reported row waited at the crossbar input. The slot was drained and restaged before the read was released, and the read waited for ever. This led to rule 1.

   Stream: one packet with an LZMA chunk that holds a match of distance 2,000 at offset 2,100 and then a bad range-coder end (``RC_END``), followed by 16 packets of 0x00 so that its slot is reused at once. The test is run 32 times, with the error moved by one symbol each time, while three other lanes decode a stream that reads the same bank.

   Expected: every run ends with the error packet, the 16 empty packets and a clean stream. The testbench asserts that every read of a lane returns within 64 cycles after ``dsp_abort`` or after the lane's own error status.

Copy read in the lane's request port (pipeline model, "fetch held behind a copy")
   Without rule 8, a second copy read waited in the lane's request port register while the first was held, and a fetch that the lane wanted could not enter.

   Stream: chunk 1 opens with 16 matches of length 3 into the last 256 bytes of chunk 0, which holds only literals and so decodes slowly. Chunk 1 has 3,000 packed bytes.

   Expected: correct output. The testbench asserts that a fetch read of chunk 1's lane is accepted on ``hrd_ready`` within two cycles while the lane's copy reads are held.

Read buffer after a restage (pipeline model, "drain returns other bytes")
   Without rule 9, a read of a restaged row returned the old chunk's row from the bank's read buffer.

   Stream: one packet of 18 chunks. Chunks 0 to 15 are LZMA, and chunk 1 copies from the last row of chunk 0. Chunk 16 is uncompressed and restages slot 0. Chunk 17 opens with a match of distance 8 and length 8, which reads the last row of chunk 16.

   Timing: ``m_axis_tready`` is held low from the first staging beat of chunk 16 until chunk 17 has been dispatched, so that the drain does not read slot 0 first.

   Expected: byte-exact output.

Issue order across classes (pipeline model, "request reaches the bank out of order")
   With one issue order per requester, a fetch read overtook a held copy read to the same bank. This led to rule 7.

   Stream: a chunk with many matches into its own reported rows (distances 600 to 2,000) while its fetch reads go to the same bank.

   Expected: byte-exact output. The testbench asserts that every ``hrsp_tag`` matches an open ``hrd_tag`` of that lane and that no request tag is reused before its response.

Broken rules
------------

Each model was run once with one rule taken out, to show that its checks fail. The edits were made to copies of the models in the build folder, at the lines that the labels in the models mark. The first of these copies was also run through ``make model``, which stopped with the failed property.

=============== ======================================================== =======================================================
Model           Rule taken out                                           Result
=============== ======================================================== =======================================================
Message model   Bank tag check (output writes of another tag land)       "stale write lands in a restaged slot"
Message model   Report tag check (pointer taken from any report)         "drain sends a row that its chunk did not write"
Message model   Reuse reach check (only chunk k + 1 settled)             Deadlock: a copy read waits for a chunk whose slot is restaged
Message model   Lane free before its reads return                        "dispatch with a read in flight"
Message model   Parser stream check (discard in any packet)              Deadlock: the next packet's chunk is never staged
Pipeline model  Separate fetch queue (fetches share the copy queue)      "fetch held behind a copy"
Pipeline model  Copy read credit (rule 8)                                "fetch held behind a copy"
Pipeline model  Read buffer update (rule 9)                              "drain returns other bytes"
Pipeline model  Pointer in the copy check (tag only)                     "copy returns other bytes"
=============== ======================================================== =======================================================

Results
-------

Both models pass. The figures come from one ``make model`` run with Rumur v2025.02.02 and four threads, on a machine that other jobs shared. The whole target, with generation and compilation, took 65 s.

=============== ============ ============= ======== ========
Model           States       Rules fired   Time     Memory
=============== ============ ============= ======== ========
Message model   5,818,373    23,494,734    51 s     0.66 GB
Pipeline model  40,454       3,236,333     4 s      6 MB
=============== ============ ============= ======== ========
