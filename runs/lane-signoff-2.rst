Run lane-signoff-2
==================

The lane's whole sign-off at RTL freeze, on the lane routed from that RTL (``make lane-final lane-views``, outline 166.374 by 147.96 um), with the mutant tests and the control registers' copy phase of the same commit. It wrote the lane's figures to ``runs/signoff.csv``. It was made with::

    make signoff-lane SIGNOFF_LANE_JOBS=6 SIGNOFF_LANE_ARGS=--record

The run took 45 minutes, most of it in the gate-level simulations (40 minutes) and the mutants (44 minutes), which overlap.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   13 of 13 items passed, 91 s
    PASS  slack        36 of 36 items passed, 94 s
    PASS  corners      11 of 11 items passed, 96 s
    PASS  crossings    2 of 2 items passed, 103 s
    PASS  lvs          7 of 7 items passed, 117 s
    PASS  macros       7 of 7 items passed, 150 s
    PASS  exceptions   3 of 3 items passed, 422 s
    PASS  constrained  19 of 19 items passed, 422 s
    PASS  clocks       10 of 10 items passed, 423 s
    PASS  sdc          20 of 20 items passed, 423 s
    PASS  bench        15 of 15 items passed, 496 s
    PASS  routing      5 of 5 items passed, 716 s
    PASS  power        3 of 3 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  coverage     3 of 3 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  gatesim      24 of 24 items passed, 2408 s
    PASS  mutants      2 of 2 items passed, 2670 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lzd_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Figures of the report::

    bench_output_bytes=1.6384e+05
    bench_input_bytes=64928
    bench_cycles=2.4356e+05
    bench_free_profile_output_bytes=32768
    bench_free_profile_cycles=3.3055e+05
    synth_cells=25838
    die_area_um2=24617
    core_area_um2=23942
    cell_area_um2=4360.2
    wire_length_um=2.2287e+05
    power_mw=31.477
    period_ns=1.25
    setup_slack_ns=0.10618
    hold_slack_ns=0.017445
    timed_endpoints=28282
    exceptions=2
    excepted_endpoints=0

Results
-------

Every check passed. Setup slack is +106.2 ps at SS and hold slack +17.4 ps at FF in both modes, the static IR drop 0.325% on VDD and 0.345% on VSS (limit 1%) with the sources at the top's M7 strap crossings, and the power 31.5 mW at TT on the workload's activity, of which 22.7 mW is the six SRAMs (sign-off adds the specified 1.5 mW to the kit's own figure for each, so the drop is pessimistic). The gate-level simulation now passes the ``registers`` run from every start, and the mutants reach 90% (27 of 30), with three survivors that are not visible at the ports (see the verification document). The DRC deck ran on 51 of the die's 255 windows.
