Global-route records keyed on content, run content-key-1
========================================================

The correlation checks run a global-route session and keep its record and SPEF for the next check. The session ran again only when an input file was newer than the record. A build folder that is restored from elsewhere keeps its files' dates, so a record could be reused after an input's content had changed, and the endpoint split had the same rule for its own session.

Fix
---

``checks/global_route.py`` now computes a SHA-256 digest over the content of every input file (the database, the layer RC script, the SDC, the Liberty files and the session script), the environment values that it passes to the session and the session command. The digest is written to ``global_route.key`` beside the record once the session has ended well, and the session runs again when the stored digest differs or is absent. A record that does not end in its ``done`` line is still run again. ``checks/endpoint_split.py`` keys its session in the same way, in ``split.key``, and so does ``checks/flat_timing.py`` for each mode and corner of the flat timing and clock-level checks (``func_slow.key`` and the like). The checks' output lines are unchanged.

Rerun on content with an old date
---------------------------------

The demonstration ran in a scratch folder on the lane's ``5_1_grt.odb`` (read only) with the lane's command line of ``check-wire-cap-lane``, ``--judge record`` and a copy of ``setRC.tcl`` (``cp -p``) as ``--rc``. After the second run, the M4 capacitance in the copy was changed from 0.158491 to 0.178491 and the copy's date was set back with ``touch -r`` to that of the build's ``setRC.tcl`` (2026-12-24 23:15:00)::

    == run 1: new code, no record
    global route: estimating 5_1_grt.odb from its global route, log .../global_route_lane/global_route.log
    global route: record .../global_route_lane/global_route.tsv
    == run 2: new code, nothing changed
    global route: record .../global_route_lane/global_route.tsv
    == run 3: previous code (file dates), content changed, date not
    global route: record .../global_route_lane/global_route.tsv
    == run 4: new code (content key), content changed, date not
    global route: estimating 5_1_grt.odb from its global route, log .../global_route_lane/global_route.log
    global route: record .../global_route_lane/global_route.tsv
    == run 5: new code, nothing changed since run 4
    global route: record .../global_route_lane/global_route.tsv

The previous code kept the record of the old RC (worst slack 43.99 ps). The new code ran the session once and recorded the new one (42.03 ps), then reused it. A changed session command (``-threads 2``) and a record cut short by its last line each made it run again.

=============================================== ================== ==================
Case                                            File dates         Content key
=============================================== ================== ==================
Nothing changed                                 Reused             Reused
RC content changed, date kept                   Reused (stale)     Run again
Session command changed                         Reused             Run again
Record without its ``done`` line                Run again          Run again
=============================================== ================== ==================

The endpoint split was run three times with ``make -f checks/checks.mk split-endpoints-top`` and a copy of ``setRC.tcl`` as ``CHECK_RC``. The second run reused both sessions. The third followed the same change of M4 under the old date, and both the global-route session and the split's session ran again (118 endpoints against 117 before).

Unchecked
---------

Only the files named on the command line and the session script are in the digest. A file that the SDC or the RC script sources (the sign-off SDC helper), and the program behind the session command, are not, so a change there still needs the record to be removed by hand. The previous code was run only on the changed RC. Its rows for a changed command and a cut record follow from its rule and were not run.
