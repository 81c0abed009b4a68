Clean sign-off for release 1.2, run signoff-4
=============================================

This run builds both levels from a clean checkout of commit ``f4b1ad6`` with an empty build folder. Beside all that ``signoff-3`` built (record ``signoff-3``), that commit acts on the top's stage slack, which missed its margins there:

* ``flow/top/port_budgets.tcl`` reads the constraints again on the finished clock tree, just before the tree stage's repair, and in the ECO once sign-off's extraction is read, so that the port budgets count from the register nearest the mean after the tree's moves, upsizing and delay chain. Up to ``signoff-3`` the reference was taken before them and kept to the end (review finding I11).
* ``flow/top/place_repair.tcl`` adds the tree's on-chip variation on port paths, 5% late and 5% early on the mean latency of 414 ps, 41 ps, to the setup uncertainty of the placement's repair and stage record (``LZD_PLACE_TREE_OCV``).
* The top's scan ports keep the shift mode's quarter of the period in func (312.5 ps), in the constraints and the sign-off configuration, in place of the lane's share of 0.65 (review finding I12).

The command::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

It started at 09:20 and ended at 11:36 UTC, 2 h 14 min in all; the flow of both levels to GDS and the top's extraction took the first 15 minutes. The top's extraction passed the electrical check, so no ECO ran. A landing run of CI on the same commit went beside it and passed (17 min 36 s). Both levels end in SIGNOFF PASS, and one own check fails:

.. code-block:: text

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, faults, record
    own checks: 14 run, failed: check-endpoints-top

The top's endpoint check is the one row that release 1.2 may leave on the pending list, so ``make handoff`` and the release runs followed on this build (record ``release-1.2``). The figures that ``--record`` wrote into ``runs/signoff.csv`` are committed as ``9549220``, which changes no other file.

Figures
-------

=========================================== ========================= ========================= ===============
Figure                                      ``signoff-3``             ``signoff-4``             Limit
=========================================== ========================= ========================= ===============
Lane setup, func SS                         +95.3 ps                  +95.3 ps                  at least 0
Lane hold, FF                               +17.0 ps                  +17.0 ps                  at least 0
Top setup, func SS                          +61.8 ps                  +145.4 ps                 at least 0
Top hold, FF                                +17.7 ps                  +18.1 ps                  at least 0
Top shift mode, setup and hold              +606.5 ps, +17.7 ps       +607.6 ps, +18.1 ps       at least 0
Flat worst check                            +17.0 ps hold             +17.0 ps hold             at least 0
ctl_clk from clk's mean, SS and FF          +55.6 ps, +8.0 ps         +52.7 ps, +15.5 ps        62.5 ps
Lanes from clk's mean, worst                +34.3 ps (``u_lane_0``)   +27.6 ps (``u_lane_3``)   62.5 ps
Top registers' mean arrival, SS and FF      414.4 ps, 263.9 ps        390.4 ps, 243.9 ps        none
IR drop, lane and top                       0.292%, 1.27%             0.292%, 1.27%             1% and 2%
Placed cells, lane and top                  29,786, 79,267            29,786, 79,358            none
Wire capacitance, lane and top              -0.92%, -1.31%            -0.92%, -0.94%            5%
Lane endpoints, largest and mean            19.3 ps, 3.6 ps           19.3 ps, 3.6 ps           25 ps
Top endpoints over 25 ps                    79 of 114                 11 of 128                 none
Top endpoints, largest and mean             46.0 ps, 25.6 ps          53.4 ps, 12.9 ps          25 ps
=========================================== ========================= ========================= ===============

The lane's files did not change, and its layout and figures are those of ``signoff-3``. The top's worst path at sign-off is now a register path inside the arbiter (``u_arbiter.fail_pending_q[6]`` to ``u_arbiter.lane_state_q[5][0]``, +145.4 ps). No setup or hold margin of the flow and no uncertainty of the constraints was changed; the placement's added uncertainty applies only to that stage.

Stage slack, as the own check reads it (slack lost is the stage's slack less sign-off's):

======= ================ ================ ================ ================ ==========
Stage   Slack, signoff-3 Lost, signoff-3  Slack, this run  Lost, this run   Margin
======= ================ ================ ================ ================ ==========
place   171.7 ps         109.9 ps         138.2 ps         -7.2 ps          60 ps
cts     91.2 ps          29.4 ps          103.9 ps         -41.5 ps         40 ps
groute  88.2 ps          26.4 ps          132.2 ps         -13.2 ps         25 ps
route   90.4 ps          28.6 ps          127.0 ps         -18.4 ps         10 ps
======= ================ ================ ================ ================ ==========

The lane's stages are as in ``signoff-3`` (lost -30.1, -13.4, +1.8 and -4.9 ps).

The port budgets' reference
---------------------------

The tree stage took ``u_arbiter.dsp_slot[22]`` as the reference of ``clk`` both times that it read the constraints, and the later stages kept it. On sign-off's extraction of this run it lies 7.1 ps above the top registers' mean at SS (early and late 370.1 and 424.9 ps, mean 390.4 ps) and 4.3 ps above it at FF (231.8 and 264.6 ps, mean 243.9 ps). Sign-off took ``u_xbar.bwr_data[463]`` at SS (363.2 and 417.6 ps), so the flow now times the port paths' setup 7.2 ps worse than sign-off, where it timed them about 30 ps better in ``signoff-3``. Before this build was made, the reference that the same constraints take on the finished tree of ``signoff-3`` was read on that run's extraction: it lay 3.7 ps above the mean at SS and 4.5 ps above it at FF, against 27 ps and 11 ps below for the reference that run had used. The arrivals were read in sessions of their own, one corner each, on sign-off's extraction, as in record ``signoff-3``.

No port path is among the fourteen worst setup paths that sign-off reports here, where ``scan_in`` led in ``signoff-3`` at +61.8 ps. ``scan_in`` now has the quarter period in func and no longer limits anything; in ``signoff-3`` it carried five hold buffers (about 190 ps at SS) that the flow's hold repair had added, and sign-off then found 52.4 ps of hold left on it at FF (read in a session of its own on that run's FF extraction).

``ctl_clk``'s delay chain
-------------------------

The tree stage put four buffers at the root of ``ctl_clk`` and expected it 48.0 ps after ``clk`` at SS and 11.7 ps at FF, and 17.0 ps at most once routed, with the drift allowances of ``flow/top/config.mk`` (-31 ps at SS and -23 ps at FF, measured on ``top-final-1``). Sign-off's extraction gives +52.7 and +15.5 ps, so the drift from the tree stage to sign-off is now +4.7 ps at SS and +3.8 ps at FF. The estimate with the measured layer RC table no longer overstates the routed trunk, and the allowances are 36 and 27 ps off. At the steps that this chain made, about 18 ps at SS and 10 ps at FF a buffer, the chain's rule with these drifts would have stopped after one buffer, near 0 ps at SS and -14 ps at FF once routed (an estimate from the steps, not a build). Both figures pass the limit of 62.5 ps; the allowances were not changed after this run, since the release's files may not change.

The top's endpoints
-------------------

``make -f checks/checks.mk split-endpoints-top`` on this layout, beside the splits of ``signoff-2`` and ``signoff-3`` (records ``signoff-2`` and ``signoff-3``):

.. code-block:: text

    endpoints: 128, 0 absent; extracted slack against sign-off's: largest difference 12.1 ps, median 6.1 ps
    clock at global route less extracted: launch median +2.4 ps (from -1.6 to +3.1), capture median +1.3 ps (from -0.6 to +5.1), clock part of slack median -1.3 ps (from -3.6 to +3.7)
    endpoints over 25 ps in the session: 4
    layer          2    48.4
    density        1    37.7
    cell and slew  1    30.4

======================================== ======== ========= ======= ======= ========== ======= ====== ===================================
Endpoint                                 Global   Extracted Differ- Launch  Capture    Data    Setup  Largest net
                                         route ps ps        ence ps ps      with CRPR  ps      ps
======================================== ======== ========= ======= ======= ========== ======= ====== ===================================
``u_xbar.bwr_data[460]``                 218.4    163.7     +54.7   +1.6    +2.1       +48.0   +2.9   ``_045105_`` +17.0 ps, density
``u_xbar.copy_head[5][18]``              140.0    172.7     -32.7   -2.4    +0.3       -29.7   -1.0   ``_053527_`` -17.3 ps, layer
``u_drain.skid_data_q[124]``             206.5    180.7     +25.9   -0.0    +1.7       +19.9   +4.3   ``net8`` -7.2 ps, layer
``u_xbar.copy_head[5][16]``              155.3    180.7     -25.4   -2.4    +0.4       -24.0   +0.5   ``_053525_`` -9.8 ps, layer
``u_xbar.brd_word[62]``                  200.0    175.3     +24.7   +0.5    -0.5       +25.6   +0.6   ``_050393_`` +10.8 ps, density
======================================== ======== ========= ======= ======= ========== ======= ====== ===================================

=================================== ========================================== ========================================== ==========================================
Split                               ``signoff-2``                              ``signoff-3``                              ``signoff-4``
=================================== ========================================== ========================================== ==========================================
Own check: over 25 ps, largest      4 of 117, 68.8 ps                          79 of 114, 46.0 ps                         11 of 128, 53.4 ps
Misses in the split's session       3                                          59                                         4
Clock part of slack                 -5.0 to +9.4 ps                            -4.4 to +8.4 ps                            -3.6 to +3.7 ps
Leading class of the misses         layer, length, density, one each           layer 58, density 1                        layer 2, density 1, cell and slew 1
Largest net                         ``net16790`` +17.1 ps (M2 and M3 routed)   ``net37791`` -13.1 ps (M4 and M5 routed)   ``_053527_`` -17.3 ps (M4 routed)
Sign of the largest differences     global route fast                          global route slow                          both
=================================== ========================================== ========================================== ==========================================

The own check reads 11 of 128 endpoints over 25 ps, 53.4 ps at most and 12.9 ps mean. The split's session, whose extracted slack lies up to 12.1 ps from sign-off's own, finds four. The largest difference is one crossbar write register, ``u_xbar.bwr_data[460]``, which global route makes 54.7 ps faster than sign-off, 48.0 ps of it on its data path, with no net over 17 ps: the estimate is short on several small nets of one path (density class), not on one long wire. The next are ``u_xbar.copy_head[5]`` bits that global route makes slower, through nets that global route puts partly on M2 and M6 and the router lays on M4 alone (``_053527_``: M2 6, M4 15 and M6 16 um estimated, M4 31 um routed). The drain's registers behind ``m_axis_tready``, which made 58 of the 59 misses of ``signoff-3``, now differ by up to 26 ps. The clock parts stay within 4 ps. No change acted on the endpoints in this build, so their change from ``signoff-3`` comes from the new netlist and placement that the constraints' change gave; the target stays open, on the pending list.

Not run
-------

The DRC deck ran on sampled windows, as sign-off samples them. The power and IR-drop figures rest on the SRAM's typical view and the specified 1.5 mW a macro. The drift allowances of ``ctl_clk``'s chain were not measured again in a build of their own.
