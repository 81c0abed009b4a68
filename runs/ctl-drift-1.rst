ctl_clk's drift allowances, run ctl-drift-1
===========================================

``ctl_clk``'s delay chain at the top's tree stage adds buffers at the root of ``ctl_clk`` until the larger of its offsets from ``clk`` at SS and FF, with the drift that routing adds at each corner counted, is least. The allowances for that drift (``LZD_CLOCK_DRIFT_SLOW`` and ``LZD_CLOCK_DRIFT_FAST`` in ``flow/top/config.mk``) were -31 ps at SS and -23 ps at FF, measured on run ``top-final-1`` with the fitted layer RC table. In run ``signoff-4``, with the measured table, the tree stage expected ``ctl_clk`` 48.0 ps after ``clk`` at SS and 11.7 ps at FF after four buffers, and sign-off's extraction gave +52.7 and +15.5 ps: the drift is now +4.7 ps at SS and +3.8 ps at FF (design review I13).

Trial
-----

In a copy of the build folder of ``signoff-4``, the top was taken again from its placed database through the tree, global route, detailed route and the final step, with the allowances set to +5 and +4 ps on make's command line and 4 threads, and the top's extraction was run with sign-off's ``--only parasitics,electrical`` (-j 10). The own checks then ran on that extraction with the lane of ``signoff-4``::

    make -f checks/checks.mk check-clock-levels check-wire-cap-top check-endpoints-top \
      CHECK_SIGNOFF_TOP=build/signoff/lzd_top-extraction CHECKS_OUT=build/checks-trial

The tree stage put one buffer at the root of ``ctl_clk`` in place of four, and expected -4.8 ps at SS and -17.8 ps at FF, 13.8 ps at most once routed. The flow took 4 min 27 s and the extraction 3 min 31 s.

=========================================== ========================= ========================= ===============
Figure                                      ``signoff-4``             This trial                Limit
=========================================== ========================= ========================= ===============
Delay buffers at ctl_clk's root             4                         1                         none
ctl_clk from clk's mean, SS and FF          +52.7 ps, +15.5 ps        -0.6 ps, -13.8 ps         62.5 ps
Top registers' mean arrival, SS and FF      390.4 ps, 243.9 ps        389.0 ps, 242.8 ps        none
Top setup, func SS (extraction run)         +145.4 ps                 +142.1 ps                 at least 0
Top hold, func FF (extraction run)          +18.1 ps                  +14.3 ps                  at least 0
Stage slack lost: place, cts, groute, route -7.2, -41.5, -13.2, -18.4 -3.9, -38.2, -13.8, -18.6 60, 40, 25, 10
Wire capacitance, top                       -0.94%                    -0.87%                    5%
Top endpoints over 25 ps, largest, mean     11 of 128, 53.4, 12.9 ps  24 of 131, 49.4, 14.7 ps  25 ps
=========================================== ========================= ========================= ===============

The offsets at both corners land within 1 ps of what the chain's rule expected, so the measured drift holds. The other figures moved with the tree stage's repair, which starts from another tree: the worst hold path at FF is now inside the ordering arbiter (``u_arbiter.dsp_lc[10]`` to ``u_arbiter.dsp_lp[11]``, +14.3 ps, where the flow read +18.9 ps), and the drain's skid registers behind ``m_axis_tready`` lead the endpoint misses again (up to 39.1 ps), as in ``signoff-3``. The stage slack losses are against the extraction run's setup slack, since the trial had no whole sign-off run.

The allowances of +5 and +4 ps are taken into ``flow/top/config.mk`` after release 1.2. No clean build and no whole sign-off run has been made with them.
