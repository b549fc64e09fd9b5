.. ===========================================================================
.. ordering.rst : model checking of the tile buffer ordering rules
.. ===========================================================================

====================================
Ratsnake-BGS tile buffer ordering
====================================

1 Models
========

The tile buffer is the block's memory protocol. The fill router places row groups in twelve group slots and writes their words in any order, the tap generator checks each tap against the window base, the scheduler admits cells whose groups are resident and grants their taps bank by bank, sharing a read between cells on one word, and an advance cell's retire releases the oldest group. These rules (Ratsnake-BGS interface, sections 5.2 to 5.6) are checked by three Murphi models, which rumur explores exhaustively at the smallest size at which the requests collide. The models live in ``model/murphi`` and are run from there by ``make model``.

The models and what each contains are listed below.

.. table:: Models

   ========================  ======================================================================================
   Model                     Contents
   ========================  ======================================================================================
   ``ordering_messages.m``   messages between the fill router, the tap generator, window admission, grants and release, with the offered fill words, the advance flag, the aliased rows and the tile reset at a frame start
   ``ordering_pipeline.m``   the scheduler and the fill router cycle by cycle as the RTL builds them: tap generator register, scoreboard and its registered resident view, window, per-bank picks, lane cap, shared reads, offered fill words with their waits and the bank left out for them, in-order entry and retire, release
   ``ordering_prior.m``      the prior raster's loading, fresh and used states, the map stream and the frame-start wait
   ========================  ======================================================================================

``make model`` runs the pipeline model twice, as ``ordering_pipeline`` with one lane group and as ``ordering_pipeline_shared`` with two (section 2). A model fails on any of the errors below, and also when one of its cover statements is never reached, so that every collision it claims to check is seen to happen.

.. table:: Checked properties

   ===========  ==================================================================================================
   Property     Failing condition
   ===========  ==================================================================================================
   Messages     a claim, fill word, completion, release, read or tile reset reaches a state that does not expect it
   Ownership    the fill router claims a slot that is not free or that a window cell reads; a fill word goes into a slot that is not filling its group; a tap reads a slot that does not hold its group as resident; a fill write and a tap read meet on one bank in one cycle; a release comes while a cell still reads the released group; a map word is taken while a cell past the walker still needs the previous raster
   Residency    a group turns resident before every one of its words is written; a group released before it completes turns resident
   Grants       a tap is granted twice; a cell retires with an ungranted tap; an offered word on the left-out bank is not written while no older word is
   Data         a read, shared or not, returns a word other than the one written for the tap's group from its own frame's tile; a prior read returns another frame's raster or a word never loaded
   Order        a release other than of the oldest unreleased group; a feature or map word out of stream order; a tile taken for another frame; a window out of age order
   Deadlock     a state with no move that changes it
   Liveness     a reachable state from which no state without cells in flight can be reached
   ===========  ==================================================================================================

2 Sizes
=======

Each model is cut to the sizes below. Every size keeps at least one collision of each kind: two groups in the window and one refill group ahead, so that the row above the window and the row below it share a slot; two words a group, so that a slot can be partly filled and its words written in either order; two cells with two taps, so that taps of one cell and of two cells meet on a bank and on a word.

.. table:: Design and model sizes

   =============================  ===========  ==========  ==============  ==============  =======
   Size                           Design       Messages    Pipeline        Pipeline,       Prior
                                                                           shared
   =============================  ===========  ==========  ==============  ==============  =======
   Group slots                    12           3           3               3
   Row groups in the window       8            2           2               2
   Words a group                  168          2           2               2
   Banks                          8            2           2               2
   Cells in the window            4            2           2               2
   Taps a cell                    12           2           2               2
   Lane groups                    7                        1               2
   Offered fill words             12           2           3               3
   Cycles before a word is due    8                        8               8
   Row groups a tile              256          5           unbounded       unbounded
   Words a prior raster           1,024                                                    2
   =============================  ===========  ==========  ==============  ==============  =======

Word ``w`` of a group lies in bank ``w``, so the bank of a tap also names its word. The pipeline model keeps group numbers relative to the oldest unreleased group and renumbers them at each release, so it covers an endless walk without frames.

The cuts leave out the cases below. Where a case is left out, the models say nothing about it.

- With one word of a group in each bank, two taps on one bank and one group are always on one word. Taps of two cells on one bank and one group but on different words, which the design has, are not modelled. They meet as taps of two groups on one bank do, which the models cover, but the address compare that keeps them from sharing a read is not checked here.
- With two banks, a pick can be capped only when there are fewer lane groups than banks, and a read can be shared only when the picks leave a lane group free. The pipeline is therefore run with one lane group, where the cap acts and no read is shared, and with two, where reads are shared and the cap never acts. In the design a shared tap needs a free lane group, so it is granted only in a cycle in which every pick is granted, and the cap and a shared read never act in one cycle. Each cycle of the design is therefore one of the two kinds, and each kind is checked from every reachable state of its model. A run that mixes capped and shared cycles is not explored.
- With two window cells, only one younger cell can share a read, so the choice between two candidates (the oldest cell, then its lowest bank) is not reached. Its cover is met trivially at this size. A shared pipeline with three window cells reaches it and is run outside ``make model`` (section 8).
- With one lane group, a tap reads one of the two banks in a cycle and the oldest word on the other bank is written, so two due words on different banks never meet, and the choice of the left-out bank by the window's requests is reached only in the shared pipeline. Its cover is met trivially with one lane group.
- Three offered words already hold a whole group of two words and the first word of the next, which is the most that the hold on a group's last word allows (section 4). The design's twelve offered words never hold a whole group of 168, so the model reaches every order of writes that the design can reach between two groups.
- The model's cells have two taps, so at most two taps of a cell lie on one bank. In the design three can, one of each level. The head's completion rule counts any two taps on one bank, so the third adds no new case.

3 Message model
===============

The message model interleaves its agents freely: the offset sender, the walker and tap generator, window admission, grants, retire and release, the feature sender, the fill router and its offered words. Each agent's step is one rule, and each message is handled by a procedure that raises an error when the receiving state does not expect it. The table lists the messages and the states that accept them.

.. table:: Messages

   =======================  ==========================  ====================================================================
   Message                  From, to                    Accepted when
   =======================  ==========================  ====================================================================
   Claim of group G         fill router, scoreboard     slot ``G mod 12`` is free and no window cell reads it
   Fill word of group G     offered word, bank          the slot is filling with G and no window cell reads it
   Completion of group G    fill router, scoreboard     the slot is filling with G, its last word has been taken and none of its words is offered; it becomes resident, or free if G has been released
   Release of group B       retire, scoreboard          B is the oldest unreleased group; its slot becomes free if it holds B as resident
   Read of group G          grant, bank                 the slot is resident with G; the word carries G and the current tile
   Tile reset               frame start, all            no cell is in the window
   First word of a tile     feature sender, router      the router waits for it; the tile is the current frame's
   =======================  ==========================  ====================================================================

Each cell draws its taps when it leaves the walker, as a row offset of -1 to +2 groups from the base (or a column outside the tile) and a bank, and the tap generator applies the window check of the interface, section 4.3. Offsets -1 and +2 are the aliased rows above and below the window, whose groups share the slot of group ``B - 1``. The window check makes them invalid, so they issue no tap, and the word that the design forms for them (interface, section 5.1) is not modelled. Memory words carry the group and the tile they were written from. A tile reset marks every word stale, since no word written before the reset may be read after it, and drops every offered word. Frame and tile numbers count from the frame that the current tile serves, so they stay within three values.

The router takes the words of a claimed group in stream order into two offered places, and any offered word may be written next. The last word of a group is taken only when no word of an earlier group is offered. The model grants all taps of one cell in one step. Nothing is lost, since a fill word that could land between two reads of one cell would already be an ownership error, and a read shared by two cells is two reads of one unchanged word. The model leaves out bank conflicts and cycle timing (the pipeline model covers them), the prior, the register ring, the core reset, the output buffer (a retired cell counts as done) and the error flag ``fused_tuser[0]``.

4 Pipeline model
================

The pipeline model has two rules. The clock rule is one clock cycle, chosen with whether a feature word is offered and whether the prior sampler lets the head retire. The send rule loads the offset sender's cell into the empty tap generator register, which stands for a load at the edge before. Every unit computes from the registers of the cycle and all of them load at the edge. The steps of one cycle follow.

.. table:: One cycle of the pipeline model

   ====  ==============================================================================================================
   Step  Action
   ====  ==============================================================================================================
   1     The bank chosen in the cycle before is left out of the picks and the lane cap. It was chosen among the offered words that had then waited 7 cycles or more: the word whose bank's oldest requesting window cell was youngest, a bank without requests counting as youngest, and the oldest such word among equals.
   2     Every other bank picks the oldest window cell with an ungranted tap on it, and that cell's lowest tap on the bank.
   3     Picks are taken by cell age, then bank number, up to the lane groups. Each taken pick reads its bank.
   4     If the picks leave a lane group free, the oldest younger cell whose lowest ungranted tap on a picked bank is on the pick's word takes that word, at its lowest such bank. One tap a cycle is shared.
   5     The oldest offered word whose bank has no tap granted is written.
   6     The head retires if the prior sampler allows it and, at the start of the cycle, no bank held two of its taps, none of its taps was on the left-out bank and its banks fitted the lane groups. An advance cell's retire releases its base group.
   7     The tap generator's cell enters the window if every group its taps address was resident in the scheduler's view and an entry was free, or the window was full and its head retires.
   8     The closing group completes when none of its words is offered. It turns resident, or free if it was released before or in this cycle.
   9     A release frees the oldest group's slot if that slot was resident at the start of the cycle.
   10    The router places its next group in the slot if the slot is free, or takes an offered feature word into a free place if its group is placed, holding a group's last word while the group before it has not completed.
   11    The scheduler's resident view loads from the slot states of this cycle.
   ====  ==============================================================================================================

A word written in cycle t is read from cycle t + 1. A group's last write in cycle t makes it complete in cycle t + 1, resident from cycle t + 2 and seen as resident at entry from cycle t + 3. A release in cycle t lets the router place a group in that slot from cycle t + 1. Grants and fill writes reach the slices through the same broadcast registers, so the model reads and writes the banks in the scheduler's cycle.

The model leaves out frames, tile resets and ``feat_tuser`` (the message model covers them), invalid taps (the tap generator requests no bank for them), taps of weight 0, which request no bank but whose groups are still waited for, the second tap generator stage, which delays every cell alike, the two-word feature port, whose words the sender offers as a free choice each cycle, and the output buffer's credits, which hold entry as a missing group does.

5 Prior model
=============

The prior model holds the walker's head cell, up to two cells past the walker, the raster state, a raster of two words and the map sender. A cell past the walker reads both words in one step, once the raster is not loading, and later puts its fused beat into the output buffer. The five nodes' pending commits are folded into one flag that the host raises. A frame-start cell examines the raster once: if it finds it used, it starts a load. It leaves the walker when every older cell has its fused beat in the output buffer, a commit is pending and the raster is not loading. The model leaves out the core reset, the prior sampler's arithmetic and the ring.

6 Senders
=========

The models are free of deadlock for senders that behave as the table states. A sender outside these rules can stall the block, as a real one would.

.. table:: Well-behaved senders

   ================  ==========================================================================================================
   Sender            Behaviour
   ================  ==========================================================================================================
   Offset sender     any cells, taps and flags; at most one advance a row group of the tile in each frame. A wrong advance is not a fault, since later taps on the released group are invalid and flagged.
   Feature sender    one whole tile a frame, in frame order, each starting with ``feat_tuser`` high and its groups in order; it may pause at any time but always continues
   Map sender        one raster a frame, in frame order, offered while ``map_tready`` is high
   Host              requests a commit on every node before each frame start
   NPU               takes fused beats, so the output buffer drains
   ================  ==========================================================================================================

In the pipeline model the offset sender sets advance only while the feature stream is at most one group behind the base. This bounds the group numbers that the model keeps, and a feature stream further behind fills only released groups, which no cell reads.

7 Decisions
===========

The models rest on the readings below, each of which the RTL implements.

.. table:: Decisions the models rest on

   ===================================================  =================================================================================
   Point                                                Decision
   ===================================================  =================================================================================
   Which frame a tile and a raster serve                the k-th tile and the k-th raster after the block's reset serve the k-th frame. Cells before the first frame start form the first frame.
   Retire after the last grant                          in the cycle of the head's last grant, one retire a cycle, in order, since the head's completion is decided from its registered taps
   Window entry                                         one cell a cycle, into an entry that was free at the start of the cycle or into the head's entry in the cycle the head retires
   Scoreboard seen by admission                         a registered copy of the slot states, one cycle behind them
   Scoreboard seen by the fill router                   the registered slot states, with no bypass
   Release of a group that is not resident              counts as a release and leaves the slot as it is; the group turns free, not resident, when it completes
   Offered fill words                                   taken one a cycle, in stream order, into a place that was free at the start of the cycle; a word is taken only once its group is placed
   Last word of a group                                 taken only once the group before it has completed, since the router tracks one closing group
   Left-out bank                                        decided from the waits and the window's requests of the cycle before, so it stays left out for one cycle after its word is written
   ``feat_tuser`` word while filling                    waits until the next tile reset, also after the router has finished the tile
   ===================================================  =================================================================================

8 Results
=========

Every model passes. The table gives the state counts and times of ``make model`` with the left-out bank chosen by the window's requests, with each checker generated by rumur 2025.02.02 with ``--threads 3`` and compiled with ``-O2 -mcx16``, liveness included. The four runs took 5 minutes 13 seconds on a machine shared with other jobs, so the times are longer than the state counts alone would give. With the bank of the oldest due word left out, the shared pipeline had 1,838,230 states, and the other counts were the same.

.. table:: Runs

   =============================  =========  ===========  ========  ======
   Model                          States     Rules fired  Time (s)  Result
   =============================  =========  ===========  ========  ======
   ``ordering_messages``          856,695    7,013,032    42        pass
   ``ordering_pipeline``          951,510    2,803,125    94        pass
   ``ordering_pipeline_shared``   1,837,798  5,483,183    177       pass
   ``ordering_prior``             96         217          0         pass
   =============================  =========  ===========  ========  ======

``make model-fails`` gives ``FAILS AS EXPECTED`` for each of the 21 variants of section 10 with this rule, ``escalation_unmasked`` included.

``make -C model/murphi model-large`` builds the shared pipeline with three window cells (``ordering_pipeline_three``), which reaches the choice between two younger cells that can share a read. Its checker is stopped after 60 minutes or at 4 GB of address space, and either counts as a failure. The table gives its run with the left-out bank chosen by the window's requests (interface, section 5.4), generated with ``--threads 2`` by ``make model-large THREADS=2`` on a machine shared with place-and-route jobs.

.. table:: Run of model-large

   =============================  ==========  ===========  ========  ======
   Model                          States      Rules fired  Time (s)  Result
   =============================  ==========  ===========  ========  ======
   ``ordering_pipeline_three``    23,368,631  68,363,326   3,112     pass
   =============================  ==========  ===========  ========  ======

The search took about 12 minutes on two threads and the liveness proof, which the checker runs on one thread after the search, the remaining 40 minutes. The checker peaked at 1.4 GB resident. Every cover was reached, the second candidate for the shared tap 1,325,430 times and the due word passed over for a bank needed later 131,544 times. The run ended 8 minutes inside its limit, so a busier machine can stop it, and it stays outside ``make model`` for its length.

The three-cell model leaves out what the shared pipeline leaves out (sections 2 and 4), except the choice between two younger cells that can share. With three cells instead of four, a choice among three candidates for the shared tap is not reached, and a bank's need takes four values (three ages or none) instead of five. With two lane groups on two banks the lane cap never acts, so a run that mixes a capped cycle with a shared read is not explored at this size either.

Every case of the interface's table of meeting requests that lies in the tile buffer is reached, as the covers below show. The pipelines are ``ordering_pipeline`` and ``ordering_pipeline_shared``.

.. table:: Meeting requests and the covers that reach them

   ========================================================  ====================  ============================================================
   Case                                                      Models                Cover
   ========================================================  ====================  ============================================================
   Two taps of one cell on one bank                          pipelines             two taps of one cell on one bank
   Taps of different cells on one bank                       pipelines             taps of two cells on one bank
   Taps of different cells on one bank, on other words       shared                younger cell on the picked bank reads another word
   Taps of different cells on one word of one bank           shared                shared read beside a fill write; younger cell takes the word while its other tap waits
   Several younger cells that can share in one cycle         three cells           second candidate for the shared tap waits
   More than ``LANE_GROUPS`` picks in a cycle                pipeline              more picks than lane groups
   Fill write against taps on its bank                       pipelines             fill word waits for a tap on its bank; escalated fill word takes its bank from a tap; due word passed over for a bank needed later (shared)
   Fill words written out of order                           messages, pipelines   fill word written ahead of an older word; last word of a group written before an earlier word
   Fill write to a slot that a window cell reads             messages, pipelines   release frees a resident slot; released group completes into a free slot
   Tap on a row above or below the window                    messages              tap on the row above the window while its slot holds that row; tap below the window on a slot in use
   Tile reset while fill words are offered                   messages              tile reset while a fill word waits
   Map word while the raster is fresh or used                prior                 next raster waits while cells read the current one
   Feature word with ``feat_tuser`` high while filling       messages              next tile's first word waits for the tile reset
   ========================================================  ====================  ============================================================

A feature word of a group that is not yet placed is not reached as a collision, since the pipeline's sender offers a word only in a cycle in which the router takes it. Issued taps of weight 0 are not modelled.

9 Counterexamples and proposed changes
======================================

Five counterexamples were found against the interface as first written, and a sixth against the scoreboard of the RTL freeze. Each rule is a switch in its model, and ``make cases`` sets each of the first five back to the written rule and requires the model to fail with the error below. The sixth is a broken-rule variant (section 10). Every case is stated in the design's terms, so that it can become a testbench run.

.. table:: Counterexamples

   ====  ========  ================================  ==============================================================
   Case  Section   Switch                            Error
   ====  ========  ================================  ==============================================================
   1     5.3       ``RELEASE_COUNTED``               release of a slot that does not hold the base group
   2     5.5       ``RESET_DROPS_FILL``              fill word into a slot that is not filling its group
   3     5.5       ``RESET_WHEN_USED``               fill router takes another frame's tile
   4     5.5       ``RESET_WAITS_TILE``              fill router takes another frame's tile
   5     5.5       ``LOAD_AFTER_OLDER``              map word overwrites a prior that an accepted cell still needs
   6     5.2       ``RELEASE_RESIDENT``,             fill word into a slot that is not filling its group
                   ``RELEASED_FREE``
   ====  ========  ================================  ==============================================================

9.1 Release before the base group is resident
----------------------------------------------

Start from the block's reset, with no feature word sent.

1. An offset beat with ``advance`` set and every tap outside the tile's columns issues no tap, so it enters the window at once.
2. It retires, and the scoreboard releases the slot of group 0, which is still free.
3. The feature stream then fills group 0 into slot 0, which becomes resident and is never released again, since the base is now 1.

Group 12 can then never be written, the feature stream stops at its first word, and every cell that addresses group 12 or later waits for ever. If the release comes while group 0 is filling, the slot is freed under the router and becomes resident again with its last word, with the same hang. The testbench run ``early_release`` sends such advance cells before the tile and then a walk that reads group 12 and above, and expects every fused beat.

The fix counts the release whether or not the group was ever filled. A release frees the oldest slot only if it holds its group as resident, and a group that completes after its release leaves its slot free. The fill router places group ``G`` only into a free slot, which for ``G`` of 12 or more happens only after group ``G - 12`` is released.

9.2 Fill word waiting at a tile reset
-------------------------------------

Start from the block's reset.

1. A cell without ``frame_start`` enters the window, and a cell with ``frame_start`` follows it.
2. The first cell retires, and the router takes the tile's first word, which is offered and waits for its bank.
3. The frame-start cell leaves the walker and resets the tile, so slot 0 is free.
4. The waiting word is then written into the free slot.

When the waiting words complete a group, its slot becomes resident with the old frame's group number, and a cell of the new frame that addresses that group reads the old frame's words. The testbench run ``tile_reset`` sweeps frame starts across a group boundary while words are offered. The fix is that a tile reset drops every offered word, of whichever group.

9.3 First frame start after the block's reset
---------------------------------------------

Start from the block's reset.

1. The first offset beat has ``frame_start`` set.
2. The router takes the first tile's first word and starts group 0.
3. The frame-start cell leaves the walker and resets the tile, and the router discards the rest of the first tile.
4. The router takes the second tile's first word as the tile of the first frame.

The first frame reads the second tile, or the block hangs when the sender holds back the second tile until the first frame's results have arrived. Since an NPU starts its first frame with ``frame_start`` set, every testbench run that begins with a frame start covers this case. The fix follows the prior raster's rule: a frame-start cell resets the tile only when a cell has left the walker since the last tile reset, and the tile after the block's reset serves the first frame whether or not its first cell has ``frame_start`` set.

9.4 Frame that finishes before its tile arrives
-----------------------------------------------

Start from the block's reset.

1. A cell without ``frame_start`` and with every tap outside the tile enters the window and retires, before the feature stream has sent anything.
2. A cell with ``frame_start`` follows, finds every older cell done and resets the tile.
3. The router takes the first tile's first word, which belongs to the first frame, as the tile of the second frame.

The second frame reads the first frame's tile, and every later frame stays one tile behind. The testbench run sends a frame of cells that lie outside the tile ahead of its feature stream. The fix adds a condition to the frame-start wait: a frame-start cell that resets the tile also waits until the fill router has taken the first word of the current tile. Every frame must then carry a tile in the feature stream, which is a rule for the sender.

9.5 Frame-start cell examines the raster too early
--------------------------------------------------

Start from the block's reset, with the raster loading.

1. Two cells without ``frame_start`` leave the walker, and a cell with ``frame_start`` reaches the walker's head.
2. The first raster is loaded and the first cell reads it, so it is used.
3. The frame-start cell finds it used and starts a new load.
4. The map sender's next raster overwrites the words that the second cell has not yet read.

If the frame-start cell instead finds the raster loading or fresh while older cells still read it, it takes that raster as its own, no new load starts, and every later frame reads the previous frame's raster. The testbench run sends the next raster early and starts a frame while older cells wait in the prior sampler. The fix is that a cell reads the prior when it leaves the walker and no cell leaves while the raster is loading. A frame-start cell at the head of the walker that finds the raster used then starts a new load at once, since every older cell has already read its prior, and it leaves the walker once its wait is over and the raster is loaded.

9.6 Scoreboard of the RTL freeze
--------------------------------

The scoreboard of the RTL freeze freed the oldest slot at every release and made every completed group resident, which is the rule of case 1. Start from a tile reset with a cell in the tap generator that has ``advance`` set and no issued tap. The numbers are cycles of the pipeline model.

1. The router places group 0 in slot 0, which is filling, and the cell enters the window.
2. The cell retires and releases group 0, and the scoreboard frees slot 0 while its group is filling. The router takes the group's first word.
3. The word is written into the free slot.

In the RTL the router goes on writing group 0, the slot turns resident at its last word, and group 12 later waits for ever for the slot to be free, as in case 9.1. The pipeline model with both release switches false fails in cycle 3. The RTL now follows the fix of case 9.1, and the testbench run ``early_release`` covers it.

9.7 Hold on a group's last word
-------------------------------

The fill router tracks one closing group, the group whose last word has been taken and some of whose words are still offered. If it took the next group's last word while a group is closing, it would lose the first group, which would stay filling, and the group twelve later would wait for its slot for ever. The pipeline model without the hold deadlocks. The message model, which tracks every group, passes without it, so the hold is needed because of the router's single closing register, and the interface's section 5.2 states it.

10 Failing on a broken rule
===========================

Every check of the pipeline model, and the message model's checks that the new rules added, are seen to fail. ``make model-fails`` builds one variant for each entry of the table, with one rule switch set to a broken value, and passes only if each checker stops with exactly the listed error. The checkers run on one thread, so that the search order and the first error found stay the same from run to run. A variant that passes, stops with another error or runs past five minutes fails the target.

.. list-table:: Broken rules
   :header-rows: 1
   :widths: 24 40 36

   * - Variant
     - Broken rule
     - Error
   * - ``frozen_scoreboard``
     - every release frees the oldest slot, and every completed group turns resident
     - fill word into a slot that is not filling its group
   * - ``release_any_slot``
     - every release frees the oldest slot
     - fill word into a slot that is not filling its group
   * - ``released_resident``
     - a group released before it completes turns resident
     - released group turns resident
   * - ``share_any_word``
     - a younger cell shares a picked bank's read whatever its word (shared pipeline)
     - read returns a word of another group
   * - ``share_pick_cell``
     - the pick's own cell can take the shared tap (shared pipeline)
     - tap granted twice
   * - ``fill_on_read_bank``
     - the oldest offered word is written whatever the grants
     - fill write and tap read on one bank in one cycle
   * - ``escalation_unmasked``
     - the left-out bank stays in the picks
     - escalated fill word not written
   * - ``resident_on_last_take``
     - a group completes when its last word is taken
     - group turns resident before all its words are written
   * - ``closing_not_held``
     - a group's last word is taken while the group before it is closing
     - deadlock
   * - ``closing_not_held_liveness``
     - as above, with rumur's deadlock check off
     - liveness property "window drains" violated
   * - ``take_unallocated``
     - the router takes words of a group that is not yet placed
     - fill word into a slot that is not filling its group
   * - ``entry_on_filling``
     - the resident view counts a filling group as resident
     - read of a slot that does not hold the tap's group
   * - ``row_above_window``
     - the window check issues taps on the row above the window
     - read of a slot that does not hold the tap's group
   * - ``base_stays``
     - an advance cell leaves the base where it is
     - invariant "base never behind the released groups" failed
   * - ``base_skips``
     - an advance cell moves the base by two groups
     - release out of group order
   * - ``head_repeat``
     - the head retires although a bank held two of its taps
     - cell retires with an ungranted tap
   * - ``retire_out_of_order``
     - a younger cell with no ungranted tap retires before the head
     - release while a cell still reads the released group
   * - ``claim_early``
     - the router places a group into a resident slot
     - fill claims a slot that is still in use
   * - ``messages_resident_on_last_word``
     - a group turns resident when its last word is written (message model)
     - fill word into a slot that is not filling its group
   * - ``messages_row_above_window``
     - the window check issues taps on the row above the window (message model)
     - read of a slot that does not hold the tap's group
   * - ``messages_frame_start_early``
     - a frame-start cell leaves the walker with cells in the window (message model)
     - tile reset with cells in the window

The message model's other checks and the prior model's checks have no variant of their own here. The five cases of section 9 fail four of them (a release of a slot that does not hold the base group, a fill word into a slot that is not filling its group, a tile taken for another frame, a map word over a prior still needed). The checks for reads of stale or wrong words, feature and map words out of order, the window's age order, a release out of order in the message model, the prior raster's contents and both models' liveness have not been seen to fail.
