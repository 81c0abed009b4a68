Layer RC fit to both levels, run rc-fit-2
=========================================

The layer RC table of ``rc-fit-1`` was fitted to the lane alone, and its M7 row kept the platform's values because the lane routes only 19 um there. The top of run ``top-final-1`` routes 375 mm on M7, more than on any other layer, and failed both correlation checks with that table. This record covers a fit of one table to both levels together, from ``lane-signoff-2`` and ``top-final-1``, and the four correlation checks on the existing global-route databases. Neither level was rebuilt.

Cause at the top
----------------

Global route is optimistic on the lane inputs, not pessimistic: it gives ``u_lane_2/bwr_data[26]`` 246.9 ps of slack where sign-off gives 139.3 ps. The differences below are global route less extracted. The path was timed twice on the top's global-route database, once with the estimate and once with sign-off's SPEF read in (139.1 ps, so the two databases agree):

=================================== ============ ========= ==========
Part of ``u_lane_2/bwr_data[26]``   Global route Extracted Difference
=================================== ============ ========= ==========
Launch clock                        510.1 ps     494.8 ps  +15.3 ps
Data path                           714.4 ps     815.2 ps  -100.8 ps
Capture clock with CRPR             334.0 ps     316.4 ps  +17.6 ps
Library setup                       72.5 ps      77.3 ps   -4.8 ps
Slack                               246.9 ps     139.1 ps  +107.8 ps
=================================== ============ ========= ==========

Half of the data path's error lies on one net and the inverter that it drives. ``net16633`` was estimated on 44 um of M6 and 36 um of M7, while the router laid it on 76 um of M4 and 63 um of M5 with no M7. Its wire delay was 37.3 ps against 59.9 ps extracted, and the slew that it hands to ``rebuffer16634`` cost another 27.5 ps. The other long nets of the path carry 11% to 16% less load at global route than extracted. Several M7 buses are worse, for example ``net24817`` with 134 um on M7 at global route and 149 um in the final DEF, which holds 20.5 fF estimated against 42.2 fF extracted.

The same run also holds endpoints on which global route is pessimistic. ``u_xbar.response_count_q[5][1]`` reads 146.0 ps against 186.7 ps, from a launch clock 21.6 ps later and a data path 21.1 ps slower at global route. A per-layer table moves both kinds of path the same way, so it cannot close both.

Note that ``u_drain.u_main_gate.u_gate/ENA``, a clock-gate enable that sign-off times, is absent at global route because the check's session records only register data pins and output ports. The top's endpoint check fails on that endpoint whatever the table holds.

Method
------

``kit/fit_layer_rc.py`` now reads the samples and the extraction of every level given and stacks their nets and load pins. The weight of attempt 3 in ``rc-fit-1`` is kept, each net or pin counting with the inverse of its size. Each level's samples then get the same total weight, because the top's 85,417 nets would otherwise set the lane's values from its 30,845. The capacitance, the summed resistance, the single delay factor and the clock row are fitted to both levels at once. The table was made by::

    make -f flow/flow.mk kit-rc-fit KIT=build/kit-rc2/kit KIT_RC_SAMPLES=build/kit-rc2/fit \
      KIT_RC_OUT=build/kit-rc2/fit/table.csv KIT_RC_RUN_lzd_lane=lane-signoff-2 KIT_RC_RUN_lzd_top=top-final-1

and copied to ``kit/layer_rc_fitted.csv``. The target fails when a level has no run named (``KIT_RC_RUN_lzd_top``, for example) or an input is missing.

.. code-block:: text

    fit: lzd_lane capacitance after: total 34870.4 against 34703.4 fF extracted, +0.48%, residual 0.365 fF rms, quartiles -9.4% -1.2% +7.9%
    fit: lzd_top capacitance after: total 245771.3 against 255632.3 fF extracted, -3.86%, residual 1.14 fF rms, quartiles -11.5% -3.3% +7.9%
    fit: 316456 load pins, resistance factor 0.756
    fit: lzd_lane wire delay after: total 239557.5 against 257535.6 ps extracted, -6.98%, residual 1.71 ps rms, quartiles -24.9% -10.5% +11.2%
    fit: lzd_top wire delay after: total 700139.3 against 782188.2 ps extracted, -10.49%, residual 2.43 ps rms, quartiles -28.7% -14.9% +4.3%

Without the equal share of the levels the lane came out at +1.47% and the top at -3.30%. The lane's endpoints then missed by 27.2 ps and the top's by 86.7 ps.

Table
-----

========= ======================= =======================
Row       ``rc-fit-1``            ``rc-fit-2``
          kohm/um, fF/um          kohm/um, fF/um
========= ======================= =======================
M2        0.0204, 0.148           0.0173, 0.155
M3        0.0195, 0.138           0.0195, 0.134
M4        0.0144, 0.155           0.0154, 0.158
M5        0.0159, 0.140           0.0159, 0.148
M6        0.0096, 0.142           0.0126, 0.161
M7        0.0125, 0.147 (kit)     0.0095, 0.141
clock     0.0317, 0.188           0.0361, 0.228
========= ======================= =======================

M1 and the signal row keep the platform's values. The clock row is fitted to the totals of 1,102 clock nets at placement, 932 of them the top's. Its total matches, but the median clock net is now estimated 47% high at placement, against 10% with the platform's M5 values.

Checks on the existing databases
--------------------------------

The checks were run with the new table on the global-route databases of ``lane-signoff-2`` and ``top-final-1``::

    python3 kit/platform.py --platform $FLOW_HOME/platforms/asap7 --table kit/layer_rc_fitted.csv --out build/kit-rc2/asap7
    make -f checks/checks.mk check-wire-cap-lane check-endpoints-lane check-wire-cap-top check-endpoints-top \
      CHECK_RC=build/kit-rc2/asap7/setRC.tcl CHECKS_OUT=build/kit-rc2/checks

================================= ==================== ====================
Figure                            ``rc-fit-1`` table   ``rc-fit-2`` table
================================= ==================== ====================
Lane wire capacitance             -2.95%               +0.48%
Lane endpoints over 25 ps         0 of 108             2 of 109
Lane largest endpoint difference  20.6 ps              25.9 ps
Top wire capacitance              -5.91%               -3.86%
Top endpoints over 25 ps          16 of 114, 1 absent  24 of 118, 1 absent
Top largest endpoint difference   107.6 ps             92.1 ps
Top mean endpoint difference      15.1 ps              18.6 ps
================================= ==================== ====================

.. code-block:: text

    wire capacitance: PASS, 34.870 pF estimated at global route against 34.703 pF extracted, +0.48% (limit 5%)
    endpoints: FAIL, 2 endpoints differ by more than 25 ps and 0 are absent at global route; 109 endpoints, largest difference 25.9 ps, mean 5.4 ps (limit 25 ps)
    wire capacitance: PASS, 245.771 pF estimated at global route against 255.632 pF extracted, -3.86% (limit 5%)
    endpoints: FAIL, 24 endpoints differ by more than 25 ps and 1 are absent at global route; 118 endpoints, largest difference 92.1 ps, mean 18.6 ps (limit 25 ps)

The top's wire capacitance now passes. Its endpoints do not, and the lane's endpoints miss by 0.9 ps, pessimistic on ``u_copy.pending_data[14]``. The top's worst differences come from layer changes between global and detailed route and from the clock latency, which a per-layer table cannot follow, and from the absent clock-gate enable. Both levels must pass before the table is built with, so no rebuild with it is planned from this record.

Not run
-------

Neither level was rebuilt with the new table, and sign-off was not run. The clock row was not tried on a clock tree. The check's session was not changed to record clock-gate enables, so the top's endpoint figure without the absent endpoint is not known.
