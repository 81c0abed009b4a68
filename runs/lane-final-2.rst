Run lane-final-2
================

The lane of run ``lane-final-1`` with an LVT ``BUFx12`` at each SRAM's clock pin, in place of a copy of the nearest leaf buffer, and the route stage's margin set in ``flow/lane/config.mk``. Both changes rebuild the lane from the floorplan. It was made with::

    make -f flow/flow.mk lane-final lane-views
    signoff run signoff/lzd_lane.toml --only layout,timing,logic,decks --out build/signoff/lane_full -j 8

Cause and fix
-------------

The leaf buffers drive about 20 register pins each, and the copies gave the SRAMs' 25 fF clock pins slews of up to 70 ps at SS, on the flow's extraction. With a ``BUFx12`` at each SRAM, the slew there is 37.5 to 37.9 ps, as at the registers, and the SRAMs are clocked about 203 to 208 ps after the edge at SS, late derate included. The repairs after the tree then ended with more setup slack at every stage. The SRAMs' clock buffers are the only change to the layout between the two runs.

=================================== ================= =================
Figure                              lane-final-1      lane-final-2
=================================== ================= =================
SRAM clock-pin slew at SS           up to 70.1 ps     37.5 to 37.9 ps
Setup after the clock tree          +68.1 ps          +75.9 ps
Setup at global route               +45.7 ps          +73.5 ps
Setup, final extraction             +71.0 ps          +84.0 ps
Hold, final extraction              +14.9 ps          +15.7 ps
Hold buffers                        1,591 + 207       1,579 + 192
Global route, edges over the cut    4                 8
Sign-off setup at SS                +76.2 ps          +91.6 ps
Sign-off hold at FF                 +14.5 ps          +15.3 ps
Clock-pin slew at TT (sign-off)     25.7 ps           25.9 ps
Port registers from the mean        5.5 ps            5.4 ps
Placed cells                        29,932            29,941
=================================== ================= =================

No gcell edge of the global route was over its real capacity, and the detailed router ended with no violation.

Sign-off
--------

The whole run passed the same 18 checks as before and failed the same three, for the same causes (see ``lane-final-1``):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 80 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed, 218 s
    PASS  routing      5 of 5 items passed, 243 s
    FAIL  rtl          5 of 6 items passed, 312 s
            fail registers: 12 of 6548 registers' next states differ from the RTL: u_copy.queue_entry[0][32], u_copy.queue_entry[1][32], u_copy.queue_entry[2][32], u_copy.queue_entry[3][32], u_decoder.cmd_valid and 7 more
    PASS  drc          3 of 3 items passed, 344 s
            note: 22017 markers lie in 10 rules that stock blocks break too, and are not judged
    figures: synth_cells=25732 die_area_um2=24617 core_area_um2=23942 cell_area_um2=4411 wire_length_um=2.2476e+05 period_ns=1.25 setup_slack_ns=0.091585 hold_slack_ns=0.015268 timed_endpoints=28298 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL lzd_lane (not signed off): 18 passed; failed: rtl, power, ir; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Timing and layout need no change after routing, so no ECO stage was written. Slack is positive in both modes at every corner, with the SRAM paths resting on its typical view, so their figures are estimates.

Own checks
----------

=================================== ================================================== ============
Check                               Figure                                             Result
=================================== ================================================== ============
Stage slack                         placement lost 1.1 ps, the later stages none       pass
SLVT share                          3.4% of 29,941 cells                               pass
Scan shift                          6,609 bits through 6,545 flops, final netlist       pass
Four-state outputs after reset      7 control outputs known for 266 cycles             pass
Wire capacitance, global route      +16.3% over extraction, against 5%                 fail
Worst endpoints, global route       46 of 146 over 25 ps, 53.1 ps at most              fail
=================================== ================================================== ============

The correlation misses have the cause given in ``lane-final-1``: the layer RC table is not yet fitted to this block's extraction.

Not checked: the function group, ``power`` and ``ir``, the project group, and flat timing with the top.
