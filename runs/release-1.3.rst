Release 1.3, run release-1.3
============================

Release 1.3 is commit ``f690fb3``, on the layouts of run ``signoff-5``. That run is one ``make signoff`` of commit ``33c57ba`` from a clean checkout with an empty build folder (record ``signoff-5``), and ``f690fb3`` adds only the figures that its ``--record`` wrote into ``runs/signoff.csv``. In the checkout and build folder of that run, at ``f690fb3``, the hand-off views were written and sign-off's release bars are applied to each level, one level at a time::

    make handoff HANDOFF_RUN=signoff-5
    signoff run signoff/lzd_lane.toml -j 6 --release --out build/signoff/lzd_lane-release
    signoff run signoff/lzd_top.toml -j 12 --release --out build/signoff/lzd_top-release

Hand-off views
--------------

``make handoff`` took under a minute and wrote 13 files a level, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``f690fb3``. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, pins and supplies in both abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ =======================================
Level        Files            Largest clock-to-output entry (ps)
============ ================ =======================================
``lzd_lane`` 13               SS 656.2, TT 440.2, FF 319.4
``lzd_top``  13               SS 1,135.3, TT 860.7, FF 710.3
============ ================ =======================================

The top's clock-to-output grew by 136 ps at SS from release 1.2 (999.1 ps), since its tree of ``clk`` now ends 87 ps later. The timing models rest on the SRAM's typical view, so they are estimates. Nothing of the views is committed.

Results
-------

The lane's run started at 17:12 UTC and took 45 minutes, and the top's followed from 17:57 to 18:48 (52 minutes), most of it in the DRC deck, which ran on 858 of 4,290 windows at the top and 51 of 255 at the lane.

.. code-block:: text

    SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, faults

Every figure that sign-off records stayed within its bound of ``runs/signoff.csv`` (its record check, 19 figures of the lane and 22 of the top).

The release is not signed off in full by the requirements' measure, because the project's own check of the top's worst endpoints misses (32 of 128 endpoints over 25 ps, 54.5 ps at most, 17.5 ps mean, on the pending list). The other 13 own checks of ``signoff-5`` pass. The top places 67,430 cells, 1.26 times its synthesized count, against the target of 1.30 (record ``top-cells-2``).

Not run
-------

The DRC deck ran on sampled windows in the release runs too. LVS of the hand-off netlists against the GDS and chip-level timing on the models were not run.
