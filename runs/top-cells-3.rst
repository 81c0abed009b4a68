Run top-cells-3
===============

Release 1.5's top (run ``signoff-8``) placed 71,124 cells from 53,642 synthesized cells, 1.33 times, over the top's target of 1.30; releases 1.3 and 1.4 placed 67,430 (1.26). This record splits the growth by stage and kind, as record ``top-cells-2`` did, finds its cause, and holds the top trials that looked for a mend. None of them was taken, so the top's flow in release 1.6 is release 1.5's. The cell counts come from ``flow/cell_growth.tcl`` on each build's stage databases, taps and fill aside, and the slacks from the stage records (setup at SS in the func mode).

Growth by stage and kind
------------------------

============================================ ================= ================= =================
Top, cells added after synthesis             ``signoff-5``     ``signoff-7``     ``signoff-8``
                                             (1.3 and 1.4)     (RTL of 1.5)      (1.5)
============================================ ================= ================= =================
Synthesized cells removed or remapped        -828              -2,746            -1,752
Port buffers                                 363               361               363
Slew, load and fanout buffers                1,604             1,577             2,485
Rebuffering                                  10,400            10,342            12,490
Rewritten logic                              0                 1,852             1,311
Hold buffers                                 1,397             1,264             1,585
Clock tree cells                             1,021             951               998
Placed cells                                 67,430            67,245            71,124
Over synthesized                             1.26              1.25              1.33
============================================ ================= ================= =================

In ``signoff-8``, global placement added 13,806 rebuffers (``3_3_place_gp.odb``), repair added 1,943 slew and load buffers, and detailed placement's repair removed 1,232 rebuffers and 1,108 synthesized cells and wrote 1,311 cells anew, for 68,036 cells after placement. The tree stage added 1,464 hold buffers and 998 tree cells and removed 84 rebuffers, and global route added 544 slew buffers and 115 hold buffers. Release 1.5's RTL changes added 171 synthesized cells.

The lane's timing views did not cause it. Views written from ``signoff-8``'s routed lane with release 1.4's SRAM derate have the same arcs at every port, to the picosecond, as the release's own views.

Cause
-----

``signoff-7`` and ``signoff-8`` have the same RTL and constraints and differ in the tree stage's repair. Both found no setup violation and ran their rounds. ``signoff-7``'s removed 2,718 buffers, resized 9,529 cells and inserted 791 buffers, and was kept (+95.1 ps before, +126.5 ps after). ``signoff-8``'s removed 4,511 buffers and resized 26,976 cells, and was taken back because its slack, timed in full, ended below its start::

    [INFO RSZ-9930] The repair is taken back (WNS 111.976, TNS 0.0, area -3.0%): timed in full, it ended worse than it began.

The top stood about 100 ps over the stage's margin either way, so whether some 4,000 cells left it depended on that one accept or take-back. The buffers that such a repair removes come from timing-driven global placement, which buffers and sizes the netlist as it places and keeps that (``-keep_resize_below_overflow``, default 1), for paths that then read over +160 ps at placement against the 60 ps margin.

Trials
------

Each trial ran the top's flow from ``signoff-8``'s floorplan, placement to global route at 8 threads (trial A at 4, trials G to J at 6) and detailed route at 6, on the lane views named: ``signoff-8``'s, or those of lane trials 6 and 7 of record ``lane-correlation-1``. Trial 7's lane is release 1.6's flow, with a tree whose insertion delay (137 ps at SS) matches ``signoff-8``'s; trial 6's lane had 146 leaves and 172 to 175 ps. The routed trials were timed by ``signoff run signoff/lzd_top.toml --only slack`` without the extraction ECO, and compared by the top's endpoint check.

=================================================== ======= ========= ======= ======= ========= ====== ==========================
Trial                                               Views   Placement Tree    Global  Cells at  Over   Sign-off, endpoints over
                                                            (ps)      (ps)    route   global    synth. 25 ps
                                                                              (ps)    route
=================================================== ======= ========= ======= ======= ========= ====== ==========================
``signoff-8``                                       1.5     +162.2    +155.0  +144.7  71,090    1.33   +138.8, 0 of 119
A: slack spent for area in every stage              1.5     +93.4     +94.1   +57.2   67,267    1.25   not routed
B: slack spent at placement only                    1.5     +93.4     +95.2   +164.2  67,155    1.25   +162.3, 2 of 158 (25.7)
C: as B                                             6       +112.8    +77.8   +163.7  71,318    1.33   +163.5, 15 of 130 (77.2)
D: placement keeps no buffering of its own          6       +163.0    +138.2  +89.5   65,617    1.22   not routed
E: D and B together                                 6       +104.1    +87.5   +148.8  65,460    1.22   +139.7, 98 of 173 (48.7)
F: as E                                             7       +96.5     +93.2   +146.3  65,629    1.22   +142.4, 7 of 133 (82.9)
G: B and a recovery of spare slack after placement  7       +113.6    +93.2   +104.9  70,797    1.32   not routed
H: G without B                                      7       +147.4    +117.1  not run 69,470*   1.30*  not routed
I: E with a slew margin of 50% in repair            7       +106.7    +80.7   +150.3  67,351    1.26   +140.4, 16 of 163 (33.9)
J: D with a slew margin of 50% in repair            7       +150.0    +131.0  failed  66,409*   1.24*  global route congested
=================================================== ======= ========= ======= ======= ========= ====== ==========================

\* after the tree stage.

What they showed:

* Slack spent for area (``set_opt_config -spend_slack 1``) during placement alone did not make the count steady: in trial B detailed placement's repair removed 5,116 buffers, and in trial C, on another lane, it took its buffering step back and removed none. A recovery of spare slack after the placement repair (``repair_timing -recover_power 100``, trials G and H) changed nothing.
* Placement that keeps no buffering of its own (``GPL_KEEP_OVERFLOW = 0``, trials D to F) gave 65,500 to 65,600 cells every time. The repairs then buffered the long nets for slew alone, with chains of weak buffers: the worst endpoint of trial F, ``u_arbiter.dsp_packed[55]``, runs from the parser through seven ``load_slew`` buffers of x2 to x5 with slews of 114 to 238 ps, and its nets read up to 10 fF apart between global route and extraction, 82.9 ps on the endpoint. The top's endpoint check, which release 1.5 passed, failed in every routed trial of this kind. With a slew margin of 50% (trials I and J) the check still failed, and without spent slack global route ended congested.

Release 1.6 keeps release 1.5's top flow. Its count depends on whether the repairs after placement keep their buffer removal, as in ``signoff-7`` and ``signoff-8``, and record ``signoff-9`` gives the release run's figure.
