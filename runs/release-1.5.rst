Release 1.5, run release-1.5
============================

Release 1.5 is commit ``e4adab9`` on the layouts of run ``signoff-8``. That run is one ``make signoff`` of commit ``ccbfdca`` from a clean checkout with an empty build folder (record ``signoff-8``), and ``e4adab9`` adds only the figures that its ``--record`` wrote into ``runs/signoff.csv`` and the pending list. In the checkout and build folder of that run, at ``e4adab9``, the hand-off views were written and sign-off's release bars were applied to each level, one at a time::

    make handoff HANDOFF_RUN=signoff-8
    signoff run signoff/lzd_lane.toml -j 12 --release --out build/signoff/lzd_lane-release
    signoff run signoff/lzd_top.toml -j 12 --release --out build/signoff/lzd_top-release

Hand-off views
--------------

``make handoff`` took under a minute and wrote 13 files a level into ``build/handoff``, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``e4adab9``. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, 475 and 400 signal pins with both supplies in the abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ ======================================= =======================================
Level        Files            Largest clock-to-output entry (ps)      Release 1.4
============ ================ ======================================= =======================================
``lzd_lane`` 13               SS 682.7, TT 460.2, FF 364.4            SS 656.2, TT 440.2, FF 319.4
``lzd_top``  13               SS 1,216.1, TT 951.7, FF 802.7          SS 1,135.3, TT 860.7, FF 710.3
============ ================ ======================================= =======================================

The timing models rest on the SRAM's typical view under the lane's corner derate, so they are estimates. Nothing of the views is committed.

Results
-------

The lane's run started at 14:42 UTC and took 25 minutes. The top's followed at 15:12 and took 59 minutes, most of it in the DRC deck.

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  faults       2 of 2 items passed, 65 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lzd_top: 32 passed; not applicable: frozen, antenna

Every figure that sign-off records stayed within its bound of ``runs/signoff.csv``. The release is not signed off in full by the requirements' measure, because two of the project's own checks miss on the lane in run ``signoff-8``: its worst endpoints (one of 108 over 25 ps, 31.7 ps) and the slack that its placement loses to sign-off (65.3 ps of a 60 ps margin). Both stand on the pending list with their causes. The other 12 own checks pass, the top's endpoint check among them.

Not run
-------

LVS of the hand-off netlists against the GDS by a deck of the kit, and a chip-level timing run on the models, as in every release. The hand-off views were not compared with release 1.4's, whose build is gone; both levels were placed and routed anew, so their layouts differ.
