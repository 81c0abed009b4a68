Run csr-reset-1
===============

The bench run ``+test=resets +seed=7`` failed with the bench of commit ``925c393``. In the step "an AXI4-Lite access in the first cycle after ctl_rst_n" a read of ID was lost, and the run stopped with three failures:

.. code-block:: text

    BENCH FAIL at 156117000 ps, cycle 124893: an access offered during the control reset was lost
    BENCH FAIL at 156117000 ps, cycle 124893: an access offered during the control reset returned 11
    [124893] access offered during the control reset taken -2 ctl_clk cycles after the release
    BENCH FAIL at 156117000 ps, cycle 124893: ID read across the control reset returns 00000000

The cause lies in that bench, not in the RTL. Neither ``lzd_csr`` nor ``lzd_top`` was changed.

Cause
-----

That bench offered the read as soon as ``ctl_rst_n`` fell, before the reset had reached the register logic. The control reset synchronizer and its two retiming flops pass the assertion to ``lzd_csr`` at the second ``ctl_clk`` edge after the fall, so ``s_axil_arready`` is still high until that edge. The read address was taken at that edge (two edges before the last edge at which ``ctl_rst_n`` was sampled low, hence the "-2" above). The reset then cleared the held address at the next edge, and no response followed.

This is the behavior that the interface specification ("Resets") allows. The readies must be low from at most three ``ctl_clk`` edges after ``ctl_rst_n`` falls, and a transfer taken in the cycles between the fall of a reset and its arrival at the logic is dropped with the rest of the traffic. The rule that a transfer offered during reset is taken once the port leaves reset covers a transfer that is still waiting when the readies are low. The write offered in the same step was taken 5 ``ctl_clk`` cycles after the release and completed.

Results
-------

The bench of commit ``2cb306d`` offers the access only once the port monitor sees the readies closed, so the access is offered through the release. With it and the same RTL the run passes. Both runs were built with Verilator 5.046 on 4 threads and run with ``+test=resets +seed=7 +period_ns=1.25``.

=============================================== ======================= =======================
Figure                                          Bench of ``925c393``    Bench of ``2cb306d``
=============================================== ======================= =======================
Result                                          FAIL, 3 failures        PASS
Read offered at the fall of ``ctl_rst_n``       lost                    not offered
Read offered once the readies are low           not offered             taken 5 cycles after release
Write offered across the reset                  taken 5 cycles after    taken 5 cycles after release
Simulated time                                  156 us                  106 us
=============================================== ======================= =======================

The unit bench of the CSR (``make unit-top-csr``) passes on the same RTL. It checks the readies' fall and rise and that no response is pending during the control reset, but it does not offer a transfer through the release. Only the top-level bench checks that such a transfer is taken.
