Piopio-LZD integration
======================

Piopio-LZD is delivered as one hard block, ``lzd_top``, which contains its eight lane partitions and their 48 SRAMs. The accelerator carries four of these engines. Each one takes LZMA2 streams of the storage format on one AXI4-Stream port and returns the decompressed bytes on another, under the control of an AXI4-Lite port. The ports and registers are specified in :doc:`the interface specification <interface>`, and the design in :doc:`specification`. The figures below come from run ``signoff-2``, which rebuilt the top with its routing layers kept on the stages of the clean run ``signoff-clean-1`` and gave SIGNOFF PASS at both levels, and from the project's own checks in that run, unless another run is named.

Release 1.7
-----------

Release 1.7 is a new layout of both levels from release 1.6's RTL and constraints, and it keeps release 1.6's programming model, ports, outline, clocks, resets, ID value and lane layout. Only the top's flow after its clock tree changed: its global route repairs setup alone, and its ECO on sign-off's extraction changes only the nets over a slew or load limit and mends only the ends that miss hold. The top's setup at sign-off is +124.8 ps at SS (+92.1 ps in release 1.6) and its hold +16.9 ps at FF. The scan chains are stitched at the tree stage, whose flow did not change, but the netlist was not compared with release 1.6's, so generate any test patterns again from release 1.7's netlist (see Scan). The top's routed wires and cells differ, so its hand-off views are new.

Release 1.6
-----------

Release 1.6 is a new layout of both levels from release 1.5's RTL and constraints, and it keeps release 1.5's programming model, ports, outline, clocks, resets and ID value. Only the lane's flow changed: its hold repair keeps off the nets from its input ports to their port buffers, its scan chain is stitched again by clock arrival once the tree is built, its clock trunks and the nets into its SRAMs keep their layers in both routers, and its global routes are priced with layer rows of its own. The lane's scan chain holds the same 6,541 flops in another order, so any test patterns that you generated from release 1.5's netlist must be generated again from release 1.6's (see Scan). The top's flow is release 1.5's, on the new lane's views.

Release 1.5
-----------

Release 1.5 is a new layout of both levels, built from the RTL, and it keeps release 1.4's programming model. A write of 1 to CONTROL.CLEAR clears ERROR (VALID, SOURCE and CODE) in the core cycle in which it clears the counters, and a new error in that same cycle is recorded. In release 1.3 and earlier ERROR keeps its error across a CLEAR, until a write of 1 to ERROR.VALID clears it. The Registers section of :doc:`the interface specification <interface>` gives the rule, and its table of requests that meet gives the cases in which a CLEAR meets an error.

A driver that reads ERROR as a log kept across CLEARs must change from release 1.3. For example, a driver that writes CLEAR at the start of each job, but keeps ERROR as the first error since its own last write of 1 to ERROR.VALID, finds that error gone since release 1.4. ID reads 0x4C5A4408 in every release, so a driver cannot tell them apart. This job start behaves alike on all of them:

#. Poll STATUS.BUSY until it reads 0.
#. Read ERROR. If VALID is set, keep the error and write 0x8000_0000 to ERROR.
#. Write 0x3 to CONTROL (CLEAR, with ENABLE kept at 1).

The engine then starts the job with ERROR and the counters at 0. The poll comes first because a CLEAR separates the figures of one job from those of the next only when it is written while STATUS.BUSY reads 0, as the interface's Registers section states. Note that a write of 0x2 to CONTROL also clears ENABLE, so the engine takes no new packet after it.

The ports, the outline, the constraints of the top, the clocks, the resets and the ID value are those of release 1.4. The lane's constraints time its SRAMs at the slow and fast corners by the kit's corner spread (see Hand-off views), and both levels were placed and routed again, so their layouts and the views taken from them are new. Any test patterns that you generated from an earlier netlist must be generated again from release 1.5's (see Scan).

The top builds only the lanes that the parameter LANES asks for, so an RTL build at six lanes decodes, where up to release 1.4 it hung on chunks in several slots. The delivered block has eight lanes, and its function does not change.

Outline
-------

The die is a rectangle, the bounding box of an L. Its upper-right quarter belongs to the DMA engine. The block keeps that quarter free of cells, pins, wires and supply straps with a hard placement blockage and routing blockages on every layer, so what you place there only has to keep clear of the L. The abstract view's outline is still the whole rectangle, so your floorplan must let the DMA engine overlap the block in the quarter.

=============================== ================================================================
Figure                          Value
=============================== ================================================================
Die                             540.216 by 774.36 um, 418,322 um²
DMA quarter                     270.108 by 387.18 um, from the notch's inner corner at (270.108, 387.18) to the die's upper-right corner
Area of the L                   313,741 um²
Core                            The L, 1.08 um inside the die's edges and the notch's edges
Signal routing                  M1 to M7, with M7 shared with the power grid
Power grid                      M7, M8 and M9
=============================== ================================================================

The outline was frozen at RTL freeze (see the RTL freeze section of :doc:`specification`), and :doc:`the top floorplan <floorplan>` derives it. The block leaves no routing layer free over the L, so your wires must go around it.

Pins
----

Every signal pin lies on one of three edges. The right, top and bottom edges of the die carry no pin. The counts, layers and positions below were read from the placed DEF of the routed top (run ``signoff-clean-1``), with positions at the pin centres.

============================= ======= ====== ========================================================= ============================ ==========
Edge                          Layer   Pins   Ports                                                     Span (um)                    Pitch
============================= ======= ====== ========================================================= ============================ ==========
Notch's left edge, x 270.108  M4      147    ``s_axis_*``                                              y 449.676 to 519.756         0.48 um
Notch's bottom edge, y 387.18 M5      148    ``m_axis_*``                                              x 395.100 to 536.220         0.96 um
Notch's bottom edge, y 387.18 M5      1      ``clk``                                                   x 272.124
Die's left edge, x 0          M4      98     ``s_axil_*``                                              y 362.220 to 408.780         0.48 um
Die's left edge, x 0          M4      6      ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``scan_en``,        y 409.260 to 411.660         0.48 um
                                             ``scan_in``, ``scan_out``
Total                                 400
============================= ======= ====== ========================================================= ============================ ==========

Both streams therefore face the DMA engine across the notch, and ``clk`` enters 2 um right of the notch's inner corner. The pins on the notch edges are 0.024 um wide and 0.2 um long. Each one ends exactly on its notch edge and lies wholly on the L, so you reach it from the quarter. The pins on the left edge are 0.084 um long and start at the die edge. The LEF view gives the position of every pin.

Clocks
------

``clk`` runs at 800 MHz (1.25 ns). ``ctl_clk`` must be ``clk`` divided by two at the clock source, so that it rises with every second rising edge of ``clk``, the first at 0 ns. The block declares ``ctl_clk`` at its own pin with a period of 2.5 ns and that phase, and times every path between the two clocks as synchronous, so you must deliver both pins with the same arrival. No skew between the two pins is budgeted. In the ``shift`` mode both pins are driven by the tester's clock at 10 ns (100 MHz), in phase, so your divider needs a bypass for scan.

Inside the block the trees start at the pins. The control tree is balanced to the core tree at both corners, and the lanes' registers are clocked from 24.9 ps before to 14.8 ps after the top's at SS (run ``signoff-5``). The mean arrival at the top's registers, as sign-off reads it from the pins in run ``signoff-5``, is:

=========== ============ ============ ============
Clock       SS           TT           FF
=========== ============ ============ ============
``clk``     477.3 ps     359.8 ps     292.7 ps
``ctl_clk`` 483.0 ps     355.5 ps     281.4 ps
=========== ============ ============ ============

Each lane's registers are clocked after the top's by the offsets below (clock-level check, SS and FF). The layouts of release 1.3 are those of run ``signoff-5``, and those of release 1.2 of run ``signoff-4``. Two builds with the same tree settings gave the same figures within 4 ps, and run ``signoff-3``, whose top's registers were clocked 53 ps later, moved them by up to 31 ps.

============ ======================== ======================== ======================== ========================
Lane         ``signoff-2``            ``signoff-3``            ``signoff-4``            ``signoff-5``
============ ======================== ======================== ======================== ========================
``u_lane_0``  +35.0 ps, +27.7 ps       +34.3 ps, +14.7 ps       +16.8 ps, +15.0 ps       +9.9 ps, +18.5 ps
``u_lane_1``  +1.2 ps, -1.9 ps         +9.3 ps, -11.7 ps        -4.0 ps, -3.3 ps         +7.6 ps, +14.9 ps
``u_lane_2``  +27.6 ps, +21.4 ps       +30.2 ps, +9.3 ps        +4.5 ps, +2.0 ps         -8.5 ps, -8.0 ps
``u_lane_3``  +50.9 ps, +42.5 ps       +19.6 ps, +10.9 ps       +27.6 ps, +24.7 ps       +5.0 ps, +6.3 ps
``u_lane_4``  +26.3 ps, +19.3 ps       +9.3 ps, -5.1 ps         +22.1 ps, +12.4 ps       -24.9 ps, -15.7 ps
``u_lane_5``  +49.4 ps, +38.4 ps       +16.2 ps, +7.4 ps        +22.7 ps, +16.8 ps       +14.8 ps, +17.5 ps
``u_lane_6``  +21.5 ps, +15.6 ps       +3.5 ps, -4.3 ps         +26.6 ps, +16.3 ps       -13.6 ps, -5.1 ps
``u_lane_7``  +42.0 ps, +33.1 ps       -2.6 ps, -1.1 ps         +15.1 ps, +15.9 ps       -7.6 ps, +5.1 ps
============ ======================== ======================== ======================== ========================

Since release 1.3 the top's tree is asked for each lane's clock pin 15 ps ahead, and the tree stage holds each lane's registers within 44 ps of the top's mean on ``clk`` at SS and FF, as the flow estimates them. That is the specification's 62.5 ps less the largest change between the tree stage and sign-off in run ``signoff-4`` (18.4 ps at SS, ``u_lane_7``). An early lane gets delay buffers on its clock pin, and a late lane stops the build, so a changed tree can no longer move a lane past the limit unseen. The flow's log prints each lane's offset at the tree, at global route and in the final report. In run ``signoff-5`` the lanes read -16.4 to +17.2 ps at the tree stage, and ``u_lane_7`` then moved by 23.5 ps to sign-off, more than that allowance.

Over the registers of both levels, the insertion delay of ``clk`` runs from 448.0 to 502.1 ps at SS and from 273.4 to 320.2 ps at FF (clock-level check, run ``signoff-5``). The ``ctl_clk`` registers are clocked 5.7 ps after the ``clk`` registers at SS and 11.3 ps before them at FF, against the check's limit of 62.5 ps either way. Every clock was signed off with 40 ps of setup and 8 ps of hold uncertainty. A clock source with more jitter than that needs the block to be timed again.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are active low, and you can assert and release them at any time from any source. Each one is asserted in the block asynchronously and released through a synchronizer of two ``DFFASRHQNx1`` flops, followed by two ordinary flops that also retime the assertion. The wire from each reset pin to its synchronizer is bounded to 625 ps inside the block, and the pins have no setup or hold check against your clock.

=============== ================================== ================================ ================================
Reset           Minimum length, both clocks on     Assertion reaches the logic      Release reaches the logic
=============== ================================== ================================ ================================
``rst_n``       16 ``clk`` cycles                  After 2 ``clk`` cycles, the      After 4 ``clk`` cycles, the
                                                   lanes 3 cycles later             lanes 3 cycles later
``ctl_rst_n``   4 ``ctl_clk`` cycles (8 ``clk``)   After 2 ``ctl_clk`` cycles       After 4 ``ctl_clk`` cycles
=============== ================================== ================================ ================================

The cycle counts were read from the RTL. Each lane gets the synchronized core reset through two registers at the top and one next to its pin, which makes the 3 cycles. The minimum lengths and what either reset does alone are specified in the Resets section of the interface specification. No port accepts a transfer while the logic behind it is in reset.

Scan
----

The block has full scan with one chain at each level. At the block's pins you see one chain from ``scan_in`` to ``scan_out``. It runs through the first flop behind ``scan_in``, then through the eight lanes in order from ``u_lane_0`` to ``u_lane_7``, and then through the top's own flops. ``scan_out`` is driven through an AND with ``scan_en``, so it is low in functional operation. The four synchronizer flops have no scan version and stay out of the chain.

============ ======= ============================================================ =====================================================
Level        Chains  Scan flops                                                   Shift check (own checks)
============ ======= ============================================================ =====================================================
``lzd_top``  1       65,563, of which 52,328 in the lanes and 13,235 at the top   A pattern comes out straight after 65,563 cycles
``lzd_lane`` 1       6,541                                                        A pattern comes out inverted after 6,541 cycles
============ ======= ============================================================ =====================================================

Loading the chain takes 65,563 cycles of the tester's clock, 656 us at 10 ns. Drive ``scan_en`` high to shift, which also opens every clock gate, and hold it low in functional operation. In the ``func`` mode ``scan_en`` is held at 0 by case analysis. In the ``shift`` mode it is timed from its pin with the shift budget of 2,500 ps at the 10 ns tester clock, so you may switch it between shift and capture after any tester edge, as long as it reaches the pin within 2,500 ps of that edge. Capture is timed at the tester's period, not at speed. Keep both resets high while you shift and capture, so that the synchronizers, which are outside the chain, hold a known state.

The flow repairs the hold of ``scan_en`` from its pin as the ``shift`` mode times it. Sign-off's timing of that mode at FF gives ``scan_en`` a worst hold slack of +38.4 ps at the top (to ``u_arbiter.dsp_unpacked[89]``) and +48.5 ps in the lane. The layout of run ``top-final-1`` had been built with ``scan_en`` untimed and missed this hold by 6.3 ps at nine registers next to the pin. That miss is fixed since ``signoff-clean-1``. No test patterns are delivered, because no pattern generation has been run.

Port budgets
------------

Each budget applies to every port of its interface in both directions, tready included. It is counted from the mean clock arrival at the block's registers, which the Clocks section gives. Your logic and wires may take up to the budget from that edge to an input pin, or from an output pin to your register, setup included. The least delay is 0 at every port. The flow repairs hold on the inputs of ``clk`` with a further lead of 20 ps, so that flat timing, which counts the budgets from the mean arrival over both levels, holds too. Sign-off checks the least delay of 0 only. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every output sees 10 fF.

========================================= ============= =============== ===============
Ports                                     Clock         ``func``        ``shift``
========================================= ============= =============== ===============
``s_axis_*``                              ``clk``       500 ps          2,500 ps
``m_axis_*``                              ``clk``       560 ps          2,500 ps
``s_axil_*``                              ``ctl_clk``   1,250 ps        2,500 ps
``scan_en``, ``scan_in``, ``scan_out``    ``clk``       312.5 ps        2,500 ps
``rst_n``, ``ctl_rst_n``                  none          asynchronous    asynchronous
========================================= ============= =============== ===============

The scan ports carry no data in ``func`` and are given a budget there only to stay constrained. The specification's Clocks, resets and modes section gives what each budget leaves inside the block. The constraints of both modes are handed over as SDC, and the Liberty views are written from those of ``func``.

The worst slack of each level, in either mode, is:

======================================== ============== ============== ================================
Timing                                   Setup, SS      Hold, FF       Run
======================================== ============== ============== ================================
Top, with the lanes' Liberty views       +134.2 ps      +17.5 ps       ``signoff-2``
Lane                                     +56.1 ps       +16.1 ps       ``signoff-2``
Both levels flat                         +56.1 ps       +16.1 ps       own checks in ``signoff-2``
======================================== ============== ============== ================================

The worst flat paths lie inside ``u_lane_7`` and are the lane's own worst paths. None of these worst paths passes through an SRAM. The top's port registers are clocked within 24.2 ps of the mean arrival at SS, against sign-off's limit of 62.5 ps.

Supplies
--------

The block has one supply net, VDD, and one ground net, VSS, at a nominal 0.7 V. There are no supply pins on the die's edges. The block's grid ends in vertical M9 straps, 1.6 um wide at a pitch of 6.4 um a rail, which you connect to through bumps. Sign-off takes the bumps as the supply sources, each as 12 points on the three straps of its rail under the pad, every 4 um. ``flow/top/bumps.py`` places them on the floorplan's grid and writes them to ``signoff/lzd_top.power.toml``, which holds every point.

====== ======= ============================================================ ====================================================
Rail   Bumps   Lattice                                                      Rows
====== ======= ============================================================ ====================================================
VDD    125     16 um pads every 50 um, first centre at (12.28, 59.08) um    7 rows of 11 across the die, then 8 rows of 6 on the
                                                                            left arm
VSS    110     The same, offset by 25 um in both directions, first centre   7 rows of 10 across the die, then 8 rows of 5 on the
               at (34.68, 34.08) um                                         left arm
====== ======= ============================================================ ====================================================

Each bump is centred on the nearest M9 strap of its rail, so it can stand up to 3.2 um off the lattice. Your bump map must supply at least these bumps at these places.

The power on the workload at TT is 268 mW, which is 383 mA on each rail at 0.7 V, or 3.1 mA a VDD bump and 3.5 mA a VSS bump on average. Of it, 252 mW is the eight lanes at 31.5 mW each, and 182 mW of that is their 48 SRAMs. The SRAM model of the kit, ``fakeram_256x128``, is typical only, and sign-off adds the specified 1.5 mW to its own figure for each SRAM. The power and every figure derived from it, the currents and the IR drops included, are therefore estimates. Power at the slow and fast corners, peak current, dynamic drop and electromigration have not been measured.

The static IR-drop limit of 3% a rail is shared as 1% in the lanes and 2% at the top, because their drops add. Both were measured at 0.7 V with ideal sources, the lane's at the crossings of the top's M7 straps with its M6 supply pins and the top's at the bumps. Like the power, they are estimates.

================== ========== ==================== ====================
Level              Limit      VDD                  VSS
================== ========== ==================== ====================
Lane               1%         0.273%, 1.91 mV      0.266%, 1.86 mV
Top                2%         1.27%, 8.86 mV       1.19%, 8.33 mV
Sum                3%         1.54%, 10.8 mV       1.46%, 10.2 mV
Left of the 3%                1.46%, 10.2 mV       1.54%, 10.8 mV
================== ========== ==================== ====================

The sum is an upper bound, because the worst points of the two levels need not coincide. The 3% covers the block from its bumps inward, and the drop in your package, bumps and chip grid comes on top of it. The block sets no limit on that. If your own budget counts 3% from the package to the cells, these estimates leave 1.46% on VDD and 1.54% on VSS for everything outside the block, while the block's limits alone would leave nothing.

Views
-----

``make handoff`` writes the views of each level to ``build/handoff/lzd_top/`` and ``build/handoff/lzd_lane/`` from the routed databases and sign-off folders of one run. It does not rebuild a layout. You integrate ``lzd_top``, and the lane's views serve a hierarchical check.

=============== ========================================================================== ===========================
View            Content                                                                    Corners or modes
=============== ========================================================================== ===========================
GDS             The layout, at the top with the eight lanes merged in                      
LEF             The abstract, with the outline, the pins, the obstructions by layer and    
                the supply
Liberty         The timing model, one file a corner, each written in a session of its      SS, TT and FF
                own from the ``func`` SDC without its ``set_driving_cell`` lines
Netlist         Verilog without physical cells, and Verilog with them for LVS
SPEF            The extraction that sign-off used                                          SS, TT and FF
SDC             The block's constraints                                                    ``func`` and ``shift``
Database        The routed layout
Manifest        The SHA-256 of every file, and the run and commit that built them          
=============== ========================================================================== ===========================

The corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C. Each Liberty file is written without the other corners, because a session with several corners gives every model the slow clock-to-output. The drive of the ports is left out of the models, so you add your own driver.

The kit's SRAM has no layout, so the 48 SRAMs stay empty cells in the GDS. The top's LVS traces each lane to its pins, and the lane's own LVS checks inside it, with each SRAM as a black box of its LEF pins. The SRAM's timing view is typical only. The lane's constraints scale its delays to SS and FF by the corner spread of the kit's flip-flop, 1.60 late and 0.67 early with the 5% on-chip variation included, and its setup check by 1.52, while its hold check keeps its typical 50 ps (derived in :doc:`technology`). Sign-off times every corner with these factors, so the SRAM paths are estimates. In run ``signoff-11`` (``make sram-paths``) they gave:

=============================== =============== ===============
Worst slack of the SRAM paths   Into the SRAMs  Out of them
=============================== =============== ===============
Setup at SS                     +155.4 ps       +472.8 ps
Hold at FF                      +17.2 ps        +82.2 ps
=============================== =============== ===============

The lane's worst paths lie elsewhere, +109.1 ps of setup at SS and +17.0 ps of hold at FF (run ``signoff-12``). The SRAM paths lie inside the lanes, whose every port is registered next to its pin, so no arc of either level's Liberty view passes through an SRAM.

Check the README's table of targets before you take the views. It says whether the block is signed off.

Four engines
------------

No arrangement of several copies has been built or checked, so the points below follow from the single block's figures.

* Placement: a copy has no pin on its right, top or bottom edge. Its left edge carries the 104 pins of AXI4-Lite, the control clock, the resets and scan between y 362 and 412 um, so leave a routing channel on the left of every copy. Each copy's streams are reached from its own notch. The grid of a copy comes within 1 to 2.4 um of its die edges, and DRC across two abutted copies has not been run.
* Bumps: the bump sites of every copy lie on its own 50 um lattice. One chip lattice meets every copy only if you step the copies by multiples of 50 um, for example 550 um across and 800 um up, which leaves gaps of 9.784 um and 25.64 um. With any other bump map, sign-off's IR-drop check must be run again with your bump positions as its sources.
* Clocks: every copy needs ``clk`` at its notch's inner corner and ``ctl_clk`` on its left edge, divided at the source and with the same arrival at both pins. Paths between copies exist only through your logic, so skew between copies costs only your own paths. Each copy's port budgets count from its own registers.
* Resets: each copy synchronizes its own resets, so one reset net may reach all four copies without timing.
* Scan: each copy is one chain of 65,563 flops. In series the four take 262,252 shift cycles, 2.6 ms at 10 ns.
* Power: four copies draw 4 x 268 mW = 1,072 mW at TT on the workload, 1.53 A on each rail at 0.7 V. This is an estimate, for the reasons given under Supplies.

Throughput
----------

Each engine is specified to yield at least 0.6 output byte a cycle on a 2.5:1 workload that follows the storage format's profile for parallel decoding. The bench's workload run gives 0.673 byte a cycle at a ratio of 2.523, which is 538 MB/s at 800 MHz and 2.15 GB/s for four engines. The profile asks the encoder for three things:

* every chunk is written with lc = 0, with lc + lp of at most 3
* every copy source lies in its own chunk or in an earlier chunk at or before the current offset
* a chunk whose output could overwrite packed bytes that the lane has not yet read is written uncompressed

A stream outside the profile still decodes correctly, but slower. A stream written with lc = 3 and no distance rule gave 0.099 byte a cycle. A stream that breaks the in-place rule and is not written uncompressed either decodes or ends with IN_PLACE. Back-pressure on the decompressed stream holds the drain, and a long stall fills every slot of the window and then stops the compressed stream.
