Run netlist-workload-1
======================

The testbench's workload run was simulated on the synthesized netlists of both levels: the top's netlist with each of its eight lanes as the lane's netlist (260,226 cells in all), the kit's cell models with their specify blocks off, and the project's SRAM model, at zero delay with ``scan_en`` held low. The netlists give the RTL's figures exactly, 0.673 byte a cycle, which is 3.4% below the cycle model's 0.696. The run was made from the repository root with::

    make -f checks/netlist_workload.mk check-netlist-workload
    make -f checks/netlist_workload.mk check-netlist-workload-bad

The check runs the bench line ``+test=workload`` of ``tb/runs.txt`` with ``+period_ns=1.25``, once on the RTL and once on the netlists, in the same simulator (see ``tools/``). Next to the bench it places a probe that prints a line for every beat at both stream ports and for every dispatch and every end at the ports of each lane. It passes when both runs end in BENCH PASS, the netlist run moves the case's bytes, and its trace equals the RTL's line for line. It does not judge the throughput goal.

Inputs
------

=================================== ============= ================ ==========================
Input                               Written (UTC) sha256, first 16 Cells
=================================== ============= ================ ==========================
``build/top/synth/lzd_top.v``       05:11         10c779997863b4b9 53,474, lanes as instances
``build/lane/synth/lzd_lane.v``     05:33         e90346fbc52e44fb 25,844
=================================== ============= ================ ==========================

The RTL and the bench were those of commit ``21b7ee3``, the last to change ``rtl/`` and ``tb/``. Three other lane netlists, written at 23:23 on 23 December and at 01:08 and 05:24 on 24 December, gave the same trace.

Results
-------

.. code-block:: text

    FIGURE output_bytes 163840
    FIGURE input_bytes 64928
    FIGURE cycles 243557

=============================== ================ ================ ================
Figure                          Netlists         RTL              Cycle model
=============================== ================ ================ ================
Output bytes                    163,840          163,840          163,840
Input bytes                     64,928           64,928           64,928
Cycles, first input to last out 243,557          243,557          235,259
Bytes a cycle                   0.673            0.673            0.696
Lane cycles a byte              11.39            11.39            11.15
Trace lines                     14,378           14,378           not run
=============================== ================ ================ ================

The trace holds 4,058 input beats, 10,240 output beats and 40 dispatches and ends, and every line falls in the same cycle in both runs. The netlist run took 27 to 74 s of wall time for the build and the run together on 4 threads, in seven runs on the shared machine, with a peak of 0.7 GB. The RTL run took 3 to 6 s. No fallback to a mixed netlist was needed.

The check was seen to fail on three bad inputs:

=========================================== ==========================================================================
Bad input                                   Result
=========================================== ==========================================================================
Expected cycles of 235,259                  ``FAIL, the netlist run gives cycles 243557, expected 235259``
A copy buffer flop of the lane stuck at 0   The bench fails at output byte 406 (26 for 2e), and so does the check
The crossbar's read turns stuck at 0        The bench passes in 243,539 cycles, and the check fails because the trace
                                            leaves the RTL's at line 1,117 (an output beat one cycle late)
=========================================== ==========================================================================

The first is the target ``check-netlist-workload-bad``. For the second, the D pin of ``u_copy.buffer_data[0][3]`` was tied to 0 in a copy of the lane's netlist. For the third, the D pins of the 32 flops of ``u_xbar.read_turn_q`` were tied to 0 in a copy of the top's netlist, which gives each bank's read port a fixed priority. These copies are not kept.

Cause of the difference from the model
--------------------------------------

The 8,298 cycles between the RTL and the model have two causes, both in latencies that the model assumes (see the reference model's page, "Cycle model"). These were measured on the RTL, whose trace equals the netlists', with a probe that counts the symbol decoder's phases and the lane's read handshakes. The probe and the changed copy of the cycle model are not committed.

Every chunk makes the model's decisions and direct bits exactly, and its chunk start takes 251 cycles against the model's 255. The lanes take longer only while a literal waits for its context byte (the byte after a match). Both count 12,508 such literals, but they wait longer in the RTL:

=============================== ================================= ==========================================
Wait for a context byte         Cycle model                       RTL
=============================== ================================= ==========================================
Shortest                        5,007 literals with no wait       5,804 literals of 2 cycles
Read through the window         7,407 of 8 cycles, 5 other        6,173 of 13 cycles, 336 of 14, 104 other
Over 63 cycles                  89, in all 92,773 cycles          91, in all 93,916 cycles
All waits                       152,173 cycles, 0.93 a byte       191,680 cycles, 1.17 a byte
=============================== ================================= ==========================================

The RTL's decoder stays at least 2 cycles in its wait phase for every such literal, even when the byte is at hand, where the model does not wait. A context byte read through the window arrives 16 cycles after the last decision of the copy in the RTL, and after 11 cycles in the model. Of the 45,966 copy reads, 44,475 take 7 cycles from the lane's read handshake to the response at the lane's ports, so the other cycles lie inside the lane. The waits of over 63 cycles, which come from reads that the ordering rule holds, cost about the same in both.

The drain moves a completed chunk of 4,096 bytes out in 1,274 to 1,290 cycles (5 cycles a beat, or 3.2 bytes a cycle), against 256 cycles in the model. It keeps at most four reads of 8 bytes in flight, and a read takes 6 cycles from its handshake to the response at the drain's ports, but each of the four places is taken again only every 10 cycles. In steady state the drain keeps ahead of the lanes. At the end of the stream, though, chunk 32 ends at cycle 234,520 with the seven chunks behind it still to be drained, and each of them is complete by the time the drain reaches it (chunk 39 ends at 240,603). Draining them takes until 243,557. In the model the drain finishes 17 cycles after the last chunk ends.

The cycle model, with these two latencies set to the measured values, gives:

================================================================ =========== ==============
Cycle model                                                      Cycles      Bytes a cycle
================================================================ =========== ==============
As committed                                                     235,259     0.696
Context byte 2 cycles later from the tail, 5 from the window     240,034     0.683
Drain at 5 cycles a beat                                         237,975     0.688
Both                                                             242,870     0.675
================================================================ =========== ==============

With both changes the model comes within 687 cycles (0.3%) of the netlists. That rest was not taken apart. The first chunks are dispatched later than in the model (the first at cycle 351 against 229, the eighth at 2,552 against 1,733), and each chunk spends about 16 cycles more outside its decisions and waits, at its start and end.

Not run: the final netlists after layout, delays of any kind, other bench runs on the netlists, and the lanes or the top alone as netlists.
