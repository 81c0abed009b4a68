Run top-cells-1
===============

In run ``top-final-1`` the top grew from 53,608 synthesized cells to 83,351 placed cells, taps and fill aside, which is 55%, while the lane grew by 14% (25,838 to 29,542, run ``lane-signoff-2``). This record breaks the 29,743 added cells down by stage and by kind, finds which of them the floorplan, the constraints and the clock plan cause, and gives the counts after the fixes. The stage databases of both levels were read with::

    CELL_GROWTH_RESULTS=build/top/orfs/results/asap7/lzd_top/base $(PLACE_ROUTE) -exit -threads 2 flow/cell_growth.tcl
    CELL_GROWTH_RESULTS=build/lane/orfs/results/asap7/lzd_lane/base $(PLACE_ROUTE) -exit -threads 2 flow/cell_growth.tcl

``$(PLACE_ROUTE)`` is the router named in ``tools/tools.mk``. The script compares each stage database with the one before it by instance name and master, sorts every added cell by the name that the step gives it, and then traces each added buffer and inverter on the final database back to the net that it serves. Each run takes about 4 s.

Counts by stage and kind
------------------------

The top's ``5_4_eco.odb`` is older than its ``5_2_route.odb``. It is left over from an earlier run, because ``top-final-1`` needed no ECO, so it was left out. Detailed routing and the final stage add no cell at either level. Every added cell carries one of the names in the tables, so no class is unaccounted for.

Net change at the top, from ``1_synth.odb`` to ``6_final.odb``:

======================================== =========== =========== =========== ============ ========
Kind                                     Floorplan   Placement   Clock tree  Global route Total
======================================== =========== =========== =========== ============ ========
Synthesized cells removed or remapped    -64         -1,917      -715        0            -2,696
Tie cells                                +4          -2          0           0            +2
Port buffers (``input*``, ``output*``)   0           +362        -1          0            +361
Slew, load and fanout buffers            0           +5,804      +3          +45          +5,852
Rebuffering (``rebuffer*``)              0           +17,069     -387        0            +16,682
Rewritten logic (``remap*``)             0           +1,604      +783        0            +2,387
Hold buffers (``hold*``)                 0           0           +2,746      +3,489       +6,235
Clock tree cells                         0           0           +920        0            +920
All cells                                -60         +22,920     +3,349      +3,534       +29,743
======================================== =========== =========== =========== ============ ========

The same for the lane:

======================================== =========== =========== =========== ============ ========
Kind                                     Floorplan   Placement   Clock tree  Global route Total
======================================== =========== =========== =========== ============ ========
Synthesized cells removed or remapped    0           -373        -171        0            -544
Port buffers (``input*``, ``output*``)   0           +474        0           0            +474
Rebuffering (``rebuffer*``)              0           +1,657      +36         0            +1,693
Rewritten logic (``remap*``)             0           +277        +140        0            +417
Hold buffers (``hold*``)                 0           0           +1,265      +231         +1,496
Clock tree cells, SRAM clock buffers     0           0           +168        0            +168
All cells                                0           +2,035      +1,438      +231         +3,704
======================================== =========== =========== =========== ============ ========

Placement is where the top differs most. Its steps at the top were:

=============================== ========== ==================================================================
Database                        Cells      Added there
=============================== ========== ==================================================================
``3_3_place_gp.odb``            +18,106    18,353 ``rebuffer*`` (10,576 inverters, 7,749 buffers), 362 port buffers
``3_4_place_resized.odb``       +4,299     4,301 slew and load buffers (``load_slew*``)
``3_5_place_dp.odb``            +515       1,580 buffers and 1,604 rewritten cells, 2,669 cells removed
=============================== ========== ==================================================================

The ``rebuffer*`` cells of ``3_3_place_gp.odb`` come from the timing-driven global placement, which buffers and sizes as it goes and keeps the result (``[INFO GPL-0107] Timing-driven: repair_design delta area: 846.748 um^2 (+11.72%)``, then +7.39%). At the lane the same step added 1,759. The repair after it found ``1536 slew violations`` and ``125 capacitance violations`` at the top and none in the lane. By master, the final top holds 20,766 buffers and 15,573 inverters against 6,840 inverters after synthesis, and no delay cell (``HB*``), since the kit's cell list bars them.

Crosstalk
~~~~~~~~~

The router's own buffering of nets that neighbours may disturb is turned off at the top by its settings file in ``tools/`` (see ``tools/README.rst``). Every stage log of the top from ``2_2_floorplan_macro`` on reports that setting as kept in the database, and no stage reports a buffer inserted for crosstalk. The lane keeps the router's default. Its repair after placement inserted no buffer, and only 39 of its added buffers sit on SRAM nets, so crosstalk buffering cannot explain more than a few dozen cells there. None of the growth at either level is crosstalk buffering, as far as the logs and names show.

Where the buffers sit
---------------------

Each added buffer and inverter (29,130 at the top, in 10,435 trees) was traced to the net that its tree serves. The span is the half perimeter of that net's driver and loads on the final layout.

=============================== ============ ============= ============== ===============
Span of the served net          Under 50 um  50 to 150 um  150 to 300 um  300 um and over
=============================== ============ ============= ============== ===============
Slew and load buffers           37           471           3,283          2,061
Rebuffering                     3,198        3,139         4,960          5,385
Hold buffers                    5,748        379           83             25
=============================== ============ ============= ============== ===============

Buffers on nets to or from one lane, by lane:

========================= ====== ====== ====== ====== ====== ====== ====== ======
Kind                      Lane 0 Lane 1 Lane 2 Lane 3 Lane 4 Lane 5 Lane 6 Lane 7
========================= ====== ====== ====== ====== ====== ====== ====== ======
Slew and load buffers     49     4      158    1,488  1,516  908    26     51
Rebuffering               217    58     746    1,244  1,072  1,466  541    1,304
========================= ====== ====== ====== ====== ====== ====== ====== ======

Hold buffers by what their own loads are: 2,973 feed only scan inputs of the next flop in a chain, 1,617 sit between logic and a register, 643 between an input port and its register, and 644 between a register and logic. Only 204 sit on lane nets. In the lane, 616 of its 1,496 hold buffers feed only scan inputs.

Causes
------

Far lane row (floorplan)
~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 3, 4 and 5 sit below lanes 0, 1 and 2, and lane 7 above lane 6. Their pins face a channel of at most 12 um, and their nets reach the spine over the near lane on M7, with no row for about 150 um. Their nets carry 3,963 of the 5,852 slew and load buffers and 5,086 of the rebuffers, against 237 and 1,562 for the four near lanes, which have the same pins and traffic. Most of these buffers were placed at global placement and the repair after it, which estimate every signal wire with the table's ``signal`` row (0.0323 kohm/um, the platform's value) rather than M7's 0.0125 kohm/um. A wire over a lane is therefore priced at about 2.6 times its resistance, and the repair buffers it against a slew that the route would not have. This was not checked on the routed nets.

The remaining 9,115 rebuffers sit on nets between top cells, 10,345 of all rebuffers on nets over 150 um. Since run ``top-floorplan-1`` the crossbar and the arbiter have no region, and the top's 7,228 um2 of movable cells spread over the L at 9.6% utilization, so their own nets are long too.

Clock tree skew (clock plan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree of ``clk`` was built with an insertion delay of 257.5 to 475.7 ps and 218.2 ps of skew, while the lane's tree has 179.2 to 189.4 ps and 10.2 ps. The skew lies inside the top's own registers. The lanes line up with them, as this table of clock arrival on ``4_cts.odb`` shows (propagated clocks, parasitics estimated from the placement):

==================================================== ================ ================
Clock arrival                                        SS, late (ps)    FF, early (ps)
==================================================== ================ ================
Lane ``clk`` pins                                    266 to 307       152 to 186
Lane's own tree from its timing view (min to max)    86 to 181        54 to 111
Lane registers, pin plus the view's tree             441 to 488       206 to 297
Top registers, mean by unit                          484 to 491       273 to 287
Crossbar registers, full range                       275 to 501       167 to 290
==================================================== ================ ================

Hold buffers do not come from the lanes' clock arrival, since only 204 of them sit on lane nets. They come from the top's skew. Every scan hop between neighbouring flops on leaves of different arrival needs padding, and the flow's hold margin of 20 ps (``HOLD_SLACK_MARGIN``) applies to all of them. The lane, with 10 ps of skew, needs 0.09 scan hold buffers per flop, and the top, with 218 ps, needs 0.22.

Port buffers (pin placement)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 361 port buffers sit on the top's 400 ports, as 474 do on the lane's. Of them, 251 sit on nets under 50 um, so pin placement adds no long wire behind them.

Fixes and their effect
----------------------

Three causes were fixed where they arise, and the top and the lane were rebuilt from RTL in the trials of record ``closure-trials-1`` and in the clean run ``signoff-clean-1``, which gave the same counts:

#. Constraints: the flow started ``scan_en`` at the ideal clock edge after the tree, so hold repair at the top padded it with a line of buffers as long as the tree. It now starts at the registers' mean arrival, as sign-off times it in the shift mode.
#. Layer RC table: the table is fitted to both levels, M7 included (record ``rc-fit-2``). Global route's estimate of the top is no longer pessimistic at the fast corner, and hold repair at global route fell from 3,489 to 481 buffers.
#. Clock plan: a bound of 60 ps on the skew of the top's tree of ``clk`` was tried (trial A6 of ``closure-trials-1``) and had no effect. The tree builder kept the same latency spread of about 180 ps, most of it behind the clock gates, and hold repair added as many buffers. The bound was dropped.

=============================================== ================= =================
Top, cells added after synthesis                ``top-final-1``   ``signoff-clean-1``
=============================================== ================= =================
Port buffers                                    361               362
Slew, load and fanout buffers                   5,852             4,275
Rebuffering                                     16,682            17,458
Rewritten logic                                 2,387             1,550
Hold buffers at the clock tree                  2,746             2,542
Hold buffers at global route                    3,489             481
Clock tree cells                                920               870
Placed cells, taps and fill aside               83,351            79,117
=============================================== ================= =================

The lane went from 29,542 to 29,408 placed cells, with 1,403 hold buffers against 1,496. In all the design places 314,381 cells (eight lanes and the top), against 319,687 before and about 225,000 in the requirements.

The rebuffering to the far lanes stays. It follows from the floorplan's distances and from the placement estimate, which still prices every signal wire at the platform's ``signal`` row. A ``signal`` row fitted to the routed layer mix and a soft region in the spine above each far lane's pins are the next steps, and neither was tried. The 2,245 hold buffers on scan hops at the top could be cut by ordering the chains by clock arrival, which was not tried either.

What was not run
----------------

The breakdown itself rebuilt no layout. The counts after the fixes come from the stage databases of ``signoff-clean-1``, read with the same script. The causes rest on the stage databases and logs of ``top-final-1`` and ``lane-signoff-2``, and the clock arrival table on a timing session of ``4_cts.odb`` with the flow's slow and fast libraries, the lane's timing views and the estimate of the placement. The slew that the far lanes' nets would have without their buffers was not measured.
