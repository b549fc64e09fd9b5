.. ===========================================================================
.. cell_rate.rst : where the cycles of the workload go, and the candidates
.. ===========================================================================

=====================================
Cell rate: measurement and candidates
=====================================

1 What was measured
===================

The bench's workload run (``+test=workload``, 4,000 cells, ``LANES`` 28) measures 1.812 cycles a cell at seed 1 against the specification's 48/28 = 1.714, a rate ratio of 1.057. This record counts where the cycles of that run go, in the RTL and in a cycle model that repeats the RTL cycle for cycle, and uses the model to judge two candidate changes. The RTL is that of branch ``rate`` at 509ffa4 (the RTL of release 1.0, b4a20a6, unchanged). Neither the RTL nor the locked bench was changed.

The probe ``tb/rate_probe.sv`` is bound into ``bgs_tb`` like ``tb/router_probe.sv`` and is not a sign-off file. Each cycle it samples the fill router and the bank scheduler inside ``dut`` on the falling clock edge and gives the cycle one class of the fill port and one of the scheduler window. It counts over the bench's own steady state: from the rising edge at which the fused beat of cell 800 (``cells/5``) is taken to the edge of cell 3,950 (``cells - 50``), that is the cycles between those two edges, 5,708 at seed 1, the same count that ``FIGURE cycles_per_cell`` divides by 3,150 cells. It also writes the stimulus that the model replays: every accepted offset beat in order, every accepted feature word (cycle and ``feat_tuser``), the walker's active configuration at its first cell, the tap record of every cell that enters the window (bank requests and row groups, for checking the model), and a trace of one line a cycle.

The classes are exclusive and taken in the order below; the first that holds names the cycle.

.. table:: Fill port classes, in priority order (one word a cycle at most, the same in all four slices)

   ===  ====================  =================================================================================================
   #    Class                 Cycle in which
   ===  ====================  =================================================================================================
   1    written               a fill word is written (``fill_accept``)
   2    blocked by taps       words are offered and each offered word's bank is granted to a tap
   3    last word held        no word is offered and the router holds its group's last word for the group before it (``word_ready & closing & group_end``)
   4    no group slot         no word is offered and the router waits for a free slot for its next group (``filling & ~allocated & ~slot_free``)
   5    nothing offered       no word is offered for another reason; split into feature port empty, word taken this cycle, group placed this cycle, other
   ===  ====================  =================================================================================================

.. table:: Scheduler window classes, in priority order

   ===  ====================  =================================================================================================
   #    Class                 Cycle in which
   ===  ====================  =================================================================================================
   1    lane cap              more banks are picked than ``LANE_GROUPS`` (all eight, so one requested bank goes unread)
   2    full and granting     the window holds ``SLOTS`` = 4 cells, within the lane cap
   3    residency wait        fewer than four cells, and the cell at the entry waits because a row group of it is not resident
   4    partial, other        fewer than four cells, not empty, no residency wait (a cell enters, or none is offered)
   5    empty                 no cell in the window
   ===  ====================  =================================================================================================

Bank reads are the granted picks (``bank_grant``), shared reads the shared taps (``share_grant``), fill writes the cycles of class 1.

2 The RTL probe
===============

Runs P1 to P3 are the workload at seeds 1, 2 and 3, built as in ``tb/README.rst`` section 6 with ``tb/rate_probe.sv`` added (Verilator 5.046, ``-j 3``). Each printed the bench's own figures (``BENCH PASS``) unchanged by the probe: 1.812, 1.823 and 1.822 cycles a cell. Run P0 is the same build without the probe at seed 1, which gave the same 1.812.

.. table:: RTL probe over the steady state (percent of cycles)

   =====================================  ==========  ==========  ==========
   Figure                                 P1, seed 1  P2, seed 2  P3, seed 3
   =====================================  ==========  ==========  ==========
   cycles (edges of cells 800 and 3,950)  5,708       5,744       5,739
   cycles a cell                          1.812       1.823       1.822
   rate ratio against 48/28               1.057       1.064       1.063
   fill: written                          92.4        92.0        92.5
   fill: blocked by taps                  2.8         2.7         2.5
   fill: last word held                   0.0         0.0         0.0
   fill: no group slot                    0.0         0.0         0.0
   fill: nothing offered                  4.8         5.3         5.0
   of which feature port empty            4.8         5.3         5.0
   window: lane cap                       2.6         2.6         3.1
   window: full and granting              96.3        96.2        96.1
   window: residency wait                 0.0         0.0         0.0
   window: partial, other                 1.1         1.2         0.8
   window: empty                          0.0         0.0         0.0
   bank reads                             32,495      32,422      32,439
   shared reads                           1,824       1,879       1,818
   fill writes                            5,275       5,285       5,307
   cycles with a fill's bank left out     5,433       5,440       5,453
   of which the word was already written  421         406         388
   mean offered words                     10.28       10.24       10.28
   =====================================  ==========  ==========  ==========

The feature stream of the workload is 7,224 words (43 row groups), and its last word is taken about 290 cycles before the steady state ends, so every "nothing offered" cycle of the steady state lies in that tail, where the tile is complete. While the stream lasts, a fill word is written in 97% of cycles (5,275 of 5,432 at seed 1). In the whole run the classes "last word held" and "no group slot" never occur, and a cell waits for residency in 11 cycles, all before the steady state. Credits and the prior sample never held the window (both counted, both zero).

These counts differ from those of ``tb/known_failures.rst`` (fills written in 82% of cycles, residency waits in 14%), which were taken with six offered words before the frozen RTL. With twelve offered words the window no longer waits for rows: it is full in 96% of cycles, and in 95% of cycles the scheduler leaves one bank out of its picks for a fill word that has waited 7 cycles (``FILL_PATIENCE`` escalation). The fills keep pace only through that rule, so the taps of the four cells in the window share seven banks most of the time, and the lane cap binds in under 3% of cycles because seven banks make at most seven picks.

3 The cycle model
=================

``model/rate_model.py`` replays the probe's stimulus. It takes the taps, bank map and walk from ``model/bgs_model.py`` and models, cycle by cycle: the offset queue's two head places read a cycle late, the walker's output register and the tap generator's two stages; the window base of each cell from the advance bits; entry when the tail slot is open and the cell's row groups are in the registered resident set; per-bank picks oldest cell first and lowest level first, with the escalated bank left out; the lane cap by age and then bank number; one shared read a cycle when the picks leave a lane group free; head retire from the registered pending state; the group scoreboard with its release and resident register; the fill router with the two-place feature port, twelve offered words in take order, a freed place reused a cycle later, the last-word rule, wait counters and the registered escalation; and the oldest free offered word written each cycle. It classifies each cycle as the probe does and counts over the same cells, with the retire-to-fused latency (13 cycles) read from the RTL trace.

Before the model runs, the tap records it forms are compared with the ones the probe saw enter the window: all 4,000 cells agree in requests, row groups and advance at each seed. The model then agrees with the RTL in every cycle of every run: 7,945, 7,969 and 7,950 cycles compared at seeds 1 to 3, with entry, retire, release, words taken, groups completed and placed, bank reads, shared reads, the written word's bank and both classes equal in every cycle.

.. table:: Model against RTL (runs M1 to M3 on the dumps of P1 to P3)

   ===========================  =============  =============  =============
   Figure                       Seed 1         Seed 2         Seed 3
   ===========================  =============  =============  =============
   cycles a cell, RTL           1.8121         1.8235         1.8219
   cycles a cell, model         1.8121         1.8235         1.8219
   tap records differing        0 of 4,000     0 of 4,000     0 of 4,000
   cycles differing             0 of 7,945     0 of 7,969     0 of 7,950
   ===========================  =============  =============  =============

4 Bounds and candidates
=======================

Each figure below is the model on the stimulus of the seed named, over the steady state defined above (cells 800 to 3,950), in runs M1 to M3. "Resident, no fills" starts with every row group resident and writes no word, so only taps, banks, lanes and the window set the rate. "Fills, no taps" keeps every cell's row groups to wait for but grants no tap.

Candidate A is a bank map with ``bank = (x + 2y) mod 8`` and ``address = BASE_l + r * (W/8) + (x >> 3)``, ``BASE`` 0, 192 and 240, ``r`` the ring row of section 5.1; the fill words use the same map. The model checks it before use: for every level and every pixel of the ring the bilinear quad lies on four distinct banks (they are ``b`` to ``b+3`` mod 8), and the 2,016 pixels of the twelve slots take 2,016 distinct (bank, address) pairs, all within 0 to 251. The present map passes the same check. Because a quad's four banks differ also in their two low bits, the scheduler's records by bank low bits still hold one tap each.

Candidate B keeps the present map and changes only which bank the lane cap leaves unread. The cap binds only when all eight banks are picked, so no bank is escalated in that cycle. The model then walks the offered fill words from the oldest and leaves out the bank of the first one whose bank is picked by a cell other than the head; the other seven picks take lane groups 0 to 6 in their usual order (age, then bank). The head's picks are never left out, so the head's registered retire rule still holds. If no offered word lies on a bank picked by a younger cell, the present rule stands (the youngest pick, then the highest bank). No shared read is granted in such a cycle, as now. The fill write then takes the oldest free word, which is the word whose bank was left out.

.. table:: Cycles a cell and rate ratio against 48/28

   ========================================  ===============  ===============  ===============
   Model run                                 Seed 1           Seed 2           Seed 3
   ========================================  ===============  ===============  ===============
   present RTL                               1.812 (1.057)    1.823 (1.064)    1.822 (1.063)
   resident, no fills, present map           1.594 (0.930)    1.605 (0.936)    1.594 (0.930)
   resident, no fills, map A                 1.623 (0.946)    1.619 (0.944)    1.617 (0.943)
   fills, no taps                            1.628 (0.950)    1.621 (0.945)    1.625 (0.948)
   A: spread bank map                        1.803 (1.052)    1.807 (1.054)    1.795 (1.047)
   B: lane cap leaves a fill word's bank     1.810 (1.056)    1.823 (1.064)    1.822 (1.063)
   A and B                                   1.805 (1.053)    1.794 (1.046)    1.794 (1.047)
   ========================================  ===============  ===============  ===============

.. table:: Class fractions of the candidates, seed 1 (percent of cycles; fill: written, blocked by taps, last word held, no group slot, nothing offered; window: lane cap, full, residency wait, partial, empty)

   =====================  ====  ======  ======  ======  ======  =====  ======  =====  ======  =======  ======  ======
   Model run              F wr  F taps  F hold  F slot  F none  W cap  W full  W res  W part  W empty  reads   shared
   =====================  ====  ======  ======  ======  ======  =====  ======  =====  ======  =======  ======  ======
   present RTL            92.4  2.8     0.0     0.0     4.8     2.6    96.3    0.0    1.1     0.0      32,495  1,824
   resident, no fills     0.0   0.0     0.0     0.0     100     61.0   37.2    0.0    1.8     0.0      33,874  437
   resident, no fills, A  0.0   0.0     0.0     0.0     100     54.0   44.1    0.0    1.9     0.0      33,499  796
   fills, no taps         99.4  0.0     0.0     0.0     0.6     0.0    0.0     0.3    61.0    38.7     0       0
   A                      93.1  0.9     0.0     0.0     6.0     2.5    96.2    0.0    1.4     0.0      32,323  1,976
   B                      92.4  2.7     0.0     0.0     4.8     2.6    96.3    0.0    1.1     0.0      32,489  1,826
   A and B                92.7  1.0     0.0     0.0     6.3     2.8    96.3    0.0    0.9     0.0      32,367  1,937
   =====================  ====  ======  ======  ======  ======  =====  ======  =====  ======  =======  ======  ======

With no taps the cells wait for their rows with the window empty, which the classes count as "empty" (the residency-wait class needs a cell in the window). Seeds 2 and 3 give class fractions within a point of seed 1's for every run; they are in the model's output (section 7).

Neither candidate reaches the rate. A gains 0.5% to 1.5% (1.812 to 1.803, 1.823 to 1.807, 1.822 to 1.795): spreading each row over eight banks cuts the cycles in which every offered word's bank is taken by a tap from 2.8% to 0.9%, and a fill word is written in more cycles, but the same map makes the taps alone slower (1.594 to 1.62 with the tile resident). Within a cell the taps spread over the banks alike under both maps (6.7 banks a cell, at most three taps on one bank), so the loss lies in how the four cells of the window overlap on banks; the model was not used to break it down further. B gains 0.1% at seed 1 and nothing at seeds 2 and 3: its rule acts only when the lane cap binds, which is in under 3% of cycles, and it changed the bank left unread in 7, 4 and 6 cycles of the three runs. A and B together are no better than A (1.805, 1.794, 1.794). The figures favour A over B, but both stay at a rate ratio of 1.046 or more.

5 Further figures
=================

These model runs are beyond the two candidates. They vary what the counts point to: the fill patience, which gives the fills a bank in nearly every cycle, and the window's four slots, which must find taps for the seven remaining banks.

.. table:: Model with the window size and the fill patience changed (cycles a cell)

   ========================================  ===============  ===============  ===============
   Model run                                 Seed 1           Seed 2           Seed 3
   ========================================  ===============  ===============  ===============
   ``FILL_PATIENCE`` 4                       1.810            1.821            1.822
   ``FILL_PATIENCE`` 16                      1.891            1.885            1.886
   no escalation                             2.365            2.325            2.361
   window of 5 cells                         1.719            1.729            1.733
   window of 6 cells                         1.672            1.684            1.673
   window of 6 cells, map A                  1.676            1.672            1.671
   ========================================  ===============  ===============  ===============

Without escalation, or with a longer patience, the fills fall behind and the cells wait for rows. With five cells in the window the rate comes within 1% of the target; with six it is at 0.975 to 0.982 of the limit, where fills are written in 96% to 99% of cycles and the fill port (about 1.67 words a cell in the steady state, one a cycle at most) sets the rate. These runs model only the scheduler's rules with more slots; they say nothing of the timing, area or slot encoding of a larger window.

6 Candidate C: the kept-free bank chosen by the window's need
=============================================================

The counts of section 2 show a bank kept free for a fill in 95% of cycles. Under the rule of release 1.0 it was the bank of the oldest due word, which is often a bank that the head cell still requests. The head then cannot retire in that cycle, and the in-order window waits behind it. Candidate C keeps the same due words (a wait of 7 cycles or more) and the same timing, one cycle from registered state, but keeps free the bank of the due word whose bank's oldest requesting window cell is youngest, a bank that no cell requests counting as youngest, and the oldest word among equals. The interface specification, section 5.4, now states this rule, and the RTL, the cycle model's ``rtl`` run and the pipeline ordering model follow it. The rule before it stays in the cycle model as the run ``oldest_due_reserve``.

In the RTL the bank scheduler sends the fill router a need of four bits for each bank (``bank_need``), where bit a is set when a cell of age a or older has a requested, ungranted tap on the bank. It is formed from ``slot_valid``, ``slot_pending`` and a one-hot copy of the head pointer (``head_select``, 4 flops) ahead of the escalated mask, so nothing of the picks or grants reaches it. The router keeps each offered word's bank also in one-hot form (``word_bank_select``, 96 flops loaded with the word), selects each word's need with it, compares the needs of every pair of due words (a subset test on the thermometers), breaks ties with the offered words' age matrix and registers the chosen bank in ``fill_escalate`` as before. The path starts at ``slot_valid``, ``slot_pending`` and ``head_select`` of the scheduler and at ``fill_offer``, ``word_bank_select``, ``word_wait`` and ``fill_offer_older`` of the router, and ends at ``fill_escalate``.

The scheduler and the fill router were synthesized together at SS (clock 943 ps, 30 ps setup uncertainty, 300 ps on every port, ideal clock, wire loads from fan-out, no repair) to judge this path. The top as a whole was not synthesized, because its synthesis needs the slice's Liberty view from a slice layout. The first version, which decoded each word's 3-bit bank and rotated the ages by ``head``, made the new path the worst of the pair. The one-hot registers took it off the decode and off ``head``, which the picks already load heavily.

.. table:: Synthesis of the scheduler and the fill router together (slack in ps, before repair)

   ===============================================  ==========  ==========  ==========
   Figure                                           Old rule    C, decoded  C, as built
   ===============================================  ==========  ==========  ==========
   worst path to ``fill_escalate``                  not listed  -16.1       +2.5
   cells on that path                                           15          20
   worst path of the grant loop (``grant_lane_*``)  +5.4        +0.4        -5.0
   cells                                            11,225      12,199      12,026
   registers                                        3,214       3,214       3,314
   area (um2)                                       1,803.8     1,904.7     1,900.5
   ===============================================  ==========  ==========  ==========

The slacks of one run to the next move by about 20 ps with small changes of the RTL, as the grant loop shows, whose logic is the same in all three columns. The change adds about 800 cells and 100 registers to the top (about 5% of the pair's area). The new path is now as long as the grant loop, so it must be watched in the top's next synthesis and layout.

Runs P4 to P6 are the workload at seeds 1 to 3 on the new RTL with ``tb/rate_probe.sv`` (built as in section 7, Verilator 5.046, ``-j 1``), and M4 to M6 the model on their dumps (``--compare --further``). The model agrees with the RTL in every cycle at each seed, and the tap records agree for all 4,000 cells.

.. table:: New RTL against the model (runs P4 to P6 and M4 to M6)

   ===========================  =============  =============  =============
   Figure                       Seed 1         Seed 2         Seed 3
   ===========================  =============  =============  =============
   cycles a cell, RTL           1.683          1.683          1.682
   cycles a cell, model         1.6829         1.6829         1.6819
   rate ratio against 48/28     0.982          0.982          0.981
   tap records differing        0 of 4,000     0 of 4,000     0 of 4,000
   cycles differing             0 of 7,413     0 of 7,420     0 of 7,418
   steady-state cycles          5,301          5,301          5,298
   ===========================  =============  =============  =============

The RTL printed ``FIGURE cycles_per_cell 1.683``, ``1.683`` and ``1.682`` and ``BENCH PASS`` at the three seeds. The probe's class counts at seed 1 are compared below with those of run P1 on the old RTL.

.. table:: RTL probe over the steady state, seed 1 (percent of cycles)

   =====================================  ==============  ==============
   Figure                                 P1, old rule    P4, new rule
   =====================================  ==============  ==============
   cycles a cell                          1.812           1.683
   fill: written                          92.4            96.4
   fill: blocked by taps                  2.8             3.6
   fill: nothing offered                  4.8             0.0
   window: lane cap                       2.6             0.0
   window: full and granting              96.3            96.8
   window: residency wait                 0.0             0.5
   window: partial, other                 1.1             2.3
   window: empty                          0.0             0.4
   bank reads                             32,495          32,605
   shared reads                           1,824           1,698
   fill writes                            5,275           5,109
   cycles with a fill's bank left out     5,433           5,301
   mean offered words                     10.28           10.91
   =====================================  ==============  ==============

A bank is now kept free in every cycle of the steady state, and a fill word is written in 96% of them, so the fill port comes close to setting the rate (the model's "fills, no taps" bound is 1.621 to 1.628). The feature stream now lasts past the end of the steady state, which is why no cycle of it has nothing offered.

The stimulus that the probe dumps is timed by the RTL's own handshakes, so the dumps of P4 to P6 differ from those of P1 to P3 (7,012, 7,050 and 7,033 feature words accepted instead of 7,224). The table gives every run that the model prints on the new dumps. The runs marked "old rule" leave out the bank of the oldest due word, as in sections 4 and 5, and on these dumps give 1.803 to 1.814 rather than the RTL's 1.812 to 1.823 of section 2.

.. table:: Model runs on the dumps of P4 to P6 (cycles a cell)

   ==============================================  ======  ======  ======
   Model run                                       Seed 1  Seed 2  Seed 3
   ==============================================  ======  ======  ======
   RTL, candidate C                                1.683   1.683   1.682
   resident, no fills, present map                 1.594   1.605   1.594
   resident, no fills, map A                       1.623   1.619   1.617
   fills, no taps                                  1.628   1.621   1.625
   old rule                                        1.803   1.814   1.814
   A, old rule                                     1.796   1.801   1.789
   B, old rule                                     1.800   1.814   1.814
   A and B, old rule                               1.798   1.789   1.785
   A and C                                         1.677   1.672   1.655
   B and C                                         1.683   1.683   1.682
   window of 5 cells, old rule                     1.718   1.726   1.730
   window of 6 cells, old rule                     1.672   1.684   1.673
   window of 6 cells, map A, old rule              1.675   1.672   1.671
   ``FILL_PATIENCE`` 4, old rule                   1.800   1.813   1.814
   ``FILL_PATIENCE`` 16, old rule                  1.891   1.885   1.886
   no escalation                                   2.365   2.325   2.361
   ``FILL_PATIENCE`` 4, C                          1.688   1.685   1.683
   ``FILL_PATIENCE`` 16, C                         1.896   1.877   1.880
   ==============================================  ======  ======  ======

With C in place, the lane cap never binds in the steady state, so B changes nothing (B and C equal C in every cycle). The spread map A gains a further 0.3% to 1.6%. A patience of 4 or 16 cycles is worse than 8 under C too.

The sign-off bench was built from the new RTL without a probe (Ratsnake-BGS testbench, section 6) and run with each of its twelve plusargs and ``+period_ns=0.943``. Every run printed ``BENCH PASS``.

.. table:: Sign-off bench on the new RTL

   ===============================  ======  ====================================
   Run                              Result  Figures
   ===============================  ======  ====================================
   ``+test=workload``               pass    ``cycles_per_cell`` 1.683, ``lanes`` 28, ``fill_words_per_cell`` 1.622
   ``+test=latency``                pass    ``latency_cycles`` 21 (limit 28)
   ``+test=cases``                  pass
   ``+test=random +seed=1`` to 3    pass
   ``+test=ring``                   pass
   ``+test=reset +seed=1``, 2       pass
   ``+test=tile_reset``             pass
   ``+test=shared_alias``           pass
   ``+test=early_release``          pass
   ===============================  ======  ====================================

Built with ``tb/router_probe.sv``, the ``tile_reset`` run passed and printed ``tile resets 24, 3 of them with offered words of two groups, 5 with a group closing``, so the sweep still reaches a tile reset with words of two groups offered.

7 Running
=========

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb -Mdir build/probe/obj \
       rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
       rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb.sv tb/rate_probe.sv
   mkdir -p build/rate_probe/seed1
   build/probe/obj/Vbgs_tb +test=workload +seed=1 +probe_dir=build/rate_probe/seed1
   python3 model/rate_model.py build/rate_probe/seed1 --compare --further --json build/rate_probe/seed1/model.json

The probe prints its ``PROBE`` lines at the end of the run and writes ``stimulus.txt``, ``trace.txt`` and ``summary.txt`` into the folder. The model prints the tap-record check, the check of both bank maps, one line a run and, with ``--compare``, the cycles in which it departs from the RTL trace.

8 Not checked
=============

- Only the workload run, at seeds 1 to 3, one frame of 4,000 cells. The model runs one frame and has no tile reset, frame start wait, stalls of the output or the streams, or ring traffic; other runs of the bench were not measured.
- Candidates A and B exist only in the model, so nothing is known of their correctness under the bench's checks, their timing (B puts the offered words' age order into the lane cap's choice, on the grant loop) or their area. Candidate C is in the RTL, but the top was not synthesized, placed or timed with it, and sign-off was not run. Its timing and area are those of the scheduler and the fill router synthesized alone (section 6).
- Candidate A's effect on the slices' read path (the bank and word of every level now change with ``x + 2y``) and on the fill router's ``word_bank`` was not examined beyond the uniqueness check.
- The model holds credits and the prior sample as never limiting, as the probe found for these runs; it does not model them.
- The steady state ends after the feature stream: about 5% of its cycles have no fill to write at all, in every run, so the fill classes of a longer frame would differ.

9 Every tap weighted
====================

The locked bench's workload run now gives every cell its twelve taps inside the tile and weighted. The frame is a walk of 32 cells of 0.85 pixel a line and one row a line, with offsets that put each level's fractions nearest the middle and level weights of 15, and the run fails unless every tap is weighted and inside the tile (``FIGURE weighted_taps_per_cell`` 12.000). ``bgs_tb_rate`` streams the same frame. With twelve taps a cell and seven lane groups, 48/28 = 12/7 cycles a cell is the lane groups' own bound, so the specified rate is met only when all seven lane groups are granted in every cycle of the steady state: 37,800 taps in 5,400 cycles for the 3,150 cells measured. The RTL is that of release 1.2, unchanged.

9.1 Runs and figures
--------------------

The workload run of ``bgs_tb`` and the rate run of ``bgs_tb_rate`` were built as in Ratsnake-BGS testbench, section 7, and run at seeds 1, 2 and 3 (Verilator 5.046, ``-j 4``). The table gives their figures, which are the same at every seed. A seed changes only the slice images, the feature data and the reserved bits 63:62 of the offset beats, none of which enters the scheduler's choices. A bound writer outside the project dumped every accepted offset beat, feature word and fused beat with its cycle from both tops, and the dumps of the two tops are equal at each seed.

.. table:: Workload and rate runs on the release 1.2 RTL, seeds 1 to 3

   ==========================  ===============  ===============
   Figure                      ``workload``     ``rate``
   ==========================  ===============  ===============
   steady-state cycles         5,588            5,588
   cycles a cell               1.774            1.774
   fill words a cell           1.314            1.314
   weighted taps a cell        12.000           12.000
   rate ratio against 48/28    1.035            1.035
   result                      BENCH PASS       BENCH FAIL
   ==========================  ===============  ===============

The rate run fails with ``BENCH FAIL at 9606.813 ns: 5588 cycles for 3150 cells is 1.774 cycles a cell, above the required 1.714``. The workload run also prints ``offs held by the block 2416 cycles, feat held 182 cycles`` over the steady state.

Runs P7 to P9 are the workload at seeds 1 to 3 with ``tb/rate_probe.sv``, and M7 to M9 the cycle model on their dumps (``--compare --lanes --ideas``). The model's tap records agree with the RTL's for all 4,000 cells, and the model agrees with the RTL in every one of the 7,624 cycles compared at each seed. The probe's classes at seed 1 are given below.

.. table:: RTL probe over the steady state, run P7 (percent of 5,588 cycles)

   =====================================  ==========
   Figure                                 P7
   =====================================  ==========
   fill: written                          74.3
   fill: blocked by taps                  3.3
   fill: nothing offered, port empty      22.4
   window: lane cap                       15.7
   window: full and granting              84.2
   window: partial, other                 0.1
   window: residency wait, empty          0.0
   bank reads                             36,045
   shared reads                           1,751
   fill writes                            4,151
   cycles with a fill's bank left out     4,336
   credit and prior stalls                0
   =====================================  ==========

The feature stream (5,880 words, 35 row groups) is taken up to cycle 8,834, and the steady state ends at cycle 10,101, so every cycle with nothing offered lies in that tail, where the tile is complete. No cell waits for residency in the steady state, and the output, the credits and the prior never hold the window.

9.2 Where the lane groups go
----------------------------

Over the steady state 37,796 of 39,116 lane-group slots are granted (96.63%), 1,751 of them to shared reads. The 1,320 idle slots are 188.6 cycles of seven lane groups, which is the steady state's excess over 5,400 cycles. The table gives the lane groups granted a cycle (model run M7, equal to the RTL in every cycle; M8 and M9 give the same counts).

.. table:: Lane groups granted a cycle, steady state of run M7

   =======  ======  =======
   Granted  Cycles  Percent
   =======  ======  =======
   7        4,719   84.4
   6        546     9.8
   5        232     4.2
   4        65      1.2
   3        16      0.3
   2        9       0.2
   1        1       0.0
   =======  ======  =======

Each idle lane group is given one cause. In a full window whose kept-free bank had a request while the window requested at most seven banks, one idle group goes to the kept-free bank and the rest to the banks requested. The window was full in every cycle that lost a lane group.

.. table:: Idle lane groups by cause, steady state of run M7

   ===================================================================  ===========  ======  =======
   Cause                                                                Lane groups  Cycles  Percent
   ===================================================================  ===========  ======  =======
   bank kept free for a due fill word, requested by a window cell       598          598     45.3
   fewer than seven banks requested, every cell still reading           576          401     43.6
   fewer than seven banks requested, a finished cell behind the head    146          69      11.1
   window not full (residency, offset path)                             0            0       0.0
   ===================================================================  ===========  ======  =======

The walk moves 0.85, 0.43 and 0.21 pixel a cell at levels 0, 1 and 2, so neighbouring cells read mostly the same level 1 and level 2 pixels, on the same banks. In the cycles that lose lane groups the four cells hold 16 to 20 ungranted taps on 4.6 to 5.9 banks, and 11 to 14 of those taps wait behind an older cell's tap on the same bank. About four of them are on the same word as that tap, but one shared read a cycle is granted. The bank kept free costs a lane group only while the feature stream lasts: up to cycle 8,834 the window runs at 1.787 cycles a cell with 95.9% of lane groups granted, and in the tail, with the tile complete and no fill, at 1.732 with 99.0%.

9.3 Bounds and two changes in the model
---------------------------------------

The model was run on the dump of P7 with the tile resident and no fills, with fills and no taps, and with two changes of the scheduler rules that keep the four-cell window. The first grants a shared read on every lane group that the picks leave free, oldest cell first, instead of one a cycle. The second keeps a bank free for a due word only while the fills hold something: the offered words are at ``FILL_AHEAD``, or the cell at the entry waits for its row groups. Both rules are taken from the state of the cycle before, as the present one. Seeds 2 and 3 give the same figures.

.. table:: Model runs on the dump of P7

   ================================================  =============  ==========  ==============  ===========
   Model run                                         Cycles a cell  Rate ratio  Lanes granted   Idle groups
   ================================================  =============  ==========  ==============  ===========
   present RTL                                       1.774          1.035       96.63%          1,320
   resident, no fills                                1.732          1.010       98.96%          396
   fills, no taps                                    1.500          0.875
   bank of the oldest due word kept free             1.876          1.094       91.34%          3,582
   shared read on every free lane group              1.751          1.021       97.89%          813
   bank kept free only while the fills hold          1.801          1.050       95.20%          1,907
   both changes                                      1.778          1.037       96.43%          1,399
   shared read on every free lane group, resident    1.726          1.007       99.29%          270
   ================================================  =============  ==========  ==============  ===========

With the first change the kept-free bank costs 367 lane groups, the banks requested 445 and a window not full 1. The second lets the fills fall behind: the entry then waits for its row groups with the window not full, which costs 1,194 lane groups, more than the 598 it saves. With fills and no taps the rate is 1.500, the offset path's two cells in three cycles. The rule of release 1.0, which keeps free the bank of the oldest due word, gives 1.876, so release 1.1's rule still gains 5.4% here. The spread bank map (candidate A) gives 1.863 with release 1.1's rule, and the lane cap rule (candidate B) changes nothing.

No change of the fill router can reach the rate, because the taps alone, with the tile resident and no fill, take 1.732 cycles a cell in the four-cell window. A shared read on every free lane group brings that bound to 1.726, still 0.7% above the rate. The banks do not bind: at 1.714 cycles a cell, 12 taps less 0.56 shared reads and 1.31 fill words a cell use 93% of the banks' cycles, and 97% with no shared read. The rate asks for every lane group in every cycle, so a scheduler that keeps the four-cell window of the requirements and reads a bank once a cycle loses lane groups whenever the ungranted taps of its four cells lie on fewer than seven banks and too few of them share a word, which happens with or without fills. With 32 lanes the required rate becomes the banks' 1.5 cycles a cell, which these bank accesses (1.6 cycles a cell over eight banks) cannot meet either. A deeper window was not modelled, because the requirements fix four samples.

9.4 Sign-off
------------

Sign-off runs the rate top in its coverage and mutant checks, and not in its bench check, whose twelve runs of ``bgs_tb`` all pass. Both checks need every run to pass, so they stop at the rate run at seed 1 and measure neither the coverage nor the mutants of the top. The goal and the two stopped checks stand in the pending list under ``bgs_top:goals:cell_rate_ratio``, ``bgs_top:coverage:run`` and ``bgs_top:mutants:run``. The runs below were made with the pending list in place, each with its own output folder (``rate26_bench_pending`` and ``rate26_function_pending``). Without the list, the second run ended in ``SIGNOFF FAIL`` on the same two items. A third run with the goals check (``rate26_goals``) gave ``fail cell_rate_ratio: 1.0348 (at most 1)``, marked open under its row, and ended in ``SIGNOFF FAIL`` only because ``die_area_um2`` has no layout to measure in a run without one.

.. code-block:: text

   PASS  bench        21 of 21 items passed, 238 s
   figures: bench_cycles_per_cell=1.774 bench_lanes=28 bench_fill_words_per_cell=1.314 bench_weighted_taps_per_cell=12 bench_latency_cycles=21
   SIGNOFF PARTIAL bgs_top (not signed off): 3 passed; not run: coverage, mutants, ...

   OPEN  coverage     1 of 2 items passed, 261 s
           error run: run test=rate,seed=1 of bgs_tb_rate does not pass: BENCH FAIL at 9606.813 ns: 5588 cycles for 3150 cells is 1.774 cycles a cell, above the required 1.714, ...
   OPEN  mutants      0 of 1 items passed, 287 s
           error run: with no mutant on, run test=rate,seed=1 of bgs_tb_rate does not pass on the RTL as Yosys reads it: ...
   SIGNOFF PARTIAL bgs_top (not signed off): 2 passed; open: coverage, mutants; not run: bench, gatesim, ...

9.5 What was run and what was not
---------------------------------

- Run: the workload run of ``bgs_tb`` and the rate run of ``bgs_tb_rate`` at seeds 1 to 3, the probe runs P7 to P9 and the model runs M7 to M9, the bench with the router, reserve and alias probes on ``workload``, ``tile_reset``, ``random`` at seed 1, ``shared_alias`` and ``cases`` (all BENCH PASS, 0 mismatches; the alias probe finds no invalid row in ``workload``), and sign-off's lock, design, bench, coverage, mutant and goal checks of the top (section 9.4).
- Not run: the third top, the directed probes and the formal checks of ``make probes``, the slice's checks, gate-level simulation and everything after synthesis. The RTL was not changed.
- The two changes of section 9.3 exist only in the model. Nothing is known of their correctness under the bench's checks, their timing or their area. The first puts up to seven shared-tap searches into the grant loop, which was at -5.0 ps before repair in the synthesis of section 6. A scheduler with three shared taps a cycle was synthesized before the RTL freeze and took that loop to -7.6 ps for no gain on the workload of that time (Runs S07 to S10 and T06 to T11: RTL freeze, section 3).
- Only one frame was measured, and its timing does not depend on the seed. A frame whose walk steps a whole pixel or more a cell was not measured.

9.6 Commands
------------

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb -Mdir build/verif/obj \
       rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
       rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb.sv
   verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb_rate -Mdir build/rate/obj \
       rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
       rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb_rate.sv
   verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb -Mdir build/probe/obj \
       rtl/bgs_pkg.sv rtl/common/*.sv rtl/ring/*.sv rtl/slice/*.sv rtl/top/*.sv \
       rtl/bgs_slice.sv rtl/bgs_top.sv sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb.sv tb/rate_probe.sv
   for seed in 1 2 3; do
       build/verif/obj/Vbgs_tb +test=workload +seed=$seed +period_ns=0.943
       build/rate/obj/Vbgs_tb_rate +test=rate +seed=$seed +period_ns=0.943
       mkdir -p build/rate_probe/seed$seed
       build/probe/obj/Vbgs_tb +test=workload +seed=$seed +period_ns=0.943 +probe_dir=build/rate_probe/seed$seed
       python3 model/rate_model.py build/rate_probe/seed$seed --compare --lanes --ideas
   done
   signoff run signoff/bgs_top.toml --only lock,design,bench --out build/signoff/rate26_bench_pending
   signoff run signoff/bgs_top.toml --only lock,design,coverage,mutants --out build/signoff/rate26_function_pending
   signoff run signoff/bgs_top.toml --only lock,design,bench,goals --out build/signoff/rate26_goals
