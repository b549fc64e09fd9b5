.. ===========================================================================
.. spare_cells.rst : spare and decoupling cells in both levels
.. ===========================================================================

=================================
Spare cells and decoupling cells
=================================

1 Change
========

Release 1.2 puts clusters of spare cells into both levels, so that a later fix can be made in the metal and via layers alone, and fills the gaps of the rows with decoupling cells (Ratsnake-BGS design plan, sections 6.4 and 6.5). The clusters are built in each level's placement stage once global placement has ended, and the decoupling cells go in ahead of the detailed routes. The timing margins of release 1.1 had to stand: slice setup +44.4 ps and hold +15.0 ps, top +40.3 ps and +9.2 ps at sign-off. Each run below was judged with the sign-off command's slack and electrical checks alone, each with an output folder of its own, and with the project's targets check where the table says so. Flow figures are the flow's final report on extracted wires, with hold at FF.

.. table:: Layouts on the way to release 1.2 (slack in ps)

   =====  =====  =========  ======================================================  ========  ======  =========  =========
   Run    Level  Commit     Change                                                  Flow      Flow    Sign-off   Sign-off
                                                                                    setup     hold    setup      hold
   =====  =====  =========  ======================================================  ========  ======  =========  =========
   S19    slice  6a2b5dd    24 clusters at the mean place of a bin's logic,         +48.8     +17.0   +57.0      +15.4
                            decoupling cells before the detailed routes
   T21    top    6a2b5dd    74 clusters, on S19                                     +18.3     +10.8   n/a        n/a
   S20    slice  81bafdf    only logic over a row counts: 23 clusters               +46.1     +13.9   +53.6      +13.5
   T22    top    trial      50 clusters, on S20                                     +22.8     +12.8   +28.1      +12.4
   T23    top    81bafdf    setup repaired on global routes up to 35 ps             +54.6     +8.4    +62.1      +7.4
   S21    slice  7272bb9    a cluster at the middle of its logic's extent           +44.3     +13.0   +52.4      +12.9
   T24    top    7272bb9    clusters placed after the port buffers: 53, on S21      +49.4     +9.9    +54.8      +9.7
   T25    top    trial      rows out of every cluster's reach get one: 59, on S22   +60.7     +6.2    n/a        n/a
   T26    top    ce9f5df    hold mended on extracted wires up to 9 ps               +60.7     +10.1   +63.3      +10.0
   =====  =====  =========  ======================================================  ========  ======  =========  =========

S22 is S21 rebuilt with the rule of T25, which adds no cluster to the slice, and its figures equal S21's to the last digit. T22 is commit 81bafdf without the top's new repair margin.

2 Clusters over the logic
=========================

The first query counted every logic cell where global placement had left it. In the top that put 74 clusters into bins over the slices and the notch, where global placement leaves cells that legalization later moves to the hub's edges, and detailed placement then pushed those clusters into the hub. Only logic over a row now counts, which gave 23 clusters in the slice and 50 in the top, as planned from release 1.1's placed layouts.

The targets check then measured the largest distance from a logic cell to a complete cluster. On T23 a port buffer of the east edge (``input4214`` at 295.78, 165.38) lay 58.1 um from the nearest cluster, since the top's port buffers are made after the query, and in S20 a hold buffer lay 30.1 um away, just past the bound of 30 um, because a cluster stood at the mean place of its bin's logic and not in its middle. The top now runs the query once the port buffers stand, and a cluster stands where its largest distance to the bin's logic is least. On T24 the slice's farthest cell came to 27.1 um, but the top's repair on global routes had placed ``rebuffer4689`` between the prior banks, in a bin that held no logic when the spares were placed, 35.5 um from the nearest cluster. A bin of rows whose middle lies beyond 30 um of every cluster now gets a cluster too. That adds none in the slice and six in the top: three on the strip of rows above ``u_slice0``, two on the strip between ``u_slice0`` and the notch, and one between the prior banks.

.. code-block:: text

   T23  FAIL spare_reach top: the farthest of 33733 logic cells, input4214 at (295.78, 165.38), lies 58.13 um from the centre of spare_49, at most 30 um
   S20  FAIL spare_reach slice: the farthest of 24863 logic cells, hold4358 at (129.09, 82.22), lies 30.08 um from the centre of spare_22, at most 30 um
   T24  FAIL spare_reach top: the farthest of 33376 logic cells, rebuffer4689 at (267.57, 154.84), lies 35.53 um from the centre of spare_48, at most 30 um
   S21  PASS spare_reach slice: the farthest of 25134 logic cells, hold4540 at (129.09, 84.65), lies 27.08 um from the centre of spare_19, at most 30 um

3 Top setup
===========

T22 came out at +28.1 ps of setup at sign-off, 12.2 ps below release 1.1. Its worst paths run from the prior sampler's ``row_sum_factor`` registers through an OR gate with 64 loads and the bilinear adder into the prior queue. The launching registers sit on a branch of the tree about 115 ps later than the gated queue registers that capture, as they did in release 1.1, and the adder path came out 8 ps longer in the new placement. The flow's repair on global routes worked only to +5 ps, so nothing repaired these paths while the flow read them at +23 to +28 ps. That repair now works to +35 ps (``route_setup_margin``), as the slice's has worked to +30 ps since release 1.1, and T23 signed off at +62.1 ps with hold at +7.4 ps, 1.8 ps below release 1.1.

.. code-block:: text

   T22  setup/func/SS  0.028054 ns  u_prior_sampler.row_sum_factor[7] to u_prior_sampler.queue[55]
   T23  setup_slack_ns=0.062111 hold_slack_ns=0.007388
   T24  setup_slack_ns=0.054804 hold_slack_ns=0.009698

4 Top hold
==========

T25 kept every cluster in reach, but its flow read hold at +6.2 ps at FF, on the path from ``scan_in[9]`` into the top configuration's shadow register ``shadow_column_step_y[3]`` in shift mode, and +8.5 ps from ``scan_in[5]``. The repair on extracted wires ran only below +6 ps, so it did not touch them, and release 1.1's +9.2 ps at sign-off would have been lost. It now pads every end below +9 ps up to that margin. Only the two scan-input ends lay below it, and T26 signed off at +10.0 ps of hold with no detailed-route violation after the repair.

.. code-block:: text

   T25  6.2 shift_fast scan_in[9] u_top_config.shadow_column_step_y[3]$_DFF_P_
   T25  8.5 shift_fast scan_in[5] u_top_config.shadow_prior_step[6]$_DFF_P_
   T26  setup_slack_ns=0.06327 hold_slack_ns=0.01

5 Decoupling cells
==================

The decoupling cells go in with one command that fills every gap, largest cell first, with the five decoupling cells and the two fillers of each flavour, because the decoupling cells are an even number of sites wide and a fill of them alone stops on the first odd gap. Each cell takes the flavour of the cell to its left. The detailed routes of every run above were clean, and the slice's sign-off found no DRC or routing fault with them in place. In the top the repair on extracted wires takes them out and puts them back before it routes again, and on T26 it ran for the two scan-input ends with no detailed-route violation.

6 Final layouts
===============

S22 and T26 are the layouts of the release candidate. The slice's whole sign-off run (S21, the same layout) gave SIGNOFF PASS with 29 checks. The top's whole run passed every check but ``record``, whose figures were still release 1.1's: the cell area had grown by 237 um2, mostly the spares, and setup by 23 ps, both past the record's 2%. A whole run with ``--record`` then renewed them in ``runs/signoff.csv`` and gave SIGNOFF PASS with 29 checks and the same figures (45 minutes). The project's own checks on S22 and T26 pass: flat timing in every mode at both corners (func +44.5 ps setup at SS and +10.1 ps hold at FF), the scan-mux proof, the shift simulation of every chain at every level, four-state, all 30 targets, spares among them, with every bad input of the targets check failing, and the IR check by level in function mode (2.475% VDD and 2.009% VSS in all; top 1.986% and 1.542% of its 2.25%, slice 0.490% and 0.468% of its 0.75%). The hand-off views of the same layouts, rebuilt in a build folder of their own, came to 22 views with both spare lists, and their four load checks pass.

.. code-block:: text

   targets: PASS spare_reach top: the farthest of 34742 logic cells, rebuffer4572 at (149.66, 84.11), lies 24.17 um from the centre of spare_22, at most 30 um
   targets: PASS spare_share top: spares take 106.7 um2, 1.85% of 5759 um2 of standard cells, 1 to 2%
   targets: PASS spare_reach slice: the farthest of 25134 logic cells, hold4540 at (129.09, 84.65), lies 27.08 um from the centre of spare_19, at most 30 um
   targets: PASS all 30 targets
   handoff-manifest: PASS 22 views, 4 load checks pass
   S21  SIGNOFF PASS bgs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   T26  SIGNOFF FAIL bgs_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   T26  SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record    (with --record)

The excerpts are ``excerpts/s21_slice_signoff.txt``, ``excerpts/t26_top_signoff.txt`` and ``excerpts/t26_top_signoff_record.txt``.

7 Not checked
=============

The shift-mode IR check by level, the failing inputs of the checks other than the targets, the release and sign-off's mutant check with ``model_frame`` were not run on S22 and T26 when this record was written. Release 1.2's ``make signoff`` on a clean clone of f638528 then ran each of them to its end, and every one passed, with the shift-mode IR check at 1.552% VDD and 1.448% VSS and survivor 102 caught (``release.rst`` section 1). Placement of the decoupling cells by IR drop was not tried, since they fill every gap. The decoupling cells' capacitance and leakage are figures of the kit's transistor netlists, not of its libraries, which carry neither.
