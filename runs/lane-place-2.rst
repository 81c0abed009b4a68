Run lane-place-2
================

The lane from the RTL of a later revision, with ``scan_en`` arriving at the clock edge in the flow. It was made with::

    make -f flow/flow.mk lane-synth lane-place lane-equivalence

Synthesis gave 25,732 cells (6,545 registers and one clock gate), 0.99 times the plan's estimate, with 6.0% SLVT. The core is 164.21 x 145.80 um at 52.0%. The placement repair started from +92.7 ps in the flow's view, so its margin of 60 ps held from the start.

.. code-block:: text

    worst slack max 109.48
    tns max 0.00
    worst slack min 20.81
    u_decoder.position_after_q[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1165.28 1055.79  109.48 (MET)
    u_decoder.u_range.bound[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1164.47 1039.18  125.30 (MET)
    u_copy.second_position[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1167.30 1026.36  140.94 (MET)

The two worst paths start at ``u_decoder.kind_q[3]`` and end in the position counter ``u_decoder.position_after_q``, and the next at ``u_decoder.u_table.prob[0]``, through the multiply into ``u_decoder.u_range.bound``. Of the 243 inputs, 80 reach their register through the port buffer alone, and the deepest pass six cells, the port buffer included: ``dsp_valid`` into ``ready`` at +168.0 ps and ``brsp_ready`` into ``u_bank.queue_fill[0]`` at +210.5 ps. The ready and valid inputs are used before they are registered, which the 437.5 ps inside the lane covers. Outputs leave a register through an inverter and the port buffer.

At the fast corner, with ideal clocks, hold misses by 3.2 ps on one endpoint. Hold is repaired once the clock tree is built, which this run does not reach.

The placed netlist is equal to the RTL, with ``scan_en`` held at 0 and ``scan_out`` left out. The check allowed the values that the RTL leaves open in ``lzd_lane`` (a case default and an array read past its end) and in the copy unit (``head_ready``, ``head_data``).

========================== ================ ================
Figure                     lane-place-1     lane-place-2
========================== ================ ================
Cells                      26,257           25,732
WNS at SS                  +93.3 ps         +109.5 ps
TNS at SS                  0                0
Hold at SS                 +20.7 ps         +20.8 ps
Hold at FF                 not measured     -3.2 ps
SLVT placed                8.3%             4.5%
Utilization placed         53.4%            53.2%
Scan chain                 6,677 flops      6,545 flops
Equivalence                not equal        equal
========================== ================ ================

Not checked: routing, the clock tree, extraction and every stage after placement.
