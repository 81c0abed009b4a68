Run top-final-1
===============

The top's RTL at RTL freeze taken to GDS on the floorplan of run ``top-floorplan-1`` (spine of 120.96 and 60.48 um, no region for the crossbar and the arbiter), with the lower metals kept out of the gaps between lane columns, and the routed lane of the same RTL (``make lane-final lane-views``, outline 166.374 by 147.96 um). It was made with::

    make top-final
    signoff run signoff/lzd_top.toml -j 4 --only parasitics,electrical,slack --out build/signoff/lzd_top-extraction

Electrical passed on the routed top, so no ECO was needed (``make signoff`` runs the ECO stage only when it fails).

Flow
----

=================================== ================================================
Stage                               Result
=================================== ================================================
Synthesis                           53,608 cells, 13,239 registers, 10 clock gates
Clock tree, flow's timing           +131.3 ps setup, +20.0 ps hold
Global route                        564 overflowing edges, tightest gcell 104%, 0.0% of the die over capacity
Detailed route                      0 violations
Final, flow's timing                +79.7 ps setup at SS
Placed cells                        83,351, without taps, fill and decaps
=================================== ================================================

Sign-off on the routed top: setup +122.7 ps at SS, hold +17.3 ps, every slew, load and slack item passing in both modes.

How the layout got here
-----------------------

The first route on the new floorplan (lane views of an older lane) routed with no violation and +115.1 ps of sign-off setup, but two pins failed the slew limit (419 and 379 ps against 320 ps at SS), the structure check found 35 unread AXI4-Lite inputs, and the size check failed. The unread inputs are address bits 1:0 of word-aligned registers and data and strobe bits that no register holds, now listed with their reason. The ECO stage mended one slew by a buffer and widened the other net, but the net from that buffer still read 382 ps: it ran 155 um up the gap between the second and third lane columns on M3, where no row gives a repeater a place, and the router tapered the wide rule along the whole run. Keeping M2 to M6 out of the gaps beside the lanes sends such routes onto M7 over the near lanes, as the specification plans, and the slews passed without an ECO; global routing went from 1,555 to 524 overflowing edges.

A gate-level simulation in the lane's whole sign-off then failed the registers run from two random start states (a counter read five cycles old). The fix in the control registers (the copy phase taken from the control clock) changed the top's RTL, and this run is the top rebuilt from it.
