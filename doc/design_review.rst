Design review
=============

The specification was reviewed before design work, from the requirements and the specification alone, for faults in ordinary operation, at limits, errors and mode changes, and against the budgets. Each finding below comes with the case that fails, and the specification was fixed after the review. A second review of the fixed specification found six more cases (S1 to S6), and their fixes stand in :doc:`specification` and :doc:`the interface specification <interface>`. Later work that changes the architecture is reviewed in the same way and adds its rows here.

A finding is blocking when the design cannot meet its function or goal with it, serious when it gives wrong output, a deadlock or a missed limit in a case that can occur, and minor otherwise. The coverage names a bench run of the top-level testbench, a unit test, ``make model`` for the Murphi models or the CI floorplan check, and :doc:`verification` describes them. A status stays planned until a run shows the result. The statuses come from the runs of 24 December 2026: all twelve runs of the top-level testbench, the unit benches (unit-decoder, unit-lane, unit-top), ``make model`` and the CI floorplan check of the lane pass. R10 is checked on the top's real floorplan in CI and in run ``signoff-clean-1``, and R12 is reported as figures (lane 25,838 synthesized cells, top 53,608) rather than passed. The findings of the implementation (I1 to I8) take their status from the clean sign-off run ``signoff-clean-1``, I9 from run ``signoff-3``, I12 from run ``signoff-4``, the build of release 1.2, and I7, I10, I11, I13, I14 and I16 from run ``signoff-5``, the build of release 1.3, in all of which both levels end in SIGNOFF PASS. I15 takes its status from the trials of record ``unit-regions-1``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 20 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With lc = 3 and chunks that reset the state but not the dictionary, the first literal of chunk k needs the last byte of chunk k-1, and an early match at distance 300 reads chunk k-1 near offset 3,800. Chunk k waits until chunk k-1 has nearly ended, so one lane runs at a time, at about 0.09 byte a cycle against 0.6.
     - Blocking
     - The storage format's encoder writes lc = 0 and takes every copy source from its own chunk or from an earlier chunk at or before the current offset. Throughput is specified on a workload with this profile, and every valid stream still decodes correctly.
     - Bench runs ``workload`` (throughput goal) and ``free_profile`` (an lc = 3 stream without the distance rule decodes correctly and reports its throughput), the cycle model's eight-lane figure in the runs table, and the workload on the synthesized netlists (run ``netlist-workload-1``: 0.673 byte a cycle, the RTL's figures cycle for cycle, 3.4% under the model's 0.696 because a context byte read through the window takes 16 cycles against the model's 11 and the drain empties the last chunks at 3.2 bytes a cycle)
     - Passed
   * - R2
     - An LZMA chunk of 1,638 packed bytes is staged at offsets 2,458 to 4,095. If staging rows advance the single written pointer, the drain sends packed bytes and chunk k+1 copies them. If they do not, the lane's own fetch at offset 2,458 is held for ever.
     - Serious
     - A staged flag gates fetches. A separate output pointer, advanced only by output and uncompressed staging rows and cleared on reuse, gates copies and the drain. Every bank write carries its kind.
     - ``make model`` (message model), and bench run ``chunk_types`` with packed sizes of 4,081 to 4,096 bytes followed by copies into them
     - Passed
   * - R3
     - At offset 1,000 a match of length 200 at distance 100 fetches its last byte and the byte after it first, which are offsets 1,099 and 1,100 of its own output. The read is held, and the copy's writes queue behind it, so the lane deadlocks.
     - Blocking
     - A read of the lane's own bytes that the bank has not reported never goes to the check. Those bytes come from a tail buffer of at least 128 bytes indexed by age, and an overlapping copy takes its last byte and the next one by period.
     - Bench run ``review_cases`` with overlapping copies (distances 1 to 300, lengths 2 to 273, every row phase), and a bench assertion that no held read targets the requester's own chunk
     - Passed
   * - R4
     - A copy read of chunk k-1 is held at the head of the lane's one in-order port. The fetch behind it stops, the 64-byte FIFO empties after about 160 output bytes, and the decoder stops although nothing it needs is missing.
     - Serious
     - Separate read and write channels, and fetch reads queued apart from copy reads at the crossbar input. A held copy read holds only the later copy reads of its lane.
     - ``make model`` (crossbar input pipeline model), and bench run ``review_cases`` with copies into the previous chunk held while the lane keeps fetching
     - Passed
   * - R5
     - Chunk k fails at offset 1,000 with chunks k+1 to k+7 in flight. Its pointer stops, reads of it are held for ever, the drain stops, its slot is never reused and the input stays held.
     - Serious
     - An aborted state in the slot table. The chunk and every younger chunk of its stream are aborted, their held reads released and their lanes freed, and the output packet is closed with tlast and the error flag. The input discard is narrowed by S4.
     - ``make model`` (abort in the message model), and bench run ``errors`` with every format error and chunks in flight behind it, followed by a clean stream that must decode
     - Passed
   * - R6
     - Packet B begins with control byte 0x80 after stream A ended on lane 3, and the chunk decodes with stream A's state and window. The same happens for 0xA0 after 0x01. A tlast before the end byte stages packet B's beats as payload.
     - Serious
     - LZMA2's reset order joins the format errors, and tlast must come with the end byte. The properties, the lane of the last LZMA chunk and the last dictionary reset are kept for each stream.
     - Bench run ``errors`` with each broken order and each tlast mismatch, and bench run ``basic`` with streams back to back
     - Passed
   * - R7
     - At six lanes a slot taken as a w-bit chunk count modulo 12 jumps when the count wraps, because 2\ :sup:`w` is not a multiple of 12. A new chunk then lands on a slot that is still inside its reach.
     - Serious
     - The slot index is counted by itself modulo 2·LANES, tags wrap at a multiple of 2·LANES, and source slots are computed modulo 2·LANES.
     - Unit test ``unit-top`` with the parser at LANES = 6 across a counter wrap (reduced counter width), and a lint-level check that no slot index is reduced from a wider count
     - Passed
   * - R8
     - A 64-byte copy at distance 1,000 inside the lane's own chunk. One 64-bit port carries a read and a write for every 8 bytes, which is 4 bytes a cycle, and the single-port SRAM without write mask needs two word reads and a row write for every 16 bytes, which is 5.3 bytes a cycle.
     - Serious
     - Separate read and write channels at the lane and at the bank, and a bank buffer of the last row read from each SRAM, so a copy inside one slot costs one SRAM read and one SRAM write a row.
     - Bench run ``review_cases``, with an assertion that a long copy inside one slot sustains 8 bytes a cycle without contention, and a check at the output port that 16 beats of such a copy take at most 5/4 of the time of 16 beats of an uncompressed chunk
     - Passed
   * - R9
     - At 2.5:1 a byte carries 3.2 bits. With 30% literal bytes at nine decisions and the rest at about 0.9 bit a decision, a byte needs about 4.3 decisions, which is 12.9 cycles of the 13.3 available before any wait.
     - Serious
     - Direct bits take one cycle, the decision loop has no bubble across symbol fields, and the cycle model measures cycles a byte with eight lanes, the read grants and the ten-cycle read before the lane RTL is final.
     - The cycle model's figure in the runs table, bench run ``workload`` against the throughput goal, and the same run on the netlists (run ``netlist-workload-1``: decisions and direct bits equal the model's on all 40 chunks, and the lanes take 11.39 cycles a byte against the model's 11.15, all of it in context waits)
     - Passed
   * - R10
     - With both halves of the die equally tall, the lower half stacks two lanes and the spine and the upper half only two lanes, so one gap in the upper half is as high as the spine (about 50 um) against channels of at most 12 um.
     - Serious
     - Left of the inner corner the spine straddles the mid-line, and under the notch it lies below the mid-line at half the height.
     - CI floorplan check of the channel widths on the top's floorplan (``ci-top-floorplan``, on the synthesized top and the placed lane's views), and run ``top-final-1``
     - Passed
   * - R11
     - A Murphi model at three lanes and four slots. Chunk 4 reuses chunk 0's slot, but the reuse rule as first written needs chunk 4 itself to complete first, so the model deadlocks or checks another rule.
     - Minor
     - The reuse rule is written with the reach D, and the models run at three lanes, six slots and D = 2, with the cut stated.
     - ``make model``, with its size and what it leaves out in the documents
     - Passed
   * - R12
     - The cell ceilings in the sign-off limits are 52,000 for the lane and 34,000 for the top, twice the estimates of 26,000 and 17,000, so the size check passes a design far larger than planned.
     - Serious as reported
     - No change. The requirements give the cell counts as estimates, not as targets, and synthesis settings alone move a count by half. The size is corrected from the first synthesis, LANES is then set to come nearest 225,000 placed cells, and every run reports placed cells against the estimates.
     - The cell counts in the runs table, from the first synthesis on. Run ``top-final-1``: 29,542 placed cells in a lane and 83,351 at the top, 319,687 in all (without taps, fill and decaps) against the requirements' 225,000. LANES stays at 8, because the workload gives 0.673 byte a cycle at eight lanes and the goal of 0.6 needs all eight (six would give about 237,000 cells and 0.50 byte a cycle)
     - Reported
   * - R13
     - A lane at 52% counted on standard cells alone reads 68% on the usual measure, which sign-off and the flow use.
     - Minor
     - Utilization is the usual measure, standard cells and macros over the core area. The lane grows to about 22,700 um².
     - CI floorplan check, which computes it at the floorplan stage of the lane (52.0%) and of the top (65.5% of the L with the lanes as macros)
     - Passed
   * - R14
     - The kit's simulation model of ``fakeram_256x128`` ORs the write data into the row, so any simulation on it corrupts probability write-back and every reused slot.
     - Minor
     - The project's own SRAM model, named to sign-off for the macro.
     - Bench run ``basic``, seen to fail once on the kit's model and to pass on the project's
     - Passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 20 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - An abort frees a lane while its reads and writes are in flight. A late response reaches the lane's next chunk as its data, and a late write lands in the slot after it was staged for a newer chunk.
     - Serious
     - The lane is reported free only after every read that it issued has returned. A write of an aborted chunk that reaches a restaged slot carries the old tag, and the bank drops it.
     - Bench runs ``errors`` (errors with copy reads and writes in flight) and ``review_cases``
     - Passed
   * - S2
     - A slot is staged for a new chunk while the arbiter still holds the old chunk's row count. The new tag is paired with the old pointer, and a copy read of the new chunk is granted and returns old bytes.
     - Serious
     - Every bank write carries the chunk tag and its kind, and the bank returns the slot's tag with its row count. The arbiter counts the pointer as zero until the returned tag matches.
     - Bench runs ``review_cases`` (a copy into a slot just after its reuse) and ``workload`` (every slot reused many times)
     - Passed
   * - S3
     - A copy spans two slots in different banks, and the less busy bank answers first. Without a tag the lane places the two words in the wrong order.
     - Serious
     - Every read request carries a tag that its response returns, so the lane places words that return out of order from different banks.
     - Unit test ``unit-lane`` (responses out of order) and bench run ``review_cases``
     - Passed
   * - S4
     - A lane finds an error in the last chunk of stream A after the parser has entered the packet of stream B. Discarding input up to tlast then throws away the valid stream B.
     - Serious
     - Every chunk carries its stream number. An error discards input only while the parser is still inside the failed stream's packet.
     - Bench run ``errors``, with a lane error in a stream's last chunk while the next packet is already being read
     - Passed
   * - S5
     - The lane's first fetch overtakes the parser's last staging write on the other channel and reads a row that is not yet in the SRAM, so the chunk decodes stale bytes or fails with a false error.
     - Serious
     - A packed chunk is dispatched only after the bank reports its last staging row in the SRAM.
     - Bench run ``chunk_types`` (short packed chunks dispatched at once) and unit test ``unit-top``
     - Passed
   * - S6
     - An asynchronous reset assertion leaves the synchronizer between clock edges, so registers on short and long paths enter reset one cycle apart while the other domain keeps running, and a transfer between the domains is left half reset.
     - Serious
     - Each reset synchronizer is followed by two ordinary flops, so the assertion is synchronous too. Those cycles count in the minimum reset length.
     - Bench runs ``resets``, ``reset_lengths`` and ``cross_clock``
     - Passed

Findings of the implementation
------------------------------

These came from runs, not from a review, and change the plan. Each needs the same review as the plan before the flow or the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 20 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - I1
     - The top synthesizes to 53,466 cells (13,238 registers), 3.15 times the estimate of 17,000. The crossbar alone is about 33,000 to 37,000 cells, mostly its 64-bit write and response paths and the per-lane copy queues that the copy credit rule needs.
     - Serious
     - The planned size of the top is corrected to about 54,000 synthesized cells, and the sign-off limits' cell figure to twice that, 108,000 (specification, Top size). Narrower response paths, or copy queues shared between lanes, would cut the crossbar, and each changes the plan's crossbar and its ordering rules, so the crossbar keeps its function. The top fits its floorplan and meets timing at this size.
     - ``make top-synth``, the cell count in the runs, and sign-off's size check in run ``signoff-clean-1``
     - Passed
   * - I2
     - The crossbar's logic (about 5,800 um² of cells before scan and repair) does not fit the 60 um spine around the inner corner. Global routing of the top overflows along the crossbar's region and the parser's strip (835% at the tightest gcell, 7.0% of the die above capacity).
     - Blocking
     - The crossbar and the arbiter lose their region and are placed by their connections, and the spine is 120.96 um high left of the inner corner and 60.48 um under the notch, which the global route showed to be needed at about 16 signals per um. The die grows from 713.88 to 774.36 um in height. The specification's Spine height section gives the derivation.
     - Runs ``top-floorplan-1`` (tightest gcell 105%, 0.0% of the die over capacity) and ``top-final-1``
     - Fixed
   * - I3
     - Both sign-off modes held ``scan_en`` by case analysis and the top's flow false-pathed it, so its switch between shift and capture, which reaches every scan flop and clock gate of the eight lanes and the top, was timed nowhere. Once timed, it missed hold by 6.3 ps at FF at nine control registers next to its port, which are clocked later than the registers' mean.
     - Serious
     - The shift mode times ``scan_en`` from its port with the shift budget at the 10 ns tester clock, and capture paths are timed at that period too. The flow starts it at the registers' mean arrival after the tree and repairs its hold. Its setup stays untimed in the flow, because the tester's clock leaves 7.5 ns for it.
     - Sign-off's slack check in the shift mode, runs ``closure-trials-1`` and ``signoff-clean-1``
     - Fixed
   * - I4
     - The top grew from 53,608 synthesized cells to 83,351 placed cells (run ``top-final-1``), 55%, while the lane grew by 14%. Timing-driven placement added about 17,000 buffers and inverters, most on nets of more than 150 um to the far row of lanes and between the crossbar and the arbiter. Hold repair added 6,235 buffers, 2,973 of them on short scan hops between registers of the top's own tree, which spreads over about 180 ps behind its clock gates, and a delay line on ``scan_en`` that the flow asked for from the ideal clock edge.
     - Minor
     - ``scan_en`` starts at the registers' mean arrival (I3), and the layer RC table is fitted to both levels (record ``rc-fit-2``). Hold buffers fell to 3,023 and placed cells to 79,117 (run ``closure-trials-1``). A bound on the top's skew had no effect. The rebuffering to the far lanes stays, since it follows from the floorplan's distances, and the scan hops could be ordered by clock arrival.
     - Run records ``top-cells-1`` and ``closure-trials-1``
     - Open
   * - I5
     - Flat hold across both levels had 6.9 ps, on the top's input ports (run ``top-final-1``). Flat timing counts the port budgets from the mean arrival over all registers, which the lanes, clocked about 18 ps before the top's registers at FF, pull ahead of the top's own mean.
     - Minor
     - The flow gives the core clock's inputs a hold lead of 20 ps over the top's mean arrival. Flat hold is then set inside a lane (16.1 ps).
     - Own check ``check-flat-timing``, runs ``closure-trials-1`` and ``signoff-clean-1``
     - Fixed
   * - I6
     - ctl_clk reached its registers 62.0 ps before the top's mean arrival on clk at FF, against a limit of 62.5 ps (run ``top-final-1``). Its delay chain was balanced at SS only, and its small cells speed up more at FF than clk's loaded trunk, which routing then slows further.
     - Minor
     - The chain is balanced at both corners, with the drift that routing adds at each corner counted (31 ps at SS and 23 ps at FF, measured on ``top-final-1``). ctl_clk then arrives 21.6 ps after clk at SS and 3.6 ps at FF.
     - Own check ``check-clock-levels``, runs ``closure-trials-1`` and ``signoff-clean-1``
     - Fixed
   * - I7
     - At the top, global route's timing differs from sign-off's by more than 25 ps on many of the worst endpoints (39 of 131, up to 46.2 ps, run ``signoff-clean-1``), which misses the specification's correlation target. The split by cause (record ``endpoint-split-1``) found the router moving a third of the long wire to other layer pairs than global route had chosen, and the clock trunks laid on M4 and M5 at global route and on M6 and M7 by the router, which made the clock 10 to 20 ps late at global route.
     - Serious
     - Clock trunks are kept on M6 and M7 and each long signal net on the layer pair of its global route, in both routers (``flow/top/net_layers.tcl``, whose trunk and pair rules now stand in ``flow/net_layers.tcl``). The misses fell to 4 of 117 and the mean difference from 18.2 to 7.2 ps, and the clock's part of each difference to -5.0 to +9.4 ps. The worst endpoint grew to 68.8 ps, on nets spread over all three pairs, which stay free. Further attempts are in record ``correlation-trials-2``.
     - Own check ``check-endpoints-top`` in runs ``signoff-2`` (68.8 ps at most), ``signoff-3``, where the buses' layer plan and the measured layer RC table (I9) brought the largest difference to 46.0 ps but 79 of 114 endpoints over 25 ps, ``signoff-4`` (release 1.2: 11 of 128 over 25 ps, 53.4 ps at most, 12.9 ps mean) and ``signoff-5`` (release 1.3: 32 of 128, 54.5 ps at most, 17.5 ps mean, mostly density and layer on paths that the top's new wire rows left with fewer buffers, on the pending list)
     - Open
   * - I8
     - The probability table's assertion ``read_port_free`` was gated by ``rst_n`` alone, and fired from a random start state in the gate-level runs of the synthesized top, where the lanes run as RTL, before the lane's reset arrived (run ``top-final-1``).
     - Minor
     - The assertion is checked only once a reset has reached the table, as in the symbol decoder. The RTL changed after freeze for this, and the netlist did not change.
     - Sign-off's gate-level check in run ``signoff-clean-1``
     - Fixed
   * - I9
     - The top's interface buses were left to global route's congestion net by net, so the bits of one bus lay on different layer pairs, and a third to a half of the near lanes' bits moved to another pair in the detailed route (record ``bus-layers-1``). The far lanes' bits ran side by side on adjacent M7 tracks over the near lanes, where they were extracted at up to twice their estimate.
     - Minor
     - Each bus is given its layer pair before global route from its length, its section's tracks and its slack (the far lanes M6 and M7 with a free track beside each bit, the near lanes 0, 2 and 6 M4 and M5), as the Routing section of :doc:`floorplan` derives. ``u_lane_1`` and ``u_lane_7`` stay on the rule for other long nets.
     - Own checks ``check-wire-cap-top`` (-1.31%, run ``signoff-3``) and ``check-endpoints-top`` (miss, see I7)
     - Open
   * - I10
     - The lanes' registers are clocked up to 54.0 ps after the top's (``u_lane_3``, run ``signoff-clean-1``), against the clock-level limit of 62.5 ps, and the clock plan gave the figure no target of its own.
     - Minor
     - The top's tree stage estimates each lane's registers (its clock pin's arrival plus the lane's insertion from its timing view) and holds them within 44 ps of the top registers' mean at SS and FF, the limit less the largest change between the tree stage and sign-off in ``signoff-4`` (18.4 ps). The tree builder is asked for each lane's clock pin 15 ps ahead, which it builds as skew (record ``clock-plan-3``), an early lane gets delay buffers on its pin, and a late lane stops the build. Global route and the final report print the lanes' offsets (record ``clock-plan-2``). In ``signoff-5`` the lanes came out at -24.9 to +14.8 ps at SS and -15.7 to +18.5 ps at FF, but ``u_lane_7`` moved by 23.5 ps from the tree stage to sign-off, more than the 18.4 ps that the target allows for, so the target is to be taken again from this build.
     - Own check ``check-clock-levels`` in runs ``signoff-clean-1`` to ``signoff-4``, and in run ``signoff-5`` on the changed tree of release 1.3
     - Fixed
   * - I11
     - The top's port paths were timed in the flow from another reference register than at sign-off. The constraints take the register nearest the mean arrival when they are read, and every later stage reads the constraints that the stage before it wrote. The flow took it right after the tree was built, before the tree's moves, upsizing and delay chain, and kept it to the end: in run ``signoff-3`` it lay 27 ps below the top registers' mean at SS on sign-off's extraction, so the port paths read about 30 ps better in the flow, and the top's stage slack missed its margins at placement, global route and the route (``scan_in`` into ``scan_first_q``, +61.8 ps at sign-off).
     - Serious
     - ``flow/top/port_budgets.tcl`` reads the constraints again on the finished tree before its repair, and in the ECO on sign-off's extraction. Placement counts the tree's variation on port paths (41 ps) into its setup uncertainty. In ``signoff-4`` the flow's reference lies 7.1 ps above the mean at SS and 4.3 ps at FF, and every stage keeps its margin (placement -7.2 ps lost, tree -41.5, global route -13.2, route -18.4). Global route now takes the reference again after its first estimate from the routes, and the final report after reading its extraction (record ``clock-plan-2``).
     - Own check ``check-stage-slack-top``, which passes in run ``signoff-4``
     - Fixed
   * - I12
     - The top's scan ports had the lane's share of the period, 0.65, as their budget in func, where they carry no data and the specification sets no budget. ``scan_in`` into ``scan_first_q`` then set the top's worst path at sign-off (+61.8 ps in run ``signoff-3``), through five hold buffers of about 190 ps at SS that the shift mode needs at its own clock.
     - Minor
     - The scan ports keep the shift mode's quarter of the period in func, 312.5 ps each way, in the constraints and the sign-off configuration, and the integration notes give it. The shift mode's budgets are unchanged.
     - Sign-off's ``sdc`` check and the top's setup in run ``signoff-4``, where no port path is among the worst
     - Fixed
   * - I13
     - ``ctl_clk``'s delay chain stops by drift allowances from the tree stage to sign-off that were measured on run ``top-final-1`` (-31 ps at SS and -23 ps at FF), with the fitted layer RC table. With the measured table the drift is +4.7 ps at SS and +3.8 ps at FF (run ``signoff-4``), so the chain is longer than its rule asks, and ``ctl_clk`` arrives 52.7 ps after ``clk`` at SS (55.6 ps in ``signoff-3``) against the limit of 62.5 ps.
     - Minor
     - The allowances are set to the drift measured on ``signoff-4``, +5 ps at SS and +4 ps at FF, after release 1.2. A trial route of the top from the placed database of ``signoff-4`` put one buffer at the root in place of four, and ``ctl_clk`` arrived -0.6 ps from ``clk`` at SS and -13.8 ps at FF (record ``ctl-drift-1``). Run ``signoff-5``, the clean build of release 1.3, put one buffer at the root.
     - Own check ``check-clock-levels`` in runs ``signoff-3``, ``signoff-4``, the trial ``ctl-drift-1`` and run ``signoff-5``
     - Fixed
   * - I14
     - The top's scan chain is ordered by placement alone, and the top's tree of ``clk`` spreads its leaves over about 180 ps behind the clock gates. Hops between neighbours on different leaves then have their capture flop clocked after their launch flop, and the flow's hold repair pads them: 2,245 hold buffers on scan hops in ``signoff-clean-1`` (record ``top-cells-1``), 2,359 in a build of release 1.2's sources to global route.
     - Minor
     - The chain is stitched again on the fixed tree, before the tree stage's hold repair, by clock arrival at FF instead of placement alone, as the Scan section of :doc:`floorplan` describes: leaf by leaf, each next leaf the nearest one within 25 um whose latest flop is clocked no later than the current flop, else the nearest, with each clock's flops in one run and the new hops buffered to the limits. The first flop behind the lanes, the flop that feeds ``scan_out`` and the set of flops are kept, so the chain's length and inversion do not change. The change was read against the requirements and the plan before the flow took it up, with these conditions: the chain keeps its ends and its flops and takes them from the existing chain, the two clocks' flops stay in one run each, the synchronizers stay out, and the release run shows the chain flushed on the routed netlist, shift-mode timing at both corners and the SLVT share. In run ``signoff-5`` the top's hold buffers fell from 3,600 to 1,397 (those feeding scan inputs from 2,348 to 370), hops between the clocks from 18 to 2 and scan wire from 53 to 26 mm, the chain flushed on the routed netlist, the shift mode passed at SS, TT and FF (+608.2 ps setup, +18.6 ps hold) and the top's SLVT share is 4.7%.
     - Own checks ``check-scan-top`` and ``check-slvt-top``, sign-off's timing of the shift mode at SS and FF, and the hold buffer counts of ``flow/cell_growth.tcl``, in run ``signoff-5``
     - Fixed
   * - I15
     - The regions of the drain, the parser and the control registers hold only their registers, since synthesis names only those after their unit, so about three quarters of their cells are placed outside them. The crossbar and the arbiter have no region, and 9,115 rebuffers sit on nets between the top's own cells (record ``top-cells-1``).
     - Minor
     - Not changed. The floorplan generator can give every unnamed cell to the unit of most of its neighbours and size each region for all of them, as the Spine and units section of :doc:`floorplan` derives from the units' data flow. A fence for the crossbar and the arbiter missed setup by 461 to 609 ps at placement and overflowed global route. Joining the drain's, the parser's and the control registers' logic cut the cells added at placement by 2,800 to 4,100, but congested global route at the parser's region and, with the top's placement wire rows, overflowed it or left 7,405 tracks over (record ``unit-regions-1``). The regions keep their registers alone, and the top's wire rows (I16) cut the rebuffers on nets between top cells instead.
     - Trials ``unit-regions-1`` to global route
     - Open
   * - I16
     - Placement and its repair priced every signal wire of the top at the platform's row (0.0323 kohm/um), while the top's long nets are routed mostly on M6 and M7 (0.0120 and 0.0125 kohm/um). Timing-driven placement added about 17,500 rebuffers and the repair about 4,100 slew and load buffers, most of them on nets of 150 um and more, to the far lanes and between the top's own cells (records ``top-cells-1`` and ``top-cells-2``).
     - Minor
     - The top's placement takes its own signal and clock rows, the length-weighted mean of the measured layer rows over the layer split of its routed nets of 50 um and more in ``signoff-4`` (0.0164 kohm/um and 0.156 fF/um), as the Wire rows at placement section of :doc:`technology` derives. The lane keeps the table's rows, since its own row cost 42 ps at global route on its short nets. With fewer buffers, the far lanes' bus bits ran along the channel between the far and near lanes on spaced M6 and shorted there, so the bus plan now keeps and spaces only the segments that rise over a lane (record ``placement-rc-1``). In run ``signoff-5`` the top places 67,430 cells, 1.26 times its synthesized count (79,358 and 1.48 in ``signoff-4``), with 10,400 rebuffers and 1,604 slew and load buffers. One pin broke the slew limit at SS on the first extraction (0.33 ns against 0.32 ns), which the ECO mended, and every stage kept its slack margin.
     - Sign-off's slew and capacitance limits at SS and the own checks ``check-wire-cap-top`` and ``check-stage-slack-top`` in run ``signoff-5``
     - Fixed

ECO 1 review
------------

ECO 1 changes the programming model for release 1.4. A write of 1 to CONTROL.CLEAR also clears ERROR, in the core cycle in which it clears the counters, as the Registers section of :doc:`the interface specification <interface>` states. The ECO's plan was reviewed in the same way (E1 to E3), and a second review, from the requirements and the changed interface alone, found E4 to E11. The statuses come from run ``signoff-6``, the clean build of release 1.4, in which the ECO's top ends in SIGNOFF PASS (32 checks, its frozen check, goals and both faults among them) and the five own checks of its final layout pass, and from the unit bench ``eco1-unit-csr``. The ECO's trial on the base of run ``signoff-5`` (record ``eco1-trial-1``) gave the same layout. :doc:`flow` and :doc:`verification` describe them. Since release 1.5 the change is part of the RTL: the unit bench is ``tb_csr_clear`` in ``make unit-top-csr``, the bench cases of E2 and E3 run in ``make unit-top-clear`` on a copy of the top's testbench, and the wrong record condition is a fault of the top's sign-off, caught by both in run ``signoff-8``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 20 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - Synthesis of the patched RTL gives 21 cells in the cone of the nine changed error registers, with their reset and hold terms. Copied into the routed top, they leave the routed cone's cells dead, to be removed outside the freeze's exceptions, and they join nets by their synthesis names, so the buffered root of the synchronous reset gets new loads and a route across the top. Goals set from a patch of one or two cells then fail.
     - Serious
     - The logical patch is computed before the layout is touched, as the smallest change of the routed netlist that gives the new function at the changed registers, and it is made as a local edit fed from nets that already drive that logic in the routed database. In run ``signoff-6`` it replaced the NAND2 ``_058382_`` and the AOI21 ``_058383_`` with an AOI22 and an AOI221 that add the counters' clear term, kept their output nets and changed the pins of seven nets. The freeze's except list and the goals are taken from that patch.
     - The ECO's frozen check and goals, and the report of slew, capacitance and timing on the changed nets before routing. In run ``signoff-6`` the freeze held with its two exceptions, with 2 cells added and 2 removed (goals 2 and 2), none resized or moved (goal 0 for moved) and 36 nets rerouted (goal 62)
     - Passed
   * - E2
     - A stream fails in chunk 2 and its last output beat comes about 1,000 cycles later under back-pressure. If ERROR recorded the error when it was found, a CLEAR 200 cycles later would clear both, and ERRORS would then count the stream with ERROR.VALID at 0. The case does not arise in this design, because the drain reports an error to ERROR with the failed stream's last output beat, in the cycle in which ERRORS counts it. The two disagree only when the CLEAR's cycle meets that last beat, where ERROR records the error and the counters do not count the stream.
     - Minor
     - The interface states that a CLEAR separates the figures of one job from those of the next only when it is written while STATUS.BUSY reads 0. Its meeting table gives both cases, a CLEAR in the cycle of a new error and a CLEAR between an error and its last beat.
     - Bench run ``registers`` (a CLEAR between a stream's error and its held last beat) and the CLEAR sweep of bench run ``errors``
     - Passed
   * - E3
     - With ERROR.VALID at 0 before the CLEAR, a design that puts the new clear term in the clear branch only still records a new error of the clearing cycle. It loses the new error only when an older error is held, so a test with VALID at 0 passes on it.
     - Minor
     - The meeting cases run with ERROR.VALID at 0 and again with an older error held, and the wrong record condition is a fault of the ECO's sign-off.
     - Unit bench ``eco1-unit-csr`` and the sweep of bench run ``errors``, both with an older error held, and the mutant as two fault entries of the ECO's sign-off configuration. The unit bench reports "after power-up, new error at CLEAR+0, older error held: ERROR reads 0x00000000, expected 0x80000309" on it, and the ``errors`` run fails at step 8 of its sweep
     - Passed
   * - E4
     - The interface clears ERROR in the same cycle as the counters but does not say which cycle after the write that is. A test cannot aim an error at it, and a driver cannot tell which errors a CLEAR removes.
     - Serious
     - The interface gives the edge: with the port idle and the write's address and data offered together, the third ``clk`` edge after the ``ctl_clk`` edge that first samples them, with the events at that edge and at the one before it. The unit bench measures it from the counters, after power-up and after a longer core reset. The write response's timing against the clear is not stated.
     - Unit bench ``eco1-unit-csr``
     - Fixed
   * - E5
     - A read of ERROR soon after a CLEAR may return ERROR as it was before the clear. That breaks the meeting table's row for a read and a write in one cycle, in which the read returns the value after the write.
     - Serious
     - None yet. No case reads ERROR in or just after the cycle of a CLEAR.
     - Not run
     - Open
   * - E6
     - A rule that ERROR records an error when it is found conflicts with the interface's rule that the older chunk's error is reported when two chunks of one stream fail, since the younger chunk can fail first.
     - Serious
     - The interface now states that ERROR and ERRORS both take a stream's error in the cycle of its last output beat, which follows stream order.
     - Bench run ``registers`` (ERROR reads 0 while the failed stream's last beat is held)
     - Fixed
   * - E7
     - A driver told to write CLEAR at the start of a job may write 0x2 to CONTROL, which also clears ENABLE and stops the engine at the next packet. A driver that reads STATUS.BUSY and then writes CLEAR can race a packet that starts in between.
     - Serious
     - The interface tells the driver to write 0x3 (CLEAR with ENABLE kept at 1) and to poll STATUS.BUSY first. The order of ENABLE and CLEAR within one write, and a packet that starts after BUSY has been read as 0, are not yet specified.
     - Bench run ``registers``, whose CLEARs keep ENABLE at 1. The open cases are not run
     - Open
   * - E8
     - ID reads 0x4C5A4408 in release 1.4 as in release 1.3, so a driver cannot tell a release in which CLEAR clears ERROR from one in which it does not.
     - Minor
     - ID is not changed. The interface states that release 1.3 keeps ERROR across a CLEAR, and :doc:`integration` gives a job start that behaves alike on both releases (read ERROR, write 1 to ERROR.VALID if it is set, then CLEAR).
     - The integration notes' Release 1.4 section
     - Fixed
   * - E9
     - The interface does not say how ERROR and the new CLEAR behave under reset. A control reset during a CLEAR could clear the counters and leave ERROR, and what ERROR does under ``ctl_rst_n`` alone is not stated.
     - Minor
     - A control write that a reset meets is completed or lost whole, as the interface states, so a CLEAR clears the counters and ERROR together or not at all. The interface's Resets section states that ERROR keeps its value under ``ctl_rst_n`` alone and that a CLEAR that the reset meets clears the counters and ERROR together or not at all.
     - Bench run ``cross_clock`` (``ctl_rst_n`` at each of 14 ``clk`` edges of a CLEAR, with an error held)
     - Fixed
   * - E10
     - The integration notes do not list what changes for chip integration from release 1.3 to release 1.4.
     - Minor
     - The integration notes have a Release 1.4 section with the programming model, what stays, the hand-off views that differ and the test patterns.
     - The integration notes' Release 1.4 section
     - Fixed
   * - E11
     - The interface does not say whether a CLEAR clears the whole ERROR word, whether one read returns VALID, SOURCE and CODE of one cycle, or which write strobes a CLEAR needs.
     - Minor
     - The register table names the fields that a CLEAR clears, and strobes are honoured byte by byte, so a CLEAR needs the strobe of byte 0. That a read returns one snapshot of the three fields is not yet specified.
     - Bench run ``registers`` (the whole word after a CLEAR, and ERROR kept by a CLEAR without strobes). The snapshot is not run
     - Open
