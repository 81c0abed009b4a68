Release 1.7, run release-1.7
============================

Release 1.7 is commit ``34143e7`` on the layouts of run ``signoff-12``. That run is one ``make signoff`` of commit ``9558489`` from a clean checkout with an empty build folder (record ``signoff-12``), and ``34143e7`` adds only record ``top-trials-1``, a document, the figures that its ``--record`` wrote into ``runs/signoff.csv`` and the pending list. In the checkout and build folder of that run, at ``34143e7``, the hand-off views were written and sign-off's release bars were applied to each level, one at a time::

    make handoff HANDOFF_RUN=signoff-12
    signoff run signoff/lzd_lane.toml -j 12 --release --out build/signoff/lzd_lane-release
    signoff run signoff/lzd_top.toml -j 12 --release --out build/signoff/lzd_top-release

Hand-off views
--------------

``make handoff`` took under a minute and wrote 13 files a level into ``build/handoff``, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``34143e7``. Each timing model was written in a session that loads only its corner's cells. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, 475 and 400 signal pins with both supplies in the abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ ======================================= =======================================
Level        Files            Largest clock-to-output entry (ps)      Release 1.5
============ ================ ======================================= =======================================
``lzd_lane`` 13               SS 659.7, TT 454.2, FF 377.2            SS 682.7, TT 460.2, FF 364.4
``lzd_top``  13               SS 1,238.0, TT 963.1, FF 809.2          SS 1,216.1, TT 951.7, FF 802.7
============ ================ ======================================= =======================================

The timing models rest on the SRAM's typical view under the lane's corner derate, so they are estimates. Nothing of the views is committed. Release 1.6 had no hand-off views written.

Results
-------

The lane's run started at 05:21 UTC and took 28 minutes. The top's followed at 05:49 and took 73 minutes, most of it in the DRC deck, while CI ran beside it at the lowest priority for its first 33 minutes.

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  faults       2 of 2 items passed, 101 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzd_top: 32 passed; not applicable: frozen, antenna

Every figure that sign-off records stayed within its bound of ``runs/signoff.csv``. The release is not signed off by the requirements' measure, because two of the project's own checks miss in run ``signoff-12``: the lane's worst endpoints (3 of 111 over 25 ps, 29.1 ps) and the top's (53 of 157, 129.7 ps). Both stand on the pending list with their causes and the attempts that missed them. The other 12 own checks pass, the top's stage slack among them. The top places 70,031 cells, 1.31 times its synthesized count, over the 1.30 that release 1.4 met.

Not run
-------

LVS of the hand-off netlists against the GDS by a deck of the kit, and a chip-level timing run on the models, as in every release. The hand-off views were not compared with release 1.5's, whose build is gone.
