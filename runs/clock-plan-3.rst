Lanes' clock lead at the tree, run clock-plan-3
===============================================

With the top's own wire rows at placement (record ``placement-rc-1``) and the scan order by clock arrival (record ``scan-order-1``), the top's tree stage read every lane late against the top registers' mean on ``clk``, and the lane rule of record ``clock-plan-2`` stopped the build:

::

    lane clocks: tree u_lane_2 from clk's top mean +46.6 ps at SS and +36.8 ps at FF (pin 246.4 and 164.7 ps, insertion 167.8 and 100.5 ps)
    Error: cts.tcl, 90 lane clocks: u_lane_2 registers are clocked +46.6 ps at SS and +36.8 ps at FF from the top registers' mean, outside the target of 44.0 ps

A delay cannot bring a late lane back. The tree builder reads each lane's insertion delay from the ``max_clock_tree_path`` arc of its timing view and balances the lanes' clock pins with it, but the lanes still landed 20 to 47 ps after the top's mean at SS. The top's tree stage now sets a latency of ``-LZD_LANE_CLOCK_LEAD`` on each lane's clock pin before the tree is built, and the tree builder builds that latency as skew and removes it (``tools/README.rst`` names the option). The tree stage's check of each lane against its 44 ps target stays as before, with delay buffers for an early lane and a stop for a late one.

Trials
------

Each trial ran the top's tree stage at 4 threads on the same placed database (the integration of the top's wire rows, the scan order and the port budget and lane rules), with the lane rule's stop lifted to read every lane:

=========== ============================ ============================ ==========================
Lane lead   Lanes from the mean, SS      Lanes from the mean, FF      Tree latency of ``clk``
=========== ============================ ============================ ==========================
None        +19.8 to +46.6 ps            +9.7 to +36.8 ps             213.3 to 397.3 ps
15 ps       -16.4 to +17.2 ps            -10.2 to +22.6 ps            294.2 to 510.2 ps
25 ps       -26.0 to +6.1 ps             -16.4 to +19.8 ps            291.7 to 511.2 ps
35 ps       -39.5 to -25.0 ps            -27.0 to -8.9 ps             316.8 to 542.0 ps
=========== ============================ ============================ ==========================

The lead is taken at 15 ps, which puts the lanes' middle nearest the mean at both corners. With the option the builder also delays the whole tree of ``clk`` by about 80 to 110 ps, since it holds the lanes' pins to their asked skew against a tree that it then balances later (``[INFO CTS-0957] A tree is built to end up to 338 ps later than it could``). The lanes' offsets do not scale with the lead (15 ps moved their middle by about 34 ps, the next 10 ps by 14 ps), so the lead is a setting of this tree and must be checked again when the tree changes. The tree stage's lane check does that in every build.

With the lead of 15 ps the tree stage added 1,213 hold buffers and read +113.6 ps of setup and +20.0 ps of hold after its repair.

What was not run
----------------

The trials stop at the tree stage. The release run's figures at global route, in the final report and at sign-off are in record ``release-1.3``. The effect of the later tree on clock power was not measured apart from the release run's power report.
