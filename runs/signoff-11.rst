Clean build of release 1.6, run signoff-11
==========================================

This run builds both levels from the RTL of commit ``8649188``, from a clean checkout with an empty build folder. The commit holds the lane's flow of record ``lane-correlation-1``, release 1.5's top flow, and the top's ECO in rounds (record ``signoff-9``). The command, from 21:16 UTC::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

CI ran beside it at the lowest priority for its first 23 minutes. The lane and the top up to the first round of the ECO are those of runs ``signoff-9`` and ``signoff-10`` bit for bit (the same stage slacks, instance counts and extraction failures). The top's extraction failed its electrical check on eleven pins, the first round of the ECO left ``u_lane_2/bwr_data[48]`` over its slew limit, and the second round (one net widened, 13 routed again) passed it::

    PASS  electrical   13 of 13 items passed, 190 s

Both sign-off runs passed, and ``make signoff`` ended with exit 2 because three own checks failed::

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, record
    own checks: 14 run, failed: check-endpoints-lane check-endpoints-top check-stage-slack-top

The top's two fault entries were caught. ``signoff run --release`` was not run on this build.

Figures
-------

====================================== ============================ ============================
Figure                                 ``signoff-8`` (release 1.5)  ``signoff-11``
====================================== ============================ ============================
Lane setup at SS, hold at FF           +36.5 ps, +16.1 ps           +109.1 ps, +17.0 ps
Top setup at SS, hold at FF            +138.8 ps, +19.6 ps          +92.1 ps, +18.9 ps
Flat timing, setup and hold            +106.7 ps, +17.4 ps          +90.9 ps, +17.2 ps
Lane cells, synthesized and placed     25,764, 29,932               25,764, 29,166
Top cells, synthesized and placed      53,642, 71,124               53,642, 70,420
Both levels, placed                    310,580                      303,748
Wire capacitance, lane and top         +0.43%, -0.99%               -0.11%, -1.63%
Worst endpoints, lane and top          31.7 ps, 13.2 ps             29.1 ps, 146.0 ps
ctl_clk from clk, SS and FF            -6.0 ps, -16.2 ps            +20.2 ps, -21.3 ps
Lanes from clk's mean, largest         23.5 ps (u_lane_2, SS)       30.3 ps (u_lane_5, SS)
SLVT share, lane and top               1.1%, 6.0%                   3.6%, 4.2%
IR drop, lane and top                  0.226%, 1.27%                0.227%, 1.27%
Power, lane and top                    31.5 mW, 268.7 mW            31.6 mW, 268.7 mW
SRAM paths into, setup SS and hold FF  +140.7 ps, +17.8 ps          +155.4 ps, +17.2 ps
====================================== ============================ ============================

The top's worst setup path runs from ``u_xbar.copy_head[3][18]`` to ``u_drain.read_word[2]``. Its capture register is clocked 46 ps before its launch register, and its data path takes about 1,070 ps at sign-off, where the placed database estimated the same endpoint's path at 873 ps with ideal clocks (+275 ps of slack there, +92.1 ps at sign-off). The top's global route read +58.5 ps on ``u_drain.slot_source_q[1]`` before its repair, +153.4 ps after the tree stage.

The lane's boundary moved with its new flow: against release 1.5's views, the setup times of many inputs grew by 17 to 28 ps (``hrsp_data``, ``bwr_data``, ``dsp_packed``), some clocked outputs came 20 to 30 ps later (``hwr_word``) and others up to 150 ps earlier (``bptr_rows``).

Own checks
----------

The lane's stage slack passed: placement +101.8 ps, tree +99.6, global route +101.1, routed +99.0, against +109.1 ps at sign-off. The top's failed: placement +154.8 ps (lost 62.7 of 60), tree +153.4 (lost 61.2 of 40), global route +100.9 (8.8 of 25), routed +81.6 (-10.5 of 10).

The lane's endpoints failed as in record ``signoff-9``: 3 of 111 over 25 ps, 29.1 ps at most (``u_copy.second_byte[1]``), mean 9.2 ps, all slower at global route. The top's endpoints failed with 71 of 157 over 25 ps, 146.0 ps at most, mean 50.8 ps, nearly all on the drain's skid registers behind ``m_axis_tready``, faster at global route. On ``u_drain.skid_keep_q[6]`` global route reads +271.6 ps and sign-off +132.1 ps: between global route and the final layout only the ECO changed cells, and its slew repair, which resized 44 cells and added 41 buffers in its first round and 8 and 6 in its second, turned ``rebuffer8666`` from ``INVx13`` into ``INVx1`` with ``load_slew27033`` (``BUFx3``) behind it on that path. The check's global-route database is from before the ECO.

Wire capacitance (-0.11% and -1.63%), flat timing, clock levels, scan shift at both levels, four-state, SLVT and the top's floorplan passed, with the figures in the table above and in the own checks document.
