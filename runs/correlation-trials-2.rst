Top correlation trials, run correlation-trials-2
================================================

These trials act on the causes found in record ``endpoint-split-1``. Each started from the clock tree database of run ``signoff-clean-1`` (A and B from its global-route database) in a scratch checkout with its own build folder, was routed to the final layout, and was judged by sign-off's extraction and electrical groups (``signoff run ... --only parasitics,electrical``) and the two correlation checks of the top. They are labelled A to F. None is a sign-off, and each layout was overwritten by a later trial. The router ran at four threads, and E was repeated at eight with the same figures.

Trials
------

==== =================================================================== ========== ======================= ==========
Name Change                                                              Wire cap   Endpoints over 25 ps,   Nets moved
                                                                                    largest, mean           to other
                                                                                                            pairs
==== =================================================================== ========== ======================= ==========
--   ``signoff-clean-1`` as built                                        -3.73%     39 of 131, 46.2, 18.2   7,829
A    Detailed route without timing                                       -4.41%     42 of 128, 88.2, 23.0   7,733
B    Long signal nets kept to the pair that holds 60% of their guides    -4.08%     26 of 127, 69.1, 15.1   3,158
C    Clock trunks on M6 and M7; long nets kept to every pair that holds  -4.60%     61 of 156, 87.8, 25.7   3,407
     15% of their guides
D    Clock trunks on M6 and M7 alone                                     -3.65%     45 of 144, 106.5, 20.1  not read
E    Clock trunks on M6 and M7, and B                                    -4.06%     4 of 117, 68.7, 7.2     not read
F    Layers of each net taken from a first route of the same database,   -5.19%     36 of 140, 109.5, 21.6  3,543
     then global and detailed route again with them
==== =================================================================== ========== ======================= ==========

Nets moved counts the nets of 20 um or more that have over a quarter of their routed wire on layers that their guide hardly uses.

Each trial broke the slew limit of 0.32 ns at SS on one or two pins (0.324 to 0.393 ns), where the clean run had none. In the flow, sign-off's electrical group fails then and the top's ECO stage repairs it on sign-off's extraction.

What each showed
----------------

A shows that the layer changes do not come from timing: the router moved as many nets without it. Without timing the router also left the critical paths slower than global route foresaw, by up to 88 ps.

B cut the moved wire from 271 mm to 89 mm. Its worst endpoints were then paths from the stream's ready input to the drain's skid registers, whose capture clock global route put 20 to 24 ps late, since such a path has no launch clock to cancel it.

D fixed the clock. At global route the launch clock was 10.3 ps late at the median in the clean run and 7.5 ps early in D, and the clock's part of each difference went from -10.0 to +23.3 ps to -8.0 to +9.3 ps. The data paths of D were not kept to their layers, and the paths into ``u_lane_2`` came out up to 100 ps slower than global route foresaw.

C kept nets to a span of pairs, so the router still chose freely inside the span, and it was worse than B.

E joins the two fixes that each acted on a class of the split. Its split, along sign-off's worst paths:

============== =================================== =================================
Figure         ``signoff-clean-1``                 E
============== =================================== =================================
Launch, median +10.3 ps (0 to +21.9)               -7.3 ps (-8.9 to +1.9)
Capture,       +12.3 ps (+5.4 to +23.3)            -4.8 ps (-8.3 to +2.5)
median
Clock part of  -10.0 to +23.3 ps                   -4.8 to +9.3 ps
the difference
Endpoints over 33 (layer 28, density 4, length 1)  3 (layer, density and length one
25 ps in the                                       each)
session
============== =================================== =================================

E's four misses were ``u_lane_2/bwr_data[14]`` (+68.7 ps, its nets spread over all three pairs, so none was kept), ``u_xbar.bwr_data[140]`` (+41.9 ps, a 90 um net on M2 and M3 that global route made 25% longer), ``u_xbar.write_count_q[1][1]`` (+30.9 ps) and ``u_xbar.copy_head[4][14]`` (-25.4 ps).

F failed global route with congestion (445 edges short of tracks) when the router's own layers were given to it, since global route derates each layer by 25% and the router fills more than that. With congestion allowed it routed, and correlated worse on both figures.

Estimates tried on a fixed layout
---------------------------------

These changed only the estimate, on the global-route database of ``signoff-clean-1`` or of E, and rebuilt nothing:

================================================================ ====================== ===========================
Change                                                           Wire capacitance       Endpoints over 25 ps,
                                                                                        largest, mean
================================================================ ====================== ===========================
Clean run, with the clock row of the RC script halved            unchanged              unchanged (every slack)
Clean run, estimates through gcell centers, not taut routes      -3.86%                 94 of 130, 54.4, 31.9
E, with a table fitted to E's top alone                          -2.57%                 4 of 115, 49.6, 10.1
================================================================ ====================== ===========================

The table fitted to the top alone (M2 0.0247 and M3 0.0267 kohm/um against 0.0173 and 0.0195) made the worst endpoint better and the mean worse, and left the same four endpoints over. It would also need a table for each level in the flow and a rebuild to judge. It was not taken.

Taken
-----

E was built into the flow and rebuilt by ``make signoff`` (record ``signoff-2``).
