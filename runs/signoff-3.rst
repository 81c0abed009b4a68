Clean sign-off for release 1.2, run signoff-3
=============================================

This run builds both levels from a clean checkout of commit ``8cb24c1`` with an empty build folder. That commit holds every change that acts on the three causes of records ``bus-layers-1`` and ``layer-rc-1``: the interface buses' layer plan with a free track beside each far-lane bit (record ``bus-plan-trials-1``), and the layer RC table measured on sign-off's extraction (``kit/layer_rc_measured.csv``). It also holds ``ctl_clk`` declared at its port (record ``ctl-clk-1``) and the checks' sessions keyed on their inputs' content (record ``content-key-1``)::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

It started at 05:37 and ended at 07:45 UTC, 2 h 8 min in all. The top's extraction passed the electrical check, so no ECO ran. A landing run of CI went beside it at 06:28 and passed. Both levels end in SIGNOFF PASS, and two own checks fail:

.. code-block:: text

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, faults, record
    own checks: 14 run, failed: check-endpoints-top check-stage-slack-top

Because the stage-slack check of the top fails as well as its endpoint check, the run does not meet the bar of release 1.2, which allows only the endpoint row on the pending list. ``make handoff`` and the release runs were not made on it, and release 1.1 stays the current release.

Figures
-------

=========================================== ======================== ========================= ===============
Figure                                      ``signoff-2``            ``signoff-3``             Limit
=========================================== ======================== ========================= ===============
Lane setup, func SS                         +56.1 ps                 +95.3 ps                  at least 0
Lane hold, FF                               +16.1 ps                 +17.0 ps                  at least 0
Top setup, func SS                          +134.2 ps                +61.8 ps                  at least 0
Top hold, FF                                +17.5 ps                 +17.7 ps                  at least 0
Top shift mode, setup and hold              +607.1 ps, +17.5 ps      +606.5 ps, +17.7 ps       at least 0
Flat worst check                            +16.1 ps hold            +17.0 ps hold             at least 0
ctl_clk from clk's mean, SS and FF          +21.9 ps, +4.3 ps        +55.6 ps, +8.0 ps         62.5 ps
Lanes from clk's mean, worst                +50.9 ps (``u_lane_3``)  +34.3 ps (``u_lane_0``)   62.5 ps
Top registers' mean arrival, SS and FF      360.9 ps, 218.2 ps       414.4 ps, 263.9 ps        none
IR drop, lane and top                       0.273%, 1.27%            0.292%, 1.27%             1% and 2%
Placed cells, lane and top                  29,408, 79,048           29,786, 79,267            none
Wire capacitance, lane and top              -0.07%, -4.02%           -0.92%, -1.31%            5%
Lane endpoints, largest and mean            17.1 ps, 7.3 ps          19.3 ps, 3.6 ps           25 ps
Top endpoints over 25 ps                    4 of 117                 79 of 114                 none
Top endpoints, largest and mean             68.8 ps, 7.2 ps          46.0 ps, 25.6 ps          25 ps
=========================================== ======================== ========================= ===============

Stage slack, as the own check reads it (slack lost is the stage's slack less sign-off's):

======= ================ ================ ================ ================ ==========
Stage   Lane slack (ps)  Lane lost (ps)   Top slack (ps)   Top lost (ps)    Margin (ps)
======= ================ ================ ================ ================ ==========
place   65.2             -30.1            171.7            109.9            60
cts     81.9             -13.4            91.2             29.4             40
groute  97.1             1.8              88.2             26.4             25
route   90.4             -4.9             90.4             28.6             10
======= ================ ================ ================ ================ ==========

Both levels' wire capacitance is the closest to extraction of any run, and the lane's endpoints pass with half the mean difference. The top's endpoint count and mean are worse than in any earlier run, and its largest difference is smaller than in ``signoff-2``.

The top's stage slack
---------------------

Sign-off's worst top path runs from ``scan_in`` through five hold buffers into ``scan_first_q`` at +61.8 ps. Its input delay counts from the register that the constraints' mean-arrival helper picks as reference, the one nearest the mean arrival of the top's registers, taken midway between early and late, over the corners loaded. Sign-off loads one corner, and at SS it took ``u_xbar.bwr_data[118]``, whose early and late arrivals of 385.5 and 443.2 ps lie either side of the mean of 414.4 ps. Setup launches from the late one, 29 ps after the mean. The flow's final report loads both corners, and took ``u_arbiter.dsp_pb[1]`` (361.0 and 413.8 ps at SS on sign-off's extraction, 27 ps below the mean), which keeps the smallest gap at SS and FF together. It gave the same path +90.4 ps. Every port path thus reads about 30 ps better in the flow than at sign-off, and the stages' slack, which the port paths set, lost more than their margins. On the flow's parasitics, then, no register lies within about 27 ps of the mean at both corners. In ``signoff-2`` the reference of sign-off lay 24 ps after the mean (``u_csr.errors_copy_q[3]``, 385.2 ps late against 360.9 ps), while the flow's choice there was not read. The arrivals were read in a session of their own on sign-off's SS extraction. The top's clock tree, built with the measured table, arrives 53 ps later at SS than in ``signoff-2``, and ``ctl_clk``'s delay chain, whose drift allowance was measured with the fitted table, left ``ctl_clk`` 55.6 ps after ``clk`` at SS, 7 ps inside its limit.

The top's endpoints
-------------------

``make -f checks/checks.mk split-endpoints-top`` on this layout, beside the split of ``signoff-2`` (record ``signoff-2``):

.. code-block:: text

    endpoints: 114, 0 absent; extracted slack against sign-off's: largest difference 10.2 ps, median 2.0 ps
    clock at global route less extracted: launch median +0.0 ps (from +0.0 to +8.4), capture median +3.6 ps (from +0.4 to +9.0), clock part of slack median +2.9 ps (from -4.4 to +8.4)
    endpoints over 25 ps in the session: 59
    layer   58  1542.5
    density  1   310.4

======================================== ======== ========= ======= ======= ========== ======= ====== ===================================
Endpoint                                 Global   Extracted Differ- Launch  Capture    Data    Setup  Largest net
                                         route ps ps        ence ps ps      with CRPR  ps      ps
======================================== ======== ========= ======= ======= ========== ======= ====== ===================================
``u_drain.skid_count_q[4]``              113.8    157.9     -44.1   -0.0    +2.7       -41.8   -4.9   ``_047170_`` -14.5 ps, density
``u_xbar.bwr_data[294]``                 193.5    153.6     +39.9   -4.2    +9.0       +34.5   +0.6   ``net25613`` +12.2 ps, length
``u_drain.skid_data_q[55]``              117.4    156.5     -39.1   -0.0    +4.2       -39.7   -3.7   ``net37791`` -13.1 ps, layer
``u_drain.skid_data_q[74]``              124.9    163.1     -38.2   -0.0    +2.7       -37.5   -3.4   ``net37791`` -13.1 ps, layer
``u_drain.skid_data_q[35]``              110.6    147.1     -36.4   -0.0    +2.9       -36.3   -3.1   ``_048348_`` -10.1 ps, layer
======================================== ======== ========= ======= ======= ========== ======= ====== ===================================

=================================== ========================================== ==========================================
Split                               ``signoff-2``                              ``signoff-3``
=================================== ========================================== ==========================================
Misses in the split's session       3                                          59
Clock part of slack                 -5.0 to +9.4 ps                            -4.4 to +8.4 ps
Leading class of the misses         layer, length, density, one each           layer 58, density 1
Largest net                         ``net16790`` +17.1 ps (M2 and M3 routed)   ``net37791`` -13.1 ps (M4 and M5 routed)
Sign of the largest differences     global route fast                          global route slow
=================================== ========================================== ==========================================

The misses are now nearly all the drain's skid registers behind ``m_axis_tready``, which global route makes slower than sign-off. Their data paths run through the port net and its buffered fan-out, ``net37791``, which global route spreads over every pair (M2 6, M3 8, M4 50, M5 30, M6 2 and M7 20 um) and the router lays on M4 and M5 alone (113 um), kept there by the rule for long nets. The estimate prices the M2, M3 and M7 pieces, and at the metal's own resistance on M2 and M3 these now cost about 13 ps a path, where the fitted table priced those layers at about 60% of it. The next step is therefore to route such nets on one pair at global route as well, not only in the router. A trial on this run's clock tree database routed globally once, kept each net of 20 um or more with 60% of its guides on one pair on that pair (12,174 nets besides the planned buses), and let the flow's global route run again. That second route ended with 242 gcell edges short of tracks, mostly on M3 and M6, and stopped (GRT-0116), as the layers taken from a trial route did in record ``correlation-trials-2``, so keeping every long net before global route needs room that the spine does not have, and only a narrower set of nets can be tried. The clock parts stay within 9 ps, as in ``signoff-2``. Estimated on this layout's global route with the fitted table instead, the top reads 23 of 114 endpoints over 25 ps, 47.3 ps at most, 19.8 ps mean, and -3.35% of wire capacitance, so the measured table accounts for most of the new misses, and the fitted table's compensation still leaves the target missed::

    make -f checks/checks.mk check-wire-cap-top check-endpoints-top CHECKS_OUT=OUT CHECK_RC=FITTED_SETRC

Not run
-------

``make handoff`` and ``signoff run --release`` were not run, since the run does not meet the release bar. The figures that ``--record`` wrote into ``runs/signoff.csv`` stayed in the run's checkout and were not committed, so the release bounds remain those of release 1.1. The DRC deck ran on 858 of the top's 4,290 windows and 51 of the lane's 255, as sign-off samples them. The power and IR-drop figures rest on the SRAM's typical view and the specified 1.5 mW a macro. The lanes' clock arrival changed by up to 31 ps from ``signoff-2`` (``u_lane_3`` from +50.9 to +19.6 ps at SS), so the two earlier builds' agreement does not hold once the top's tree changes.
