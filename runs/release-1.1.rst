Release 1.1, run release-1.1
============================

Release 1.1 is commit ``34dde50``, on the layouts of run ``signoff-2``. That run rebuilt the top with its routing layers kept (records ``endpoint-split-1`` and ``signoff-2``), and the commit adds its records and documents to the flow that built it, without changing a layout. In the checkout and build folder of that run, the hand-off views were written and sign-off's release bars were applied to each level, the two levels side by side::

    make handoff HANDOFF_RUN=signoff-2
    signoff run signoff/lzd_lane.toml -j 5 --release --out build/signoff/lzd_lane-release
    signoff run signoff/lzd_top.toml -j 10 --release --out build/signoff/lzd_top-release

Results
-------

.. code-block:: text

    SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, faults

Both runs started at 03:04 UTC. The lane's took 63 minutes and the top's 75, most of it in the DRC deck (858 of 4,290 windows). Every figure that sign-off records stayed within its bound of ``runs/signoff.csv`` (its record check, 19 figures of the lane and 22 of the top).

The release is not signed off in full by the requirements' measure, because the project's own check of the top's worst endpoints misses (4 of 117 endpoints over 25 ps, 68.8 ps at most, on the pending list). The other own checks of ``signoff-2`` pass.

Hand-off views
--------------

``make handoff`` took 40 s and wrote 13 files a level, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``34dde50``. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, pins and supplies in both abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ ======================================= ================================
Level        Files            Largest clock-to-output entry (ps)      Size of the views
============ ================ ======================================= ================================
``lzd_lane`` 13               SS 715.4, TT 481.2, FF 354.3            282 MB
``lzd_top``  13               SS 975.4, TT 692.7, FF 563.0            1.1 GB
============ ================ ======================================= ================================

The lane's views are those of release 1.0, since its layout did not change. The timing models rest on the SRAM's typical view, so they are estimates. Nothing of the views is committed.

Not run
-------

The DRC deck ran on sampled windows in the release runs too. LVS of the hand-off netlists against the GDS and chip-level timing on the models were not run.
