Run rtl-check-1
===============

The sign-off RTL check of run ``lane-final-2`` failed on 12 registers that synthesis had kept under their own names. The cause was the declaration of the symbol decoder's emit flags as an unpacked array of single bits. With the flags packed, the lane was rebuilt and the check passed. It was made with::

    make unit-decoder unit-lane
    make lane-final FLOW_THREADS=4
    signoff run signoff/lzd_lane.toml --only rtl,equiv -j 4 --out build/signoff/lane_rtl

Cause
-----

Stage B of the decoder keeps one emit flag for each outcome of the next decision (``next_emit_q``), and stage C selects one by the decided bit. Synthesis names the register of outcome i ``u_decoder.next_emit_q[i]``. The check reads the RTL with Yosys and slang, which turn the whole assignment ``next_emit_q <= candidate_emit`` into one 2-bit word with element 0 as its top bit. Registers are paired by name, so the check compared the netlist's outcome 0 with the RTL's outcome 1, and the other way round. Reading the RTL as the check's own scripts do shows the crossing:

.. code-block:: text

    cell $dff $flatten\u_decoder.$driver$next_emit_q[0]
      connect \Q \u_decoder.next_emit_q [1]
    cell $dff $flatten\u_decoder.$driver$next_emit_q[1]
      connect \Q \u_decoder.next_emit_q [0]

The two flags differ for a short rep, where only outcome 0 emits, so both failed. So did every register that loads from the selected flag: ``cmd_valid``, ``cmd_kind`` (``command_kind`` in the lane) and ``outstanding_q``. The copy queue's bit 32 stores ``cmd_kind[0]`` and cleared with the same change, but the check's files don't show why it failed while bit 33, which stores ``cmd_kind[1]``, did not. The points file of ``lane-final-2`` held these lines, besides 1,021 undecided registers:

.. code-block:: text

    differs registers u_copy.queue_entry[0][32]
    differs registers u_copy.queue_entry[1][32]
    differs registers u_copy.queue_entry[2][32]
    differs registers u_copy.queue_entry[3][32]
    differs registers u_decoder.cmd_valid
    differs registers u_decoder.next_emit_q[0]
    differs registers u_decoder.next_emit_q[1]
    differs registers u_decoder.outstanding_q[0]
    differs registers u_decoder.outstanding_q[1]
    differs registers u_decoder.outstanding_q[2]
    differs registers u_decoder.outstanding_q[3]
    differs registers command_kind

The arrays of wider words in the same stage (``next_index_q``, ``next_go_q``, ``next_error_q``) have two indexes in their register names, and they were paired correctly. The bank's arrays of single bits are written one element at a time and are read as separate words. The lane's RTL, read the same way, holds no other register whose element and bit numbers differ.

Fix
---

``next_emit_q`` and ``candidate_emit`` are declared ``logic [1:0]``, so bit i is outcome i in both readings. Every use indexes them by outcome or assigns them whole, so the function is unchanged. No port, no other unit and no synthesis setting changed, and no register is listed under ``[[retimed]]``.

=========================================== ================================ ================================
Figure                                      lane-final-2                     rtl-check-1
=========================================== ================================ ================================
``rtl`` check                               fail, 5 of 6 items               pass, 7 of 7 items
Registers whose next state differs          12 of 6,548                      0 of 6,548
Registers proved                            not reported                     6,521 of 6,548
Undecided registers                         1,021                            27
RTL registers without a partner             8                                8
``equiv`` check                             pass, 6,545 registers            pass, 6,545 registers
Time of the ``rtl`` check                   312 s                            155 s
Synthesized cells                           25,732                           25,869
=========================================== ================================ ================================

The check's 64 random runs of 20,000 cycles found no difference after the change, and it reported no random runs before it. The 27 undecided registers that rest on those runs are 25 bits of ``u_decoder.u_range.bound``, the product of the 21x11 multiply, and bit 0 of both ``next_error_q`` entries. The 8 registers without a partner are ``u_copy.previous_word[7:0]``, which the copy funnel never selects and synthesis removes.

Both unit benches passed after the change (``tb_decoder: PASS``, and ``tb_bank``, ``tb_copy_unit`` and ``tb_lane`` each ``PASS``). They were not run before it.

Not checked
-----------

Only the ``rtl`` and ``equiv`` checks were run on the rebuilt lane. Its timing, layout, decks and the function group were not signed off again, so ``lane-final-2`` stays the lane's last full sign-off run.
