Run top-floorplan-1
===================

The top's netlist of run ``top-rtl-1`` (53,466 cells), with the routed lane's views, placed and globally routed on four floorplans before the clock tree. Each trial ran in a build folder of its own, with four threads::

    make TOP=build/top/x3 TOP_NETLIST=... TOP_LANE_LEF=... TOP_THREADS=4 \
      TOP_FLOORPLAN_ARGS="--spine 60.48 --spine-right 30.24 --regions csr,drain,parser" top-groute

``top-groute`` routes the placed database with ``flow/top/global_route.tcl`` (M2 to M7 at an adjustment of 0.25) and reports the router's congestion and the slack at SS on the global route's parasitics.

Results
-------

====================== ============ ============= ============== ============== ================ ==========
Spine, left and right  Crossbar     Die height    Tightest gcell Die above 100% Overflowing edges WNS
====================== ============ ============= ============== ============== ================ ==========
60.48 and 30.24 um     No region    713.88 um     138%           0.8%           17,192           +20.6 ps
90.72 and 45.36 um     No region    744.12 um     106%           0.0%           1,619            +111.2 ps
120.96 and 60.48 um    No region    774.36 um     105%           0.0%           470              +122.7 ps
120.96 and 60.48 um    Region       774.36 um     1,591%         5.3%           655,404          -491.6 ps
====================== ============ ============= ============== ============== ================ ==========

Total wirelength fell from 3.33 m with the crossbar's region to 1.69 m without it, on the same floorplan.

Diagnosis
---------

The crossbar's region was the main cause of the overflow of run ``top-rtl-1``. As a fence around the inner corner it held the crossbar's registers, while its 40,000 gates were placed outside it, and every lane's traffic had to pass the region's edges twice. Without a region, placement puts each lane's input queue and check near that lane's port and each bank's arbitration near its lane, and wirelength halves.

The spine of the plan (60 um left of the corner and 30 um under the notch) still overflowed at the inner corner, where the right column's 940 signals and the crossbar's own wiring meet in 30 um. The plan's figure of 32 signals per um of spine is about twice what the router found. Doubling both parts left the tightest gcell at 105%, just below the spine above ``u_lane_2``'s pins, with 470 edges over capacity, which detailed routing can absorb. The floorplan generator now takes 120.96 and 60.48 um and gives no region to the crossbar and the arbiter; the control registers, the drain and the parser keep theirs.

Figures before and after: tightest gcell 835% (run ``top-rtl-1``) to 105%; die 540.216 by 713.88 um to 540.216 by 774.36 um; utilization of the L 70.6% to 65.1% (cells of the synthesized netlist and the lanes).
