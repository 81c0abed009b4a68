Run errors-run-1
================

The testbench's ``errors`` run failed twice on the RTL of commit ``4d318a9``. Both faults were in the lane, not in the chunk parser or the output drain, and the run passed once the symbol decoder and the copy unit clear their state at the end of a failed chunk. It was made from the repository root with::

    verilator --binary --timing -Wno-fatal --build-jobs 4 -j 4 -Mdir build/errfix/obj --top-module lzd_tb -o lzd_tb <files of designs/lzd_top.json, bench files, tb/models/*.v>
    build/errfix/obj/lzd_tb +test=errors +period_ns=1.25
    make unit-top

The build takes about 50 s and the run 5 s. The same bench under the team's simulator (see ``tools/``) gave the same failures at the same cycles.

Failures
--------

.. code-block:: text

    BENCH FAIL at 135093000 ps, cycle 108074: framing_gap_in_last_beat: no progress for 40000 cycles, 0 beats not taken, 1 packets not out (next framing_gap_in_last_beat_next (42 bytes in, 800 out))
    BENCH FAIL output at 288749000 ps, cycle 230999: error_packed_size[1]: tuser is 1 on a stream without error
    BENCH FAIL output at 288749000 ps, cycle 230999: error_packed_size[1]: 0 bytes out, expected 4596
    BENCH FAIL 3 failures in errors

The parser handled both failed packets as the interface specification asks. For ``framing_gap_in_last_beat`` it aborted the chunk being staged with FRAMING at the tlast beat, discarded that beat and closed the packet with an end descriptor, and the drain sent the error beat. For the first packet of ``error_packed_size`` it found PACKED_SIZE in the third chunk's header, discarded the rest of the packet, and took a fault entry. Each clean stream behind them was parsed and staged normally.

Causes
------

The clean stream after ``framing_gap_in_last_beat`` went to lane 6. That lane's symbol decoder was idle with one context reply still counted as owed, which was left from an earlier chunk that had been aborted. The copy unit drops its queue at a start, so that reply never came, and the new chunk's first literal that needed context waited forever. Lane 2 was in the same state at that time. The failure depends only on which lane the next chunk reaches, so it is not tied to the framing error in front of it.

The clean stream after the PACKED_SIZE error had its first chunk dispatched to lane 0, which had stopped on IN_PLACE in the case ``error_in_place`` about 26,000 cycles earlier. The copy unit cleared its error flag only at a start. The lane registers the start, so in its first cycle of the new chunk it still saw the old flag, stopped the chunk, and reported IN_PLACE three cycles after the dispatch. The arbiter then aborted the stream, and the drain closed it with the error beat and no data.

Each lane change was tried alone on the committed RTL. The decoder's change alone cleared the first failure, and the copy unit's alone cleared the second.

Fix
---

The symbol decoder sets its count of owed context replies to 0 when a chunk starts, and the copy unit clears its error flag on a cancel as well as on a start. No parser, drain or bench file changed.

Two smoke runs were added to ``make unit-top``, because neither fault showed in the top's unit benches before. ``tb_top_smoke`` on ``late_error`` reaches the decoder fault, and on ``error_in_place`` sent four times in a row (parameter ``ROUNDS``) it reaches the copy unit fault. Each run was seen to fail on the committed lane and to pass with the change.

============================================ ================================== ==================================
Run                                          Committed lane                     Lane with the change
============================================ ================================== ==================================
Bench ``errors``                             3 failures                         pass, 80 packets
``tb_top_smoke`` on ``late_error``           timeout after the error packet     pass
``tb_top_smoke`` on ``error_in_place`` x 4   packet 1 of round 4 flagged, 0     pass
                                             bytes, ERRORS 5 of 4
``make unit-top``                            not run as a whole                 pass, 22 s
============================================ ================================== ==================================

With the decoder change alone the ``error_in_place`` run still failed, and with the copy unit change alone the ``late_error`` run still timed out. No other bench run was made for this record.
