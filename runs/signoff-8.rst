Clean build of release 1.5, run signoff-8
=========================================

This run builds both levels from the RTL of commit ``ccbfdca``, from a clean checkout with an empty build folder. The commit holds what run ``signoff-7`` built, with the lane's core kept at the size of the RTL freeze. The command, from 12:38 to 14:34 UTC, without a break::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

CI ran beside it at the lowest priority for its first 23 minutes. The top's extraction failed its electrical check on six pins' slew at SS (``_059500_/A`` at 0.326 ns against 0.32 ns), so the flow ran the extraction ECO and built the final layout again, as ``make signoff`` does. Both sign-off runs passed, and ``make signoff`` ended with exit 2 because two own checks failed::

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, record
    own checks: 14 run, failed: check-endpoints-lane check-stage-slack-lane

The top's two fault entries were caught (the wrong record condition of ERROR, by the control registers' unit bench and by the top's testbench with the CLEAR cases).

Figures
-------

====================================== ============================ ============================
Figure                                 ``signoff-5`` (release 1.3)  ``signoff-8``
====================================== ============================ ============================
Lane setup at SS, hold at FF           +95.3 ps, +17.0 ps           +36.5 ps, +16.1 ps
Top setup at SS, hold at FF            +101.3 ps, +18.6 ps          +138.8 ps, +19.6 ps
Flat timing, setup and hold            +103.8 ps, +17.0 ps          +106.7 ps, +17.4 ps
Lane cells, synthesized and placed     25,838, 29,786               25,764, 29,932
Top cells, synthesized and placed      53,471, 67,430               53,642, 71,124
Top cell area                          9,427.9 um2                  9,768.3 um2
Wire capacitance, lane and top         -0.92%, -1.90%               +0.43%, -0.99%
Worst endpoints, lane and top          19.3 ps, 54.5 ps             31.7 ps, 13.2 ps
ctl_clk from clk, SS and FF            +5.7 ps, -11.3 ps            -6.0 ps, -16.2 ps
Lanes from clk's mean, largest         24.9 ps (u_lane_4, SS)       23.5 ps (u_lane_2, SS)
SLVT share, lane and top               3.4%, 4.7%                   1.1%, 6.0%
IR drop, lane and top                  0.292%, 1.27%                0.226%, 1.27%
Power, lane and top                    31.6 mW, 269.5 mW            31.5 mW, 268.7 mW
====================================== ============================ ============================

``make sram-paths`` on this build gave the worst slack into the SRAMs at +140.7 ps of setup at SS (``u_decoder.u_range.range_q[1]`` to ``ce_in`` of a probability SRAM, with the 76 ps setup check) and +17.8 ps of hold at FF (``u_bank.pending_data[0][126]`` to ``wd_in[126]``), and out of them +455.2 ps and +83.7 ps. The scan shift check passed at both levels (6,541 and 65,563 flops), and so did four-state, SLVT, the top's floorplan, wire capacitance at both levels, the top's endpoints and the top's stage slack.

Misses
------

The lane's endpoint check found one of 108 endpoints 31.7 ps apart, ``addr_in[3]`` of ``u_decoder.u_table.g_sram[1]``, +114.6 ps at global route and +146.2 ps at sign-off. Its path was timed by hand on the global route database and on sign-off's extraction: the launch clock arrives 10.6 ps later at global route, the data path is 24.5 ps slower (the last buffer's net to the SRAM pin at 32.2 fF against 27.4 fF extracted, and ``_27926_`` at 4.8 fF against 3.8 fF), and the SRAM's clock 3.3 ps later. The probability SRAMs' inputs are among the worst 100 endpoints since their setup check is derated to 76 ps.

The lane's stage slack check found placement at +101.8 ps against +36.5 ps at sign-off, 65.3 ps lost on a margin of 60 ps. Sign-off's worst path runs from the port ``brsp_ready`` to ``u_bank.queue_fill[0]`` through two buffers (``hold4537`` and ``hold5679``, 73 ps) that the hold repair of the clock tree stage put on that input. The lane of run ``signoff-7``, with the same RTL and constraints and a core one site wider, read +92.8 ps at sign-off, so the path depends on where the hold repair lands.

The top places 71,124 cells, 1.33 times its synthesized count, over the target of 1.30 that release 1.3 met (1.26). The final layout holds 12,490 rebuffers and 2,485 slew buffers. The growth against release 1.3 was not split by stage.
