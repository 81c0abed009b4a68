Decision loop
=============

``lzd_symbol_decoder`` decodes one LZMA chunk of the lane. It takes the packed bytes of the chunk, resolves one range-coder decision every three cycles, and hands literals, copies and context requests to the copy unit as commands. It contains ``lzd_range_decoder``, which holds the range and the code, and ``lzd_prob_table``, which holds the probabilities in four 256x128 SRAMs.

Ports
-----

===================== ===== ===== ==============================================================================
Port                  Dir   Width Function
===================== ===== ===== ==============================================================================
``clk``, ``rst_n``    in    1     Core clock, synchronous reset
``scan_en``           in    1     Scan enable of the clock gate
``start_valid``       in    1     One-cycle pulse that starts a chunk, only while ``busy`` is 0
``start_unpacked``    in    13    U, output bytes, 1 to 4,096
``start_packed``      in    13    C, packed bytes, 1 to 4,096
``start_lc``          in    2     Literal context bits
``start_lp``          in    2     Literal position bits, lc + lp at most 3
``start_pb``          in    3     Position bits, at most 4
``start_state_reset`` in    1     Reset the probabilities, the state and the rep distances first
``start_reach``       in    3     Earlier chunks in the dictionary, 0 to 4
``abort``             in    1     One-cycle pulse: drop the chunk, idle in the next cycle
``busy``              out   1     A chunk is in progress
``in_valid``          in    1     Packed byte offered, exactly C of them a chunk
``in_data``           in    8
``in_ready``          out   1
``cmd_valid``         out   1     Command register full
``cmd_ready``         in    1
``cmd_kind``          out   2     0 literal, 1 copy, 2 context
``cmd_byte``          out   8     Literal byte
``cmd_len``           out   9     Copy length 1 to 273, 1 for a literal, 0 for a context command
``cmd_dist``          out   15    Distance 1 to 16,384 of a copy or context command
``ctx_valid``         in    1     One reply for each copy and context command, in order
``ctx_prev``          in    8     The byte at distance 1 after the command
``ctx_match``         in    8     The byte at distance ``cmd_dist`` after the command
``done_valid``        out   1     One-cycle pulse at the end of the chunk
``done_code``         out   4     NONE, DISTANCE, RC_START or RC_END
===================== ===== ===== ==============================================================================

The position for lp and pb is the count of the chunk's bytes so far, which equals the stream position modulo 4,096 because every chunk but the last holds 4,096 bytes. Without a state reset, the probabilities, the state and the rep distances carry over from the lane's previous chunk.

Pipeline
--------

Only one decision is in flight at a time, because each decision needs the range and the code that the one before it leaves. A decision takes three cycles.

===== ================================================================ ============================================ ==================================================================
Stage Range decoder                                                    Probability table                            Symbol decoder
===== ================================================================ ============================================ ==================================================================
A                                                                      Row arrives, bypass, probability selected    Length after the symbol, bytes left, both distance checks
B     ``(range >> 11) * prob``, 21 by 11 bits, into the bound register                                              Next index, next phase, fault and end of symbol, for both outcomes
C     Compare, update range and code, normalize by at most one byte    Read of the next row at the end of the cycle Selects by the decided bit, updates the state, loads a command
===== ================================================================ ============================================ ==================================================================

Each stage ends in registers. The multiplier has its own cycle with registered inputs and output. Stage C only selects between the two candidates that B prepared, so the bit goes from the compare to the SRAM address through a 2:1 multiplexer. The write-back of a decision goes to the SRAM in the cycle after its C, which is A of the next decision. The port then carries one read and one write every three cycles.

===== ============ ============ ========================
Cycle Decision n   Decision n+1 Probability SRAM port
===== ============ ============ ========================
t     A                         Write of decision n-1
t+1   B
t+2   C                         Read for decision n+1
t+3                A            Write of decision n
t+4                B
t+5                C            Read for decision n+2
===== ============ ============ ========================

A direct bit takes one cycle. The read of the first align decision is issued in the last direct cycle. A slot with direct bits has at least two of them, so this read never falls into the write-back cycle of the slot decision.

Stalls
~~~~~~

The loop holds decision n in B, and repeats B, in three cases:

- No packed byte is buffered while more are owed, because C may need one.
- The decision can end a symbol while the command register is full and ``cmd_ready`` is low.
- The decision can end a copy while 15 context replies are owed.

None of these depends on the decided bit, so C never waits. A direct bit waits in the same way for a packed byte. A literal that follows a copy needs the copy's context reply, and the decoder checks for it in B of the match flag. A reply that arrives in that B cycle is used at once. Otherwise the literal waits in its own phase, and its first read is issued from the second cycle of the wait, since the first one is the write-back cycle.

Probability table
-----------------

The table holds 7,986 probabilities in rows 0 to 998, eight 16-bit fields a row. A probability has 11 bits, in bits 10:0 of its field, and the other bits are 0. Row r lies in SRAM r mod 4 at address r div 4. An index is the probability's number, so its row is index div 8 and its field index mod 8.

===================== ================================== ===========================================================================
Probabilities         Index                              Notes
===================== ================================== ===========================================================================
Literals              256 (3s + h) + node                s is the literal state, h is 0, or 1 plus the match bit while a matched literal still follows its match byte
Match length          6144 + offset                      Offset 0 choice, 8 ps + node low, 128 choice2, 128 + 8 ps + node mid, 256 + node high
Rep length            6656 + offset                      As the match length
Slot                  7168 + 64 l + node                 l is min(length - 2, 3)
Match flag            7424 + 16 state + ps
Rep flags             7616, 7628, 7640, 7652 + state     IsRep, IsRepG0, IsRepG1 and IsRepG2
Align                 7664 + node
Rep0 long             7680 + 16 state + ps
Special distances     7871 + (base - slot) + node        base is the slot's base distance, slots 4 to 13
===================== ================================== ===========================================================================

Here ps is the position state and node the tree node, which starts at 1. The choice and choice2 probabilities take node 0 of the low and mid trees of position state 0, which no tree uses. The literal and fixed blocks therefore need only concatenation or a small constant sum to form an index. At lc + lp below 3 the rows of the higher literal states are unused.

Reset
~~~~~

A start with ``start_state_reset`` writes 1,024 into every probability. In cycle k of the reset all four SRAMs write address k, so rows 4k to 4k+3 are reset together, and the 250 cycles cover rows 0 to 999. The decoder reads the five range-coder start bytes meanwhile, and issues the first read of the chunk in the cycle after the reset ends. A start without state reset waits only for the start bytes.

Bypass
~~~~~~

The read for decision n+1 goes to the SRAM before the write-back of decision n. The table keeps the row of decision n and merges the updated probability into it for the write. When the read of decision n+1 hits that row, stage A takes the merged row in place of the SRAM output, both for the probability and as the base of the next write. Any later read reaches the SRAM after the write. Consecutive decisions of a tree often share a row, since a row holds eight nodes, so the bypass is taken often.

Commands and context
--------------------

==================== ========== ========== ================ =========================================
Command              cmd_kind   cmd_len    cmd_dist         Issued
==================== ========== ========== ================ =========================================
Literal              0          1          not used         After the eighth literal decision
Copy                 1          1 to 273   rep0 + 1         After the last length or distance decision, 1 for a short rep
Context              2          0          rep0 + 1         At the start, when reach > 0 and lc > 0, or when reach > 0 and the carried state is 7 or more
==================== ========== ========== ================ =========================================

A symbol with a fault issues no command. Each copy and context command gets one reply on ``ctx_valid``, in order. The decoder counts the replies owed and uses the bytes of the last one: ``ctx_prev`` gives the top bits of the previous byte for the literal state, and ``ctx_match`` gives the match byte of a matched literal. After a literal the previous byte is the literal itself, so a literal after a literal never waits. Every literal after a copy is a matched literal (the state is 7 or more), so it waits for the reply. At the start, without a context command, both bytes are 0. A start clears the count of replies owed, because the copy unit clears its queue and its context engine at the same start and never sends the replies of the previous chunk. The lane also stops the copy unit when the decoder ends a chunk with an error, so after an error end the count stays until the next start and no reply arrives in between.

Chunk end and errors
--------------------

The chunk ends when U bytes have been produced. The decoder then checks that the code is 0 and that exactly C packed bytes were used. ``done_valid`` is pulsed once the command register is empty, in the second cycle after the last command is taken, and in the same way after an error. ``busy`` falls with it, and a new start can follow in that cycle.

============ =====================================================================================================
Code         Condition
============ =====================================================================================================
RC_START     The first packed byte is not 0
RC_END       A normalization or a start byte would take more than C bytes
RC_END       The end-of-payload marker (slot 63 with all direct and align bits 1)
DISTANCE     A copy of a distance over 16,384, or over pos + 4096 reach, for matches and reps alike
RC_END       A copy that would run past U
RC_END       After U bytes, the code is not 0 or fewer than C bytes were used
============ =====================================================================================================

The checks of one symbol follow the order of this table. ``abort`` ends the chunk in the next cycle without ``done_valid``, drops the command register and the replies owed, and stops the table reset.

Module ports
------------

``lzd_range_decoder`` holds the range, the code, the bound register and a two-byte buffer of packed bytes.

=============== ===== ===== =========================================================================
Port            Dir   Width Function
=============== ===== ===== =========================================================================
``start``       in    1     Begin a chunk: take ``packed_size`` and read the five start bytes
``packed_size`` in    13    C, the packed bytes of the chunk
``stop``        in    1     Take no more bytes (abort, or the chunk has ended)
``in_valid``    in    1     Packed byte offered
``in_data``     in    8
``in_ready``    out   1     Buffer not full, and fewer than C bytes taken
``ready``       out   1     The start bytes are in
``start_error`` out   1     The first start byte is being taken and is not 0
``byte_ok``     out   1     A byte is buffered, or none is owed
``prob``        in    11    Probability of the decision, from stage A
``multiply``    in    1     Stage B: load the bound register
``decide``      in    1     Stage C: resolve the decision and normalize
``direct``      in    1     Resolve one direct bit
``bit_value``   out   1     The decided bit, in stage C or in a direct cycle
``new_prob``    out   11    The updated probability of the decision
``overrun``     out   1     This step needs a byte and none is owed
``finished``    out   1     Code is 0 and every packed byte was used
=============== ===== ===== =========================================================================

``lzd_prob_table`` holds the four SRAMs, the held row, the write-back and the reset.

================ ===== ===== ========================================================================
Port             Dir   Width Function
================ ===== ===== ========================================================================
``scan_en``      in    1     Scan enable of the clock gate of the held row
``clear_start``  in    1     Begin the 250-cycle reset
``abort``        in    1     Stop the reset and drop the pending write-back
``clear_busy``   out   1     Reset in progress
``read_valid``   in    1     Read the row of ``read_index`` at the end of this cycle
``read_index``   in    13    Probability index
``prob``         out   11    The probability, registered in the cycle after the read
``update_valid`` in    1     Write ``update_prob`` back to the probability of the last read
``update_prob``  in    11    Updated probability, written in the next cycle
================ ===== ===== ========================================================================

The table never reads in a cycle that writes. An assertion in the table checks this in simulation.

Unit bench
----------

Run the unit bench with ``make unit-decoder``. It lints the three modules, writes the cases, builds the testbench and runs it, in about 15 s. ``DECODER_SEED`` sets the seed of the random stalls (1 by default).

The cases are written by the bench's own generator at build time. Most are single LZMA chunks from the system's liblzma at nine lc, lp and pb settings (lc + lp at most 3), over text, records, a four-letter alphabet, repeated blocks, zeros and ramps. The reference model's symbol encoder writes the others: random literals, runs of rep and short-rep copies, every distance slot with four chunks of history, the first eight chunks of the storage workload, pairs of chunks in which the second carries the state of the first (one of them starting with a matched literal), and a state reset without dictionary reset decoded with reach 1 and with reach 0. The error cases are a first byte of 1, a cut stream, a trailing byte, a size one byte too large, four bytes only, a flipped bit, copies and reps past U, a rep at the start of the dictionary, a distance of 16,385 and the end marker, both from liblzma's LZMA1 format and from the encoder. Five chunks are aborted at different cycles, and a clean chunk follows them. The reference model decodes every case for the expected code and for its decisions and direct bits.

A behavioural copy unit in the testbench rebuilds the output from the commands and answers every copy and context command from it. Like the lane's copy unit, it drops the replies still owed at a start and at an error end, and the bench fails if no chunk ever starts or ends in error with replies owed. The testbench compares the output with the data, or with the model's output up to an error, and the code with the model's. On every chunk without error it also checks that the decoder made exactly the model's decisions and direct bits.

==== ====================================================================================== ===========================================================================================================================================
Pass Stalls                                                                                 Extra checks
==== ====================================================================================== ===========================================================================================================================================
0    None, every reply in the cycle after its command                                       Cycles from start to ``done_valid`` equal 251 + 3 D + B + 3 with state reset and 7 + 3 D + B + 3 without, for D decisions and B direct bits
1    Input and command stalls in 30% of cycles, replies after 0 to 12 cycles
2    Stall bursts of 1 to 60 cycles, starting in 8% of cycles, replies after 0 to 12 cycles
3    As pass 2, replies after 300 to 400 cycles, copy-heavy chunks only                     The decoder reaches its limit of 15 replies owed
==== ====================================================================================== ===========================================================================================================================================

The figures below are from ``make unit-decoder`` with seed 1, on 83 chunks (201,577 output bytes, 600,260 decisions and 42,516 direct bits in the chunks without error). Loop cycles are the cycles in A, B, C, direct and wait.

============================================ ========== ========== ==========
Figure                                       Pass 0     Pass 1     Pass 2
============================================ ========== ========== ==========
Loop cycles, less direct bits, a decision    3.000      3.090      3.559
Cycles a byte, every chunk                   9.22       9.49       10.89
Cycles a byte, the eight workload chunks     10.92      11.37      13.41
============================================ ========== ========== ==========

In pass 0 every chunk matches the cycle formula, so the loop has no bubble. Single chunks range from 0.22 cycles a byte on zeros to 27.07 on random literals. Text at lc = 3 takes 10.45, and the workload chunks take 9.61 to 12.19.

These inputs were seen to fail the bench: the kit's SRAM model, which ORs each write, a table without the bypass, a distance check off by one, a literal state that ignores a reply in its own cycle, B without the byte check, B without the command check (a hang), no reply limit (the reply assertion), a wait that reads in the write-back cycle (the table's assertion), and a decoder that counts replies owed at a start as still to come (a hang in pass 1, at the first start with replies owed).

The bench does not cover a start in the same cycle as ``abort`` or as ``done_valid``, nor a chunk of more than 4,096 packed bytes, which the contract excludes.

The decoder's two assertions (a reply only while one is owed, a start only while idle) are checked only after the decoder has seen ``rst_n`` low at a clock edge. Before that, a random start state can hold any phase, and in the lane ``rst_n`` itself comes from a register. The flag that records the reset is a simulation variable outside synthesis. The lane testbench runs six random start states (see :doc:`lane`).

Timing and size
---------------

Synthesis of ``lzd_symbol_decoder`` alone, at the slow corner with RVT cells, built for speed without delay cells or the weakest drives, gives these arrivals against an ideal 1.25 ns clock before placement. The SRAM figures rest on the kit's abstract SRAM model, so all of them are estimates.

================================================ ======== ===========================================================
Path                                             Arrival  Notes
================================================ ======== ===========================================================
A: SRAM output, bypass, field select             726 ps   SRAM clock to output 218 ps
B: the 21x11 multiply into the bound register    842 ps   About 20 cells deep
B: next index and phase for both outcomes        778 ps
C: compare, update and normalize                 789 ps   32-bit subtract, then three multiplexer levels
C: decided bit to the SRAM address               907 ps   Unbuffered at four SRAM pins, the last cell takes 288 ps
================================================ ======== ===========================================================

The endpoints require about 1,160 ps after uncertainty and setup. Built for area, the same paths come to 1,210 ps for the multiply and 1,440 ps for the SRAM address before any repair, so the flow must build the decoder for speed. The address of the next read is the path to watch in layout, because one decided bit selects the address of all four SRAMs, so the four macros should sit close to the range decoder.

The decoder has 609 flops, 128 of them in the held row behind one clock gate. It comes to about 4,400 cells (6,000 um2) when built for area and 6,100 cells when built for speed, plus the four SRAMs (estimate).
