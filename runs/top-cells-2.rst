Run top-cells-2
===============

This is the baseline of the area and power recovery at the top. It reads the stage databases and sign-off outputs of run ``signoff-4`` (release 1.2), and no layout was rebuilt. The top places 79,358 cells, taps and fill aside, from 53,471 synthesized cells, which is 48% more. The lane places 29,786 from 25,838, which is 15% more (the lane's layout in ``signoff-4`` is that of ``signoff-3``). Record ``top-cells-1`` gives the causes that the recovery works on.

Baseline
--------

How it was read
~~~~~~~~~~~~~~~

The cell counts come from the cell growth script, run on each level's stage databases::

    CELL_GROWTH_RESULTS=build/top/orfs/results/asap7/lzd_top/base $(PLACE_ROUTE) -exit -threads 2 flow/cell_growth.tcl
    CELL_GROWTH_RESULTS=build/lane/orfs/results/asap7/lzd_lane/base $(PLACE_ROUTE) -exit -threads 2 flow/cell_growth.tcl

Neither level has a ``5_4_eco.odb`` in ``signoff-4``, so the script left it out. The area and power come from ``make top-power``, which runs ``flow/top_power.tcl`` on the top's ``1_synth.odb`` and ``6_final.odb`` and on sign-off's ``report.json`` and ``power/instances.tsv`` of ``lzd_top``. The same script was run by hand on the lane's databases and sign-off outputs. The build was read through a link, and ``BUILD`` was set to a separate folder for the make run (see below)::

    make top-power BUILD=<separate folder> TOP_POWER_OUT=<separate folder>/power \
      TOP_POWER_RESULTS=build/top/orfs/results/asap7/lzd_top/base TOP_POWER_SIGNOFF=build/signoff/lzd_top

The four runs take about 3 s each.

Cells by stage and kind
~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing and the final stage add no cell at either level. Net change at the top, from ``1_synth.odb`` to ``6_final.odb``:

======================================== =========== =========== =========== ============ ========
Kind                                     Floorplan   Placement   Clock tree  Global route Total
======================================== =========== =========== =========== ============ ========
Synthesized cells removed or remapped    -58         -2,193      0           0            -2,251
Tie cells                                +4          -2          0           0            +2
Port buffers (``input*``, ``output*``)   0           +363        0           0            +363
Slew, load and fanout buffers            0           +4,074      0           +145         +4,219
Rebuffering (``rebuffer*``)              0           +17,522     0           0            +17,522
Rewritten logic (``remap*``)             0           +1,492      0           0            +1,492
Hold buffers (``hold*``)                 0           0           +3,113      +487         +3,600
Clock tree cells                         0           0           +940        0            +940
All cells                                -54         +21,256     +4,053      +632         +25,887
======================================== =========== =========== =========== ============ ========

The same for the lane:

======================================== =========== =========== =========== ============ ========
Kind                                     Floorplan   Placement   Clock tree  Global route Total
======================================== =========== =========== =========== ============ ========
Synthesized cells removed or remapped    0           -76         -21         0            -97
Port buffers (``input*``, ``output*``)   0           +474        0           0            +474
Slew, load and fanout buffers            0           +1          0           0            +1
Rebuffering (``rebuffer*``)              0           +1,639      -33         0            +1,606
Hold buffers (``hold*``)                 0           0           +1,502      +255         +1,757
Clock tree cells, SRAM clock buffers     0           0           +207        0            +207
All cells                                0           +2,038      +1,655      +255         +3,948
======================================== =========== =========== =========== ============ ========

Placement at the top, step by step:

=============================== ========== ==================================================================
Database                        Cells      Added and removed there
=============================== ========== ==================================================================
``3_3_place_gp.odb``            +18,206    18,835 ``rebuffer*``, 363 port buffers, 992 synthesized cells removed
``3_4_place_resized.odb``       +4,134     4,136 slew and load buffers, 2 tie cells removed
``3_5_place_dp.odb``            -1,084     1,492 rewritten cells, 1,313 ``rebuffer*``, 1,201 synthesized cells and 62 slew buffers removed
=============================== ========== ==================================================================

Beside the clean run of record ``top-cells-1``:

=============================================== =================== =================
Top, cells added after synthesis                ``signoff-clean-1`` ``signoff-4``
=============================================== =================== =================
Port buffers                                    362                 363
Slew, load and fanout buffers                   4,275               4,219
Rebuffering                                     17,458              17,522
Rewritten logic                                 1,550               1,492
Hold buffers at the clock tree                  2,542               3,113
Hold buffers at global route                    481                 487
Clock tree cells                                870                 940
Placed cells, taps and fill aside               79,117              79,358
=============================================== =================== =================

The top's final database holds 15,933 buffers, 16,553 inverters, 13,249 sequential cells, 33,619 other logic cells and 4 tie cells. Before filling it holds 10,159 taps, and 345,669 taps, fill and decap cells after.

Where the buffers sit
~~~~~~~~~~~~~~~~~~~~~

The script traced 25,704 added buffers and inverters at the top, in 9,088 trees, to the net that each tree serves. The span is the half perimeter of that net's driver and loads on the final layout.

=============================== ============ ============= ============== ===============
Span of the served net          Under 50 um  50 to 150 um  150 to 300 um  300 um and over
=============================== ============ ============= ============== ===============
Port buffers                    247          110           4              2
Slew and load buffers           50           446           1,981          1,742
Rebuffering                     2,968        3,715         4,900          5,939
Hold buffers                    3,261        279           30             30
=============================== ============ ============= ============== ===============

Buffers on nets to or from one lane, by lane:

========================= ====== ====== ====== ====== ====== ====== ====== ====== ======= ========
Kind                      Lane 0 Lane 1 Lane 2 Lane 3 Lane 4 Lane 5 Lane 6 Lane 7 No lane Several
========================= ====== ====== ====== ====== ====== ====== ====== ====== ======= ========
Slew and load buffers     33     52     140    928    854    957    17     43     1,136   59
Rebuffering               281    174    825    1,335  1,040  1,922  615    1,534  8,877   919
Hold buffers              1      30     3      0      13     1      8      8      3,529   7
========================= ====== ====== ====== ====== ====== ====== ====== ====== ======= ========

Lanes 3, 4 and 5 carry 2,739 of the 4,219 slew and load buffers, and lanes 3, 4, 5 and 7 carry 5,831 of the rebuffers. The rebuffers on nets between top cells (8,877) are the largest single group. Of the 3,600 hold buffers, 2,348 sit between a register and the scan input of the next flop and 1,054 between an input port and a register.

The top's own cell area
~~~~~~~~~~~~~~~~~~~~~~~

The area counts every instance of the database whose master is a standard cell, ties included, with the area of its LEF outline. The eight lanes are left out, and so are taps, fill, decap and end caps. The top has no SRAM macro of its own, since the SRAMs sit inside the lanes. The final figure equals sign-off's ``cell_area_um2`` of ``lzd_top`` (10,475.99 um2).

=============================================== ========== ==============
Top, own standard cells                         Cells      Area (um2)
=============================================== ========== ==============
Synthesized (``1_synth.odb``)                   53,471     7,178.9
Final (``6_final.odb``)                         79,358     10,476.0
Of which synthesized cells kept                 51,218     8,063.8
Of which port buffers                           363        26.7
Of which slew, load and fanout buffers          4,219      487.6
Of which rebuffering                            17,522     1,352.6
Of which rewritten logic                        1,492      132.8
Of which hold buffers                           3,600      290.6
Of which clock tree cells                       940        121.8
Of which tie cells                              4          0.2
=============================================== ========== ==============

The area grows by 45.9%. The synthesized cells that are kept grow from their synthesized size by sizing, and that growth (885 um2, net of the 2,251 cells removed) is two thirds of the rebuffering's area. The lane grows from 3,547.9 to 4,390.6 um2 (23.8%), SRAMs aside.

The top's own power
~~~~~~~~~~~~~~~~~~~

Sign-off computes power on the final database with the TT libraries, the TT extraction (``parasitics/TT.spef``) and the activity of the simulated run ``test=workload`` in the func mode, at 1.25 ns on ``clk`` and 2.5 ns on ``ctl_clk``. It writes the power of every instance to ``power/instances.tsv`` and the totals to ``report.json``. The glitch power is left out, since the activity comes from a run without cell delays.

The report does split the top's own cells from the lanes. In the top's table every lane instance has zero power, so the report's internal, switching and leakage figures are the top's own cells. Its ``macro_power_mw`` is the lanes, eight times the 31.64 mW of the lane's own sign-off run, which simulates ``u_lane_0`` on the same workload. The report does not break the top's own figure down by cell kind, so ``flow/top_power.tcl`` adds up the table by the kinds of the cell growth script. It stops when the table and the report's figures differ by more than 0.01 mW.

============================================ ============= ============== ============= =========
Top, TT, ``test=workload``                   Internal (mW) Switching (mW) Leakage (mW)  Total (mW)
============================================ ============= ============== ============= =========
Total (sign-off)                                                                        269.645
Lanes, 8 x 31.640 mW                                                                    253.117
Top's own cells                              12.439        4.013          0.076         16.527
Of which synthesized cells kept              10.584        0.131          0.032         10.746
Of which clock tree cells                    1.779         3.524          0.002         5.305
Of which rebuffering                         0.044         0.271          0.020         0.336
Of which slew, load and fanout buffers       0.022         0.073          0.016         0.111
Of which rewritten logic                     0.003         0.005          0.005         0.013
Of which port and hold buffers               0.007         0.008          0.000         0.016
============================================ ============= ============== ============= =========

By master, the top's sequential cells take 10.571 mW and its buffers 5.610 mW, nearly all of the latter in the clock tree. The 25,704 added buffers and inverters outside the tree take 0.47 mW together, which is 2.8% of the top's own power and 0.2% of the total. The lane's 31.640 mW are 22.729 mW of SRAMs (13.729 mW from their Liberty and 6 x 1.5 mW added by sign-off) and 8.910 mW of its own cells (internal 6.749, switching 2.145, leakage 0.016).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The lanes' rows in the top's table are zero in switching too, so the top's wires and cells driven by lane outputs add no switching power at the top. Whether the lane's run counts that load at its output ports was not checked, and the size of this gap was not measured. All eight lanes count with the activity of ``u_lane_0``. No power was computed independently of sign-off's table, and the power of a trial layout needs a sign-off run of it, since the table is sign-off's.

``make top-power`` was seen to fail once on a sign-off folder that does not exist::

    Error: top_power.tcl, 6 top power: no file .../build/signoff/lzd_top-missing/power/instances.tsv (TOP_POWER_TABLE)
    make: *** [flow/top/top.mk:200: top-power] Error 1

The root makefile remakes the kit's cell list that ``flow/flow.mk`` includes from ``BUILD`` (``make -n`` shows it), so ``BUILD`` was set to a separate folder, and the two paths of the target pointed at the build of ``signoff-4``.

After the recovery
------------------

Run ``signoff-5``, the clean build of release 1.3 (record ``signoff-5``), takes the top's own placement wire rows (record ``placement-rc-1``), the scan order by clock arrival (record ``scan-order-1``) and the lanes' clock lead (record ``clock-plan-3``). The units' regions were tried and not taken (record ``unit-regions-1``). The same script and ``make top-power`` read its stage databases and sign-off outputs.

============================================ ================= ================= ==============
Top, cells added after synthesis             ``signoff-4``     ``signoff-5``     Change
============================================ ================= ================= ==============
Synthesized cells removed or remapped        -2,251            -828              +1,423
Port buffers                                 363               363               0
Slew, load and fanout buffers                4,219             1,604             -2,615
Rebuffering                                  17,522            10,400            -7,122
Rewritten logic                              1,492             0                 -1,492
Hold buffers at the tree and global route    3,113 and 487     1,200 and 175     -2,225
Hold buffers in the ECO                      none              22                +22
Hold buffers feeding scan inputs             2,348             370               -1,978
Clock tree cells                             940               1,021             +81
Placed cells, taps and fill aside            79,358            67,430            -11,928
Placed over synthesized                      1.48              1.26              target 1.30
Top's own cell area                          10,476.0 um2      9,427.9 um2       -10.0%
Top's own power, TT, workload                16.527 mW         16.383 mW         -0.9%
Of which clock tree cells                    5.305 mW          5.264 mW          -0.8%
Of which added buffers outside the tree      0.463 mW          0.349 mW          -24.6%
Leakage of the top's own cells               0.076 mW          0.045 mW          -40%
Top wire length, routed                      1.518 m           1.430 m           -5.8%
Top setup at SS, hold at FF                  +145.4, +18.1 ps  +101.3, +18.6 ps
Top endpoints over 25 ps, largest            11 of 128, 53.4   32 of 128, 54.5
============================================ ================= ================= ==============

The rebuffers on nets between the top's own cells fell from 8,877 to 6,331, and those on the far lanes' nets (lanes 3, 4, 5 and 7) from 5,831 to 2,547. By span of the served net, the rebuffers on nets of 150 um and more fell from 10,839 to 5,951, and the slew and load buffers there from 3,723 to 1,368. The lane was not rebuilt (it keeps the table's wire rows), so its 29,786 cells and 31.640 mW stand. In all the design places 305,718 cells (eight lanes and the top), against 317,646 in release 1.2, about 225,000 in the requirements and 262,000 planned.

The top's own power falls by only 0.14 mW, because the added buffers were never much of it: the clock tree and the registers take 15.8 of the 16.4 mW, and the later tree of ``clk`` (477 ps mean at SS against 390 ps) kept the tree's power where it was. Sign-off's total is 269.500 mW against 269.645 mW.

Wires that lost their buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's electrical check on the top's first extraction found one pin over the slew limit at SS (``rebuffer16758/A 0.33 ns (at most 0.32)``) and none over the capacitance limit. The ECO widened its net (``net489``) and routed 57 nets again, and the final run passes at every corner, with the worst slew at SS 283.5 ps on ``u_lane_2/bwr_data[60]`` (limit 312.9 ps there) and the worst load 14.24 fF on ``_061573_/Y`` (limit 23.04 fF), against 282.6 ps and 13.08 fF in ``signoff-4``.
