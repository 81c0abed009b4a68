Clean build for release 1.5, run signoff-7
==========================================

This run builds both levels from the RTL for release 1.5, from a clean checkout with an empty build folder. It carries three changes from release 1.4: the top builds ``u_lane_6`` and ``u_lane_7`` only when LANES asks for them, the control registers' CLEAR clears ERROR in the RTL (ECO 1 of release 1.4), and the lane's constraints derate the SRAM to SS and FF by the kit's corner spread (delays 1.60 late and 0.67 early, setup check 1.52). The command, started at 11:39 UTC on commit ``495eed2``::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

At 11:41, while the lane was being laid out, the checkout was moved to commit ``684f443``, which adds the top's second fault entry and a unit test and changes nothing that the layout reads. The run ended at 12:28 with exit 2.

Result
------

The lane's sign-off failed one check, and the top's sign-off did not start, since it needs the lane's passing run::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 24625 (at most 24620)
    SIGNOFF FAIL lzd_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The lane's floorplan generator sized the core from each synthesis at 52% utilization. Under the new derate, synthesis gave 25,764 cells (25,838 in release 1.4) with an area that put the core one site wider, 164.27 by 145.80 um, and the die at 166.428 by 147.96 um against the 166.374 by 147.96 um of the RTL freeze::

    floorplan: cells 3547 um2 synthesized, 4022 um2 with scan flops, SRAMs 8427 um2, core 164.27 x 145.80 um (23950 um2 at 52.0%)

The generator now takes the frozen core from the flow (``LANE_CORE``, commit ``ccbfdca``), and run ``signoff-8`` builds again from a clean folder. Every other check of the lane passed, with setup +92.8 ps at SS and hold +16.5 ps at FF. The top was built and extracted on this lane (its electrical and parasitics checks passed), and its sign-off was not run. The own checks that read the top's sign-off failed for want of it and are not results.

The lane's sign-off wrote its figures to ``runs/signoff.csv`` in the build's checkout. They are not committed.
