Top floorplan
=============

The top ``lzd_top`` is an L around the DMA engine. Its die is the bounding box, and the DMA engine takes the box's upper-right quarter, which the block keeps free of cells, pins, wires and supply straps. The eight lanes are hardened macros of one size. Six of them stand in two rows of three below a horizontal spine at mid-height, and two stand in two rows of one above it on the left. The spine carries the horizontal traffic and holds the crossbar, the drain and the control registers, and the chunk parser sits in the strip between the upper lanes and the notch. The plan behind this layout is in the Floorplan section of :doc:`specification`. This page gives the sizes that follow from the lane's real outline, the scripts that build the floorplan and take it on to the GDS, and what they produced.

``make top-floorplan`` and ``make top-place`` draw the layout to ``build/top/floorplan/lzd_top.png`` and ``build/top/place/lzd_top.png``, and the grid above the lanes to the same names with ``_grid``.

Outline
-------

The die follows from the lane's outline and the channel width. Every lane side faces another lane, the spine, the parser's strip or the die edge across one channel of 10 um, which stays under the specification's limit of 12 um once positions are snapped to the grids. Lane x positions are rounded up to multiples of 0.432 um (8 sites, 9 M5 tracks) and y positions to multiples of 0.54 um (two rows), so every lane pin stands on an M5 track and every lane starts on a row pair.

The lane's outline is read from its LEF, so the top follows the lane's own floorplan. With the lane at 166.374 by 147.96 um, as routed in run ``lane-rc-3``, the top is sized as follows.

=============================== ================================================================= ========================
Figure                          Derivation                                                        Value
=============================== ================================================================= ========================
Column x                        10, then each x + 166.374 + 10, rounded up to 0.432               10.368, 187.056, 363.744 um
Die width                       363.744 + 166.374 + 10, rounded up to 0.108                       540.216 um
Row y below the spine           10, then 10.26 + 147.96 + 10, rounded up to 0.54                  10.26, 168.48 um
Spine bottom                    168.48 + 147.96 + 10, rounded up to 0.54                          326.70 um
Mid-line, notch bottom edge     326.70 + 60.48, the spine under the notch                         387.18 um
Spine top left of the corner    326.70 + 120.96                                                   447.66 um
Row y above the spine           447.66 + 10 and then + 157.96, each rounded up to 0.54            457.92, 616.14 um
Die height                      Twice the mid-line                                                774.36 um
Notch's inner corner            Half the width, half the height                                   (270.108, 387.18) um
DMA quarter                     270.108 by 387.18 um                                              104,580 um²
Area of the L                   540.216 x 774.36 less the quarter                                 313,741 um²
=============================== ================================================================= ========================

The spine is 120.96 um high left of the inner corner and 60.48 um under the notch, so both halves of the die hold two lanes and three channels. These are the specification's heights (see its Spine height section), which replaced the first 60.48 and 30.24 um after run ``top-floorplan-1``. The die is larger than the specification's estimate of about 520 by 750 um because the lane is larger than 160 by 142 um.

The core is the L itself, 1.08 um inside the die's edges and the notch's edges, so rows exist only on the L. The die stays the bounding box, as the specification and the integration notes have it.

Lanes
-----

============ =========== ================= ============= =============================================
Lane         Slot        Origin (um)       Orientation   Ports face
============ =========== ================= ============= =============================================
``u_lane_0`` near 0      10.368, 168.48    R0            The spine's left part
``u_lane_1`` near 1      187.056, 168.48   R0            The spine under the crossbar
``u_lane_2`` near 2      363.744, 168.48   R0            The spine under the notch
``u_lane_3`` far 0       10.368, 10.26     R0            ``u_lane_0``, and reach the spine on M7 over it
``u_lane_4`` far 1       187.056, 10.26    R0            ``u_lane_1``, and reach the spine on M7 over it
``u_lane_5`` far 2       363.744, 10.26    R0            ``u_lane_2``, and reach the spine on M7 over it
``u_lane_6`` upper near  10.368, 457.92    MX            The spine from above
``u_lane_7`` upper far   10.368, 616.14    MX            ``u_lane_6``, and reach the spine on M7 over it
============ =========== ================= ============= =============================================

The lane has its signal pins on M5 along its top edge, so a lane below the spine is placed R0 and a lane above it MX, which puts the pins on its bottom edge. The generator reads the pin edge from the lane's LEF and refuses a lane whose pins are not on one edge. ``place_macro`` moves a lane by up to one M7 track (16 nm) so that its pins land on the top's tracks. The lanes are then fixed.

Channels
~~~~~~~~

Rows beside a lane are cut across the whole side channel (``MACRO_ROWS_HALO_X``, which the generator sets to the widest side channel plus a row height, 10.64 um). The channels between columns and along the die's left and right edges therefore hold no cells and serve as routing only. Without the cut, repair buffers of the long nets from the far lanes were legalized into the channels between columns, and global routing overflowed there (see `Results`_).

The gaps between lane columns, beside the lanes, also carry routing blockages on M2 to M6, so that vertical routes from the far lanes to the spine take M7 over the near lanes. A net that ran 155 um up a gap on M3, where no row gives a repeater a place, reached 382 ps of slew at SS against 320 ps (run ``top-final-1``).

The channel between a far lane and a near lane has rows, for taps and for the buffers of the far lane's pins, and a soft placement blockage, so that global placement leaves its tracks to the two rows of pins that meet there. Taps stay legal under a soft blockage, which a partial blockage did not allow.

Spine and units
---------------

The units of ``lzd_top`` are found by their instance names. The drain, the control registers and the parser are kept in regions, each sized for its registers at a density of 0.12 and at least 10 um wide, because the spine's tracks are mostly taken by routes that pass through it. The crossbar and the ordering arbiter have no region:

============ ================================ =====================================================================
Unit         Instances                        Region
============ ================================ =====================================================================
Crossbar     ``u_xbar.*``, ``u_arbiter.*``    None, placed by its connections in the spine and the strip
Drain        ``u_drain.*``                    Under the notch's bottom edge, right of the crossbar, as wide as the decompressed stream's pins
Registers    ``u_csr.*``                      The spine's left end, beside the AXI4-Lite pins
Parser       ``u_parser.*``                   The strip between the upper lanes and the notch, from the spine's top up, beside the compressed stream's pins
============ ================================ =====================================================================

Synthesis names only the registers after their unit. With ``--joined``, the generator also gives every other cell to the unit that most of its neighbours belong to (nets of up to 40 pins, repeated until no cell changes), writes each region's members to ``<unit>.members``, and sizes the region for all of them at ``--region-density``. The data flow of the netlist of run ``signoff-4``, found that way:

====================== ======= ============ ============================================ =========== ===============================
Unit                   Cells   Area (um²)   Lane pins, each lane                         Ports       Nets to other units
====================== ======= ============ ============================================ =========== ===============================
Crossbar               30,142  4,676        197 to 361 (window and bank channels)        none        parser 2,905, drain 575, arbiter 567
Arbiter                9,746   1,686        64 to 95 (dispatch, status, output pointers) none        crossbar 567, parser 508
Drain                  4,346   711          none                                         148 m_axis  crossbar 575
Parser                 5,779   788          none                                         147 s_axis  crossbar 2,905
Control registers      1,092   190          none                                         63 s_axil   none
====================== ======= ============ ============================================ =========== ===============================

Placed by its connections, the crossbar's logic settles around the inner corner (80% of it between x 173 and 305 um) and the arbiter's beside it (x 213 to 251 um). Each lane's input queue and ordering check settles near that lane's port, each bank's arbitration near its bank, and the arbiter's copies of its state near the ports that read them. Record ``unit-regions-1`` placed the units from this data flow and judged each variant at global route:

- A fence for the crossbar and the arbiter around the inner corner (0.35) or over the whole spine and the near lanes' port channels (0.13) missed setup by 609 and 461 ps at placement, and global route overflowed.
- The drain, the parser and the control registers with all of their cells at 0.25 cut the cells added at placement by 2,800, but the parser's 3,560 nets leave its region mostly by its 82.3 um bottom edge, and global route was congested there (124% at the tightest gcell, 1.91 m of wire against 1.71 m). With the top's placement wire rows it left 7,405 tracks of overflow.
- The drain and the control registers joined, the parser with its registers alone, cut the cells by 4,100 with better setup at every stage, but with the top's placement wire rows global route failed on congestion (GRT-0116).

No variant kept global route at the baseline's congestion, so the regions hold their registers alone. A region's edges must carry the nets that leave it: count them for a unit before you shrink its region.

As a fence around the inner corner, the crossbar's region held its registers while placement put its 40,000 gates outside, and global routing overflowed at up to 1,591% (run ``top-floorplan-1``). The region boxes stand in ``floorplan.json`` and in the DEF's REGIONS section. The regions are fences, and cells that placement and repair add join the region that they stand in (see `Placement settings`_). The scan swap replaces each flop by a new instance, so the regions are made after the swap, or the swapped flops would fall out of them.

Pins
----

The stream pins stand on the notch's inner edges. Those edges lie inside the die, because the die is the bounding box, so these pins are placed at a fixed place and size and are not pushed to the die boundary. Each ends exactly on its notch edge and lies wholly on the L, so the DMA engine reaches it across the edge. The other pins are on the die's left edge.

========================== ======================= ======== ============== ==================================
Group                      Edge                    Layer    Pitch          Span
========================== ======================= ======== ============== ==================================
``clk``                    Notch's bottom edge     M5                      2 um right of the inner corner
``m_axis_*`` (148 pins)    Notch's bottom edge     M5       0.96 um        Over the drain's region
``s_axis_*`` (147 pins)    Notch's left edge       M4       0.48 um        From 2 um above the spine's top upwards
``s_axil_*`` (98 pins)     Die's left edge         M4       0.48 um        Centred on the mid-line, with the next group
``ctl_clk``, resets, scan  Die's left edge         M4       0.48 um        Above the AXI4-Lite pins
========================== ======================= ======== ============== ==================================

Pins are 0.2 um long on the notch edges and take the router's default length on the die edge. A pin that abuts the quarter's routing blockage routed without a violation in a small trial of the detailed router (one pin on each notch edge, on M4 and M5).

A rectilinear die is accepted by ``initialize_floorplan``, but the specification, the integration notes and the abstract view all take the die as the bounding box, and sign-off judges pins and wires against the die. The L is therefore made of the core polygon and the blockages, and the die stays a rectangle.

DMA quarter
-----------

``keepout.tcl`` puts a hard placement blockage and a routing blockage on every routing layer (M1 to M9) over the quarter. The core polygon leaves the quarter without rows, so it gets no taps either. The grid generator stops every strap at the blockages, and no pin lies in the quarter.

Power grid
----------

Signals use M2 to M7, so M8 and M9 carry power only and M7 is shared between signals and straps.

========== ============ ============ ============ ============== ============================================
Layer      Direction    Width (um)   Pitch (um)   Pair spacing   Role
========== ============ ============ ============ ============== ============================================
M1, M2     Horizontal   0.018        0.54                        Rails along the rows
M7         Vertical     0.544        10.8         0.576          Straps over cells and lanes, joined to M2 and to the lanes' M6 pins
M8         Horizontal   1.6          6.4          1.6            Straps
M9         Vertical     1.6          6.4          1.6            Straps under the bumps
========== ============ ============ ============ ============== ============================================

A VDD and a VSS strap of M7 take about 20 of the 169 M7 tracks in each 10.8 um, which leaves 88% of M7 for the far lanes' signals over the near lanes. A lane has 475 signal pins on 166 um, which is 2,600 M7 tracks, so its far row needs about a fifth of what is left.

The lanes have their grid up to M6, with their supply pins on M6. A macro grid joins each lane's M6 pins to the M7 straps above it with ``add_pdn_connect`` alone. The vias from M6 and from M2 to M7 are spread to a cut pitch of 0.078 um, because the stock via array puts the V6 cuts 34 nm apart against a rule of 45 nm. The vias from M8 to M9 use a cut pitch of 0.114 um, or the stream-out of the wires fails. The settings stand in ``flow/top/grid.mk``.

The specification shares the 3% static IR-drop limit as 1% in the lane and 2% at the top, with 1.5 mW for each SRAM. The bumps are 16 um pads, 50 um apart for each rail, and the two rails' arrays are offset by 25 um in both directions. Each bump is centred on the nearest M9 strap of its rail, and every strap of the rail under the pad gets a source point every 4 um. ``flow/top/bumps.py`` reads the straps from the floorplan's DEF and writes the points as sign-off's ``[power]`` table to ``build/top/floorplan/power_sources.toml`` (108 VDD and 105 VSS bumps).

No power figure of the lane exists yet, so the drop has only been estimated, with OpenROAD's ``analyze_power_grid`` on the placed database of the results below. It took its own bump pattern (16 um bumps every 50 um, ``-source_type BUMPS``), 40 mW for each lane, the top's cells at the default activity, 0.7 V at the typical corner, and M8 and M9 at 8.4 and 8.9 mohm/um. Every lane pin stayed within 1.0% of the supply. The worst drop, 2.85% on VDD and 2.86% on VSS for 346 mW in all, is at 43 cells below 0.69 V, which are clusters of repair buffers where a channel between a far and a near lane meets the end of a channel between columns. These figures are estimates, and sign-off's run with ``power_sources.toml`` and the lane's own power replaces them.

Scan
----

The RTL puts one flop behind ``scan_in`` and the eight lanes in series behind it, and drives ``scan_out`` from the last lane's scan output through an AND with ``scan_en``, so that it is low in functional operation. After the scan swap and a first rough placement, ``flow/top/scan_chain.tcl`` splices the top's own scan flops between the last lane and that gate. They are taken in bands of 5.4 um from the top of the die down, each band in the other direction, starting with the flop nearest the last lane's scan output and ending with the flop nearest ``scan_out``. The RTL's first flop (``TOP_SCAN_HEAD``) keeps its place, and its scan input joins its data input, which is ``scan_in``. The synchronizer flops are not swapped and stay out of the chain.

That order follows placement alone, and the top's tree of ``clk`` spreads its leaves over about 180 ps behind the clock gates, so most hops between leaves needed hold buffers. Once the tree is built and fixed, ``flow/scan/order.tcl`` therefore stitches the top's flops again, before the tree stage's hold repair. It keeps the flop behind the last lane and the flop that feeds ``scan_out``, and the same flops in between, so the chain's length and inversion do not change. Each flop's clock arrival is taken at FF, midway between early and late. The flops are grouped by the leaf net on their clock pin, and the walk goes from leaf to leaf. The next leaf is the nearest one within ``LZD_SCAN_ORDER_REACH`` (25 um, one clock cluster across) whose latest flop is clocked no later than the current flop plus ``LZD_SCAN_ORDER_TOLERANCE``, or else the nearest leaf, whose hop may then need a hold buffer. Inside a leaf the flops go by distance alone. A scan input joins its launch flop's functional output, so a long hop loads a functional path, and ``repair_design`` buffers the new hops to the slew, load and length limits before the tree stage's repair. Without the reach, jumps across the die to the latest leaf cost 28 ps of setup at global route (record ``scan-order-1``). The lane's tree stage runs the same script on the lane's chain, from the flop behind ``scan_in`` to the flop before ``scan_out``, which took the lane's hold buffers on scan inputs from 990 to 243 (record ``lane-correlation-1``).

The tolerance is what a hop keeps above the flow's hold margin at FF. On the hold paths of run ``signoff-4``'s tree stage, ``SDFHx1`` launches in about 34 ps and asks for 5 to 6.5 ps of hold on ``SI``:

============================================= ===========
Term                                          Value (ps)
============================================= ===========
Clock-to-output, ``SDFHx1`` at FF             34
Hold of ``SI`` at FF                          6
Hold uncertainty                              8
Hold margin (``HOLD_SLACK_MARGIN``)           20
Tolerance, the first less the other three     0
============================================= ===========

A hop between leaves also carries the on-chip variation of the branches below the common point, so a capture flop must in practice be clocked a few picoseconds before its launch flop. Flops of one leaf differ only by the leaf's wire, which the common path leaves out, and need no order.

Building it
-----------

================== ================================================ ===========================================================
Target             Result                                           What it does
================== ================================================ ===========================================================
``top-synth``      ``build/top/synth/lzd_top.v``                    Synthesis at the slow corner with the lanes as black boxes, cell count, SLVT share
``top-lane-views`` ``build/lane/views/``, ``build/lane/final/``     The routed lane's abstract LEF, Liberty models and GDS, made by the lane's own flow (``lane-final``, ``lane-views``)
``top-floorplan``  ``2_floorplan.odb``, ``build/top/floorplan/``    Floorplan generator, die and core, pins, lanes, keep-out, regions, channel blockages, scan swap, rows and taps, grid, then the check, the bumps and the pictures
``top-place``      ``3_place.odb``, ``build/top/place/``            Rough placement, scan chain, timing-driven placement, repair, the check with regions, then timing of both modes at the slow corner
``top-groute``     ``build/top/groute/``                            Global route of the placed database before the clock tree, overflow and timing
``top-cts``        ``4_cts.odb``                                    Clock trees of ``clk`` and ``ctl_clk``, slew mending, the control tree's delay, scan order, setup and hold repair
``top-grt``        ``5_1_grt.odb``                                  Global route, setup repair on its wires
``top-route``      ``5_route.odb``                                  Detailed route and fill cells
``top-eco``        ``5_4_eco.odb``                                  Repair of the routed top on sign-off's extraction, then routing of the changed nets
``top-final``      ``build/top/final/``                             Extraction, final DEF and netlist, GDS with the eight lanes merged in, and a picture
================== ================================================ ===========================================================

Each stage saves its database under ``build/top/orfs/results/asap7/lzd_top/base/``, and make restarts from the first stage whose inputs changed. The clock tree stage needs the placement check (``top-place``) to have passed.

The layout runs in OpenROAD-flow-scripts with ``flow/top/config.mk`` and the hooks in ``flow/top/``, under ``build/top/orfs/``. The tools that run each step are named in ``tools/README.rst``. ``flow/top/floorplan.py`` reads the synthesized netlist and the lane's LEF and writes, to ``build/top/floorplan/``:

=================== ==============================================================
File                Content
=================== ==============================================================
``floorplan.mk``    The die (a rectangle), the core (the L) and the row cut beside the lanes
``macros.tcl``      The lane placement, lanes found by name and master
``pins.tcl``        The pin placement
``keepout.tcl``     The DMA quarter's placement and routing blockages
``regions.tcl``     The unit regions, members read from ``<unit>.members``
``channels.tcl``    The soft blockages between far and near lanes
``floorplan.json``  The record that the check, the bumps and this page use
=================== ==============================================================

You can pass generator options through ``TOP_FLOORPLAN_ARGS`` (for example ``--spine 72.36`` or ``--joined csr,drain``). The lane's views are those of the routed lane (see the views for the top in :doc:`flow`), and make rebuilds them through the lane's flow when the lane changes. ``TOP_LANE_LEF``, ``TOP_LANE_LIB_SLOW``, ``TOP_LANE_LIB_TYPICAL``, ``TOP_LANE_LIB_FAST`` and ``TOP_LANE_GDS`` name other copies for a trial.

Check
-----

``flow/top/check_top_floorplan.py`` holds a floorplanned or placed DEF to the record and fails on any miss:

* the die and the quarter are those of the record, and the quarter is the die's upper-right quarter,
* there are eight fixed lanes, R0 below the spine and MX above it, none reaching into the spine,
* in front of every side of every lane, the nearest lane, spine, strip, quarter or die edge is at most 12 um away,
* the quarter has a placement blockage and a blockage on every routing layer, and no cell, pin, supply wire or via lies in it,
* every pin group is on its edge and layer, ``clk`` is within 10 um of the inner corner, no pin is above M7, and every signal pin is in a group,
* with ``--placed``, every cell of a unit lies inside its region.

It also prints the cells, their area and the utilization on the L. It was seen to fail on a copy of the floorplan's DEF with ``u_lane_6`` turned R0, ``u_lane_5`` moved 6.26 um down and ``clk`` moved into the quarter. The lanes, channels, DMA quarter and pins checks failed (a 16.52 um channel between ``u_lane_2`` and ``u_lane_5``), with exit code 1.

Placement settings
------------------

The floorplan hook leaves ``scan_en`` untimed in the flow (``set_false_path -from``), and repair still buffers it for load and slew. Both sign-off modes hold it constant. The lanes' timing models ask for it within 95 ps of the clock edge, and on the placed stand-in of the runs below it missed that by up to 1 ns, which placement repair would work on for no mode.

Buffers and gates that placement and repair add belong to no unit, and the regions are fences, so legalization used to put them in lines along the region edges. ``flow/top/regions.tcl`` therefore adds every new cell that stands inside a region to that region's group before each legalization of the placement, clock tree and global route stages.

The router's own repair of nets that neighbours may disturb is turned off at the floorplan (see ``tools/README.rst``). It counted every net into or over a lane and buffered 7,500 of them at global route, which no limit asks for and which crowded the channels.

Clock tree
----------

The top has two trees. ``clk`` enters near the inner corner and reaches the top's registers and the eight lanes' clock pins, and ``ctl_clk`` enters on the left edge and reaches the control registers. ``flow/top/cts_prepare.tcl`` and ``flow/top/cts_repair.tcl`` run around the tree builder.

Every lane's timing model carries its insertion delay as the clock pin's ``max_clock_tree_path`` (186 ps at SS and 108 ps at FF for the lane of the runs below), and the tree builder balances each lane pin against the top's registers with it. A lane's pin is therefore clocked about 186 ps before the top's registers at SS, so that the lane's own registers are clocked with them.

================================ ========================================================================================
Step                             What it does and why
================================ ========================================================================================
Cells                            The kit's LVT clock buffers from x4 up, with an LVT ``BUFx12`` at the roots. With the x2 and x3 buffers some leaves had 61 ps of slew at SS.
Regions                          The unit regions are released while the tree is built and restored afterwards, with every tree cell that stands in one. As fences they kept the leaves out, and leaves 40 um from their registers had 84 ps of slew at SS.
Lane feeds                       A buffer that feeds a lane alone and stands more than 10 um from its clock pin is moved beside it. The tree builder fed one lane across 75 um of channel.
Slew                             Tree buffers whose loads see more than 50 ps at SS are upsized, a size a round, for up to six rounds.
Control clock                    Buffers are put at the root of ``ctl_clk`` until its registers' mean arrival at SS is within half a buffer's delay of that of ``clk``. The specification has the two trees balanced, and the small control tree would otherwise be about 300 ps early.
Legalization                     The new cells are legalized, and every cell of both trees is then fixed, so that later legalization moves none of them.
Repair                           The sign-off constraints are read again with the tree counted as built, so that the port budgets count from the registers' mean arrival, and once more on the finished tree, just before the repair (``flow/top/port_budgets.tcl``), so that the reference register is the one nearest the mean after the moves, the upsizing and the delay chain. Setup is repaired to ``LZD_CTS_MARGIN`` and hold to ``HOLD_SLACK_MARGIN`` (20 ps), at the slow and the fast corner together.
================================ ========================================================================================

The repair hook refuses any buffer or inverter on either tree that is not on the kit's clock lists, and prints the worst clock-pin slew of registers and lanes at SS. ``scan_en`` stays untimed, as from the floorplan on. It changes only while the tester's clock is stopped between shift and capture, and at the clock edge in the flow it would otherwise be padded by the full tree latency of about 400 ps.

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with the platform's 25% cut of every layer's capacity. Clock nets that drive only tree cells, the trunks, are kept on M6 and M7 (``LZD_CLOCK_TRUNK_LAYERS``) by ``flow/top/net_layers.tcl``, in both routers. The router lays most trunks there anyway, and global route laid them on M4 and M5, so its clock latency was 10 to 20 ps late against sign-off (record ``endpoint-split-1``). Global routing repairs setup to ``LZD_GRT_MARGIN`` on the wires that it estimates, and no hold (``flow/top/grt_prepare.tcl``). Its estimate reads the drain's clock branch 30 to 40 ps late against sign-off, where the tree stage's reads it within 5 ps: several trunks lie partly on M2 in the global route where the router keeps them on M6, and one is priced at 45 fF against 24 fF extracted. Hold repair there padded 408 ends against that skew, three buffers of them on the path with sign-off's worst setup slack. Hold is repaired at the tree stage and by the ECO on sign-off's extraction, and sign-off's hold stays met (record ``top-trials-1``). You judge the top here: no gcell edge may be over its real capacity, and setup should hold the stage's margin. ``make top-grt`` stops at this stage, and a run that overflows stops with the router's congestion report in ``build/top/orfs/reports/asap7/lzd_top/base/congestion.rpt``.

The interface buses get their layer pair before global route, from the plan below (``LZD_BUS_LAYERS``), so that global route, its estimate and the detailed router see one pair for every bit of a bus. ``flow/top/net_layers.tcl`` finds the bits by query: it follows each net from a lane pin, a stream port or a unit's pin through repair buffers and inverters to the first logic cell at each end, and keeps every net of the chain of 50 um or more (``LZD_BUS_LENGTH``) on the bus's pair. Chains with more than 64 ends (``LZD_BUS_MAX_ENDS``) are broadcast trees, such as ``scan_en``, and stay free. Left to global route's congestion, net by net, a third to a half of the near lanes' bits lay on one pair at global route and on another routed (record ``bus-layers-1``), and the estimate followed guides that the router did not keep.

The pair of each bus follows from its length, the tracks that its section offers and its slack. The figures are those of run ``signoff-2``, counted by the bus census (record ``bus-layers-1``). Free tracks are those of the pair's horizontal layer across the spine, or of M7 over a lane, less the supply straps.

======================================== ============ ================================================== ======= =============
Buses                                    Median route Section and free tracks                            Slack   Pair
======================================== ============ ================================================== ======= =============
``u_lane_3``, ``u_lane_4``, ``u_lane_5`` 227-533 um   M7 over the near lanes, 2,312 to 2,329             +263 ps M6-M7, spaced
``u_lane_0``, ``u_lane_6``               150-275 um   M4 in the spine left of column 1, 2,521            +503 ps M4-M5
``u_lane_2``                             221-368 um   M4 in the spine under the notch, 1,261             +210 ps M4-M5
Drain and parser to the crossbar                                                                                 M4-M5
Stream ports                             44-90 um     M4 and M5 at the notch edges                       +426 ps M4-M5
``u_lane_1``                             30-156 um    Under the crossbar                                         free
``u_lane_7``                             336-430 um   The 10 um channel below it: M2 278, M4 208, M6 156         free
======================================== ============ ================================================== ======= =============

The far lanes reach the spine on M7 over the near lanes, where only M7 is free, and their buses already lay on M6 and M7 in both routes. Each of their bits also gets a free track beside it on M6 and M7 (a spacing rule of 64 nm, ``LZD_BUS_SPACED``), because side by side on adjacent M7 tracks they were extracted at up to twice their estimate (record ``bus-layers-1``). That costs one track a bit, 292 to 528 over each near lane, and leaves M7 there at most half used. Only a bit's segments that rise over a lane (50 um or more of height) are kept and spaced. A segment that runs along a row of lanes has M6 as its only horizontal layer in the pair, and with the top's placement wire rows the repair buffers of the far lanes' bits lay up to 140 um along the 10 um channel between the far and near lanes, where their spaced segments left 172,638 shorts on M6 in the first pass of detailed routing. Left free, the same layout routed with no violation after the second pass (record ``placement-rc-1``). ``u_lane_2`` is the longest near-lane route, but under the notch the spine's 945 M6 tracks carry ``u_lane_5``'s spaced bits, two tracks each, so ``u_lane_2`` takes M4, where 958 tracks are free and its slack allows the higher resistance. ``u_lane_0`` and ``u_lane_6`` cross the spine's left part on M4, which holds their 840 bits three times over. ``u_lane_1`` stands under the crossbar, so its routes are short and are left to the rule below. ``u_lane_7``'s bits leave its pins through the 10 um channel between the two upper lanes, whose tracks on any one pair are fewer than its 420 bits. Kept on M6 and M7, they did not route (a trial with 34,294 violations left, 91 nets in a gcell at the channel's end), so they stay free.

Before the detailed route, ``flow/top/route_prepare.tcl`` pulls the DMA quarter's blockage back by two tracks from each notch edge on the layer of the stream pins that end there (M4 on the left edge, M5 on the bottom edge). The router counts a pin that abuts a blockage as a short and an end-of-line fault, and one track still broke the spacing of the wide pins. The strip left free holds no wire with its spacing.

The hook then sets the planned buses' pairs again, and keeps each other signal net of 20 um or more that has at least 60% of its guides on one layer pair (M2 and M3, M4 and M5, or M6 and M7) on that pair (``LZD_ROUTE_KEEP_LENGTH``, ``LZD_ROUTE_KEEP_SHARE``), and the clock trunks on their layers. Left free, the router moved over a quarter of the wire to another pair on about 40% of these nets, with or without timing, and the estimate at global route, which the correlation checks judge, could not follow. Nets spread over several pairs stay free. Every free site is then filled with the platform's filler and decap cells.

Final layout
------------

``flow/top/final_prepare.tcl`` gives M8 and M9 the resistance of the extraction rules (8.4 and 8.9 mohm/um), which the platform leaves at zero and without which the final report's grid analysis stops. It also drops the unit regions, which no later step needs, because OpenROAD's ``check_placement``, which sign-off runs, stops on them with a vector range error. The final step extracts the routed top, writes the DEF and the netlist, and the GDS is merged by KLayout from the DEF, the cells' layouts and the lane's GDS (``TOP_LANE_GDS``), which serves all eight instances. The SRAMs inside the lane stay empty cells. The final DEF has no routing blockages, as the flow removes them there, so the quarter's blockages are seen only in the placed DEF.

``top-final`` copies the DEF, the netlist and the GDS to ``build/top/final/``, which sign-off reads, and draws ``lzd_top.png`` from the DEF at 1 um a pixel.

ECO
---

``make top-eco`` runs ``flow/top/eco.tcl`` on the routed database (``5_route.odb``) and saves ``5_4_eco.odb``. It times the top on sign-off's own extraction of the final top (``SS.spef`` and ``FF.spef`` in ``TOP_ECO_SIGNOFF``, by default ``build/signoff/lzd_top/parasitics``), because sign-off found slews there that the flow's extraction did not. It takes the fillers out and repairs the nets that break a slew or load limit, with a 10% margin on them. Every other net and every cell but those nets' drivers are kept (``set_dont_touch``) during that repair, so that it buffers such a net or sizes up its driver and leaves the paths that global route timed as they were: free, it also repaired the nets within its margin and sized down the loads of slow nets (an INVx13 to an INVx1), which slowed the drain's skid paths by 140 ps after global route (run ``signoff-11``, record ``top-trials-1``). It then gives the nets that the repair could not mend the technology's wide widths (``eco_wide``), repairs setup to the route stage's margin and the ends that miss hold, padding none that meet it, legalizes, routes again every net whose pins changed or moved and the widened ones, and fills again. With ``TOP_ECO=1``, ``top-final`` then starts from the ECO's database:

.. code-block:: text

    signoff run signoff/lzd_top.toml --only layout,timing,logic,decks -j 8
    make top-eco
    make top-final TOP_ECO=1

``make signoff`` does this itself: it builds the top without the ECO, runs sign-off's extraction and electrical groups on it (``build/signoff/lzd_top-extraction``), and while they fail it runs a round of the ECO and builds the final layout again, at most ``TOP_ECO_ROUNDS`` (3) rounds. The first round starts from ``5_route.odb``, and each later one (``make top-eco-again``) from the last round's ``5_4_eco.odb``, timed on sign-off's extraction of the layout that the round before gave (``lzd_top-extraction-1`` and on). In run ``signoff-9`` the first round mended the eleven pins over their slew limit, and routing the widened nets again pushed ``u_lane_2/bwr_data[48]``, which had met its limit, to 0.3269 ns against 0.3126 ns, so one round was not enough. After the last round the whole sign-off run judges the layout as it stands.

Stage margins
-------------

The top keeps the lane's margins (see :doc:`flow`), in ``flow/top/config.mk``: 60 ps at placement, 40 ps after the clock tree, 25 ps at global route and 10 ps after the detailed route. The top's placement has ideal clocks while the lanes' models carry their insertion delay, so its slack is not comparable with sign-off's, in either direction, for paths to and from the lanes.

Port budgets' reference
~~~~~~~~~~~~~~~~~~~~~~~

The constraints take the port budgets' reference register when they are read, and every later stage reads the constraints that the stage before it wrote, with that register named. Sign-off takes the register afresh on its own extraction. Up to run ``signoff-3`` the flow's reference was taken right after the tree was built, before the lane feeds were moved, the tree upsized and ``ctl_clk``'s delay chain put in, and it stayed the reference to the end: on sign-off's extraction of that run, ``u_arbiter.dsp_pb[1]`` lay 27 ps below the top registers' mean at SS (midway between its early and late arrivals of 361.0 and 413.8 ps, against 414.4 ps) and 11 ps below it at FF, so every port path read about 30 ps better in the flow than at sign-off. The register that the same constraints take on the finished tree of that run, ``u_xbar.g_write_gate[1].buffer_q[0][85]``, lies 3.7 ps above the mean at SS and 4.5 ps above it at FF on sign-off's extraction. ``flow/top/port_budgets.tcl`` reads the constraints again there, before the repair, and in the ECO once sign-off's extraction is read. Global route and the final report keep the register of the tree stage, since they read their constraints before their own parasitics exist.

Tree variation at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement times ideal clocks. Once the tree stands, a port path launches from its reference register's late arrival and is captured at the early arrival of a register near the mean, with no common part of the tree to take back, so it loses the 5% late and early derates on the tree's mean latency: 41 ps on the 414 ps of run ``signoff-3`` at SS. ``flow/top/place_repair.tcl`` adds that to the setup uncertainty of both clocks for the placement's repair and stage record (``LZD_PLACE_TREE_OCV``), and the clock tree stage reads the constraints' own 40 ps again. In ``signoff-3`` placement lost 109.9 ps to sign-off against its margin of 60 ps.

Results
-------

The RTL of the crossbar and of the ordering arbiter was not written yet when the floorplan was first run. For these runs each was synthesized from a stand-in of the same ports in which every output is a register fed by three of the inputs, which gives the crossbar's region its share of the lanes' nets but not the crossbar's own logic. The rest of ``lzd_top`` is its RTL, and the lane views came from the lane's floorplan database. All figures here are therefore estimates, and they are repeated on the real crossbar once it exists.

``make top-synth`` (with ``TOP_RTL`` naming the stand-ins beside ``lzd_pkg.sv`` and ``lzd_top.sv``), ``make top-place`` and ``make top-groute``, at the slow corner with scan, clock gates, OCV and the uncertainty of the func constraints, gave:

========================================= =================================================
Figure                                    Value
========================================= =================================================
Synthesized cells (lanes as black boxes)  18,904 cells, 3,018 um²
Placed cells, taps left out               32,257 cells, 4,824 um²
Of those, buffers (repair, ports, wires)  13,218
Utilization of the L, lanes included      69.9% of 289,237 um²
func WNS and TNS at SS, placed            +140.1 ps, 0 ps
shift WNS and TNS at SS, placed           +589.0 ps, 0 ps
func WNS and TNS at SS, global route      +2.6 ps, 0 ps
Global-route overflow                     2,498 gcell edges, 0.1% of the die above capacity
========================================= =================================================

Most buffers serve the nets between the lanes and the crossbar, which run up to 400 um. Placed cells are about twice the synthesized count.

The floorplan settings were chosen on these runs, each judged at global route:

============================================================ ============== ============== =====================
Run                                                          Placed WNS     Routed WNS     Overflowed edges
============================================================ ============== ============== =====================
Regions at density 0.5, drain sized by its cells             +193 ps        -543 ps        132,738
Regions at density 0.25, drain under its pins                +160 ps        -21 ps         57,349
The same, with soft blockages in every channel               +176 ps        -126 ps        56,345
The same, spine of 72.36 um in place of 60.48 um                            -50 ps         50,501
Regions at density 0.12, soft blockages in every channel     +181 ps        -94 ps         33,497
Density 0.12, rows cut across the side channels              +169 ps        +30 ps         1,826
============================================================ ============== ============== =====================

The first run overflowed worst (801% of capacity) in the drain's region, which sat in the path of every signal of the right column's lanes. The runs that followed showed overflow piling up around the crossbar's region, and then in the channels between columns, where repair buffers of the far lanes' nets were legalized in a line and their wires ran along the channel. Cutting the rows there moved those buffers into the channels between far and near lanes and into the spine. A taller spine helped less than a sparser crossbar region.

Back end on the stand-in
~~~~~~~~~~~~~~~~~~~~~~~~

The back end was first built and checked on the same stand-in netlist, with the routed lane's views, in run ``top-trial-1``. It is a trial of the flow and no layout of the design. From the placed stand-in to the GDS, with the flow's own figures at SS for setup and at FF for hold:

=================================== ==================================================================
Figure                              Value
=================================== ==================================================================
Setup, placement (ideal clocks)     +180.6 ps
Setup and hold after the tree       +129.3 ps, +20.0 ps, with 888 hold buffers
Clock trees                         395 cells on ``clk``, 17 delay buffers at the root of ``ctl_clk``
Control tree against the core tree  +4.3 ps in mean arrival at SS
Worst clock-pin slew at SS          37.8 ps, registers and lane pins
Setup and hold at global route      +128.8 ps, +19.8 ps, with 1,163 more hold buffers
Global route                        1,652 gcell edges over the cut capacity, none over the real capacity
Detailed route                      No violation
Setup and hold, final extraction    +66.7 ps, +17.1 ps
Cells, final                        35,392 cells of 5,034 um², 69.9% of the L with the lanes
=================================== ==================================================================

Sign-off of the stand-in's layout (layout, timing and decks groups) read +110.3 ps of setup at SS and +17.1 ps of hold at FF, and passed the placement, grid, macro, routing, clock, constraint, LVS and DRC checks. The DRC deck ran on 792 of the die's 3,960 windows in 64 minutes and found markers only in the 16 rules that stock blocks break too. Two pins failed the slew limit (375 and 366 ps against 320 ps at SS), at the ends of two nets that cross the channel between lane columns from the spine, where no row gives a repeater a place. The ECO stage widened both nets, and sign-off's slack, electrical, clock and routing checks then passed with the same slack. The power and drop checks could not run, because the testbench's workload does not pass on the stand-in.

Against sign-off's setup slack, placement lost 70.3 ps (margin 60 ps), the clock tree stage 19.0 ps (40 ps), global route 18.5 ps (25 ps), and the final extraction none.

The RTL
~~~~~~~

Run ``top-rtl-1`` took the top's RTL through the same flow. Its netlist has 53,466 cells and 13,238 registers, and global routing failed in the floorplan above (835% at the tightest gcell, 7.0% of the die over capacity), with a spine of 90.72 um, and with all of the crossbar's logic held in a region that fills the spine. Synthesis names only the registers after their unit, so the regions hold the registers, and the crossbar's 40,000 gates were placed outside them, in the bottom of the parser's strip and along the left edge of the crossbar's region. The crossbar does not fit this floorplan, and the change that it needs changes the plan. The record gives the figures.

Open items
----------

* The top's RTL does not route in this floorplan (run ``top-rtl-1``), so no layout of the design exists, and the floorplan needs a change of the plan for the crossbar.
* Every routed figure on this page rests on the stand-in for the crossbar and the ordering arbiter, and on a copy of the lane's views from before run ``lane-rc-3``.
* The IR drop rests on an assumed lane power of 40 mW and the analyzer's own bump pattern, and the clusters of repair buffers at the channel ends reach 2.85% against the share of 2%. Sign-off has not judged the grid's drop, because its workload does not run on the stand-in.
* The final DEF carries no routing blockages, so a check of the DMA quarter's blockages holds only on the placed DEF.
* ``flow/top/eco.tcl`` has run only on the stand-in, and DRC and LVS were not run again after it.
* Placement lost 70.3 ps of setup to sign-off on the stand-in, more than its margin of 60 ps. The top's placement times the lanes' arcs, which carry the lanes' insertion delay, against ideal clocks.
