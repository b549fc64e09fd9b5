.. ===========================================================================
.. clock_gating.rst : clock gating after the RTL freeze, runs S11 to T15
.. ===========================================================================

=========================
Clock gating, S11 to T15
=========================

1 Cause
=======

The requirement asks for clock gating throughout. The frozen RTL (5ce2a10) gated only the SRAM clocks and the slice's active configuration registers, so every other register with a load enable recirculated through a multiplexer. Synthesis inference of the kit's ICG cell was tried first and gave no gate, because every register's clock comes through its domain's clock mux. The gates were therefore written in the RTL, behind ``bgs_clock_gate``, by the rule of the plan's section 4.5: every group of four or more bits with one load enable gets its own gate, the synchronous reset is ORed into the enable, and ``scan_en`` is the test enable.

.. table:: Clock gates by level (commit 1249c95)

   =======  =====  ===========  ==============  ==================================================
   Level    Gates  Flops        Flops gated     Not gated
   =======  =====  ===========  ==============  ==================================================
   slice    123    4,125        2,922 (70.8%)   accumulators and sums that load every cycle, valid bits, synchronizers
   top      97     7,631        6,216 (81.5%)   broadcast registers and pipelines that load every cycle, two-bit flags, reset control
   =======  =====  ===========  ==============  ==================================================

Across the block 17,904 of 24,131 flops are behind a gate (74.2%, targets check).

2 Runs
======

The first gated slice (S11) kept the frozen outline of 352 rows and placed only 51.6% of its core, so the outline was cut to 336 rows (S12). S12's whole sign-off run failed two checks. ``rtl`` could not read the RTL, because the lane grant and retire stages were arrays written under several gated clocks, which the reader keeps as memories. Those stages became one register and gate a stage. ``electrical`` found ``ring_rst_n`` driving logic ahead of its port buffer, because timing-driven placement had rebuffered the port net, so the port nets are now held as buffered after port buffering. With both fixes the routed slice missed hold by 1.0 ps at FF, because the detailed routes of the bank clocks took 8 ps more from the gated write-data registers than the global routes showed. Raising the hold margin from 5 to 12 ps took utilization to 55.07% (S13), over the band, so the outline grew to 342 rows (S14).

The top on the S14 slices (T13) closed at +3.5 ps with 7,408 hold buffers, 10.4% of its cell area. Nearly all of them delayed scan inputs between flops behind different gates: the location snake crossed gated branches at almost every flop, and in shift each branch's clock is skewed against the next. The stitcher now keeps the flops behind one gate together (S15, T14), which cut the hold buffers to 1,923 in the slice and 3,095 in the top.

.. table:: Layout runs after the freeze

   =====  =====  ========  ========  ========  ============  ============  ================================================
   Run    Level  Rows      WNS (ps)  Hold      Hold buffers  Utilization   Outcome
   =====  =====  ========  ========  ========  ============  ============  ================================================
   S11    slice  352       +16.0     +6.8      1,728         51.6%         under the band
   S12    slice  336       +30.2     +14.1     n/a           54.5%         sign-off failed rtl and electrical
   S13    slice  336       +14.5     +11.2     3,228         55.07%        over the band after the hold margin of 12 ps
   S14    slice  342       +24.5     +9.7      2,874         n/a           top T13 on it
   S15    slice  342       +28.2     +14.3     1,923         53.23%        SIGNOFF PASS
   T12    top    on S12    +28.9     +4.4      4,773         n/a           first gated top
   T13    top    on S14    +3.5      +7.5      7,408         n/a           scan hold buffers between gated branches
   T14    top    on S15    +14.1     +13.6     3,095         n/a           sign-off: all pass but goals, and levels (RTL changed during the run)
   =====  =====  ========  ========  ========  ============  ============  ================================================

Slack and hold are the flow's final reports, hold at FF. The release hang found by the grant-rule review (``early_release``) was fixed in ``group_scoreboard`` after T14, and run T15 is the top rebuilt with that fix by ``make signoff`` from a clean clone (``runs/make_signoff.rst``).

3 Before and after
==================

The table compares the frozen layouts with the gated ones. Sign-off figures are from each level's whole run; IR in both modes is the project's own check at 1.25 times peak, which the frozen layouts give as measured by the same script.

.. table:: Frozen (S10, T11) against gated (S15, T14)

   ==================================  ==============  ==============  ==============  ==============
   Figure                              Slice S10       Slice S15       Top T11         Top T14
   ==================================  ==============  ==============  ==============  ==============
   synthesized cells                   25,105          21,321          35,361          25,063
   placed cells                        28,409          25,320          42,604          32,791
   cell area (um2)                     4,217.3         3,967.0         6,281.0         5,400.7
   clock gates                         9               123             6               97
   flops gated                         17.1%           70.8%           0%              81.5%
   hold buffers                        1,320           1,923           2,329           3,095
   sign-off setup slack (ps)           +29.2           +34.2           +41.0           +21.4
   sign-off hold slack (ps)            +7.6            +14.3           +6.2            +13.4
   sign-off power (mW)                 25.56           24.63           130.3           117.6
   sign-off IR drop                    0.557% of 0.6   0.405% of 0.6   1.27% of 1.8    1.28% of 1.8
   ==================================  ==============  ==============  ==============  ==============

The top's IR drop stays at 1.28% with fewer bumps (the array is centred in the smaller box) and 10% less power. Flat skew on ``clk`` is 55.4 ps at SS and 36.1 ps at FF, and 11 to 32 ps within each shift phase (targets check on S15 and T14), against 36.2 ps flat before.

Equivalence, the bench (all runs), coverage, mutants and the four-state run pass on the gated netlists at both levels in S15 and T14; the four-state run now also fails on an unknown clock-gate enable after reset and judges 589 gate enables. The project's IR check at 1.25 times peak, in both modes, is compared below. Both columns are measured by the same script, which takes the worst 1 ns slot of each shift phase; the frozen layouts were measured after that script was extended, so their figures differ from the earlier record (2.62%, 2.10%, 1.83%, 1.68%).

.. table:: Own IR check at 1.25 times peak, frozen (S10, T11) against gated (S15, T15)

   ==========  ==========  ==========
   Mode, rail  Frozen      Gated
   ==========  ==========  ==========
   func, VDD   2.619%      2.420%
   func, VSS   2.103%      2.080%
   shift, VDD  2.023%      1.845%
   shift, VSS  2.128%      2.315%
   ==========  ==========  ==========

The shift VSS figure rose with the smaller bump array. It is set by a slice's bottom VSS rail near its port edge, beside the large ring input buffers, which switch in the phase before the slice's own (``runs/excerpts/ir_shift.txt``). Every figure is within the 3% limit, but the slice's share of the split (0.75% at 1.25 times peak) is passed in shift by one slice at 1.227% on VSS (window 4), which the check reports and does not judge.

4 Synthesis estimate of the top
===============================

The path of about -490 ps from the offset queue into ``top_config`` that an earlier synthesis estimate showed is not in the reports of the frozen run T11 or of T15. The estimate's paths into ``top_config`` are its shadow-to-active copies, from ``ring_clk`` registers to ``clk`` registers (``shadow_origin_y`` to ``origin_y`` in T11 at +6.4 ps, ``shadow_column_step_y`` to ``column_step_y`` in T15). Synthesis times these between edges of the two asynchronous clocks, so their slack moves with how the 10 ns and 943 ps periods line up. The constraints bound the crossing with ``set_max_delay 943 -ignore_clock_latency``, which the layout's timer applies: the same path arrives at 231.9 ps with +694.4 ps of slack in T11. No RTL change is needed. The worst path of T15's synthesis with ideal wires is -111 ps into the prior sampler's queue, which repair at placement closes (sign-off setup +10.2 ps).

5 Not checked
=============

No bench run toggles ``scan_en``, so the gates' test enable is checked only by the shift simulation of the netlists. The gates' enable timing at the gate, which is clocked ahead of its flops, is judged by sign-off's slack check alone.
