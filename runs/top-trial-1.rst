Run top-trial-1
===============

The first run of the top from placement to the GDS, on the stand-in netlist of the floorplan's runs (the crossbar and the ordering arbiter as registers fed by their inputs), with the routed lane's views. It is a trial of the back end and no layout of the design. It was made in a build folder of its own, with a copy of the lane's views written by ``flow/lane/views.tcl`` from the routed lane that stood in ``build/lane/`` before run ``lane-rc-3``::

    make TOP=build/top/standin TOP_NETLIST=<stand-in netlist> TOP_LANE_LEF=... top-final
    signoff run <copy of signoff/lzd_top.toml with build = "build/top/standin"> --only layout,timing,decks -j 8
    make TOP=build/top/standin ... TOP_ECO=1 TOP_ECO_SIGNOFF=build/signoff/top_standin top-final

Causes and fixes
----------------

The first clock tree had up to 84 ps of slew at SS on register clock pins, against the kit's limit of 60 ps at TT. The unit regions are fences, so the tree builder could put no leaf buffer inside them, and leaves stood up to 40 um from their registers. The regions are now released while the tree is built and restored with the tree's cells. A lane fed across 75 um of channel reached 82 ps, and its feed buffer is now moved beside the pin. The x2 and x3 clock buffers, which left leaves at 61 ps, are no longer used at the top.

Global routing overflowed 9,734 gcell edges, because the router's own repair of nets that may be disturbed by their neighbours buffered 7,526 nets into and over the lanes. With that repair turned off from the floorplan on, the global route was left with 1,652 edges over the cut capacity and none over the real capacity.

The first detailed route left 592 markers, a short and an end-of-line fault at every stream pin on the notch edges, where the pins abut the DMA quarter's blockage. Pulled back by one track, the blockage left 296 spacing faults at the wide pins, and by two tracks none.

Sign-off's placement check stopped with a vector range error in OpenROAD's ``check_placement`` on the unit regions, which the final step now drops. ``scan_en`` is left untimed in the flow: the lanes' models ask for it within 95 ps of the clock edge, which it missed by up to 1 ns, and at hold repair it would be padded by the whole tree latency.

Figures
-------

================================== ========================================= ======================================
Figure                             Flow                                      Sign-off
================================== ========================================= ======================================
Setup, placement (ideal clocks)    +180.6 ps
Setup and hold after the tree      +129.3 ps, +20.0 ps
Setup and hold at global route     +128.8 ps, +19.8 ps
Setup and hold, final              +66.7 ps, +17.1 ps                        +110.3 ps, +17.1 ps
Hold buffers                       888 and 1,163
Worst clock-pin slew at SS         37.8 ps
ctl_clk against clk at SS          +4.3 ps, 17 delay buffers
Global route over the cut capacity 1,652 edges, none over the real capacity
Router markers                     0
DRC                                                                          Stock rules only, 792 of 3,960 windows
Cells, final                       35,392 cells of 5,034 um², 69.9% of the L
================================== ========================================= ======================================

The sign-off run (layout, timing and decks groups) ended:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed, 155 s
            fail slew/func/SS: 2 pins over; worst load_slew18619/A 0.3751 ns (at most 0.32), load_slew16513/A 0.3658 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 156 s
    ERROR power        0 of 1 items passed, 312 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL at 75037000 ps, cycle 60029: workload: no progress for 60000 cycles ...
    PASS  lvs          7 of 7 items passed, 774 s
    PASS  routing      6 of 6 items passed, 831 s
    PASS  drc          3 of 3 items passed, 3827 s
            note: 679538 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL lzd_top_standin (not signed off): 13 passed; failed: power, ir, electrical; not applicable: antenna

The two slow pins end nets of about 155 um that run from the spine down the channel between the second and third lane columns, where no row gives a repeater a place. ``flow/top/eco.tcl``, timed on sign-off's extraction, found them at the same slews, could only resize their drivers, and gave the two nets the technology's wide widths. Sign-off's slack, electrical, clock and routing checks then passed, with the same setup and hold slack.

Against sign-off, placement lost 70.3 ps of setup (margin 60 ps), the clock tree stage 19.0 ps (40 ps) and global route 18.5 ps (25 ps).

Not checked
-----------

The power and drop checks, which need the workload on the real netlist, the logic group, which compares with the RTL, and DRC and LVS after the ECO. The project's own checks were not run on this trial.
