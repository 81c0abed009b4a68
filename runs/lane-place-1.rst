Run lane-place-1
================

The first run of the full lane, from the RTL as it stood when ``rtl/lzd_lane.sv`` first synthesized, through placement. It was made with::

    make -f flow/flow.mk lane-place lane-equivalence

Synthesis gave 26,257 cells (6,677 registers and one clock gate), 1.01 times the plan's estimate, with 4.3% SLVT. The floorplan generator sized the core at 164.70 x 146.34 um for 52.0% utilization. Placement met the period with room:

.. code-block:: text

    worst slack max 93.26
    tns max 0.00
    u_decoder.u_range.bound[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1165.49 1072.23   93.26 (MET)
    u_copy.second_pending$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1173.74 1075.97   97.77 (MET)

The worst path runs from the probability register ``u_decoder.u_table.prob[0]`` through the 21 x 11 multiply into ``u_decoder.u_range.bound[31]``, 27 cells deep.

Scan enable
-----------

Before the placement repair, the flow's view of timing was worse than sign-off's: its worst endpoints were the scan enable pins (``u_bank.buffer_data[0][111]/SE``), at +27.9 ps with 209 endpoints under the 60 ps margin. The flow times ``scan_en`` with the case analysis released, and the port took the late budget of 812.5 ps before its tree to 6,677 flops. The repair then resized 13,153 cells, 8,624 of them to another threshold, and added 1,085 buffers, mostly for an enable that sign-off never times, since both modes hold it constant.

The fix lets ``scan_en`` arrive at the clock edge in the flow (``flow/hooks/scan_free.tcl``). Run ``lane-place-2`` shows the result.

Equivalence
-----------

The equivalence check of the placed netlist against the RTL failed, with a difference at ``hwr_data[10]``. The same check of the synthesized netlist failed too, at ``hwr_valid``, after 7 minutes, also once values that the RTL leaves open were allowed to take any value. A check that resets both designs first ran out of its 20 minutes without an answer. Each unit checked alone was equal, and after the next synthesis, from RTL that had changed in the copy unit, the bank and the decoders, the whole lane was equal in 19 s. The cause of the first failure was not found. Since then the check allows open values of the RTL by default, naming them.

========================== ============== ==============
Figure                     Before repair  Placed
========================== ============== ==============
WNS in the flow's view     +27.9 ps       +90.4 ps
WNS at sign-off's func     not measured   +93.3 ps
Hold at SS                 not measured   +20.7 ps
Utilization                52.0%          53.4%
========================== ============== ==============

Not checked: hold at the fast corner, and any stage after placement.
