Interface bus plan and measured table, trials of run bus-plan-trials-1
=====================================================================

These trials act on the three causes of the top's endpoint differences that records ``bus-layers-1`` and ``layer-rc-1`` measured on run ``signoff-2``: buses spread over layer pairs, the estimate table's resistance on M2 and M3, and the far lanes' bits side by side on M7. Each started from the top's clock tree database of run ``signoff-2`` in a scratch checkout with its own build folder, ran global route and was judged there first, and then went on to the final layout. Sign-off's extraction and electrical groups and the two correlation checks of the top judged it::

    signoff run signoff/lzd_top.toml -j 4 --only parasitics,electrical --out build/signoff/lzd_top-extraction
    make -f checks/checks.mk check-wire-cap-top check-endpoints-top CHECK_SIGNOFF_TOP=build/signoff/lzd_top-extraction

Every router ran at four threads. Trials 3 and 4 ran side by side. None is a sign-off, and each layout was overwritten later.

Trials
------

1. Every lane's bits on a pair (the far lanes and ``u_lane_7`` on M6 and M7, the others on M4 and M5), and the drain's and parser's buses to the crossbar on M4 and M5, for every net of a chain of 20 um or more. 11,322 nets were planned. Global route had no edge over its real capacity and 109.4 ps of setup slack, but the detailed route stopped with 34,294 violations after five rounds, 15,489 of them on M2. The router named 91 nets in one gcell at the end of the channel between ``u_lane_6`` and ``u_lane_7`` (175.6, 605.2 um), whose 10 um hold fewer tracks on M6 than ``u_lane_7`` has bits. The other hot spots were the spine above the lanes' pins, where the planned nets of the crossbar's fan-out took via stacks through M2 beside its cells.
2. Only nets of 50 um or more, ``u_lane_7`` and ``u_lane_1`` left free, a free track beside each far-lane bit on M6 and M7, and the stream ports on M4 and M5 as well. The detailed route closed. With the fitted table, 54 of 152 endpoints differed by more than 25 ps, up to 111.8 ps (``m_axis_tlast``, slower at global route), and the drain's registers read 53 to 69 ps fast. All 128 bits of the drain's response bus then lay side by side on M4.
3. The lanes' plan of trial 2 alone, the drain, the parser and the stream ports free, with the measured table of record ``layer-rc-1`` (trial D there).
4. As 3, with the fitted table.

============================== ============ ============ ============ ============
Figure                         1            2            3            4
============================== ============ ============ ============ ============
Planned nets at global route   11,322       5,684        5,548        5,548
Edges over adjusted capacity   676          904          630          767
Global-route setup slack       +109.4 ps    +102.8 ps    +111.5 ps    +98.5 ps
Detailed-route violations      34,294       0            0            0
Wire capacitance               not routed   -3.92%       -2.13%       -4.49%
Endpoints over 25 ps           not routed   54 of 152    12 of 120    59 of 152
Largest difference             not routed   111.8 ps     37.4 ps      106.5 ps
Mean difference                not routed   20.9 ps      12.4 ps      23.6 ps
Electrical check               not routed   3 slew pins  pass         6 slew pins
============================== ============ ============ ============ ============

Every edge over its adjusted capacity still had free tracks, so no trial overflowed. Run ``signoff-2`` had 4 of 117 endpoints over 25 ps, 68.8 ps at most and 7.2 ps mean, and -4.02% of wire capacitance.

.. code-block:: text

    trial 3
    wire capacitance: PASS, 249.184 pF estimated at global route against 254.602 pF extracted, -2.13% (limit 5%)
    endpoints:           171.9       134.6       37.4  u_drain.skid_data_q[52]$_DFFE_PP_/D
    endpoints:           150.6       179.4      -28.8  u_xbar.copy_head[0][18]$_DFFE_PP_/D
    endpoints: FAIL, 12 endpoints differ by more than 25 ps and 0 are absent at global route; 120 endpoints, largest difference 37.4 ps, mean 12.4 ps (limit 25 ps)

Taken
-----

Trial 3 acts on all three causes and gives the smallest largest difference of any build so far, with the wire capacitance halved. With the fitted table (trial 4) the same plan was far worse, with the same worst endpoints as trial 2 (``m_axis_tlast`` 106.5 ps slower at global route, the drain's registers up to 64 ps fast), and that difference between the two tables was not traced further. The misses left are of two kinds. The drain's registers read up to 37 ps fast at global route, and the crossbar's ``copy_head`` registers up to 29 ps slow, through short nets whose capacitive length global route prices about 19% long (record ``layer-rc-1``), an error that depends on a net's length and that a table of one value per layer cannot hold. The bus plan of trial 3 (``LZD_BUS_LAYERS``, ``LZD_BUS_LENGTH``, ``LZD_BUS_MAX_ENDS``, ``LZD_BUS_SPACED`` in ``flow/top/config.mk``) and the measured table (``kit/layer_rc_measured.csv``) went into the rebuild of release 1.2 together. The Routing section of the top floorplan document derives the plan.

Not run
-------

The trials' clock tree was that of ``signoff-2``, built with the fitted table, and the lane was not rebuilt with the measured table, so the rebuild's figures can differ. Trial 3 kept the earlier declaration of ``ctl_clk``, which changes no timed edge (record ``ctl-clk-1``). Neither the deck nor timing at FF was run on any trial.
