Bench time on a quiet machine, run bench-quiet-1
================================================

The testbench's processor time was noted at 44 s (top) and 46 s (lane) in run ``signoff-clean-1``, over the 40 s after which sign-off's bench check adds a note, while the layout and other sign-off jobs loaded the machine. The bench was run again at commit ``ed34fc3`` before any other job had started, at both levels, with the checks that it needs::

    signoff run signoff/lzd_top.toml -j 4 --only lock,design,bench --out /var/cache/bench-quiet/top
    signoff run signoff/lzd_lane.toml -j 4 --only lock,design,bench --out /var/cache/bench-quiet/lane

The load average was 1.0 at the start and 1.7 at the end (04:42 to 04:45 UTC).

.. code-block:: text

    PASS  bench        16 of 16 items passed, 64 s
    PASS  bench        15 of 15 items passed, 57 s

============================ ========================== ==========================
Figure                       ``signoff-clean-1``        ``bench-quiet-1``
============================ ========================== ==========================
Processor time, top          44 s                       36.5 s
Processor time, lane         46 s                       38.0 s
Bench note                   over 40 s                  none
Output bytes, cycles (top)   163,840, 243,557           163,840, 243,557
============================ ========================== ==========================

The runs, seeds and cycle counts are the same in both, so the difference comes from the load. The processor time is sign-off's ``rtl_simulation_s`` figure, the sum over the runs, and the wall time of the whole bench check is larger because it also builds the model. Later loaded runs can note more than 40 s again. The note is not a failure, and the figure is not recorded against a bound.
