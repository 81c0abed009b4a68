Runs
====

Each row is one run that decided something. For the placement runs, slack is at the slow corner (SS, 0.63 V, 100 C) in the func mode, with the sign-off SDC, ideal clocks and parasitics estimated from the placement. For the runs that reach the GDS, slack is sign-off's, with propagated clocks and extracted parasitics: setup at SS and hold at the worst corner, in either mode. Area is the core and the placed cells, taps and SRAMs, without fill. Cells are the synthesized count for the placement runs, and the placed cells without taps and fill for the others.

====================== ============= ========== ========= ====================== ========== ======= ===================================== ========
Run                    Stage         WNS (ps)   TNS (ps)  Hold (ps)              Overflow   DRC     Area (um2)                            Cells
====================== ============= ========== ========= ====================== ========== ======= ===================================== ========
``lane-place-1``       Placement     +93.3      0         +20.7 SS               0.099      not run 24,102 core, 12,845 placed (53.4%)    26,257
``lane-place-2``       Placement     +109.5     0         +20.8 SS, -3.2 FF      0.099      not run 23,942 core, 12,736 placed (53.2%)    25,732
``lane-final-1``       Sign-off      +76.2      0         +14.5 FF               0          0       23,942 core, 12,934 placed (54.0%)    29,932
``lane-final-2``       Sign-off      +91.6      0         +15.3 FF               0          0       23,942 core, 12,926 placed (54.0%)    29,941
``lane-rc-1``          Sign-off      +78.8      0         +15.1 FF               0          0       23,942 core, 12,967 placed (54.2%)    30,379
``lane-rc-2``          Sign-off      +84.7      0         +17.7 FF               0          0       23,942 core, 12,944 placed (54.1%)    30,005
``lane-rc-3``          Sign-off      +72.5      0         +17.7 FF               0          0       23,942 core, 12,940 placed (54.0%)    30,136
``top-trial-1``        Sign-off      +110.3     0         +17.1 FF               0          0       286,533 core, 5,034 cells (70.6%)     35,392
``top-rtl-1``          Global route  +5.7                 +19.5 FF               7.0%       not run 286,533 core, 8,125 cells (71.7%)     53,466
``top-floorplan-1``    Global route  +122.7               not run                0.0%       not run 310,906 core, 10,025 cells (66.7%)    53,466
``netlist-workload-1`` Netlist bench 0.673 B/c                                                      Workload, RTL figures cycle for cycle 53,466
``lane-signoff-1``     Sign-off      +106.2     0         +17.4 FF               0          0       23,942 core, 12,875 placed (53.8%)    29,542
``lane-signoff-2``     Sign-off      +106.2     0         +17.4 FF               0          0       23,942 core, 12,875 placed (53.8%)    29,542
``top-final-1``        Sign-off      +122.7     0         +17.3 FF               0.0%       0       310,906 core, 10,805 cells (66.8%)    83,351
``signoff-clean-1``    Sign-off lane +56.1      0         +16.1 FF               not read   0       23,942 core, 12,876 placed (53.8%)    29,408
``signoff-clean-1``    Sign-off top  +134.2     0         +18.3 FF               not read   0       310,906 core, 10,425 cells (66.7%)    79,117
``release-1.0``        Release bars  +134.2     0         +18.3 FF               not read   0       the layouts of ``signoff-clean-1``    79,117
``signoff-2``          Sign-off lane +56.1      0         +16.1 FF               not read   0       23,942 core, 12,876 placed (53.8%)    29,408
``signoff-2``          Sign-off top  +134.2     0         +17.5 FF               not read   0       310,906 core, 10,419 cells (66.7%)    79,048
``release-1.1``        Release bars  +134.2     0         +17.5 FF               not read   0       the layouts of ``signoff-2``          79,048
``signoff-3``          Sign-off lane +95.3      0         +17.0 FF               not read   0       23,942 core, 12,905 placed (53.9%)    29,786
``signoff-3``          Sign-off top  +61.8      0         +17.7 FF               0          0       310,906 core, 10,509 cells (66.7%)    79,267
``bus-plan-trials-1``  Trial route   +111.5 GR  0         not run                0          0       trial 3, 12 of 120 over 25 ps
``signoff-4``          Sign-off lane +95.3      0         +17.0 FF               not read   0       23,942 core, 12,905 placed (53.9%)    29,786
``signoff-4``          Sign-off top  +145.4     0         +18.1 FF               0          0       310,906 core, 10,476 cells (66.7%)    79,358
``release-1.2``        Release bars  +145.4     0         +18.1 FF               not read   0       the layouts of ``signoff-4``          79,358
``ctl-drift-1``        Trial route   +142.1     0         +14.3 FF               not read   not run trial of ctl_clk's allowances          79,358
``unit-regions-1``     Trial GR      +85.0 GR   0         +19.7 GR               0          not run variant 1, 0.3% of die over 100%      77,129
``placement-rc-1``     Trial GR      +139.7 GR  0         +20.0 GR               0          not run the top's own wire rows               68,399
``scan-order-1``       Trial GR      +109.8 GR  0         +20.0 GR               0          not run scan order, reach and repair          77,864
``signoff-5``          Sign-off lane +95.3      0         +17.0 FF               not read   0       23,942 core, 12,905 placed (53.9%)    29,786
``signoff-5``          Sign-off top  +101.3     0         +18.6 FF               0          0       310,906 core, 9,428 cells (66.4%)     67,430
``release-1.3``        Release bars  +101.3     0         +18.6 FF               not read   0       the layouts of ``signoff-5``          67,430
``eco1-trial-1``       Sign-off ECO  +101.3     0         +18.6 FF               not read   0       310,906 core, 9,428 cells (66.4%)     67,430
``signoff-6``          Sign-off lane +95.3      0         +17.0 FF               not read   0       23,942 core, 12,905 placed (53.9%)    29,786
``signoff-6``          Sign-off top  +101.3     0         +18.6 FF               0          0       310,906 core, 9,428 cells (66.4%)     67,430
``signoff-6``          Sign-off ECO  +101.3     0         +18.6 FF               not read   0       310,906 core, 9,428 cells (66.4%)     67,430
``signoff-7``          Sign-off lane +92.8      0         +16.5 FF               not read   0       23,950 core, die over its goal        not read
``signoff-8``          Sign-off lane +36.5      0         +16.1 FF               not read   0       23,942 core, 12,913 placed (53.9%)    29,932
``signoff-8``          Sign-off top  +138.8     0         +19.6 FF               not read   0       310,906 core, 9,768 cells (66.5%)     71,124
``release-1.5``        Release bars  +138.8     0         +19.6 FF               not read   0       the layouts of ``signoff-8``          71,124
``release-1.4``        Release bars  +101.3     0         +18.6 FF               not read   0       the ECO top of ``signoff-6``          67,430
``lane-correlation-1`` Trial lane    +109.1     0         +17.0 FF               not read   not run trial 7, sign-off's slack run only     29,166
``top-cells-3``        Trial top     +142.4     0         +19.0 FF               not read   not run trial F, sign-off's slack run only     65,629
``signoff-9``          Sign-off lane +109.1     0         +17.0 FF               not read   0       23,942 core, 12,853 placed (53.7%)    29,166
``signoff-9``          Sign-off top  +91.8      0         not read               not read   not run stopped, electrical failed after ECO  70,414
``signoff-11``         Sign-off lane +109.1     0         +17.0 FF               not read   0       23,942 core, 12,853 placed (53.7%)    29,166
``signoff-11``         Sign-off top  +92.1      0         +18.9 FF               not read   0       310,906 core, 9,710 cells (66.5%)     70,420
``bench-quiet-1``      RTL bench     0.673 B/c                                                      Processor 36.5 s top, 38.0 s lane
``top-trials-1``       Trial top     +124.8     0         +16.9 FF               not read   not run trial C, sign-off's slack run only     70,031
``signoff-12``         Sign-off lane +109.1     0         +17.0 FF               not read   0       23,942 core, 12,853 placed (53.7%)    29,166
``signoff-12``         Sign-off top  +124.8     0         +16.9 FF               not read   0       310,906 core, 9,678 cells (66.5%)     70,031
``release-1.7``        Release bars  +124.8     0         +16.9 FF               not read   0       the layouts of ``signoff-12``         70,031
====================== ============= ========== ========= ====================== ========== ======= ===================================== ========

Overflow is that of the final global placement for the placement runs, and that of the global route over the real capacity of its edges for the others. DRC counts the router's markers and the items of sign-off's deck, which leaves out the rules that stock blocks of this kit break too. The ``lane-rc`` runs, which test the fitted layer RC table (record ``rc-fit-1``), were timed by sign-off without its layout and deck groups, so their DRC count is the router's alone.

The top's rows are a trial of its back end on a stand-in for the crossbar and the arbiter (``top-trial-1``), and its RTL, which stopped at global route (``top-rtl-1``). Their area is the L's core with the top's cells, and the utilization counts the lanes too. The slack of ``top-rtl-1`` is the flow's after the clock tree stage, and its overflow is the share of the die above the capacity that detailed routing can fill.

The two rows of ``signoff-clean-1`` are one ``make signoff`` from a clean checkout, both levels from RTL (record ``signoff-clean-1``). Its global-route overflow was not read off. The trials before it are in record ``closure-trials-1``. Run ``release-1.0`` applies sign-off's release bars to the layouts of ``signoff-clean-1`` at both levels (record ``release-1.0``), and its row gives the top's figures.

The two rows of ``signoff-2`` rebuild the top with its routing layers kept (record ``signoff-2``), after the split of record ``endpoint-split-1`` and the trials of record ``correlation-trials-2``, which were judged by sign-off's extraction alone and have no row. The lane's row is the same layout as in ``signoff-clean-1``, signed off again. Run ``release-1.1`` applies the release bars to the layouts of ``signoff-2`` (record ``release-1.1``). The two rows of ``signoff-3`` are one ``make signoff`` of commit ``8cb24c1`` from a clean checkout (record ``signoff-3``), made for release 1.2, which it did not reach. Its overflow is that of the top's global route over the real capacity of its edges, and the lane's was not read off. The two rows of ``signoff-4`` are one ``make signoff`` of commit ``f4b1ad6`` from a clean checkout (record ``signoff-4``), with the port budgets' reference taken on the finished tree; the lane's layout is that of ``signoff-3``. Run ``release-1.2`` applies the release bars to its layouts (record ``release-1.2``). The row of ``ctl-drift-1`` is a trial route of the top from the placed database of ``signoff-4`` with ``ctl_clk``'s new drift allowances, timed by sign-off's extraction run alone (record ``ctl-drift-1``); its cell count was not read and is that of ``signoff-4``. The row of ``unit-regions-1`` is variant 1 of its record, a trial of the units' regions taken to global route, with the flow's slacks there and its overflow over the real capacity of the edges. The rows of ``placement-rc-1`` and ``scan-order-1`` are trials of the top to global route at 4 threads, with the top's own placement wire rows and with the scan order by clock arrival (its reach and repair), each on main's other settings, with the flow's slacks there; their overflow is over the real capacity of the edges. The two rows of ``signoff-5`` are one ``make signoff`` of commit ``33c57ba`` from a clean checkout (record ``signoff-5``), whose top's sign-off was run a second time in the same build after the disk had filled; the lane's layout equals that of ``signoff-4``. Run ``release-1.3`` applies the release bars to its layouts (record ``release-1.3``). The row of ``eco1-trial-1`` is ECO 1 on the layouts of ``signoff-5``, whose sign-off failed only its own fault entry of the unit bench, mended after it (record ``eco1-trial-1``). The three rows of ``signoff-6`` are one ``make signoff`` of commit ``683612a`` from a clean checkout (record ``signoff-6``), which rebuilt the lane and the top of ``signoff-5`` bit for bit and made ECO 1 on that top, the layouts of release 1.4. Run ``release-1.4`` applies the release bars to the ECO's top (record ``release-1.4``). The row of ``signoff-7`` is one ``make signoff`` of commit ``495eed2`` for release 1.5, whose lane failed sign-off's goal on the die area and whose top was not signed off (record ``signoff-7``). The two rows of ``signoff-8`` are one ``make signoff`` of commit ``ccbfdca`` from a clean checkout (record ``signoff-8``), the layouts of release 1.5, whose overflow was not read off. Run ``release-1.5`` applies the release bars to its layouts at both levels (record ``release-1.5``), and its row gives the top's figures. The row of ``lane-correlation-1`` is its trial 7, the lane's flow of release 1.6 from ``signoff-8``'s placement, timed by sign-off's slack run alone, and the row of ``top-cells-3`` its trial F, the top with placement that keeps no buffering of its own, on trial 7's lane views, timed the same way (cells at global route). The rows of ``signoff-9`` are one ``make signoff`` of commit ``5b3ce77`` from a clean checkout (record ``signoff-9``): its lane passed sign-off, and its top's run was stopped after its electrical check failed on one pin's slew after the ECO. Run ``signoff-10`` repeated it with the ECO in rounds and was stopped before the top's sign-off (same record). The two rows of ``signoff-11`` are one ``make signoff`` of commit ``8649188`` from a clean checkout (record ``signoff-11``), the layouts of release 1.6, whose overflow was not read off; its top took two rounds of the ECO. The row of ``bus-plan-trials-1`` is its trial 3, a route of the top's clock tree database of ``signoff-2`` with the buses' layer plan and the measured table, whose slack is that of its global route, and the other trials of its record have no row. The row of ``top-trials-1`` is its trial C, the top of ``signoff-11``'s tree stage routed again with the flow of commit ``9558489`` and timed by sign-off's extraction, electrical and slack runs alone; trials A and B have no row. The two rows of ``signoff-12`` are one ``make signoff`` of commit ``9558489`` from a clean checkout (record ``signoff-12``), the layouts of release 1.7, whose overflow was not read off; its top took two rounds of the ECO and its lane's figures equal those of ``signoff-11``. Run ``release-1.7`` applies the release bars to its layouts at both levels (record ``release-1.7``), and its row gives the top's figures.
