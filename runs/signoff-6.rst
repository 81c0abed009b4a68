Clean sign-off for release 1.4, run signoff-6
=============================================

This run builds both levels and ECO 1 from a clean checkout of commit ``683612a`` with an empty build folder. The base is release 1.3: ``rtl/``, ``tb/``, ``constraints/``, ``flow/``, ``kit/``, ``tools/`` and the base's sign-off configurations hold the content of ``f690fb3``, apart from the reporting scripts (``flow/cell_growth.tcl``, ``flow/cell_kinds.tcl``, ``flow/top_power.tcl``, as record ``eco1-trial-1`` shows). The ECO's stages, its sign-off configuration and its own checks are those of record ``eco1-trial-1``, with the unit bench's fault entry mended. Trial builds had been deleted first, and 77 GB of the disk were free. The command::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record ECO1_SIGNOFF_ARGS=--record

It started at 21:52 UTC and ran without a break. In its first quarter hour, the end of the ECO's trial sign-off (its fault check) still ran beside the lane's layout.

Base
----

The base came out bit for bit as in ``signoff-5``. The top's extraction failed the electrical check on the same pin as there, and its extraction ECO widened ``net489`` and routed 57 nets again. The final DEF and netlist of both levels and the top's synthesized netlist have the checksums of the build of ``signoff-5``, and the figures that ``--record`` wrote for ``lzd_lane`` and ``lzd_top`` left ``runs/signoff.csv`` unchanged, so they match release 1.3's exactly.

.. code-block:: text

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, faults, record
    own checks: 14 run, failed: check-endpoints-top

The failing own check is the correlation of the top's worst endpoints at global route with sign-off, with the figures of ``signoff-5`` (32 of 128 endpoints over 25 ps, 54.5 ps at most, 17.5 ps mean), which stays on the pending list with its split.

ECO 1
-----

Once the base's top was extracted, ``eco1-final`` ran beside the lane's sign-off. The logical patch and the layout came out as in the trial, and the ECO's final DEF has the trial's checksum::

    logical patch: 15388 endpoints compared, 9 differ
    logical patch: 2 new cell(s), 2 replaced, 9 endpoints reached (0 unchanged and checked)
    eco: eco1_1 AOI22xp5_ASAP7_75t_R replaces _058382_ NAND2xp5_ASAP7_75t_R on _018246_
    eco: eco1_2 AOI221xp5_ASAP7_75t_R replaces _058383_ AOI21xp5_ASAP7_75t_R on _018247_
    eco: 7 nets changed: _012955_ _012958_ _012960_ _017284_ _018246_ _018247_ _018613_
    eco: antenna round 1, 0 net(s) over the ratio

The extraction and electrical checks of the ECO's top passed, so its extraction ECO did not run. Its whole sign-off followed the base top's, beside the base's own checks:

.. code-block:: text

    SIGNOFF PASS lzd_top_eco1: 32 passed; not applicable: antenna, record
    own checks of the ECO top: 5 run, failed: none

The frozen check against the base's final DEF reported::

    pins pass 0 changes
    pin_order pass 0 changes
    outline pass 0 changes
    placement pass 0 changes
    clock_tree pass 0 changes
    listed pass 0 frozen.except names that match no change
    note: placement: frozen.except allows 2 changes

and the ECO's goals::

    cells_added pass 2 (at most 2)
    cells_removed pass 2 (at most 2)
    cells_moved pass 0 (at most 0)
    nets_rerouted pass 36 (at most 62)

Both faults of the ECO's configuration were caught (the record-condition mutant in the top bench and in the unit bench), and its bench, coverage, mutants, gate-level runs, equivalence of the ECO netlist with the patched synthesis, the rtl check against the patched RTL, crossings, timing in both modes at every corner, DRC (on 858 of 4,290 windows, as for the base) and LVS passed. The own checks that read the final layout passed on the ECO's top: scan shift through the chain of the ECO netlist (65,627 bits after exactly 65,563 cycles), four-state, flat timing, clock levels and SLVT share (4.7%). The checks of the global route, the stage slack and the placed floorplan read only the base's stages, which the ECO does not change, so they were not run again on it. ``make signoff`` ended with exit 2 because of the base's failing own check.

The figures that ``--record`` wrote for ``lzd_top_eco1`` are committed as ``0f9d696``, which also carries record ``eco1-trial-1`` and is release 1.4 (record ``release-1.4``).

Before and after
----------------

The table was written by ``eco/before_after.py`` from the sign-off reports of the top in ``signoff-5`` and of the ECO's top in ``signoff-6``. The flat figures come from ``check-flat-timing`` on each.

====================== ================ ================
Figure                 signoff-5        signoff-6, ECO 1
====================== ================ ================
Cells added            0                2
Cells removed          0                2
Cells resized          0                0
Cells moved            0                0
Nets rerouted          0                36
Placed cells           67,430           67,430
Setup slack, func, SS  +101.3 ps        +101.3 ps
Hold slack, func, SS   +48.9 ps         +48.9 ps
Setup slack, func, FF  +361.6 ps        +361.6 ps
Hold slack, func, FF   +18.6 ps         +18.6 ps
Setup slack, shift, SS +608.2 ps        +608.2 ps
Hold slack, shift, SS  +48.9 ps         +48.9 ps
Setup slack, shift, FF +612.9 ps        +612.9 ps
Hold slack, shift, FF  +18.6 ps         +18.6 ps
Flat setup and hold    +103.8, +17.0 ps +103.8, +17.0 ps
IR drop                1.273 %          1.273 %
DRC violations         0                0
Router violations      0                0
Power on the workload  269.500 mW       269.500 mW
Cell area              9,427.87 um2     9,427.92 um2
Wire length            1,430,257 um     1,430,310 um
Vias                   902,205          902,242
====================== ================ ================

Timing, IR drop and power do not move at the precision that sign-off reports, since the paths through the two new cells had over 780 ps of setup slack and over 58 ps of hold slack on the router's estimate. The cell area grows by 0.05 um2, the wire by 53 um and the vias by 37.

Not run
-------

The base's endpoint check stays on the pending list. The lane's release bars were not applied to this build (record ``release-1.4``).
