.. ===========================================================================
.. plan.rst : specification, floorplan and clocking of Ratsnake-BGS
.. ===========================================================================

=========================
Ratsnake-BGS design plan
=========================

1 Design
========

Ratsnake-BGS is a multi-scale BEV grid sampler with map-prior fusion for the NPU of a driver-assist SoC, which carries two of them. It is implemented in ASAP7 with a 943 ps core clock (1.06 GHz at SS, 0.63 V, 100 C). For each BEV cell it forms twelve bilinear taps over a three-level feature pyramid, accumulates them for sixteen INT8 channels, gates each channel with a sigmoid of a 1x1 convolution of a map prior and streams the fused cell to the NPU. The ports, formats and behaviour are specified in the Ratsnake-BGS interface document; this plan gives the structure, the sizes and margins, the floorplan and the clocking.

The design has two levels. The top, ``bgs_top``, holds the address path, the bank scheduler, the prior sampler and the stream interfaces. Four identical hardened partitions, ``bgs_slice`` (``u_slice0`` to ``u_slice3``), each hold four channels of the pyramid tile in eight banks and their MAC lanes.

1.1 Throughput and latency
--------------------------

A slice serves ``LANES/4`` taps a cycle, so a cell takes ``48/LANES`` cycles when the banks allow it. With f fill words a cell, the banks bind at ``(12 + f)/8`` cycles a cell. A walk of one level-0 pixel a cell needs f = 168/128 = 1.31 words, which gives 1.66 cycles. At 32 lanes the fills would cost throughput, so ``LANES`` is kept between 16 and 28. The first synthesis set it to 28, the multiple of four whose slice comes nearest 25,000 cells (25,187 against 23,418 at 24). The lanes then bind at 48/28 = 1.71 cycles a cell, so the banks are 97% busy at that rate with f = 1.31, and the scheduler's window must keep them busy to reach it.

With the window full, the taps hold a fill word back until it is due, so in most cycles one bank is kept free for a fill (Ratsnake-BGS interface document, section 5.4). That bank is chosen by the window's need rather than by the words' age. The head cell retires only once all its banks are granted, and the window retires in order, so a bank kept free under the head stalls every cell behind it, while a bank that only a younger cell or no cell requests delays only that cell's tap.

The requirement is that an offset beat leaves fused within 28 cycles when its banks are free. The nominal pipeline below reaches the fused beat in cycle 20, which leaves 8 cycles for register stages that placement may ask for on the broadcast or result paths.

.. table:: Nominal pipeline of one cell, counted from the accepting edge of its offset beat

   ==========================================================  ======================  =======  =========
   Step                                                        Unit                    Level    Cycle
   ==========================================================  ======================  =======  =========
   Offset beat into the input register                         ``offset_queue``        top      0
   Written to, then read from, the 64x64 queue                 ``offset_queue``        top      1 to 3
   Raster position and per-level coordinates                   ``raster_walker``       top      4
   Twelve tap records and the window check                     ``tap_generator``       top      5 to 6
   Entry into the four-sample window                           ``bank_scheduler``      top      7
   Grants, seven taps a cycle                                  ``bank_scheduler``      top      8 to 9
   Grant bus registered at the slice boundary                  ``bank_array``          slice    10
   Bank read, data registered                                  ``bank_array``          slice    11 to 12
   Crossbar to lane groups, registered                         ``tap_crossbar``        slice    13
   INT8 products                                               ``mac_lane``            slice    14
   Accumulation into the sample's window slot                  ``slot_accumulator``    slice    15 to 16
   Convolution of the prior, sigmoid table, gate product       ``prior_gate``          slice    17 to 18
   Result registered in the top, fused beat valid              ``output_assembler``    top      19 to 20
   ==========================================================  ======================  =======  =========

The measured latency is the figure ``latency_cycles`` of the testbench's latency run, and the measured rate is ``cycles_per_cell`` of its workload run.

2 Units
=======

2.1 Estimates
-------------

The estimates below add up to the requirement's figures, 16,000 cells in the top and 25,000 in each slice, with the 24 lanes first planned. The counts of the final layouts replace them in section 2.2.

.. table:: Units and estimated cell counts

   ===================================  =====  ===================================================================  =====
   Unit                                 Level  Function                                                             Cells
   ===================================  =====  ===================================================================  =====
   ``bank_scheduler``                   top    window of four samples, one read per bank a cycle, shared reads      4,500
   ``tap_generator``                    top    floor and fraction per level, bank map, bilinear times level weight  3,000
   ``fill_router``                      top    feature stream, group sequencing, fill buffer, fill requests         2,500
   ``prior_sampler``                    top    map stream, four prior banks, bilinear prior sample                  1,500
   ``output_assembler``                 top    results, output buffer, credits, fused stream                        1,500
   ``raster_walker``, ``offset_queue``  top    raster walk, offset stream and queue                                 1,600
   ``ring_node``, ``top_config``        top    register ring node and configuration commit                          1,000
   reset, clock and test logic          top    reset control, clock muxes, boundary and broadcast registers           400
   ``mac_lane`` (28)                    slice  INT8 feature times 8-bit tap weight                                  7,000
   ``slot_accumulator``                 slice  four slots by four channels, masked adder per slot                   5,000
   ``prior_gate``                       slice  1x1 convolution of the prior, sigmoid table, gate product            5,000
   ``tap_crossbar``                     slice  eight bank words to seven lane groups                                2,500
   ``bank_array``                       slice  eight bank wrappers, address and enable registers, read registers    2,000
   ``ring_node``, ``slice_config``      slice  slice ring node, weights, bias and table                             1,500
   boundary registers and control       slice  grant, retire and result registers, clock gates                      2,000
   ===================================  =====  ===================================================================  =====

2.2 Cells of the final layouts
------------------------------

The clock-gated RTL is routed as run S15 for the slice and run T14 for the top. A cell belongs to the unit named first in its instance path. Cells that synthesis named after its own nets are given the unit of the nearest named cell through the nets, and the cells that the layout adds are counted by kind from their name. Fill, tap and end cells are not placed cells. Each table is printed by ``python3 scripts/cells_by_unit.py 6_final.v --synthesis 1_synth.v --rst --run NAME`` on the level's routed and synthesized netlists.

The top's units are counted below.

.. table:: Cells of the top by unit, run T14

   ========================================  =======  =========  ============  =====  ========
   Unit or kind                              Planned  Synthesis  Placed (T14)  Flops  Off plan
   ========================================  =======  =========  ============  =====  ========
   ``bank_scheduler``                          4,500      6,883         6,782  1,012      +51%
   ``tap_generator``                           3,000      3,142         3,095    432       +3%
   ``fill_router``, ``group_scoreboard``       2,500      5,031         5,014  2,363     +101%
   ``prior_sampler``                           1,500      3,028         2,967    582      +98%
   ``output_assembler``                        1,500      3,564         3,462  2,121     +131%
   ``raster_walker``, ``offset_queue``         1,600      1,560         1,599    466       -0%
   ``ring_node``, ``top_config``               1,000        790           779    299      -22%
   reset, clocks, test, broadcast registers      400      1,055           877    356     +119%
   clock tree                                                             853      0
   hold buffers                                                         3,095      0
   timing repair                                                        3,535      0
   slew and load repair                                                   222      0
   port buffers                                                           511      0
   placed cells                               16,000     25,054        32,791  7,631     +105%
   tap cells                                                              923
   end caps                                                             3,682
   fill cells                                                         325,867
   ========================================  =======  =========  ============  =====  ========

The slice's units are counted below.

.. table:: Cells of the slice by unit, run S15

   ===============================  =======  =========  ============  =====  ========
   Unit or kind                     Planned  Synthesis  Placed (S15)  Flops  Off plan
   ===============================  =======  =========  ============  =====  ========
   ``mac_lane`` (28)                  7,000      4,265         4,174    448      -40%
   ``slot_accumulator``               5,000      6,676         6,577    673      +32%
   ``prior_gate``                     5,000      4,966         4,929    502       -1%
   ``tap_crossbar``                   2,500      1,399         1,440    301      -42%
   ``bank_array``                     2,000        558           563    380      -72%
   ``ring_node``, ``slice_config``    1,500      2,786         2,780  1,447      +85%
   boundary registers and control     2,000        651           627    374      -69%
   clock tree                                                    502      0
   hold buffers                                                1,923      0
   timing repair                                               1,433      0
   slew and load repair                                            4      0
   port buffers                                                  368      0
   placed cells                      25,000     21,313        25,320  4,125       +1%
   tap cells                                                     440
   end caps                                                    1,988
   fill cells                                                178,764
   ===============================  =======  =========  ============  =====  ========

Every unit that lies more than 25% off its estimate is explained below from its RTL and the registers of its synthesized netlist.

.. table:: Causes of the differences from the estimates

   ======================================  =====  ========  =============================================================================================================================
   Unit                                    Level  Off plan  Cause
   ======================================  =====  ========  =============================================================================================================================
   ``bank_scheduler``                      top    +51%      The window keeps twelve word addresses and twelve weights for each of four cells (``slot_word0`` to ``slot_word2``, 288 bits, and ``slot_weight``, 384 bits), and its picks serve seven lane groups at 28 lanes with shared reads and an age order over twelve offered fill words.
   ``fill_router``, ``group_scoreboard``   top    +101%     Twelve offered fill words of 128 bits are held in flops (``word_data``, 1,536 bits, raised from six for the cell rate) with their age matrix (144 bits), and the fill data bus selects one of the twelve.
   ``prior_sampler``                       top    +98%      The bilinear sample takes twelve product operators (eight of 8 by 5 bits and four sums of two 12 by 5 products), a 128-bit read register and a queue of eight 32-bit samples (256 bits) that holds each sample from the cell's walk to its retire.
   ``output_assembler``                    top    +131%     The output buffer holds its 16 beats of 130 bits in flops (``store``, 1,820 bits, and two output registers), and every result bit reaches 14 entries and a 14-to-1 read multiplexer.
   reset, clocks, test, broadcast          top    +119%     The broadcast stage registers the whole grant bus in the top (``bus_payload``, 329 bits, and ``bus_control``, 17 bits), which is 346 of the row's 356 flops.
   ``mac_lane`` (28)                       slice  -40%      Each lane is one signed 8 by 8 product into a gated 16-bit register, about 149 cells a lane against the 292 estimated at 24 lanes.
   ``slot_accumulator``                    slice  +32%      Each of four slots and four channels adds the masked products of seven lane groups (``slot_sum``, 304 bits) into a 20-bit accumulator (320 bits), so sixteen adder trees of seven inputs are built instead of six.
   ``tap_crossbar``                        slice  -42%      Seven registered 8-to-1 selections of a 32-bit bank word (301 flops) behind clock gates need less logic than estimated.
   ``bank_array``                          slice  -72%      Around the eight bank wrappers the unit holds only the read registers (256 bits), the read addresses (64 bits) and the write word (32 bits), and the gated read registers need no recirculation.
   ``ring_node``, ``slice_config``         slice  +85%      The sigmoid table (512 bits), the weights (128 bits) and the biases (64 bits) are each held twice in flops, as shadows in the ring domain and as the active copy that a commit loads, with a read-back selection of the shadows.
   boundary registers and control          slice  -69%      The slice's own flops are mainly the three stages of lane grants (294 bits) and the retire stages, all but the valid bits behind clock gates, with little logic between them.
   ======================================  =====  ========  =============================================================================================================================

Clock gating took the recirculating multiplexers out of every gated register, so the top's synthesized cells fell from 35,352 to 25,054 and the slice's from 25,097 to 21,313 with the same registers. The layout adds 7,737 cells to the top, 24% of its placed cells. About half of its 3,095 hold buffers delay the stream inputs, whose minimum input delay is zero, and about 400 delay scan inputs between gated branches. The scan chains keep the flops behind one clock gate together, which took the top from 7,408 hold buffers to 3,095 and the slice from 2,874 to 1,923. A search of both synthesized netlists for flops with one data net found three pairs in the top and none in the slice. The frame start of a retire, which the broadcast stage and the output assembler both registered, is now taken from the broadcast register. The other two pairs are the lowest bits of the prior sampler's factor pairs, whose sum is always 16, and they stay, because the second factor of each pair spares a subtraction ahead of its product on one of the top's slowest paths.

2.3 Size of the top
-------------------

The top was estimated at 16,000 cells with 3,500 flops. The clock-gated RTL synthesizes to 25,054 cells with 7,631 flops, and the routed top places 32,791 cells. The difference has the following causes:

- The output buffer and the twelve offered fill words are storage in flops that the estimate did not size. With the group scoreboard these units place 8,476 cells and 4,484 flops against 4,000 cells estimated.
- The scheduler serves seven lane groups at 28 lanes with shared reads and twelve fill offers, which adds 2,282 cells.
- The prior sampler's product operators and sample queue add 1,467 cells.
- The broadcast registers, which the estimate counted within 400 cells for reset, clocks and test, hold the whole grant bus in 346 flops.
- The layout adds 7,737 cells for hold, timing repair, port buffers and the clock tree.

The planned size of the top is therefore 25,000 cells at synthesis and 32,800 placed, with 7,631 flops. The chain count in section 5 and the top's layout rest on these figures. With four slices of 25,320 placed cells the block places 134,071 cells, 16% more than the requirement's figure of about 116,000.

3 Memories
==========

The design has 37 SRAM macros, each behind a wrapper that gates its clock with its chip enable and forces the chip enable low while ``scan_en`` is high.

.. table:: Memories

   ===============================  ============================  =====  ======  =====================================
   Use                              Macro                         Count  Level   Notes
   ===============================  ============================  =====  ======  =====================================
   Offset queue                     ``fakeregfile_64x64``         1      top     one read and one write port
   Prior raster, by x and y parity  ``fakeram7_256x32``           4      top     the four bilinear neighbours lie in four banks
   Pyramid tile, four channels      ``fakeram7_256x32``           32     slice   eight in each slice
   ===============================  ============================  =====  ======  =====================================

The SRAM Liberty views are typical only, so timing derates them by 10%. Clock to read data is then about 240 ps, and read data is registered before any logic. Every figure that rests on these views is an estimate. The views charge 1.345 pJ on every clock edge (2.85 mW for a bank clocked every cycle), which is why each SRAM clock is gated by its chip enable.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has three clocks at its ports. The five shift phases are supplied at the ports by the test clock controller, one 200 MHz clock each, 1 ns apart, which keeps the stagger exact at every corner.

.. table:: Clocks

   ===========================  ===================  ==========================  =============================================
   Clock                        Ports                Period                      Drives
   ===========================  ===================  ==========================  =============================================
   ``clk``                      ``clk``              0.943 ns                    core logic and SRAMs, capture in test
   ``ring_clk``                 ``ring_clk``         10 ns                       ring nodes and shadow registers
   ``scan_clk0``..``4``         one port each        5 ns, rising at 0 to 4 ns   shift of the top (0) and of slices 0 to 3 (1 to 4)
   ===========================  ===================  ==========================  =============================================

The three clocks are asynchronous to each other. In every register domain a clock mux selects the shift phase when ``scan_en`` is high, so a slice shifts only on its own phase. Clocks are stopped while ``scan_en`` changes.

4.2 Crossings
-------------

Only the register ring's configuration crosses between ``clk`` and ``ring_clk``. Each node's commit request and acknowledge cross through two-flop synchronizers, and the shadow registers cross as held data qualified by the synchronized request, since shadow writes are refused while a request is pending. The resets cross through their synchronizers in the top.

4.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are synchronized in the top in both directions, so handshake outputs change only just after a clock edge. Each reset first disables its domain's handshake outputs from a register and resets the logic behind them one cycle later. The synchronized resets reach each slice as its ports ``rst_n`` and ``ring_rst_n``. The kit's scan flops have no asynchronous reset, so every flop is reset synchronously. In ``test_mode`` the synchronizers are bypassed and the tester controls reset. The interface document gives what each reset clears and its minimum length.

4.4 Modes
---------

Sign-off times three modes, which all constraints and limits name.

.. table:: Modes

   ===========  ===========  =============  ===========================  =============================================
   Mode         ``scan_en``  ``test_mode``  Clocks                       Timed as
   ===========  ===========  =============  ===========================  =============================================
   ``func``     0            0              ``clk``, ``ring_clk``        the functional specification
   ``capture``  0            1              ``clk``, ``ring_clk``        functional mode, with the reset bypass
   ``shift``    1            1              ``scan_clk0`` to ``4``       scan ports at 2 ns, each phase against its group
   ===========  ===========  =============  ===========================  =============================================

4.5 Clock gating
----------------

Every register group of four or more bits that loads under one common enable is clocked through its own clock gate, the kit's ICG cell behind the wrapper ``bgs_clock_gate``. The gate's enable is the group's load condition, with the synchronous reset ORed in, so that a reset always reaches the group. Groups of fewer than four bits and registers that load every cycle keep their clock and recirculating multiplexer, since a gate costs the area of about two multiplexer bits. The gates take their domain's clock below the clock mux, so shift and capture pass through them. Their test enable is ``scan_en``, so every flop shifts, and in capture the functional enables act and the gates are tested at speed.

The gates are written in the RTL. Synthesis infers none here, because every register's clock comes through the clock mux of its domain. The clock tree builder balances each gated branch against the free ones, and the skew target of section 7.3 holds for the gated registers too.

5 Scan
======

Each slice shifts only its own flops, so chains stay inside their phase group and balance comes from the number of chains in each group. The plan's estimate of 4,500 flops in a slice and 3,500 in the top gave 10 chains a slice and 8 in the top. The first synthesis at 28 lanes gave about 4,120 flops in a slice and 5,830 in the top, which set 12 chains in the top and 9 in each slice. After scan insertion and the scheduler's changes the top holds 7,632 flops and a slice 4,125, and that split would leave chains of 636 and 458 flops, 28% apart. The top therefore has 15 chains of about 509 flops and each slice 8 of about 516: 47 chains within 2% of each other. A chain that must cross a group does so through a lockup latch clocked by the launching phase, and only into a phase that lags by 1 or 2 ns, since the latch holds only while the launching phase is high (2.5 ns). Clock gates are the kit's ICG cells with their test enable on ``scan_en``. The RTL declares the scan ports. Scan flops replace the plain flops after the floorplan, and chains are stitched by location after a first global placement.

6 Floorplan
===========

6.1 Slice
---------

The plan's slice outline was 142 by 88 um (12,496 um2), with its port edge on a long edge (south in R0). Utilization counts cells, taps and macros over the core. The estimate was 3,250 um2 of cells at synthesis and 2,809 um2 of banks (eight of 8.36 by 42 um). Scan, the clock tree, repair and hold buffers are allowed 20% growth of the cells:

``(1.2 x 3,250 + 2,809) / 12,496 = 54%``

At 28 lanes the routed slice held about 4,200 um2 of cells, so that outline gave 57.96%, and the outline was frozen with the RTL at 142.02 by 95.04 um (2,630 sites by 352 rows), which the routed slice filled to 53.6%. Clock gating took the slice to about 3,970 um2 of cells and 51.6% of that core, so the outline is now 142.02 by 92.34 um (2,630 sites by 342 rows, 13,114 um2), which the routed slice fills to 53.2%. The port edge stays the south edge, so the pins and banks keep their places along the long edges.

The eight banks stand in a row along the far edge in back-to-back pairs, their pins facing pin-access gaps. The lanes, accumulators and gate lie between the banks and the port edge. Slices route on M1 to M6 and bring their supplies out on M6.

6.2 Top
-------

The top's outline is the SoC's L: a box of 296.04 by 333.02 um without its northeast quarter (x above 148.02 um and y above 166.51 um), which holds the safety-island CPU cluster. The plan's box of 296 by 310 um grew with the slices' outline and with a hub strip of 40 um instead of 30, in which the routes over the offset queue had run long enough to break the slew limit. The notch edges carry no pins, and no cell, wire or strap lies over the notch. The box is sized from the slices. Every slice faces the hub or a channel that is fed over one slice on M7, which runs north and south.

.. table:: Regions of the top

   ====================  ===============================  ===================  =============================================
   Region                Lower left or extent (um)        Orientation          Faces
   ====================  ===============================  ===================  =============================================
   ``u_slice2``          (2, 2)                           MX, port edge north  hub
   ``u_slice3``          (152.02, 2)                      MX, port edge north  hub, east part
   hub, west strip       (0, 94.34) to (148, 134.34)                           NPU pins on the west edge
   hub, east part        (148, 94.34) to (296, 166.51)                         scheduler at the bend, prior banks, scan pins
   ``u_slice1``          (2, 134.34)                      R0, port edge south  hub
   channel               y from 226.68 to 236.68                               ``u_slice0``'s port edge, fed on M7
   ``u_slice0``          (2, 236.68)                      R0, port edge south  channel
   ====================  ===============================  ===================  =============================================

The scheduler sits near (148, 105), about 90 um from three port edges and 190 um from ``u_slice0``'s, so the grant bus has one full cycle from the scheduler's register to the slice's input register. The map fill and ring pins lie on the south edge around the gap between ``u_slice2`` and ``u_slice3`` and reach the hub through that gap and on M7. The offset queue, fill router and output assembler sit in the west strip next to the NPU pins. The prior banks and the map fill logic sit in the east part. Channels between partitions and macros are under 12 um.

6.3 Power
---------

The top routes signals on M1 to M7, so only M7 crosses a slice. M8 and M9 carry power only, as a mesh fed from VDD and VSS bumps on a 50 um grid in a checkerboard. The array is centred on each axis of the box, and every bump pad lies inside the outline and clear of the notch. Sign-off and the project's own IR script feed the grid at the bump sites.

6.4 Spare cells
---------------

A released block is changed later in its metal and via layers only, so that a fix can go into a chip whose base masks are made. Each level therefore carries clusters of spare cells, placed and powered with the logic but tied off, which such a change wires in.

The mix of a cluster follows the fixes that a late change to this design most likely needs. Most control state here is a request, valid or grant bit that a ring node, the bank scheduler or a retire stage sets, holds and clears, so a cluster holds two registers and what each needs for a synchronous reset and a load enable: an AO22 selects the new or the held value, a NAND2 with the active-low reset forms D, and the flop's QN gives the state back inverted. Beyond that a patch most often gates a condition, inverts a signal or drives a longer wire, which the NAND2, NOR2, INV, XOR2, OAI21 and buffer serve. Swapping two signals needs no cell, only their wires. The cells are RVT at x1, since a spare serves a fix off the critical paths and RVT leaks least. The buffer is x4 to drive a patch's longest wire. Two TIELO cells and one TIEHI cell of the cluster's own hold every input, with at most 12 pins on a tie, and a patch takes its constants from them.

The cells of one cluster are listed below.

.. table:: Cells of one spare cluster

   ==============  =====  ============================================  ==========
   Cell            Count  Use in a patch                                Width (um)
   ==============  =====  ============================================  ==========
   ``DFFHQNx1``    2      register, clock pin tied low until used       2.160
   ``AO22x1``      2      load-enable select                            0.972
   ``NAND2x1``     2      reset gate, condition                         0.648
   ``NOR2x1``      2      condition                                     0.648
   ``INVx1``       2      inversion, enable complement                  0.324
   ``XOR2x1``      1      controlled inversion, compare                 0.648
   ``OAI21x1``     1      gated select                                  0.432
   ``BUFx4``       1      longer route                                  0.378
   ``TIELOx1``     2      holds inputs low                              0.324
   ``TIEHIx1``     1      holds the NAND2 and OAI21 inputs high         0.162
   Total           16                                                   6.696
   ==============  =====  ============================================  ==========

A cluster takes 1.808 um2. Its flops are not scan flops and are in no chain.

The pitch comes from the reach of a patch. The core is cut into square bins of 25 um, and every bin that holds a logic cell gets one cluster, at the place whose largest distance along the routes (Manhattan distance) to that logic is least. A logic cell then lies within 25 um of its bin's cluster, and the plan's bound is 30 um, which leaves 5 um for legalization. Repairs after the spares are placed put buffers on any row, also in bins that held no logic, so a bin of rows whose middle lies more than 30 um from every cluster gets a cluster there as well. A patch of that length routes on M2 to M4, under the M5 and M6 straps of both levels and between the slice's M3 straps, which take two tracks in 5.4 um. It crosses about three global-route tiles of 10.8 um, so it adds no new congestion to a level whose global routes have none. A smaller pitch would raise the count by the square of the ratio for little shorter wire, and a larger one would leave logic more than 30 um away.

Global placement can leave cells over a slice or the notch, where no row lies, so only logic over a row is counted. In the top the query runs once the port buffers stand at the edges, since they are logic far from the rest. The counts below are the query's on the layouts of runs S25 and T30, with the routed standard-cell area (spares included, no fill, decoupling or tap cells). They follow from the rule and the placement, not from a target. The targets check holds the slice to at least 23 complete clusters, the count of run S22, and the top to at least 58, the count of T30.

.. table:: Spare clusters by level

   =========  ========  =====  ==========  ========================  =====
   Level      Clusters  Cells  Area (um2)  Standard-cell area (um2)  Share
   =========  ========  =====  ==========  ========================  =====
   Slice      24        384    43.4        4,012                     1.08%
   Top        58        928    104.9       5,963                     1.76%
   =========  ========  =====  ==========  ========================  =====

The slice's logic is dense and fills one block under the banks, so 24 clusters reach all of it at about 1% of its cell area. Each of the four instances carries them, since the four are one master, which puts 96 clusters in the slices of a chip. The top's logic is spread thinner over the hub, the arms, the channel and the port buffers along the edges, and each bin with any logic needs its own cluster. Further clusters cover rows that held no logic when the spares were placed, such as the strips of rows above ``u_slice0`` and between ``u_slice0`` and the notch, and the gap between the prior banks, where in run T24 the repair on global routes had placed a buffer 35.5 um from the nearest cluster. That takes the top to 1.76% of its cell area. Both levels lie in the usual 1% to 2%, which the targets check holds.

In the slice the clusters lie over the logic between the banks and the port edge. In the top they lie over the hub and its arms, with clusters beside the ring node, the bank scheduler, the fill router, the output assembler and the stream ports, since each of these holds logic. The notch and the slices hold no rows and get none. A spare takes row sites like any logic cell and adds no routing blockage, so it narrows no channel. The spares count in utilization. They add 0.32 points to the slice, whose routed utilization is 53.46% (S22) and stays within 54 +- 1%, and the outlines do not change.

The flow builds the clusters after global placement, so that detailed placement legalizes them with the rest. Every spare's name starts with ``spare_``. Spare gates, ties and tie nets are marked dont_touch, so no repair or resizing removes them. The spare flops carry no dont_touch, since the clock tree builder stops on a dont_touch register, and their clock pins are tied low, so that the builder never meets them. The project's targets check counts the spares and their area by level and measures the largest distance from any logic cell to a complete cluster, against the figures above.

6.5 Decoupling cells
--------------------

Every gap in the rows that is wide enough takes a decoupling cell, and fillers take only the gaps of one to three sites and the odd site that the even-width decoupling cells leave. The cells are the kit's DECAPx10, x6, x4, x2 and x1, filled largest first, in the flavour of the cell to the gap's left, as the fillers are. They go in ahead of the detailed routes, because they carry M1 shapes that a router must see, and a cell added after routing can break spacing to a wire. Where a repair on the routed top needs room, the decoupling cells and fillers are taken out and put back before the changed nets are routed.

The libraries give neither capacitance nor leakage for these cells, so both come from the kit's transistor netlists with its BSIM-CMG models, as ``scripts/decap_figures.py`` measures them (supply to ground at 1 MHz, TT 0.7 V 25 C and SS 0.63 V 100 C). A DECAPx10 of RVT holds 5.36 fF at TT (16.7 fF per um2 of cell) and leaks 16 pW, about 60 fins of gate oxide. The totals of the final layouts follow.

.. table:: Decoupling cells by level (runs S22 and T26)

   =========  ======  ==========  =============  ========================  =================  ====================
   Level      Cells   Area (um2)  Share of rows  Capacitance at TT (pF)    fF per um2 of      Leakage TT / SS (uW)
                                                                           core / of rows
   =========  ======  ==========  =============  ========================  =================  ====================
   Slice      22,797  4,733       51.8%          75.4                      5.86 / 8.26        0.243 / 0.290
   Top        36,069  8,583       57.7%          139.2                     1.41 / 9.36        0.440 / 0.525
   =========  ======  ==========  =============  ========================  =================  ====================

The slice's core is 12,862 um2, of which the banks take 2,809 um2 and the rows 9,132 um2. The top's core of 98,551 um2 is mostly slices, and its rows cover 14,881 um2. A chip's four slices and top hold 441 pF. The leakage is gate leakage of devices held on, so it hardly grows from TT to SS, and it is 0.02% of the slice's leakage and 0.06% of the top's own at TT (1.067 mW and 0.696 mW in the sign-off power of S21 and T26), well below the accuracy of either figure. The kit's tie cells, built like a decoupling cell, leak 1.2 to 1.8 times more in their Liberty views than in this measurement, so the leakage may be up to twice the figure shown, which changes nothing. The decoupling cells were therefore put into every gap they fit rather than only where the drop is highest. The static IR check does not count them, and it is unchanged.

7 Budgets
=========

7.1 Timing
----------

Timing is closed at SS, 0.63 V, 100 C with extracted parasitics, 5% OCV derates and 30 ps of setup uncertainty, and hold at SS and FF with 8 ps. The logic budget of a core cycle follows.

.. table:: Core cycle budget

   ==========================================  ==========
   Item                                        ps
   ==========================================  ==========
   Period                                      943
   Setup uncertainty                           -30
   Scan flop clock to output                   -90
   Scan flop setup                             -35
   Late derate on about 700 ps of logic        -35
   Derate of the unshared clock tree           -10 to -30
   Left for logic and wire                     about 740
   ==========================================  ==========

The SRAM read path uses 240 ps of it before its register, and the crossbar is registered ahead of the multipliers. An NPU input has 943 - 380 - 30 = 533 ps from pin to register, a map input 443 ps. Budgets count from the mean clock arrival at the port registers.

7.2 Power and IR drop
---------------------

Static IR drop is limited to 3% per rail at 1.25 times peak power. The drops of the top and a slice add, so at sign-off's own power (1.0 times the workload, the functional peak of sustained sampling with fills running) the top is held to 1.8% and each slice to 0.6%: 1.25 x (1.8% + 0.6%) = 3%. The requirement counts each SRAM at 1.5 mW when accessed every cycle. Sign-off takes SRAM power from the views, 1.345 pJ a clock edge, which is higher, so its check is the stricter one. The project's own IR script judges the requirement itself in both modes, at 1.25 times peak with each SRAM at 1.5 mW times its access rate. Shift power comes from a shift simulation with random fill, in the worst 1 ns phase window. Besides the sum, it judges each level against its share in each mode: the top's own drop at most 2.25% and each slice instance's own drop at most 0.75% at 1.25 times, on each rail, each in its worst window, so that a level's margin cannot hide the other's miss.

The same shares serve both modes. Shift draws less than function mode at both levels (one slice shifts at a time, about 18 mW against 23 mW a slice in function mode, with the SRAMs idle). Its only miss was a slice's VSS drop of 1.227% at 18.3 mW, from two weak VSS rails of the slice's own grid, which the grid now feeds (``runs/ir_share.rst``): on the rebuilt layouts a slice's shift drop is at most 0.46% on VDD and 0.40% on VSS, and the top's 1.31% against 1.80% in function mode. A split of its own for shift would move margin to the level that has it to spare there and hide a weak grid, so the split stays 1.8% and 0.6% at 1.0 times in both modes.

7.3 Other targets
-----------------

The project's own scripts measure the targets that sign-off does not: slice utilization, SLVT share (at most 25% of cells), hold buffer area (under 10% of cell area), skew (100 ps flat in function and within each shift phase), chain count and balance, and channel widths (under 12 um).

8 Status
========

The RTL was frozen at commit 5ce2a10. Clock gating throughout (section 4.5) was added after the freeze, since the requirement for it was not met, and is recorded in ``runs/clock_gating.rst``. The routed slice's outline is now 142.02 by 92.34 um (2,630 sites by 342 rows), with cells, taps and banks over 53.2% of its core, and the top's box is 296.04 by 333.02 um. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/`` with it.
