.. ===========================================================================
.. integration.rst : integration notes for bgs_top in the SoC
.. ===========================================================================

================================
Ratsnake-BGS integration notes
================================

1 Design
========

``bgs_top`` is one hard block of the driver-assist SoC, which carries two of them. It contains four instances of the hardened partition ``bgs_slice``, 37 SRAM macros and the top's own logic, and is delivered as a routed layout in ASAP7 with LEF, Liberty, netlist, parasitics and constraints for each of the two levels. Its function, ports and formats are specified in the Ratsnake-BGS interface document, and its structure and budgets in the Ratsnake-BGS design plan. These notes give what the SoC needs to place, supply, clock, constrain and test the block.

The views described here are written by ``make handoff`` from the final layouts of release 1.1 (commit 689fa96), runs S18 (slice) and T20 (top), whose whole sign-off passes at both levels.

2 Outline and pins
==================

2.1 Outline and notch
---------------------

The block fills an L: a box of 296.04 by 333.02 um without its northeast quarter, which holds the safety-island CPU cluster. The table below gives the outline.

.. table:: Outline of bgs_top

   ======================  ===========================================
   Item                    Value
   ======================  ===========================================
   Bounding box            (0, 0) to (296.04, 333.02) um
   Notch (CPU cluster)     x above 148.02 um and y above 166.51 um
   Outline vertices        (0, 0), (296.04, 0), (296.04, 166.51), (148.02, 166.51), (148.02, 333.02), (0, 333.02)
   Rows                    stop 1.0 um short of both notch edges
   Placement grid          ASAP7 site ``asap7sc7p5t``
   ======================  ===========================================

No cell, wire, strap or pin of the block lies over the notch, and its edges carry no pins. The kit's technology LEF has no overlap layer, so the LEF gives the bounding box as the macro's size and marks the L by its obstructions. The notch is free on every layer, and the SoC places the CPU cluster there overlapping the macro's box. The load check of section 9 confirms that no obstruction lies in the notch.

2.2 Pins by interface
---------------------

Every signal pin lies on the die edge, on two layers of the edge's direction, two routing tracks apart. Pin shapes are 0.084 by 0.024 um on M4, 0.069 by 0.032 um on M6, and the transposed sizes on M5 and M7. The table lists the pins by interface, with the span that each group occupies along its edge.

.. table:: Pin edges and layers of bgs_top

   ===============================================  =====  ================  ==========  ===================
   Interface                                        Edge   Span (um)         Layers      Pitch (um)
   ===============================================  =====  ================  ==========  ===================
   ``offs_*`` (66 pins)                             west   y 97.60-117.06    M4, M6      0.096 (M4), 0.128 (M6)
   ``feat_*`` (131 pins)                            west   y 102.08-132.14   M4, M6      0.096, 0.128
   ``fused_*`` (132 pins)                           west   y 100.16-133.18   M4, M6      0.096, 0.128
   ``clk``, ``rst_n``                               west   y 134.16, 100.29  M4, M6
   ``map_*`` (34 pins)                              south  x 148.29-159.98   M5, M7      0.096 (M5), 0.128 (M7)
   ``ring_*`` (68 pins with ``ring_clk``)           south  x 136.85-159.55   M5, M7      0.096, 0.128
   ``scan_in``, ``scan_out`` (94 pins)              east   y 97.68-169.68    M4, M6      0.096, 0.128
   ``scan_clk*``, ``scan_en``, ``test_mode``        east   y 97.58-169.78    M4, M6
   ===============================================  =====  ================  ==========  ===================

The streams interleave on the west edge, because the pins were placed by connectivity within each edge's span. The LEF holds the exact position of each pin.

2.3 Partition abstract
----------------------

``bgs_slice`` is handed off as a partition abstract, with which the top was built and signed off. Its properties are given below.

.. table:: Abstract of bgs_slice

   ======================  ========================================================================
   Item                    Value
   ======================  ========================================================================
   Size                    142.02 by 92.34 um, class BLOCK
   Signal pins             373, every one on the south edge (the port edge) on M5, 0.024 by 0.48 um, at least 0.192 um apart
   Supply pins             VDD and VSS, 18 straps each on M6, 0.288 um wide, across the whole width every 5.4 um
   Obstructions            M1 to M6 and the threshold implant layers over the whole outline
   Routing layers          M1 to M6; the top crosses a slice only on M7
   ======================  ========================================================================

The top places its slices as below. A slice in MX has its port edge north.

.. table:: Slice instances in bgs_top

   ============  ==================  ===========  ===========================
   Instance      Lower left (um)     Orientation  Shift phase
   ============  ==================  ===========  ===========================
   ``u_slice0``  (2, 242.08)         R0           ``scan_clk1``
   ``u_slice1``  (2, 137.04)         R0           ``scan_clk2``
   ``u_slice2``  (2, 2)              MX           ``scan_clk3``
   ``u_slice3``  (152.02, 2)         MX           ``scan_clk4``
   ============  ==================  ===========  ===========================

3 Power grid and bumps
======================

3.1 Grid
--------

The block has one supply domain, VDD and VSS. Its grid rises from the M1 and M2 rails through M5 and M6 straps to M7, and M8 and M9 carry power only, as a mesh that is fed from bumps. The straps that the SoC connects to are listed below.

.. table:: Straps of the top grid

   =====  ==========  ===========  ============  ==============  ====================================
   Layer  Direction   Width (um)   Space (um)    Pitch (um)      Note
   =====  ==========  ===========  ============  ==============  ====================================
   M7     vertical    0.544        1.0           7.2             joins the slices' M6 pins
   M8     horizontal  1.5          1.0           5.0 a pair      a VDD and a VSS strap every 5 um
   M9     vertical    1.5          1.0           5.0 a pair      a VDD and a VSS strap every 5 um
   =====  ==========  ===========  ============  ==============  ====================================

The M8 and M9 straps stop at the notch edges. In the LEF the supply pins VDD and VSS hold every M8 and M9 strap of their net, and one extra port of class BUMP for each bump site (section 3.2).

3.2 Bumps
---------

VDD and VSS bumps stand on a 50 um checkerboard that is centred on each axis of the box, so that every 20 um pad lies inside the outline. The site in column i and row j (both counted from 0 at the south-west) is VDD when i + j is even and VSS otherwise, and no pad lies over the notch. This gives 30 sites, 15 of each net. Each bump pad is 20 um square and lands on the four M9 straps of its net under it. The sign-off IR analysis and the project's own IR check feed each bump through those straps at points 4 um apart.

.. table:: Bump sites

   ================  ===========================================  ======
   Columns x (um)    Rows y (um)                                  Sites
   ================  ===========================================  ======
   23.02, 73.02,     16.51, 66.51, 116.51, 166.51, 216.51,        21
   123.02            266.51, 316.51
   173.02, 223.02,   16.51, 66.51, 116.51                         9
   273.02
   ================  ===========================================  ======

The block draws nothing on the pad layer above M9, which is left to the SoC's bumps and redistribution.

3.3 Power and IR drop
---------------------

Static IR drop must stay within 3% of the supply on each rail at 1.25 times peak power, in function and in shift. The drops of the top and of a slice add, so sign-off holds the top to 1.8% and each slice to 0.6% at its own power. The project's IR check judges the requirement at 1.25 times peak in both modes, with each SRAM at 1.5 mW times its access rate and shift judged in the worst 1 ns phase window.

The sign-off figures below are those of runs S18 and T20. The project's IR check by level was run on S17 and T17, which have the same power grid and the release 1.0 scheduler, and was not run again on S18 and T20.

.. table:: Power and IR drop (runs S18 and T20, IR check on S17 and T17)

   =============================================  ================  ================  =========
   Figure                                         Function          Shift             Limit
   =============================================  ================  ================  =========
   Power, sign-off, top with its slices           122.6 mW (T20)    not measured
   Power, sign-off, one slice                     25.75 mW (S18)    not measured
   Drop, sign-off, top                            1.335% (T20)      not measured      1.8%
   Drop, sign-off, slice                          0.307% (S18)      not measured      0.6%
   Drop at 1.25 times peak, VDD, top and slice    1.80% and 0.44%   1.31% and 0.46%   2.25% and 0.75%
   Drop at 1.25 times peak, VSS, top and slice    1.42% and 0.42%   1.16% and 0.40%   2.25% and 0.75%
   Drop at 1.25 times peak, VDD, sum              2.24%             1.58%             3%
   Drop at 1.25 times peak, VSS, sum              1.84%             1.50%             3%
   =============================================  ================  ================  =========

Functional activity comes from the testbench's sustained workload on the routed netlists, and shift activity from a shift simulation with random fill. The IR check takes power at the typical corner and a 0.7 V supply.

4 Clocks
========

4.1 Clocks at the ports
-----------------------

The block has three clock domains, asynchronous to each other. The shift clock is five ports, one phase a port. ``ring_clk`` may be any clock up to a quarter of the frequency of ``clk``, because a ring reset clears the commit requests only two ring cycles ahead of the shadows that a commit copies (interface document, section 7.2). The clocks are listed below with the mean insertion delay from the port to the registers of the top (run T20).

.. table:: Clocks of bgs_top

   ======================  ==========  ================================  =====================  ======================
   Clock                   Period      Waveform                          Insertion, SS (ps)     Insertion, FF (ps)
   ======================  ==========  ================================  =====================  ======================
   ``clk``                 943 ps      rising at 0, 50% duty             719                    399
   ``ring_clk``            10 ns       rising at 0, 50% duty             626                    354
   ``scan_clk0``           5 ns        rising at 0 ns, falling 2.5 ns    434                    242
   ``scan_clk1`` to ``4``  5 ns        rising at 1 to 4 ns, high 2.5 ns  into each slice
   ======================  ==========  ================================  =====================  ======================

Skew of ``clk`` among the top's registers is 21.2 ps at SS and 25.3 ps at FF in run T20. Flat across the levels it was 29.5 ps in release 1.0, and within each shift phase below 30 ps; the flat figures were not measured again on T20. The Liberty views carry the latencies from each clock port to every register that a port meets.

4.2 Test clock controller
-------------------------

The SoC's test clock controller supplies the clocks of test mode. The block derives no phase itself, so that the 1 ns stagger stays exact at every corner. It must provide the following:

* Five shift phases on ``scan_clk0`` to ``scan_clk4``, 200 MHz each, with rising edges 1 ns apart in that order and 2.5 ns high. ``scan_clk0`` shifts the top, ``scan_clk1`` to ``scan_clk4`` shift ``u_slice0`` to ``u_slice3``.
* ``scan_en`` as the select of every clock mux in the block. High selects the shift phase in every register domain. It may change only while all clocks are stopped.
* ``clk`` and ``ring_clk`` held low for the whole of shift, and the five phases held low outside shift.
* ``test_mode`` held high in capture and shift, and static in each.
* Capture pulses on ``clk`` at the functional period, since capture is timed as functional mode.

5 Resets
========

Both resets may change at any time and pass through a two-flop synchronizer in the top, on assertion and on release. Each reset first drives its domain's handshake outputs low and resets the logic behind them one cycle later. The required lengths are given below. The effect of each reset is specified in the Ratsnake-BGS interface document, section 7.

.. table:: Resets

   ================  =================  =====================  ==================================================
   Reset             Domain             Minimum low time       Release
   ================  =================  =====================  ==================================================
   ``rst_n``         ``clk``            16 ``clk`` cycles      first access may be offered in the next cycle, accepted within 4 cycles
   ``ring_rst_n``    ``ring_clk``       6 ``ring_clk`` cycles  Ring frames sent in the first two ``ring_clk``
                                                               cycles after ``ring_rst_n`` rises are discarded,
                                                               three when the rise meets the synchronizer's setup
                                                               window. The host sends its first frame in the fourth.
   ================  =================  =====================  ==================================================

With ``test_mode`` high the synchronizers are bypassed and the tester controls both resets directly. It may change them only while the clocks are stopped.

6 Port budgets
==============

Each budget is the external delay on the SoC's side of the pin, measured from the mean clock arrival at the block's port registers. In the written constraints this arrival is a reference pin inside the block. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF. The minimum external delay is 0 on every timed port. The budgets of each mode are given below.

.. table:: Port budgets of bgs_top

   =========================================  ================  ====================  ==============
   Ports                                      Modes             Clock                 Maximum delay
   =========================================  ================  ====================  ==============
   ``offs_*``, ``feat_*``, ``fused_*``        func, capture     ``clk``               380 ps
   ``map_*``                                  func, capture     ``clk``               470 ps
   ``ring_in_*``, ``ring_out_*``              func, capture     ``ring_clk``          4 ns
   ``rst_n``                                  func, capture     ``clk``               943 ps, no hold
   ``ring_rst_n``                             func, capture     ``ring_clk``          10 ns, no hold
   ``scan_in``, ``scan_out``                  func, capture     none                  not timed
   ``scan_in[14:0]``, ``scan_out[14:0]``      shift             ``scan_clk0``         2 ns
   ``scan_in[8s+22:8s+15]`` and outputs       shift             ``scan_clk<s+1>``     2 ns
   other stream and ring ports                shift             ``scan_clk0``         2 ns
   ``ring_out_data``                          shift             ``scan_clk4``         2 ns
   ``rst_n``, ``ring_rst_n``                  shift             ``scan_clk0``         5 ns, no hold
   =========================================  ================  ====================  ==============

An NPU input therefore has 533 ps from pin to register inside the block and a map input 443 ps, after 30 ps of setup uncertainty. The slice's own port budgets are in its constraints: 470 ps against ``clk`` for the grant, fill, retire and result ports, 4 ns against ``ring_clk`` for the ring, and 2 ns against ``scan_clk`` for every port in shift, each with a minimum of 40 ps.

7 Test mode
===========

7.1 Sequence
------------

A test pattern is applied in the order below. Clocks are stopped at every change of ``scan_en``.

1. Stop all clocks, set ``test_mode`` high, and set the resets as the pattern needs.
2. Set ``scan_en`` high. The SRAM chip enables are then forced low, so random scan data never accesses a bank.
3. Shift at least 517 cycles of the five phases, which covers the longest chain. Each ``scan_in`` bit is applied, and each ``scan_out`` bit strobed, against the phase of its chain.
4. Stop the phases and set ``scan_en`` low.
5. Apply the capture pulses on ``clk`` (and ``ring_clk`` where the pattern needs it).
6. Stop the clocks, set ``scan_en`` high and unload while the next pattern loads.

7.2 Chains
----------

Chains stay inside their phase group, so the block contains no lockup latch. A later chain that crosses a group must do so through a lockup latch clocked by the launching phase, into a phase that lags it by 1 or 2 ns. The chain map is given below.

.. table:: Scan chains of bgs_top

   ==========================  ==========================  ================  ======  ==============
   ``scan_in`` bits            ``scan_out`` bits           Flops of          Chains  Flops a chain
   ==========================  ==========================  ================  ======  ==============
   14 to 0                     14 to 0                     the top           15      508 to 510
   22 to 15                    22 to 15                    ``u_slice0``      8       515 to 517
   30 to 23                    30 to 23                    ``u_slice1``      8       515 to 517
   38 to 31                    38 to 31                    ``u_slice2``      8       515 to 517
   46 to 39                    46 to 39                    ``u_slice3``      8       515 to 517
   ==========================  ==========================  ================  ======  ==============

Every scan flop of the kit outputs the inverse of its data, so a chain inverts when it holds an odd number of flops. The chain files of the hand-off list each chain's flops from ``scan_in`` to ``scan_out`` with the count of inversions, which gives its polarity. The project's shift simulation passes every chain of both levels on the routed netlists.

7.3 Clock gates
---------------

Every register group of four or more bits that loads under one common enable is clocked through the kit's ICG cell, 123 gates in a slice and 97 in the top, which with the SRAMs' gates clock 74.2% of the block's 24,131 flops. Each SRAM's clock is gated by its chip enable. The gates' test enable is ``scan_en``, so in shift every gated flop is clocked and the SRAM chip enables are held low, and in capture the functional enables act, so the gates are tested at speed. The test clock controller needs no control of its own for them.

8 Spare cells
=============

8.1 Clusters
------------

From release 1.2 each level contains clusters of spare cells, so that a later fix can be made by a change of metal and via layers alone. The flow places the clusters after global placement, spread over a grid of bins across the level's rows, and detailed placement then legalizes them among the logic cells. A cluster therefore lies near its intended place but need not be contiguous, and the spare list (section 8.4) gives the place of every cell. The bin size, the number of clusters of each level, the largest distance from a logic cell to a cluster and the clusters' share of the cell area are planned in the Ratsnake-BGS design plan, section 6.4.

Every cluster contains the cells below, 16 in all, which take 6.696 um of row and 1.808 um2.

.. table:: Cells of one spare cluster

   ========================  ========================================  =====
   Cell                      Function                                  Count
   ========================  ========================================  =====
   ``DFFHQNx1_ASAP7_75t_R``  D flop on the rising edge, output ``QN``  2
   ``AO22x1_ASAP7_75t_R``    AND-OR, two 2-input ANDs                  2
   ``NAND2x1_ASAP7_75t_R``   2-input NAND                              2
   ``NOR2x1_ASAP7_75t_R``    2-input NOR                               2
   ``INVx1_ASAP7_75t_R``     inverter                                  2
   ``XOR2x1_ASAP7_75t_R``    2-input XOR                               1
   ``OAI21x1_ASAP7_75t_R``   OR-AND-invert, 2-1                        1
   ``BUFx4_ASAP7_75t_R``     buffer                                    1
   ``TIELOx1_ASAP7_75t_R``   constant 0                                2
   ``TIEHIx1_ASAP7_75t_R``   constant 1                                1
   ========================  ========================================  =====

The spare flops have neither reset nor scan input.

8.2 Names
---------

Every spare cell is an instance at the top of its level's hierarchy, named ``spare_<cluster>_<index>``. The cluster is a decimal number unique within the level, and the index counts the cluster's 16 cells from 0 to 15 (``spare_7_0`` to ``spare_7_15``). The prefix ``spare_`` is used for spare cells only, at both levels. The cell behind a name is read from the spare list or the netlist, not from its index. The slices are hard blocks in the top, so a slice's spares appear in the top's netlist only inside ``u_slice0`` to ``u_slice3`` (``u_slice2/spare_7_3``) and are listed once, in the slice's list.

8.3 Connections and use
-----------------------

In the base layout every spare is connected as below, and a patch changes these connections as the last column says.

.. table:: Spare connections

   ==========================  ===================================  ==========================================================
   Pin                         Base layout                          Patch
   ==========================  ===================================  ==========================================================
   Logic input                 a tie cell of its own cluster        disconnected from the tie and connected to its new driver
   Flop clock ``CLK``          a ``TIELOx1`` of its own cluster     connected to a nearby leaf net of the clock tree
   Output                      open                                 connected to its new loads
   Tie output                  the cluster's spare inputs           a constant 0 or 1 for the patch's logic
   ==========================  ===================================  ==========================================================

A spare's unused inputs stay on their ties. A spare flop is clocked from a leaf net of the clock tree that drives the registers it works with, taken close to the flop, so that its insertion delay matches theirs within the skew of section 4.1. No spare is in a scan chain, and the layout targets fail when one is. A register that a patch builds from a spare flop is therefore not covered by the scan patterns.

A patch changes only metal and via layers. The base layers stay as they are, so every cell keeps its place and no cell is added or removed. Its wires keep to the level's routing layers (M1 to M6 in a slice, M1 to M7 in the top). A patch inside a slice is made in the slice's layout and reaches the top through the slice's GDS and views.

The layout targets hold each level to the plan. A cluster is complete when it holds every cell of the table in section 8.1 at least at its count, and its centre is the centre of the box around its cells. The reach is the largest Manhattan distance from the centre of any logic cell (every standard cell that is not a spare, tie, filler, decap or tap cell) to the centre of the nearest complete cluster. The spare area counts in the cell area and the utilization of its level.

8.4 Spare list
--------------

``make handoff`` writes a spare list for each level, ``bgs_slice_spares.csv`` and ``bgs_top_spares.csv``, from the level's final DEF. It is a CSV file with a header row and one row for each spare cell, sorted by cluster and index, with the columns below.

.. table:: Columns of the spare list

   ===============  ============================================================
   Column           Content
   ===============  ============================================================
   ``instance``     instance name, ``spare_<cluster>_<index>``
   ``cell``         cell name
   ``x_um``         x of the cell's lower left corner as placed, in um
   ``y_um``         y of the cell's lower left corner as placed, in um
   ``orientation``  DEF orientation (``N``, ``FS``, ``FN`` or ``S``)
   ``level``        ``bgs_slice`` or ``bgs_top``
   ===============  ============================================================

The places are in the level's own coordinates. A slice cell at (x, y) lies in the top at (X + x, Y + y) for a slice instance in R0 with its lower left at (X, Y) (section 2.3). For an instance in MX it lies at (X + x, Y + 92.34 - y - 0.27), with its orientation mirrored (``N`` and ``FS`` swap, as do ``FN`` and ``S``). The 0.27 um is the height of a row, which every spare cell takes.

9 Hand-off views
================

``make handoff`` writes the views into ``build/handoff`` and fails when a view is missing or does not load. It reads the layouts in ``build/slice`` and ``build/top``, and the make variables ``HANDOFF_SLICE`` and ``HANDOFF_TOP`` may name frozen copies instead. ``HANDOFF_SLICE_RUN`` and ``HANDOFF_TOP_RUN`` name their runs. The files and how each is written are listed below.

.. table:: Hand-off files

   ==============================  ==============  ==================================================================================
   File                            Corner or mode  Written by
   ==============================  ==============  ==================================================================================
   ``bgs_top.gds``                 all             the top's GDS stage, which merges the slices' GDS into the routed top; sign-off judges this file
   ``bgs_top.lef``                 all             the abstract of the routed top, with its supply pins and obstructions rewritten as in sections 2.1 and 3
   ``bgs_top_slow.lib``            SS              a timing model of the routed top with its parasitics, one corner a session
   ``bgs_top_fast.lib``            FF              as above, in a session of its own
   ``bgs_top.v``                   all             the final netlist of the routed top
   ``bgs_top.spef``                nominal RC      the final extraction, the only corner that the flow extracts
   ``bgs_top_<mode>.sdc``          each mode       the top's constraints read in that mode on the routed top and written out resolved
   ``bgs_top_chains.txt``          shift           the chain list of the top's stitching
   ``bgs_top_spares.csv``          all             the spare list of section 8.4, from the top's final DEF
   ``bgs_slice.*``                 as above        the same views of the routed slice; its LEF and Liberty are the ones the top was built and signed off with
   ``manifest.tsv``                                every file with its level, view, corner or mode, size, checksum, the commit of the checkout and the run
   ==============================  ==============  ==================================================================================

Each timing model is written in a session that holds one corner only, because with both corners loaded the fast model takes the slow clock to output. The constraints read for a model have no driving cells, since a driving cell on a clock port would be counted into every arc. The top's models are written with every clock live, so each port has arcs to each clock that reaches its registers. The SRAMs are black boxes in both GDS files, drawn as their LEF pins, because the kit provides no layout for them.

The load check reads each LEF and Liberty with the netlist that uses it, at SS and at FF: the slice's views with the top's netlist, and the top's views with a wrapper netlist that instances ``bgs_top``. It fails on a file that does not read, on a pin that differs in name or direction from the level's own netlist, on supply pins missing from their layers (M6 for the slice, M8 and M9 for the top), on an obstruction in the notch, and on an instance without its LEF macro or Liberty cell. ``make handoff-fails`` shows each of these failing on a bad input.

10 Estimates
============

The SRAM views of the kit are typical only, so every figure that rests on them is an estimate. Timing derates them by 10% at both corners, and their clock to read data is then about 240 ps. The following rest on these views:

* every path through an SRAM in the Liberty models and in the port budgets' reference arrival at the SRAMs,
* the SRAM share of the sign-off power, which the views charge at 1.345 pJ a clock edge,
* the IR figures of section 3.3, which take cell power at the typical corner from zero-delay activity and each SRAM at 1.5 mW an access a cycle (43.1 mW of the 111.0 mW in the functional window).

11 Open items
=============

The following are open at hand-off:

* No metal-only change has yet been made with the spare cells, so the use that section 8.3 describes has not been tried on the released layouts. The project has no scripted flow for such a change.
* Shift power is not measured by sign-off, only by the project's IR check.
* The timing models leave out path exceptions given with ``-through`` or ``-to``. These are the ring's hops and resets in shift and the crossings between ``clk`` and ``ring_clk``, so the models are tighter than the block there.
* The flow extracts one RC corner only, so no SPEF is handed off at the worst or best RC.
* The LEF gives the bounding box as the macro's size (section 2.1). A placer that does not read obstructions sees the notch as occupied.
* The GDS of the top merges the slice GDS that its own build names. The hand-off does not compare that file with the slice GDS that it hands off, and the manifest's checksums are the way to do so.
