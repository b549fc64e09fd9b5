.. ===========================================================================
.. ordering.rst : model checking of the tile buffer ordering rules
.. ===========================================================================

====================================
Ratsnake-BGS tile buffer ordering
====================================

1 Models
========

The tile buffer is the block's memory protocol. The fill router writes row groups into twelve group slots, the tap generator checks each tap against the window base, the scheduler admits cells whose groups are resident and grants their taps bank by bank, and an advance cell's retire releases the oldest group. These rules (Ratsnake-BGS interface, sections 5.2 to 5.6) are checked by three Murphi models, which rumur explores exhaustively at the smallest size at which the requests collide. The models live in ``model/murphi`` and are run from there by ``make model``.

.. table:: Models

   ========================  ======================================================================================
   Model                     Contents
   ========================  ======================================================================================
   ``ordering_messages.m``   messages between the fill router, the tap generator, window admission, grants and release, with the advance flag, the aliased rows and the tile reset at a frame start
   ``ordering_pipeline.m``   the scheduler cycle by cycle: tap generator register, scoreboard, window, per-bank grants, lane cap, fill slotting with the 8-cycle escalation, in-order entry and retire, release
   ``ordering_prior.m``      the prior raster's loading, fresh and used states, the map stream and the frame-start wait
   ========================  ======================================================================================

A model fails on any of the errors below, and also when one of its cover statements is never reached, so that every collision it claims to check is seen to happen.

.. table:: Checked properties

   ===========  ==================================================================================================
   Property     Failing condition
   ===========  ==================================================================================================
   Messages     a claim, fill word, last word, release, read or tile reset reaches a state that does not expect it
   Ownership    the fill router claims or writes a slot while a window cell holds an ungranted tap on it; a tap reads a slot that does not hold its group as resident; a fill write and a tap read meet on one bank in one cycle; a map word is taken while a cell past the walker still needs the previous raster
   Data         a read returns a word other than the one written for the tap's group from its own frame's tile; a prior read returns another frame's raster or a word never loaded
   Order        a release other than of the oldest unreleased group; a feature or map word out of stream order; a tile taken for another frame; a window out of age order
   Deadlock     a state with no move that changes it
   Liveness     a reachable state from which no state without cells in flight can be reached
   ===========  ==================================================================================================

2 Sizes
=======

Each model is cut to the sizes below. Every size keeps at least one collision of each kind: two groups in the window and one refill group ahead, so that the row above the window and the row below it share a slot; two words a group, so that a slot can be partly filled; two cells with two taps, so that taps of one cell and of two cells meet on a bank.

.. table:: Design and model sizes

   =============================  ===========  ==========  ==========  =======
   Size                           Design       Messages    Pipeline    Prior
   =============================  ===========  ==========  ==========  =======
   Group slots                    12           3           3
   Row groups in the window       8            2           2
   Words a group                  168          2           2
   Banks                          8            2           2
   Cells in the window            4            2           2
   Taps a cell                    12           2           2
   Lane groups                    7                        1
   Fill escalation (cycles)       8                        8
   Row groups a tile              256          5           unbounded
   Words a prior raster           1,024                                2
   =============================  ===========  ==========  ==========  =======

Word ``w`` of a group lies in bank ``w``, so the bank of a tap also names its word. The pipeline model keeps group numbers relative to the oldest unreleased group and renumbers them at each release, so it covers an endless walk without frames.

3 Message model
===============

The message model interleaves its agents freely: the offset sender, the walker and tap generator, window admission, grants, retire and release, the feature sender, the fill router and its one-word fill buffer. Each agent's step is one rule, and each message is handled by a procedure that raises an error when the receiving state does not expect it. The table lists the messages and the states that accept them.

.. table:: Messages

   =======================  ==========================  ====================================================================
   Message                  From, to                    Accepted when
   =======================  ==========================  ====================================================================
   Claim of group G         fill router, scoreboard     slot ``G mod 12`` is free or holds ``G - 12`` as released, and no window cell reads it
   Fill word of group G     fill buffer, bank           the slot is filling with G and no window cell reads it
   Last word of group G     fill buffer, scoreboard     the slot is filling with G; it becomes resident
   Release of group B       retire, scoreboard          B is the oldest unreleased group
   Read of group G          grant, bank                 the slot is resident with G; the word carries G and the current tile
   Tile reset               frame start, all            no cell is in the window
   First word of a tile     feature sender, router      the router waits for it; the tile is the current frame's
   =======================  ==========================  ====================================================================

Each cell draws its taps when it leaves the walker, as a row offset of -1 to +2 groups from the base (or a column outside the tile) and a bank, and the tap generator applies the window check of the interface, section 4.3. Offsets -1 and +2 are the aliased rows: the row above the window and the row below it, which map to the slot of group ``B - 1``. Memory words carry the group and the tile they were written from. A tile reset marks every word stale, since no word written before the reset may be read after it. Frame and tile numbers count from the frame that the current tile serves, so they stay within three values.

The model grants all taps of one cell in one step. Nothing is lost, since a fill word that could land between two reads of one cell would already be an ownership error. It leaves out bank conflicts and cycle timing (the pipeline model covers them), the prior, the register ring, the core reset, the output buffer (a retired cell counts as done) and the error flag ``fused_tuser[0]``.

4 Pipeline model
================

The pipeline model has a single rule, one clock cycle, chosen with the offset sender's cell (or none) and whether a feature word is offered. Every unit computes from the registers of the cycle and all of them load at the edge. The steps of one cycle follow.

.. table:: One cycle of the pipeline model

   ====  ==============================================================================================================
   Step  Action
   ====  ==============================================================================================================
   1     A fill word that has waited 8 cycles reserves its bank.
   2     Every other bank picks the oldest window cell with an ungranted tap on it, and that cell's lowest tap index.
   3     Picks are taken by cell age, then bank number, up to the lane groups; each taken pick reads its bank.
   4     The fill word is written if its bank is reserved or not read in this cycle.
   5     The oldest cell retires if it had no ungranted tap at the start of the cycle; an advance cell's retire releases its base group.
   6     The tap generator's cell enters the window if an entry was free at the start of the cycle and every group its issued taps address is resident.
   7     The fill router takes a feature word if the fill buffer is empty or written in this cycle; a group's first word claims its slot.
   8     The tap generator takes a new cell if it is empty or its cell entered the window, and moves the base for an advance cell.
   ====  ==============================================================================================================

A word written in cycle t is read from cycle t + 1, a group whose last word is written in cycle t is resident from cycle t + 1, and a release in cycle t lets the router claim from cycle t + 1. Grants and fill writes reach the slices through the same broadcast registers, so the model reads and writes the banks in the scheduler's cycle.

The model leaves out frames, tile resets and ``feat_tuser`` (the message model covers them), taps outside the window (the tap generator issues none), the second tap generator stage, which delays every cell alike, and the skipping of weight-0 taps.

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

The interface document is silent on the points below, and the models settle them as stated.

.. table:: Decisions the models rest on

   ===================================================  =================================================================================
   Point                                                Decision
   ===================================================  =================================================================================
   Which frame a tile and a raster serve                the k-th tile and the k-th raster after the block's reset serve the k-th frame. Cells before the first frame start form the first frame.
   Retire after the last grant                          in the next cycle, one retire a cycle, in order. The slice would accept a retire in the cycle of the last grant, but no such bypass is stated.
   Window entry                                         one cell a cycle, into an entry that was free at the start of the cycle
   Scoreboard seen by admission and by fill claims      the registered state of the cycle, with no bypass
   Fill buffer                                          one word, written in the order received. It takes the next word in the cycle its word is written, since the fills would otherwise run at half rate.
   Fill escalation                                      a word counts the cycles it has waited; with 8 it takes its bank before the per-bank picks, so the lane cap never counts a pick on that bank
   ``feat_tuser`` word while filling                    waits until the next tile reset, also after the router has finished the tile
   Weight-0 taps                                        granted like any other
   ===================================================  =================================================================================

8 Results
=========

Every model passes with the rules as proposed in section 9. The table gives the state counts and the times on one core, liveness included (``make model``, checkers generated with ``--threads 1`` and compiled with ``-O2 -mcx16``).

.. table:: Runs

   ========================  =========  ===========  ========
   Model                     States     Rules fired  Time (s)
   ========================  =========  ===========  ========
   ``ordering_messages.m``   564,011    4,386,314    27
   ``ordering_pipeline.m``   364,440    3,002,774    85
   ``ordering_prior.m``      96         217          0
   ========================  =========  ===========  ========

Every case of the interface's table of meeting requests that lies in the tile buffer is reached, as the covers show.

.. table:: Meeting requests and the covers that reach them

   ========================================================  ==========  ==========================================================
   Case                                                      Model       Cover
   ========================================================  ==========  ==========================================================
   Two taps of one cell on one bank                          pipeline    two taps of one cell on one bank
   Taps of different cells on one bank                       pipeline    taps of two cells on one bank
   More than ``LANE_GROUPS`` picks in a cycle                pipeline    more picks than lane groups
   Fill write against taps on its bank                       pipeline    fill word waits for a tap on its bank; escalated fill word takes its bank from a tap
   Fill write to a slot that a window cell reads             both        fill claims the slot of a released group
   Tap on a row above or below the window                    messages    tap on the row above the window while its slot holds that row; tap below the window on a slot in use
   Map word while the raster is fresh or used                prior       next raster waits while cells read the current one
   Feature word with ``feat_tuser`` high while filling       messages    next tile's first word waits for the tile reset
   ========================================================  ==========  ==========================================================

A pipeline model with three window cells passes every check but liveness (4,416,499 states in 568 s). It stays outside ``make model``, since it takes longer than five minutes and its liveness check did not finish within 15 minutes.

9 Counterexamples and proposed changes
======================================

Five counterexamples were found against the rules as written. Each rule is a switch in its model, and ``make cases`` sets each one back to the written rule and requires the model to fail with the error below. Every case is stated in the design's terms, so that it can become a testbench run.

.. table:: Counterexamples

   ====  ========  ========================  ==============================================================
   Case  Section   Switch                    Error
   ====  ========  ========================  ==============================================================
   1     5.3       ``RELEASE_COUNTED``       release of a slot that does not hold the base group
   2     5.5       ``RESET_DROPS_FILL``      fill word into a slot that is not filling its group
   3     5.5       ``RESET_WHEN_USED``       fill router takes another frame's tile
   4     5.5       ``RESET_WAITS_TILE``      fill router takes another frame's tile
   5     5.5       ``LOAD_AFTER_OLDER``      map word overwrites a prior that an accepted cell still needs
   ====  ========  ========================  ==============================================================

9.1 Release before the base group is resident
----------------------------------------------

Start from the block's reset, with no feature word sent.

1. An offset beat with ``advance`` set and every tap outside the tile's columns issues no tap, so it enters the window at once.
2. It retires, and the scoreboard releases the slot of group 0, which is still free.
3. The feature stream then fills group 0 into slot 0, which becomes resident and is never released again, since the base is now 1.

Group 12 can then never be written, the feature stream stops at its first word, and every cell that addresses group 12 or later waits for ever. If the release comes while group 0 is filling, the slot is freed under the router and becomes resident again with its last word, with the same hang. The testbench run sends such an advance cell before the first feature word and then a walk that reaches group 12, and expects every fused beat.

The fix is to count releases instead of freeing slots. When the advance cell retires, group B counts as released whether or not it was ever filled. The fill router writes group G (G of 12 or more) only once group G - 12 has been released, into slot ``G mod 12`` whatever its state, and a slot is free only after a tile reset.

9.2 Fill word waiting at a tile reset
-------------------------------------

Start from the block's reset.

1. A cell without ``frame_start`` enters the window, and a cell with ``frame_start`` follows it.
2. The first cell retires, and the router takes the tile's first word, which waits in the fill buffer for its bank.
3. The frame-start cell leaves the walker and resets the tile, so slot 0 is free.
4. The waiting word is then written into the free slot.

When the waiting word is a group's last, its slot becomes resident with the old frame's group number, and a cell of the new frame that addresses that group reads the old frame's words. The testbench run keeps the fill word's bank busy with taps, so that the word waits, and starts a frame at that moment. The fix is a sentence in section 5.5: a tile reset drops the fill word that waits for its bank, with the rest of its group.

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

The second frame reads the first frame's tile, and every later frame stays one tile behind. The testbench run sends a frame of cells that lie outside the tile ahead of its feature stream. The fix adds a condition to the frame-start wait of section 5.5: a frame-start cell that resets the tile also waits until the fill router has taken the first word of the current tile. Every frame must then carry a tile in the feature stream, which section 5.5 should state as a rule for the sender.

9.5 Frame-start cell examines the raster too early
--------------------------------------------------

Start from the block's reset, with the raster loading.

1. Two cells without ``frame_start`` leave the walker, and a cell with ``frame_start`` reaches the walker's head.
2. The first raster is loaded and the first cell reads it, so it is used.
3. The frame-start cell finds it used and starts a new load.
4. The map sender's next raster overwrites the words that the second cell has not yet read.

If the frame-start cell instead finds the raster loading or fresh while older cells still read it, it takes that raster as its own, no new load starts, and every later frame reads the previous frame's raster. The testbench run sends the next raster early and starts a frame while older cells wait in the prior sampler. The fix is to state when the cell examines the raster: a frame-start cell looks at the raster only once every older cell has its fused beat in the output buffer and every node has a commit pending. If the raster is then used, it starts the new load and waits for it.

9.6 Further changes to the interface
------------------------------------

The models also need the rules below, which section 5 implies but does not state.

.. table:: Further changes

   =========  =========================================================================================================
   Section    Change
   =========  =========================================================================================================
   5.2        Fill words are written in the order received, so a slot is resident only after all 168 of its words are written.
   5.4        The bank of a fill word that has waited 8 cycles is removed before the per-bank picks and the lane cap, so that no lane group is given a bank that is not read.
   5.5        A word with ``feat_tuser`` high waits from the router's first word of a tile until the next tile reset, also when the tile is complete.
   5.3, 5.5   The widths of the window base and of the released-group count, which must compare row groups 0 to 255 and beyond the last group without wrapping.
   5.5        The senders' rules of section 6 of this document, as the conditions under which the block never stalls.
   =========  =========================================================================================================

10 Failing on a broken rule
===========================

Each model was run once with one rule deliberately broken in a copy that is not kept, to show that it fails.

.. list-table:: Broken rules
   :header-rows: 1
   :widths: 20 32 36 12

   * - Model
     - Broken rule
     - Error
     - States
   * - ``ordering_messages.m``
     - the window check admits the row above the window
     - fill claims a slot that a window cell reads
     - 426,890
   * - ``ordering_pipeline.m``
     - the escalated fill word's bank is still picked for a tap
     - fill write and tap read on one bank in one cycle
     - 359,442
   * - ``ordering_prior.m``
     - ``map_tready`` is high while the raster is fresh
     - map word overwrites a prior that an accepted cell still needs
     - 48
