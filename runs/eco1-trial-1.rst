ECO 1 trial on release 1.3's layout, run eco1-trial-1
=====================================================

ECO 1 makes a write of CONTROL.CLEAR clear ERROR as well (interface specification, Registers). It was first run on the build of run ``signoff-5``, the layouts of release 1.3, before the clean run of release 1.4. The base was not rebuilt, and ``rtl/``, ``tb/``, ``constraints/``, ``flow/``, ``kit/``, ``tools/`` and the base's sign-off configurations are those of commit ``f690fb3``, apart from the reporting scripts::

    $ git diff --stat f690fb3 -- rtl tb constraints flow kit tools signoff/lzd_lane.toml signoff/lzd_top.toml
     flow/cell_growth.tcl | 34 ++--------------------------------
     flow/cell_kinds.tcl  | 35 +++++++++++++++++++++++++++++++++++
     flow/top_power.tcl   | 33 ++-------------------------------
     3 files changed, 39 insertions(+), 63 deletions(-)

The stages ran one at a time with ``make eco1-sources``, ``eco1-synth``, ``eco1-patch``, ``eco1-layout`` and ``eco1-final`` (the base's files named to make as old with ``-o``), then sign-off and the own checks of the ECO's top. The layout stage then wrote its database as ``6_1_fill.odb``, which it now writes as ``6_0_eco.odb``, and nothing else of it changed before the clean run.

Logical patch
-------------

Synthesis of the patched top gives 53,650 cells (53,471 for the base). The patch compares the routed netlist with the new one at every register input, macro input and output port, on 2,048 random words a start point::

    logical patch: 15388 endpoints compared, 9 differ
    logical patch: 64 cone nets, 50 pool signals
    logical patch: 5 patch(es) of 2 cell(s) found
    logical patch: 2 new cell(s), 2 replaced, 9 endpoints reached (0 unchanged and checked)
    logical patch: the synthesized cone of the changed endpoints holds 21 cells, the routed one 64
    logical patch: net _018246_ (NAND2xp5_ASAP7_75t_R _058382_, replaced) from AOI22xp5_ASAP7_75t_R, 1 load(s) moved
    logical patch: net _018247_ (AOI21xp5_ASAP7_75t_R _058383_, replaced) from AOI221xp5_ASAP7_75t_R, 3 load(s) moved

The nine endpoints are the inputs of ``u_csr.error_valid_q``, ``error_source_q[3:0]`` and ``error_code_q[3:0]``. Synthesis had folded the clear term of ERROR into two gates, a NAND2 for the clear branch and an AOI21 for the record condition, so no single net carries it and a patch at one point does not exist. Each new cell keeps its old cell's inputs and adds the counters' clear term from ``_012960_`` and ``_018613_``. Run on the base's own synthesized netlist in place of the new one, the script stops with ``no endpoint differs``.

Layout
------

::

    eco: eco1_1 AOI22xp5_ASAP7_75t_R replaces _058382_ NAND2xp5_ASAP7_75t_R on _018246_
    eco: eco1_2 AOI221xp5_ASAP7_75t_R replaces _058383_ AOI21xp5_ASAP7_75t_R on _018247_
    eco: eco1_1 placed at 11.772 370.98
    eco: eco1_2 placed at 10.854 372.06
    eco: 7 nets changed: _012955_ _012958_ _012960_ _017284_ _018246_ _018247_ _018613_
    eco: antenna round 1, 0 net(s) over the ratio

The largest displacement was 1.0 um. On placement's estimate the paths through the new cells had +840.7 and +787.3 ps of setup slack and +71.1 and +58.7 ps of hold slack, and every input of the seven nets was far inside its slew limit (``_066122_/B2``, 59.8 ps against 320 ps). The router had 3 violations after its first pass and none after its second. With a patch that names the wrong master for ``_058382_``, the stage stops with ``eco: the driver of _018246_ is not NAND2xp5_ASAP7_75t_L _058382_``.

Sign-off
--------

``signoff run signoff/lzd_top_eco1.toml -j 12 --record`` ended in SIGNOFF FAIL with 31 checks passed and one failed::

    PASS  frozen       6 of 6 items passed, 255 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR faults       1 of 2 items passed, 107 s
            error record_condition_unit: the command prints 'older error held: ERROR reads 0x00000000' without the fault too

The fault entry of the unit bench looked for a progress line that the passing run prints as well. It now looks for the failure line (``..., expected 0x80000309``), and ``--only faults`` then passed 2 of 2. The figures that ``--record`` wrote were not committed, since the release run records its own. The frozen check reported 0 changes of pins, pin order, outline, placement and clock tree, with ``placement: frozen.except allows 2 changes``, and the figures below.

The first version of the bench's case of a CLEAR between a stream's error and its last output beat expected ERROR to hold the error before that beat, and it failed. The drain reports an error to ERROR with the failed stream's last output beat, in the same cycle as ERRORS counts it, so the interface now says so and the case expects the error and the count after the last beat. A patch that no longer applies stops ``eco1-sources`` (``1 out of 1 hunk FAILED``, ``eco1: rtl.patch does not apply``).

Before and after
----------------

The table was written by ``eco/before_after.py`` from the two sign-off reports. The flat figures come from ``eco1-own-checks``, which passed all five checks (scan shift with 65,627 bits after exactly 65,563 cycles, four-state, flat timing, clock levels, SLVT share 4.7%).

====================== ================ ================
Figure                 signoff-5        ECO trial
====================== ================ ================
Cells added            0                2
Cells removed          0                2
Cells resized          0                0
Cells moved            0                0
Nets rerouted          0                36
Placed cells           67,430           67,430
Setup slack, func, SS  +101.3 ps        +101.3 ps
Hold slack, func, SS   +48.9 ps         +48.9 ps
Setup slack, func, FF  +361.6 ps        +361.6 ps
Hold slack, func, FF   +18.6 ps         +18.6 ps
Setup slack, shift, SS +608.2 ps        +608.2 ps
Hold slack, shift, SS  +48.9 ps         +48.9 ps
Setup slack, shift, FF +612.9 ps        +612.9 ps
Hold slack, shift, FF  +18.6 ps         +18.6 ps
Flat setup and hold    +103.8, +17.0 ps +103.8, +17.0 ps
IR drop                1.273 %          1.273 %
DRC violations         0                0
Router violations      0                0
Power on the workload  269.500 mW       269.500 mW
Cell area              9,427.87 um2     9,427.92 um2
Wire length            1,430,257 um     1,430,310 um
Vias                   902,205          902,242
====================== ================ ================

The goals of the ECO (2 cells added, 2 removed, none moved, 62 nets rerouted) come from the logical patch, as the sign-off configuration derives them. The router moved 29 nets besides the seven of the patch. The DRC deck ran on its sampled windows (858 of 4,290), as for the base.
