.. ===========================================================================
.. design_review.rst : faults found in the plan and how each is covered
.. ===========================================================================

=======================
Design review findings
=======================

1 Findings
==========

The plan was reviewed before design work by readers who had only the requirements and the plan, and who reported faults that they could show with a failing case. A second reading of the plan gave findings 9 to 12, and a reading of the shared reads and the twelve offered fill words gave findings 13 to 19. A reading of the rule that chooses the bank kept free for a fill by the window's need, by a reader who had no part in it, gave findings 21 and 22. Each row gives the failing case, its severity, the fix now in the plan or the interface document, and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - ``rst_n`` falls 500 ps after an edge. ``offs_tready`` is a boundary flop with a synchronous reset, so it stays high to the next edge, the NPU completes a transfer there, and the input register resets on that same edge: one cell is lost and the NPU runs one cell ahead.
     - serious
     - Handshake outputs are disabled from a register before the logic behind them is reset (finding 12 replaced the first fix, an asynchronous gate).
     - Testbench runs ``reset`` (seeds 1 and 2) and ``ring``: each reset asserted at five points inside a cycle and in mid-traffic; no transfer at an edge where the logic is in reset.
   * - 2
     - At synthesis (3,250 + 2,809 + 70 taps) / 11,360 = 54.0%. With 8 to 24% cell growth to routing, a routed slice reaches 56 to 61% and the L would be redrawn.
     - serious
     - Slice sized for 20% growth: 142 by 88 um, box 296 by 310 um; outline fixed from the first routed slice.
     - Floorplan check script on the placed and routed slice at each run.
   * - 3
     - A tap on level-0 row 4B-1, one above the window, has the bank and word of the last row of group B+11; depending on fill timing it reads right data, wrong data, or waits for a fill and then reads wrong data.
     - moderate
     - The tap generator compares each tap's row group with the window base; the scoreboard keeps each slot's group number; such a tap is invalid, reads nothing and sets ``fused_tuser[0]``.
     - Ordering message model with the aliased rows; testbench run ``cases`` (the ``rows`` case) with taps one row above and 44 to 47 rows below the window.
   * - 4
     - 943 - 30 - 90 - 35 - 35 - 10 to 30 leaves 730 to 750 ps, not 850; an 8:1 crossbar in front of an 8x8 multiplier misses that in RVT in all 96 lanes.
     - moderate
     - Budget stated as 740 ps; crossbar registered ahead of the multipliers; latency 20 of 28 cycles.
     - Placed timing at SS within 5% of the period at both levels; latency run.
   * - 5
     - At 32 lanes the 12 taps use all 12 bank slots of a cell; fills (f = 1.31 words a cell) make the banks bind at 1.66 cycles, 11% slower.
     - moderate
     - Bank bound stated as (12 + f)/8; ``LANES`` kept between 16 and 28.
     - Testbench run ``workload`` with fills running, reporting ``cycles_per_cell``, ``lanes`` and ``fill_words_per_cell``.
   * - 6
     - The SRAM view charges 1.345 pJ on each clock edge; adding the requirement's 1.5 mW on top would count 4.35 mW a bank, about 160 mW for 37 SRAMs.
     - moderate
     - No added macro power in the limits; SRAM clocks gated by their chip enables; the project's IR script uses 1.5 mW times each SRAM's access rate.
     - IR script in both modes; sign-off's IR check at both levels.
   * - 7
     - The unit estimates summed to 107,600 cells against about 116,000, and the sizing rule would have moved ``LANES`` to 28.
     - minor
     - Unit table corrected with the boundary registers and control; ``LANES`` set from the first synthesis's count.
     - First-synthesis record in runs/ with cells by unit and the chosen ``LANES``.
   * - 8
     - A lockup latch on the launching phase is opaque only while that phase is high; a top chain continuing into ``u_slice3`` (4 ns later) passes bit k through the open latch, and the chain acts one flop short.
     - moderate
     - Chains stay inside their phase group; a crossing goes only into a phase that lags by 1 or 2 ns.
     - Shift simulation through every chain on the final netlist; the chain script reports every crossing with its phases.
   * - 9
     - With a 30 degree pose and 32 cells a line, line 2 starts in group 0 again after line 1 has walked groups 0 to 4. Releasing a group after the last cell in flight refills it too early; releasing it after the last cell ever is unknowable and stalls the feature stream. No signal moved the window base.
     - serious
     - The offset beat carries ``advance``: the sender promises that no later cell uses the oldest group; the slot is released when that cell retires from the window, after every older cell.
     - Ordering models (release on advance, counted releases); testbench runs ``cases`` and ``random`` with rotated rasters whose lines revisit a group and early advances.
   * - 10
     - The four prior banks hold exactly one raster. A map fill for the next frame finds free cycles and overwrites words that queued cells of the current frame still need, or a new cell is sampled before its prior arrives.
     - serious
     - The prior raster is loading, fresh or used; ``map_tready`` is high only while loading; a frame-start cell that finds it used starts a new load and waits for it; cells wait while it loads.
     - Ordering prior model; testbench runs ``cases`` (frame switch with a new prior) and ``random`` (five frames, the next raster offered early).
   * - 11
     - The host writes the next frame's pose and tables while cells of the current frame are queued; the walker and each slice change tables several cells apart, so one fused beat mixes old and new gate tables, and a pose can be half written.
     - serious
     - Ring writes go to shadow registers; a frame-start cell waits until every older cell has its fused beat and every node has a commit pending; the top commits as the cell leaves the walker and sends the slices a commit in the same cycle.
     - Testbench runs ``cases`` and ``random``, whose model checks every channel of a cell against one configuration; run ``ring`` with writes refused while busy and ``reset`` with a core reset in each point of a commit handshake.
   * - 12
     - Only this block is reset while the NPU runs. With an asynchronous gate, ``offs_tready`` drops 200 ps before an edge, inside the NPU's 380 ps input delay, so NPU registers disagree on whether a transfer happened.
     - serious
     - Reset assertion is synchronized too: handshake outputs are driven low from a ``clk`` register first and the logic is reset one cycle later; the cycles are counted in the minimum reset length.
     - Testbench runs ``reset``: handshake outputs checked to change only just after a rising edge of ``clk``.
   * - 13
     - A tile reset comes while the offered fill words hold the last words of group 5 and the first of group 6. The text dropped only the waiting word's group, so group 6's words would be written after the reset and counted towards the next tile's group 6, which could turn resident with words of the old tile.
     - serious (text only)
     - The tile reset drops every offered word, of whichever group, as the router already does; the core reset's list names the offered words. Residency counts no words, since a group turns resident only when its last word has been taken and none of its words is offered.
     - Testbench run ``tile_reset``: a tile reset swept across a group boundary of a previous tile streamed at full rate, the router's state at each reset counted, and every word of the boundary groups of the next tile read and checked.
   * - 14
     - The number of offered words, when a word's wait starts and whether the router takes words of a group whose slot is still held were not stated. If it did, an overdue word of group 12 could be forced over group 0 while window cells read it.
     - minor (text only)
     - ``FILL_AHEAD`` is in the parameter table. Offered words are defined, a word is taken only once its group is placed in a free slot, and its wait counts from the cycle after it is taken. The overdue bank is stated exactly, one bank a cycle from the oldest word.
     - Testbench runs ``workload`` and ``random``, whose tiles stream past group 12 while window cells still read the oldest groups, every sample checked.
   * - 15
     - The tie-break between two younger cells that can share in one cycle read either as age first or as bank first, and the two readings grant different words on lane group 6.
     - minor (text only)
     - Age first, then the lowest bank among that cell's candidates, as the scheduler orders its candidates.
     - Not checked at the block's ports, where both readings give the same fused beats; the grant bus is not compared with a cycle model.
   * - 16
     - The share rule omitted "issued", so an invalid tap whose row aliases the picked word could take that word and add a wrong pixel.
     - minor (text only)
     - Only a requested tap (issued, weight not 0) can share, and an invalid tap is never shared. The scheduler holds only requested taps, so it never saw the invalid one.
     - Testbench run ``shared_alias``: level 2 taps on rows -1 and 8 that alias words read by an older cell on the same bank in the same cycle, with two older cells holding that bank.
   * - 17
     - The row for a fill write to a slot that window cells read said that only a free slot is filled, while the text also said that a slot is free only after a tile reset, so group 12 could never be written.
     - minor (text only)
     - A slot is free after a tile reset and after its group is released, and the row says so.
     - Testbench runs ``workload`` and ``random``, whose frames advance through more than 12 groups.
   * - 18
     - "Oldest cell first" for taps of different cells on one bank failed where a younger cell shares the older cell's read before the older cell's second tap on that bank.
     - minor (text only)
     - The row names the shared read as the exception.
     - Not checked at the block's ports (same fused beats either way).
   * - 19
     - A weight-0 tap "may be skipped", and the share rule looked at the lowest ungranted tap, so the grants and a cell's finishing cycle depended on the reading.
     - minor (text only)
     - A weight-0 tap requests no bank and is never granted, and its row group is still waited for.
     - Not checked at the block's ports, where only the timing of a fused beat differs.
   * - 20
     - A row group released by advance cells before its last word was written still turned its slot resident when it completed, so the group twelve later never found its slot free and the block stopped with the feature stream held.
     - serious (design)
     - A release frees only a resident slot. A group that completes after its release leaves its slot free.
     - Testbench run ``early_release``: five advance cells that read nothing release groups 0 to 4 before they are filled, then 30 cells read group 12 and above.
   * - 21
     - Due words w2 (bank 1), w1 (bank 4) and w3 (bank 5), oldest first, with bank 1 needed by the head, bank 4 by the second cell and bank 5 by none. Bank 5 is left out for w3, but in that cycle bank 4 has no tap, so w1, the older word, is written and w3 is not. The text said that a word whose bank was left out is written in that cycle if it is still offered, which held only while the left-out word was the oldest due word. The workload runs show 33 to 42 such cycles at seeds 1 to 3.
     - moderate (text only)
     - The oldest offered word on a bank without a granted tap is written, as before, and the text now says that the left-out word is written in that cycle only if no older offered word lies on a bank without a granted tap.
     - ``tb/reserve_probe.sv`` in the workload, ``tile_reset`` and ``random`` runs: in every cycle the left-out bank equals the rule's choice from the state of the cycle before, and a left-out word that stays unwritten has an older word written in its place.
   * - 22
     - The need was an age counted from 0 at the head, so "the youngest need" read as a number meant the head. In the case of finding 21 that reading leaves out bank 1, which the head needs, and the head cannot retire in the next cycle.
     - minor (text only)
     - The text says that a higher need belongs to a younger cell, that a bank no cell requests has a need higher than any cell's, and that the bank with the highest need is left out.
     - ``tb/reserve_probe.sv``, as for finding 21.
   * - 23
     - A ring reset in the window between the top's commit and the slices' (which then came with the frame-start cell's retire, after its first row group was filled) cleared the slices' requests, so the frame ran on the top's new pose and the slices' old tables. A request made after the reset was taken by that retire at whichever slices it had reached, and a host that then waited for every node to read idle stopped at the next frame start. A commit could also copy shadows that the reset was clearing, in the two ``clk`` cycles in which the cleared request was still seen.
     - serious (design)
     - The top decides a frame start's commit for all five nodes and sends it to the slices with its own. A slice commits on it when it has seen its request in the last four ``clk`` cycles, also after a ring reset has withdrawn the request. A ring reset clears the requests two ``ring_clk`` cycles ahead of the shadows, when no commit can follow.
     - Directed runs ``ring_reset_commit`` and ``ring_reset_rerequest``: a ring reset swept across the commit with and without new requests, every fused beat checked against one configuration at every node, and the next frame start reached. ``tb/commit_probe.sv`` checks at every commit that the shadows taken are those present when the request was raised.
