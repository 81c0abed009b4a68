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

Whole sign-off
--------------

The whole run of the top, after the lane's passing run lane-signoff-2, was made with::

    signoff run signoff/lzd_top.toml -j 12 --record --out build/signoff/lzd_top

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
            fail cells: 53542 cells (at most 51000), buffers and ties aside; 34000 planned [open: 53,396 cells at the top (at most 51,000, 1.5 times the planned 34,000): the crossbar's 64-bit write and re
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  crossings    4 of 4 items passed, 94 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 223 s
    PASS  grid         7 of 7 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 386 s
    PASS  electrical   13 of 13 items passed, 386 s
    PASS  slack        42 of 42 items passed, 389 s
    PASS  corners      11 of 11 items passed, 391 s
    PASS  macros       7 of 7 items passed, 550 s
    PASS  power        4 of 4 items passed, 793 s
    PASS  lvs          7 of 7 items passed, 913 s
    FAIL  gatesim      12 of 24 items passed, 993 s
    PASS  exceptions   3 of 3 items passed, 1192 s
    PASS  constrained  19 of 19 items passed, 1192 s
    PASS  clocks       16 of 16 items passed, 1193 s
    PASS  sdc          21 of 21 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1471 s
    PASS  routing      6 of 6 items passed, 2120 s
    PASS  mutants      2 of 2 items passed, 2555 s
    PASS  drc          3 of 3 items passed, 3982 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lzd_top (not signed off): 28 passed; failed: gatesim; open: size; not applicable: frozen, antenna, faults, record

Figures of the report::

    bench_output_bytes=1.6384e+05
    bench_input_bytes=64928
    bench_cycles=2.4356e+05
    bench_free_profile_output_bytes=32768
    bench_free_profile_cycles=3.3055e+05
    synth_cells=53608
    die_area_um2=4.1832e+05
    core_area_um2=4.1549e+05
    cell_area_um2=10805
    wire_length_um=1.551e+06
    power_mw=268.05
    period_ns=1.25
    setup_slack_ns=0.12265
    hold_slack_ns=0.017317
    timed_endpoints=57239
    exceptions=6
    excepted_endpoints=16
    max_delays_ns=0.625
    throughput_bytes_per_cycle=0.6727
    workload_ratio=2.5234

Every check but two passed, DRC and LVS of the GDS with the eight lanes merged in, IR drop (1.27% on VDD and 1.19% on VSS at the bumps, limit 2%), power (268 mW on the workload, the lanes counted by their Liberty views and the SRAMs at the specified 1.5 mW each), levels on the lane's passing run, and the die-area goal. The size check is open on the pending list (53,542 cells against at most 51,000, design review I1). The gate-level check failed its 12 runs on the synthesized top from the second random start. There the lanes run as RTL, and the probability table's assertion ``read_port_free``, which is gated by ``rst_n`` alone, fired in ``u_lane_3`` on a random state before the lane's registered reset arrived. The final netlist passed all 12 runs from every start, and the lane's own gate-level check runs the lane as a netlist and passed. The item was entered on the pending list after this run had started, so this run reports it as failed. A run of that check alone with the row in place (``signoff run signoff/lzd_top.toml --only gatesim``) reported it open, with the same 12 runs failing, so every item that failed in the whole run now stands on the pending list. The assertion needs a seen-reset flag like the one of the symbol decoder, which changes the lane's RTL after freeze and was left for the next runs.

The run took 66 minutes, of which the DRC deck took 66 (858 windows).
