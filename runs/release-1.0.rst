Release 1.0, run release-1.0
============================

Release 1.0 is built from the clean checkout of run ``signoff-clean-1`` in its own build folder. ``make signoff`` ran there at commit ``4b235aa``. The checkout was then brought to commit ``0a75d76``, which adds the run's records, documents, the landing checks and the hand-off's acceptance of a new run name, and changes no RTL, constraint or layout script, so nothing was rebuilt. At ``0a75d76`` the hand-off views were written and sign-off's release bars were applied to each level::

    make handoff HANDOFF_RUN=signoff-clean-1
    signoff run signoff/lzd_lane.toml -j 14 --release --out build/signoff/lzd_lane-release
    signoff run signoff/lzd_top.toml -j 14 --release --out build/signoff/lzd_top-release

Results
-------

.. code-block:: text

    SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lzd_top: 31 passed; not applicable: frozen, antenna, faults

The lane's release run took 25 minutes on an otherwise quiet machine, and the top's 62, most of it in the DRC deck. Every figure that sign-off records stayed within 2% of ``runs/signoff.csv`` (its record check).

The release is not signed off in full by the requirements' measure, because the project's own check of the top's worst endpoints misses (46.2 ps against 25 ps, on the pending list). The other own checks of ``signoff-clean-1`` pass.

Hand-off views
--------------

``make handoff`` took about a minute and wrote 13 files a level, each listed with its checksum in ``manifest.json`` and ``SHA256SUMS`` under the run's name and commit ``0a75d76``. Its checks passed: one top cell in each GDS with the lane placed eight times in the top's, only the SRAM empty, pins and supplies in both abstracts and nothing in the DMA quarter, and every clocked output slower at SS than at TT and at FF.

============ ================ ======================================= ================================
Level        Files            Largest clock-to-output entry (ps)      Size of the views
============ ================ ======================================= ================================
``lzd_lane`` 13               SS 715.4, TT 481.2, FF 354.3            282 MB
``lzd_top``  13               SS 988.3, TT 690.9, FF 554.9            1.1 GB
============ ================ ======================================= ================================

The timing models rest on the SRAM's typical view, so they are estimates. Nothing of the views is committed.

Not run
-------

The DRC deck ran on sampled windows in the release runs too (51 of the lane's 255, and 858 of the top's 4,290). LVS of the hand-off netlists against the GDS and chip-level timing on the models were not run.
