Technology set-up
=================

Both levels are built on the ASAP7 platform of OpenROAD-flow-scripts as it is installed on the build machine (``$FLOW_HOME/platforms/asap7``). The scripts in ``kit/`` derive the project's technology files from it at build time. They only remove cells or tighten settings, and no file of the kit is copied into the repository. ``make kit`` writes the cell lists and the platform copy to ``build/kit/``, and synthesis and every step of the layout read them from there at both levels. ``kit/kit.mk`` holds their settings.

Scripts and lists
-----------------

================================ ======================================================== ====================================================================
Script                           Writes                                                   What it removes or tightens
================================ ======================================================== ====================================================================
``kit/cells.py``                 ``build/kit/cells.txt``, ``removed.txt``,                Removes the delay cells, the weakest drives and the sequential cells
                                 ``clock_buffers.txt``, ``clock_inverters.txt`` and       that only a wrapper or the scan swap may place. Keeps the clock
                                 ``cells.mk``                                             lists to LVT
``kit/platform.py``              ``build/kit/asap7/``                                     Replaces the platform's RC script by one written from the layer RC
                                                                                          table, and links every other file of the platform unchanged
``kit/layer_rc.py``              ``build/kit/layer_rc.csv``, when ``KIT_RC_TABLE``        Nothing. It gives the platform's own values as a table, and the fit
                                 names it                                                 takes the rows that it does not fit from it
``kit/measure_layer_rc.py`` with ``build/kit/rc_measure/layer_rc_measured.csv``           Measures each layer's resistance and capacitance per micron in the
``kit/measure_layer_rc.tcl``                                                              routed and extracted levels (``make kit-rc-measure``)
``kit/measured_table.py``        ``kit/layer_rc_measured.csv``, committed                 Writes the layer RC table from the measurement
                                                                                          (``make kit-rc-table``)
``kit/measured_table.py``        ``kit/layer_rc_lane.csv``, committed                     Writes the lane's own layer rows for global routes from a
``--fit priced``                                                                          measurement of the lane alone (``make kit-rc-lane-table``)
``kit/fit_layer_rc.py`` with     ``kit/layer_rc_fitted.csv``, committed                   Fits each layer's resistance and capacitance to the block's own
``kit/layer_rc_samples.tcl``                                                              extraction (``make kit-rc-fit``), the earlier table
``kit/placement_rc.py`` with     ``kit/placement_rc.csv``, committed                      Prices the signal and clock wires of each level at placement by the
``kit/placement_rc.tcl``                                                                  layers that its routed nets use (``make kit-placement-rc``)
``kit/slvt_share.py``            A line on the console                                    Fails a netlist or DEF whose SLVT share is above the cap
================================ ======================================================== ====================================================================

``build/kit/cells.mk`` is the file that the flow includes. It sets ``KIT_DONT_USE`` (every removed cell), ``KIT_CLOCK_BUFFERS``, ``KIT_CLOCK_INVERTERS``, and the Liberty files of each corner (``KIT_LIBS_SS``, ``KIT_LIBS_TT`` and ``KIT_LIBS_FF``). The removed cells are barred in synthesis and in every repair step of the layout, hold repair included. The SRAM (``fakeram_256x128``) is taken as installed, with its LEF and its one Liberty file, which is typical only. The constraints scale it to the slow and the fast corner by the spread that the kit's own corner views show. The clock-to-output delay of ``DFFHQNx1_ASAP7_75t_R`` at the first entry of its table grows from TT to SS by 1.519 (the larger of rise and fall) and shrinks from TT to FF by 0.710 (the smaller). With the 5% on-chip variation of every other cell on top, the SRAM's delays take 1.60 late and 0.67 early, so its clock-to-output arc of 218 ps is timed at 349 ps for setup and 146 ps for hold. The flip-flop's own setup and hold tables cross zero and give no ratio, so the SRAM's setup check takes the delay ratio, 1.52 (76 ps for its 50 ps), and its hold check keeps its typical 50 ps, more than the FF ratio would leave. ``kit/sram_derate.py`` reads the three Liberty files, prints the factors, and with ``--check`` fails unless both lane constraint files hold exactly these lines. The SRAM paths are still estimates, since the kit gives no corner data for the macro itself.

Cell list
---------

``kit/cells.py`` reads the slow-corner Liberty files of the LVT, RVT and SLVT cells (``KIT_VT``). Of their 606 cells, 399 are kept and 207 removed, as ``build/kit/removed.txt`` lists with a reason for each:

================================== ================ ===================================================================
Removed                            Cells, in all    Reason
================================== ================ ===================================================================
``HB1xp67`` to ``HB4xp67``         12               Delay cells
Drives below x0.5                  105              The weakest drives (``KIT_WEAKEST_DRIVE``), 35 in each threshold
``DFFHQx4``                        3                No scan twin, so plain flops map to ``DFFHQN`` and are swapped for ``SDFH``
``DFFLQN*``, ``DFFLQx4``           12               Falling edge, which no register of the design uses
``DHL*``, ``DLL*``                 18               Latches, which the design has none of outside the clock gate cells
``DFFASRHQNx1``                    3                Placed by the reset synchronizer wrapper only
``ICG*``                           30               Placed by the clock gate wrapper only
``SDFH*``, ``SDFL*``               24               Put in by the scan swap after the floorplan
================================== ================ ===================================================================

The weak drives are named in the Kit set-up section of :doc:`flow`.

Threshold mix
-------------

Logic may use all three thresholds, and synthesis and repair choose freely among them. The clock trees take LVT cells only. ``build/kit/clock_buffers.txt`` holds the twelve LVT ``BUF`` cells from x2 up, and ``build/kit/clock_inverters.txt`` the eight LVT ``INV`` cells from x2 up and the ten ``CKINVDC`` cells. The top's tree leaves out ``BUFx2`` and ``BUFx3`` as well (``flow/top/config.mk``), because they left leaves with too much slew at SS. The clock tree hooks refuse any buffer or inverter on a clock network that is not on these lists.

The SLVT cap is 35% of the standard cells at each level (``KIT_SLVT_CAP_PCT``), counted without taps, fill and decap cells, and with the lanes not counted at the top. It is checked rather than steered. ``kit/slvt_share.py`` runs on each level's synthesized netlist, on the placed lane, and on both final DEFs among the own checks, and fails the step when the share is over the cap.

=========== ================ ========= ======= ======== ============== ======================
Level       Netlist          Cells     LVT     RVT      SLVT           Run
=========== ================ ========= ======= ======== ============== ======================
Lane        Synthesized      25,838    1,649   23,133   1,056 (4.1%)   ``signoff-clean-1``
Lane        Final DEF        29,408    2,395   26,582   431 (1.5%)     ``signoff-clean-1``
Top         Synthesized      53,608    4,142   46,886   2,580 (4.8%)   ``signoff-clean-1``
Top         Final DEF        79,048    8,076   65,257   5,715 (7.2%)   ``signoff-2``
=========== ================ ========= ======= ======== ============== ======================

Platform copy
-------------

The flow runs on the copy in ``build/kit/asap7/`` (``PLATFORM_DIR``). Every entry of the installed platform is linked there unchanged, except ``setRC.tcl``, which ``kit/platform.py`` writes from the layer RC table named by ``KIT_RC_TABLE`` (by default ``kit/layer_rc_measured.csv``). The script keeps the platform's via resistances, which are the cut resistances that sign-off's extraction sets (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). No other file of the platform differs. A new table therefore changes only the wire estimates, and make rebuilds each level from its floorplan.

Layer RC table
--------------

Every estimate of wire resistance and capacitance in the flow, and the correlation checks, read the same table. Its first line names the script and the run that it was measured on. Each value is a property of sign-off's extraction, measured on the routed lane and top of run ``signoff-2`` together (record ``layer-rc-1``):

- A layer's resistance is that of its routed wire per micron, with the vias taken off at their routed count and cut resistance and a term for each pin's access piece, fitted by least squares over every signal net. It equals the extraction rules' own value within 1.5% on every layer.
- A layer's capacitance is the extracted capacitance of its routed wire over the length that global route prices on it, which runs 5% to 17% long on M2, M3, M4 and M6. It thus carries the coupling of a wire with the neighbours that it had in those layouts.
- The vias keep the platform's cut resistances, which are sign-off's.

M1 carries no wire at global route, so it keeps the platform's value. The table's signal and clock rows are used only by a session that names no level, because the top's sessions take the top's own rows (see Wire rows at placement). The earlier fitted table (``kit/layer_rc_fitted.csv``, record ``rc-fit-2``) stays for comparison. The lane prices its global routes with rows of its own (see Lane rows at global route).

========= ======================== ======================== ======================== ===========================================
Row       Platform, kohm/um, fF/um Fitted, kohm/um, fF/um   Table, kohm/um, fF/um    Source of the table's row
========= ======================== ======================== ======================== ===========================================
M1        0.0704, 0                0.0704, 0                0.0704, 0                Platform, no wire on M1 at global route
M2        0.0462, 0.185            0.0173, 0.155            0.0299, 0.158            Measured on both levels
M3        0.0363, 0.154            0.0195, 0.134            0.0314, 0.124            Measured on both levels
M4        0.0203, 0.189            0.0154, 0.158            0.0182, 0.156            Measured on both levels
M5        0.0193, 0.172            0.0159, 0.148            0.0191, 0.152            Measured on both levels
M6        0.0119, 0.176            0.0126, 0.161            0.0120, 0.173            Measured on both levels
M7        0.0125, 0.147            0.0095, 0.141            0.0125, 0.155            Measured on the top, the lane has no M7
signal    0.0323, 0.173            0.0323, 0.173            0.0323, 0.173            Platform, for sessions that name no level
clock     0.0514, 0.145            0.0361, 0.228            0.0361, 0.228            Fitted to 1,102 clock nets of both levels
                                                                                     at placement, for sessions that name no level
========= ======================== ======================== ======================== ===========================================

The fitted table's resistance lay 15% to 42% below the metal's on M2 to M5 and M7. The fit had absorbed three effects there (record ``layer-rc-1``). Global route places 8% fewer vias than the router on the top, mostly on the stacks of long nets, so their resistance went into the layers. The estimate's capacitive length is 19% long on nets under 5 um, which makes the many short-net paths slow at global route, and a low resistance offset that. The fit's weighting over short nets lowered M2 and M3 by a further 10%. The measured table puts the metal's value in each row and the length that global route prices into the capacitance. What it cannot hold is the short nets' excess, which depends on a net's length and not on its layer, so the estimate of short-net paths stays slow by up to 38 ps at the top (``u_xbar.copy_head``).

Lane rows at global route
-------------------------

The table, fitted to both levels together, priced the lane's wires unevenly: on ``signoff-8``'s lane its clock trunks on M5 and M6 read 17 to 34% above their extraction, which put the launch clock of its worst paths 8 to 11 ps late at global route, and the nets into the SRAM pins read 14% high. M6 is the lane's top routing layer, with nothing above it. The lane's global routes are therefore priced with rows of its own, ``kit/layer_rc_lane.csv``. Their resistance is measured as the table's is. Their capacitance is a least-squares fit of each signal net's extracted capacitance on the lengths that global route prices on each layer, over the lane's 30,208 signal nets, the fit that ``make kit-rc-measure`` now also writes (column ``c_global_route``). The table's own method, capacitance over global route's length per layer, gave 0.292 fF/um on the lane's M2, which is routed half again as long as global route prices it.

====== ================== ======================= ==========================================
Layer  Table, fF/um       Lane's row, fF/um       Source of the lane's row
====== ================== ======================= ==========================================
M2     0.158              0.187                   Fitted on the lane of run ``lane-correlation-1``
M3     0.124              0.145                   Same
M4     0.156              0.146                   Same
M5     0.152              0.146                   Same
M6     0.173              0.141                   Same
====== ================== ======================= ==========================================

``kit/platform.py --level-table lzd_lane=kit/layer_rc_lane.csv`` writes the rows into ``setRC.tcl`` for sessions whose ``DESIGN_NAME`` is ``lzd_lane`` and whose ``LZD_RC_STAGE`` is ``global_route``. The lane's global route hook sets both and sources ``setRC.tcl`` again, and the global-route check sets them too (``--design``). Placement and the clock tree keep the table's rows: with the lane's rows in force from the start, the tree builder, which reads the layer rows, built 146 leaves instead of 250 and the lane's insertion delay grew by about 35 ps at SS (record ``lane-correlation-1``). An entry that is not ``LEVEL=TABLE`` stops the script::

    kit: --level-table 'lzd_lane' is not LEVEL=TABLE

Wire rows at placement
~~~~~~~~~~~~~~~~~~~~~~

Placement, its repair and the clock tree price a wire by its length alone, with the ``set_wire_rc`` rows for signal and clock nets. Global route and every later stage price it by the layers of its route, so these rows matter only before global route. The top takes its own rows from ``kit/placement_rc.csv``, and the lane keeps the table's rows. ``kit/platform.py`` writes them into ``setRC.tcl`` after the table's rows, selected by the session's ``DESIGN_NAME``. The flow's own sessions at placement (the lane's placement check and placed views, the top's placement report) set it as well.

``make kit-placement-rc KIT_PLACEMENT_RC_BUILD=... KIT_PLACEMENT_RC_RUN=...`` reads the routed database (``6_final.odb``) of each level, sums every routed net's wire by layer, and sorts the nets by span, the half perimeter of their pins. A row is the length-weighted mean of the table's M2 to M7 rows over the nets that it stands for:

- The signal row takes the signal nets of 50 um span and more. Placement buffers the long nets, and in the routed layout their wire lies in the segments between the buffers that it added, most of them 50 to 150 um long. The top's nets of 150 um and more are almost all interface bits that the router is told to keep on M6 and M7, and the lane has none.
- The clock row takes every clock net (``CLOCK`` nets and the clock ports' nets). No clock net is buffered at placement, and the tree stage prices all of them, most of whose wire is in leaf nets under 50 um. The router prices clock nets by the layers of their routes (EST-0326), so the clock row had no effect at either level: a tree stage with the table's clock row gave the same tree and the same figures.

The two levels' rows differ by 14% (signal) and 18% (clock) in resistance. The split on run ``signoff-4``, in percent of each class's routed length:

========= ======= ============ ======= ========== ===== ===== ===== ===== ===== =====
Level     Nets    Span, um     Count   Length, um M2    M3    M4    M5    M6    M7
========= ======= ============ ======= ========== ===== ===== ===== ===== ===== =====
Lane      Signal  Under 50     30,330  167,215    18.2  32.9  23.7  17.7  7.6   0
Lane      Signal  50 to 150    550     45,958     3.0   13.8  18.7  33.6  31.0  0
Lane      Clock   Under 50     198     6,826      42.5  37.5  11.6  6.5   1.9   0
Lane      Clock   50 to 150    11      1,120      0.1   0.7   15.6  51.7  31.9  0
Top       Signal  Under 50     71,121  551,259    26.4  32.2  20.2  13.5  4.3   3.4
Top       Signal  50 to 150    7,598   660,029    6.3   9.1   29.7  18.2  23.9  12.8
Top       Signal  150 to 300   1,747   284,466    0.1   0.1   0.5   0.5   4.4   94.5
Top       Clock   Under 50     905     16,683     34.0  35.8  8.2   1.4   10.6  10.0
Top       Clock   50 to 150    39      3,993      0.1   0.1   0.9   0.8   60.7  37.4
Top       Clock   150 to 300   8       1,387      0     0     0     0.1   30.2  69.7
========= ======= ============ ======= ========== ===== ===== ===== ===== ===== =====

No net at either level spans 300 um or more. The rows that follow, in kohm/um and fF/um:

========= ================= ================= ==================================================
Level     Signal            Clock             Nets priced
========= ================= ================= ==================================================
Lane      0.0187, 0.155     0.0264, 0.147     550 signal nets (45,958 um), 209 clock nets (tried, not used)
Top       0.0164, 0.156     0.0224, 0.151     9,345 signal nets (944,495 um), 952 clock nets
Table     0.0323, 0.173     0.0361, 0.228     Platform's signal row and the fitted clock row
========= ================= ================= ==================================================

The rows are per micron of routed wire. They do not carry the detour of a route over the length that placement estimates, nor the vias, which the fitted clock row had absorbed. Record ``placement-rc-1`` compares both levels to global route with the old and the new rows. At the top the new rows cut the cells added at placement by 9,700 and keep the slack lost between stages as it was. At the lane the tree stage loses 30 ps to global route on the short nets of the decision loop, and global route reads 55.1 ps against 97.1 ps with the table's rows. A lane row taken over all its signal nets (0.0231 kohm/um, 0.148 fF/um) read 52.7 ps, and the lane's clock row alone left every stage's slack exactly as it was (record ``placement-rc-1``). The lane's critical nets are short and run on M2 and M3, whose measured resistance (0.0299 and 0.0314 kohm/um) the platform's signal row matches, and the lane's rows saved about 200 cells. The lane therefore keeps the table's rows (``KIT_PLACEMENT_RC_LEVELS`` in ``kit/kit.mk``).

Correlation
~~~~~~~~~~~

The Technology set-up and margins section of :doc:`specification` holds the estimate at global route to sign-off's extraction and timing at the slow corner, at each level. The own checks ``check-wire-cap-*`` and ``check-endpoints-*`` measure it, as the Global route against sign-off section of :doc:`checks` explains.

============ ======================== =================== ======================= ============= ========== ===================
Level        Layout and table         Wire capacitance    Endpoints over 25 ps    Largest       Mean       Result
============ ======================== =================== ======================= ============= ========== ===================
Lane         ``signoff-12``, own rows -0.11%              3 of 111                29.1 ps       9.2 ps     Fail on endpoints
Top          ``signoff-12``, measured -2.03%              53 of 157               129.7 ps      34.3 ps    Fail on endpoints
Lane         ``signoff-5``, measured  -0.92%              0 of 105                19.3 ps       3.6 ps     Pass
Top          ``signoff-5``, measured  -1.90%              32 of 128               54.5 ps       17.5 ps    Fail on endpoints
Lane         ``signoff-4``, measured  -0.92%              0 of 105                19.3 ps       3.6 ps     Pass
Top          ``signoff-4``, measured  -0.94%              11 of 128               53.4 ps       12.9 ps    Fail on endpoints
Lane         ``signoff-3``, measured  -0.92%              0 of 105                19.3 ps       3.6 ps     Pass
Top          ``signoff-3``, measured  -1.31%              79 of 114               46.0 ps       25.6 ps    Fail on endpoints
Lane         ``signoff-2``, fitted    -0.07%              0 of 111                17.1 ps       7.3 ps     Pass
Top          ``signoff-2``, fitted    -4.02%              4 of 117                68.8 ps       7.2 ps     Fail on endpoints
Top          ``signoff-clean-1``      -3.73%              39 of 131               46.2 ps       18.2 ps    Fail on endpoints
Limit                                 within 5%           none                    25 ps
============ ======================== =================== ======================= ============= ========== ===================

Runs ``signoff-3``, ``signoff-4`` (release 1.2) and ``signoff-5`` (release 1.3) were built from clean checkouts with the measured table at both levels, and the earlier runs with the fitted one. In ``signoff-5`` the top's placement takes its own wire rows (see Wire rows at placement), which removed many of the buffers that split the worst paths, and its misses are mostly on paths whose longer nets global route spreads over several pairs (record ``signoff-5``). The lane did not change between them. Every endpoint that sign-off times is also timed at global route.

A table holds one value per layer, so it can only be right for a net whose layers the router keeps. The split of the top's differences by cause (record ``endpoint-split-1``) showed that the router moved over a quarter of the wire to another layer pair on about 40% of the long nets, and that global route laid the clock trunks on M4 and M5 where the router lays them on M6 and M7. The top's routing stages now keep both, and plan the interface buses' pairs before global route (see :doc:`floorplan`). With the measured table, the nets that global route still spreads over several pairs, and that the router lays on one, carry the remaining misses of ``signoff-3``: the estimate prices their M2 and M3 pieces at the metal's resistance, which makes the drain's paths behind ``m_axis_tready`` up to 44 ps slow (record ``signoff-3``). With the fitted table on the same global route, the top reads 23 of 114 endpoints over 25 ps, so neither table meets the target there, and the target stays open.

The lane and the top share one table. The measured values of the two levels agree within 10% on M2, M3 and M5, while the top's M4 and M6 carry 30% more capacitance per micron from its buses (record ``layer-rc-1``). The far lanes' bits, the largest part of that, now get a free track beside them on M6 and M7, so a table for each level was not taken.

Stage margins
-------------

Every stage from placement on repairs setup to a margin that covers what the later stages will lose. Both levels use the same margins, set in ``flow/lane/config.mk`` and ``flow/top/config.mk``, and the Placement and margins section of :doc:`flow` derives them. Hold is repaired to ``HOLD_SLACK_MARGIN`` (20 ps) at both levels, and the top's inputs on ``clk`` get a further 20 ps (``LZD_PORT_HOLD_LEAD``) for flat timing.

``checks/stage_slack.py`` compares each stage's own setup slack with sign-off's setup slack of the ``func`` mode at SS. A stage's loss is its own slack less sign-off's, so a negative loss means that sign-off found more slack than the stage did. The check fails when a loss exceeds the stage's margin.

================ ====================== ========== ============================== ==============================
Stage            Variable               Margin     Lane, slack and loss           Top, slack and loss
================ ====================== ========== ============================== ==============================
Placement        ``LZD_PLACE_MARGIN``   60 ps      71.4 ps, +15.3 ps              181.2 ps, +47.0 ps
Clock tree       ``LZD_CTS_MARGIN``     40 ps      66.8 ps, +10.7 ps              115.3 ps, -18.9 ps
Global route     ``LZD_GRT_MARGIN``     25 ps      45.6 ps, -10.5 ps              115.2 ps, -19.0 ps
Detailed route   ``LZD_ROUTE_MARGIN``   10 ps      44.0 ps, -12.1 ps              109.3 ps, -24.9 ps
Sign-off                                           56.1 ps                        134.2 ps
================ ====================== ========== ============================== ==============================

The figures are the stage slack check's in run ``signoff-2``, and every stage stays within its margin at both levels. At the top, placement has ideal clocks while the lanes' timing models carry their insertion delay, so its slack is optimistic on paths to and from the lanes, and it used 47.0 ps of its 60 ps margin. From global route on, both levels read less slack than sign-off does, so those stages lose none of their margins. In run ``signoff-3``, with the measured table, the lane stays within every margin (placement -30.1 ps, global route +1.8 ps), and the top misses three of them (placement +109.9 ps, global route +26.4 ps, detailed route +28.6 ps), because sign-off times its port paths from a reference register 34 ps later than the flow does (record ``signoff-3``, design review I11). In run ``signoff-4``, which takes that reference on the finished tree and counts the tree's variation at placement, the top keeps every margin (placement -7.2 ps, clock tree -41.5 ps, global route -13.2 ps, detailed route -18.4 ps against sign-off's +145.4 ps; record ``signoff-4``). In run ``signoff-5`` (release 1.3), with the top's own wire rows at placement, the top loses 28.4 ps at placement, 6.5 ps at the tree, 5.6 ps at global route and -17.0 ps at the detailed route against sign-off's +101.3 ps, all within their margins (record ``signoff-5``).
