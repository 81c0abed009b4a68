Top endpoint split, run endpoint-split-1
========================================

The top of run ``signoff-clean-1`` misses the endpoint correlation target: 39 of the 131 endpoints that the check compares differ from sign-off by more than 25 ps, by 46.2 ps at most. This record splits each difference by cause on that layout, without rebuilding it. It was made by::

    make -f checks/checks.mk split-endpoints-top

which writes ``build/checks/endpoint_split_top/split.txt`` and a row for each endpoint in ``endpoints.tsv``.

Method
------

``checks/endpoint_split.tcl`` loads the top's global-route database with the slow corner, the func constraints and the layer RC script, as the correlation check does. It times each endpoint's worst path on the estimate, then reads sign-off's SPEF and times each endpoint's worst path again, then restores the estimate and times sign-off's worst paths on it. On the extraction its slacks are within 0.9 ps of sign-off's at the median and 21.9 ps at most.

Each difference, global route less extracted, is taken along sign-off's worst path and split into the launch clock (arrival at the first register's clock pin), the capture clock with the reconvergence credit, the library setup time and the data path. The data path is split by stage, each stage running from the input of the driving cell to the input of the next, and its change is given to the net that the stage drives. Each net is put in a class by its length per layer pair (M2 and M3, M4 and M5, M6 and M7) in the estimate and in the routed DEF:

============ ================================================================================
Class        Rule
============ ================================================================================
layer        More than a quarter of the wire, and at least 5 um, lies on another pair
length       Same pairs, but the routed length differs by over 20% and 5 um
density      Same pairs and length, so the capacitance per length differs
short        Under 1 um in both, so only the slew handed to the next cell differs
============ ================================================================================

A stage also carries the change of the slew that the previous net hands on, so the classes are approximate.

Split
-----

Over the 33 endpoints that miss in the session, summed toward each difference:

============== ================= ==========
Class          Endpoints led     ps
============== ================= ==========
layer          28                653.1
density        4                 355.6
short          0                 115.8
length         1                 32.4
clock          0                 -11.0
setup time     0                 6.8
path change    0                 -5.2
============== ================= ==========

The clock's net part is small because launch and capture are both late at global route and cancel in part. Each is not small by itself: the launch arrives 10.3 ps later at global route at the median (0 to 21.9 ps), and the capture 12.3 ps later (5.4 to 23.3 ps). The clock's part of each endpoint's difference ranges from -10.0 to +23.3 ps, and it is largest on paths from the input ports, whose launch has no clock.

The ten worst:

====================================== ======== ========= ======= ======= ========== ======= ====== ===================================
Endpoint                               Global   Extracted Differ- Launch  Capture    Data    Setup  Largest net
                                       route ps ps        ence ps ps      with CRPR  ps      ps
====================================== ======== ========= ======= ======= ========== ======= ====== ===================================
``u_drain.empty_q``                    138.7    184.7     -46.0   -10.3   +19.5      -52.9   -2.4   ``_016346_`` -14.4 ps, layer
``u_drain.last_word_q[6]``             162.4    206.9     -44.5   -10.3   +19.9      -51.6   -2.6   ``_016346_`` -14.4 ps, layer
``u_drain.read_tag[3]``                195.2    239.7     -44.5   -14.6   +8.9       -39.0   +0.3   ``net24144`` -7.4 ps, layer
``u_xbar.bwr_data[140]``               261.7    217.7     +44.1   -12.6   +14.1      +39.6   +3.0   ``net13129`` +23.0 ps, length
``u_drain.inflight_q[1]``              140.8    182.3     -41.5   -14.6   +8.6       -35.9   +0.4   ``net24144`` -7.4 ps, layer
``u_drain.read_word[0]``               209.4    250.8     -41.4   -14.6   +9.2       -36.1   +0.0   ``net24144`` -7.4 ps, layer
``u_drain.read_word[3]``               204.1    245.4     -41.3   -14.6   +9.1       -35.9   +0.1   ``net24144`` -7.4 ps, layer
``u_drain.read_tag[0]``                206.3    247.5     -41.1   -14.6   +9.2       -35.8   +0.1   ``net24144`` -7.4 ps, layer
``u_drain.inflight_q[0]``              201.6    242.5     -40.9   -14.6   +10.0      -36.6   +0.3   ``net24144`` -7.4 ps, layer
``u_drain.last_word_q[7]``             132.4    170.6     -38.2   -10.3   +21.3      -48.5   -0.8   ``_016346_`` -14.4 ps, layer
====================================== ======== ========= ======= ======= ========== ======= ====== ===================================

Launch is given with the sign of its effect on slack. The register names drop the synthesis suffix and the ``/D`` pin.

Nets behind the misses
----------------------

==================== ======= ======= ========================== ============================ ========= ==========
Net                  Class   Summed  Estimate, um by layer      Routed, um by layer          Estimate  Extracted
                             ps                                                              fF        fF
==================== ======= ======= ========================== ============================ ========= ==========
``net24144``         layer   159.6   M2 35, M4 80               M6 85                        18.21     14.19
``net24145``         layer   100.2   M2 55, M3 2                M6 55                        8.88      7.60
``net24279``         layer   82.2    M2 23, M3 44, M4 25        M2 4, M3 9, M4 13, M6 27,    13.50     12.37
                                                                M7 23
``_016346_``         layer   72.2    M2 6, M3 21, M4 18, M7 32  M3 14, M4 17, M5 23, M6 2    11.15     8.54
``_043006_``         layer   56.1    M3 1, M5 9                 M3 10                        1.63      1.19
``net13129``         length  23.0    M2 34, M3 72, M4 5         M2 20, M3 56, M4 7, M5 4     15.69     17.06
==================== ======= ======= ========================== ============================ ========= ==========

Causes
------

**Layer changes.** Over the whole top, 7,829 of the 19,614 nets of 20 um or more have over a quarter of their routed wire on layers that their guide hardly uses, 271 mm of wire in all, although the totals per layer barely move (M3 274 mm in the guides, 237 mm routed; M5 173 and 205 mm). The router reads the guides of the global-route database, which are the ones that the check estimates from (the last incremental route after repair writes both). The router does not keep to their layers: a route of the same database without timing moved as many nets (7,733), so the moves do not come from timing. The first iteration of the router leaves 3,240 shorts on M7 and 5,694 spacing faults on M2, which it clears by moving wire to other layers. The critical drain nets were moved up (``net24144`` from M2 and M4 to M6), others down (``_016346_`` from M7 to M3 to M5).

**Clock.** The clock row of the layer RC script has no effect at global route: the estimate prices clock wires by the layers of their routes, and with the clock row halved every clock net and every slack stayed the same. The clock nets are estimated 11.7% high at global route (3.40 pF against 3.05 pF). The 122 trunk nets, which drive only tree cells, were laid by global route on M4 (3.6 mm) and M5 (2.6 mm) with 1.4 mm on M6 and M7, and by the router on M6 (1.9 mm) and M7 (2.5 mm). Their resistance is therefore overestimated at global route, which makes the launch and capture late. The 745 leaf nets lie on M2 and M3 in both, 15% longer in the estimate. The clock row was therefore not refitted on the routed trees: it serves only the estimates at placement and after the tree, and a new row would rebuild the top from placement without moving global route.

**Density.** The long nets over 20 fF are estimated 9.8% low and the small ones within 2%. The nets that the wire capacitance check lists first hold up to 46 fF extracted against 25 fF estimated; their cause was not traced. Short nets of the drain are estimated 25 to 40% high, mostly from length.

Fixes taken into the rebuild
----------------------------

Each fix acts on a class above and was tried on this layout's clock tree database (record ``correlation-trials-2``):

* Clock nets that drive only tree cells are kept on M6 and M7 in both routers (``LZD_CLOCK_TRUNK_LAYERS``), where the router lays most trunks anyway.
* After global route, each signal net of 20 um or more that has at least 60% of its guides on one layer pair is kept on that pair in the router (``LZD_ROUTE_KEEP_LENGTH``, ``LZD_ROUTE_KEEP_SHARE``), so the router follows the layers that the estimate assumed.

The density class was not acted on. A table fitted to the top alone was tried on the estimate without a rebuild and did not improve the worst endpoint enough to justify a table for each level (record ``correlation-trials-2``).

Not checked
-----------

The classes are given by the net that a stage drives. The change of slew that the previous net hands on is counted with the next stage, and the path change column is zero where the worst path is the same at both steps. The split was made on the slow corner only.
