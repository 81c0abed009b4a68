Clean sign-off, run signoff-clean-1
===================================

This run builds both levels from a clean checkout of commit ``4b235aa`` with an empty build folder, and signs them off with the project's own checks::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

It started at 15:34 and ended at 17:50 UTC, 2 h 17 min in all. The lane's flow took 2 minutes. The lane's whole sign-off took 57 minutes, while the top was built and extracted beside it. The top needed no ECO, since its extraction passed the electrical check. The top's whole sign-off and the own checks took the remaining 78 minutes, most of them in the DRC deck (858 of 4,290 windows). Other jobs loaded the machine during the lane's run. Both levels end in SIGNOFF PASS, and one own check fails.

.. code-block:: text

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, faults, record
    own checks: 14 run, failed: check-endpoints-top

Figures
-------

============================================== ====================== ====================== =========================
Figure                                         ``lane-signoff-2``,    ``signoff-clean-1``    Limit
                                               ``top-final-1``
============================================== ====================== ====================== =========================
Lane setup, func SS                            +106.2 ps              +56.1 ps               at least 0
Lane hold, FF                                  +17.4 ps               +16.1 ps               at least 0
Top setup, func SS                             +122.7 ps              +134.2 ps              at least 0
Top hold, FF                                   +17.3 ps               +18.3 ps               at least 0
Top shift mode, setup and hold                 not timed (scan_en     +607.2 ps, +18.3 ps    at least 0
                                               held)
Flat setup and hold                            +116.3 ps, +6.9 ps     +56.1 ps, +16.1 ps     at least 0
ctl_clk from clk's mean arrival, FF            62.0 ps                3.6 ps                 62.5 ps
Lanes from clk's mean arrival, worst           48.2 ps                54.0 ps                62.5 ps
IR drop, lane and top                          0.345%, 1.27%          0.273%, 1.27%          1% and 2%
Power, lane and top (estimates)                31.5 mW, 268 mW        31.5 mW, 268.2 mW      none
Placed cells, lane and top                     29,542, 83,351         29,408, 79,117         none
SLVT share, lane and top                       2.8%, 6.0%             1.5%, 7.2%             35%
Wire capacitance, lane and top                 -2.95%, -5.91%         -0.07%, -3.73%         5%
Worst endpoints, lane and top                  20.6 ps, 107.6 ps      17.1 ps, 46.2 ps       25 ps
Top cells for the size check                   53,542 (at most        53,542 (at most        108,000
                                               51,000)                108,000)
Top gate-level runs from every start           fail (second start)    pass                   pass
Mutants, lane and top                          90%, 90%               90%, 90%               85%
============================================== ====================== ====================== =========================

Stage slack, as the own check reads it (slack lost is the stage's slack less sign-off's):

======= ================ ================ ================ ================ ==========
Stage   Lane slack (ps)  Lane lost (ps)   Top slack (ps)   Top lost (ps)    Margin (ps)
======= ================ ================ ================ ================ ==========
place   71.4             15.3             181.2            47.0             60
cts     66.8             10.7             115.3            -18.9            40
groute  45.6             -10.5            109.6            -24.6            25
route   44.0             -12.1            125.9            -8.3             10
======= ================ ================ ================ ================ ==========

What changed since the earlier runs
-----------------------------------

The probability table's assertion waits for a reset (design review I8), which let the top's gate-level runs pass from every start. The shift mode times ``scan_en`` (I3). The top's clock tree stage balances ctl_clk at both corners (I6) and gives the core clock's inputs a 20 ps hold lead (I5). The layer RC table is fitted to both levels (record ``rc-fit-2``). The lane's setup slack fell by 50 ps because global route no longer overestimates its wires, so the flow repairs less. The top passes the size check at the cell figure corrected at RTL freeze (I1).

The top's endpoint check
------------------------

.. code-block:: text

    endpoints: FAIL, 39 endpoints differ by more than 25 ps and 0 are absent at global route; 131 endpoints, largest difference 46.2 ps, mean 18.2 ps (limit 25 ps)

The worst endpoints are registers of the drain whose data paths global route makes 50 to 60 ps slower than sign-off does, through short nets whose capacitance it estimates 15% to 25% high. The top's spine is sparse, so its short wires see fewer neighbours than the lane's, which set the same table. The long M7 buses to the lanes are dense and are estimated low. Three attempts were made: the lane's table, the table fitted to both levels, and the router's estimate from the extraction rules (records ``rc-fit-2`` and ``closure-trials-1``). The item stands in ``signoff/pending`` with its best figure.

Not run
-------

The DRC deck ran on 858 of the top's 4,290 windows and 51 of the lane's 255, as sign-off samples them. The power and IR-drop figures rest on the SRAM's typical view and the specified 1.5 mW a macro. The bench's processor time was 44 s at the top and 46 s at the lane on the loaded machine, over its 40 s note.
