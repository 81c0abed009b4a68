Piopio-LZD integration
======================

Piopio-LZD is delivered as one hard block, ``lzd_top``, which contains its eight lane partitions and their 48 SRAMs. The accelerator carries four of these engines. Each one takes LZMA2 streams of the storage format on one AXI4-Stream port and returns the decompressed bytes on another, under the control of an AXI4-Lite port. This page tells you what the chip must provide around the block. The ports and registers are specified in :doc:`the interface specification <interface>`, and the design in :doc:`specification`.

Ports
-----

The ports fall into five interfaces, and the interface specification gives every port of each.

======================= ==================================================== =========== ==================================================================
Interface               Ports                                                Clock       Protocol
======================= ==================================================== =========== ==================================================================
Compressed stream       ``s_axis_*``                                         clk         AXI4-Stream, 128 bits, one LZMA2 stream a packet
Decompressed stream     ``m_axis_*``                                         clk         AXI4-Stream, 128 bits, one packet for every input packet, with the error flag on ``m_axis_tuser``
Control                 ``s_axil_*``                                         ctl_clk     AXI4-Lite, 32-bit data and 8-bit address
Clocks and resets       ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``
Scan                    ``scan_en``, ``scan_in``, ``scan_out``               shift
======================= ==================================================== =========== ==================================================================

Every port of an interface has the same budget in both directions, tready included, and the specification gives the budgets with the driver and load that they assume. Your logic and wires outside the block may take up to the budget from the clock edge to the block's pin, or from the block's pin to your register.

Clocks
------

``clk`` runs at 800 MHz. ``ctl_clk`` must be ``clk`` divided by two, taken from the same source and rising with alternate ``clk`` edges. The block times every path between the two clocks as synchronous, so you must balance both trees up to the block's pins. The block's own trees are balanced from there on. The block's ``clk`` pin is placed near the notch's inner corner, where its tree starts.

In the ``shift`` mode both clock ports are driven by the tester's clock at 10 ns (100 MHz).

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are active low. You can assert them asynchronously from any source, because the block releases each one through its own synchronizer. Hold each reset low for at least the minimum length in the Resets section of the interface specification, with both clocks running. Either reset can be asserted alone, and the interface specification says what each does to the other domain and to traffic in flight. During reset no port accepts a transfer.

Keep both resets high while you shift scan data. The synchronizer flops are not in the scan chain, and a reset input acts on them directly.

Scan
----

The block has full scan. Its registers sit on one chain at each level, and at the block's pins you see one chain from ``scan_in`` to ``scan_out``. Drive ``scan_en`` high to shift, which also opens every clock gate, and low in functional operation, where ``scan_out`` is low. The runs table gives the chain length.

Placement
---------

The block's die is a bounding box of 540.216 by 774.36 um, the outline at RTL freeze. The upper-right quarter, 270.108 by 387.18 um, is kept for the DMA engine. The block has a hard placement blockage and routing blockages on every layer over that quarter, and no cell, pin, wire or supply strap of the block enters it. Note that the quarter still lies inside the block's outline in the abstract view, so your floorplan must let the DMA engine overlap the block there.

========================= =======================================
Pins                      Edge
========================= =======================================
Compressed stream         The notch's left edge
Decompressed stream       The notch's bottom edge
AXI4-Lite                 The die's left edge
``clk``                   Near the notch's inner corner
========================= =======================================

Both streams face the DMA engine across the notch. The LEF view gives the positions of the other pins.

The block routes its signals on M1 to M7 and carries its power grid on M7, M8 and M9, so it leaves no layer free for chip routing over it. The grid is fed from the bump array on M9, which sign-off takes as the supply sources. The block's static IR-drop limit of 3% a rail is measured from the bumps, so the drop in the package and bumps comes on top of it. Your bump map must supply at least the bumps that the block's sign-off assumes.

Hand-off views
--------------

=============== ================================================================== =================================
View            Content                                                            Corners and modes
=============== ================================================================== =================================
GDS             The block's layout, merged with the lanes and the SRAMs
LEF             The abstract: outline, pins and blockages
Liberty         The block's timing model                                           The slow and the fast corner
Netlist         Verilog of the top and the lane
SPEF            Parasitics of each level                                           Slow and fast
SDC             The block's constraints                                            ``func`` and ``shift``
=============== ================================================================== =================================

Timing through the SRAMs rests on the kit's abstract, typical-only SRAM model, so the Liberty view is an estimate on those paths at both corners. The specification gives the corners.

``make views`` builds the views from the routed databases. ``make signoff`` rebuilds every level from a clean checkout to GDS and runs sign-off and the project's own checks. Both targets are planned and have not yet been run. Before you take the views, check the table of targets in the README, which says whether the block is signed off.

Limits of the block
-------------------

The engine is specified to yield at least 0.6 output byte a cycle, or 480 MB/s at 800 MHz, on a 2.5:1 workload that follows the storage format's profile for parallel decoding. At six lanes the goal is 0.45 byte a cycle. The bench's workload run measures the figure, and the runs table gives it. The profile asks the encoder for three things:

* every chunk is written with lc = 0, with lc + lp of at most 3
* every copy source lies in its own chunk or in an earlier chunk at or before the current offset
* a chunk whose output could overwrite packed bytes that the lane has not yet read is written uncompressed

A stream outside the profile still decodes correctly, but slower, and the runs table gives the throughput of an lc = 3 stream. A stream that breaks the in-place rule and is not written uncompressed ends with the error IN_PLACE. Every stream must also meet the format limits that the interface specification lists (chunks of 4,096 bytes except the last, a dictionary of at most 16 KiB, lc + lp of at most 3), or it ends with the matching format error.

Back-pressure on the decompressed stream holds the drain. A long stall fills every slot of the window and then stops the compressed stream.
