Run placement-rc-1
==================

Placement and its repair priced every signal wire with the table's ``signal`` row (0.0323 kohm/um, the platform's value), while the top's long nets are routed on M6 and M7 at about 0.012 kohm/um. Record ``top-cells-1`` traced most of the top's 17,000 rebuffers and 4,300 slew and load buffers to nets of 150 um and more. This trial gives each level its own ``signal`` and ``clock`` rows, derived from the layers that its routed nets of run ``signoff-4`` use (the Wire rows at placement section of the technology set-up document), and runs both levels to global route.

The rows came from ``make kit-placement-rc KIT_PLACEMENT_RC_BUILD=<signoff-4 build> KIT_PLACEMENT_RC_RUN=signoff-4``. With a layer table that lacks M7 the generator stops before writing::

    placement rc: FAIL, /tmp/h2rc/no_m7.csv gives no row for M7

====== ================= =================
Level  Signal, kohm/um   Clock, kohm/um
====== ================= =================
Lane   0.0187 (0.155 fF) 0.0264 (0.147 fF)
Top    0.0164 (0.156 fF) 0.0224 (0.151 fF)
Before 0.0323 (0.173 fF) 0.0361 (0.228 fF)
====== ================= =================

Top
---

The top was run from the floorplan of ``signoff-4`` to global route at 4 threads, and compared with the same steps of main at 4 threads. The cell counts are those of ``flow/cell_growth.tcl`` on both builds, and the slack is the stage records' setup slack at SS.

=============================================== ============ ============
Figure                                          Main         Trial
=============================================== ============ ============
Timing-driven area, global placement            +19.63%      +13.42%
Rebuffers added, global placement               18,835       11,800
Port buffers added, global placement            363          363
Slew and load violations before the repair      1,499, 165   1,089, 194
Slew and load buffers added, repair             4,136        1,946
Rewritten cells (``remap*``), detailed place    1,492        0
Cells after detailed placement                  74,673       64,962
Tree cells, hold buffers added at the tree      937, 3,115   967, 2,913
Cells after the tree                            78,725       67,755
Hold buffers added at global route              407          531
Cells after global route                        79,268       68,399
Setup slack, detailed placement                 138.2 ps     129.7 ps
Setup slack, clock tree                         103.9 ps     114.6 ps
Setup slack, global route                       128.3 ps     139.7 ps
Hold slack, clock tree before its repair (FF)   -92.7 ps     -75.4 ps
Global route overflow, final                    813 tracks   419 tracks
Global route wire length                        1,710,970 um 1,613,226 um
=============================================== ============ ============

Placement now loses 15.0 ps to the tree (34.3 ps before) and the tree gains 25.0 ps at global route (24.4 ps before), so the lower resistance did not make placement's slack more optimistic at the top. Lines from the trial's logs::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 884.277 um^2 (+12.24%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 85.278 um^2 (+1.05%)
    [INFO RSZ-0034] Found 1089 slew violations.
    Total         19063472       2530687           13.28%             6 /  2 / 419

Lane
----

The lane was run from the synthesis and floorplan of ``signoff-4`` to global route at 4 threads and compared with the stage databases and logs of ``signoff-4``, which ran at 8 threads, so part of the difference is the thread count.

=============================================== ============ ============
Figure                                          signoff-4    Trial
=============================================== ============ ============
Rebuffers added, placement                      1,639        1,532
Rewritten cells (``remap*``), placement         0            276
Tree cells, hold buffers added at the tree      207, 1,502   274, 1,458
Hold buffers added at global route              255          142
Cells after global route                        29,786       29,576
Setup slack, detailed placement                 65.2 ps      63.6 ps
Setup slack, clock tree                         81.9 ps      84.8 ps
Setup slack, global route                       97.1 ps      55.1 ps
Global route overflow, final                    1 track      2 tracks
=============================================== ============ ============

The lane gains little from its row and loses 29.7 ps from the tree to global route, where ``signoff-4`` gained 15.2 ps. The worst path at global route is the decision loop (``u_decoder.u_range.range_q[1]`` to ``u_decoder.cmd_dist[13]``, 55.1 ps). Its nets are mostly under 50 um and run on M2 and M3 at 0.030 kohm/um, so the long-net row prices them low at the tree stage, and the tree's repair leaves them short.

Lane rows apart
---------------

Three more lane trials at 4 threads split the lane's loss. The lane's flow at 4 threads with the table's rows repeats ``signoff-4`` exactly (97.139 ps at global route), so the loss is the rows', not the thread count's:

=================================================== =========== =========== ============
Lane's rows at placement                            Placement   Clock tree  Global route
=================================================== =========== =========== ============
Table's signal and clock rows (``signoff-4``)       120.1 ps    81.9 ps     97.1 ps
Own signal row, table's clock row                   116.3 ps    84.8 ps     55.1 ps
Table's signal row, own clock row                   120.1 ps    81.9 ps     97.1 ps
Signal row over all signal nets (0.0231, 0.148)     122.4 ps    65.2 ps     52.7 ps
=================================================== =========== =========== ============

The clock row changes nothing at the lane, and none at the top either (a tree stage of the top with the table's clock row and the top's own signal row gave the same tree and the same figures to the tenth of a picosecond). The router prices clock nets by the layers of their routes (EST-0326), so the clock row is kept in the table only for completeness. The lane's loss comes from its signal row alone, whether taken over its long nets or over all of them, so the lane keeps the table's rows (``KIT_PLACEMENT_RC_LEVELS`` is ``lzd_top``).

Detailed routing
----------------

Detailed routing of the top's trial with the new rows left 249,252 violations after its first pass, against 38,921 for the same stages of main, and 172,638 of them were shorts on M6. The report's markers lay along the channel between the far and near lanes (y 140 to 180 um, x 180 to 440 um), on far-lane bus bits such as ``u_lane_4/hwr_data[25]``, whose net ran 81 um along the channel from the lane's pin to its slew buffer. The bus plan keeps every far-lane bit segment of 50 um or more on M6-M7 with a free track beside it, and along the channel the pair's only horizontal layer is M6. With the platform's row the repair had put a buffer beside nearly every pin. With the cheaper row it put fewer (1,497 repair buffers in the channel against 2,848) and farther along the channel.

The bus plan now keeps and spaces only the segments that rise 50 um or more, which cross a lane on M7. In a rerun of the trial's global route and detailed route with two passes, 1,460 far-lane segments were kept instead of 3,092, global route left 553 tracks of overflow, and detailed routing had 23,604 violations after its first pass and none after its second::

    [INFO DRT-0199]   Number of violations = 23604.
    [INFO DRT-0199]   Number of violations = 0.

Not checked
-----------

Neither level was routed or signed off with the new rows, so the stage slack check (``check-stage-slack-*``) was not run and each stage's loss to sign-off is not known. The clock drift allowances of the top (``LZD_CLOCK_DRIFT_SLOW`` and ``LZD_CLOCK_DRIFT_FAST``) were measured with the fitted clock row and were not measured again. The rows do not carry the detour of a route over the estimate, nor its vias.
