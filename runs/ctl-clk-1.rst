Control clock at its port, run ctl-clk-1
========================================

The func constraints of the top declared ``ctl_clk`` as a clock generated from ``clk`` by two on the ``ctl_clk`` port. The block has no path from its ``clk`` pin to its ``ctl_clk`` pin, because the divider sits at the clock source outside the block, so every timing session warned::

    [WARNING STA-1062] generated clock ctl_clk source pin ctl_clk missing paths from master clock clk.

Sign-off's func sessions of run ``signoff-2`` at SS and at FF each logged the warning twice. With no path to follow, the timer gave the generated clock no source latency and its own waveform of 2,500 ps rising at 0 ps, which is what the block receives.

Fix
---

``ctl_clk`` is now declared with ``create_clock`` on its port, with a period of twice that of ``clk`` (2,500 ps) and a waveform that rises at 0 ps, so its rising edges fall on every second rising edge of ``clk``. The clock name, its uncertainty and every other line of the file are as before. The shift constraints already declared both clocks on their ports and needed no change. No flow script, check or sign-off setting relied on the clock being generated, and the sign-off configuration keeps naming the two clocks as related.

Comparison
----------

The crossings were timed on the routed top of run ``signoff-2`` with each SDC, in one session for each corner::

    make -f checks/checks.mk clock-crossings-SS CHECKS_OUT=OUT CHECK_CROSSINGS_SDC=OLD_SDC
    make -f checks/checks.mk clock-crossings-FF CHECKS_OUT=OUT CHECK_CROSSINGS_SDC=OLD_SDC
    make -f checks/checks.mk clock-crossings-SS CHECKS_OUT=OUT
    make -f checks/checks.mk clock-crossings-FF CHECKS_OUT=OUT

``OLD_SDC`` is the func file of the parent commit. Each session reads the Liberty files that sign-off reads at that corner (its own copies of the sequential libraries among them), sign-off's DEF of the top and the corner's SPEF. The session command can't read sign-off's odb, whose schema is older, so it reads the DEF that sign-off writes from the same database. Every figure below is the same with either SDC:

================== ===== ====== ======== ======== ========= ========== ============================================ ===========================================
Crossing           Check Corner Launch   Capture  Endpoints Slack (ps) Worst path from                              To
================== ===== ====== ======== ======== ========= ========== ============================================ ===========================================
clk to ctl_clk     setup SS     1,250 ps 2,500 ps 40        553.8      ``u_lane_reset.stage[1][7]$_DFF_P_/QN``      ``u_csr.s_axil_rdata[3]$_DFFE_PP_/D``
clk to ctl_clk     setup FF     1,250 ps 2,500 ps 40        835.8      ``u_lane_reset.stage[1][7]$_DFF_P_/QN``      ``u_csr.s_axil_rdata[15]$_DFFE_PP_/D``
clk to ctl_clk     hold  SS     0 ps     0 ps     40        59.8       ``u_csr.streams_copy_q[30]$_SDFFE_PP0P_/QN`` ``u_csr.s_axil_rdata[30]$_DFFE_PP_/D``
clk to ctl_clk     hold  FF     0 ps     0 ps     40        34.4       ``u_csr.errors_copy_q[21]$_SDFFE_PP0P_/QN``  ``u_csr.s_axil_rdata[21]$_DFFE_PP_/D``
ctl_clk to clk     setup SS     0 ps     1,250 ps 158       610.2      ``u_csr.control_phase_q$_DFF_P_/QN``         ``u_csr.errors_copy_q[28]$_SDFFE_PP0P_/D``
ctl_clk to clk     setup FF     0 ps     1,250 ps 158       905.6      ``u_csr.control_phase_q$_DFF_P_/QN``         ``u_csr.errors_copy_q[28]$_SDFFE_PP0P_/D``
ctl_clk to clk     hold  SS     0 ps     0 ps     158       105.5      ``u_csr.control_phase_q$_DFF_P_/QN``         ``u_csr.control_phase_seen_q$_DFF_P_/D``
ctl_clk to clk     hold  FF     0 ps     0 ps     158       28.0       ``u_csr.s_axil_rdata[5]$_DFFE_PP_/QN``       ``u_csr.streams_copy_q[9]$_SDFFE_PP0P_/SI``
ctl_clk to ctl_clk setup SS     0 ps     2,500 ps 168       792.6      ``s_axil_rready``                            ``u_csr.s_axil_rdata[2]$_DFFE_PP_/D``
ctl_clk to ctl_clk setup FF     0 ps     2,500 ps 168       1,010.4    ``s_axil_rready``                            ``u_csr.s_axil_rdata[2]$_DFFE_PP_/D``
ctl_clk to ctl_clk hold  SS     0 ps     0 ps     168       51.2       ``s_axil_wvalid``                            ``u_csr.w_ready_q$_DFF_P_/D``
ctl_clk to ctl_clk hold  FF     0 ps     0 ps     168       20.0       ``s_axil_awaddr[4]``                         ``u_csr.aw_index_q[2]$_DFFE_PP_/D``
================== ===== ====== ======== ======== ========= ========== ============================================ ===========================================

Every path of a crossing had the edges in its row, at both corners, and every edge is a rising one. The endpoint counts are the same at both corners. The session also writes the slack of every endpoint, 732 rows for each corner, and these files are the same with either SDC. The STA-1062 warnings went from 2 in each session to none:

=========== =================== ===================
Corner      Old SDC             New SDC
=========== =================== ===================
SS          2 warnings, FAIL    0 warnings, PASS
FF          2 warnings, FAIL    0 warnings, PASS
=========== =================== ===================

The target fails on a warning of that kind, and it also fails when a crossing times no endpoint. It was seen to fail both ways: on the old SDC, and at SS on the new SDC with ``set_clock_groups -asynchronous`` between the two clocks appended, which left the four crossings between ``clk`` and ``ctl_clk`` with no endpoint.

Unchecked
---------

Sign-off was not run on the new SDC. The session command differs from sign-off's timer at setup from ``clk`` to ``ctl_clk``. Sign-off gives 567.9 ps at SS and 846.3 ps at FF on the same endpoints' worst paths, where the session gives 553.8 ps and 835.8 ps, and it is within 0.6 ps of sign-off on the other crossings. An earlier version of the script, which searched the paths before it reported them, was also run under sign-off's own timer. There it gave sign-off's worst slacks, the same slack at every endpoint with both SDCs at SS, and 2 and 0 warnings. It gave no edge tally there, and its session of the new SDC at FF crashed in the timer, so that corner was not compared under sign-off's timer. The script now reports before it searches, because a report frees the path ends of an earlier search, and it was not run under that timer again. The session command has no switch for recovery and removal checks or for gated clock checks, which sign-off turns on, so asynchronous pins and gated clocks are not in the counts. The shift mode was not timed again, since its file did not change.
