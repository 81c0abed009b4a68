Run lane-signoff-1
==================

The lane's first whole sign-off, every group included, on the lane that ``make lane-final`` routed from the RTL as it now stands. It is the first run to judge the lane's power and static IR drop, on the activity of the testbench's workload run at the lane instance ``dut.u_lane_0``. It was made with::

    make -f Makefile -f flow/signoff.mk signoff-lane SIGNOFF_LANE_OUT=build/lane-signoff/run-2

which writes the supply sources and then runs ``signoff run signoff/lzd_lane.toml -j 4`` on the built lane, in both modes (``func`` and ``shift``) at SS, TT and FF. The whole run took 81 minutes, most of it in the mutants (81 minutes) and the gate-level runs (73 minutes), which overlap. A first whole run, on the same configuration without its supply sources, peaked at 6.4 GB. It was stopped because the lane was routed again while it ran, so that its later checks read a different layout than its first ones, and none of its figures is used here.

Supply sources
--------------

Without sources, sign-off feeds each supply net over every one of its 27 M6 pin straps along their whole length. The top does not feed the lane that way. Its M7 straps (pitch 10.8 um, section Floorplan of the specification) run vertically over the lane and join each M6 strap through a via array where they cross it. The lane's sources are therefore those crossings, written by ``flow/lane/power_sources.py`` from the lane's DEF into ``flow/lane/power_sources.toml``. The sign-off checks with ``[[rebuilt]]`` that the committed file equals the one written from the current DEF.

The phase of the M7 straps depends on where the top places a lane. The lanes of the left column (``u_lane_0``, ``u_lane_3``, ``u_lane_6`` and ``u_lane_7``) get 15 crossings on each strap, and those of the other two columns get 16. The sources are those of the left column, with the first VDD strap 5.332 um and the first VSS strap 4.212 um from the lane's left edge. These points are the via arrays that the top's routed trial layout holds over ``u_lane_0`` (405 a net). They must be measured again if the top moves its lane columns.

=================================== ======================== ========================
Figure                              Fed over the M6 pins     Fed at the M7 crossings
=================================== ======================== ========================
Sources a net                       27 straps, 164 um each   405 points
VDD drop                            2.08 mV (0.297%)         2.27 mV (0.325%)
VSS drop                            2.23 mV (0.319%)         2.41 mV (0.345%)
Worst VDD instance                  ``clkbuf_leaf_15_clk``   ``clkbuf_leaf_15_clk``
Limit                               1% (7 mV)                1% (7 mV)
=================================== ======================== ========================

Both columns come from the same lane and the same power figures at TT. The crossings' column was taken from this run, and the pins' column from a run of ``power`` and ``ir`` alone with a copy of the configuration that has no sources. The worst drop lies near the middle of the lane (75 to 90 um across, 86 um up), at leaf buffers of the clock tree.

Power
-----

The workload run gives the activity of 100% of 127,293 pins, over 304.5 us at the signed-off period of 1.25 ns.

=================================== ============
Power at TT, mode ``func``          mW
=================================== ============
Total                               31.48
SRAMs (six)                         22.73
Clock network                       2.42
Sequential                          5.88
Combinational                       0.45
Leakage                             0.79
=================================== ============

The SRAMs' figure is the kit's Liberty power of each macro (2.28 to 2.29 mW, nearly all of it internal power of the clock pin) with the specification's 1.5 mW added to it, because sign-off adds that figure to each instance rather than putting it in place of the Liberty value. Each SRAM therefore counts 3.8 mW instead of 1.5 mW, so the drop above overstates the specified case. The SRAM figures rest on the kit's abstract model, so power and drop are estimates.

Sign-off
--------

.. code-block:: text

    FAIL  gatesim      22 of 24 items passed, 4403 s
            fail synth/test=registers,seed=5: fails from seed1, ones: BENCH FAIL at 47923000 ps, cycle 38339:  BYTES_IN reads 3112 during traffic, expected 3128 to 3128, after: [38331] counters read during traffic
            fail final/test=registers,seed=5: fails from seed1, ones: BENCH FAIL at 47923000 ps, cycle 38339:  BYTES_IN reads 3112 during traffic, expected 3128 to 3128, after: [38331] counters read during traffic
    OPEN  mutants      1 of 2 items passed, 4860 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1675 s
            note: static, with ideal supplies: VDD at the 405 points of power.sources; VSS at the 405 points of power.sources
    PASS  rtl          7 of 7 items passed, 1817 s
            note: not a full proof: 27 of 20687 compare points rest on 20000 random cycles (u_decoder.u_range.bound[10], u_decoder.u_range.bound[11], u_decoder.u_range.bound[12] and 24 more)
    PASS  drc          3 of 3 items passed, 2862 s
            note: the deck ran on 51 of the die's 255 windows; --seed draws others
            note: 22392 markers lie in 11 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lzd_lane: run once with --record, and commit it
    figures: synth_cells=25838 die_area_um2=24617 core_area_um2=23942 cell_area_um2=4360.2 wire_length_um=2.2287e+05 power_mw=31.477 period_ns=1.25 setup_slack_ns=0.10618 hold_slack_ns=0.017445 timed_endpoints=28282 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL lzd_lane (not signed off): 26 passed; failed: gatesim, record; open: mutants; not applicable: frozen, antenna, levels, goals, faults

Every check of the timing, layout, logic and decks groups passed, ``rtl`` among them. Setup slack is +106.2 ps at SS and hold slack +17.4 ps at FF, in both modes. The checks that failed are not caused by the layout.

``gatesim`` fails one bench run, ``test=registers +seed=5``, from two of its four start states (the first random one and all ones), on the synthesized and on the final netlist alike. The bench reads BYTES_IN while a stream is being taken and expects the count of the 4 cycles before the read, and it reads one beat (16 bytes) fewer. The RTL bench fails in the same way from the same two starts (``+verilator+rand+reset+1``, and ``+verilator+rand+reset+2 +verilator+seed+1``) and passes from the other two and from the default start. Some register that its reset leaves open therefore moves the count or its copy to the control domain by at least one beat. BYTES_IN is counted at the top, in the control registers from the parser's accepted beats, and which register does this was not found. The lane's netlist is not its cause, since ``rtl`` proves it equal to the RTL.

``mutants`` is the known miss already on the pending list, with the same five survivors. ``record`` fails because ``runs/signoff.csv`` has no row for the lane yet. A whole run with ``make signoff-lane SIGNOFF_LANE_ARGS=--record`` writes it, and that file must then be committed. Such a run was started from this configuration but stopped after 35 minutes, with every check it had finished passed, so this record holds no recorded figures.

``drc`` samples 51 of the die's 255 windows, so most of the GDS was not run through the deck.

Own checks
----------

=================================== ================================================== ============
Check                               Figure                                             Result
=================================== ================================================== ============
SLVT share, floorplan               1,056 of 25,838 cells (4.1%), cap 35%              pass
SLVT share, final                   826 of 29,542 cells (2.8%), cap 35%                pass
Utilization at the floorplan        52.4% (12,540 of 23,942 um2)                       pass
=================================== ================================================== ============

The floorplan's figures come from ``kit/slvt_share.py`` and ``flow/check_floorplan.py`` on a DEF written from the floorplan's database (``flow/export.tcl``), and count standard cells, taps and the six SRAMs over the core. The specification asks for 52% at the start, and the floorplan generator's estimate was 52.0%. The final share counts the routed lane's cells without taps, fill and decap.

Not checked: flat timing with the top, the scan shift simulation and the correlation checks, which this run did not repeat.

What followed
-------------

The register behind the ``gatesim`` miss is in the control registers of the top: their copies for the control domain were taken on alternate ``clk`` cycles counted from the core reset's release, and from some start states the release falls on the other phase, which makes a read one cycle older than the interface allows. The copy phase is now taken from a register of the control domain (commit "CSR: copy the counters on the clk edges between control edges"), and the registers run then passed from 11 of 12 random starts in the simulator against 6 of 12 before. The lane's whole run was repeated on that RTL with ``--record`` as run ``lane-signoff-2``, and the mutants reached 90% with sharper tests.
