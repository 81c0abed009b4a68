Layer RC fit, runs lane-rc-1 to lane-rc-3
=========================================

The lane of run ``lane-final-2`` failed both correlation checks with the platform's layer RC table: global route estimated 16.3% more wire capacitance than sign-off extracted, and 46 of 146 endpoints were more than 25 ps from sign-off's slack, by up to 53.1 ps, all of them pessimistic. This record covers the fit of the table to the lane's extraction and the three lanes built with it. The third, ``lane-rc-3``, passes both checks and is the lane now in ``build/lane/``.

Each lane was built from RTL with the table given to the flow, timed by sign-off and checked::

    make -f flow/flow.mk lane-final KIT_RC_TABLE=TABLE FLOW_THREADS=6
    signoff run signoff/lzd_lane.toml --only slack,parasitics,corners --out build/signoff/lane_rc -j 6
    make check-wire-cap-lane check-endpoints-lane CHECK_SIGNOFF_LANE=build/signoff/lane_rc

``lane-rc-1`` and ``lane-rc-2`` were built with ``BUILD=build/kit-rc/rc1`` and ``build/kit-rc/rc2``, and timed through a copy of ``signoff/lzd_lane.toml`` whose ``[files]`` point there, into ``build/signoff/lane_rc_1`` and ``lane_rc_2``. The checks then got ``CHECK_RC`` and ``CHECK_LANE_GRT_DB`` of that build. A first build of ``lane-rc-1`` in ``build/lane/`` stopped at global route when a second build of the lane ran in the same folder, and the first two lanes were built apart for that reason. ``lane-rc-3`` was built in ``build/lane/`` with the committed table as the default, by ``make lane-final FLOW_THREADS=6``.

Results
-------

==================================== ================ ================ ================ ================
Figure                               ``lane-final-2`` ``lane-rc-1``    ``lane-rc-2``    ``lane-rc-3``
==================================== ================ ================ ================ ================
Table fitted to                      platform         ``lane-final-2`` ``lane-rc-1``    ``lane-rc-2``
Wire capacitance against extraction  +16.3%           +1.02%           +0.36%           -2.54%
Endpoints over 25 ps                 46 of 146        1 of 102         18 of 152        0 of 115
Largest endpoint difference          53.1 ps          25.5 ps          30.3 ps          19.5 ps
Mean endpoint difference             not recorded     14.6 ps          13.9 ps          5.7 ps
Setup WNS at global route            +73.5 ps         +70.7 ps         +74.7 ps         +72.9 ps
Sign-off setup WNS (func, SS)        +91.6 ps         +78.8 ps         +84.7 ps         +72.5 ps
Sign-off hold WNS (func, FF)         +15.3 ps         +15.1 ps         +17.7 ps         +17.7 ps
Correlation checks                   fail             fail             fail             pass
==================================== ================ ================ ================ ================

The WNS at global route is that of the check's own estimate, in the func mode at SS with the tree built. The flow's stage record differs from it because the flow times the scan paths at the func period too. The first fitted table was also tried on the ``lane-final-2`` database before any rebuild, and passed there with +0.30% and 23.2 ps. Every rebuild then moved the layout enough to change the worst endpoints.

The tables of the three lanes:

========= ==================== ==================== ====================
Row       ``lane-rc-1``        ``lane-rc-2``        ``lane-rc-3``
          kohm/um, fF/um       kohm/um, fF/um       kohm/um, fF/um
========= ==================== ==================== ====================
M2        0.0382, 0.152        0.0285, 0.161        0.0204, 0.148
M3        0.0274, 0.150        0.0205, 0.147        0.0195, 0.138
M4        0.0217, 0.152        0.0165, 0.152        0.0144, 0.155
M5        0.0218, 0.144        0.0169, 0.142        0.0159, 0.140
M6        0.0131, 0.145        0.0098, 0.139        0.0096, 0.142
clock     0.0312, 0.186        0.0305, 0.187        0.0317, 0.188
========= ==================== ==================== ====================

M1, M7 and the signal row kept the platform's values in all three, because global route put no wire on M1 and 18 to 23 um on M7.

Attempt 1: capacitance and summed resistance
--------------------------------------------

Each layer's capacitance was fitted by least squares to every net's extracted capacitance, against its length on each layer as the global-route estimate measures it, and each layer's resistance to the nets' summed resistance. On ``lane-final-2`` the fit left the total capacitance 0.3% high. The lane rebuilt with it passed the capacitance check, and one endpoint missed by 0.5 ps:

.. code-block:: text

    wire capacitance: PASS, 33.830 pF estimated at global route against 33.487 pF extracted, +1.02% (limit 5%)
    endpoints: FAIL, 1 endpoints differ by more than 25 ps and 0 are absent at global route; 102 endpoints, largest difference 25.5 ps, mean 14.6 ps (limit 25 ps)

Every one of the worst endpoints was still pessimistic at global route. On the 76 of them whose worst path starts at the same register at both stages, the data path was 10.7 ps slower at global route, and the launch clock 10.1 ps later against 8.3 ps for the capture clock. Most of the data path's excess lay in the wires of nets with high fanout. The net driven by ``rebuffer2298``, for example, had 10.6 fF estimated against 10.0 fF extracted and 3,367 ohm summed against 3,356 ohm, yet its wire delay to each load was 15.8 ps against 11.0 ps. The estimate puts its resistance into its own tree of gcell segments and via stacks, so the summed resistance does not give the delay.

Attempt 2: resistance fitted to the wire delays
-----------------------------------------------

The fit gained a second session, which estimates the wires at the fitted capacitance with one layer resisting at a time, and the Elmore delay of every load pin from both SPEF files. One factor for all layers, 0.742 on ``lane-rc-1``, took the estimated wire delay from 25.5% to 3.1% above extraction. A free fit of each layer's resistance to the delays gave 0.005 kohm/um on M2 and M4, far below the metal's own resistance, so the layers keep the proportions of the summed fit.

The lane rebuilt with this table missed by more:

.. code-block:: text

    wire capacitance: PASS, 33.283 pF estimated at global route against 33.164 pF extracted, +0.36% (limit 5%)
    endpoints: FAIL, 18 endpoints differ by more than 25 ps and 0 are absent at global route; 152 endpoints, largest difference 30.3 ps, mean 13.9 ps (limit 25 ps)

The wires of the worst paths were now within 2.4 ps a path, but their cells were 8.7 ps a path slower at global route. Their loads were too large: the 495 nets on the worst paths had 10.5% more capacitance estimated than extracted, while all nets together had 0.4% more. Least squares had let the longest nets set the fit. The nets on the paths are short and use M2 more (21% of their wire against 13% overall), and the same fit repeated on ``lane-rc-2`` put M2 at 0.172 fF/um.

Attempt 3: weighted fit
-----------------------

Each net now counts in the fit with the inverse of its size, which takes a net's error to grow with its length, as a sum of independent errors along the wire would. The same weight serves the summed resistance and the delay factor. Short nets are then fitted as closely as long ones. The whole lane's capacitance comes out 2.3% low, within the 5% limit. Before any rebuild, the table passed the endpoint check on the databases of both earlier lanes, with 22.8 ps on ``lane-rc-2`` and 11.9 ps on ``lane-rc-1``. It was fitted by::

    make -f flow/flow.mk kit-rc-fit KIT=build/kit-rc/rc2/kit KIT_RC_SIGNOFF=build/signoff/lane_rc_2 KIT_RC_RUN=lane-rc-2 \
      KIT_RC_DB=build/kit-rc/rc2/lane/orfs/results/asap7/lzd_lane/base/5_1_grt.odb KIT_RC_SAMPLES=build/kit-rc/samples-lane-rc-2w

.. code-block:: text

    fit: capacitance before: total 38835.8 against 33163.5 fF extracted, +17.10%, residual 0.568 fF rms, quartiles +6.1% +15.3% +25.5%
    fit: capacitance after: total 32413.9 against 33163.5 fF extracted, -2.26%, residual 0.34 fF rms, quartiles -11.5% -3.6% +4.6%
    fit: 97725 load pins, resistance factor 0.713
    fit: wire delay at the summed resistance: total 299840.8 against 260320.7 ps extracted, +15.18%, residual 1.9 ps rms, quartiles -9.6% +6.6% +32.2%
    fit: wire delay after: total 241397.1 against 260320.7 ps extracted, -7.27%, residual 1.7 ps rms, quartiles -25.7% -11.7% +10.7%

``lane-rc-3``, built with it, passed both checks:

.. code-block:: text

    wire capacitance: PASS, 32.795 pF estimated at global route against 33.651 pF extracted, -2.54% (limit 5%)
    endpoints: PASS, 115 endpoints, largest difference 19.5 ps, mean 5.7 ps (limit 25 ps)

A refit from ``lane-rc-3`` moves no capacitance by more than 2% and no resistance by more than 5%, so the table was kept as fitted to ``lane-rc-2``.

Lane ``lane-rc-3``
------------------

Less pessimism at every stage means less repair, so sign-off's setup slack fell from +91.6 ps to +72.5 ps, close to the +72.9 ps that global route now estimates. The stage slack check passes:

.. code-block:: text

    stage slack: place         80.6      8.1      60.0  3_5_place_dp.json
    stage slack: cts           67.4     -5.1      40.0  4_1_cts.json
    stage slack: groute        69.4     -3.1      25.0  5_1_grt.json
    stage slack: route         68.8     -3.7      10.0  6_report.json
    stage slack: PASS, lzd_lane: every stage lost no more than its margin to sign-off

The clock row moved from M5's values (0.0193 kohm/um, 0.172 fF/um) to the fitted 0.0317 kohm/um and 0.188 fF/um, and the tree changed with it. ``signoff run signoff/lzd_lane.toml --only clocks,electrical --out build/signoff/lane_rc_clocks -j 6`` passed both groups:

=================================== ================= =================
Figure                              ``lane-final-2``  ``lane-rc-3``
=================================== ================= =================
Mean insertion delay at SS          186 ps            180 ps
Skew between registers              8.9 ps            14.2 ps
Port registers from the mean        5.4 ps            7.0 ps
Clock-pin slew at TT                25.9 ps           26.0 ps
Placed cells                        29,941            30,136
=================================== ================= =================

Not checked
-----------

On the new lanes sign-off ran only the groups named above. The layout, logic, decks and function groups did not run, and neither did the project's other own checks. The lane's views for the top were not written again. The top has not been built or checked with the fitted table, and M7, which only the top routes on, keeps the platform's value. The ``lane-final-2`` global-route database was overwritten before the mean endpoint difference of the platform's table was recorded.
