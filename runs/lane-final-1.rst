Run lane-final-1
================

The lane of run ``lane-place-2`` taken on through the clock tree, global and detailed routing, fill and the final layout, with its views for the top and its first sign-off runs. It was made with::

    make -f flow/flow.mk lane-place lane-final lane-views lane-equivalence
    signoff run signoff/lzd_lane.toml --only slack,electrical,clocks --out build/signoff/lane_timing -j 8
    signoff run signoff/lzd_lane.toml --only layout,timing,logic,decks --out build/signoff/lane_full -j 8

The flow took about a minute and a half from the synthesized netlist to the GDS and the views. The timing run took 4 minutes and the whole run 6.

Stages
------

Each stage met its margin, and sign-off's setup slack came out above that of every stage but placement. The flow's figures are from its stage records: setup at SS, hold at the worse of SS and FF.

=================== ============ ============ ============ ============
Figure              Placement    Clock tree   Global route Final
=================== ============ ============ ============ ============
Setup WNS (ps)      +92.6        +68.1        +45.7        +71.0
Hold WNS (ps)       -3.3         +20.0        +20.0        +14.9
Standard cells      31,090       32,756       32,963       32,957
Utilization         53.2%        53.9%        54.0%        54.0%
=================== ============ ============ ============ ============

The global route left no gcell edge over its real capacity and 4 over the capacity cut by 25%, and the detailed router ended with no violation. The final figures are on the flow's own extraction. Sign-off read setup at +76.2 ps at SS and hold at +14.5 ps at FF.

Sign-off
--------

The timing run passed slack, electrical and clocks. The whole run passed 18 checks and failed three:

.. code-block:: text

    ERROR power        0 of 1 items passed, 50 s
            error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
    ERROR ir           0 of 1 items passed, 50 s
            error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
    FAIL  rtl          5 of 6 items passed, 317 s
            fail registers: 12 of 6548 registers' next states differ from the RTL: u_copy.queue_entry[0][32], u_copy.queue_entry[1][32], u_copy.queue_entry[2][32], u_copy.queue_entry[3][32], u_decoder.cmd_valid and 7 more
            note: 8 registers of the RTL have no partner: u_copy.previous_word[7], u_copy.previous_word[6], u_copy.previous_word[5], u_copy.previous_word[4], u_copy.previous_word[3] and 3 more
    figures: synth_cells=25732 die_area_um2=24617 core_area_um2=23942 cell_area_um2=4418.8 wire_length_um=2.2495e+05 period_ns=1.25 setup_slack_ns=0.076173 hold_slack_ns=0.014471 timed_endpoints=28298 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL lzd_lane (not signed off): 18 passed; failed: rtl, power, ir; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``power`` and ``ir`` need a bench for the lane, and the lane's design file has none. They wait for the lane's entry in that file, which can run the top's bench on one lane instance.

``rtl`` is not caused by the layout. ``equiv`` proves the final netlist equal to the synthesized one, and synthesis kept each of the 12 registers under its own name. Besides the four queue bits and ``u_decoder.cmd_valid``, they are ``u_decoder.next_emit_q`` (two bits), ``u_decoder.outstanding_q`` (four bits) and ``command_kind``, the output of ``u_decoder.cmd_kind``. All 12 sit on the decoder's command output and the copy unit's command queue, which stores ``cmd_kind[0]`` in bit 32. The eight registers without a partner are unused, and synthesis removed them. The project's own equivalence check proves the lane equal to the RTL, with the values that the RTL leaves open free and the registers not paired one to one. A trial configuration in ``build/``, which listed the 12 registers as moved by synthesis, passed ``rtl``: the random runs from matching start states found no difference. The register-by-register proof therefore fails only from start states or open values that those runs do not reach. Which construct of the RTL gives this was not found, and the configuration was left as it is until it is.

Own checks
----------

The stage slack check failed, because ``flow/lane/config.mk`` set no ``LZD_ROUTE_MARGIN``. Before it stopped, it gave the placement 16.5 ps lost to sign-off, and the clock tree and global route none. The final figure of +71.0 ps lost none either, so the route stage's 10 ps was set there, and the check passed in run ``lane-final-2``. The SLVT share of the final layout is 1.7%. The two correlation checks failed:

=================================== ======================== ============
Check                               Figure                   Limit
=================================== ======================== ============
Wire capacitance, global route      +16.3% over extraction   5%
Worst endpoints, global route       71.6 ps at most          25 ps
=================================== ======================== ============

Global route estimates 40.7 pF of wire where extraction finds 35.0 pF, and the slack of the endpoints at global route is the lower one. The layer RC table that the estimate uses has not been fitted to this block yet. This run gives the first routed and extracted lane for the fit.

SRAM clocks
-----------

Each SRAM clock buffer was a copy of the nearest leaf buffer, a ``BUFx5`` or ``BUFx8`` sized for about 20 register pins. The SRAM's clock pin alone loads it with 25 fF, and on the flow's extraction at SS the slew there reached 70 ps at ``sram_clock_buffer_5``, against at most 38 ps at the registers. That is within the kit's limits (227 ps at the SRAM), and sign-off's clock slew check counts register pins only, but the SRAMs' clock edges were the slowest in the lane. Run ``lane-final-2`` gives each SRAM an LVT ``BUFx12`` instead.

Not checked: the function group, ``power`` and ``ir``, the project group, and flat timing with the top.
