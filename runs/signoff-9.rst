Clean builds for release 1.6, runs signoff-9 and signoff-10
===========================================================

This run builds both levels from the RTL of commit ``5b3ce77``, from a clean checkout with an empty build folder. The commit holds the lane's flow of record ``lane-correlation-1`` (trial 7) and release 1.5's top flow. The command, from 19:24 UTC::

    make signoff SIGNOFF_LANE_JOBS=6 SIGNOFF_TOP_JOBS=10 SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record

CI ran beside it at the lowest priority for its first 21 minutes. The lane's layout is trial 7's bit for bit: the same stage slacks (+101.8 ps at placement, +99.6 ps at the tree, +101.1 ps at global route, +99.0 ps routed) and the same 32,197 instances at global route. Sign-off gave::

    SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top's extraction run failed its electrical check on eleven pins' slew at SS (``u_lane_2/bwr_data[46]`` at 0.3638 ns against 0.3059 ns), so ``make signoff`` ran the ECO and built the final top again. The ECO widened eleven nets and routed 92 again. The top's whole sign-off run then found one pin over its limit, which had met it before the ECO::

    FAIL  electrical   11 of 13 items passed, 217 s
            fail slew/func/SS: 1 pins over; worst u_lane_2/bwr_data[48] 0.3269 ns (at most 0.3126)

Its slack check had passed (42 items, worst setup +91.8 ps at SS, ``u_xbar.copy_head[3][18]`` to ``u_drain.read_word[2]``), and the run was stopped at 20:25 after 14 groups, since it could not pass; the own checks did not run in it. A second round of the ECO, run by hand in this build on sign-off's extraction of the first round's layout, widened one net (``net2519``), routed 13 again, and the extraction's electrical check then passed::

    make TOP_ECO=1 TOP_ECO_SIGNOFF=build/signoff/lzd_top-extraction-3 top-eco-again top-final
    signoff run signoff/lzd_top.toml -j 12 --only parasitics,electrical
    PASS  electrical   13 of 13 items passed, 192 s

Commit ``5187814`` makes ``make signoff`` repeat the ECO while the extraction fails. Its clean run, ``signoff-10`` (from 20:45), repeated this run to the first round, but its later rounds never reached the layout: ``make signoff`` runs its sub-makes with ``-j 2``, so each round's final build checked the database before the round had written it and found the layout up to date, and the extraction failed on the same pin three times. That run was stopped at 21:15, before the top's sign-off, and commit ``8649188`` runs the round and the final build as two make calls. Run ``signoff-11`` is the release's build.

Figures of the lane
-------------------

====================================== ============================ ============================
Figure                                 ``signoff-8`` (release 1.5)  ``signoff-9``
====================================== ============================ ============================
Lane setup at SS, hold at FF           +36.5 ps, +16.1 ps           +109.1 ps, +17.0 ps
Lane cells, synthesized and placed     25,764, 29,932               25,764, 29,166
Hold buffers, of which on scan inputs  1,838, 983                   1,082, 233
Lane power, workload                   31.5 mW                      31.6 mW
Lane IR drop                           0.226%                       0.227%
Lane clock skew, insertion at SS       12.9 ps, 187 ps              14.5 ps, 188 ps
====================================== ============================ ============================

The own checks of the lane, run by hand on this build (``make check-endpoints-lane``, ``check-stage-slack-lane``, ``check-wire-cap-lane``):

* Stage slack: PASS. Placement +101.8 ps, tree +99.6, global route +101.1, routed +99.0, against +109.1 ps at sign-off, so every stage gained.
* Wire capacitance: PASS, -0.11% (34.416 pF estimated against 34.456 pF extracted).
* Endpoints: FAIL. 3 of 111 endpoints over 25 ps, 29.1 ps at most, mean 9.2 ps, the same as trial 7 of record ``lane-correlation-1``.

The top of this run placed 70,414 cells (1.31 times its synthesized 53,642), with the top flow of release 1.5 on the new lane's views.
