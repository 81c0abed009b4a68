Release 1.2, run release-1.2
============================

Release 1.2 is commit ``9549220``, on the layouts of run ``signoff-4``. That run is one ``make signoff`` of commit ``f4b1ad6`` from a clean checkout with an empty build folder (record ``signoff-4``), and ``9549220`` adds only the figures that its ``--record`` wrote into ``runs/signoff.csv``. In the checkout and build folder of that run, at ``9549220``, the hand-off views were written and sign-off's release bars were applied to each level, the two levels side by side::

    make handoff HANDOFF_RUN=signoff-4
    signoff run signoff/lzd_lane.toml -j 5 --release --out build/signoff/lzd_lane-release
    signoff run signoff/lzd_top.toml -j 10 --release --out build/signoff/lzd_top-release

Results
-------

.. code-block:: text

    SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, faults

Both runs started at 11:38 UTC. The lane's took 68 minutes and the top's 79, most of it in the DRC deck (858 of 4,290 windows at the top, 51 of 255 at the lane). Every figure that sign-off records stayed within its bound of ``runs/signoff.csv`` (its record check, 19 figures of the lane and 22 of the top).

The release is not signed off in full by the requirements' measure, because the project's own check of the top's worst endpoints misses (11 of 128 endpoints over 25 ps, 53.4 ps at most, 12.9 ps mean, on the pending list). The other 13 own checks of ``signoff-4`` pass, the top's stage slack among them, which missed in ``signoff-3``.

Hand-off views
--------------

``make handoff`` took 50 s and wrote 13 files a level, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``9549220``. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, pins and supplies in both abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ ======================================= ================================
Level        Files            Largest clock-to-output entry (ps)      Size of the views
============ ================ ======================================= ================================
``lzd_lane`` 13               SS 656.2, TT 440.2, FF 319.4            282 MB
``lzd_top``  13               SS 999.1, TT 710.7, FF 577.5            1.1 GB
============ ================ ======================================= ================================

The timing models rest on the SRAM's typical view, so they are estimates. The functional constraints handed over give the top's scan ports 312.5 ps in func, where release 1.1 gave 812.5 ps (review finding I12). Nothing of the views is committed.

Not run
-------

The DRC deck ran on sampled windows in the release runs too. LVS of the hand-off netlists against the GDS and chip-level timing on the models were not run.
