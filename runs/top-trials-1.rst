Run top-trials-1
================

Release 1.6's top (run ``signoff-11``) failed two own checks: ``check-endpoints-top`` (71 of 157 endpoints over 25 ps, 146.0 ps at most) and ``check-stage-slack-top`` (placement lost 62.7 ps of its 60, the tree 61.2 of its 40), and it placed 70,420 cells, 1.31 times its 53,642 synthesized cells. This record finds three causes at global route and in the ECO, holds the trials that mended two of them, and holds one lane trial on the lane's endpoint check that was not taken.

Every top trial starts from ``signoff-11``'s tree-stage database (``4_cts.odb``) on that run's lane views, reruns global route, detailed route and the final stage at 8 threads, as ``make signoff`` does, then sign-off's extraction and electrical groups with the ECO in rounds while they fail, and sign-off's slack run (``signoff run signoff/lzd_top.toml --only slack``). The endpoint and stage checks are the project's own scripts on those results. Trial A's global route reproduced ``signoff-11``'s log line for line, its run times aside.

Causes
------

**Global route reads the drain's clock branch late.** The registers' clock arrivals at SS in ``signoff-11`` were taken from the global-route database with the flow's estimate and from sign-off's extraction. Against sign-off, global route reads the drain's registers 31.1 ps late on average (standard deviation 16.3 ps, up to 54 ps), the crossbar's 2.6 ps and the arbiter's 3.2 ps; the placement estimate of the same database reads the drain's 4.0 ps early (standard deviation 5.9 ps). Along the drain's branch the error grows on four trunk nets at the tree's third to sixth levels, from 0.7 ps at ``clkbuf_2_1_0_clk`` to 29.6 ps at ``clkbuf_5_3_0_clk`` and 39.7 ps at the leaf. ``clknet_2_1_0_clk`` is priced at 45.2 fF against 24.2 fF extracted: with M7 priced at a third of its value, the estimate falls by 26.6 fF, so it prices about 253 um of M7 where the global route has 157 um and the router laid 151 um. ``clknet_4_3_0_clk`` has 66 um of its global route on M2 and 42 um on M6, where the router laid 103 um on M6; 22 of the 186 trunks have runs of more than 2 um below M6 at global route. Two other estimates were read on the same database and rejected: sign-off's extraction rules as the estimate's model price the clock nets at 1.017 of their extraction (standard deviation 0.076), but the endpoint check then fails 104 of 149 endpoints (149.1 ps); gcell centers fail 82 of 155 (146.9 ps).

**Hold repair at global route pads that skew.** With the drain's capture clock read late at FF, the hold repair of the global-route stage put 408 buffers in. Three of them (``hold26648``, ``hold26649``, ``hold26730``, 124 ps) went onto ``u_drain.read_word[2]``, whose short path from ``u_drain.issue_word_q[2]`` read 69 ps of skew at FF; that path then had sign-off's worst setup slack, +92.1 ps.

**The ECO's slew repair slowed paths that global route had judged.** ``signoff-11``'s first extraction had 13 pins over their slew limit. The ECO's ``repair_design`` with its 10% margin repaired every net within the margin, and cut the load of slow nets by sizing the cells on them down: 44 cells were resized in the first round, among them ``rebuffer8666`` (INVx13 to INVx1), ``rebuffer2515`` and ``rebuffer2517`` (CKINVDCx20 to INVx2 and INVx1) and 15 BUFx3 and BUFx4 to BUFx2, and 41 buffers were added. ``rebuffer8666`` drives the drain's skid registers behind ``m_axis_tready``, which read +271.6 ps at global route and +132.1 ps at sign-off.

Top trials
----------

Trial A keeps every cell but the drivers of the nets over a limit during the ECO's slew repair. Trial B adds a global-route stage that repairs setup alone. Trial C adds an ECO whose slew repair may change only the nets over a limit (every other net kept as well), and whose hold repair mends the ends that miss and pads none that meet hold. Trial C is the flow of commit ``9558489``.

================================== ============ ============ ============ ============
Figure                             ``signoff-11`` A            B            C
================================== ============ ============ ============ ============
ECO rounds                         2            1            2            2
Sign-off setup at SS               +92.1 ps     +91.9 ps     +105.5 ps    +124.8 ps
Sign-off hold at FF                +18.9 ps     +18.9 ps     +17.7 ps     +16.9 ps
Placement lost (margin 60 ps)      62.7 ps      62.9 ps      49.3 ps      30.0 ps
Tree lost (margin 40 ps)           61.2 ps      61.5 ps      47.8 ps      28.5 ps
Global route lost (margin 25 ps)   8.8 ps       9.0 ps       -4.7 ps      -24.0 ps
Routed lost (margin 10 ps)         -10.5 ps     -10.4 ps     -10.9 ps     -20.9 ps
Endpoints over 25 ps               71 of 157    55 of 147    45 of 156    53 of 157
Largest endpoint difference        146.0 ps     129.4 ps     150.3 ps     129.7 ps
Top placed cells                   70,420       70,419       70,135       70,031
================================== ============ ============ ============ ============

In trial B the stage's setup repair still inserted 53 buffers that the router counts as hold buffers, and global route's worst hold read -0.9 ps. Sign-off's extraction of B had its hold at +14.9 ps before the ECO, whose repair then padded 39 ends that met hold, for coupling and variation that sign-off does not time (69 buffers); its slew repair buffered ``rebuffer8666``'s net with a BUFx2 (154 ps), so B's worst setup paths were again the skid paths. In trial C the ECO's first round changed the 12 nets over a limit (11 drivers resized, 12 buffers) and routed 26 nets again; the second mended ``u_lane_2/hrsp_data[40]`` (0.3225 ns against 0.3194 ns), which the first round's wires had pushed over, and the third round's extraction passed.

What trial C leaves
-------------------

Compared as the endpoint check does (the worst 100 of each side), trial C's misses are 23 skid data and 11 skid keep registers of the drain, read on average 88 ps better at global route than at sign-off, the drain's outputs ``m_axis_tdata`` and ``m_axis_tkeep``, read about 100 to 130 ps worse, and single endpoints of the crossbar and of lanes 2 and 5. On ``u_drain.skid_data_q[44]`` (+271.1 ps at global route, +176.5 ps at sign-off, by the same probe on both) the capture clock is 36.3 ps late at global route (the drain's branch above). The skid registers' fanout net ``net8666`` has 45 um of M6 in its global route, and the router, which keeps it on M2-M3 (the pair of 78% of its global route), laid it on M2 and M3 alone: the slew at ``_078692_/B1`` is 107 ps at global route and 222 ps at sign-off, and ``_078692_`` takes 148 ps against 76 ps. That cell's own net (``_038274_``, 16 um, under the 20 um from which nets keep their pair) went from M3 in the global route to M5 and reads 4.4 fF against 2.9 fF. The outputs' launch clock is 40 ps late at global route (``u_drain.m_axis_tkeep[15]``); the rest of their difference was not split. None of these was mended here.

The top's placed cells fell to 70,031, still over 1.30 times (69,734). Of the tree stage's 1,240 hold buffers, most serve the input ports of the parser, whose registers the tree clocks about 65 ps after the registers' mean (``u_parser.port_data_q[56]`` missed hold by 72.2 ps before the repair); that was not changed.

Lane trial
----------

The lane's endpoint check failed 3 of 111 endpoints, up to 29.1 ps, all read slower at global route. On the nets of the paths to the 150 worst endpoints at global route, the global-route capacitance is 8.5% over the extraction in sum (median 15%), against -0.11% for all of the lane's nets: the least-squares fit of the lane's rows lets the long nets decide. Trial L1 fitted the rows on each net's error relative to its load (wire and pins), measured on ``signoff-11``'s lane (M2 0.1515, M3 0.1398, M4 0.1498, M5 0.1413, M6 0.1433 fF/um, against 0.1866, 0.1447, 0.1460, 0.1465, 0.1414), and rebuilt the lane with them at 8 threads. Its sign-off slack run read +107.0 ps and +17.5 ps; every stage kept its margin; the wire capacitance at global route read -3.90% against -0.11%; and the endpoint check still failed, 1 of 138 over 25 ps (``u_copy.pending_data[0]``, 28.0 ps slower at global route), with the copy unit's ``tail[*][42]`` registers now read 23 to 24 ps faster. The errors on the critical paths are spread over some thirty stages each, both ways, so the rows were not taken and the lane stays release 1.6's.
