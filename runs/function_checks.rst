.. ===========================================================================
.. function_checks.rst : bench, coverage and mutants of S25 and T30
.. ===========================================================================

===============================================
Function checks of the present design
===============================================

1 Cause and change
==================

The sign-off of S25 and T30 (Configuration commit across a ring reset, section 6) left the function checks open at both levels. The locked bench's ``tile_reset`` run failed in the sign-off command's simulator, and the top's coverage and mutant checks stopped at the rate run of ``bgs_tb_rate``, which fails on the cell rate that is listed as missed.

The first cause lay in the locked bench's model. It kept each ring node's queue of commit images as an element of an array of queues and pushed onto it with a variable index, which Verilator 5.046 builds on an empty temporary, so a node kept only its last image. With the present RTL the slices read idle right after the top's commit, so ``tile_reset`` queues two images for one node. The corrected locked package copies a node's queues out, changes them and writes them back. It was copied into the project unchanged, and the pending rows of ``tile_reset``, with the stand-ins that served only them, were removed.

The cell rate is judged by the goal ``cell_rate_ratio`` on the locked bench's workload run, and its listing as missed stands. Sign-off's coverage and mutant checks of the top now run ``rate_model`` of ``bgs_tb_rate`` at seeds 1 and 2 in place of the rate run. It streams the workload's frame into the idle block once the configuration is committed and the raster loaded, and fails unless its fused beats leave on the cycles that the cycle model gives for its stimulus (bench README, sections 3 and 4.1). The rate run itself stays in ``make probes``, which fails unless it fails on the rate alone.

2 Results
=========

Both levels were laid out again by ``make`` from commit 60f68f8, and sign-off's record check found every layout, timing and power figure equal to those of S25 and T30. The table compares the whole sign-off runs before and after. Both new runs were made on commit b5d491b, which adds ``ring_reset_fast`` (section 3).

.. table:: Whole sign-off runs of S25 and T30

   ========================  ==========================================  ==========================================
   Figure                    Before (cf0c849)                            After (b5d491b)
   ========================  ==========================================  ==========================================
   Slice verdict             SIGNOFF OPEN, 24 passed                     SIGNOFF PASS, 29 passed
   Top verdict               SIGNOFF OPEN, 23 passed                     SIGNOFF OPEN, 29 passed, goals open
   Bench                     top 20 of 21, slice 16 of 17                top 21 of 21, slice 17 of 17
   Gate-level runs           ``tile_reset`` fails, every start state     top 24 of 24, slice 24 of 24
   Coverage, top             not measured                                99.6% of lines, 98.7% of branches
   Coverage, slice           not measured                                100.0% of lines, 98.6% of branches
   Mutants, top              not measured                                93.3% (28 of 30), 100% (20 of 20)
   Mutants, slice            not measured                                96.7% (29 of 30), 100% (20 of 20)
   Cell rate ratio           1.035, listed as missed                     1.035, listed as missed
   ========================  ==========================================  ==========================================

The slice's run ended as below (excerpt ``excerpts/s25_slice_signoff_function.txt``).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 811 s
           note: survivor 28 (all): rtl/bgs_slice.sv:77: ring_hold_n stuck at 0
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bgs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run ended as below (excerpt ``excerpts/t30_top_signoff_function.txt``). Its only open item is the cell rate goal, under its pending row.

.. code-block:: text

   PASS  bench        21 of 21 items passed, 665 s
   PASS  coverage     3 of 3 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1472 s
           note: survivor 4 (all): rtl/bgs_slice.sv:77: u_slice1.ring_hold_n stuck at 0
           note: survivor 25 (all): rtl/top/bank_scheduler.sv:383: ... stuck at 1, in the logic of u_bank_scheduler.lane_valid
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail cell_rate_ratio: 1.0348 (at most 1) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN bgs_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The top's coverage misses the updates of the fill router's count of owed tile streams (``fill_router.sv`` lines 260 to 263, both arms of one branch), the clock multiplexer's shift arm and the test-mode arm of the reset control. The functional benches never select the last two. The count of owed streams never changes in any run, so the discard of a tile stream whose frame ended before it began is not exercised by any sign-off run on the present RTL. The slice misses the same multiplexer arm.

The project's own checks (``make -k checks checks-fail``) on the rebuilt layouts repeated the figures of the earlier run: flat timing +38.6 ps of setup at SS and +13.3 ps of hold at FF, +351.5 ps in shift, all 47 chains, the four-state run, all 30 targets, and IR drop of 2.42% (VDD) and 2.13% (VSS) in func and 1.60% and 1.57% in shift, each level within its share. Each check failed on its bad input. ``make probes`` passed, and ``.ci/run`` on a clean clone of 57a5c90 with an empty ``HOME`` passed in 9 min 44 s.

3 Survivors
===========

A first check of the top with ``--only coverage,mutants`` on commit 04eca46 left two survivors. One is 25, which the bench README proves equivalent under its stated conditions (section 4.2). The other is new with the configuration commit: ``rtl/bgs_slice.sv:77``, ``ring_hold_n`` stuck at 0, number 4 at the top in ``u_slice1`` and 28 at the slice. It makes a slice reset its shadows one ``ring_clk`` cycle after its ``ring_rst_n`` falls instead of two.

Every run before this one used a ring period of 10 ns, although the interface specification allows ``ring_clk`` up to a quarter of ``clk`` (section 7.2). The run ``ring_reset_fast`` was added to sweep ring resets across the commit at that clock. It passes on the RTL and on the mutant. The top's own request clears one ring cycle before the slices' ``ring_rst_n`` falls, and the top commits only while that request is synchronized high, so the last slice commit comes at most four ``clk`` cycles after it. The mutant's shadows still clear two ring cycles, eight ``clk`` cycles, after it. The table gives the run at shorter ring periods, outside the specification, on the RTL and on a copy of the RTL with the mutation.

.. table:: ring_reset_fast against the ring period

   =================  ===========  ===========
   Ring period (ns)   RTL          Mutant
   =================  ===========  ===========
   3.772              BENCH PASS   BENCH PASS
   1.6                BENCH PASS   BENCH FAIL
   1.2                BENCH FAIL   BENCH FAIL
   =================  ===========  ===========

Both failures are fused beats of a frame whose top committed B while the slices loaded cleared shadows (``cell 384 ... fused 00000000000000000000000000000000 user 2`` on the mutant at 1.6 ns). Periods of 2.8, 2.3, 2.0 and 1.8 ns also passed on both, in a build of the same run before it entered the project. The survivor therefore stays, as logic that changes no output at any ring clock the specification allows, and the bars are met without it.

The survivor of release 1.2's mutants that the rate run answered (103, ``head_select`` rotated on the wrong condition) is caught by ``rate_model`` at both seeds: a copy of the RTL with that mutation gives a span of 7253 cycles and a sum of 14,646,320 against 7109 and 14,299,833. In the top's whole run the mutant check credits ``rate_model`` with 28 (``same_word[45]`` stuck at 0), 102 (``fill_offer[7]`` stuck at 0 in a wait enable) and 103 itself. The cycle model under release 1.0's choice of the bank kept free gives 7570 and 15,488,612 for the same stimulus.

4 Checks of the new checks
==========================

- ``rate_model`` failed with its typed-in figures at zero (``fused beats span 7109 cycles and sum 14299833, the cycle model gives 0 and 0``), and on the mutated copy above.
- The model comparison of ``make rate-probes`` failed with the first offset beat of the stimulus removed (the model gave 6932 and 13,916,424 against the run's 7109 and 14,299,833).
- The listing check of ``make rate-probes`` does not take a passing run for the listed miss (``make rate-miss-fails``, in ``make probes``).
- ``ring_reset_fast`` failed on the RTL and on the mutant as in section 3.
- The first coverage build of ``bgs_tb_rate`` after the change failed to compile: Verilator's line-coverage build emitted C++ that does not compile for ``centred_beat`` with its no-inline pragma, once the function was called from a task. The pragma was removed from the rate top's copy.

5 Not checked
=============

- The rate run of ``bgs_tb_rate`` is not part of sign-off. The goal ``cell_rate_ratio`` judges the same rate on the locked bench's workload run.
- ``rate_model`` checks cycles against a model of the same rules, so a fault shared by the RTL and the model is not seen, nor a delay shared by every fused beat.
- ``ring_reset_fast`` sweeps only case a of ``ring_reset_commit``, with no new request after the reset and no core reset.
- The simulator has no metastability, so the synchronizer's extra cycle on a setup-window hit is still not exercised.
- No release run was made, and ``make signoff`` was not run on a clean clone.

6 Commands
==========

.. code-block:: sh

   make THREADS=8
   signoff run signoff/bgs_slice.toml --out build/signoff/slice_full
   signoff run signoff/bgs_top.toml --out build/signoff/top_full
   make probes
   make -k checks checks-fail
