Run unit-regions-1
==================

Since run ``top-floorplan-1`` the crossbar and the ordering arbiter have no region, and the drain, the parser and the control registers hold only their registers in theirs, because synthesis names only the registers after their unit. This trial places the top's units from their data flow, with three variants of the floorplan generator's regions, and judges each at placement, clock tree and global route against a build of the same commit with the regions of release 1.2 (the baseline below). All four builds used the netlist, the lane's views and the kit of run ``signoff-4``, four threads each, and build folders of their own. Each variant was run as::

    python3 flow/top/floorplan.py --netlist build/top/synth/lzd_top.v --lef $(TOP_CELL_LEFS) build/lane/views/lzd_lane.lef \
      <options> --out build/top/floorplan

and then the flow's synthesis, floorplan, placement, clock tree and global route steps of the top, without the top's make targets, so that the lane was not rebuilt. The added cells were counted with ``flow/cell_growth.tcl`` on the stage databases up to ``5_1_grt.odb``, as in record ``top-cells-1``.

Data flow
---------

The units were found on the floorplan database of ``signoff-4`` by instance name, and every unnamed cell was given to the unit that most of its neighbours on nets of up to 40 pins belong to. The places are those of its ``3_place.odb``. Lane nets count every net to a lane pin.

============== ======= =========== =============================================== =========== ============ =================================================
Unit           Cells   Area (um²)  Lane nets (each lane), pins                     Ports       Own nets     Nets to other units
============== ======= =========== =============================================== =========== ============ =================================================
Crossbar       30,142  4,676       197 to 361, ``hwr_ bwr_ brsp_ hrsp_ hrd_ brd_`` none        24,636       parser 2,905, drain 575, arbiter 567
Arbiter        9,746   1,686       64 to 95, ``dsp_ bptr_ sts_``                   none        8,313        crossbar 567, parser 508, drain 116
Drain          4,346   711         none                                            148 m_axis  3,812        crossbar 575, arbiter 116
Parser         5,779   788         none                                            147 s_axis  4,661        crossbar 2,905, arbiter 508
Registers      1,092   190         none                                            63 s_axil   921          drain 32
============== ======= =========== =============================================== =========== ============ =================================================

The crossbar's lane pins have their centroid at (249.7, 304.9) um and the arbiter's at (218.6, 318.4), both on the near lanes' edge below the inner corner. The drain's ports lie at (434.3, 380.0) and the parser's at (259.8, 467.0). Placed without a region, 65% of the crossbar's area lies in the spine left of the corner, 24% under the notch and 10% in the channel above the near lanes, and 80% of it between x 173 and 305 um. The arbiter lies between x 213 and 251 um, 89% in the spine. 65% of the parser's area lies in the strip and 78% of the drain's in the spine under the notch, since their gates belong to no region.

Variants
--------

#. Regions of the drain, the parser and the control registers take all of their unit's cells, sized at a density of 0.25. The crossbar and the arbiter stay without a region. Options ``--region-density 0.25``.
#. Variant 1, and the crossbar with the arbiter, all 41,579 cells, in a fence around the inner corner at 0.35 (88.8 um on each side of the corner, full spine height on the left and its lower half under the notch). Options ``--region-density 0.25 --regions csr,drain,parser,xbar --joined csr,drain,parser,xbar``.
#. The crossbar and the arbiter in a fence over the whole spine and the channels along the lanes' port edges (43,923 um², density 0.13), the drain and the control registers with all of their cells, and the parser with its registers alone. Options ``--region-density 0.25 --regions csr,drain,parser,xbar --xbar-region spine --joined csr,drain,xbar``.

In all three the drain's region and the decompressed stream's pins start 34.2 um further left than in the baseline (x 358.884 um), where the crossbar's corner box ends when it is sized for all of its cells.

Results
-------

Slacks are the flow's worst setup slack at SS, after repair. Rebuffers between top cells are those on nets without a lane pin, traced on ``5_1_grt.odb``, and on ``4_1_cts.odb`` for variants 2 and 3.

================================================ =============== =============== =============== ===============
Figure                                           Baseline        Variant 1       Variant 2       Variant 3
================================================ =============== =============== =============== ===============
Cells added at placement                         21,256          18,443          32,159          35,215
Rebuffering at placement                         17,522          15,393          18,667          20,659
Slew, load and fanout buffers at placement       4,074           3,078           13,706          14,671
Rebuffers on nets between top cells              8,877           8,342           8,986           10,515
Setup after placement                            +138.2 ps       +160.2 ps       -609.3 ps       -460.8 ps
Setup after the clock tree                       +103.9 ps       +134.6 ps       -851.6 ps       -538.3 ps
Hold buffers at the tree and at global route     3,115 and 407   2,810 and 1,623 3,040, not run  2,300, not run
Setup after global route                         +128.3 ps       +85.0 ps        failed          failed
Global route wirelength                          1.711 m         1.912 m         3.176 m         3.894 m
Tightest gcell                                   106%            124%            460%            1,326%
Die above 100%                                   0.0%            0.3%            3.9%            9.2%
Edges over their real capacity                   0               0               32,383          133,228
================================================ =============== =============== =============== ===============

Variants 2 and 3 stopped at global route with ``[ERROR GRT-0116] Global routing finished with congestion``. Variant 1 and the baseline ended with every edge within its tracks:

.. code-block:: text

   baseline   [INFO GRT-9011] Tightest area (421.8, 323.8) (424.1, 326.0) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.
   variant 1  [INFO GRT-9011] Tightest area (189.2, 445.7) (191.5, 448.0) um: 124% of what detailed routing can fill; 0.3% of the die is above 100%.
   variant 1  [INFO GRT-9010] 4840 gcell edges exceed the adjusted capacity by 5702 tracks; all have free tracks.
   variant 2  [INFO GRT-9011] Tightest area (173.3, 458.3) (175.6, 460.6) um: 460% of what detailed routing can fill; 3.9% of the die is above 100%.

Diagnosis
---------

A fence for the crossbar failed at both sizes tried. Around the corner it holds 41,579 cells at 0.35, away from the pins of the lanes at the spine's ends, and placement adds 13,706 slew and load buffers against 4,074. Over the whole spine, at 0.13, setup still fails at placement by 461 ps and global route is worse still. Placed by its connections, the crossbar already gathers around the inner corner, so no region is given to it or to the arbiter.

Variant 1 places fewer cells and keeps more slack through the tree, because the drain's and the parser's gates now stay beside their registers. At global route it is worse than the baseline. Its wire grows by 11.7%, hold repair at global route adds 1,216 more buffers, and setup falls to +85.0 ps. Of the 2,215 gcells in its congestion report (590 in the baseline), 1,145 lie around the parser's region (x 186.7 to 270.1 um, y 440 to 490 um). The parser's 6,036 cells have 3,560 nets that leave the region, 2,905 of them staging writes to the crossbar, and most of them cross its 82.3 um bottom edge, which has about 5,300 vertical tracks on M3, M5 and M7 and is also crossed by the routes past the inner corner.

Variant 1 is the only one of the three without overflow. Its congestion at the parser's region was the next step.

Further variants
----------------

Four more runs to global route, at 4 threads, followed the parser's congestion and the top's placement wire rows (record ``placement-rc-1``):

================================================== ============ ============ ============ ========== ==========
Variant                                            Placement    Clock tree   Global route Cells at   Overflow
                                                   setup        setup        setup        global     (tracks)
                                                                                          route
================================================== ============ ============ ============ ========== ==========
4: drain and registers joined at 0.25, parser's    +146.8 ps    +143.4 ps    +149.1 ps    75,173     2,434
registers alone (the drain's box then starts
34 um left, where the crossbar's box at 0.35 ends)
6: as 4, the drain's box where it was              +90.3 ps     +85.3 ps     +84.6 ps     79,237     3,177
Variant 1 with the top's wire rows                 +166.6 ps    +153.3 ps    +128.7 ps    67,546     7,405
Variant 4 with the top's wire rows                 +158.0 ps    +73.3 ps     failed       not run    failed
================================================== ============ ============ ============ ========== ==========

Variant 4 moved the drain's box and the 148 pins of the decompressed stream 34 um left, since the box starts where the crossbar's computed box ends. With the box where it was (variant 6) the gain went. With the top's wire rows, which the release takes, variant 1 left 7,405 tracks of overflow (0.3% of the die above 100% at the parser's region) and variant 4 failed global route (``[ERROR GRT-0116] Global routing finished with congestion``). No variant was kept. The generator's defaults give the floorplan of release 1.2 again (same ``floorplan.json``, pins, macros, channels and keep-out), with each region holding its unit's registers alone, and its options ``--joined``, ``--region-density`` and ``--xbar-density`` reproduce the variants.

What was not run
----------------

No variant was taken past global route, so detailed routing of the 0.3% of the die above capacity, extraction and sign-off timing were not run. The floorplan check (``check_top_floorplan.py``, with and without ``--placed``) passed on the floorplan and placed databases of variant 1, and it checks only the registers of each unit against its region. The baseline's figures come from its own build of the same commit, so they differ slightly from those of ``signoff-4`` (setup +132.2 ps at global route there).
