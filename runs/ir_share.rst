.. ===========================================================================
.. ir_share.rst : IR drop by level and mode, and the slice's weak rails
.. ===========================================================================

=========================================
IR drop by level, runs S16, T16, S17, T17
=========================================

1 Cause
=======

Release 1.0's shift excerpt had ``u_slice3`` at 1.227% on VSS in window 4 against 0.703% on VDD, idle slices at the same 2.58 mV of VSS whatever their power, and ``u_slice2`` at 0.864% on VSS at 0.27 mW. The project's IR check judged only the sum of the top's drop and the worst slice's, 2.315% of 3%, so it passed. The slice's own VSS grid is at fault, in two places. Neither the top's grid, the slice's pins to it, nor the check's split of the drop between the levels is: the top's own drop is 0.87 to 1.14% in every shift window, whichever slice shifts, the slice's drop is solved on the slice's own grid fed at all of its M6 pins, and its worst points lie far from those pins, on rails that the slice's own straps do not reach.

The voltage files of the slice's solves (``build/checks/6_final/ir/shift_w<n>_u_slice<k>.txt.VSS.csv``) place every worst VSS point in one of two spots, and the new slice drop map (``drop_map.py --slice``) shows the second.

* The first row's VSS rail, at 0.54 um along the south edge. The signal pins stand on M5 from 0 to 0.48 um, and an M5 strap keeps 0.072 um from them, so each VSS strap above a pin group ends at the lowest M6 strap (0.909 um) and misses that rail. The rail met 11 of the 27 VSS straps: none from 0.54 to 17.04 um and none from 65.64 to 98.04 um. VDD's lowest rail is at 0.81 um, which every VDD strap meets. The port buffers of the scan group (``input2183`` at 4.6 um, ``input2163`` at 7.5 um) and of the clock group (``input2113`` at 75.9 um) sit on that rail and toggle in every shift window. They made idle slices' worst VSS drop (2.06 mV at 1.0 times, the excerpt's 2.58 mV, in three slices at 1.37 to 5.71 mW) and ``u_slice2``'s 0.864% at 0.27 mW (4.84 mV at ``input2183``).
* The channel between the second and third bank pairs, whose rails run from 65.77 to 76.25 um. The VSS straps at 65.64 and 76.44 um fall in the banks' halos, so each VSS rail there had one strap, at 71.04 um, 5.2 um from the rail's east end. The hold buffers at that end (``hold3258``, ``hold3259`` at 75.98 um, 79.38 um) gave ``u_slice3`` its 6.87 mV (1.227%) in window 4. VDD's rails there have the strap at 71.23 um and one at 65.83 um, which meets them only at their west ends, where most get no via: the banks' clock root buffer ``clkbuf_0_u_bank_array__0384_`` sits there, and was VDD's worst point in function mode before and after.

2 Fix
=====

``flow/slice/pdn.tcl`` adds straps on M3, joined to the M2 rails by ``add_pdn_connect -layers {M2 M3}`` (OpenROAD's commands; laypnr reported every VDD and VSS shape connected).

* S16 (commit cc06b48): VSS straps, 0.09 um wide, every 5.4 um halfway between the M5 straps (``-offset 2.700 -nets VSS``). Each VSS rail is joined to the next, so the edge rail is fed every 5.4 um through the rail above it, and the channel's VSS rails at 68.04 and 73.44 um.
* S17 (the commit of this record): the same, and VDD straps at ``-offset 1.160 -nets VDD``, which lie at 66.50 and 71.90 um in the channel, 0.7 um from its rails' west end. S16 moved the clock root buffer onto a channel VDD rail without its west via, and the slice's function-mode VDD drop rose from 0.616% to 0.781%, over the share; the S17 straps were first tried on S16's placement with its own activity (one slice solve, VDD 4.37 mV down to 2.47 mV at 1.0 times, VSS unchanged), then built.

The straps take about 2% of the M3 tracks for each net. Slack, hold and DRC of the rebuilt layouts are in section 4.

3 Before and after
==================

Drops are the project's check at 1.25 times the power, in percent of 0.7 V, each level in its worst window, the slice being the worst instance. Shares are 2.25% for the top and 0.75% for a slice, the sum's limit 3%.

.. table:: IR drop by level, mode and rail

   =====  =====  =====  ==============  ==============  ==============  =====
   Mode   Rail   Level  Before (S15)    S16             S17             Share
   =====  =====  =====  ==============  ==============  ==============  =====
   func   VDD    top    1.804           1.793           1.799           2.25
   func   VDD    slice  0.616           0.781 FAIL      0.442           0.75
   func   VDD    sum    2.420           2.573           2.241           3.00
   func   VSS    top    1.410           1.404           1.416           2.25
   func   VSS    slice  0.670           0.422           0.422           0.75
   func   VSS    sum    2.080           1.826           1.838           3.00
   shift  VDD    top    1.142           1.191           1.306           2.25
   shift  VDD    slice  0.703           0.702           0.458           0.75
   shift  VDD    sum    1.845           1.833           1.577           3.00
   shift  VSS    top    1.088           1.133           1.160           2.25
   shift  VSS    slice  1.227 FAIL      0.351           0.404           0.75
   shift  VSS    sum    2.315           1.423           1.503           3.00
   =====  =====  =====  ==============  ==============  ==============  =====

.. table:: Runs that made each figure

   =======  ==================================================================================================
   Column   Run
   =======  ==================================================================================================
   S15      ``make THREADS=6`` at 509ffa4 in ``build/`` (slice +28.2 ps, hold +14.3 ps, 25,320 cells and top
            +5.9 ps, +2.0 ps: S15 and T15 again), then ``make ir THREADS=6 CHECKS_THREADS=6`` with the check of
            da8b868; drops equal to release 1.0's excerpts to the last digit. 62 min.
   S16      ``make BUILD=build/after THREADS=6 slice slice-abstract slice-image`` and ``top`` at cc06b48, then
            ``make ir CHECKS_LAYOUTS=build/after CHECKS=build/after/checks THREADS=6 CHECKS_THREADS=6``. 66 min.
   S17      ``make BUILD=build/after2 THREADS=6 slice slice-abstract slice-image`` and ``top`` with the grid of the
            commit of this record, then the ``ir`` target's two mode steps (its ``ir_mode`` recipe) side by side, with
            ``CHECKS_LAYOUTS=build/after2 CHECKS=build/after2/checks THREADS=6 CHECKS_THREADS=6``, to save time.
            Benches 14 and 17 min on three threads each, then func 12 min and shift 19 min, each pair partly side
            by side: 45 min from the netlists to the last verdict.
   =======  ==================================================================================================

4 Layouts
=========

.. table:: Flow figures of the rebuilt layouts (flow's final reports, hold at FF)

   =====  =====  ========  ========  ========  ============  ===================
   Run    Level  WNS (ps)  Hold      Cells     Hold buffers  Cell area (um2)
   =====  =====  ========  ========  ========  ============  ===================
   S15    slice  +28.2     +14.3     25,320    1,923         3,967.0
   S16    slice  +24.9     +13.3     25,492    2,195         3,985.3
   S17    slice  +27.3     +15.3     25,147    1,657         3,960.6
   T15    top    +5.9      +2.0      32,666    2,791         5,397.6
   T16    top    +36.4     +9.3      31,881    2,387         5,340.5
   T17    top    +16.6     +11.3     32,766    2,906         5,392.8
   =====  =====  ========  ========  ========  ============  ===================

Both rebuilt slices route with no DRC violation in the flow's report. Their changed files are the slice's layout and everything built from it: ``build/slice/*`` (DEF, ODB, SPEF, netlist, GDS), the abstract ``bgs_slice.lef`` and Liberty views (the supply pins are the same M6 straps), and the top built on them.

5 The check
===========

``scripts/ir.py`` now judges, on each rail and in each mode, the sum against 3%, the top's own drop against 2.25% and every slice instance's own drop against 0.75%, each in its worst window, and fails when any misses. The shares come from ``IR_SHARES_func`` and ``IR_SHARES_shift`` in ``scripts/checks.mk``; doc/plan.rst section 7.2 keeps one split for both modes. ``make ir-fails`` judges again the drops of release 1.0's window 4 (``tests/cases/ir_slice_over_share.json``), whose sum is 2.316% and within 3%, and requires the check to fail on ``u_slice3``'s VSS at 1.227%:

.. code-block:: text

   PASS ir shift VSS: 2.316% in window 4, at most 3.0%
   PASS ir shift VSS top: 1.089% in window 4, at most its share of 2.25%
   FAIL ir shift VSS slice: u_slice3 1.227% in window 4, at most its share of 0.75%
   ir: FAIL shift misses the limit or a level's share: shift VSS slice
   ir (a level over its share) failed on its bad input, as it must

6 Not checked
=============

* The sign-off command was not run on the rebuilt layouts: not its IR figure (function mode only), timing, power nor the lock. The flow's own reports above are all that was looked at.
* The project's other checks (flat timing, shift simulation beyond the flat run the IR check needs, four-state, targets) and the hand-off views were not run on S16, T16, S17 or T17.
* The edge row and channel weak spots were found from the voltage files and the DEF's special nets; the other channels (34.2 to 44.7 and 97.3 to 107.8 um) have two straps of each net and were not looked at beyond that.
* The top's own grid and the way the check charges a slice's current at the slice's terminal were not changed.
