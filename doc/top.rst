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

For each packet the parser keeps the properties, the number of chunks since the last dictionary reset (which gives ``dsp_reach``, at most 4) and whether properties are due. The dispatcher keeps the lane of the last LZMA chunk. Stream numbers are 6 bits wide, which is more than the number of streams that can be in flight between the parser and the drain (the drain's queue of descriptors holds 2·LANES + 4).

Slots and tags
~~~~~~~~~~~~~~

The slot counter counts 0 to 2·LANES - 1 by itself, and the tag counter 0 to 4·LANES - 1, so neither is a reduced wider count and both stay correct at six lanes. A chunk takes its slot once the arbiter reports the slot ready under the reuse rule, the drain's queue has room and, for an LZMA chunk, the dispatch queue has room. The parser then sends the allocation to the arbiter, the chunk's descriptor to the drain, and stages the payload.

Staging
~~~~~~~

Payload bytes are gathered into one 8-byte word aligned to the slot, so every word of the chunk is written once, with its byte mask. An uncompressed chunk goes to offsets 0 to U - 1 with kind 1, and an LZMA chunk to offsets 4096 - C to 4095 with kind 2. The last word carries ``bwr_last``. A byte of word lane l is taken from byte (l + pointer - offset) mod 16 of the head beat, so one rotation serves every alignment. The remaining count is decreased by carry select, because the step is known late in the cycle.

Dispatch
~~~~~~~~

Staged LZMA chunks wait in a queue of two. The head is dispatched once the arbiter's table shows its last staging row reported by the bank. A chunk with a state reset goes to lane s mod LANES when that lane is free, and otherwise to the free lane with the lowest number. A chunk without state reset waits for the lane of the previous LZMA chunk. An aborted head is dropped. The dispatcher issues at most one chunk every other cycle, so that the arbiter's lane state has seen each dispatch before the next decision.

Errors
~~~~~~

On an error the parser discards the rest of the packet up to its tlast beat, unless the error was found at that beat, and then sends an end descriptor with the error flag and code. When the packet ends inside a payload, the parser also asks the arbiter to abort the chunk being staged, with FRAMING and source 0xF. When the arbiter reports an abort in the stream that the parser is still reading, the parser stops staging and discards in the same way. A stream that the parser has already closed is not touched.

Output drain
------------

The drain keeps a queue of 2·LANES + 4 descriptors: one for each chunk, in slot order, and one end descriptor for each packet. For the chunk at its head it reads the slot word by word, as far as the slot's output pointer in the arbiter's table allows, with at most four reads in flight. It reads one slot at a time and waits for the last response of a chunk before it starts the next, so the words return in order from one bank and need no tag. Pairs of words make beats.

The last beat of each chunk is held until the next descriptor is known. A following chunk releases it as a full beat, and an end descriptor releases it with tlast. A chunk is marked drained, and its slot may be reused, when every word has returned and the table shows the chunk complete.

When the table shows the current chunk aborted, the drain stops reading, drops the words in flight and the chunk's held beat, records that chunk's error code and source, and skips the descriptors of its stream up to the end descriptor, marking each chunk drained once it is complete or aborted. At the end descriptor of a stream with an error it sends a held beat of the previous chunk only if that beat is full, and then the error beat (tlast, ``m_axis_tuser`` = 1, ``m_axis_tkeep`` = 0). The error that the drain reports is therefore the one of the oldest failed chunk, or the parser's if no chunk failed, which the interface specification asks for when two chunks of one stream fail.

The output port is a beat register with a skid entry behind it. ``m_axis_tready`` reaches only the loads of these two registers, and the drain's own logic sees only whether the skid entry is free. The beat register's clock gate opens only when a beat moves up. Each handshake is reported to the control registers one cycle later with its byte count, tlast and error flag.

Control registers
-----------------

The AXI4-Lite port runs on ``ctl_clk``. Address, data and read address are each held in a register once taken, and a write is done once both of its parts are held. A write that is complete is done ahead of a read that is held in the same cycle. CONTROL lives in the control domain. A write of CONTROL.CLEAR or of 1 to ERROR.VALID becomes a pulse of one control cycle, and the core takes its rising edge, so a pulse is seen exactly once and a reset of either domain can only drop it whole. The write response, and any read held behind the write, wait three control cycles, until the core's registers and their copies show the write.

The counters and ERROR live in the core domain. A clear wins over the event of its own cycle, and a new error wins over a clear of ERROR in its cycle. The core copies the counters, ERROR and the status bits every second ``clk`` cycle, so that every value that the control domain reads holds for two ``clk`` cycles. CONTROL.ENABLE reaches the parser through a core register that copies it in every cycle. While the core or a lane is in reset, STATUS reads CORE_RESET, and the counters, ERROR and the other status bits read 0.

The readies, ``s_axil_bvalid`` and ``s_axil_rvalid`` are flops gated with the control domain's synchronized reset, so that they fall two control edges after ``ctl_rst_n`` falls and rise in the cycle in which the logic leaves reset, four control edges after ``ctl_rst_n`` rises.

Resets and scan
---------------

Each domain has one ``lzd_reset_sync``. The lanes take the core reset through ``lzd_pipe`` with two stages, one copy a lane, so that every lane gets a registered synchronous reset from a flop placed next to it. For now ``scan_in`` passes one flop of the top and then the lanes' chains in series, and ``scan_out`` is that chain's end gated with ``scan_en``. The flow stitches the top's registers into the chain later.
