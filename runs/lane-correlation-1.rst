Run lane-correlation-1
======================

Release 1.5's lane (run ``signoff-8``) missed two own checks: its placement lost 65.3 ps of setup to sign-off against a margin of 60 ps, and one of its worst 108 endpoints, an address input of a probability SRAM, was 31.7 ps apart between global route and sign-off. This record holds the lane trials that found the causes and the mends that release 1.6 takes. Every trial starts from ``signoff-8``'s placed lane (``3_place.odb``, unchanged by all of them), in a copy of that build, and runs the flow's own stages with the router at 8 threads. ``signoff run signoff/lzd_lane.toml --only slack -j 4`` gave sign-off's slack and extraction of each routed trial, and the checks' own scripts (``checks/global_route.py``, ``kit/measure_layer_rc.py``) read them. One trial also ran the whole lane sign-off (below). The slack figures are setup at SS in the func mode.

Input port nets and hold repair
-------------------------------

The tree stage's hold repair put ``hold4537`` and ``hold5679`` (73 ps at SS) between the port ``brsp_ready`` and its port buffer ``input21``. That net has the port buffer as its only load, so the buffers delayed every path from the input, also the setup-critical one to ``u_bank.queue_fill[0]``, whose own short path through ``_37031_`` was the one that missed hold (+0.9 ps without the buffers against the 20 ps margin, at FF on sign-off's extraction). Placement cannot see buffers that the tree stage adds.

Trial 1 kept the nets from the lane's 244 input ports (``clk`` aside) to their port buffers out of the hold repairs of the tree stage and of global route (``set_dont_touch``, ``flow/hooks/port_nets.tcl``). The repair then put its buffers after the port buffers, on the short branches:

=============================== ============= ============= ============== =============
Setup slack (ps)                Placement     Clock tree    Global route   Cells
=============================== ============= ============= ============== =============
``signoff-8``                   +101.8        +60.5         +30.8          29,932
Trial 1, port nets kept         +101.8        +92.2         +101.6         29,940
=============================== ============= ============= ============== =============

Scan order
----------

The lane's 6,541 scan flops were stitched by place alone, and 990 hold buffers sat between a flop and the next flop's scan input. Trial 3 added the top's scan order by clock arrival (record ``scan-order-1``), moved to ``flow/scan/order.tcl`` so that it serves both levels: hops between leaves clocked late fell from 1,136 to 118, hop length from 14,354 to 10,371 um, the hold buffers on scan inputs from 990 to 243, and the lane from 29,940 to 29,183 cells at global route, with setup +99.6 ps at the tree and +101.6 ps at global route.

Endpoints at global route
-------------------------

With the port paths mended, the lane's worst 100 endpoints moved from the input ports to the copy unit, the decoder and the SRAM inputs. Each further trial was routed, timed by sign-off and compared by the endpoint check (the worst 100 of either side):

=========================================================== ============= ============ ========= ========== ===========
Trial                                                       Sign-off      Over 25 ps   Largest   Mean       Wire cap
=========================================================== ============= ============ ========= ========== ===========
4: trial 3, clock trunks kept on M5-M6 in both routers      +108.4 ps     41 of 127    46.6 ps   15.0 ps    +0.87%
5: trial 4, long nets keep their global route's pair        +107.8 ps     9 of 111     39.4 ps   8.2 ps     -0.75%
5, estimated again with the lane's own rows (no new route)  (same)        2 of 106     31.4 ps   7.6 ps     -0.28%
6: trial 5, lane's rows in every stage                      +68.8 ps      3 of 115     34.1 ps   11.6 ps    -0.13%
6 without the pair rule at detailed route                   +71.1 ps      5 of 111     31.1 ps   12.9 ps    not read
6 with the pair rule at a 0.8 share                         +71.2 ps      3 of 116     33.0 ps   11.4 ps    not read
6 with the nets into the SRAM pins on M5-M6                 +91.2 ps      5 of 122     27.4 ps   6.7 ps     not read
7: lane's rows for global routes only, SRAM nets on M5-M6   +109.1 ps     3 of 111     29.1 ps   9.2 ps     -0.11%
=========================================================== ============= ============ ========= ========== ===========

What each found:

* Trial 4. Global route laid the lane's clock trunks on M3 to M5 (``clknet_0_clk``: 73 um of M4, 56 of M5, 18 of M6) and the router on M5 and M6 (50 um of M5, 77 of M6). The trunks now keep to M5-M6 in both (``keep_clock_trunks``, as at the top). The launch clock of the worst paths still ran 8 to 11 ps late at global route.
* Trial 5. The router moved wire between layer pairs on long nets, as it did at the top before record ``endpoint-split-1``. The top's rule, each signal net of 20 um and more on the pair that holds 60% of its global route, now serves the lane too, with M6 alone as its third pair.
* Layer rows. The table's rows were fitted to both levels in run ``signoff-2``. On trial 5 the clock trunks on M5 and M6 read 17 to 34% above their extraction (``clknet_4_11__f_clk`` 19.57 fF estimated, 14.89 fF extracted), and a least-squares fit of each net's extracted capacitance on the lengths that global route prices, over the lane's 30,208 signal nets, gave M2 0.1866, M3 0.1447, M4 0.1460, M5 0.1465 and M6 0.1414 fF/um against the table's 0.1577, 0.1236, 0.1555, 0.1520 and 0.1731. ``make kit-rc-measure KIT_RC_MEASURE_LEVELS=lzd_lane`` on trial 5's build and sign-off folder, then ``make kit-rc-lane-table KIT_RC_MEASURE_RUN=lane-correlation-1``, wrote those rows to ``kit/layer_rc_lane.csv``. The table's own method, C over global route's length per layer, gave M2 0.292 fF/um on the lane (its M2 is routed half again as long as global route prices it, 39,926 against 26,783 um) and 40 of 133 endpoints over 25 ps, so the fit is the one taken. The same fit on trial 6-with-SRAM-nets gave M2 0.1835, M3 0.1447, M4 0.1561, M5 0.1484 and M6 0.1418.
* Trial 6. With the rows in every stage the tree builder, which reads the layer rows, built 146 leaves instead of 250, and the lane's insertion delay at SS grew from about 138 to 173 ps, which moved the lanes' clock pins at the top by as much. The rows now apply only to global routes (``LZD_RC_STAGE``), and trial 7 kept the 250 leaves.
* SRAM nets. On ``signoff-8``'s layout the nets into the SRAM pins read 1.144 of their extraction on average, the 134 nets that each reach the four probability SRAMs 2.5 fF high. Global route laid the address and enable nets across the SRAMs on M6 and the router partly on M4 in the channels beside them. With those nets kept on M5-M6 in both routers (``keep_block_inputs``, ``LZD_SRAM_INPUT_LAYERS``) they read 1.029 in trial 6 and 1.018 in trial 7, the four-SRAM nets 0.44 and 0.22 fF high.

Trial 7 is the flow of release 1.6. Its stage records read +101.8 ps at placement, +99.6 ps at the tree, +101.1 ps at global route and +99.0 ps routed, against +109.1 ps at sign-off, so no stage lost slack to sign-off. Its remaining misses are three copy-unit endpoints 25.5 to 29.1 ps apart, all pessimistic at global route: the launch clock 9.2 ps late through the trunks (``clknet_0_clk`` 25.1 fF estimated, 22.3 fF extracted with the root's double-spacing rule) and ``_39685_`` 5.8 fF against 4.2 fF. Whether the release's own run meets the 25 ps target is in record ``signoff-9``.

Tried and not taken
-------------------

* The router's estimate from the extraction rules (``set_extraction_rules_file`` before ``estimate_parasitics``), on ``signoff-8``'s global route: wire capacitance +6.06% and 36 of 135 endpoints over 25 ps (46.3 ps at most), against +0.43% and 1 of 108.
* Trial 2, slack spent for area in the lane's placement (``set_opt_config -spend_slack 1``) on top of trial 1: the lane kept its cell count (32,972 against 32,971 instances with taps) and read +37.8 ps at global route.

A whole sign-off of trial 6 (``signoff run signoff/lzd_lane.toml -j 4``, through a folder of links to the trial's checkout and build) was stopped after 25 of its checks, to free the machine for the release run. Of those, ``design`` failed because the folder of links had no ``doc/`` and ``model/``, and the other 24, ``clocks``, ``drc``, ``routing``, ``lvs``, ``equiv`` and ``power`` among them, passed. Trial 7 had only the slack run.

Not checked
-----------

The trials ran from one placement, and the router at 8 threads repeats a run only from the same inputs, so each row is one draw. The endpoint differences that remain look like single nets priced 10 to 30% off, in both directions, and this record does not show a cause for them beyond that.
