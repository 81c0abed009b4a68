Runs
====

Each row is one run of the lane that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in the func mode, with the sign-off SDC, ideal clocks and parasitics estimated from the placement. Area is the core and the placed cells with the SRAMs.

=================== ============ ========== ========= ====================== ========== ======= ===================================
Run                 Stage        WNS (ps)   TNS (ps)  Hold (ps)              Overflow   DRC     Area (um2)
=================== ============ ========== ========= ====================== ========== ======= ===================================
``lane-place-1``    Placement    +93.3      0         +20.7 SS               0.099      not run 24,102 core, 12,845 placed (53.4%)
``lane-place-2``    Placement    +109.5     0         +20.8 SS, -3.2 FF      0.099      not run 23,942 core, 12,736 placed (53.2%)
=================== ============ ========== ========= ====================== ========== ======= ===================================

Overflow is that of the final global placement. Nothing has been routed, so there is no router overflow or DRC count yet.
