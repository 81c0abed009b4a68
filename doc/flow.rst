Implementation flow
===================

The lane partition ``lzd_lane`` is built from RTL to GDS, with its views for the top, by ``make``, and every result lands in ``build/``. Synthesis maps the RTL onto the kit's slow-corner cells. The layout then runs in OpenROAD-flow-scripts, with the project's own floorplan, power grid, scan and repair scripts as its hooks. The tools that run each step, and their versions, are listed in ``tools/README.rst``. The top level ``lzd_top`` reuses the kit set-up, the constraint layout and the tool rules, and gets its own floorplan later.

The lane runs through these stages:

======================= =========================== ===============================================================
Target                  Database                    What it does
======================= =========================== ===============================================================
``kit``                 ``build/kit/``              Cell lists, clock cell lists, layer RC table, platform copy
``lane-synth``          ``build/lane/synth/``       Synthesis at the slow corner, cell count, SLVT share
``lane-floorplan``      ``2_floorplan.odb``         Die, SRAMs, pins, rows and taps, grid, scan flop swap
``lane-place``          ``3_place.odb``             Rough placement, scan chain, timing-driven placement, repair, checks
``lane-cts``            ``4_cts.odb``               Clock tree, SRAM clocks on the register tree, setup and hold repair
``lane-grt``            ``5_1_grt.odb``             Global route, repair on its wires
``lane-route``          ``5_route.odb``             Detailed route, antenna check, fill cells
``lane-final``          ``build/lane/final/``       Extraction, final DEF, netlist, GDS and a picture
``lane-views``          ``build/lane/views/``       Abstract LEF and a timing model for each corner, for the top
``lane-equivalence``    ``build/lane/equivalence/`` Equivalence of the placed netlist with the RTL, scan held off
``ci-floorplan-check``                              The floorplan and scan targets on the placed lane
======================= =========================== ===============================================================

Each stage saves its database under ``build/lane/orfs/results/asap7/lzd_lane/base/``, and make restarts from the first stage whose inputs changed. A change to a hook reruns its stage and those after it, and a change to the floorplan scripts, to the RTL or to ``flow/lane/config.mk`` reruns everything from the floorplan on.

Kit set-up
----------

The kit files are generated at build time from the installed ASAP7 platform by the scripts in ``kit/``. They only remove or tighten, and no kit file is copied into the repository. ``kit/kit.mk`` holds the settings.

Cell list
~~~~~~~~~

``kit/cells.py`` reads the slow-corner Liberty files of the three thresholds in use (LVT, RVT and SLVT) and writes the kept cells to ``build/kit/cells.txt`` and the removed ones, each with its reason, to ``build/kit/removed.txt``. Of 606 cells, 399 are kept and 207 removed. The removed cells are barred in synthesis and in every repair step of the layout.

========================== ======================================================================
Removed, in each threshold Reason
========================== ======================================================================
``HB1xp67`` to ``HB4xp67`` Delay cells
35 drives below x0.5       The weakest drives, listed below
``DFFHQx4``                No scan twin, so plain flops map to ``DFFHQN`` and are swapped for ``SDFH``
``DFFLQN*``, ``DFFLQx4``   Falling edge, which no register of the design uses
``DHL*``, ``DLL*``         Latches, which the design has none of outside the clock gate cells
``DFFASRHQNx1``            Instantiated by the reset synchronizer wrapper only
``ICG*``                   Instantiated by the clock gate wrapper only
``SDFH*``, ``SDFL*``       Put in by the scan swap after the floorplan
========================== ======================================================================

The drives below x0.5 are ``INVxp33``, ``NAND2xp33``, ``NAND3xp33``, ``NAND4xp25``, ``NAND5xp2``, ``NOR2xp33``, ``NOR3xp33``, ``NOR4xp25``, ``NOR5xp2``, ``A2O1A1Ixp33``, ``A2O1A1O1Ixp25``, ``O2A1O1Ixp33``, and the ``xp33`` drives of ``AOI21``, ``AOI22``, ``AOI31``, ``AOI32``, ``AOI33``, ``AOI222``, ``AOI311``, ``AOI321``, ``AOI331``, ``AOI332``, ``AOI333``, ``OAI21``, ``OAI22``, ``OAI31``, ``OAI32``, ``OAI33``, ``OAI222``, ``OAI311``, ``OAI321``, ``OAI322``, ``OAI331``, ``OAI332`` and ``OAI333``.

Clock cells
~~~~~~~~~~~

The clock tree is built of LVT cells only. The same script writes ``build/kit/clock_buffers.txt`` (the twelve LVT ``BUF`` cells from x2 up) and ``build/kit/clock_inverters.txt`` (the LVT ``INV`` cells from x2 up and the ten ``CKINVDC`` cells). The flow passes the buffer list to the tree builder.

SLVT cap
~~~~~~~~

At most 35% of the standard cells of each level may be SLVT cells (``KIT_SLVT_CAP_PCT``). ``kit/slvt_share.py`` counts the cells of a netlist or a DEF by threshold, with taps, fill and decap cells left out, and fails when the SLVT share is above the cap. It runs on the synthesized netlist and on the placed DEF.

Layer RC
~~~~~~~~

Every estimate of wire resistance and capacitance in the flow reads the layer RC table that ``KIT_RC_TABLE`` in ``kit/kit.mk`` names. By default that is ``kit/layer_rc_fitted.csv``, which is fitted to the extraction of both levels and committed with its generator. ``kit/platform.py`` builds a run-time copy of the platform in ``build/kit/asap7/`` whose RC script is written from the table, so that every step of the flow and the correlation checks read the same values. The via resistances stay the platform's. ``kit/layer_rc.py`` writes the platform's own values as a first table, ``build/kit/layer_rc.csv``, and the fit takes the rows that it cannot fit from there.

================= ======= ==========================================================
Column            Unit    Meaning
================= ======= ==========================================================
``layer``                 Routing layer, or ``signal`` and ``clock`` for the wire estimates at placement
``r_kohm_per_um`` kohm/um Wire resistance
``c_ff_per_um``   fF/um   Wire capacitance, neighbours included
``source``                Where the row comes from
================= ======= ==========================================================

The table in use, fitted to both levels in record ``rc-fit-2``, and its correlation figures at both levels are given in :doc:`technology`.

How the table is fitted
^^^^^^^^^^^^^^^^^^^^^^^

``make kit-rc-fit`` refits the table from a routed lane and its sign-off extraction at SS. It runs ``kit/layer_rc_samples.tcl`` twice on the global-route database, with ``kit/fit_layer_rc.py`` after each session:

#. The first session estimates every net from its global route once for each layer, with only that layer priced at 1 fF/um and 1 kohm/um. Each net's capacitance in that estimate is its length on the layer, measured exactly as the estimate measures it. The session also estimates the wires at placement and lists the clock nets and the input capacitance of every cell pin.
#. The capacitance of every layer with at least 2,000 um of wire is fitted to each net's extracted capacitance, coupling included, by least squares with each net weighted by the inverse of its capacitance. The weight takes a net's error to grow with its length. Without it the longest nets set the fit, and in run ``lane-rc-2`` the short nets on the critical paths came out about 10% high, which failed the endpoint check.
#. The second session estimates the wires again at the fitted capacitance, once with only the vias resisting and once with each fitted layer alone at 1 kohm/um.
#. The resistance of each layer is fitted in the same way to each net's summed extracted resistance, less the resistance of the estimate's own vias. The estimate puts that resistance into a different tree from the router's, which reaches the pins through short branches and via stacks, so equal sums still gave 15% more Elmore delay at the load pins. One factor for all fitted layers (0.713) is therefore fitted to the Elmore delay of every load pin. The table's resistance is an effective value for the global-route estimate, below the routed wires' own resistance per um.
#. The clock row takes the clock nets' extracted capacitance and their wire resistance, without vias, over their length at placement, the only estimate that uses it. Global routing prices clock wires by their layers.

The fit takes both levels together, since one table serves both. Each level's samples get the same total weight, because the top's many nets would otherwise set the lane's values (record ``rc-fit-2``). You refit from signed-off layouts by naming the run of each level, for example::

    make kit-rc-fit KIT_RC_RUN_lzd_lane=lane-signoff-2 KIT_RC_RUN_lzd_top=top-final-1

============================ ========================================================= ================================================
Variable                     Meaning                                                   Default
============================ ========================================================= ================================================
``KIT_RC_LEVELS``            Levels fitted together                                    ``lzd_lane lzd_top``
``KIT_RC_RUN_LEVEL``         Run of each level, named in the table's header            none, required
``KIT_RC_SIGNOFF_LEVEL``     Sign-off folder whose ``parasitics/SS.spef`` is fitted    ``build/signoff/LEVEL``
``KIT_RC_DB_LEVEL``          Global-route database of the same layout                  the level's ``5_1_grt.odb``
``KIT_RC_SDC_LEVEL``         Constraints of the sessions                               the level's func SDC
``KIT_RC_LIBS_LEVEL``        Slow-corner Liberty files of the level                    the kit's cells and the SRAM, and at the top the lane's slow view
``KIT_RC_SAMPLES``           Folder for the samples and the sessions' logs             ``build/kit/rc_samples``
``KIT_RC_OUT``               Table written                                             ``kit/layer_rc_fitted.csv``
============================ ========================================================= ================================================

The global-route database and the extraction must come from the same layout, and the fit stops when more than 0.1% of the nets are found on one side only. A new table changes the RC script, so the next make rebuilds each level from its floorplan. The sessions and the fit take about 50 s.

Correlation
^^^^^^^^^^^

The correlation checks (``check-wire-cap-*`` and ``check-endpoints-*`` in ``checks/checks.mk``) compare the estimate from each level's global route with sign-off's extraction and timing at SS, as :doc:`checks` describes. Less pessimism at global route means less repair, so a refitted table moves sign-off's slack as well. With the table of record ``rc-fit-2`` the lane's setup slack fell from +106.2 ps to +56.1 ps (record ``closure-trials-1``). The signal row, which only the placement estimate uses, keeps the platform's value.

Constraints
-----------

The constraints stand in ``constraints/`` as one file a level and mode: ``lzd_lane.func.sdc``, ``lzd_lane.shift.sdc``, ``lzd_top.func.sdc`` and ``lzd_top.shift.sdc``. They are in ps and fF, as the ASAP7 Liberty files are. Each file gives the clocks, the on-chip variation, the case analysis of ``scan_en``, the drive and load of the ports, and the port budgets, in that order.

========= ================ =========== ============================================================
Mode      Clock            Period      Notes
========= ================ =========== ============================================================
func      ``clk``          1,250 ps    Both levels
func      ``ctl_clk``      2,500 ps    Top only, at its port, rising with ``clk`` at 0 ps
shift     ``clk``          10,000 ps   Both levels, the tester's clock
shift     ``ctl_clk``      10,000 ps   Top only, the same tester clock, in phase with ``clk``
========= ================ =========== ============================================================

Every clock has 40 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late. The SRAM has a typical view only, so its delays are derated by 60% late and 33% early instead, and its setup check by 52%, as :doc:`technology` derives. ``scan_en`` is held at 0 in func and at 1 in shift by case analysis. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers, through the sign-off SDC helper. Before the tree is built that is the clock edge itself, and once it is built the budget refers to the register nearest the mean.

The lane registers every port next to its pin and keeps 35% of the period for the path between the pin and the register. The rest, 65% of the period, is the budget outside the lane in each direction:

* func: 0.65 x 1,250 ps = 812.5 ps, leaving 437.5 ps inside the lane,
* shift: 0.65 x 10,000 ps = 6,500 ps.

The least input and output delay is 0 at both levels. The lane's ``rst_n`` is a plain synchronous input, registered at the top, and has the same budget as the data ports.

=========================== ============= =============== ===============
Top ports                   Clock         func            shift
=========================== ============= =============== ===============
``s_axis_*``                ``clk``       500 ps          2,500 ps
``m_axis_*``                ``clk``       560 ps          2,500 ps
``s_axil_*``                ``ctl_clk``   1,250 ps        2,500 ps
``scan_*``                  ``clk``       312.5 ps        2,500 ps
``rst_n``, ``ctl_rst_n``                  625 ps bound    625 ps bound
=========================== ============= =============== ===============

At the top, ``rst_n`` and ``ctl_rst_n`` are asynchronous and reach only the reset synchronizers. They have no port budget. Their paths are bounded by ``set_max_delay -ignore_clock_latency`` to half a core cycle and have no hold check (``set_false_path -hold``). The sign-off configuration names them as a reset crossing. The scan ports of the top carry no data in func, and keep there the shift mode's share of the period, a quarter, to stay constrained. With the lane's share of 0.65, which they had up to run ``signoff-3``, ``scan_in`` through the hold buffers that the shift mode needs set the top's worst path at sign-off.

Exceptions
~~~~~~~~~~

Each exception has its reason written above it in the SDC. There are three kinds:

* the case analysis of ``scan_en`` in each mode,
* the bound and the hold exclusion on the asynchronous resets at the top,
* the corner derate of the SRAM.

The flow's own SDC is the func file, read with the case analysis of ``scan_en`` released (``flow/hooks/scan_free.tcl``). Shift paths are then timed at the func period, so that they get hold repair, and ``scan_en`` gets a buffer tree. Both sign-off modes hold ``scan_en`` constant and never time it, so in the flow it arrives at the clock edge rather than at the end of the port budget. Otherwise the placement repair works on the enable tree, as it did in run ``lane-place-1``.

Synthesis
---------

Synthesis reads the slow-corner cells of the three thresholds with the removed cells barred and the SRAM's Liberty file last, and the RTL with every module found in its own file under ``rtl/``. Its settings are chosen for the checks that follow it:

* registers keep their RTL names and are neither dropped nor joined when constant or equal, so that the sign-off RTL check can pair them,
* every register stores the RTL's value, never its complement,
* instantiated clock gates are kept, an always-enabled one too,
* the stages of the run are written for the equivalence check.

The constraint is the lane's func SDC. Flops map to ``DFFHQNx1`` to ``DFFHQNx3``, which have scan twins. Each synthesis reports its cell count against the plan's estimate of 26,000 a lane and the planned 52,000, and fails above 1.5 times the planned count.

Floorplan
---------

``flow/lane/floorplan.py`` sizes the lane from the synthesized netlist and writes the die for the flow (``floorplan.mk``), the SRAM placement (``macros.tcl``), the pin placement (``pins.tcl``) and a record for the checks (``floorplan.json``), all in ``build/lane/floorplan/``. The Tcl files find the SRAMs and ports by query, so they follow the RTL's names.

Core size
~~~~~~~~~

The core was sized at RTL freeze to hold the cells and the six SRAMs at 52% utilization, with flops counted at the size of their scan twins. From the synthesis of run ``lane-place-2``:

=============================================== ===================
Item                                            Figure
=============================================== ===================
Cells as synthesized                            3,546 um2
Cells with scan flops                           4,022 um2
Six SRAMs of 16.72 x 84 um                      8,427 um2
Core at 52% (12,449 / 0.52)                     23,942 um2
Core, at the plan's aspect of 160 to 142        164.21 x 145.80 um
Die, with a 1.08 um margin all round            166.37 x 147.96 um
=============================================== ===================

The lane is larger than the plan's 160 x 142 um because its cells take 3,546 um2 against the plan's 3,400 um2, and scan adds 476 um2. The outline is frozen since, so the flow passes that core to the generator (``LANE_CORE`` in ``flow/flow.mk``), which then only checks it against the site grid and the SRAM row. Sized afresh from the synthesis under the SRAM's corner derate, the core came out one site wider, which sign-off's goal on the die area failed.

SRAMs
~~~~~

The SRAMs stand in one row along the bottom edge of the core, flush with it, so that no thin row is left below them. Their pins are on M4 along one side, so each faces a channel of logic and each channel is faced by two SRAMs:

=========== ============== ============= ========================
Slot        SRAM           Orientation   x (um)
=========== ============== ============= ========================
P0          probability 0  MY            1.08
P1          probability 1  R0            39.08
P2          probability 2  MY            55.80
P3          probability 3  R0            93.79
H0          history 0      MY            110.51
H1          history 1      R0            148.57
=========== ============== ============= ========================

The three channels are 21.28 um wide, which is the width left over by the SRAMs, shared equally. The range decoder reads the four probability SRAMs from the first two channels and the band above them, and the bank logic reads the two history SRAMs from the third channel. SRAMs that stand back to back (P1 and P2, P3 and H0) abut. Rows are cut 2 um around each SRAM, which keeps cells off the SRAM pins and leaves every row piece in the channels 17.3 um wide, wide enough for its taps.

Pins
~~~~

All 475 signal pins are on M5 along the top edge, which faces the spine in the R0 orientation. They are grouped by interface from left to right, each group over the logic that it serves, with the crossbar side on the right:

============ ===================================================== ================ ======
Group        Ports                                                 Span (um)        Pins
============ ===================================================== ================ ======
control      ``rst_n``, ``scan_*``, ``dsp_*``, ``sts_*``           1.08 to 72.52    67
window       ``clk``, ``hrd_*``, ``hwr_*``, ``hrsp_*``             72.52 to 110.51  190
bank         ``brd_*``, ``bwr_*``, ``brsp_*``, ``bptr_*``          110.51 to 165.29 218
============ ===================================================== ================ ======

Pins sit on M5 tracks clear of the M5 supply straps, at least 0.096 um apart.

Power grid
~~~~~~~~~~

``flow/lane/pdn.tcl`` builds the grid up to M6. The M1 and M2 rails follow the rows, M5 straps run upward and M6 straps across, both at a pitch of 5.4 um, and the M6 straps are the lane's supply pins. Over each SRAM, M5 straps at a pitch of 4 um cross the SRAM's M4 supply bars, kept 1 um inside them so that every crossing gets a via. The settings stand in ``flow/lane/grid.mk``, which the pin placement reads too. Signals route on M2 to M6.

Scan
----

Full scan uses ``SDFH`` flops. After the floorplan, ``flow/scan/swap.tcl`` replaces each ``DFFHQN`` by the ``SDFH`` of the same drive and threshold, under the same instance name, and joins its scan enable to ``scan_en``. It fails on any flop without a scan twin. The synchronizer flops (``DFFASRHQNx1``) are not swapped and stay out of the chain.

After a first rough placement, ``flow/scan/stitch.tcl`` joins the flops into one chain from ``scan_in`` to ``scan_out``, in bands of 5.4 um that run down the left half of the core and up the right half, each band in the other direction from the one before. ``SDFH`` has an inverted output only, so the chain inverts at every flop. The RTL's own ``scan_out`` driver is then left without a load and is removed.

Placement and margins
---------------------

Global placement is timing-driven at a target density of 0.6. Ports are buffered, the design is repaired for slew, capacitance and fan-out, and the cells are legalized. ``flow/hooks/place_repair.tcl`` then repairs setup to the placement margin and legalizes again.

Each stage from placement on repairs setup to a margin that covers what the later stages will lose, so that sign-off still meets the period:

============ ========= ===================================================================
Stage        Margin    What it covers
============ ========= ===================================================================
Placement    60 ps     Clock skew once the tree is built (30 ps), 5% OCV on the part of the tree that launch and capture do not share (15 ps), and wires longer than estimated (15 ps)
Clock tree   40 ps     Routed wire against the estimate (15 ps), and the specification's 25 ps between the worst endpoints and sign-off
Global route 25 ps     The specification's 25 ps between the worst 100 endpoints and sign-off
Detail route 10 ps     Extraction against the router's own estimate
============ ========= ===================================================================

The clock tree and global route stages repair setup to their own margins, ``LZD_CTS_MARGIN`` and ``LZD_GRT_MARGIN``. Nothing is repaired after detailed routing, so ``LZD_ROUTE_MARGIN`` only bounds what the routed lane's slack, as the flow extracts it, may lose to sign-off. All four margins stand in ``flow/lane/config.mk``, where the stage slack check reads them.

Clock tree
----------

The tree is built on the placed lane from the kit's twelve LVT buffers (``CTS_BUF_LIST``), with an LVT ``BUFx12`` at its root. Clock wires are estimated with the clock row of the layer RC table, as the kit set-up explains. The stage has two hooks, ``flow/hooks/cts_prepare.tcl`` before the tree and ``flow/hooks/cts_repair.tcl`` after it.

Before the tree is built, the six SRAM clock pins are taken off the clock net. The tree builder would otherwise give the SRAMs a tree of their own, clocked well ahead of the registers, and hold repair would pay for the difference. Once the register tree stands, each SRAM gets an LVT ``BUFx12`` of its own, placed 2.5 um above its clock pin and fed from the input net of the leaf buffer nearest to that pin. The SRAM is then clocked with the registers around it, and its clock pin, which alone loads the buffer with 25 fF, gets a slew like theirs. Only leaves outside the clock gate, with the clock upright, are taken.

The repair hook then refuses any buffer or inverter on the clock network that is not on the kit's clock lists. It reads the func constraints again with the tree counted as built, so that the port budgets count from the registers' mean arrival, and releases ``scan_en`` as in placement. It stitches the scan chain again by clock arrival (``flow/scan/order.tcl``, as at the top; see the Scan section of :doc:`floorplan`), from the flop behind ``scan_in`` to the flop before ``scan_out``, and repairs the new hops to the slew, load and length limits. Setup is then repaired to ``LZD_CTS_MARGIN`` and hold to ``HOLD_SLACK_MARGIN`` (20 ps), at the slow and the fast corner together, and the cells are legalized. The stage record is written again at the end, so that it holds the repaired slack rather than that from before the repair.

During that repair and the one after global route, the nets from the lane's input ports to their port buffers are kept from change (``flow/hooks/port_nets.tcl``, ``set_dont_touch``). Such a net has the port buffer as its only load, so a hold buffer there delays every path from the input, the setup-critical ones too, where placement cannot see it: in run ``signoff-8`` two hold buffers (73 ps) on ``brsp_ready`` cost the lane 65 ps of setup. With the nets kept, the hold buffers go after the port buffer, on the branches that are short (record ``lane-correlation-1``).

The hold margin of 20 ps covers what extraction takes from the flow's estimate. In run ``lane-final-2`` the flow kept 20.0 ps at global route, its own extraction read 15.7 ps, and sign-off 15.3 ps at FF. What is left also serves the top: in run ``signoff-clean-1`` flat timing read the same 16.1 ps of hold inside a lane as the lane's own sign-off.

The tree of run ``lane-final-2``, with sign-off's figures unless marked:

=============================================== ====================================================================
Figure                                          Value
=============================================== ====================================================================
Tree buffers                                    331 in up to five levels, 312 of them leaves, and six at the SRAMs
Registers                                       6,545, of which 139 are behind the clock gate
Mean insertion delay                            186 ps at SS, 135 ps at TT, 108 ps at FF
Skew between registers                          8.9 ps
Port registers from the mean                    5.4 ps at most, over 588 registers
Clock-pin slew at TT                            25.9 ps at most, against sign-off's 60 ps
Clock slew at SS                                54 ps at most on the tree and 38 ps at the SRAMs, by the flow's extraction
Hold buffers                                    1,579 after the tree, and 192 more at global route
=============================================== ====================================================================

Top clock tree
~~~~~~~~~~~~~~

The top's repair hook (``flow/top/cts_repair.tcl``) works on the same lines, and adds two steps that the lane does not need.

Before the tree is built, ``flow/top/cts_prepare.tcl`` sets a latency of ``-LZD_LANE_CLOCK_LEAD`` (15 ps) on each lane's clock pin, and the tree builder builds it as skew and removes it. Without it, a build with the top's own placement wire rows clocked the lanes 20 to 47 ps after the top's mean at SS, and the rule below stopped it. The lead was set from three trials of the tree stage (record ``clock-plan-3``), since the lanes' offsets do not follow it in proportion.

After the tree, each lane's registers are estimated at the arrival of the lane's clock pin, midway between early and late, plus the lane's insertion delay. The insertion is the mean of the earliest and latest insertion in the lane's timing view (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``), read at the pin's slew. The estimate is compared with the top registers' mean arrival on ``clk`` at SS and FF, and every lane's offset is printed. A lane that is more than ``LZD_LANE_CLOCK_TARGET`` (44 ps) early gets ``LZD_CLOCK_DELAY_BUFFER`` cells on its clock pin, one at a time, until it is inside. A lane that is more than 44 ps late stops the flow with an error, because a delay at the lane cannot help and the tree has to be balanced again. The 44 ps are the specification's 62.5 ps less 18.4 ps. That is the largest change of a lane's offset between the tree stage and sign-off's clock-level check in run ``signoff-4``, and it includes the estimate's own error of about 3 ps at SS against the flat figure.

The port budgets count from the register nearest the registers' mean arrival, which the constraints pick when they are read. The tree stage reads them again on the finished tree. The global route stage reads them again after its first estimate from the global route, ahead of its repairs, through a wrapper of ``estimate_parasitics`` in ``flow/top/grt_prepare.tcl``. The final report reads them again after it has read its extraction, through a wrapper of ``read_spef`` in ``flow/top/final_prepare.tcl``. Each time, the log prints the reference register of each clock and its offset from the mean at both corners (``port budgets:``) and the lanes' offsets (``lane clocks:``).

Routing
-------

Global routing uses M2 to M6 for signals and M4 to M6 for clocks, with the platform's 25% cut of every layer's capacity. The lane's hook (``flow/lane/grt_prepare.tcl``) keeps the clock trunks, the clock nets that drive only tree cells, on M5-M6 (``LZD_CLOCK_TRUNK_LAYERS``) and the nets into the SRAM pins on M5-M6, where they cross the SRAMs (``LZD_SRAM_INPUT_LAYERS``), in both routers. It prices the global routes with the lane's own layer rows, which the technology set-up describes, and keeps the input port nets from the repair as the tree stage does. On the wires that it estimates from the global route, the flow repairs setup to ``LZD_GRT_MARGIN`` (set by ``flow/hooks/grt_prepare.tcl``) and hold to the hold margin, and routes the changed nets again. You judge the lane here, before detailed routing: no gcell edge may be over its real capacity, and setup should hold the stage's margin. ``make lane-grt`` stops at this stage. In run ``lane-final-2``, 8 edges were one track over the cut capacity, all of them with tracks left, and setup stood at +73.5 ps.

Before the detailed router, ``flow/lane/route_prepare.tcl`` sets the trunks and the SRAM nets again, and keeps each signal net of 20 um and more on the layer pair that holds 60% of its global route (M2-M3, M4-M5 or M6 alone), as the top does, so that the router lays the wire that the estimate priced (record ``lane-correlation-1``). The detailed router then finishes every net. The ASAP7 technology LEF has no antenna rules, so the antenna check finds nothing to repair. Every free site is filled with the platform's filler and decap cells (53,814 cells). There is no metal density fill, since the platform gives no fill rules and the lane's sign-off does not ask for the density rules.

Final layout
------------

The final step extracts the routed lane with the platform's rules and writes the DEF, before extraction, and the netlist without physical cells. Its slack, at SS with both corners' repair behind it, is the route stage's figure for the stage slack check. The GDS is merged by KLayout from that DEF and the cells' layouts of the three thresholds. The platform has no SRAM layout, so each SRAM stays an empty cell, and sign-off takes it as a black box with its LEF pins. Pins are written on the platform's pin datatype (251), with their labels on datatype 2, and sign-off's LVS finds every port there, so no pin shapes are copied to another datatype.

``lane-final`` copies the DEF, the netlist and the GDS to ``build/lane/final/``, which sign-off reads, and draws ``lzd_lane.png`` from the DEF at 0.4 um a pixel.

The flow's own power grid analysis, with the flow's default switching activity and the SRAMs' Liberty power, reads a drop of 0.47% on VDD and 0.46% on VSS. It is an estimate only. Sign-off's drop needs the workload, which the lane's sign-off does not have yet.

Views for the top
-----------------

``lane-views`` writes what the top needs to place and time the lane into ``build/lane/views/``. Each timing model is written in a session of its own, with that corner's cells and the SRAM's typical view, because a session with several corners gives every model the slow clock-to-output. The constraints are the func file without its ``set_driving_cell`` lines, since the model would count the clock port's driver into every arc, and with ``scan_en`` released, so that the scan paths keep their arcs. The wires are extracted afresh in each session.

======================== ==================================================================================
File                     Contents
======================== ==================================================================================
``lzd_lane.lef``         Abstract: the 475 signal pins on M5 along the top edge, VDD and VSS on the M6 straps, every used layer blocked over the die
``lzd_lane.slow.lib``    Timing model at SS, 0.63 V, 100 C
``lzd_lane.typical.lib`` Timing model at TT
``lzd_lane.fast.lib``    Timing model at FF
``lzd_lane.CORNER.spef`` The extracted wires that each model was written from
``lzd_lane.views.sdc``   The constraints of the models
======================== ==================================================================================

The models keep the lane's 5% on-chip variation in their arcs. A top that derates the lane's arcs again counts it twice.

Checks
------

``lane-place`` fails unless these hold on the placed lane:

* ``flow/check_place.tcl``, once in each mode with the sign-off SDC: no constraint matches nothing, no endpoint is unconstrained, no register is unclocked, every macro is fixed, upright or mirrored about the y axis, inside the core and apart from the others, every supply pin is on its supply net, both grids hold together, and the placement is legal.
* ``flow/check_floorplan.py``: utilization at the start within one point of 52% and no more than ten points higher once placed, each SRAM in its slot and orientation, no row or cell within 2 um of an SRAM, every signal pin on M5 on the top edge within its group, the supply pins on M6, routing on M2 to M6 and the grid no higher, and one chain from ``scan_in`` through every scan flop to ``scan_out``, with no plain flop left.
* ``kit/slvt_share.py`` on the placed DEF.

``lane-equivalence`` proves the placed netlist equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` left out of both. The RTL leaves some values open (case statements without a default that match nothing, and reads past the end of an array), and the check lets such a value take any value. It prints the places where the RTL does so.

The clock tree stage also refuses a buffer or inverter on the clock network that is not an LVT clock cell. Each of these checks was seen to fail once on a bad input, from ``tests/cases/flow/`` or a setting given on make's command line to a copy of the flow's folder:

============================ =============================================================== ====================================
Input                        Check                                                           Failures seen
============================ =============================================================== ====================================
``lane_bad.sdc``             ``check_place.tcl``                                             A port that does not exist, an exception that matches nothing, five unconstrained outputs
``damage_placement.tcl``     ``check_place.tcl`` on the damaged copy of ``3_place.odb``      An SRAM freed and turned R180, a cell off its supply, the grid and the placement
``floorplan_bad.def``        ``check_floorplan.py`` with ``floorplan_bad.json``              All seven checks
``slvt_over.v``              ``slvt_share.py``                                               An SLVT share of 66.7%
``LZD_CLOCK_ROOT_BUFFER``    ``cts_repair.tcl``, with ``BUFx12_ASAP7_75t_R`` at the root     The root buffer, an RVT cell
============================ =============================================================== ====================================

Sign-off of the lane
--------------------

``signoff/lzd_lane.toml`` points sign-off at the synthesized netlist and at the final DEF and GDS in ``build/lane/final/``. Between layouts you time the lane alone, which takes about four minutes on eight cores::

    signoff run signoff/lzd_lane.toml --only slack,electrical,clocks --out build/signoff/lane_timing -j 8

Once the layout is clean, you run every group but the function checks, in about six minutes::

    signoff run signoff/lzd_lane.toml --only layout,timing,logic,decks --out build/signoff/lane_full -j 8

``make signoff-lane`` runs the lane's whole sign-off, every group, after writing the lane's supply sources where the top's M7 straps cross its M6 supply pins (``flow/lane/power_sources.py``). Power and IR drop take the activity of the testbench's workload run at the lane instance ``dut.u_lane_0``. The project's own checks in ``checks/checks.mk`` read sign-off's results from ``build/signoff/lzd_lane/``, the command's default folder, unless ``CHECK_SIGNOFF_LANE`` names another.

ECO 1
-----

ECO 1 made a write of CONTROL.CLEAR clear ERROR on release 1.3's routed top, and that layout is release 1.4. The change is part of the RTL since release 1.5, whose layout is built anew, so the ECO's stages are not part of the build. Its scripts and make rules stay in ``eco/``, its design file and sign-off configuration in ``designs/lzd_top_eco1.json`` and ``signoff/lzd_top_eco1.toml``, and they run at release 1.4's commit ``0f9d696``, where ``make eco1-final`` builds the ECO's top from the base's routed top and ``make signoff-eco1`` signs it off. Record ``signoff-6`` gives that run.

The method is kept for later ECOs. ``eco/logical_patch.py`` finds the smallest change of the routed netlist that gives the patched RTL's function. It simulates the routed netlist and the patched top's synthesized netlist on the same random patterns at every register, macro and port endpoint, then searches the routed cone of the endpoints that differ for one point, and then two, that a new cell can drive from nets that the routed design already has. Copying the synthesized cone instead would leave the routed cone's cells dead (finding E1 of :doc:`design_review`). ``eco/eco_layout.tcl`` checks each point of the patch against the final database by query, replaces the cells, places the new ones with every other cell locked, reports slew, capacitance and timing on the changed nets before routing, and routes them incrementally. The ECO's sign-off configuration holds a ``[frozen]`` table against the base's routed top, with the replaced cells as its only exceptions.

Runs
----

You build the placed lane and prove it with ``make lane-place lane-equivalence``, from the project's Makefile, or with ``make -f flow/flow.mk lane-place lane-equivalence`` alone. On eight threads the whole lane takes about a minute from RTL to the checked placement, and the equivalence check about 20 s more. ``make lane-final lane-views`` goes on to the GDS and the views for the top. From a clean build folder, synthesis included, that takes about a minute and a half, and two such builds gave the same final DEF.

Synthesis of each level depends on a checksum of its sources (``sources.sha256`` in the synthesis folder), which make rewrites only when their content changes. A checkout, or an edit of a unit that only the top uses, therefore does not rebuild the routed lane. The later stages follow the dates of their inputs.

``make signoff`` builds both levels to GDS and runs the lane's whole sign-off, then the top's. The top is first routed without an ECO and its extraction and electrical checks are run. The ECO stage (``flow/top/eco.tcl``, on sign-off's extraction) and a new final layout follow only when that check fails. The top's whole sign-off and the project's own checks end the target.

The runs that decided something are listed in ``runs/runs.rst``, each with a record of its own. The latest, ``lane-signoff-2`` and ``top-final-1``, give the whole sign-off of both levels at RTL freeze.
