Top-level testbench
===================

The top-level testbench drives ``lzd_top`` at its ports only, and checks it against :doc:`the interface specification <interface>`. It instantiates the design once, as ``dut``, and it does not override parameters, reach inside the design, use DPI or write files. You select one of its twelve runs with plusargs, and every run ends with a last line of ``BENCH PASS`` or ``BENCH FAIL``. Verilator prints its own short report after that line.

Structure
---------

=============================== ==========================================================================================
File                            Contents
=============================== ==========================================================================================
``tb/lzd_tb.sv``                Top: clocks, resets, the design, port monitor, register helpers and the runs
``tb/lzd_stream_source.sv``     Compressed stream source, with random idle cycles between beats
``tb/lzd_stream_sink.sv``       Decompressed stream sink with random tready drops, and the output checker
``tb/lzd_axil_master.sv``       AXI4-Lite master, run by one process that takes posted accesses in order, and its protocol checker
``tb/lzd_tb_pkg.sv``            Packets, a seeded random source, an LZMA encoder and LZMA2 stream builder, and stream recipes
``tb/runs.txt``                 The plusargs of each run, one run a line
``tb/bench.mk``                 ``make bench`` and ``make bench-RUN``
=============================== ==========================================================================================

``tb/models/`` holds the simulation models of the SRAM and the two kit cells, which the build reads with the RTL.

``clk`` runs at ``+period_ns`` (1.25 ns when it is not given) and ``ctl_clk`` at twice that period, rising with every second ``clk`` edge. Both resets are low from time 0. Every test step drives the design 50 ps after a clock edge, and every monitor samples the ports at the falling edge of ``clk``, where nothing changes. A handshake therefore counts at an edge when valid and ready were both high in the sample before it. Processes that wait on an edge and then write with a non-blocking assignment must not drive the design directly. In Verilator such a write can reach the design at the same edge. The source and sink are plain clocked blocks, and the test steps and the AXI4-Lite process add the 50 ps.

The test steps sit in a class inside ``lzd_tb``, so that Verilator compiles each step as a function of its own. When they were tasks of the module, Verilator inlined every call into one coroutine of 150,000 lines, which took 14 minutes to compile. The bench now builds in about 35 s with the RTL.

Expected data
-------------

Each packet that the bench sends carries its expected output, its ``out_min`` and ``out_max``, and for an error its code and source. The packets come from two places:

* The model's cases in ``tests/cases/``, read with ``$readmemh`` (see :doc:`model`).
* Streams that the bench builds itself. ``lzd_stream_builder`` encodes chosen symbols with its own range encoder, so the bench knows the output of every chunk it writes, and it places format errors at a chosen byte. The recipes at the end of ``tb/lzd_tb_pkg.sv`` give every chunk kind, property set, error and shape that the runs use.

The builder was checked once against liblzma and the reference model. 227 streams were printed from it: random mixes of every chunk kind and property set, every error recipe and a control byte sweep. Every valid stream decoded byte for byte in Python's lzma module (raw LZMA2) and in ``model/lzma2.py``. For every error stream the model gave the code, ``out_min`` and ``out_max`` that the builder had set. The two framing recipes with a broken tkeep are the exception, because that check did not give the model the beat shapes.

A stream with an error must end in full beats and an empty last beat, so its output length is a multiple of 16. The bench therefore builds its error streams so that a multiple of 16 lies between ``out_min`` and ``out_max``. It fails a case packet where none does, because no output can then meet the interface. Packets 0 and 2 of ``error_end_byte`` (8,692 bytes exactly) are such packets.

Checks
------

======================= ===========================================================================================
Where                   Checked
======================= ===========================================================================================
Output                  Every byte against the expected output. Every beat before tlast has tkeep 0xFFFF and tuser 0. The last beat has a contiguous tkeep. Without an error the packet is exactly ``out_max`` bytes, and an empty stream gives one beat with tkeep 0. With an error tuser is 1, tkeep is 0 and the length lies in ``out_min`` to ``out_max``. A beat on offer does not change until it is taken. Each input packet gives exactly one output packet, in order
Counters                STREAMS, ERRORS, BYTES_IN and BYTES_OUT against the handshakes that the monitor counted. At rest they must match exactly. During traffic a read must give the count after an edge at most 4 ``clk`` cycles before the edge after which the read data is valid. After a CLEAR during traffic, all four must count the events after one single edge, at most 80 cycles after the write
ERROR                   VALID, CODE and SOURCE (0xF for the parser, a lane number below LANES for a lane error), unused bits 0, and 0 after write-1-to-clear
Resets                  ``s_axis_tready`` and ``m_axis_tvalid`` low from the third ``clk`` edge at which ``rst_n`` is low to the fourth edge after it rises. The AXI4-Lite readies and responses low in the same window of ``ctl_clk``. A transfer offered in reset is taken at most 7 ``clk`` (or 5 ``ctl_clk``) edges after the release. ``scan_out`` low in functional operation
AXI4-Lite protocol      No response without a request, and a response held with its data until taken
Watchdog                300,000 ``clk`` cycles a run (500,000 for workload, 2,000,000 for free_profile). A drain that sees no handshake for 40,000 cycles fails, and a core reset then lets the rest of the run go on
======================= ===========================================================================================

The lower limits of the reset windows come from the synchronizer and retiming flops (four cycles of the domain's clock), and the upper ones from the interface. The interface gives no latency for CONTROL.ENABLE, STATUS or CLEAR to reach the core. The bench waits 16 ``clk`` cycles after the write response before it judges their effect, and it allows a CLEAR 80 cycles to take effect.

Runs
----

Run a single line of ``tb/runs.txt`` with ``make bench-NAME``, or all of them with ``make bench``. The logs are written to ``build/tb/runs/``.

======================================= =======================================================================================
Plusargs                                Covers
======================================= =======================================================================================
``+test=basic``                         Registers at rest, an empty stream, one uncompressed chunk, three LZMA chunks, every chunk kind in one stream, the model's ``short_and_empty``
``+test=chunk_types``                   A chunk whose packed size fills its slot (4,081 to 4,096 bytes) and a chunk that copies from it. Every control byte below 0x80 and four of each LZMA range whose size bits make the chunk too long, each in a stream of its own. Streams of state-reset chunks with copies across chunk boundaries. Runs of chunks without state reset, around an uncompressed chunk. Uncompressed chunks, last chunks of 1, 2, 15, 16, 17, 255 and 4,095 bytes back to back, overlapping copies at distances 1 to 300, six property sets. The model's ``long_copy``
``+test=errors``                        38 format errors built by the bench, covering every code but IN_PLACE and each case that the interface lists for it except a range coder that ends with a code other than 0, with chunks in flight before or behind the error and a clean stream right behind, then ERROR, ERRORS and the clean stream's output. The first error and clean stream of the model's ``error_in_place`` (the only IN_PLACE stream) and ``error_packed_size``
``+test=backpressure +seed=3``          Eight random streams and one error under input gaps (30%, up to 12 cycles) and tready drops (40%, up to 24 cycles). An 8,000-cycle output stall, in which the input must stop for good
``+test=registers +seed=5``             ID and ignored address bits, every unmapped address (SLVERR), writes to read-only registers, strobes, CLEAR, ENABLE holding a new packet and cleared inside one, BUSY and LANE_BUSY, counters during traffic and CLEAR during traffic, ERROR write-1-to-clear and the first error kept, a read and a write in one cycle, AW before W and W before AW, held responses
``+test=resets +seed=7``                ``rst_n`` alone in mid-traffic with reads during reset (CORE_RESET, counters and ERROR at 0, CONTROL kept), ENABLE = 0 kept through it, a beat offered through the release. ``ctl_rst_n`` alone in mid-traffic with reads in flight and streams that keep decoding, CONTROL back to 1. A read and a write offered through its release
``+test=reset_lengths +seed=2 ...``     Both resets from a random start state, at 16 ``clk`` and 4 ``ctl_clk`` cycles. Each alone at its shortest in mid-traffic, twice, and both together at five offsets, each followed by a clean stream and the registers, then the offers across each release. The line adds ``+verilator+rand+reset+2 +verilator+seed+2``
``+test=cross_clock +seed=11``          A reset at each of 14 ``clk`` edges of a control write: ``ctl_rst_n``, ``rst_n`` or both during CONTROL = ENABLE 0 with CLEAR, and ``ctl_rst_n`` during an ERROR write-1-to-clear. The write must apply whole or not at all
``+test=review_cases +seed=13``         An abort while copy reads of the failed chunk wait, with a stream behind it (four error offsets). Slot reuse after an idle gap (chunks 16 to 21). Copies across chunk boundaries under contention and backpressure. A late lane error in stream A while stream B is staged. Last chunks of 6, 9, 12, 16 and 17 packed bytes
``+test=protocol +seed=17``             The counterexamples of :doc:`protocol`: released read before the abort, dispatcher behind a reused slot, release read from the slot table (8 runs), copy reads held while the lane fetches, read buffer after a restage, issue order across classes
``+test=workload``                      ``tests/cases/workload`` with the input always valid and the output always ready. Prints ``FIGURE output_bytes``, ``FIGURE input_bytes`` and ``FIGURE cycles``, from the first input beat taken to the last output beat
``+test=free_profile``                  ``tests/cases/free_profile`` (lc = 3, no distance rule). Prints ``FIGURE free_profile_output_bytes`` and ``FIGURE free_profile_cycles``
======================================= =======================================================================================

Checks seen to fail
-------------------

Each check was run once with one expectation corrupted in a scratch copy of the bench, outside the repository, and each run failed as it should. The copies ran against the RTL wherever that run passed on the RTL. The others ran against a behavioral model of the ports, also outside the repository, on which all twelve runs pass.

=========================== =============== ===============================================================================
Expectation corrupted       Run             First failure
=========================== =============== ===============================================================================
One output byte             basic           ``lzma_3: byte 1000 is ..``
A packet expected twice     basic           ``lzma_3: byte 0 is 68, expected 6a``
Packet length               basic           ``mixed: 29449 bytes out``
tuser of a clean stream     basic           ``empty: tuser is 1 on a stream without error``
Empty last beat             errors (model)  ``last beat of a stream with an error has tkeep 0000``
Control byte code           chunk_types     ``control_03: ERROR.CODE is 5, expected 1``
ERROR.SOURCE                errors (model)  ``ERROR.SOURCE is f``
Prefix bounds               errors (model)  ``chunk_size_short_plain: 96 bytes out, expected 100 to 100``
ERRORS count                errors (model)  ``ERRORS: register 14 reads 00000026, expected 00000027``
Clean stream behind         errors (model)  ``rc_start_next: byte 700 is ..``
Byte under backpressure     backpressure    ``random_5: byte 5000 is ..``
Input stops in a stall      backpressure    ``the input is still taken 6,000 cycles into an output stall``
ID                          registers       ``register 00 reads 4c5a4408, expected 4c5a4409``
SLVERR                      registers       ``read of 20 returned response 10, expected 00``
CLEAR reads 0               registers       ``CONTROL after CLEAR ... reads 00000001, expected 00000003``
ENABLE holds a packet       registers       ``a packet was taken while CONTROL.ENABLE is 0``
Write-1-to-clear            registers       ``ERROR after write-1-to-clear: register 0c reads 00000000``
Read and write in a cycle   registers       ``CONTROL = 0: the read in the cycle of the write returns 00000000``
Counter during traffic      registers       ``BYTES_IN reads 3112 during traffic, expected 3128 to 3128``
STATUS.BUSY                 registers       ``STATUS while a packet is open at the input: register 08 reads 00000001``
CORE_RESET                  resets          ``STATUS.CORE_RESET during the core reset: register 08 reads 00000002``
CONTROL kept by ``rst_n``   resets          ``CONTROL after the core reset: register 04 reads 00000000``
Closed-port window          resets          ``s_axis_tready is not low while the core is in reset``
Beat offered across reset   resets          ``a beat offered during the core reset was taken 6 cycles after rst_n rose``
Access across ``ctl_rst_n`` resets          ``an access offered during the control reset was taken 5 ctl_clk cycles after the release``
CONTROL after short reset   reset_lengths   ``CONTROL after a short control reset: register 04 reads 00000001``
Whole control write         cross_clock     ``rst_n during CONTROL at 0: CONTROL: register 04 reads 00000000``
Tiny last chunk             review (model)  ``packed_12: byte 5189 is 62, expected 63``
STREAMS                     protocol        ``STREAMS after the header error and 16 empty packets: register 10 reads 00000011``
Workload byte               workload        ``workload[0]: byte 100000 is 00, expected 01``
Free-profile byte           free (model)    ``free_profile[0]: byte 10000 is 72, expected 73``
=========================== =============== ===============================================================================

Where the message shows the same value twice, the corruption sat in the comparison and not in the printed value. The reset_lengths copy ran without the random start, which stops the run at its first edge (see below).

Results
-------

``make bench`` on the RTL at RTL freeze, one run after another on the shared machine:

=============== ======== ====== ==========================================================================================
Run             Result   Time   Figures
=============== ======== ====== ==========================================================================================
basic           PASS     2.0 s
chunk_types     PASS     4.6 s
errors          PASS     4.4 s
backpressure    PASS     3.5 s
registers       PASS     1.7 s
resets          PASS     1.7 s
reset_lengths   PASS     2.5 s
cross_clock     PASS     0.3 s
review_cases    PASS     3.3 s
protocol        PASS     3.3 s
workload        PASS     5.3 s  163,840 bytes out, 64,928 in, 243,557 cycles: 0.673 byte a cycle, ratio 2.52
free_profile    PASS     7.7 s  32,768 bytes out in 330,547 cycles
=============== ======== ====== ==========================================================================================

The runs take 36.5 s of processor time together at the top and 38.0 s at the lane on a quiet machine (run ``bench-quiet-1``, load average under 2), within the 40 s that sign-off's bench check allows before it adds a note. Loaded by the layout and other sign-off jobs, the same runs took 44 s and 46 s (run ``signoff-clean-1``), with the same seeds and the same cycle counts, so the difference comes from the load alone. The workload run gives the same figures and the same port trace, cycle for cycle, on the synthesized netlists of both levels (run ``netlist-workload-1``).

Sign-off's gate-level simulation runs the bench on the lane's and the top's netlists from random start states. It found one miss of the RTL, now fixed: the control registers copied their counters on a phase counted from the core reset's release, which from some start states made a read of BYTES_IN five cycles old (``registers`` run, "BYTES_IN reads 3112 during traffic, expected 3128 to 3128"). The earlier misses of the error runs and of ``late_error_1`` were fixed in the RTL and are covered by the runs above.

Mutants
~~~~~~~

Sign-off's mutant check catches 27 of 30 drawn mutants at both levels (90%, bar 85%). The new cases that caught the earlier survivors are an error in every slot and after a lane's run without state reset (``errors``), the copy rate of 8 bytes a cycle seen at the output port (``review_cases``, at most 5/4 of the time of 16 beats of an uncompressed chunk), and restaging under writes and short last rows under late drain reads (``protocol``). Each was seen to fail on its mutant. The three survivors at each level are not visible at the ports within the interface specification:

* top: the parser's lc+lp sum, whose flipped bit never changes the comparison with 3; the decoder's match byte after a context step, which every context reply reloads before a matched literal; and the lanes' reset register stage, one cycle that stays within the reset windows of the interface.
* lane: bits 15:11 of the probability table's row fields, which are always written as 0; the SRAM enable held at 1, which only adds reads whose data is not used; and the fetch's fill index, which a decoder would reach only by consuming 56 packed bytes during one fetch read.

The tests for the restage and the late drain catch their mutants only when the rounds land on the right cycle, so a change of pipeline depth may leave them passing without catching.

What is not covered
~~~~~~~~~~~~~~~~~~~

* The model's cases except ``short_and_empty``, ``long_copy``, ``workload`` and ``free_profile``, and two packets each of ``error_in_place`` and ``error_packed_size``. The others take 50,000 to 390,000 cycles each and do not fit the time limit. The bench's own streams cover the same rules with chunks that decode faster.
* Whatever the ports do not show: held-read and tag assertions inside the design, and which lane takes a chunk.
* The protocol counterexample "release read from the slot table" runs 8 times instead of 32. In "copy reads held in the request port", chunk 1 has about 600 packed bytes instead of 3,000.
* A write of 1 to ERROR.VALID in the cycle of a new error, which the ports cannot place in one cycle.
* Only four byte values of each LZMA control range whose size bits are too long.

Tool hazards
~~~~~~~~~~~~

Verilator 5.046 miscompiled a class method of a behavioral model that wrote a member in a loop and then called a method that wrote it again. Its lifetime pass (``-fno-life`` avoids it) dropped the first write. The bench's encoder has the same shape, so it was built with and without ``-fno-life``, and the 227 streams above came out identical. GCC 12 frees the temporary of a bounds-checked array element twice when the element is passed straight into a waiting task. The bench copies such an element into a variable first.

Coverage
--------

Coverage of the RTL under the twelve runs is measured by sign-off's coverage check. It builds the RTL with line and branch coverage, runs every line of ``tb/runs.txt``, merges the results and holds each level to 90% of its lines and of its branch arms (both arms of each ``if`` and ``?:``, every case item). The instances of a module count once. The top's run counts every module of the RTL, and the lane's run counts the modules of ``u_lane_0``. Toggles are not counted, because sign-off asks for them only of emitted Verilog.

Run ``make coverage`` for both levels, or ``make coverage-lzd_top`` and ``make coverage-lzd_lane`` for one. The targets stand in ``checks/coverage.mk`` and need only the sources. The reports go to ``build/coverage/LEVEL/``, where ``coverage/uncovered.txt`` lists every branch arm that no run reached, and the target prints how many of these each module has. A level below the bar fails the target.

============= ============================== ============================== ========
Level         Lines                          Branch arms                    Time
============= ============================== ============================== ========
``lzd_top``   98.6% (2,455 of 2,490)         97.5% (1,161 of 1,191)         74 s
``lzd_lane``  97.7% (1,160 of 1,187)         97.8% (653 of 668)             69 s
============= ============================== ============================== ========

These figures come from ``make coverage`` in a clean checkout with an empty home folder, at four cores. No exclusion is needed at either level, and none is configured. The 30 branch arms that the top's run did not reach are:

=========================== ======= ==========================================================================================
Module                      Arms    Not reached
=========================== ======= ==========================================================================================
``lzd_chunk_parser``        12      A failure flag seen in the control, header, allocation and staging states, a size error before the packet has ended, and the end-byte state without a next beat or with a bad one
``lzd_symbol_decoder``      10      Distance errors of a short rep and a rep's length, copies past the chunk's end after a slot or align decision, range-coder overruns at the start, after a decision and in direct bits, direct bits that wait for a byte, and two case defaults
``lzd_bank``                4       The write port with its spare register full, and one arm of the read queue's fill count
``lzd_drain``               2       An aborted chunk drained while the error flag is already set, and the state machine's case default
``lzd_csr``                 1       The write state machine's case default
``lzd_lane``                1       The lane state machine's case default
=========================== ======= ==========================================================================================

The lane's run misses the same 15 arms of ``lzd_bank``, ``lzd_lane`` and ``lzd_symbol_decoder``.

CLEAR and ERROR
---------------

A write of CONTROL.CLEAR clears ERROR with the counters (see the Registers section of :doc:`the interface specification <interface>`). The top's testbench lands no error on the CLEAR's own cycle, so the control registers' unit bench, ``tests/unit/top/tb_csr_clear.sv`` in ``make unit-top-csr``, tests it on ``lzd_csr`` with the reset synchronizers and the lanes' reset stage. The bench drives the core's events and errors directly, so it can place an error in any core cycle. It finds the CLEAR's edge from the counters, which count one event in every cycle after the write is launched, and lands a new error from two cycles before that edge to two cycles after it. Each case runs with ERROR.VALID at 0 and with an older error held, first after power-up and again after a core reset one cycle longer than the shortest, which moves the phase of the core's register copies. It also checks a CLEAR with an error held, a CLEAR without strobes, a write of 0 to CLEAR and ERROR's write-1-to-clear. The bench fails 18 times on the control registers of release 1.3, whose CLEAR keeps ERROR.

The top's sign-off configuration holds one fault for it, in two entries. ``tests/faults/csr_record_condition.patch`` keeps the write to ERROR.VALID alone in the record condition while the clear branch also takes CLEAR, so a new error in the cycle of a CLEAR is lost whenever ERROR already holds one. The unit bench must then fail with this message:

.. code-block:: text

   after power-up, new error at CLEAR+0, older error held: ERROR reads 0x00000000, expected 0x80000309

With ERROR.VALID at 0 before the CLEAR the fault still records the new error, so only the cases with an older error held can catch it. ``make unit-top-clear`` adds the CLEAR cases to a copy of the top's testbench (``tests/unit/top/clear_cases.patch``) and runs ``errors``, ``registers`` and ``cross_clock`` with their arguments from ``tb/runs.txt``. Sign-off runs the testbench as it stands, so these cases run only here.

=============== ==========================================================================================
Run             Cases added
=============== ==========================================================================================
``errors``      A packet that holds only the control byte 0x03, which the parser fails a fixed number of cycles after its beat is taken, is sent 0 to 15 cycles after the start of a step whose CLEAR write starts 16 cycles after it, so the error walks across the CLEAR's cycle. The sweep runs with ERROR.VALID at 0 and again with an older error (RESET_ORDER) held. ERROR must read 0 or the new error at every step, both sweeps must give the same outcome step by step, and the outcome must change from 0 to the new error once
``registers``   ERROR kept by a CLEAR without strobes and cleared whole by a CLEAR. After each CLEAR during traffic, ERROR at 0 unless a stream failed after the CLEAR. A CLEAR between a stream's error and its last output beat, with the output held: ERROR must read 0 while that beat is held, ERROR, ERRORS and STREAMS must read 0 after the CLEAR, and after the last beat ERROR must hold the error with ERRORS and STREAMS at 1
``cross_clock`` An error held before every CLEAR that ``ctl_rst_n`` meets, and ERROR cleared when the counters are cleared and kept when they are kept, at each of the 14 ``clk`` edges of the write
=============== ==========================================================================================

The ports do not show which step of the sweep lands the error in the CLEAR's own cycle, so the sweep judges each step against the other sweep, and the unit bench places the error to the cycle. The fault above fails the ``errors`` run at step 8 of its sweep, which a second fault entry expects.

Six lanes
---------

The specification allows LANES from 6 to 8, and every layout is built at 8. ``make unit-top-lanes6`` builds the top with a copy of ``lzd_pkg`` at LANES = 6 and runs ``tests/unit/top/tb_top_lanes.sv``: six streams from ``tests/cases`` (six LZMA chunks with copies one to four chunks back, three uncompressed chunks, a mix of both, one LZMA chunk of 700 bytes, one of 16 bytes and one uncompressed byte), each started in every one of the 12 slots after a core reset and as many empty packets as the slot's number, then the workload at full rate. Every output byte, tlast, tkeep and tuser is checked, and STREAMS, BYTES_OUT and STATUS afterwards. A stream after which neither port moves for 50,000 cycles is reported with its slot. The target first lints the top at six lanes, then runs the bench in the simulator and in Verilator.

On the top that built ``u_lane_6`` and ``u_lane_7`` at every lane count, the lint reported the out-of-range lane indices and the Verilator run failed 41 times, with streams that hung in slots 0, 1, 6 and 7 and the workload hung after 400 bytes. The simulator passed that top, because it drops a write to an element out of range, as the standard says, and the lanes then sat idle. On the mended top the workload gave 163,840 bytes in 326,931 cycles, 0.501 byte a cycle against the goal of 0.45 (the same bench at eight lanes gives 0.673, the figure of the testbench's workload run).

The slot of each stream follows from the specification's order of slots and is not observed, since no port shows it. Error and abort streams and chains of chunks without a state reset are not run at six lanes, and the throughput comes from one run without stalls.
