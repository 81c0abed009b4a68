Scan order by clock arrival, run scan-order-1
=============================================

The top's scan chain was ordered by placement alone, in bands from the top of the die down. The top's tree of ``clk`` spreads its leaves over about 180 ps behind the clock gates, so a hop between neighbours on two leaves often had its capture flop clocked after its launch flop, and the tree stage's hold repair padded it. Record ``top-cells-1`` counted 2,245 such hold buffers on scan hops in ``signoff-clean-1``.

The chain is now stitched again after the tree is fixed and before the tree stage's hold repair (``flow/top/scan_order.tcl``, sourced by ``flow/top/cts_repair.tcl``). The rule and its tolerance of 0 ps are given in the Top floorplan guide, section Scan. Both ends of the top's part of the chain and its set of flops stay as placement made them.

Trial
-----

A worktree of main with the change was built from the top's synthesis to global route at 4 threads, on the lane's views of ``signoff-4``, and compared with the build of main at 4 threads from the same inputs::

    /var/cache/briefs/top-orfs.sh <worktree> 4 synth do-floorplan do-place do-cts do-grt

A first trial left the second flop of the new order on its old launch flop, which split the chain, and the scan shift check failed on it (``the pattern never comes out of scan_out``). The figures below are from the trial after that fix.

The counts come from ``flow/cell_growth.tcl`` on both builds, once to ``4_1_cts.odb`` and once to ``5_1_grt.odb``, with the hold buffers split by what they feed. The scan wire is the sum of the half perimeters of the nets on the ``SI`` pins, and the hop lengths are the distances from each scan flop to the flop that launches into it. The stage reported::

    scan order: 13234 top flops on 775 leaves, 86 hops between leaves clocked late by more than 0 ps (was 2954), 62824 um of hops (was 51165 um), 143 buffers dropped

=============================================== ================= =================
Figure                                          main              Scan order
=============================================== ================= =================
Hold buffers at the clock tree                  3,115             1,188
of which feeding scan inputs                    1,970             51
Hold buffers at global route                    407               73
of which feeding scan inputs                    389               50
Hops between leaves clocked late at FF          2,954             86
Scan hops, total length                         51,165 um         62,824 um
Scan hops of 100 to 300 um, and 300 um or more  57, 4             125, 19
``SI`` nets' half perimeter, tree stage         146,982 um        141,809 um
``SI`` nets' half perimeter, global route       141,955 um        140,410 um
Setup, tree stage after repair                  +103.9 ps         +96.3 ps
Hold, tree stage after repair                   +20.0 ps          +20.1 ps
Setup, global route                             +128.3 ps         +99.9 ps
Hold, global route                              +20.0 ps          +20.1 ps
Overflow left at global route                   252               45
Cells at global route, taps and fill aside      79,268            72,922
=============================================== ================= =================

The hold buffers on scan inputs fell from 2,359 to 101, and the hold buffers of the top from 3,522 to 1,261. Most of those left sit between the input ports and their registers (1,049), as in main (1,044).

Setup lost 7.6 ps at the tree stage and 28.4 ps at global route. Before the repair the tree stage read ``worst slack max -499.16`` against +103.9 ps in main. The walk jumps to the latest leaf when no leaf is early enough, and some of those jumps cross the die. Each new scan input joins its launch flop's output net, which also carries the flop's functional loads, so a long hop loads functional paths too. The setup repair then reworked the logic widely (2,112 rebuffers added and 4,664 removed, 825 synthesized cells removed or remapped at the tree stage, none in main), which also accounts for the lower cell count and overflow. The long hops should get a buffer of their own at the launch flop, or the jump should be bounded by distance. Neither was tried.

Reach, repair and clocks
------------------------

Three changes followed. The walk takes a leaf clocked early enough only within ``LZD_SCAN_ORDER_REACH`` (25 um, one clock cluster across), and otherwise the nearest leaf, whose hop may then need a hold buffer. ``repair_design`` buffers the new hops before the tree stage's repair. Each clock's flops stay in one run, from the first flop's clock to the last flop's, so that the chain crosses between ``clk`` and ``ctl_clk`` as few times as its ends allow.

With the reach alone the tree stage still read ``worst slack max -626.70`` before its repair, and the repair took setup to +72.2 ps. Long hops remained at the end of the walk, where the leaves left lie far apart, and a scan input on a long unbuffered wire slows its launch flop's functional paths. With ``repair_design`` after the re-stitch (963 buffers in 816 nets) the tree stage read +95.6 ps before its repair:

=============================================== ================= ================= =================
Figure                                          main              Reach and repair  With the top's
                                                                                    wire rows and
                                                                                    one run a clock
=============================================== ================= ================= =================
Hold buffers at the tree                        3,115             1,391             1,200
Hold buffers at global route                    407               67                175
Hops between leaves clocked late                2,954             308               299
Hops between ``clk`` and ``ctl_clk``            not counted       not counted       2 (was 18)
Scan hop length                                 51,165 um         25,350 um         25,597 um
Setup at the tree, after repair                 +103.9 ps         +86.9 ps          +107.8 ps
Setup at global route                           +128.3 ps         +109.8 ps         +106.9 ps
Cells at global route                           79,268            77,864            67,402
=============================================== ================= ================= =================

The third column is the release's flow (the top's wire rows of record ``placement-rc-1``, the lanes' clock lead of record ``clock-plan-3`` and the chain in one run a clock), whose trial went on through detailed routing with no violation left and a final count of 67,402 cells. Detailed routing of the second column's layout left 38,921 violations after its first pass and 6,058 after its second, as main's did.

Scan shift
----------

The project's scan shift check was run on netlists written from each build's ``5_1_grt.odb``, without the tap cells, which have no simulation model, and with the lane's netlist of ``signoff-4``::

    make -f checks/checks.mk check-scan-top CHECK_TOP_NETLIST=<top netlist> \
      CHECK_LANE_NETLIST=<lane netlist> CHECKS_OUT=<own folder>

Both passed with the same figure, so the chain's length and polarity are unchanged::

    scan shift: PASS, lzd_top: 65627 bits came out of scan_out straight after exactly 65563 cycles, the level's count of scan flops

What was not run
----------------

The trial stops at global route. The detailed route, the final stage and sign-off were not run, so no sign-off hold, setup or endpoint figure exists for the new order. The shift mode's own timing at 10 ns was not run. The order was not tried with a non-zero tolerance. The scan shift check was not run again on the later columns' netlists, and the release run's check covers the taken order.
