Layer RC measured on the routed levels, run layer-rc-1
======================================================

The estimate at global route prices wire from the layer RC table, whose R and C were fitted to Elmore delays and net capacitance of an earlier extraction (record ``rc-fit-2``, layouts of ``lane-signoff-2`` and ``top-final-1``). This section measures what each layer holds in sign-off's extraction on the layouts of run ``signoff-2`` (the routed DEF and sign-off's SS SPEF of ``lzd_lane`` and ``lzd_top``, and the global-route databases of both levels), and judges tables built from the measurement with the four correlation checks. Nothing was rebuilt. The figures were made by::

    make -f checks/checks.mk kit-rc-measure KIT_RC_MEASURE_OUT=<folder> KIT_RC_MEASURE_RUN=signoff-2

The routed wire is read from the DEF into a new database and walked segment by segment, since sign-off's database is written in an older schema (0.129) that the router does not read. Vias are taken off each net's summed resistance at their routed count and sign-off's cut values (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). The rest is fitted per layer by least squares over every signal net, with one term a pin for the access pieces. Nets with 95% or more of their wire on one layer give the same values within 1%. The global route's length is read from estimates that price one layer or one cut at a time.

Layers
------

R is in kohm/um and C in fF/um. "GR C" and "GR R" are the global route's length in the estimate's capacitance and in its resistance, over the routed length of the same nets.

**lzd_top**, 80,221 signal nets

===== ========== ========= ======= ======= ========= ======== ======= ===== =====
Layer Routed um  R meas.   R table R rules C meas.   Coupling C table GR C  GR R
===== ========== ========= ======= ======= ========= ======== ======= ===== =====
M2    214,221    0.0299    0.0173  0.0297  0.163     49%      0.155   1.167 0.997
M3    253,608    0.0313    0.0195  0.0313  0.113     39%      0.134   1.047 1.056
M4    309,634    0.0181    0.0154  0.0180  0.175     63%      0.158   1.128 1.032
M5    183,013    0.0191    0.0159  0.0190  0.140     49%      0.148   0.948 0.975
M6    174,639    0.0121    0.0126  0.0119  0.201     55%      0.161   1.083 1.011
M7    371,254    0.0125    0.0095  0.0125  0.147     47%      0.141   0.957 1.012
===== ========== ========= ======= ======= ========= ======== ======= ===== =====

**lzd_lane**, 30,539 signal nets

===== ========== ========= ======= ======= ========= ======== ======= ===== =====
Layer Routed um  R meas.   R table R rules C meas.   Coupling C table GR C  GR R
===== ========== ========= ======= ======= ========= ======== ======= ===== =====
M2    33,181     0.0300    0.0173  0.0297  0.173     42%      0.155   0.836 0.690
M3    63,620     0.0314    0.0195  0.0313  0.124     50%      0.134   1.084 1.021
M4    48,646     0.0182    0.0154  0.0180  0.135     45%      0.158   0.986 0.992
M5    43,202     0.0191    0.0159  0.0190  0.152     59%      0.148   1.031 1.003
M6    24,909     0.0119    0.0126  0.0119  0.154     60%      0.161   1.444 1.416
===== ========== ========= ======= ======= ========= ======== ======= ===== =====

The measured R follows the rules' RESOVER values on every layer, within 1.5%, on both levels. The pin term is 1.25 ohm and 0.064 fF a pin on the top, 1.07 ohm and 0.028 fF on the lane. No signal wire is routed on M1. Both non-default rules keep the default widths (CTS_NDR only doubles the spacing), so no wire is wider than its layer's default. They carry 8.9 mm of clock on the top, nearly all on M6 and M7, and 56 um of one signal net, which was left out.

Routed length at the rules' R plus the routed vias at the cut values gives 44,569 kohm summed over the top's nets against 44,979 kohm extracted (-0.91%, per-net quartiles -1.6% to -0.7%), and -1.34% on the lane. The via counts therefore hold, although they cannot be matched resistor by resistor: OpenRCX merges most vias into the next wire resistor, and only 22% of the V1 to V3 vias (10% to 13% of the others) stand in the SPEF as resistors of exactly one or two cut values.

Vias
----

============ ======= ======= ======= ======= ====== ======
Count        V1      V2      V3      V4      V5     V6
============ ======= ======= ======= ======= ====== ======
Top routed   245,631 377,620 98,760  100,976 37,664 53,020
Top GR       236,958 331,911 121,190 64,039  42,711 19,480
Lane routed  102,288 130,855 44,429  14,554  5,442  0
Lane GR      97,758  126,618 52,231  16,536  8,072  122
============ ======= ======= ======= ======= ====== ======

Vias hold 32% of the top's summed resistance (14,489 of 44,979 kohm) and 50% of the lane's (5,010 of 10,116 kohm). The estimate's vias come to 13,288 kohm on the top (-8.3%) and 5,049 kohm on the lane (+0.8%).

What the fit absorbed
---------------------

The table's R is 15% to 42% below the extraction on M2 to M5 and M7, and 4% above it on M6. On these layouts the gap is made of these parts:

- The missing vias. The fit takes off the estimate's own vias, so the top's 1,201 kohm of vias that global route does not place (V4 -37%, V6 -63%, V2 -12%) goes into the layers, 3.9% of the top's wire resistance.
- The weighting. Fitted on the estimate's resistive length over both levels, M2 comes to 0.0314 kohm/um with every net counted alike and 0.0284 with the fit's inverse-size weight, M3 to 0.0328 and 0.0301. M4 to M7 move by 7% or less.
- The delay factor (0.756 in ``rc-fit-2``) and the change of layouts since the fit. The table stands at 0.61 (M2), 0.65 (M3), 0.83, 0.81, 0.91 and 0.82 (M7) of the weighted fit reproduced on these layouts. Because the fit ran on other layouts, this part could not be split further.
- Pin access through M1 is small. No signal wire runs on M1, the V1 counts agree within 4% (245,631 routed against 236,958 on the top), and the pin term is 352 kohm on the top (0.8%). The V2 stacks that long M2 and M3 nets take at their pins are not small, and they belong to the missing vias above.
- Wire width plays no part, since no wire is wider than its layer's default.
- The global route's length goes into C far more than into R. Its resistive length is within -2.5% to +5.6% of the routed length on every layer of the top, while its capacitive length runs 5% to 17% long on M2, M3, M4 and M6. On the lane the estimate's resistance holds 31% less M2 and 42% more M6 than the router laid.

The errors depend on the net's length, not its layer. On the top's short nets global route has 19% too much capacitive length and 12% too many vias, and on its long nets 30% to 43% too few vias:

================ ====== ===== ===== ===== ================ ================
Routed length    Nets   GR C  GR R  GR    Summed R, R      Summed R, table
(top)                               vias  measured         as is
================ ====== ===== ===== ===== ================ ================
under 5 um       48,049 1.192 1.019 1.121 1.057            0.941
5 to 20 um       12,726 1.115 1.022 1.003 0.959            0.800
20 to 50 um      8,990  1.092 1.014 0.862 0.933            0.761
50 to 200 um     10,425 1.021 1.017 0.701 0.988            0.773
200 um and over  31     0.999 1.016 0.568 1.140            0.878
================ ====== ===== ===== ===== ================ ================

In the Elmore delays at the top's load pins (pin capacitance from the SS Liberty files), the table gives 21.6% less wire delay than the extraction in total, and 30% less on pins over 20 ps. With the measured R it gives +1.1% in total, +12% on pins under 2 ps and -7% on pins over 20 ps. On the lane the same two read -10.5% and +13.2%. The table thus keeps the short nets, which make up most paths, near the extraction and leaves the long nets fast.

``net13129`` (``u_xbar.bwr_data[140]``) is routed on 27.7 um of M2 and 59.6 um of M3 with 65 V1 and 127 V2, nearly two V2 a pin. Global route prices 38.1 and 72.9 um in its capacitance, 25.3 and 58.6 um in its resistance, and places 65 V1, 75 V2 and 2 V3. Sign-off extracts 6,089 ohm (3,302 in vias, 2,786 in wire) and the estimate holds 4,038 ohm (2,442 and 1,596). Its slowest pin has 78.2 ps of wire delay extracted, 45.0 ps in the estimate with the table and 65.7 ps with the measured R.

Trials
------

Each trial changed only the RC script of the estimate and ran the four correlation checks on the global-route databases of run ``signoff-2``. The top's endpoints read as the count over 25 ps out of those compared, the largest difference and the mean, and the lane's as the largest and the mean, in ps. The lane's mean with the fitted table (7.3 ps) was recomputed from the check's own record. The last two columns are global route less sign-off on two of the endpoints.

===== ========================================= ============ ==================== ============= ============== ========================= ===========================
Trial RC script                                 Top wire cap Top endpoints        Lane wire cap Lane endpoints ``u_lane_2/bwr_data[14]`` ``u_xbar.copy_head[4][14]``
===== ========================================= ============ ==================== ============= ============== ========================= ===========================
--    Fitted table as is                        -4.02%       4 of 117, 68.8, 7.2  -0.07%        17.1, 7.3      +68.8                     -25.5
A     Measured R, table C and vias              -4.02%       4 of 118, 49.4, 12.6 -0.07%        19.7, 7.5      +49.4                     -33.6
B     Measured R, C over GR length, vias scaled -2.18%       6 of 117, 40.0, 13.7 -0.68%        19.0, 6.4      +40.0                     -38.2
C     Table R, C over GR length, vias scaled    -2.18%       4 of 119, 59.4, 8.3  -0.68%        16.5, 6.2      +59.4                     -29.9
D     Measured R, C over GR length, cut values  -2.18%       6 of 119, 41.5, 13.3 -0.68%        18.4, 6.3      +41.5                     -38.4
E     Table R, C over GR length, cut values     -2.18%       4 of 119, 61.0, 7.8  -0.68%        16.0, 6.2      +61.0                     -30.1
===== ========================================= ============ ==================== ============= ============== ========================= ===========================

"C over GR length" is each layer's extracted C (length-only fit) times its routed length, over the estimate's capacitive length, on both levels together: 0.158, 0.124, 0.156, 0.152, 0.173 and 0.155 fF/um for M2 to M7. "Vias scaled" multiplies each cut value by the routed over the global route's count of both levels (V1 1.04, V2 1.11, V3 0.83, V4 1.43, V5 0.85, V6 2.71). The measured R is 0.0299, 0.0314, 0.0182, 0.0191, 0.0120 and 0.0125 kohm/um. Every trial passes the lane and both wire capacitance checks, and every trial fails the top's endpoints. ``u_xbar.bwr_data[140]`` reads +41.9 ps with the fitted table, +19.6 in A, +24.8 in B and +48.1 in E.

The measured R brings the optimistic long paths in (``u_lane_2/bwr_data[14]`` from +68.8 to +40.0 ps) and makes the many short-net paths of ``u_drain`` and ``u_xbar.copy_head`` pessimistic by up to 38 ps, which doubles the mean. A per-layer table moves both the same way, so no table of measured values closes the top, and scaling the cut values changes the endpoints by 2 ps or less (B against D). The C over the estimate's length (E against the table as is) helps the top's wire capacitance, the top's largest endpoint and the lane's endpoints, and costs the top's mean (7.8 against 7.2 ps) and some of the lane's wire capacitance (-0.68% against -0.07%).

Proposed
--------

- Keep the table's R until the estimate's net-length errors are fixed, and mark its R rows as fitted to delay rather than as layer resistances. Their value depends on the short nets' excess and not on the metal.
- Take the C rows from the extraction over the estimate's capacitive length (trial E). That gives -2.18% on the top and -0.68% on the lane, and the top's largest endpoint drops from 68.8 to 61.0 ps, at a mean of 7.8 against 7.2 ps.
- Have the fit subtract routed vias, not the estimate's own, so that the 3.9% of the top's wire resistance that global route does not place as vias stops going into the layers.
- Fix the rest in the estimate, not in the table: the short nets' capacitive length (+19%) and vias (+12%), and the V2 stacks at pins of long M2 and M3 nets.

Not checked
-----------

None of the tables was built into the flow, and no layout was routed with them. The split between the delay factor and the change of layouts since ``rc-fit-2`` could not be made on these inputs. Via resistors could not be counted one by one in the SPEF, because most are merged into wire. M8 and M9 carry no signal wire and were not measured. The guide boxes of the global-route databases, each less one gcell, were summed as a cross-check only. They come within 4% of the estimate's resistive length on every layer of the top (M2 0.958 of the routed length against 0.997), so the capacitive length's excess arises in the estimate and not in the guides.
