Release 1.4, run release-1.4
============================

Release 1.4 is commit ``0f9d696``, release 1.3's lane with ECO 1's top, on the layouts of run ``signoff-6``. That run is one ``make signoff`` of commit ``683612a`` from a clean checkout with an empty build folder (record ``signoff-6``), and ``0f9d696`` adds only records: the figures that its ``--record`` wrote into ``runs/signoff.csv`` and record ``eco1-trial-1``. In the checkout and build folder of that run, at ``0f9d696``, the hand-off views of the lane and of the ECO's top were written, and sign-off's release bars were applied to the ECO's top::

    make eco1-handoff HANDOFF_RUN=signoff-6
    signoff run signoff/lzd_top_eco1.toml -j 12 --release --out build/signoff/lzd_top_eco1-release

Hand-off views
--------------

``make eco1-handoff`` took under a minute and wrote 13 files a level into ``build/handoff-eco1``, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``0f9d696``. The top's views come from the ECO's final database, GDS and sign-off. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, pins and supplies in both abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ =======================================
Level        Files            Largest clock-to-output entry (ps)
============ ================ =======================================
``lzd_lane`` 13               SS 656.2, TT 440.2, FF 319.4
``lzd_top``  13               SS 1,135.3, TT 860.7, FF 710.3
============ ================ =======================================

The largest entries equal release 1.3's. The timing models rest on the SRAM's typical view, so they are estimates. Nothing of the views is committed.

Results
-------

The ECO top's run started at 01:00 UTC and took 55 minutes, most of it in the DRC deck, which ran on 858 of 4,290 windows.

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 289 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 108 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzd_top_eco1: 33 passed; not applicable: antenna

Every figure that sign-off records for the ECO's top stayed within its bound of ``runs/signoff.csv``. The release is not signed off in full by the requirements' measure, because the project's own check of the base top's worst endpoints misses (32 of 128 endpoints over 25 ps, 54.5 ps at most, on the pending list). The other own checks of ``signoff-6`` pass, 13 on the base and 5 on the ECO's top.

Not run
-------

The lane's release bars were not applied to ``signoff-6`` in this session, because the two release runs one after the other (45 and 52 minutes in release 1.3) did not fit after the clean run, and only one whole sign-off runs at a time. The lane of ``signoff-6`` is release 1.3's lane bit for bit, which passed its release bars in run ``release-1.3``, but that run is not this release's. Until the lane's run is made, release 1.4 has passed its release bars at the ECO's top only.
