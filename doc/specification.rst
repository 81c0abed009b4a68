Piopio-LZD specification
========================

Piopio-LZD decodes LZMA2 streams written by the accelerator's storage format, in which every 4 KiB chunk begins with a state reset and the dictionary is at most 16 KiB. Chunks are decoded in parallel on eight lanes. A copy can still reach back into earlier chunks, so the lanes share one history window, which is made of the lanes' own 8 KiB banks and joined by a crossbar at the top. The block is built on ASAP7 at 800 MHz in two levels.

=============== ========== ============== =========================================
Level           Module     Sign-off name  Instances
=============== ========== ============== =========================================
Top             lzd_top    lzd_top        1
Lane partition  lzd_lane   lzd_lane       8 (``u_lane_0`` to ``u_lane_7``)
=============== ========== ============== =========================================

The lane count is the parameter ``LANES`` in ``lzd_pkg``. It can be set from 6 to 8 and is planned at 8, and every other size of the top follows from it. At six lanes the window shrinks to 48 KiB and the throughput goal to 0.45 byte a cycle. The lane is placed without parameter overrides. What you can see at the ports and registers is given in :doc:`the interface specification <interface>`, and this page does not repeat it.

Data flow
---------

A chunk passes through the engine in six steps.

#. The chunk parser reads the compressed stream, 16 bytes a beat. Each input packet carries one LZMA2 stream. The parser takes the chunks in order and gives each one the next slot s of the window. The slot index is counted by itself modulo 2·LANES, because a wider counter reduced modulo 12 jumps when it wraps at six lanes. Slot s is SRAM s div LANES of bank s mod LANES, and each slot is one 256x128 SRAM, which holds exactly one 4 KiB chunk. Chunk tags wrap at 4·LANES, so a tag is a slot index and one generation bit.
#. The parser stages the payload into the slot. An uncompressed chunk is written at offsets 0 to U-1 and is complete once it is staged. An LZMA chunk of C packed bytes is written at offsets 4096-C to 4095. The parser passes lc, lp and pb with every chunk, so a chunk that has only a state reset uses the last properties of its stream.
#. An LZMA chunk is dispatched to a lane once its staging has ended. A chunk with a state reset goes to any free lane, and lane s mod LANES is preferred. A chunk without a state reset goes to the lane that decoded the previous LZMA chunk, as soon as that lane is free. Dispatch is in chunk order.
#. The lane fetches its packed bytes from the slot into a 64-byte input FIFO and writes its output into the same slot from offset 0.
#. A copy from an older chunk reads the window through the crossbar in aligned 8-byte words. Recent bytes of the lane's own chunk come from its tail buffer instead (see `Lane`_).
#. The output drain reads the slots in chunk order as their rows are written and returns the bytes in stream order on the decompressed stream.

Every chunk of a stream except the last holds exactly 4,096 output bytes. The position that lp and pb use is then the offset in the chunk, and the slot of a copy source is found by arithmetic (s-j modulo 2·LANES for a source j chunks back). For the stream in its packet, the parser keeps the properties, the lane of the last LZMA chunk and the position of the last dictionary reset.

Parallel decoding and the storage format
----------------------------------------

A state reset keeps the dictionary, so LZMA2 alone does not let chunks be decoded in parallel. With lc above 0, the first literal of chunk k takes its context from the last byte of chunk k-1. A copy at a short distance into chunk k-1 needs bytes that chunk k-1 writes last. Either case holds chunk k until chunk k-1 has nearly finished, and the lanes then run one at a time, at about 0.09 byte a cycle in all (estimate).

The storage format's encoder therefore follows a profile for parallel decoding:

* Every chunk is written with lc = 0, while lp and pb are free within lc + lp of at most 3.
* Every copy source, including rep distances and the byte after a match, lies in the chunk's own bytes or in an earlier chunk at or before the current offset.
* A chunk whose output could overwrite packed bytes that are still unread is written uncompressed (see `In-place decoding`_).

Once the lanes are in steady state, each chunk starts about 4,096 / 8 = 512 bytes behind the one before it, so a read that follows the profile is seldom held. The first eight chunks of a stream start only a few hundred cycles apart, and their copies into the chunk before are held more often; the cycle model counts these waits (:doc:`model`). The engine decodes every valid stream correctly, and a stream outside the profile only runs slower. The throughput goal is specified on a workload that follows the profile. The bench also reports the throughput of a stream written with lc = 3 and no distance rule, and the runs table gives that figure.

Window ordering
---------------

The ordering arbiter at the top keeps a slot table with one entry a slot.

=================== ======================================================================================
Field               Meaning
=================== ======================================================================================
Tag                 The chunk that the slot is staged for
Staged              The bank has reported the last staging row of a packed chunk in the SRAM
Output pointer      Rows written in order from offset 0, as reported by the bank
Complete            The chunk has ended without error
Drained             The drain has sent every byte of the chunk
Aborted             The chunk was aborted by an error in its stream
=================== ======================================================================================

Every bank write carries the tag of the writing chunk and its kind (output, uncompressed staging or packed staging). Output and uncompressed staging rows advance the slot's row count in the bank, and packed staging rows never do. The bank reports a row once it is in the SRAM, and it returns the slot's tag with its row count. The arbiter counts a slot's pointer as zero until the returned tag equals the slot's expected tag, because the row count of the old chunk can still be in flight when the slot is staged again.

The window is read under these rules.

=================== ==================================================================================================================
Rule                Condition
=================== ==================================================================================================================
Grant               A copy read of slot s up to byte e is granted only when s holds the expected chunk and its output pointer covers e. The drain is gated the same way
Where it is checked At each lane's crossbar input, ahead of every shared path. A held copy read holds only the later copy reads of that lane. Fetch reads are queued apart from copy reads and pass a held one, and writes pass it on their own channel
Fetch               A packed chunk is dispatched only after the bank reports its last staging row in the SRAM. Fetch reads are then gated by the staged flag alone
Reuse               Slot s is staged for chunk k + 2·LANES only after chunk k is drained and chunks k+1 to k+D are complete or aborted. D = 4 is the copy reach in chunks (16 KiB over 4 KiB)
Order               Requests from one source to one bank arrive in issue order. Responses from different banks can return in any order, and each read carries a request tag that its response returns, so the lane places every word
Flow control        The parser holds the compressed stream while no slot, or for an LZMA chunk no lane, is free. Back-pressure on the decompressed stream holds only the drain and the reuse of slots
=================== ==================================================================================================================

The reuse rule can keep every lane busy only if the youngest chunk that it waits for is older than every chunk in flight. When chunk j is the oldest chunk in flight, the lanes hold chunks j to j + LANES - 1. The last of these reuses the slot of chunk j + LANES - 1 - 2·LANES and waits for chunks up to j + LANES - 1 - 2·LANES + D, which is older than j exactly when 2·LANES > D + LANES - 1. The margin below counts the chunks between that chunk and chunk j.

=========== ============= ================ ======================
LANES       2·LANES       D + LANES - 1    Margin in chunks
=========== ============= ================ ======================
8           16            11               4
6           12            9                2
=========== ============= ================ ======================

No chunk waits for a younger chunk or for itself. A read of an older chunk waits for that chunk's output, a read of the chunk's own recent bytes is served by the lane's tail buffer, dispatch is in order, the reuse rule waits for older chunks only, and the crossbar lets no source wait for ever. The oldest chunk in flight therefore always progresses, and by induction every chunk ends or is aborted. The only outside wait is back-pressure on the decompressed stream, which stops slot reuse and then the input, but never a chunk that is already staged.

The ordering protocol (dispatch, staging, progress, read grant, abort and slot reuse) is model-checked in Murphi before the crossbar and arbiter RTL are written. One model covers the messages and one the crossbar input pipeline, at three lanes, six slots and D = 2, which meets the reuse condition (6 > 4). Both models pass (``make model``), and :doc:`protocol` gives their state counts, what the cut leaves out and the bench cases that their counterexamples became. Writing them settled these rules, which the RTL follows:

* A held read is released by a flag of the requesting lane, set in the cycle of its abort and cleared when the lane raises ``dsp_ready``. A release taken from the slot table deadlocks.
* The data of a released read is undefined, and the top ignores the status of an aborted chunk.
* ``dsp_abort`` and ``dsp_valid`` pass the same register stages, so a lane never sees an abort ahead of the dispatch that it cancels.
* A slot is restaged only after the dispatcher has passed its old chunk.
* Every input packet ends at a slot table entry: a parser error outside a payload takes a slot as an aborted entry with no rows, and a packet without a chunk takes one as an empty entry, so at most 2·LANES packets are in flight.
* The drain leaves a chunk only when it is complete or aborted, and closes a packet only after its end byte, so a late range-coder error still sets the error flag.
* Issue order holds for each requester, bank and class. A fetch may pass a held copy read, and responses are matched by their request tag.
* A lane keeps no more copy reads open than its crossbar copy queue holds, so that a waiting copy never blocks the fetches behind it in the shared request port.
* A write to the row in a bank's read buffer updates the buffer.
* Copy and fetch queue heads take turns, and each SRAM alternates between a waiting read and a waiting write.

Errors and aborts
-----------------

The format errors and their codes are listed in :doc:`the interface specification <interface>`. The parser finds the errors of headers, sizes, properties and framing, and a lane finds the errors of distance, range coder and in-place decoding. Every chunk carries the number of its stream. An error aborts the failed chunk and every younger chunk of the same stream as follows.

#. The aborted chunks are marked in the slot table, and their held reads are released.
#. Each lane of an aborted chunk gets ``dsp_abort``. The lane reports itself free only after every read that it issued has returned, so a late response never reaches its next chunk.
#. A write of an aborted chunk that reaches its slot after the slot was staged for a newer chunk carries the old tag, and the bank drops it.
#. The drain closes the output packet with tlast and the error flag.
#. The parser discards input up to the tlast of the failed stream only while it is still inside that stream's packet. If it has moved on to a later packet, that packet decodes normally.

When two chunks of one stream fail, the older chunk's error is reported, because the younger chunk is aborted by it.

In-place decoding
-----------------

A chunk's output overwrites its own packed bytes in the slot. The output may overwrite only packed bytes that the lane has read, and a packed byte counts as read only once its response has returned, because reads and writes travel on separate channels and a write can reach the bank ahead of an earlier read. The bank writes whole 16-byte rows, so the output may enter a row only when every packed byte in that row has been read. If a write would reach an unread byte while the 64-byte FIFO is full, the lane stops the chunk with IN_PLACE.

The rule holds when no suffix of a chunk's packed bytes is longer than the output that it decodes to by more than 64 bytes less the row rounding. The rounding can take up to 15 bytes, so a suffix that is at most 49 bytes longer is safe at every row phase. Typical LZMA output grows by about 1% on data that does not compress (a random literal costs about 8.05 bits), which is 41 bytes over a 4,096-byte chunk, plus the range coder's five bytes, or 46 bytes (estimate). This is not a bound: literals that take the less likely branch at every decision cost about 8.4 bits a byte, and the reference model's in-place case holds a valid chunk that breaks the rule. The storage format's encoder therefore checks the rule on every chunk and writes any chunk that could break it uncompressed. Any other stream that breaks it either decodes or ends with IN_PLACE.

Lane
----

Each lane decodes one LZMA chunk at a time and holds one bank of the window (two slots).

=================== ======================== ===========================================================================================================
Unit                Module                   Function
=================== ======================== ===========================================================================================================
Range decoder       lzd_range_decoder        One decision every three cycles, direct bits in one cycle each
Probability table   lzd_prob_table           Four 256x128 SRAMs with eight 16-bit probabilities a row (7,990 used at lc + lp = 3), write-back by read-modify-write, bypass when the next read hits the row being written, and reset of 999 rows in 250 cycles
Symbol decoder      lzd_symbol_decoder       LZMA state, four rep distances, literals and matched literals, matches and reps, the length and distance trees, direct and align bits
Copy unit           lzd_copy_unit            8 bytes a cycle, the tail buffer, word writes to the slot, and the last byte of a match and the byte after it fetched first, because a matched literal needs them
Input fetch         lzd_input_fetch          The 64-byte FIFO of packed bytes
Bank                lzd_bank                 Two history SRAMs, row assembly from 8-byte words, a buffer of the last row read from each SRAM, the row counts and tags, and the read and write channels
SRAM wrapper        lzd_sram_256x128         ``fakeram_256x128``, read data valid for one cycle after a read, and the old row returned by a read during a write
=================== ======================== ===========================================================================================================

The SRAM has no write mask, so the bank assembles rows from words. With the row buffers, a copy inside one slot costs one SRAM read and one SRAM write a row, which the single port sustains at 8 bytes a cycle. The kit's simulation model of the SRAM ORs each write into the row, so simulation uses the project's own model, which is named to sign-off for the macro.

Decision loop
~~~~~~~~~~~~~

A decision takes three cycles, and its single SRAM port is shared between the read of the next decision and the write-back of the last one.

======= ================================================================================= ========================================
Stage   Work                                                                              Probability SRAM port
======= ================================================================================= ========================================
A       Row of decision n arrives, probability selected (or bypassed)                     Write-back of decision n-1, in A or B
B       (range >> 11) times the 11-bit probability, a 21x11 multiply                      Write-back of decision n-1, in A or B
C       Compare with the code, update range and code, normalize, next index for both bits Read for decision n+1 at the end of C
======= ================================================================================= ========================================

Decisions issue back to back across symbol fields, and copies run behind the symbol decoder through a command queue. A read for decision n+1 is issued before the write-back of decision n, so a read of the same row takes the updated row from the bypass.

Throughput budget
~~~~~~~~~~~~~~~~~

The engine's goal of 0.6 byte a cycle on the 2.5:1 workload sets the lane's budget.

==================================================== =========================
Figure                                               Value
==================================================== =========================
Budget a lane (0.6 / 8)                              0.075 byte a cycle, 13.3 cycles a byte
Packed bits an output byte (8 / 2.5)                 3.2
Literal decisions (a quarter of the bytes at nine)   2.25 a byte (estimate)
Decisions a byte with matches                        4.0 to 4.3 (estimate)
Cycles a byte at three cycles a decision             12.0 to 12.9
Cycles a byte with direct bits at one cycle          11.5 to 12.5 (estimate)
Left for chunk start, waits and imbalance            0.8 to 1.8 cycles a byte (6% to 14%)
==================================================== =========================

The chunk start alone costs the 250-cycle table reset, or 0.06 cycle a byte, and five range-coder bytes. Waits for the byte after a match, held copy reads and uneven dispatch take the rest, so the decision loop can have no bubble. Before the lane RTL is final, the cycle model measures cycles a byte on the workload with eight lanes, the read grants and the ten-cycle read, and the runs table gives its figure.

Tail buffer
~~~~~~~~~~~

The tail buffer holds at least the last 128 bytes of the chunk, indexed by age. A copy sends no window read for a byte of its own chunk that the bank has not reported, and takes it from the tail buffer. For an overlapping copy (length at least the distance), the last byte and the byte after it are taken by period from the source. The buffer must cover every byte between the lane's output position and the row count that it last received on ``dsp_rows``. The write path to the SRAM and the way back of the row count pass about as many registers as a read, which at 8 bytes a cycle is about 80 bytes, plus a partly assembled row of up to 16 bytes, or 96 bytes against 128 (estimate).

Top
---

=================== ========================================== ===========================================================================================
Unit                Module                                     Function
=================== ========================================== ===========================================================================================
Chunk parser        lzd_chunk_parser                           Headers, staging, dispatch, stream properties and numbers, format errors
Crossbar            lzd_xbar                                   The lanes' read and write channels, the parser's staging writes and the drain's reads, to eight banks in 8-byte words
Ordering arbiter    lzd_order_arbiter                          The slot table and the read grants, with each lane's copy of its state registered next to that lane's crossbar port
Output drain        lzd_drain                                  Words to 128-bit beats, tkeep, tlast and the error flag
Control registers   lzd_csr                                    AXI4-Lite on the control clock
Wrappers            lzd_reset_sync, lzd_clock_gate, lzd_pipe   Reset synchronizers, clock gates and register stages
=================== ========================================== ===========================================================================================

The arbiter reaches all eight lanes, so its state is copied next to each lane's port to keep the fan-out off the grant path.

Read path
~~~~~~~~~

A history read returns within ten cycles without contention.

======= ==========================================================
Cycle   Register or access
======= ==========================================================
1       Lane request port
2       Crossbar input, with the ordering check
3       Crossbar output
4       Bank request port
5       SRAM access
6       Bank response port
7       Crossbar response input
8       Crossbar response output
9       Lane response port
10      Spare, for a register stage on the longest leg
======= ==========================================================

The farthest lanes sit in the upper-left and lower-left corners, about 160 um from the spine and 190 um along it from the crossbar, so the longest leg is about 350 um (estimate). Every lane port is registered inside the lane next to its pin. The lane keeps 35% of the period between a pin and its register, which is 437.5 ps, and the top has the other 812.5 ps for its register, wires and buffers. Uncertainty and OCV come out of both shares.

Clocks, resets and modes
------------------------

=========== =========== ========= ===================================================================================
Clock       Port        Period    Source
=========== =========== ========= ===================================================================================
clk         clk         1.25 ns   Core clock, the DDR5-6400 controller clock at 1:4
ctl_clk     ctl_clk     2.5 ns    clk divided by two at its source, rising with alternate clk edges
shift       both ports  10 ns     The tester's clock in scan shift
=========== =========== ========= ===================================================================================

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at both the slow and the fast corner (FF, 0.77 V, 0 C). The SRAM's timing model in the kit is abstract and typical only (TT, 0.7 V, 25 C), and it is used at both corners, so every figure that rests on an SRAM path is an estimate. Uncertainty is 40 ps for setup and 8 ps for hold, and OCV is 5% early and late. Paths between clk and ctl_clk are timed, and the two trees are balanced. The modes are ``func`` and ``shift``.

Every lane's registers and the control registers must be clocked within 62.5 ps (5% of the period) of the mean arrival at the top's registers on clk, at both corners, and the clock-level check holds every build to it. The top's tree clocks each lane's pin ahead of the top's registers by the lane's own insertion delay, which the lane's timing model carries. What is left of a lane's offset follows its clock pin's distance from the clk pin and the latency of the top's own registers. Two builds with the same tree settings gave every lane's offset within 4 ps of the other's, from 1 to 54 ps at SS (runs ``signoff-clean-1`` and ``signoff-2``). A third, built with another layer RC table, clocked the top's registers 53 ps later and the lanes at -3 to 34 ps (run ``signoff-3``), so the figure held only for an unchanged tree. The top's tree stage now holds every lane within 44 ps of the mean at both corners, the limit less the largest change from the tree stage to sign-off, with a lead asked of the tree on each lane's clock pin, delay buffers for an early lane and a stop for a late one (see the top's clock tree in the flow document).

Each port budget applies to every port of its interface in both directions, tready included. Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output is loaded with 10 fF.

=============== ========= =========== ============================================
Ports           Clock     Budget      Left inside the block (less 40 ps)
=============== ========= =========== ============================================
``s_axis_*``    clk       500 ps      710 ps
``m_axis_*``    clk       560 ps      650 ps
``s_axil_*``    ctl_clk   1,250 ps    1,210 ps
every port      shift     2,500 ps    7,460 ps
=============== ========= =========== ============================================

Resets
~~~~~~

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are asserted asynchronously and released through a synchronizer of two ``DFFASRHQNx1`` flops. Each synchronizer is followed by two ordinary flops, so the assertion also reaches the logic in step with the clock. Without them, an assertion that arrives between edges would reach some synchronous resets one cycle before others while the other domain keeps running. Every other register is reset synchronously. The lanes receive the core reset through two register stages at the top, placed next to each lane, and one more inside the lane.

=================================================== ======================
Step                                                Cycles of its clock
=================================================== ======================
Assertion, through the two retiming flops           2
Release, through the synchronizer and retiming      4
Registered copies to the lanes (core reset)         3 more
=================================================== ======================

The minimum reset lengths in :doc:`the interface specification <interface>` are counted at the ports, so they include these cycles. What a reset of one domain alone does is also given there.

Scan
~~~~

The design has full scan with ``SDFH`` flops. Clock gates are ``ICG`` cells with SE driven by ``scan_en``, so every gated clock runs in shift. The synchronizer flops have no scan version and are kept out of the chains. Each level has one chain. In ``shift`` both clock ports are driven by the tester's clock at 10 ns.

Floorplan
---------

The top's die is a bounding box whose upper-right quarter belongs to the DMA engine. That quarter is kept free by a hard placement blockage and by routing blockages on every layer, and the power grid does not enter it, so the block itself is an L.

The lanes are placed in three columns. Below a horizontal spine at mid-height lie two rows of three lanes, and above it on the left two rows of one. Left of the notch's inner corner the spine straddles the mid-line and is about 120 um high. Under the notch it lies below the mid-line at half that height, so both halves of the die stack two lanes and keep every channel at 12 um or less. The plan first gave the spine 60 um, and the global route of the top's RTL overflowed there (see Spine height below). Every lane has its ports on one edge, which faces the spine. Lanes below the spine are placed R0 and lanes above it MX. Only M7 is free over a lane, and it runs vertically, so the far row of lanes reaches the spine on M7 over the near row, and horizontal traffic runs in the spine.

The spine holds the crossbar near the notch's inner corner, the drain under the notch's bottom edge and the control registers at its left end. The parser sits in the strip between the upper lanes and the notch's left edge. The crossbar and the ordering arbiter are placed by their connections, without a region, so that each lane's input queue and check settle near that lane's port and each bank's arbitration near its bank.

Lane size
~~~~~~~~~

Utilization is the usual measure, standard cells and macros over the core area.

=============================================== ===================
Item                                            Area
=============================================== ===================
Six SRAMs of 16.72 by 84 um                     8,427 um²
Cells, 26,000 at about 0.13 um² (estimate)      3,400 um²
Placed area                                     11,827 um²
Core at 52% utilization                         22,744 um², about 160 by 142 um
=============================================== ===================

In the lane the four probability SRAMs face the range decoder and the two history SRAMs face the bank logic. Every SRAM stays R0 or MY, because its pins are on M4 at one side edge. The lane's ports in the interface specification add up to 470 signal pins, which sit on M5 along the 160 um port edge. That edge has 3,333 M5 tracks, or one pin every seven tracks.

Top size
~~~~~~~~

=========== ================================================================ ==========
Direction   Make-up                                                          Size
=========== ================================================================ ==========
Width       Three lanes of 160 um and four channels of 10 um                 520 um
Height      Four lanes of 142 um, the 120 um spine and six channels of 10 um about 750 um
=========== ================================================================ ==========

The DMA quarter is then about 260 by 345 um. The plan estimated the top at 17,000 cells. Its first synthesis gave 53,466 (run ``top-rtl-1``), because the crossbar's 64-bit write and response paths and its per-lane copy queues of 16 entries, which the copy credit rule needs, take about 33,000 to 37,000 cells on their own. The planned size of the top is therefore corrected to about 54,000 synthesized cells, and the sign-off limits give twice that, 108,000, as they give the lane 52,000. Sign-off's size check allows 1.5 times that figure. The crossbar keeps its function, and nothing is padded or cut. With the lanes' 8 x 26,000 the design plans about 262,000 synthesized cells against the requirements' 225,000 placed, and the placed count at sign-off is in the runs table. Even at 54,000 the top's cells take about 7,000 um² of a spine of about 23,400 um² and the parser's strip, so the top's area is set by the lanes and the routing, not by its cells. The runs table gives the die outline at RTL freeze.

Spine height
~~~~~~~~~~~~

The spine's height is set by the signals that run along it to the crossbar. The horizontal layers at the top are M2, M4 and M6 (M8 carries power), and the ASAP7 technology LEF gives their pitches.

=========== ============ ========================
Layer       Pitch        Tracks per um of height
=========== ============ ========================
M2          0.036 um     27.8
M4          0.048 um     20.8
M6          0.064 um     15.6
All three                64.2
=========== ============ ========================

The plan assumed that about half of these tracks carry through-routes, or 32 signals per um. Left of the crossbar run the ports of the four lanes of the left column, about 1,900 signals for the 470 pins of the interface specification, which would need 59 um. Under the notch the two lanes of the right column bring about 940 signals, which would need 29 um.

The global route of the top's RTL showed that a quarter of the tracks is nearer the truth, because the crossbar's own cells and wires sit in the spine among the through-routes. With the plan's 60 um and 30 um, and the crossbar placed by its connections, the tightest gcell stood at 138% of what detailed routing can fill, at the inner corner, with 0.8% of the die over capacity. At 16 signals per um the two parts need 119 um and 59 um. The spine is therefore 120.96 um high left of the corner and 60.48 um under the notch (whole row pairs), which left 0.0% of the die over capacity and the tightest gcell at 105%. A spine of 90.72 and 45.36 um stood between the two (106% and four times the overflowing edges). The die grows by 60.5 um in height. Run ``top-floorplan-1`` gives the figures.

Pins and layers
~~~~~~~~~~~~~~~

The compressed stream has its pins on the notch's left edge, the decompressed stream on the notch's bottom edge and AXI4-Lite on the die's left edge, and ``clk`` enters near the inner corner.

=========== ================== ============================================ ===============================
Level       Signal routing     Pins                                         Power grid
=========== ================== ============================================ ===============================
Lane        M1 to M6           Signals on M5 along the port edge            Up to M6, supply pins on M6
Top         M1 to M7           Along the edges above                        M7, M8 and M9, fed from a bump array on M9
=========== ================== ============================================ ===============================

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add. The lane takes 1% and the top 2%. Each SRAM is assumed to draw 1.5 mW, which is 9 mW for a lane's six and 72 mW for all 48. Sign-off takes the bumps on M9 as the supply sources.

Technology set-up and margins
-----------------------------

The scripts in ``kit/`` derive the technology files from the installed ASAP7 kit at build time and only remove or tighten. They give:

* a cell list without the delay cells (``HB*``) or the weakest drive strengths
* LVT-only clock buffers and inverters
* the SLVT cap of 35% of the cells at each level
* a per-layer RC table fitted to this block's extraction

Every stage from placement on carries its own setup margin, and :doc:`flow` gives the margins. The project's own scripts measure what sign-off does not, which is utilization, channel widths, the SLVT share, skew and insertion delay across the levels, flat timing across the hierarchy, and the correlation targets below.

================================================== ====================================================
Correlation target                                 Limit
================================================== ====================================================
Wire capacitance at global route against extracted Within 5%, at each level
Worst 100 endpoints against sign-off slack         Within 25 ps
Slack lost from each stage to sign-off             Within that stage's margin, at both levels
================================================== ====================================================

The limits of both levels (kit, cell ceiling, clocks and port budgets by mode, routing layers, IR-drop shares, SRAM power, and at the top the throughput and workload-ratio goals) stand in the sign-off configuration. The die area joined them at RTL freeze. The cell counts, the cycle model's throughput and the die outlines come from runs, and the runs table gives them.

RTL freeze
----------

The RTL is frozen at the commit that last changed ``rtl/`` before the first whole sign-off run of the top (``top-final-1``), which was the copy phase of the control registers' counters. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it in the runs.

================ ======================== ============== =============================================================
Level            Die outline              Area           Derivation
================ ======================== ============== =============================================================
``lzd_lane``     166.374 by 147.96 um     24,617 um²     Six SRAMs and the synthesized cells at 52.0% of the core (run ``lane-place-2``, outline unchanged since)
``lzd_top``      540.216 by 774.36 um     418,322 um²    Three lane columns and the 120.96 um spine with 10 um channels, an L of 313,741 um² at 65.5% with the lanes as macros (run ``top-floorplan-1``)
================ ======================== ============== =============================================================

The top's outline is set by the lanes, the channels and the spine's routing, not by 52% utilization, which at the top would leave most of the L empty. Each level's sign-off configuration holds its die area as a goal.
