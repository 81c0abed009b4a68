Run top-rtl-1
=============

The top's RTL, with the crossbar and the ordering arbiter as committed in "Top units: crossbar fixes", taken through the top's flow with the routed lane's views. Global routing failed in the floorplan of the specification and in two changed floorplans, so no layout of the top exists yet. The runs used a copy of the lane's views, written by ``flow/lane/views.tcl`` from the routed lane that stood in ``build/lane/`` before run ``lane-rc-3``, because the lane was being rebuilt at the time, and build folders of their own::

    make TOP=build/top/rtltry2 TOP_NETLIST=build/top/rtltry2/synth/lzd_top.v TOP_LANE_LEF=... top-grt
    make TOP=build/top/rtltry3 ... TOP_FLOORPLAN_ARGS="--spine 90.72 --region-density 0.08" top-grt

The netlist is that of ``make top-synth``: 53,466 cells, of which 13,238 are registers, and 3.15 times the plan's estimate of 17,000 for the top. Synthesis met the clock by 1 ps on its own estimate of the layout.

Attempts
--------

===================================================== ========== ========= ============== ==============
Floorplan                                             Setup, CTS Hold, CTS Tightest gcell Die above 100%
===================================================== ========== ========= ============== ==============
As specified, 60.48 um spine, regions at 0.12         +5.7 ps    +19.5 ps  835%           7.0%
Spine of 90.72 um, regions at 0.08                    -90.3 ps   +4.2 ps   855%           5.9%
All crossbar logic in its region, 248 um wide, at 0.3 -380.0 ps  +1.9 ps   1,220%         3.9%
===================================================== ========== ========= ============== ==============

Setup and hold are the flow's own, at SS and FF, after the clock tree stage's repair towards its margins of 40 ps for setup and 20 ps for hold. The last two columns are the global router's figures for what detailed routing can fill. Global routing stops the flow when gcells are left over capacity, so no stage after it ran.

Cause
-----

In the specified floorplan the overflow lies in two places. Along the left edge of the crossbar's region (x 135 to 165 um, y 315 to 375 um) the horizontal demand is up to 80 tracks against 18 to 21. In the bottom of the parser's strip (x 195 to 270 um, y 390 to 420 um) the vertical demand is the worst, and 2,540 of the 3,000 nets through it belong to the crossbar and the arbiter, not to the parser. Synthesis names only the registers after their unit, so the regions hold the 13,238 registers, while the 40,000 gates between them belong to no region. The regions are fences, so placement put that logic outside them, into the strip above the spine and along the region's left edge.

The crossbar with its logic needs about 5,800 um² of cells before scan and repair, against 3,100 um² for its registers alone, for which the specification's spine (60 um high, with the crossbar around the inner corner) was sized. A taller spine left the strip's congestion as it was. Giving the region all of its logic, by connectivity, moved the overflow to the inner corner and lengthened the crossbar's paths across a region 248 um wide, so setup failed by 380 ps.

What follows
------------

The crossbar does not fit the floorplan of the specification, and the change that it needs (the spine's height and the crossbar's place, or a crossbar split next to the lanes' ports) changes the plan, so it takes the plan's review before the flow is changed. ``flow/top/floorplan.py`` is left as it was. The routed top of record ``top-trial-1`` carries a stand-in for the crossbar and is no layout of the design.

An earlier run on the crossbar before those fixes (61,627 cells) failed global routing in the same way (1,055% at the tightest gcell, 7.7% of the die above capacity).

Not run: the detailed route, the final layout and every sign-off check of the top on its RTL.
