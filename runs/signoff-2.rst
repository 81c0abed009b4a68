Sign-off with the top's routing layers kept, run signoff-2
==========================================================

This run rebuilds the top with the two routing fixes of record ``endpoint-split-1`` (commit ``d66aee3``) and signs off both levels with the project's own checks::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=9 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

It ran in the build folder of run ``signoff-clean-1``, whose synthesis and lane layout were unchanged by the commit. The lane was not rebuilt, and its whole sign-off ran again. The top was rebuilt from its synthesized netlist through every layout stage. Its extraction failed the electrical check on one slew at SS, so the ECO stage widened one net and routed 111 nets again before the final layout. The run took 2 h 20 min, from 00:26 to 02:46 UTC, with the lane's sign-off beside the top's flow. Both levels end in SIGNOFF PASS, and one own check fails.

.. code-block:: text

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, faults, record
    own checks: 14 run, failed: check-endpoints-top

Figures
-------

============================================== ====================== ====================== =========================
Figure                                         ``signoff-clean-1``    ``signoff-2``          Limit
============================================== ====================== ====================== =========================
Lane setup, func SS                            +56.1 ps               +56.1 ps               at least 0
Lane hold, FF                                  +16.1 ps               +16.1 ps               at least 0
Top setup, func SS                             +134.2 ps              +134.2 ps              at least 0
Top hold, FF                                   +18.3 ps               +17.5 ps               at least 0
Top shift mode, setup and hold                 +607.2 ps, +18.3 ps    +607.1 ps, +17.5 ps    at least 0
Flat setup and hold                            +56.1 ps, +16.1 ps     +56.1 ps, +16.1 ps     at least 0
ctl_clk from clk's mean arrival, SS and FF     21.6 ps, 3.6 ps        21.9 ps, 4.3 ps        62.5 ps
Lanes from clk's mean arrival, worst           54.0 ps (``u_lane_3``) 50.9 ps (``u_lane_3``) 62.5 ps
IR drop, lane and top                          0.273%, 1.27%          0.273%, 1.27%          1% and 2%
Power, lane and top (estimates)                31.5 mW, 268.2 mW      31.5 mW, 268.2 mW      none
Placed cells, lane and top                     29,408, 79,117         29,408, 79,048         none
SLVT share, lane and top                       1.5%, 7.2%             1.5%, 7.2%             35%
Wire capacitance, lane and top                 -0.07%, -3.73%         -0.07%, -4.02%         5%
Worst endpoints, lane                          17.1 ps                17.1 ps                25 ps
Worst endpoints, top: over 25 ps, largest,     39 of 131, 46.2 ps,    4 of 117, 68.8 ps,     none over 25 ps
mean                                           18.2 ps                7.2 ps
Long nets moved to another layer pair          7,829 (271 mm)         3,111 (87 mm)          none
============================================== ====================== ====================== =========================

Stage slack of the top, as the own check reads it (slack lost is the stage's slack less sign-off's):

======= ================ ================ ================ ================ ==========
Stage   Slack, clean-1   Lost, clean-1    Slack, this run  Lost, this run   Margin
======= ================ ================ ================ ================ ==========
place   181.2 ps         47.0 ps          181.2 ps         47.0 ps          60 ps
cts     115.3 ps         -18.9 ps         115.3 ps         -18.9 ps         40 ps
groute  109.6 ps         -24.6 ps         115.2 ps         -19.0 ps         25 ps
route   125.9 ps         -8.3 ps          109.3 ps         -24.9 ps         10 ps
======= ================ ================ ================ ================ ==========

The lane's stages are as in ``signoff-clean-1``. No setup or hold margin of the flow was changed.

The top's endpoint check
------------------------

.. code-block:: text

    endpoints: FAIL, 4 endpoints differ by more than 25 ps and 0 are absent at global route; 117 endpoints, largest difference 68.8 ps, mean 7.2 ps (limit 25 ps)

``make -f checks/checks.mk split-endpoints-top`` on this layout:

.. code-block:: text

    clock at global route less extracted: launch median -7.3 ps (from -8.9 to +2.0), capture median -4.8 ps (from -8.3 to +2.6), clock part of slack median +2.1 ps (from -5.0 to +9.4)
    endpoints over 25 ps in the session: 3

========================================= ======== ========= ======= ======= ========== ======= ====== =================================
Endpoint                                  Global   Extracted Differ- Launch  Capture    Data    Setup  Largest net
                                          route ps ps        ence ps ps      with CRPR  ps      ps
========================================= ======== ========= ======= ======= ========== ======= ====== =================================
``u_lane_2/bwr_data[14]``                 279.4    210.7     +68.7   +2.2    +1.7       +60.1   +4.6   ``net16790`` +17.1 ps, layer
``u_xbar.bwr_data[140]``                  256.0    213.6     +42.4   +3.7    -2.4       +40.6   +0.5   ``net13129`` +26.2 ps, length
``u_xbar.write_count_q[1][1]``            233.6    200.6     +33.0   -2.0    -3.0       +38.1   -0.1   ``net9508`` +16.2 ps, density
``u_xbar.brd_tag[17]``                    232.1    211.4     +20.8   +7.3    -5.9       +27.2   +0.9   ``_051803_`` +7.2 ps, layer
``u_drain.empty_q``                       181.1    200.6     -19.6   +8.1    +0.2       -25.6   -2.3   ``_032183_`` -6.5 ps, length
========================================= ======== ========= ======= ======= ========== ======= ====== =================================

The clock no longer leads the differences. The largest miss is a data path whose nets spread over all three layer pairs: ``net16790`` had 60% of its guides on M2 and M3 and 36% on M4 and M5, just under the 60% that keeps a net, and the router laid all of it on M2 and M3. ``net13129`` lies on M2 and M3 in both, 111 um in the estimate and 88 um routed, and is still 26 ps faster at global route, since the table's resistance on those layers is an effective value fitted over many short nets. The target stays open, on the pending list.

After the run, the command that keeps the layers moved into ``tools/`` (commit ``2463e48``). A global and detailed route of this run's clock tree database at that commit gave the same kept nets and the same wire length on every layer (1,529,047 um in all), so the layout stands for that commit too.

Not run
-------

The DRC deck ran on 858 of the top's 4,290 windows and on 51 of the lane's 255, as sign-off samples them. The power and IR-drop figures rest on the SRAM's typical view and the specified 1.5 mW a macro. The rules that keep the layers were not tried on the lane, whose correlation checks pass.
