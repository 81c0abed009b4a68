Clean build of release 1.7, run signoff-12
==========================================

This run builds both levels from the RTL of commit ``9558489``, from a clean checkout with an empty build folder. The commit holds release 1.6's RTL, constraints and lane flow, and the top flow of trial C in record ``top-trials-1``: global route repairs setup alone, and the ECO's slew repair changes only the nets over a limit and their drivers, and its hold repair mends the ends that miss hold without padding the others. The command, from 02:42 UTC::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

Only short probes ran beside it. The lane's figures that ``--record`` wrote equal those of ``signoff-11``. The top reproduced trial C: the first extraction failed its electrical check, the ECO's first round changed the 12 nets over a limit (``eco: 12 nets over a limit and 12 drivers may change, every other net and cell is kept``), its second round mended ``u_lane_2/hrsp_data[40]`` (0.3225 ns against 0.3194 ns), which the first round's wires had pushed over, and the third extraction passed::

    PASS  electrical   13 of 13 items passed, 263 s

Both sign-off runs passed, and ``make signoff`` ended with exit 2 at 05:18 because two own checks failed::

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, record
    own checks: 14 run, failed: check-endpoints-lane check-endpoints-top

The top's two fault entries were caught. Release 1.7 is commit ``34143e7``, which adds this run's recorded figures and the pending list to ``989210f`` (``9558489`` with record ``top-trials-1``), and record ``release-1.7`` applies the release bars to its layouts.

Figures
-------

====================================== ============================ ============================
Figure                                 ``signoff-11`` (release 1.6) ``signoff-12``
====================================== ============================ ============================
Lane setup at SS, hold at FF           +109.1 ps, +17.0 ps          +109.1 ps, +17.0 ps
Top setup at SS, hold at FF            +92.1 ps, +18.9 ps           +124.8 ps, +16.9 ps
Flat timing, setup and hold            +90.9 ps, +17.2 ps           +114.9 ps, +16.9 ps
Lane cells, synthesized and placed     25,764, 29,166               25,764, 29,166
Top cells, synthesized and placed      53,642, 70,420 (1.31)        53,642, 70,031 (1.31)
Both levels, placed                    303,748                      303,359
Wire capacitance, lane and top         -0.11%, -1.63%               -0.11%, -2.03%
Worst endpoints, lane                  3 of 111, 29.1 ps            3 of 111, 29.1 ps
Worst endpoints, top                   71 of 157, 146.0 ps          53 of 157, 129.7 ps
Top stage slack lost, place and tree   62.7 ps, 61.2 ps             30.0 ps, 28.5 ps
ctl_clk from clk, SS and FF            +20.2 ps, -21.3 ps           +22.3 ps, -19.8 ps
Lanes from clk's mean, largest         30.3 ps (u_lane_5, SS)       29.6 ps (u_lane_5, SS)
SLVT share, lane and top               3.6%, 4.2%                   3.6%, 4.2%
IR drop, lane and top                  0.227%, 1.27%                0.227%, 1.27%
Power, lane and top                    31.6 mW, 268.7 mW            31.6 mW, 268.7 mW
SRAM paths into, setup SS and hold FF  +155.4 ps, +17.2 ps          +155.4 ps, +17.2 ps
====================================== ============================ ============================

The top's worst setup path now runs from ``u_xbar.copy_head[6][20]`` to ``u_xbar.brd_word[12]`` (+124.8 ps). The drain's ``u_drain.read_word[2]``, sign-off's worst path in ``signoff-11`` behind three hold buffers of the global-route stage, is no longer among the worst. The top places 389 cells fewer than in ``signoff-11``, mostly the 408 hold buffers that the global-route stage no longer adds, and stays over 1.30 times its synthesized count (69,734). The 1,240 hold buffers of the tree stage are unchanged. Most of them are on the parser's stream inputs, whose hold check counts from the reference register's early arrival with the flow's hold margin and the port lead for flat timing (``LZD_PORT_HOLD_LEAD``) on top. Delay cells, which would need fewer of them, are barred by the technology set-up.

Own checks
----------

The top's stage slack passed: placement +154.8 ps, tree +153.4, global route +100.8, routed +103.9, against +124.8 ps at sign-off (lost 30.0 of 60, 28.5 of 40, -24.0 of 25 and -20.9 of 10). The lane's passed as in ``signoff-11``.

The lane's endpoints failed as in ``signoff-11``: 3 of 111 over 25 ps, 29.1 ps at most (``u_copy.second_byte[1]``), mean 9.2 ps. The top's failed with 53 of 157 over 25 ps, 129.7 ps at most, mean 34.3 ps:

.. code-block:: text

    endpoints: global route ps sign-off ps difference  endpoint
    endpoints:           188.2       317.9     -129.7  m_axis_tkeep[15]
    endpoints:           280.8       170.4      110.3  u_drain.skid_data_q[44]$_DFFE_PP_/D
    endpoints:           177.0       287.2     -110.2  m_axis_tdata[74]
    endpoints:           266.7       161.8      104.9  u_drain.skid_keep_q[7]$_DFFE_PP_/D
    endpoints:           265.5       167.9       97.5  u_lane_5/bwr_data[8]

These are the misses that record ``top-trials-1`` splits for trial C: the drain's clock branch read late at global route, and the skid registers' fanout net held on M2-M3 by the router where its global route used M6. Wire capacitance (-0.11% and -2.03%), flat timing, clock levels, scan shift at both levels, four-state, SLVT and the top's floorplan (widest channel 10.37 um) passed. ``make sram-paths``, run on this build after ``make signoff``, gave the figures in the table.
