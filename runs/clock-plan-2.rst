Lane clock target and port budget reference, run clock-plan-2
==============================================================

The lanes' registers must be clocked within 62.5 ps of the top registers' mean on ``clk`` at both corners (Clocks section of the specification). Until now each lane's offset followed its clock pin's distance from the ``clk`` pin, and nothing in the flow looked at it before sign-off. The port budgets' reference register was also taken again only at the tree stage and in the ECO, so global route and the final report timed the ports from the tree stage's register.

Fix
---

The top's tree stage now estimates each lane's registers at its clock pin's arrival plus the lane's insertion from its timing view, read at the pin's slew, and prints the offset from the top registers' mean at SS and FF. An early lane gets delay buffers on its clock pin, and a late lane stops the flow. The target is 44 ps, the limit less the largest change of a lane's offset between the tree stage and sign-off in ``signoff-4``. That change was measured by running the same estimate on the tree stage database of ``signoff-4`` and comparing it with the clock-level check of that run:

============ ====================== ====================== ====================
Lane         Tree stage, SS and FF  Sign-off, SS and FF    Change, SS and FF
============ ====================== ====================== ====================
``u_lane_0`` +31.5 ps, +25.0 ps     +16.8 ps, +15.0 ps     -14.7 ps, -10.0 ps
``u_lane_1`` -5.4 ps, -5.2 ps       -4.0 ps, -3.3 ps       +1.4 ps, +1.9 ps
``u_lane_2`` -0.8 ps, -3.1 ps       +4.5 ps, +2.0 ps       +5.3 ps, +5.1 ps
``u_lane_3`` +34.3 ps, +28.6 ps     +27.6 ps, +24.7 ps     -6.7 ps, -3.9 ps
``u_lane_4`` +29.2 ps, +16.8 ps     +22.1 ps, +12.4 ps     -7.1 ps, -4.4 ps
``u_lane_5`` +28.4 ps, +19.8 ps     +22.7 ps, +16.8 ps     -5.7 ps, -3.0 ps
``u_lane_6`` +37.2 ps, +23.1 ps     +26.6 ps, +16.3 ps     -10.6 ps, -6.8 ps
``u_lane_7`` +33.5 ps, +28.9 ps     +15.1 ps, +15.9 ps     -18.4 ps, -13.0 ps
============ ====================== ====================== ====================

The estimate's insertion is 169 to 171 ps at SS and about 101 ps at FF, against 166.4 to 168.2 ps and 100.4 to 101.3 ps in the flat check, so about 3 ps of the change at SS is the estimate's own error.

Global route now takes the port budgets' reference again after its first estimate from the global route, before its repairs, and the final report takes it after reading its extraction. Both print the reference and its offset from the mean at both corners, and the lanes' offsets.

Trial
-----

The trial ran the top of release 1.2 with the lane and netlist of ``signoff-4``, at 4 threads, through the final report. Lines from the tree stage, global route and the final report::

    port budgets: clk counted from u_arbiter.dsp_slot[22]$_DFFE_PP_/CLK, -0.1 ps at slow, +0.1 ps at fast from the registers' mean
    clock tree: 1 delay buffers at the root of ctl_clk, which then arrives -4.8 ps from clk at SS and -17.8 ps at FF, 13.8 ps at most once routed
    lane clocks: tree u_lane_6 from clk's top mean +37.2 ps at SS and +23.1 ps at FF (pin 261.7 and 169.2 ps, insertion 170.2 and 101.2 ps)
    lane clocks: 0 delay buffers on the lanes' clock pins, every lane within 44 ps at SS and FF
    port budgets: clk counted from u_arbiter.dsp_slot[22]$_DFFE_PP_/CLK, -1.7 ps at slow, -2.1 ps at fast from the registers' mean
    port budgets: clk counted from u_arbiter.dsp_unpacked[86]$_DFFE_PP_/CLK, +0.7 ps at slow, +1.1 ps at fast from the registers' mean
    lane clocks: global route u_lane_3 from clk's top mean +50.8 ps at SS and +42.1 ps at FF (pin 273.1 and 185.9 ps, insertion 170.4 and 101.4 ps)
    port budgets: clk counted from u_arbiter.dsp_unpacked[86]$_DFFE_PP_/CLK, -1.3 ps at slow, +2.1 ps at fast from the registers' mean
    lane clocks: final u_lane_3 from clk's top mean +37.9 ps at SS and +32.0 ps at FF (pin 253.9 and 170.8 ps, insertion 170.1 and 101.2 ps)

The second ``port budgets`` line is the tree stage's reference on the finished tree, the third is the reference that global route now takes, and the fourth is the final report's, taken on its extraction. The tree stage's figures are those of the database of ``signoff-4``, since the inputs are the same. Every lane stayed inside the target, so no delay buffer was placed, and the slack is that of the baseline of main at 4 threads. The baseline stops at global route, so the final report is set beside that of ``signoff-4``:

================= ========================= =========================
Stage             Baseline, setup and hold  This trial, setup and hold
================= ========================= =========================
Clock tree        +103.9 ps, +20.0 ps       +103.9 ps, +20.0 ps
Global route      +128.3 ps, +20.0 ps       +128.3 ps, +20.0 ps
Final report      +127.0 ps, +18.0 ps       +123.1 ps, +17.3 ps
================= ========================= =========================

Both branches of the lane step were seen to act on the tree stage database of ``signoff-4``. With a target of 30 ps the flow stopped on ``u_lane_0`` (+31.5 ps at SS). With a target of 4 ps, ``u_lane_1`` (-5.4 ps at SS) got one ``BUFx2``, which moved it to +26.1 ps at SS and +9.9 ps at FF, and the flow stopped on it.

Open points
-----------

At global route the lanes read up to 50.8 ps (``u_lane_3``) and ``u_lane_2`` moved by +37.5 ps from the tree stage, though the final report of ``signoff-4`` read within 6 ps of sign-off for every lane. The global route estimate of the clock wires into the lanes is not a guide to the lanes' offsets, and global route does not act on them. In the final report the lanes read +1.9 to +37.9 ps at SS, inside the target. When the constraints are read a second time in one stage, the register picked is the one named before, 1.7 ps from the mean at SS on the finished tree and 2.1 ps at FF in the final report, where it was 0.1 ps on the first reading. The cause was not looked into. No sign-off run, clock-level check or extraction run was made with these changes.
