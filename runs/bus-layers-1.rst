Interface bus layers and long-net capacitance, run bus-layers-1
===============================================================

This run traces the long nets' capacitance and takes a census of the layer pairs of the interface buses on the layouts of run ``signoff-2``, without rebuilding them. The inputs are the global-route database of the top (``5_1_grt.odb``, guides), the routed DEF (``signoff/lzd_top/layout/final.def``), sign-off's extraction at SS (``SS.spef``), the correlation check's estimate (``checks/global_route_top/global_route.spef``) and sign-off's timing record of the func mode at SS. It was made by::

    python3 checks/bus_layers.py --tool "$(CHECKS_TOOL)" --database build/top/orfs/results/asap7/lzd_top/base/5_1_grt.odb \
      --rc build/kit/asap7/setRC.tcl --libs <slow corner libraries> --def build/signoff/lzd_top/layout/final.def \
      --signoff-timing build/signoff/lzd_top/timing/func/SS/sta.tsv --out OUT
    python3 checks/net_coupling.py --extracted build/signoff/lzd_top/parasitics/SS.spef \
      --estimate build/checks/global_route_top/global_route.spef --lengths OUT --bits OUT/bits.tsv \
      --def build/signoff/lzd_top/layout/final.def --rc build/kit/asap7/setRC.tcl --out OUT

Method
------

A bit is every lane pin (``u_lane_N/port[i]``) and every top port whose net is no clock. Its route is followed in both netlists from the pin through buffers and inverters (``BUF*`` and ``INV*`` masters, in either direction) until the first cell that is neither, so a bit that repair split into several nets is measured whole. Its layer pair at global route is the pair that holds most of its guides (the same sum of guide lengths that the router's layer-keeping hook reads), and as routed the pair that holds most of its wire in the DEF. A bus is the port name without its index, for each lane. ``scan_en`` is left out, because its buffer tree reaches every lane.

The extraction's coupling entries are given to the neighbour net at their far node, either node of an entry being the net's own. A neighbour is counted as the same bus, another bus (a bit of any other lane or port bus), a clock net or another signal. The SPEF holds no supply net, so coupling to the straps and rails is part of the ground capacitance.

Interface buses
---------------

Of 4,181 bits, 3,933 are 20 um or longer, and 891 of those are routed mostly on another pair than their guides. The data buses:

======================== ===== ==== ========== ================ ================ ======== =========
Bus                      Bits  Dir  Median um  Guides 23/45/67  Routed 23/45/67  Changed  Slack ps
======================== ===== ==== ========== ================ ================ ======== =========
``m_axis_tdata``         128   out  90.2       57/57/14         35/66/27         34
``s_axis_tdata``         128   in   43.6       86/40/2          31/86/11         57       426.7
``u_lane_0/brsp_data``   64    out  148.7      16/36/12         5/32/27          32
``u_lane_0/bwr_data``    64    in   74.1       32/22/10         15/30/19         29       689.2
``u_lane_0/hrsp_data``   64    in   220.1      17/35/12         9/28/27          19       552.5
``u_lane_0/hwr_data``    64    out  83.0       26/31/7          23/30/11         12       792.1
``u_lane_1/brsp_data``   64    out  46.5       29/29/6          23/36/5          7
``u_lane_1/bwr_data``    64    in   155.8      22/28/14         7/35/22          29       471.6
``u_lane_1/hrsp_data``   64    in   29.7       24/25/15         21/33/10         18       789.7
``u_lane_1/hwr_data``    64    out  56.7       36/23/5          28/30/6          22       897.6
``u_lane_2/brsp_data``   64    out  227.2      26/33/5          18/43/3          20
``u_lane_2/bwr_data``    64    in   367.6      19/36/9          7/34/23          29       210.6
``u_lane_2/hrsp_data``   64    in   221.7      30/29/5          22/28/14         24       467.0
``u_lane_2/hwr_data``    64    out  322.7      16/44/4          11/36/17         23       424.7
``u_lane_3/brsp_data``   64    out  336.9      1/0/63           0/1/63           2        365.5
``u_lane_3/bwr_data``    64    in   273.2      0/0/64           0/0/64           0        449.2
``u_lane_3/hrsp_data``   64    in   424.2      7/2/55           0/3/61           8        303.5
``u_lane_3/hwr_data``    64    out  293.4      0/0/64           0/0/64           0        444.2
``u_lane_4/brsp_data``   64    out  256.5      0/0/64           0/0/64           0        477.0
``u_lane_4/bwr_data``    64    in   369.7      0/1/63           0/1/63           2        323.1
``u_lane_4/hrsp_data``   64    in   227.1      0/0/64           0/0/64           0        534.6
``u_lane_4/hwr_data``    64    out  273.8      1/1/62           1/1/62           2        518.2
``u_lane_5/brsp_data``   64    out  377.1      7/2/55           3/5/56           7        353.9
``u_lane_5/bwr_data``    64    in   533.1      10/4/50          7/8/49           17       262.9
``u_lane_5/hrsp_data``   64    in   396.3      6/1/57           3/1/60           7        300.2
``u_lane_5/hwr_data``    64    out  424.8      7/4/53           2/5/57           14       310.6
``u_lane_6/brsp_data``   64    out  210.8      15/39/10         6/46/12          17
``u_lane_6/bwr_data``    64    in   149.9      38/21/5          33/23/8          17       588.2
``u_lane_6/hrsp_data``   64    in   275.5      21/32/11         13/37/14         18       503.6
``u_lane_6/hwr_data``    64    out  162.7      35/17/12         29/20/15         10
``u_lane_7/brsp_data``   64    out  363.5      34/26/4          25/34/5          15
``u_lane_7/bwr_data``    64    in   336.7      45/16/3          30/22/12         19       369.6
``u_lane_7/hrsp_data``   64    in   430.0      26/29/9          20/24/20         19       416.4
``u_lane_7/hwr_data``    64    out  345.8      47/15/2          42/18/4          8        468.1
======================== ===== ==== ========== ================ ================ ======== =========


Slack is sign-off's worst setup slack of the paths that end at the bus's lane pins, or start from them, as far as the timing record names them (it keeps the worst path of each endpoint). Buses whose column is empty had no such path in it. The far lanes' buses (``u_lane_3`` to ``u_lane_5``) lie on M6 and M7 in both routes, because they reach the spine on M7 over the near lanes. The near lanes' buses spread over all three pairs, and a third to a half of their bits change pair, most often from M2 and M3 at global route to M4 and M5 or M6 and M7 routed. ``u_lane_2/bwr_data`` has the worst slack of any bus (+210.6 ps at ``u_lane_2/bwr_data[14]``) and the longest route of the near lanes (median 368 um).

The tracks across the spine and over the near lanes, counted on the routed DEF, are below. Power is the tracks that the special wires take (each strap its width plus half a pitch). Signal is the routed wires that cross the section, bus bits the interface bits among them.

========================= ====== ======= ====== ====== ======== ======= ========
Section                   Layer  Tracks  Power  Free   Signal   Bus     Use
                                                                bits
========================= ====== ======= ====== ====== ======== ======= ========
Spine left of column 1    M2     3,137   449    2,688  429      75      16.0%
Spine left of column 1    M4     2,521   0      2,521  775      232     30.7%
Spine left of column 1    M6     1,890   0      1,890  390      192     20.6%
Spine left of column 2    M2     1,569   221    1,348  182      133     13.5%
Spine left of column 2    M4     1,261   0      1,261  303      191     24.0%
Spine left of column 2    M6     945     0      945    144      107     15.2%
Over ``u_lane_0``         M7     2,600   279    2,321  394      385     17.0%
Over ``u_lane_1``         M7     2,600   288    2,312  559      528     24.2%
Over ``u_lane_2``         M7     2,599   270    2,329  289      292     12.4%
Over ``u_lane_6``         M7     2,600   279    2,321  44       52      1.9%
========================= ====== ======= ====== ====== ======== ======= ========

The spine is 120.96 um high left of column 1 (x = 181.9 um) and 60.48 um under the notch left of column 2 (x = 358.6 um). The near lanes are cut at mid-height. Every section uses under a third of its free tracks, so the pairs are not short of tracks on average, and a spread bus is the router's choice, not a shortage.

Long-net capacitance
--------------------

The 2,449 nets of the top over 20 fF extracted hold 63.78 pF, and the estimate gives them 56.85 pF, 10.9% low. Their routed wire is 363 mm against 384 mm in the estimate, so the table's capacitance on the routed wire alone would be 15.9% low: the estimate is too long by 5.8% and too low per micron by about 19% (0.176 fF/um extracted against 0.148 fF/um from the table). 58% of their wire is on M7 and 17% on M6. Their extracted capacitance is 41% ground and 59% coupling (37.50 pF), of which 6.58 pF is to bits of the same bus, 24.97 pF to bits of other buses, 5.80 pF to other signals and 0.11 pF to clock nets.

Split by how much they couple to bus bits:

================= =========================== ====== =========== ========== ========= ============= ===========
Main pair         Coupling to bus bits        Nets   Extracted   Estimate   Error     Extracted     Share of
                                                     fF          fF                   fF/um         deficit
================= =========================== ====== =========== ========== ========= ============= ===========
M6 and M7         at most 0.05 fF/um          425    9,865.9     9,769.0    -1.0%     0.137         1%
M6 and M7         over 0.05 fF/um (0.111)     1,061  30,983.7    26,107.2   -15.7%    0.180         70%
Lower pairs       at most 0.05 fF/um          136    3,250.1     3,128.8    -3.7%     0.163         2%
Lower pairs       over 0.05 fF/um (0.097)     827    19,637.0    17,809.7   -9.3%     0.197         26%
================= =========================== ====== =========== ========== ========= ============= ===========

Nets that run beside other bus bits make 96% of the shortfall. Nets on the same pair without them are within 1 to 4%, as the small nets are. The 20 nets that the wire capacitance check lists first confirm it. Nineteen are far-lane bus bits (``u_lane_3`` and ``u_lane_4``) of 154 to 191 um, 150 to 170 um of it on M7 over the near lanes, with 41 to 49 fF extracted against 17 to 29 fF estimated. Their ground part is only 5 to 9 fF, and each couples about 18 fF to one neighbour on each side (for example ``net28422`` of ``u_lane_4/bwr_data``: 21.2 fF to its own bus, 18.9 fF to another), which is about 0.12 fF/um a side. That suggests two bus bits at or near minimum M7 spacing over the whole crossing, although the spacing itself was not measured. The twentieth (``net6624``) is estimated 24.6 fF for a net routed 12 um.

Cause
-----

The shortfall is a wiring effect. The router packs the far lanes' buses side by side on adjacent M7 tracks over the near lanes, although only 12 to 24% of M7 is used there, and the table's M7 row (0.141 fF/um) is the average of a wire with far fewer neighbours. The estimate cannot see neighbours at global route, so a term for it would have to come from the guides' density and could not follow the router's choice of track. The layout should remove the effect instead. Putting the far lanes' M7 bits on every other track over the near lanes costs one track per bit: 385 tracks over ``u_lane_0``, 528 over ``u_lane_1``, 292 over ``u_lane_2`` and 52 over ``u_lane_6``, which takes M7 use there to at most 48%. Timing does not ask for it at sign-off, since the far lanes' buses keep +263 ps or more of setup slack, but the correlation targets do.

Proposed layer pairs
--------------------

================================ ============ ==================================================================
Buses                            Pair         Reason
================================ ============ ==================================================================
Far lanes (3, 4, 5, 7), all      M6 and M7    They already are, and must be, since only M7 is free over a lane. Space them to every other M7 track over the near lane.
``u_lane_2``, data and words     M6 and M7    Longest near-lane routes (median 323 to 368 um) and the worst bus slack (+210.6 ps). About 300 bits against 801 free M6 tracks under the notch.
``u_lane_0`` and ``u_lane_6``    M4 and M5    150 to 275 um across the spine left of column 1, where M4 has 1,746 tracks left for the two lanes' 584 data and word bits.
``u_lane_1``                     M2 and M3    Under the crossbar, median routes of 30 to 170 um. Its ``bwr_data`` (156 um, +471.6 ps) can go on M4 and M5.
Stream ports                     M4 and M5    Pins on M4 and M5 at the notch edges, 44 to 90 um median.
================================ ============ ==================================================================

Not checked
-----------

Coupling to the supply straps cannot be split out, because the SPEF has no supply net. The slack of lane output buses is known only where the timing record's worst paths start at their pins. The spacing rule was not tried in the router, so its effect on congestion and on the wire capacitance figure is not known. The estimated lengths by layer come from a new session on this run's global-route database, because the endpoint split's files in ``build/checks/endpoint_split_top`` belong to run ``signoff-clean-1``. Some M6 and M7 nets under 100 um without bus neighbours still read about 10% low in the comparison by length band, which this split does not explain.
