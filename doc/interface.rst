.. ===========================================================================
.. interface.rst : ports, formats and behaviour of bgs_top and bgs_slice
.. ===========================================================================

==============================
Ratsnake-BGS interface
==============================

1 Overview
==========

Ratsnake-BGS samples a three-level feature pyramid for each cell of a bird's-eye-view (BEV) grid and fuses the result with a map prior. For every BEV cell the top level (``bgs_top``) walks a pose-rotated raster, adds the learned per-level offsets that arrive with the cell, and forms twelve bilinear taps (four for each of the three levels). A bank scheduler grants the taps to eight single-port banks and broadcasts the grants to four identical slices (``bgs_slice``). Each slice holds four INT8 channels of the pyramid tile, accumulates the weighted taps and gates each channel with a sigmoid of a 1x1 convolution of the map prior. The top collects the four slices' results into one 16-channel fused beat.

Every figure in this document is exact and is the one that the reference model (``model/bgs_model.py``) and the testbench implement. Arithmetic is two's complement. ``>>>`` is an arithmetic (flooring) shift, ``>>`` a logical shift of a non-negative value.

1.1 Parameters
--------------

The sizes below are fixed by the package ``bgs_pkg``. ``LANES`` is the default of the ``bgs_slice`` parameter of the same name and is never overridden.

.. table:: Design parameters

   =================  =======  ===================================================
   Name               Value    Meaning
   =================  =======  ===================================================
   ``LANES``          28       MAC lanes in each slice
   ``LANE_GROUPS``    7        ``LANES/4``: taps granted per cycle
   ``BANKS``          8        tile banks in each slice, 256 words of 32 bits
   ``SLOTS``          4        samples in the scheduler window
   ``GROUP_SLOTS``    12       row-group slots in the tile ring
   ``FILL_AHEAD``     12       fill words offered to the scheduler at most
   ``OUT_DEPTH``      16       fused beats held in the output buffer
   ``QUEUE_DEPTH``    64       offset beats held in the offset queue
   ``SCAN_CHAINS``    47       15 in the top (``TOP_CHAINS``), 8 in each slice (``SLICE_CHAINS``)
   =================  =======  ===================================================

2 Ports
=======

2.1 Top level, ``bgs_top``
--------------------------

All stream ports follow AXI4-Stream: a beat transfers at a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high. Every stream port is registered at the boundary. Ports without a listed clock are static in functional mode.

.. table:: Ports of bgs_top

   ======================  ===  =====  ==========  ======  ===============================================
   Port                    Dir  Width  Clock       Edge    Function
   ======================  ===  =====  ==========  ======  ===============================================
   ``clk``                 in   1                  west    core clock, 943 ps
   ``rst_n``               in   1      async       west    core reset, active low (section 7)
   ``offs_tvalid``         in   1      clk         west    offset beat valid
   ``offs_tready``         out  1      clk         west    offset beat accepted
   ``offs_tdata``          in   64     clk         west    offset beat (section 3.1)
   ``feat_tvalid``         in   1      clk         west    feature word valid
   ``feat_tready``         out  1      clk         west    feature word accepted
   ``feat_tdata``          in   128    clk         west    feature word, 16 INT8 channels (section 3.2)
   ``feat_tuser``          in   1      clk         west    first word of a frame's tile stream
   ``fused_tvalid``        out  1      clk         west    fused beat valid
   ``fused_tready``        in   1      clk         west    fused beat accepted
   ``fused_tdata``         out  128    clk         west    16 fused INT8 channels (section 3.4)
   ``fused_tuser``         out  2      clk         west    bit 0 protocol error, bit 1 frame start
   ``map_tvalid``          in   1      clk         south   map prior word valid
   ``map_tready``          out  1      clk         south   map prior word accepted
   ``map_tdata``           in   32     clk         south   four prior channels of one pixel (section 3.3)
   ``ring_clk``            in   1                  south   register ring clock, 10 ns
   ``ring_rst_n``          in   1      async       south   ring reset, active low
   ``ring_in_valid``       in   1      ring_clk    south   ring frame valid
   ``ring_in_data``        in   32     ring_clk    south   ring frame (section 6)
   ``ring_out_valid``      out  1      ring_clk    south   ring frame valid
   ``ring_out_data``       out  32     ring_clk    south   ring frame
   ``scan_clk0``..``4``    in   1                  east    shift phases, 5 ns, rising at 0, 1, 2, 3, 4 ns
   ``scan_en``             in   1      static      east    shift enable
   ``test_mode``           in   1      static      east    test mode, bypasses the reset synchronizers
   ``scan_in``             in   47     phase       east    chain inputs (section 8)
   ``scan_out``            out  47     phase       east    chain outputs
   ======================  ===  =====  ==========  ======  ===============================================

2.2 Slice, ``bgs_slice``
------------------------

Every slice port lies on the slice's port edge. All ``grant_``, ``fill_``, ``retire_`` and ``result_`` ports are synchronous to ``clk``, with no handshake. ``G`` is ``LANE_GROUPS``. Bus fields are packed with element ``i`` at bits ``[W*i+W-1 : W*i]``.

.. table:: Ports of bgs_slice

   ==========================  ===  =====  ==========  ===================================================
   Port                        Dir  Width  Clock       Function
   ==========================  ===  =====  ==========  ===================================================
   ``clk``                     in   1                  core clock
   ``rst_n``                   in   1      clk         core reset, synchronous, active low
   ``ring_clk``                in   1                  ring clock
   ``ring_rst_n``              in   1      ring_clk    ring reset, synchronous, active low: clears the commit request at once, the rest of the ring logic two cycles later
   ``scan_clk``                in   1                  this slice's shift phase
   ``scan_en``                 in   1      static      shift enable
   ``test_mode``               in   1      static      test mode
   ``scan_in``                 in   8      scan_clk    chain inputs
   ``scan_out``                out  8      scan_clk    chain outputs
   ``grant_bank_enable``       in   8      clk         read bank ``b``
   ``grant_bank_address``      in   64     clk         word address for bank ``b``, 8 bits each
   ``grant_lane_valid``        in   G      clk         lane group ``g`` takes a tap
   ``grant_lane_bank``         in   3G     clk         bank whose word lane group ``g`` multiplies
   ``grant_lane_slot``         in   2G     clk         window slot the tap belongs to
   ``grant_lane_weight``       in   8G     clk         tap weight, unsigned, in 1/256
   ``fill_valid``              in   1      clk         write one tile word
   ``fill_bank``               in   3      clk         bank of the written word
   ``fill_address``            in   8      clk         word address of the written word
   ``fill_data``               in   32     clk         this slice's four channels of the word
   ``retire_valid``            in   1      clk         a window slot is complete
   ``retire_slot``             in   2      clk         the completed slot
   ``retire_prior``            in   32     clk         the cell's prior sample, four uint8 channels
   ``retire_commit``           in   1      clk         a frame starts: commit the configuration
   ``result_valid``            out  1      clk         four gated channels of one cell
   ``result_data``             out  32     clk         channel ``c`` at bits ``[8c+7:8c]``, INT8
   ``result_config_pending``   out  1      clk         a configuration commit is requested and not yet done
   ``ring_in_valid``           in   1      ring_clk    ring frame from the previous node
   ``ring_in_data``            in   32     ring_clk    ring frame
   ``ring_out_valid``          out  1      ring_clk    ring frame to the next node
   ``ring_out_data``           out  32     ring_clk    ring frame
   ==========================  ===  =====  ==========  ===================================================

2.3 Slice timing at its ports
-----------------------------

Cycle 0 is the cycle in which a value is present at the slice's input ports. The slice's behaviour is defined by the table below, which the top relies on.

.. table:: Slice port timing

   ==========================================  =================================================================
   Event                                       Rule
   ==========================================  =================================================================
   Bank read                                   ``grant_bank_enable[b]`` in cycle t reads word ``grant_bank_address[b]`` as stored after all fill writes presented before cycle t
   Fill write                                  ``fill_valid`` in cycle t writes ``fill_data`` at ``fill_address`` of ``fill_bank``; a read presented in cycle t or earlier does not see it
   Read and write on one bank in one cycle     never presented; the outcome is undefined
   Lane group                                  ``grant_lane_valid[g]`` in cycle t multiplies the four channels of the word read by ``grant_lane_bank[g]`` in cycle t by ``grant_lane_weight[g]`` and adds the products to slot ``grant_lane_slot[g]``
   Lane group on a bank not read               never presented; the outcome is undefined
   Retire                                      ``retire_valid`` in cycle t closes slot ``retire_slot``: every lane tap for that slot presented in cycles up to and including t belongs to the closed cell, every later one to the next cell in that slot
   Result                                      ``result_valid`` is high in cycle t + 9 for a retire in cycle t, with the gated channels of the closed cell
   Commit                                      ``retire_commit`` in cycle t moves the slice's shadow registers into its active registers at the end of cycle t + 1 (section 6.4); it is presented only when no result of an older retire is still to come, since the slice reads its table up to 7 cycles after a retire
   ==========================================  =================================================================

Results leave in the order of the retires, exactly 9 cycles later, and at most one retire is presented in a cycle.

3 Data formats
==============

3.1 Offset beat
---------------

One offset beat carries one BEV cell. Offsets are signed Q4.4 values in pixels of their own level; level weights are unsigned Q0.4.

.. table:: Offset beat, offs_tdata

   =========  =====================  ===============================================================
   Bits       Field                  Meaning
   =========  =====================  ===============================================================
   7:0        ``offset_x0``          level 0 x offset, signed Q4.4
   15:8       ``offset_y0``          level 0 y offset
   23:16      ``offset_x1``          level 1 x offset
   31:24      ``offset_y1``          level 1 y offset
   39:32      ``offset_x2``          level 2 x offset
   47:40      ``offset_y2``          level 2 y offset
   51:48      ``level_weight0``      level 0 weight, unsigned Q0.4
   55:52      ``level_weight1``      level 1 weight
   59:56      ``level_weight2``      level 2 weight
   60         ``advance``            after this cell, the window base moves one row group (section 5.3)
   61         ``frame_start``        this cell starts a frame (section 5.5)
   63:62      reserved               ignored
   =========  =====================  ===============================================================

3.2 Feature word
----------------

A feature word is one pixel of one pyramid level for all sixteen channels. Channel ``4s + c`` (slice ``s``, channel ``c`` of that slice) is the INT8 value at ``feat_tdata[32s + 8c + 7 : 32s + 8c]``. Slice ``s`` stores ``feat_tdata[32s+31:32s]``.

Words arrive in row groups. Row group ``G`` holds level 0 rows ``4G`` to ``4G+3``, level 1 rows ``2G`` and ``2G+1`` and level 2 row ``G``: 128 + 32 + 8 = 168 words, sent in this order: the level 0 rows in increasing row order, each row from x = 0 to 31; then the level 1 rows, x = 0 to 15; then the level 2 row, x = 0 to 7. Groups follow in increasing order from group 0. ``feat_tuser`` is high on the first word of group 0 of a frame and low on every other word.

3.3 Map prior word
------------------

The prior is a raster of 32 by 32 pixels with four uint8 channels. Channel ``k`` of a pixel is ``map_tdata[8k+7:8k]``. One raster is 1,024 words in row-major order: word ``i`` is pixel x = ``i mod 32``, y = ``i div 32``.

3.4 Fused beat
--------------

One fused beat leaves for each offset beat, in the order of the offset beats. Channel ``4s + c`` is ``fused_tdata[32s + 8c + 7 : 32s + 8c]``, INT8. ``fused_tuser[0]`` is high when a tap of the cell addressed a row outside the window (section 5.2). ``fused_tuser[1]`` is high when the cell's offset beat had ``frame_start`` set.

4 Cell computation
==================

4.1 Raster walk
---------------

The walker holds a position ``pos = (pos_x, pos_y)``, signed Q12.12 in level 0 pixels (24 bits, wrapping), the line start ``line_pos``, a column count ``col`` and a prior position ``(prior_x, prior_y)``, unsigned Q6.6 (12 bits, wrapping). At a frame start, and after reset, ``pos = line_pos = ORIGIN``, ``col = 0`` and ``prior_x = prior_y = 0``. Each cell uses the current values and then moves them:

- ``col = col + 1``
- if ``col`` equals ``LINE_LENGTH`` (0 stands for 1,024): ``col = 0``, ``line_pos = line_pos + ROW_STEP``, ``pos = line_pos``, ``prior_x = 0``, ``prior_y = prior_y + PRIOR_STEP``
- otherwise: ``pos = pos + COLUMN_STEP``, ``prior_x = prior_x + PRIOR_STEP``

``ORIGIN``, ``COLUMN_STEP``, ``ROW_STEP``, ``LINE_LENGTH`` and ``PRIOR_STEP`` are the top's active configuration registers (section 6.3). The step vectors are signed Q4.12 and are sign-extended to 24 bits.

4.2 Taps
--------

For level ``l`` (0, 1, 2) the sampling point is, in Q12.4 pixels of that level (16 bits, wrapping):

- ``cx = (pos_x >>> (8 + l)) + offset_xl``
- ``cy = (pos_y >>> (8 + l)) + offset_yl``

with ``x0 = cx >>> 4``, ``fx = cx & 15``, ``y0 = cy >>> 4``, ``fy = cy & 15``. Tap ``k`` of level ``l`` (tap index ``4l + k``) has the pixel and bilinear weight below.

.. table:: Taps of one level

   ===  ============  ============  =========================
   k    x             y             bilinear weight ``wb``
   ===  ============  ============  =========================
   0    ``x0``        ``y0``        ``(16 - fx) * (16 - fy)``
   1    ``x0 + 1``    ``y0``        ``fx * (16 - fy)``
   2    ``x0``        ``y0 + 1``    ``(16 - fx) * fy``
   3    ``x0 + 1``    ``y0 + 1``    ``fx * fy``
   ===  ============  ============  =========================

The tap weight is ``w = (wb * level_weightl) >> 4``, from 0 to 240, in units of 1/256.

4.3 Tap validity
----------------

Level ``l`` is ``W = 32 >> l`` pixels wide and holds its rows in row groups of ``R = 4 >> l`` rows: the row group of row ``y`` is ``G = y >>> (2 - l)``. With ``B`` the window base of the cell (section 5.3):

- A tap with ``y < 0``, ``y >= 1024 >> l`` or ``G`` outside ``[B, B + 7]`` has an invalid row. It contributes nothing and sets the cell's error flag, ``fused_tuser[0]``, whatever its column and weight.
- Otherwise a tap with ``x < 0`` or ``x >= W`` lies outside the tile. It contributes nothing (zero padding) and sets no flag.
- Every other tap is issued. An issued tap with weight 0 may be skipped by the scheduler, since it adds nothing.

4.4 Accumulation and gate
-------------------------

For slice channel ``c`` with features ``F`` (INT8, read from the tile at the tap's pixel):

- ``acc_c = sum over issued taps of F_c * w``, exact (20 bits suffice)
- ``f_c = sat8(acc_c >>> 8)``, saturated to -128..127
- ``z_c = BIAS[c] + sum over k of W[c][k] * prior_k`` with ``W`` signed INT8, ``prior_k`` uint8, ``BIAS`` signed 16 bits, exact
- ``idx_c = clamp((z_c >>> 8) + 32, 0, 63)``
- ``out_c = (f_c * TABLE[idx_c]) >>> 8``, which lies within -128..127

``W``, ``BIAS`` and ``TABLE`` are the slice's active configuration (section 6.3).

4.5 Prior sample
----------------

The prior is sampled at ``(prior_x, prior_y)``, in prior pixels. For each axis, with ``i = prior_x >> 6``: if ``i >= 31`` then ``x0 = x1 = 31`` and ``fx = 0``; otherwise ``x0 = i``, ``x1 = i + 1`` and ``fx = (prior_x >> 2) & 15``. ``y0``, ``y1`` and ``fy`` follow alike. For each channel ``k``:

``prior_k = ((16-fx)(16-fy) P[y0][x0] + fx(16-fy) P[y0][x1] + (16-fx)fy P[y1][x0] + fx fy P[y1][x1]) >> 8``

5 Tile buffer and ordering
==========================

5.1 Bank map
------------

Each slice keeps level 0 as a ring of 48 rows of 32 words, level 1 as 24 rows of 16 and level 2 as 12 rows of 8: 2,016 of its 2,048 words. Row group ``G`` occupies group slot ``S = G mod 12``. Pixel (x, y) of level ``l`` has ring row ``r = (S * R) + (y mod R)`` and is stored at:

- ``bank = 4 * (((x >> 1) ^ (y >> 1)) & 1) + 2 * (y & 1) + (x & 1)``
- ``address = BASE_l + (r >> 1) * (W / 4) + (x >> 2)``, with ``BASE`` = 0, 192 and 240 for levels 0, 1 and 2

The four taps of one level differ in ``x & 1`` or ``y & 1``, so they always lie in four different banks. Level 0 fills words 0 to 191 of every bank, level 1 words 192 to 239 and level 2 words 240 to 251.

.. table:: Example: a cell with every fraction nonzero, levels at (5,9), (2,4) and (1,2)

   =====  ==================================  ============
   Level  Taps (x, y), k = 0 to 3             Banks
   =====  ==================================  ============
   0      (5,9) (6,9) (5,10) (6,10)           3, 6, 5, 0
   1      (2,4) (3,4) (2,5) (3,5)             4, 5, 6, 7
   2      (1,2) (2,2) (1,3) (2,3)             5, 0, 7, 2
   =====  ==================================  ============

Here bank 5 takes three taps and bank 1 none, so the cell needs at least three cycles, which younger cells in the window fill around.

The tap generator forms the slot of every tap from the window base ``B`` of its cell (section 5.3) as ``S = (B + ((G - B) mod 8)) mod 12``, where ``(G - B) mod 8`` lies in 0 to 7 also when ``G`` is below ``B``. For a group inside the window ``[B, B + 7]`` this is ``G mod 12``. A tap with an invalid row (section 4.3) therefore gets the bank and word of window group ``B + ((G - B) mod 8)`` rather than those of slot ``G mod 12``. Such a tap requests no bank and is never shared (section 5.4), so its word is never read and its slot is not seen at the ports.

5.2 Row groups and residency
----------------------------

The fill router, the scheduler and the retire path share one scoreboard. Each of the 12 group slots holds a state (free, filling or resident) and the number of the group it holds, and the scoreboard counts the groups released since the last tile reset (``released``, 9 bits, never wrapping within a tile). Group ``G`` is resident when slot ``G mod 12`` is resident and holds ``G``. A slot is free after a tile reset and after the group it holds is released (section 5.3).

The fill router fills groups 0, 1, 2 and so on, in order. It places group ``G`` in slot ``G mod 12`` when that slot is free, which for ``G`` of 12 or more is only after group ``G - 12`` has been released (``G < 12 + released``). The slot is then filling. The router takes the words of the placed group from the feature stream in stream order, one a cycle at most. Words of a group that is not yet placed are not taken: they wait in the feature port, which holds two words, and ``feat_tready`` is low while both places are full.

The words that the router has taken and not yet written are the offered words, at most ``FILL_AHEAD`` of them. A word taken in cycle t is offered from cycle t + 1 on. Its wait is the number of cycles in which it has been offered and not written, so it is 0 in cycle t + 1. Each cycle the oldest offered word whose bank no tap takes is written (section 5.4), so the words of a group may be written in any order. The last word of a group is taken only once the group before it is resident, so the offered words belong to two consecutive groups at most. A group turns resident once its last word has been taken and none of its words is offered.

A cell enters the scheduler window only when every group that its issued taps address is resident. Groups outside ``[B, B+7]`` are never waited for, because such taps are invalid (section 4.3). A tap on a row outside the window, such as the row one above it, has the bank and word of a group inside the window (section 5.1) but is invalid, so it reads nothing: this is the aliased-row case.

5.3 Window advance and release
------------------------------

The window base ``B`` (9 bits) starts at 0 at every tile reset. A cell with ``advance`` set moves it: every later cell is checked against ``B + 1``. When the advance cell retires from the scheduler window, group ``B`` (the cell's own base) counts as released, whether or not it was ever filled, and the fill router may then fill group ``B + 12`` into its slot. Cells retire from the window in order, so every cell that could address group ``B`` has finished its bank reads by then. The sender of the offset beats sets ``advance`` only when no later cell addresses group ``B``; the block cannot know this itself, since later offsets have not arrived. An advance set wrongly is no fault of the block: later taps on the released group are invalid and flagged.

5.4 Fill writes and bank grants
-------------------------------

A tap requests its bank when it is issued (section 4.3) and its weight is not 0. An issued tap with weight 0 requests no bank and is never granted, and the cell completes without it, but its row group is still waited for at entry (section 5.2). An invalid tap requests no bank either.

Each cycle, the scheduler first leaves one bank out of the per-bank picks and of the lane cap. The bank is chosen from the state at the start of the cycle before, among the offered fill words that had then waited 7 cycles or more (the due words). A bank's need is the age of the oldest window cell that then had a requested, ungranted tap on the bank, counted from 0 at the head, so a higher need belongs to a younger cell. A bank without such a tap has a need higher than any cell's. The bank left out is that of the due word whose bank had the highest need, and among words whose banks had equal need, that of the oldest word. No bank is left out when no word was due. The bank is left out also when its word was written in the cycle before. The scheduler then picks, for every other bank, the oldest cell in the window that has a requested, ungranted tap on that bank (its lowest tap index first). It takes these picks in order of cell age and bank number until ``LANE_GROUPS`` are taken. The ``j``-th pick drives lane group ``j``.

A bank that is read can serve more than one cell. When the picks leave a lane group free, a younger cell whose lowest requested, ungranted tap on a picked bank has the same level and word address as the pick takes that word in the same cycle. An invalid tap is never shared, also where its row aliases the picked word. One such shared tap is granted a cycle. It is that of the oldest such cell, and of that cell's candidates the one on the lowest bank number, and it drives lane group ``LANE_GROUPS - 1``.

Each cycle the oldest offered fill word whose bank has no tap granted is written. The word whose bank was left out is therefore written in that cycle only if it is still offered and no older offered word lies on a bank without a granted tap. One fill word is written each cycle at most, into the same bank and address in all four slices.

A fill write and a tap on the same word are ordered by their cycles (section 2.3). A tap is only issued on a resident group, and a resident group is never written, so no tap reads a word that a fill is changing.

5.5 Frames
----------

A frame starts with a cell whose ``frame_start`` is set. That cell waits in the walker until:

1. every older cell has its fused beat in the output buffer,
2. every ring node (the top and the four slices) has a configuration commit pending (section 6.4),
3. the prior raster is loaded (below).

It then commits the configuration at all five nodes (section 6.4), leaves the walker and restarts the walk (section 4.1). If a cell has left the walker since the last tile reset, it also resets the tile: ``B = 0``, ``released = 0``, every group slot free, and every offered fill word dropped, of whichever group. The router then places group 0 next. The tile streamed after the block's reset therefore serves the first frame, whether or not the first cell has ``frame_start`` set. A tile whose first word the router has not taken when the tile is reset belongs to a frame that has ended, and the router discards it whole when it comes.

After a tile reset the fill router discards feature words, also those waiting in the feature port, until a word with ``feat_tuser`` high, which becomes the first word of group 0. From the first word of a tile until the next tile reset, a word with ``feat_tuser`` high waits, also when the tile is complete. After the block's reset the router waits for such a word.

The prior raster is loaded from the map stream and is either loading, fresh (loaded, not read) or used. ``map_tready`` is high only while loading. A cell reads the prior when it leaves the walker, and no cell leaves while the raster is loading. A frame-start cell at the head of the walker that finds the raster used starts a new load (1,024 words) at once, since every older cell has already read its prior. It leaves the walker once its wait is over and the raster is loaded. After reset the raster is loading.

The block never stalls for senders that keep to these rules: the offset sender sets ``advance`` at most once for each row group of a frame's tile; the feature sender sends one whole tile for every frame, in frame order, each starting with ``feat_tuser`` high and its groups in order, and may pause but always continues; the map sender sends one raster for every frame, in frame order; the host requests a commit on every node before each frame start; the NPU takes fused beats. A tile runs from row group 0 to at least the last group that an issued tap of the frame addresses, and at most to group 255. The ordering models that check these rules, and the cases that showed the need for each, are described in the tile buffer ordering document.

5.6 Where requests meet
-----------------------

The table below gives the outcome wherever two requests meet on one bank, word, slot or port.

.. table:: Meeting requests and their outcomes

   =========================================================  =======================================================================================
   Case                                                       Outcome
   =========================================================  =======================================================================================
   Two taps of one cell on one bank                           lower tap index first; the other one cycle later or after
   Taps of different cells on one bank                        oldest cell first, except a word shared as in the next row
   Taps of different cells on one word of one bank            one read, also taken by a younger cell while a lane group is free (section 5.4)
   Several younger cells that can share in one cycle          one shared tap, of the oldest such cell at its lowest bank number
   More than ``LANE_GROUPS`` picks in a cycle                 oldest cells first, then lower bank number
   Issued tap with weight 0                                   requests no bank and is never granted; its row group is still waited for
   Tap on a row above or below the window (aliased row)       invalid: reads nothing, is never shared, sets ``fused_tuser[0]``
   Fill write against taps on its bank                        taps first, unless its bank was left out of the picks (section 5.4)
   Fill write to a slot that a window cell reads              cannot happen: a slot is written only after a tile reset or after its group is released
   Feature word of a group that is not yet placed             not taken; waits in the feature port (section 5.2)
   Tile reset while fill words are offered                    every offered word is dropped, of whichever group (section 5.5)
   Ring write to a shadow register while a commit is pending  ignored (section 6.4)
   Ring write while cells run                                 only the shadow changes; cells see it after the next frame start
   Map word while the raster is fresh or used                 not accepted (``map_tready`` low)
   Feature word with ``feat_tuser`` high while filling        waits for the next tile reset
   =========================================================  =======================================================================================

6 Register ring
===============

6.1 Frame format
----------------

The ring runs on ``ring_clk``. Each node registers the frame and passes it on one ``ring_clk`` cycle later. The order is the top's node (hop 0), then ``u_slice0`` to ``u_slice3`` (hops 1 to 4), then ``ring_out``. A frame is valid when ``ring_in_valid`` is high; an invalid cycle passes as invalid.

.. table:: Ring frame

   =======  ==========  ===========================================================
   Bits     Field       Meaning
   =======  ==========  ===========================================================
   31:30    ``op``      0 idle, 1 write, 2 read, 3 response
   29:27    ``hop``     nodes to pass before the target; 7 is a write to every node
   26:24    reserved    zero
   23:16    ``addr``    register address
   15:0     ``data``    write data, or read data in a response
   =======  ==========  ===========================================================

A node acts on a valid write or read with ``hop`` 0: it writes the register, or places its value in ``data``, and passes the frame on with ``op`` 3. The response to a write keeps the written data. A write with ``hop`` 7 is acted on by every node and passed on unchanged. A valid read or write with any other ``hop`` is passed on with ``hop - 1``, so a read with ``hop`` 7 reaches no node. Response and idle frames, and invalid cycles, pass unchanged. A frame addressed beyond the last node leaves with its remaining hop count, so the host can see that nobody took it.

6.2 Control register
--------------------

Every node has the register below at address 0x00.

.. table:: CONTROL, address 0x00

   =====  ======  =======  =======================================================
   Bit    Access  Reset    Meaning
   =====  ======  =======  =======================================================
   0      W1      0        request a configuration commit
   0      R       0        busy: a commit request is pending or not yet acknowledged
   15:1   R       0        zero
   =====  ======  =======  =======================================================

6.3 Configuration registers
---------------------------

Each node holds shadow registers, written over the ring, and active registers that the core uses. Shadows read back over the ring. Unmapped addresses read as zero and ignore writes. Bits above a register's listed bits are not stored and read as zero. All registers reset to zero.

.. table:: Top node registers (hop 0)

   =======  ===================  ======  ===================================================
   Address  Name                 Bits    Meaning
   =======  ===================  ======  ===================================================
   0x01     ``ORIGIN_X_LOW``     15:0    bits 15:0 of ORIGIN x, signed Q12.12
   0x02     ``ORIGIN_X_HIGH``    7:0     bits 23:16 of ORIGIN x
   0x03     ``ORIGIN_Y_LOW``     15:0    bits 15:0 of ORIGIN y
   0x04     ``ORIGIN_Y_HIGH``    7:0     bits 23:16 of ORIGIN y
   0x05     ``COLUMN_STEP_X``    15:0    signed Q4.12
   0x06     ``COLUMN_STEP_Y``    15:0    signed Q4.12
   0x07     ``ROW_STEP_X``       15:0    signed Q4.12
   0x08     ``ROW_STEP_Y``       15:0    signed Q4.12
   0x09     ``LINE_LENGTH``      9:0     cells per raster line, 0 stands for 1,024
   0x0A     ``PRIOR_STEP``       7:0     prior pixels per cell, unsigned Q2.6
   =======  ===================  ======  ===================================================

.. table:: Slice node registers (hops 1 to 4)

   ===========  ===============  ======  ===================================================
   Address      Name             Bits    Meaning
   ===========  ===============  ======  ===================================================
   0x10..0x17   ``WEIGHT``       15:0    ``W[c][k]``: register ``0x10 + 2c + (k >> 1)``, bits ``8(k & 1) + 7 : 8(k & 1)``
   0x18..0x1B   ``BIAS``         15:0    ``BIAS[c]`` at ``0x18 + c``, signed
   0x20..0x3F   ``TABLE``        15:0    ``TABLE[2i]`` in bits 7:0 and ``TABLE[2i+1]`` in bits 15:8 of ``0x20 + i``, unsigned 0 to 255
   ===========  ===============  ======  ===================================================

6.4 Configuration commit
------------------------

A commit moves every shadow register of a node into its active register at once, in the ``clk`` domain. Writing 1 to CONTROL bit 0 raises the node's request in the ``ring_clk`` domain. The request is synchronized into the ``clk`` domain, where it is pending until the node commits. The commit raises an acknowledge that is synchronized back and clears the request; the acknowledge then falls when the request is seen low. CONTROL bit 0 reads busy from the request until the acknowledge has fallen. Shadow writes while busy are ignored, as are writes to CONTROL, so the shadows are stable while they cross.

A frame start commits at all five nodes or at none, and the top decides which. A slice reports its pending request on ``result_config_pending``, and the frame-start cell waits until the top's node and all four slices have one. When the wait is over, the top's node commits, the cell leaves the walker in a later cycle, and ``retire_commit`` reaches the slices in the cycle after the top's commit, so each slice commits two cycles after the top. A slice commits on ``retire_commit`` only when it has seen its synchronized request in the last four ``clk`` cycles, which cover its report to the top and the way back. It therefore commits also when a ring reset has withdrawn the request in the meantime, and its shadows still hold the requested values then (section 7.2). The host must request a commit on every node before each frame start.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` in the top by two flip-flops, in both directions. Its synchronized value first drives every handshake output low (``offs_tready``, ``feat_tready``, ``map_tready`` and ``fused_tvalid``) from a ``clk`` register, and one cycle later resets the logic behind them. A transfer can still complete at the first three rising edges of ``clk`` after ``rst_n`` falls, four when the fall meets the synchronizer's setup window. On release the logic leaves reset first and the handshake outputs are enabled one cycle later. A handshake output therefore changes only just after a rising edge of ``clk``, and no transfer completes at an edge at which the logic behind the port is in reset.

A core reset alone clears the offset queue, the walk, the window, the scoreboard (the tile is reset), the fill router's offered words and the words in the feature port, the prior raster's state (loading, no words), the output buffer, the top's and slices' active configuration, and the commit acknowledges. Beats accepted before the handshakes fell and not yet sent as fused beats are discarded. It keeps the ring, the shadow registers, and a request raised over the ring, which is seen as pending again once the reset ends. Memory contents are not cleared and are never read before being written again.

The slices' ``rst_n`` is the top's internal reset, registered.

7.2 Ring reset
--------------

``ring_rst_n`` is synchronized to ``ring_clk`` in the top alike. Its synchronized value clears the top's commit request at once, drives ``ring_out_valid`` low one ring cycle later and resets the rest of the ring logic one ring cycle after that. The slices take the synchronized value, registered, on their ``ring_rst_n`` and sequence it alike, one ring cycle behind the top. ``ring_out_valid`` can still be high at the first three rising edges of ``ring_clk`` after ``ring_rst_n`` falls, four when the fall meets the synchronizer's setup window. A ring reset alone clears the frames in the ring, every commit request and every shadow register, and keeps the core running with its active configuration. A node clears its shadows two ``ring_clk`` edges after its request and ignores ring writes in between. The core can still act on a request for up to seven ``clk`` cycles after it clears (two synchronizer stages, the slice's report to the top and ``retire_commit`` back), so the shadows hold still until every commit that the request can cause has taken them. This holds while ``ring_clk`` runs at a quarter of ``clk`` or slower.

The outcome for a frame start depends on when the reset reaches the nodes, as the table below gives. The top's decision is the cycle in which the frame-start cell leaves the walker with a request pending at every node (section 6.4).

.. table:: Ring reset during a configuration commit

   ===================================================================  ==============================================================================
   Ring reset reaches the nodes                                         Outcome
   ===================================================================  ==============================================================================
   before the requests have crossed into ``clk``, or while they wait    no node commits; the frame-start cell waits for new requests at every node
   in the seven ``clk`` cycles in which a cleared request still counts  every node commits the requested shadows, or none does
   after the top's decision                                             every node has committed, or commits on ``retire_commit``; the reset only ends the handshakes
   together with a core reset                                           every node's active configuration is cleared by the core reset, whatever the commit did
   ===================================================================  ==============================================================================

Every cell of a frame therefore uses one request's configuration at every node. After a ring reset the host waits until every node reads idle, then writes the configuration and requests a commit on every node. A frame start that had committed before the reset has run on the configuration requested before it, and the new requests are taken by the next frame start; one that had not takes the new requests. Once it has requested again on every node, the host can tell the two apart: the top's node reads busy until the next frame start in the first case, and idle once the waiting frame start has taken the requests in the second.

7.3 Minimum lengths and test mode
---------------------------------

Each reset's minimum length and the first access after its release are given below.

.. table:: Reset lengths

   ================  ===================  ============================================  =========================================================
   Reset             Minimum low time     Covers                                        First access
   ================  ===================  ============================================  =========================================================
   ``rst_n``         16 ``clk`` cycles    two synchronizer stages, port disable, logic  The first access may be offered in the first cycle after
                                          reset, slice boundary register, the commit    ``rst_n`` rises. It is accepted once its handshake output
                                          handshake's two-stage synchronizers           is high, within 4 ``clk`` cycles.
   ``ring_rst_n``    6 ``ring_clk``       two synchronizer stages, port disable, ring   Ring frames sent in the first two ``ring_clk`` cycles
                                          reset, slice boundary register                after ``ring_rst_n`` rises are discarded, three when the
                                                                                        rise meets the synchronizer's setup window. The host
                                                                                        sends its first frame in the fourth.
   ================  ===================  ============================================  =========================================================

With ``test_mode`` high the synchronizers are bypassed, so the tester controls both resets directly.

8 Test
======

With ``test_mode`` and ``scan_en`` high, every register domain is clocked by its shift phase: ``scan_clk0`` in the top and ``scan_clk1`` to ``scan_clk4`` in ``u_slice0`` to ``u_slice3``. The top connects each slice's ``scan_clk`` to its phase. Chains stay inside their phase group. ``scan_in[14:0]`` and ``scan_out[14:0]`` are the top's chains; ``scan_in[8s+22:8s+15]`` and ``scan_out[8s+22:8s+15]`` are ``u_slice<s>``'s. SRAM chip enables are held low while ``scan_en`` is high. Clock gates take ``scan_en`` as their test enable. Clocks are stopped while ``scan_en`` changes. In the RTL the chains are not yet stitched and ``scan_out`` is driven low.
