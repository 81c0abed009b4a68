Run lane-fixes-1
================

Three lane faults from the top-level runs, each reproduced in a unit testbench before its fix. The top-level testbench was built with Verilator (``--binary --timing -Wno-fatal``, four build jobs, 47 s) from the RTL, ``tb/models`` and the bench files, and every line of ``tb/runs.txt`` was run on it. ``make unit-decoder unit-lane unit-top`` passes after the fixes.

Reply count after an error end
------------------------------

The top smoke testbench on ``late_error`` stopped at its timeout after the first packet. The decoder counted the replies still owed at a start as stale and waited for them to arrive before it took a reply as its own. The copy unit never sends them, because a stop or a start clears its queue and its context engine. After an error end with a reply owed, the next chunk's first literal after a copy waited for ever.

.. code-block:: text

    packet 0: 8176 bytes, error flag 1
    ERROR: tests/unit/top/tb_top_smoke.sv:282: FAIL tb_top_smoke: timeout

The decoder now clears its count of replies owed at every start, and the stale count is gone. The decoder testbench's copy unit drops the replies owed at a start and at an error end, as the lane's does. On the old decoder it hung in pass 1 at the first start with replies owed. The lane testbench cuts a text chunk after each of 200 to 263 bytes, and 11 of these cuts end the chunk with a reply owed. On the old decoder the chunk after the sixth cut hung the lane.

Assertions before the reset
---------------------------

``reset_lengths`` stopped at 1,000 ps on ``start_when_idle``. The check ran whenever the decoder's ``rst_n`` was high, but that input comes from the lane's own register, which holds a random value from a random start state until the reset has passed through the synchronizer and the lane's reset pipeline. The decoder's two assertions now wait until the decoder has seen ``rst_n`` low at a clock edge. The flag that records this is a simulation variable, set by an initial block and kept out of synthesis. The lane testbench now also runs its first chunk from six random start states, and on the old decoder seeds 1, 3 and 5 stopped on the same assertion at 1,000 ps.

The table's ``read_port_free`` assertion in ``lzd_prob_table`` has the same form and was not changed. It did not fire in 30 random start states of the lane testbench or in ``reset_lengths``.

In-place error left set
-----------------------

With the two faults above fixed, ``errors`` still failed on the clean stream after ``error_packed_size``.

.. code-block:: text

    BENCH FAIL output at 239017000 ps, cycle 191213: error_packed_size[1]: tuser is 1 on a stream without error
    BENCH FAIL output at 239017000 ps, cycle 191213: error_packed_size[1]: 0 bytes out, expected 4596

Lane 0 reported IN_PLACE four cycles after it was dispatched. Its previous chunk, from ``error_in_place``, had stopped with IN_PLACE, and the copy unit kept its error flag until the next start. The lane enters its run state one cycle before the start pulse, so in the start cycle it saw the old flag and stopped the new chunk. The copy unit now clears the flag when it is stopped. The copy unit testbench checks that the flag is low after the stop, and the lane testbench forces an in-place stop and then decodes a clean chunk on the same lane. Both failed on the old copy unit.

Results
-------

============================================ ============================== ===========================
Run                                          Before                         After
============================================ ============================== ===========================
Top smoke bench, ``late_error``              Timeout after packet 0         PASS, 40,944 bytes
``reset_lengths``, seed 2, random start      Assertion at 1,000 ps          PASS
``errors``                                   3 failures, one of them a hang PASS
Other ten lines of ``tb/runs.txt``           Not run                        PASS
Decoder testbench, seed 1                    Hang in pass 1                 PASS, 90 replies dropped
Lane testbench, seed 1                       Hang after a cut chunk         PASS
Lane testbench, random start seeds 1 to 6    Seeds 1, 3 and 5 failed        PASS
Copy unit testbench, seed 1                  Error set after the cancel     PASS
============================================ ============================== ===========================

The before column of the decoder and lane testbenches is from the new testbenches on the old RTL. The ``errors`` before figure is with the old decoder and the old copy unit, and the ``late_error`` figure with the old RTL.

Not checked
-----------

The lane was not synthesized again. The decoder lost four registers and no logic was added on its timed paths, but neither the cell count nor the timing estimate in the lane's documentation has been rerun. The lane testbench was rerun with seeds 1 to 6, but its 30-chunk and four-state runs were not repeated. Sign-off was not run.
