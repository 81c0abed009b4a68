Run mutants-reading-1
=====================

With no mutant on, the mutants check stopped before any mutant ran. The run ``+test=basic`` failed on the RTL as synthesis reads it, while all twelve bench runs passed on the RTL in Verilator:

.. code-block:: text

    BENCH FAIL output at 828000 ps, cycle 662: lzma_3: tuser is 1 on a stream without error
    BENCH FAIL output at 828000 ps, cycle 662: lzma_3: 224 bytes out, expected 9692

Eleven of the twelve runs failed in the same way on that reading.

Search
------

Each module was read alone by the synthesis frontend (``read_slang`` with the check's options, then ``proc``, ``pmuxtree`` and ``bwmuxmap``) and written back as Verilog. The bench was then built in Verilator with one module, or a group, taken from that reading and the rest from the RTL, and run with ``+test=basic``.

=========================================================================== ==============
Modules taken from the synthesis reading                                    ``basic``
=========================================================================== ==============
``lzd_chunk_parser``, ``lzd_order_arbiter``, ``lzd_xbar``, ``lzd_drain``,   PASS
``lzd_csr``
``lzd_lane``                                                                24 failures
``lzd_copy_unit``, ``lzd_bank``, ``lzd_input_fetch``, each alone            PASS
``lzd_symbol_decoder``                                                      24 failures
``lzd_range_decoder``                                                       PASS
``lzd_prob_table``                                                          24 failures
=========================================================================== ==============

Cause
-----

``lzd_prob_table`` merged a decision's updated probability into the held row with a part-select write at a variable offset, ``merged_row[write_slot * 16 +: 16] = {5'd0, write_prob}``. Synthesis reads this as a mask shifted left by ``write_slot * 16`` and a data term written as a part-select of the 16-bit value at the negated offset:

.. code-block:: verilog

    wire [15:0] _176_ = { 5'h00, write_prob };
    assign _008_ = _176_[$signed(_007_) +: 128];   // _007_ = -(write_slot * 16)

For a slot above 0 this offset is negative. A small test built in Verilator 5.046 gave ``0...0abc`` for ``v[-32 +: 128]`` with ``v = 16'h0abc``, the same as for offset 0. So on that reading the new probability was written into slot 0 of the row and cleared from its own slot, and the decoder lost its place in the stream until it reported an error. The RTL reading places it correctly, which is why only the check's reading failed. No other part-select in ``mutated.v`` has an offset that can be negative: the 16 others without a leading zero bit range from 8 to 64.

Change
------

``lzd_prob_table`` now builds ``merged_row`` slot by slot, taking the new probability where ``write_slot`` equals the slot and the held row elsewhere. The function is unchanged. Synthesis now reads it as eight 16-bit multiplexers, and the bench with ``lzd_prob_table`` from that reading passes ``+test=basic``.

Results
-------

With this change, the mutants check (``signoff run signoff/lzd_top.toml -j 4 --only mutants``) passed its run with no mutant on. All twelve bench runs printed BENCH PASS on the RTL as synthesis reads it, both times each run was made. The check was stopped after 23 of its mutants had run. 18 of them were caught. Mutants 3, 13, 15 and 20 passed every run and were waiting on their proofs, and mutant 22 was still running. So this run gives no verdict on the bars.

On the RTL in Verilator 5.046 (``--binary --timing``, 4 build jobs), the twelve runs of ``tb/runs.txt`` with ``+period_ns=1.25`` all print BENCH PASS. The workload run reports 243557 cycles and the free-profile run reports 330547 cycles.

Nothing else was run. The gate-level runs, equivalence check and coverage were not repeated after this change.
