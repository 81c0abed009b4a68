Own sign-off checks
===================

Sign-off judges each level of Piopio-LZD on its own. A few targets of the specification lie outside what it measures, either because they span both levels or because they compare the flow's own estimates with sign-off's results. The scripts in ``checks/`` measure these, and ``make own-checks`` runs them all after sign-off has run at both levels. The design is signed off only when sign-off passes at both levels and every one of these checks passes.

Each check prints its progress as it runs and ends with one line that holds ``PASS`` or ``FAIL`` and its figures. A check that fails exits with a nonzero status. A missing input, a line that a script can't parse, a simulation or timing session that stops early and a crash all count as a failure, never as a pass. ``own-checks`` runs every check whatever the others give, and then lists the ones that failed.

Checks
------

=========================================================== ======= ===================================================================================== ====================================
Targets                                                     Level   What the specification asks                                                           Limit
=========================================================== ======= ===================================================================================== ====================================
``check-scan-lane``, ``check-scan-top``                     each    A pattern shifted into ``scan_in`` with ``scan_en`` high comes out of ``scan_out``    Exactly the level's count of scan
                                                                    after the chain's length                                                              flops, every bit known
``check-four-state-top``                                    top     No control output is unknown after reset in a four-state simulation                   No unknown bit in any cycle
``check-flat-timing``                                       both    Setup and hold are met across the hierarchy in both modes at both corners             Slack of at least 0
``check-clock-levels``                                      both    Skew and insertion delay across the levels, with the two core trees balanced          5% of the period (62.5 ps)
``check-slvt-lane``, ``check-slvt-top``                     each    SLVT cells are at most 35% of the cells of each level                                 35%
``check-floorplan-top``                                     top     Utilization on the L, and channels beside the lanes                                   Channels of at most 12 um
``check-wire-cap-lane``, ``check-wire-cap-top``             each    Wire capacitance estimated at global route is within 5% of the extracted one          5%
``check-endpoints-lane``, ``check-endpoints-top``           each    The worst 100 endpoints at global route are within 25 ps of sign-off's slack          25 ps
``check-stage-slack-lane``, ``check-stage-slack-top``       each    The slack lost from each stage to sign-off stays within that stage's margin           The stage's margin
=========================================================== ======= ===================================================================================== ====================================

The limits are the specification's. The clock-level limit is the one exception, because the specification states that the two trees are balanced (section Clocks, resets and modes) but gives no figure. It is taken as 5% of the period, the window that sign-off allows port registers around their mean clock arrival at each level on this kit, and it is applied here across the levels.

Running the checks
------------------

Run sign-off at both levels first. Then run ``make own-checks``, or one target at a time. Every input is a make variable with a default path, so you can point a check at another build on the command line, for example ``make check-scan-lane CHECK_LANE_NETLIST=build/lane/place/lzd_lane.v``.

The scan shift and the four-state simulation of the top can run as soon as the top is placed, because the top's own flops join the chain at placement. Point them at the placed top and the routed lane::

    make check-scan-top check-four-state-top CHECK_TOP_NETLIST=build/top/place/lzd_top.v \
      CHECK_LANE_NETLIST=build/lane/final/lzd_lane.v

Each takes under a minute with four simulator threads.

=========================== ================================================================= ==================================
Variable                    Default                                                           Used by
=========================== ================================================================= ==================================
``CHECK_SIGNOFF_LANE``      ``build/signoff/lzd_lane``                                        Every check of the lane
``CHECK_SIGNOFF_TOP``       ``build/signoff/lzd_top``                                         Every check of the top
``CHECK_LANE_NETLIST``      ``layout/final.v`` of the lane's sign-off run                     Scan, four-state, flat timing
``CHECK_TOP_NETLIST``       ``layout/final.v`` of the top's sign-off run                      Scan, four-state, flat timing
``CHECK_LANE_DEF``          ``layout/final.def`` of the lane's sign-off run                   SLVT share
``CHECK_TOP_DEF``           ``layout/final.def`` of the top's sign-off run                    SLVT share, floorplan
``CHECK_LANE_GRT_DB``       ``5_1_grt.odb`` in ``build/lane/orfs/results``                    Wire capacitance, endpoints
``CHECK_TOP_GRT_DB``        ``5_1_grt.odb`` in ``build/top/orfs/results``                     Wire capacitance, endpoints
``CHECK_LANE_METRICS``      The lane's stage records in ``build/lane/orfs/logs``              Stage slack
``CHECK_TOP_METRICS``       The top's stage records in ``build/top/orfs/logs``                Stage slack
``CHECK_RC``                ``build/kit/asap7/setRC.tcl``                                     Wire capacitance, endpoints
``CHECK_TOP_FLOORPLAN``     ``build/top/floorplan/floorplan.json``                            Floorplan
``CHECK_FOUR_STATE_CASE``   ``tests/cases/short_and_empty``                                   Four-state
=========================== ================================================================= ==================================

From sign-off's run of a level, the checks also read ``parasitics/SS.spef`` and ``FF.spef``, ``timing/func/SS/sta.tsv`` and ``report.json``. The simulations run the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and the project's SRAM model ``tb/models/fakeram_256x128.v``, because the kit's own SRAM model ORs each write into the row. The kit has models of its RVT cells only, so LVT and SLVT cells run on the RVT model of the same cell, through wrappers that the scripts write next to their testbench. The simulator's command stands in ``tools/checks.mk``. The timing sessions run OpenROAD's commands in the router.

How each check works
--------------------

Scan shift
~~~~~~~~~~

``checks/scan_shift.py`` reads the level's netlist, and at the top every lane's netlist too, and counts the scan flops (``SDF*``) of the level with those of its lanes. It writes a testbench that holds ``scan_en`` at 1, drives every clock port from one 10 ns shift clock, and shifts a pseudo-random pattern 64 bits longer than that count into ``scan_in``. The script then finds the delay at which ``scan_out`` repeats the pattern exactly. The check passes only if that delay equals the count of scan flops and every output bit after it is known. A flop left out of the chain, a chain cut in two or an extra stage therefore fails. The pattern may come out straight or inverted, because ``SDFH`` has only an inverted output. The synchronizer flops have no scan twin and are not counted.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``checks/four_state.py`` runs the level's netlist from an unknown state, with the kit's cell models and their specify blocks off. At the top, each lane runs as its own routed netlist (``CHECK_LANE_NETLIST``), so an unknown inside a lane reaches the top's ports as it would in the design. Both resets are held low for 16 core cycles, the minimum length of ``rst_n``, and released together. The control clock is the core clock divided by two, rising with every second core edge. Every input is held at 0, except the resets. From the release of reset on, the testbench looks at every control output at each falling edge of the core clock. The control outputs are the ports that match ``*valid``, ``*ready``, ``*tlast``, ``*tuser``, ``*bresp`` and ``*rresp``, and ``scan_out``.

The ready inputs stay at 0 for the first 50 cycles after the release and are then raised for good. A valid flop whose reset is lost holds its unknown while ready is low. With ready high from the start, such a flop reloads from known inputs in every cycle and the loss is not seen (see the failures below).

After the 50 idle cycles, the testbench reads ``ID``, writes ``CONTROL`` and reads ``STATUS`` on AXI4-Lite. It then sends the first three packets of the test case ``short_and_empty`` (an empty stream, and streams of one LZMA chunk of 1 and of 16 bytes) and waits for their output packets. A register access or packet that doesn't complete in time fails the check. The data that comes out is not judged here, because the testbench of the top does that.

``check-four-state-lane`` runs the lane alone on its ``*valid`` and ``*ready`` outputs. The lane's ``scan_out`` is driven by the last flop of its chain, which may hold data without a reset, so it is left out there. The top gates it with ``scan_en``, and the top's check covers ``scan_out``. This target is not part of ``own-checks``.

Flat timing and clocks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/flat_timing.py`` runs ``checks/flat_timing.tcl`` once for each mode at each corner. A session reads the corner's Liberty files, both levels' netlists, the top's SPEF and the lane's SPEF once for each lane instance (``read_spef -path``). It then reads the mode's SDC with the clock tree counted as built, propagates the clocks, and reads the parasitics again, because the SDC sets the port loads. The slow corner takes sign-off's ``SS.spef`` and the fast corner its ``FF.spef``.

Before it times anything, the session counts the drivers that got no wires or only some. Any such driver with a load fails the check, because it would be timed optimistically. Unloaded drivers, such as an unused input port or a full adder's open CON output, are ignored.

``check-flat-timing`` reports the worst setup and hold slack of each mode at each corner against the period, eight figures in all, and passes when none is negative. The session log holds the worst paths.

``check-clock-levels`` takes the clock arrival at every register of both levels in the main mode, midway between early and late, at both corners. SRAM clock pins are left out, because they are no sinks of the tree. It compares the mean arrival at each lane's registers, and the mean arrival at the top's ``ctl_clk`` registers, with the mean arrival at the top's ``clk`` registers. Each must lie within 5% of the period. It also prints the arrival at each lane's clock pin, which is the top's insertion delay, and the spread of arrival over every register of both levels.

Note that the SDC counts the port budgets from the mean clock arrival of the registers that it finds. In the flat run these are the registers of both levels, so the port paths of the top are timed against a slightly different reference than in sign-off's run of the top.

SLVT share and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT share is counted by ``kit/slvt_share.py`` on each level's final DEF, with tap, filler and decap cells left out and the cap taken from ``kit/kit.mk``. The top's floorplan is checked by ``flow/top/check_top_floorplan.py`` on the top's placed DEF, with the unit regions included, because the final DEF no longer holds the DMA quarter's routing blockages. It fails on any channel wider than 12 um and prints the utilization on the L's area, for which the specification sets no limit at the top. The lane's utilization at the start is a floorplan target and is checked in the flow.

Global route against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/global_route.py`` runs ``checks/global_route.tcl`` on the level's database after global route. The session reads the slow corner's Liberty files and the layer RC that the flow used, times the main mode on the built tree, estimates the wires from the global route and writes that estimate as SPEF. It also records the setup slack of every register input and output port. The record is kept with a digest of the content of every input file, of the session's settings and of the session command (``global_route.key``), and the session runs again only when that digest differs or the record is cut short. File dates are not compared, because a restored build folder can hold changed files with old dates. ``checks/endpoint_split.py`` keys its own session in the same way (``split.key``).

``check-wire-cap-*`` compares the total capacitance of the nets that the estimate and sign-off's ``SS.spef`` share. The check passes when the estimate is within 5% of the extraction. It also prints the quartiles of the error per net, the nets that differ most, and the nets that only one side holds, such as buffers added after global route.

``check-endpoints-*`` reads sign-off's setup slack of every endpoint from its timing record of the main mode at the slow corner. It takes the 100 worst endpoints at global route and the 100 worst at sign-off, and every one of them must have a slack at global route within 25 ps of sign-off's. An endpoint that sign-off times and the global route doesn't fails.

``make -f checks/checks.mk split-endpoints-top`` is no check, but it shows where the top's endpoint differences come from. ``checks/endpoint_split.py`` runs ``checks/endpoint_split.tcl`` on the same database, which times the compared endpoints on the estimate and on sign-off's SPEF, and splits each difference along sign-off's worst path into the launch clock, the capture clock with its reconvergence credit, the setup time and the data path. The data path is split by the net that each stage drives, and each net is put in a class by its length per layer pair in the estimate and in the routed DEF (layer, length, density or short). It writes ``split.txt`` with the totals by class, the ten worst endpoints and the nets behind them, and ``endpoints.tsv`` with a row for each endpoint, into ``build/checks/endpoint_split_top``. Record ``endpoint-split-1`` describes its use.

Control clock crossings
~~~~~~~~~~~~~~~~~~~~~~~

``make -f checks/checks.mk clock-crossings-SS`` (or ``clock-crossings-FF``) is no check of a target either. It runs ``checks/clock_crossings.tcl`` in one session for the corner, on the top's layout from sign-off with the corner's SPEF, the Liberty files that sign-off reads at that corner and the SDC in ``CHECK_CROSSINGS_SDC`` (the func file by default). The session reads sign-off's DEF, which sign-off writes from the same database as its odb, because the session command can't read that odb. For ``clk`` to ``ctl_clk``, ``ctl_clk`` to ``clk`` and ``ctl_clk`` to itself, at setup and hold, it prints the launch and capture edges of every path, the count of endpoints, the worst slack and the worst path's start and end points. It also writes the slack of every endpoint to ``clock_crossings/CORNER.tsv``, so two SDC files can be compared with ``diff``. It fails when a crossing times no endpoint, or when the timer warns that a generated clock has no path from its master (STA-1062).

Stage slack
~~~~~~~~~~~

``checks/stage_slack.py`` reads the setup slack that the flow recorded at each stage and sign-off's setup slack of the main mode at the slow corner (``setup_slack_func_SS_ns``). The slack lost by a stage is its own slack less sign-off's, and it must not exceed that stage's margin.

============ ====================== ===========================================================
Stage        Margin variable        Stage record
============ ====================== ===========================================================
Placement    ``LZD_PLACE_MARGIN``   ``detailedplace__timing__setup__ws``
Clock tree   ``LZD_CTS_MARGIN``     ``cts__timing__setup__ws``
Global route ``LZD_GRT_MARGIN``     ``globalroute__timing__setup__ws``
Detail route ``LZD_ROUTE_MARGIN``   ``finish__timing__setup__ws``, the flow's extracted report
============ ====================== ===========================================================

The margins are read from ``flow/lane/config.mk`` and ``flow/top/config.mk``. A margin that is not set fails the check.

Results
-------

``make own-checks`` in run ``signoff-12``, the layouts of release 1.7, ran 14 checks, and two of them failed:

=================== ============================================================================================== ========
Check               Figures                                                                                        Result
=================== ============================================================================================== ========
Scan shift, lane    6,605 bits out of ``scan_out``, inverted, after exactly 6,541 cycles                           PASS
Scan shift, top     65,627 bits out, after exactly 65,563 cycles (eight lanes and the top's own flops)             PASS
Four-state, top     12 control outputs known from the release of reset to cycle 759                                PASS
Flat timing         Worst setup +114.9 ps (func, SS), worst hold +16.9 ps (func, FF), 8 checks                     PASS
Clock levels        Insertion on clk 462.4 to 517.7 ps at SS, skew 55.3 ps over 65,498 registers of both levels.   PASS
                    Lanes up to 29.6 ps after the top's mean arrival (``u_lane_5``, SS), ``ctl_clk`` 22.3 ps
                    after it at SS and 19.8 ps before it at FF, against 62.5 ps
SLVT share          Lane 3.6% of 29,166 cells, top 4.2% of 70,031 cells (cap 35%)                                  PASS
Top floorplan       Widest channel 10.37 um, 66.5% of the core on the placed top                                   PASS
Wire capacitance    Lane -0.11%, top -2.03% (236.7 pF estimated against 241.6 pF extracted, limit 5%)              PASS
Endpoints           Lane 29.1 ps at most (3 of 111 over 25 ps), top 129.7 ps at most (53 of 157)                   FAIL
Stage slack         Lane gains at every stage; top placement lost 30.0 ps of 60 and the tree 28.5 ps of 40         PASS
=================== ============================================================================================== ========

``signoff/pending`` gives the causes and the attempts that missed them. The lane's three endpoints are copy-unit paths that global route times 25.5 to 29.1 ps slower than sign-off, mostly on short M2 and M3 nets that it prices high. The top's misses are the drain's skid registers behind ``m_axis_tready``, which global route reads up to 110 ps better than sign-off, and the drain's outputs ``m_axis_tdata`` and ``m_axis_tkeep``, which it reads up to 130 ps worse. Global route's estimate reads the drain's clock branch about 31 ps late, and the router keeps the skid registers' fanout net on M2-M3 where its global route used M6. The Correlation section of :doc:`technology` gives the earlier figures.

``make sram-paths`` is no check of a target. It runs ``checks/sram_paths.tcl`` in one session for each corner on the lane's layout from sign-off and prints the worst setup and hold slack of the paths into the SRAMs' inputs and out of their outputs, beside the lane's worst, with a full report of each. In run ``signoff-12`` the paths into the SRAMs kept +155.4 ps of setup at SS and +17.2 ps of hold at FF, and the paths out of them +472.8 ps and +82.2 ps.

Failures on bad inputs
----------------------

Each check was seen to fail on a bad input. ``make checks-bad-inputs`` repeats the first three, which use small netlists in ``tests/cases/checks/`` and ``tests/cases/flow/``, and passes only if each of them fails.

=================== ================================================================== =================================================================
Check               Bad input                                                          Failure seen
=================== ================================================================== =================================================================
Scan shift          ``scan_skipped_flop.v``, four scan flops with the third bypassed   The pattern came out after 3 cycles, against 4 scan flops
Four-state          ``unreset_valid.v``, a valid output from a flop without reset      ``out_valid`` unknown in 251 cycles from the release of reset
SLVT share          ``slvt_over.v``                                                    66.7% against 35%
Scan shift          The synthesized lane netlist, before the chain is stitched         No scan flop
Four-state          The placed lane netlist with ``scan_out`` among the outputs        ``scan_out`` unknown in 251 cycles
Four-state          The placed top with the reset input of the parser's packet flag    ``s_axis_tready`` unknown in 5 cycles from the release of reset
                    tied inactive
Four-state          The placed top with the reset input of the drain's output valid    ``m_axis_tvalid`` unknown in 51 cycles from the release of reset.
                    flop tied inactive                                                 With the ready inputs high from the start, the check passed
Scan shift          The placed top with one top flop bypassed in the chain             The pattern came out after 65,593 cycles, against 65,594 scan flops
Scan shift          The placed top with ``scan_in`` of ``u_lane_1`` tied to 0          The pattern never came out
Flat timing         The trial top with a lane SPEF older than the lane's netlist       5,048 loaded drivers without wires and 28,025 with only some
Flat timing         The trial top without a clock tree                                 Setup and hold missed in all 8 checks
Clock levels        The same                                                           18 groups outside 62.5 ps
Floorplan           A damaged trial DEF of the top                                     ``clk`` off its edge, then a crash on an unplaced cell
Wire capacitance    The unit with the kit's stock layer RC                             +20.3% against 5%
Endpoints           The unit against sign-off's record of the fast corner              124 endpoints differ by more than 25 ps, up to 168.8 ps
Stage slack         The flow settings of the lane as they stand                        No ``LZD_CTS_MARGIN``, ``LZD_GRT_MARGIN`` or ``LZD_ROUTE_MARGIN``
Stage slack         The unit with a placement margin of 30 ps                          Placement lost 54.6 ps, over its margin
Every check         No sign-off run                                                    A missing input in each of the 14 checks
=================== ================================================================== =================================================================

The bad netlists of the top were copies of the placed netlist with one connection changed in each. They are not kept, because the project commits no netlist.

Known limits
------------

* The simulations have no delays. A race in a clock tree would make a chain look shorter, which fails the scan check and can't pass it. The simulator was seen to order a tree of 20 buffers and a clock gate correctly.
* The four-state check holds every data input at 0 and sends one test case. An unknown that only other traffic would reach is not seen.
* The four-state check lowers the ready inputs only in the idle window after reset, never during traffic. An unknown that only back-pressure during traffic would reach is not seen.
* The endpoint check reads sign-off's timing record, whose rows are not a documented format. If the rows change, the check fails on the parse rather than passing.
* The clock-level check compares the mean arrival of every register of a lane, not only of the registers on its port paths.
* Stage slack compares the flow's worst slack over both corners with sign-off's slow corner. Setup binds at the slow corner, so the two agree unless a fast-corner path is the worst.
