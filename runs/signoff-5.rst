Clean sign-off for release 1.3, run signoff-5
=============================================

This run builds both levels from a clean checkout of commit ``33c57ba`` with an empty build folder. Beside all that ``signoff-4`` built (record ``signoff-4``), that commit acts on the three causes of the top's cell growth that record ``top-cells-1`` named (record ``top-cells-2``):

* The top's placement, its repair and its tree stage price wires with the top's own rows, taken from the layer split of its routed nets of 50 um and more in ``signoff-4`` (0.0164 kohm/um and 0.156 fF/um, record ``placement-rc-1``). The lane keeps the table's rows.
* The bus plan keeps and spaces only the far-lane bit segments that rise over a lane, since with fewer buffers the spaced segments along the channel between the far and near lanes shorted on M6.
* The top's scan chain is stitched again on the fixed tree by clock arrival, with each clock's flops in one run (record ``scan-order-1``, review finding I14).
* The tree is asked for each lane's clock pin 15 ps ahead, and the tree stage holds every lane within 44 ps of the top's mean (records ``clock-plan-2`` and ``clock-plan-3``, I10). Global route and the final report take the port budgets' reference again on their own parasitics (I11). ``ctl_clk``'s drift allowances are those measured on ``signoff-4`` (I13).
* The units' regions were tried from the data flow and not taken (record ``unit-regions-1``, I15), so the floorplan is that of release 1.2.

The command::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

It started at 14:47 UTC. The flow of both levels to GDS took the first 15 minutes. The top's extraction failed the electrical check on one pin (``slew/func/SS: 1 pins over; worst rebuffer16758/A 0.33 ns (at most 0.32)``), so the ECO ran: it widened one net (``net489``) and routed 57 nets again. The lane ended in SIGNOFF PASS at 15:45. The top's sign-off then stopped at 15:55 because the disk was full (``Write error on file: .../drc//window508.gds (errno=28)``, in the DRC deck). Once trial builds had been deleted, the top's sign-off was run again in the same build with the command of its make rule, from 16:00 to 17:10, and then the own checks (``make own-checks``)::

    signoff run signoff/lzd_top.toml -j 10 --out build/signoff/lzd_top --record

No input of the build changed between the two attempts, and the lane's sign-off and the top's layout were not made again. Both levels end in SIGNOFF PASS, and one own check fails:

.. code-block:: text

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, faults, record
    own checks: 14 run, failed: check-endpoints-top

The figures that ``--record`` wrote into ``runs/signoff.csv`` are committed as ``f690fb3``, which changes no other file and is release 1.3 (record ``release-1.3``).

Figures
-------

=========================================== ========================= ========================= ===============
Figure                                      ``signoff-4``             ``signoff-5``             Limit
=========================================== ========================= ========================= ===============
Lane setup, func SS                         +95.3 ps                  +95.3 ps                  at least 0
Lane hold, FF                               +17.0 ps                  +17.0 ps                  at least 0
Top setup, func SS                          +145.4 ps                 +101.3 ps                 at least 0
Top hold, FF                                +18.1 ps                  +18.6 ps                  at least 0
Top shift mode, setup and hold              +607.6 ps, +18.1 ps       +608.2 ps, +18.6 ps       at least 0
Flat worst check                            +17.0 ps hold             +17.0 ps hold             at least 0
ctl_clk from clk's mean, SS and FF          +52.7 ps, +15.5 ps        +5.7 ps, -11.3 ps         62.5 ps
Lanes from clk's mean, SS                   -4.0 to +27.6 ps          -24.9 to +14.8 ps         62.5 ps
Lanes from clk's mean, FF                   -3.3 to +24.7 ps          -15.7 to +18.5 ps         62.5 ps
Top registers' mean arrival, SS and FF      390.4 ps, 243.9 ps        477.3 ps, 292.7 ps        none
IR drop, lane and top                       0.292%, 1.27%             0.292%, 1.27%             1% and 2%
Placed cells, lane and top                  29,786, 79,358            29,786, 67,430            none
Top's own cell area                         10,476.0 um2              9,427.9 um2               none
Top wire length                             1.518 m                   1.430 m                   none
Wire capacitance, lane and top              -0.92%, -0.94%            -0.92%, -1.90%            5%
Lane endpoints, largest and mean            19.3 ps, 3.6 ps           19.3 ps, 3.6 ps           25 ps
Top endpoints over 25 ps                    11 of 128                 32 of 128                 none
Top endpoints, largest and mean             53.4 ps, 12.9 ps          54.5 ps, 17.5 ps          25 ps
SLVT share, lane and top                    3.4%, 6.4%                3.4%, 4.7%                35%
=========================================== ========================= ========================= ===============

The lane's files did not change, and its 94 figures of sign-off other than the bench's run time equal those of ``signoff-4``. The top's worst path at sign-off runs from ``u_lane_2`` to ``u_parser.ready_q`` (+101.3 ps). Setup fell by 44 ps because the tree of ``clk`` now ends 87 ps later at SS (the lanes' lead is built as skew against a tree that the builder balances later, record ``clock-plan-3``), and the 5% of on-chip variation grows with it. No setup or hold margin, uncertainty, derate, slew, capacitance or fanout limit was changed.

Stage slack, as the own check reads it (slack lost is the stage's slack less sign-off's):

======= ================ ================ ================ ================ ==========
Stage   Slack, signoff-4 Lost, signoff-4  Slack, this run  Lost, this run   Margin
======= ================ ================ ================ ================ ==========
place   138.2 ps         -7.2 ps          129.7 ps         28.4 ps          60 ps
cts     103.9 ps         -41.5 ps         107.8 ps         6.5 ps           40 ps
groute  132.2 ps         -13.2 ps         106.9 ps         5.6 ps           25 ps
route   127.0 ps         -18.4 ps         84.3 ps          -17.0 ps         10 ps
======= ================ ================ ================ ================ ==========

The lane's stages are as in ``signoff-4`` (lost -30.1, -13.4, +1.8 and -4.9 ps).

Cells, clocks and scan
----------------------

The top places 67,430 cells, taps and fill aside, 1.261 times its 53,471 synthesized cells (record ``top-cells-2`` gives them by stage and kind). The tree stage printed::

    clock tree: 1 delay buffers at the root of ctl_clk, which then arrives 6.2 ps from clk at SS and -11.0 ps at FF, 11.2 ps at most once routed
    lane clocks: 0 delay buffers on the lanes' clock pins, every lane within 44 ps at SS and FF
    scan order: 13234 top flops on 786 leaves, 299 hops between leaves clocked late by more than 0 ps (was 2972), 25597 um of hops (was 53400 um), 2 hops between clocks (was 18), 115 buffers dropped

The lanes read -16.4 to +17.2 ps at the tree stage and -21.1 to +9.5 ps in the final report at SS, and sign-off's clock-level check gives -24.9 to +14.8 ps. The change from the tree stage to sign-off reached -23.5 ps at SS (``u_lane_7``, +15.9 to -7.6 ps), more than the 18.4 ps that the lanes' target of 44 ps allows for, so the target rests on too small an allowance. Every lane stayed within the limit with 37 ps to spare, and the final report read each lane within 9 ps of sign-off. ``ctl_clk`` came out at +5.7 ps at SS, against +6.2 ps expected at the tree stage. The port budgets' reference lay within 2 ps of the top registers' mean at every stage that took it: ``u_arbiter.dsp_unpacked[71]`` on the finished tree (-1.3 ps at SS), ``u_xbar.response_out_valid_q[5]`` at global route (-0.9 ps), ``u_drain.error_code_q[2]`` in the ECO on sign-off's extraction (+1.5 ps) and ``u_drain.desc_entry_q[13][0]`` in the final report (+1.5 ps).

The chain keeps its length and ends: the scan shift check passed on the routed netlists (``65627 bits came out of scan_out straight after exactly 65563 cycles``), and sign-off timed the shift mode at SS, TT and FF with +608.2 ps of setup and +18.6 ps of hold. Of the top's 1,397 hold buffers, 370 feed scan inputs, against 2,348 of 3,600 in ``signoff-4``.

Detailed routing left 23,522 violations after its first pass and none after its second (39,337 and 14,465 in ``signoff-4``). Global route ended with 523 gcell edges over the adjusted capacity by 534 tracks, all with free tracks (1,013 edges by 1,031 tracks in ``signoff-4``).

The top's endpoints
-------------------

``make -f checks/checks.mk split-endpoints-top`` on this layout:

.. code-block:: text

    endpoints: 128, 0 absent; extracted slack against sign-off's: largest difference 8.9 ps, median 0.4 ps
    clock at global route less extracted: launch median -1.4 ps (from -5.1 to +7.1), capture median -0.3 ps (from -3.9 to +6.0), clock part of slack median -0.2 ps (from -6.5 to +11.0)
    endpoints over 25 ps in the session: 32
    density        15   401.7
    layer           6   326.8
    length          4   253.1
    cell and slew   7   237.5

=================================== ========================================== ==========================================
Split                               ``signoff-4``                              ``signoff-5``
=================================== ========================================== ==========================================
Own check: over 25 ps, largest      11 of 128, 53.4 ps                         32 of 128, 54.5 ps
Misses in the split's session       4                                          32
Clock part of slack                 -3.6 to +3.7 ps                            -6.5 to +11.0 ps
Leading class of the misses         layer 2, density 1, cell and slew 1        density 15, cell and slew 7, layer 6, length 4
Largest net                         ``_053527_`` -17.3 ps (M4 routed)          ``net17669`` -18.3 ps (M6 and M7 routed)
Sign of the largest differences     both                                       mostly global route slow
=================================== ========================================== ==========================================

The largest difference is ``u_drain.m_axis_tdata[70]``, 54.4 ps faster at global route on its data path with no net over 16.3 ps. Most of the others are slower at global route: the drain's ``rows_q`` registers (up to 53.7 ps, through nets that global route puts on M2, M4 and M6 and the router lays on M4 or M6 alone) and the crossbar's ``response_out_data_q[*][43]`` bits, which share ``net6465``, estimated at 32 um on M2 and M3 and routed in 23 um (-17.1 ps in each). The rows of record ``top-cells-2`` removed the buffers that split many of these paths, so more of each path is one longer net whose layers global route and the router choose differently. The target stays open, on the pending list with this split.

Not run
-------

The DRC deck ran on sampled windows, as sign-off samples them. The power and IR-drop figures rest on the SRAM's typical view and the specified 1.5 mW a macro. The top's sign-off was run twice in one build, as told above, and the first attempt's partial results were overwritten.
