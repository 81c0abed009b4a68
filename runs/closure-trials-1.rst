Closure trials, run closure-trials-1
====================================

Before the clean run of ``make signoff``, each fix of the closure work was built in a scratch checkout with its own build folder, from the lane's synthesis or the top's floorplan on, by ``make -j 2 top-extracted``. The trials were judged at the clock tree stage, at global route, or by sign-off's timing group (``signoff run ... --only timing``) and the own checks on the built layouts. They are labelled A1 to A7 here. None of them is a sign-off, and their layouts were overwritten by the next trial.

Trials
------

==== ============================================================================ ================================================================
Name Change                                                                        Result
==== ============================================================================ ================================================================
A1   Shift mode times ``scan_en``; the top's flow false-paths its setup only       No change at the clock tree: 1,870 hold endpoints and 2,746 hold
     after the tree                                                                buffers, as in ``top-final-1``. The floorplan hook's full false
                                                                                   path stayed in the database's constraints.
A2   The floorplan hook false-paths ``scan_en``'s setup only                      Hold repair now padded ``scan_en`` with a line of 16 buffers
                                                                                   (about 250 ps), because the flow's hook starts it at the ideal
                                                                                   clock edge. Timed from the registers' mean arrival, the same path
                                                                                   had +276 ps.
A3   Both levels start ``scan_en`` at the registers' mean arrival after the tree   Top: 2,247 hold buffers at the clock tree (2,746 before). Lane:
                                                                                   1,259 and 221 hold buffers at the tree and global route (1,265
                                                                                   and 231 before).
A4   ctl_clk's delay chain balanced at both corners with routing's drift; a       The chain stopped at 9 buffers, with ctl_clk 34.3 ps after clk
     20 ps hold lead on the core clock's inputs                                    at SS and 8.6 ps at FF, 14.4 ps at most once the drift is
                                                                                   counted. Stopped at global route.
A5   The layer RC table of record ``rc-fit-2``, and the correlation check's        See the figures below. Every timing check of both levels passed.
     clock-gate endpoints
A6   A5 with the top's tree bounded to 60 ps of skew                               No effect: the tree builder reported 180.2 ps of latency spread
                                                                                   (181.3 in A5), and hold repair added 2,612 and 474 buffers (2,542
                                                                                   and 481 in A5). The bound was dropped.
A7   On A5's global-route database of the top, the correlation checks with the    Worse: wire capacitance +5.63% (limit 5%), and 132 of 143
     router's estimate from the kit's extraction rules in place of the table       endpoints more than 25 ps from sign-off, by up to 113.8 ps.
==== ============================================================================ ================================================================

Figures of A5
-------------

==================================================== ========================== ==========================
Figure                                               ``lane-signoff-2``,        A5
                                                     ``top-final-1``
==================================================== ========================== ==========================
Lane setup, func SS                                  +106.2 ps                  +56.1 ps
Lane hold, FF                                        +17.4 ps                   +16.1 ps
Top setup, func SS                                   +122.7 ps                  +134.2 ps
Top hold, worst corner and mode                      +17.3 ps                   +18.3 ps
Top hold in the shift mode at FF, ``scan_en`` timed  -6.3 ps                    +18.3 ps
Flat hold                                            +6.9 ps                    +16.1 ps (inside a lane)
ctl_clk from the top's mean arrival (SS, FF)         -25.5 ps, -62.0 ps         +21.6 ps, +3.6 ps
Lanes from the top's mean arrival, worst             48.2 ps                    54.0 ps (``u_lane_3``, SS)
Top hold buffers (clock tree, global route)          2,746, 3,489               2,542, 481
Top placed cells, taps and fill aside                83,351                     79,117
Lane wire capacitance, global route                  -2.95%                     -0.07%
Lane worst endpoints                                 20.6 ps                    17.1 ps
Top wire capacitance, global route                   -5.91%                     -3.73%
Top worst endpoints                                  107.6 ps (16 over 25 ps)   46.2 ps (39 over 25 ps)
==================================================== ========================== ==========================

The lane's setup slack fell by 50 ps with the fitted table, because global route no longer overestimates the lane's wires and the flow repairs less. The stage slack check, which compares each stage with sign-off, was not run on the trials.

The top's endpoints still miss. The worst of A5 are registers of the drain whose data paths global route makes 50 to 60 ps slower than sign-off, through many short nets whose capacitance it overestimates by 15 to 25%. The worst of ``top-final-1`` were lane inputs that global route placed on M6 and M7 and the router laid on M4 and M5 (record ``rc-fit-2``). A table per layer can't fix either, and the router's estimate from the extraction rules (A7) correlates worse than the table. The lanes' clock arrival moved from 48.2 to 54.0 ps after the top's mean, which leaves 8.5 ps to the 62.5 ps limit. The far lanes (``u_lane_3``, ``u_lane_5`` and ``u_lane_7``) are clocked latest.

Not run
-------

The trials ran no function, layout or deck check of sign-off, no gate-level simulation and no power or IR-drop analysis. The clean run of ``make signoff`` covers those.
