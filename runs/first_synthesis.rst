.. ===========================================================================
.. first_synthesis.rst : first slice synthesis and the choice of LANES
.. ===========================================================================

======================================
Run S01 and S02: first slice synthesis
======================================

The slice was synthesized at SS with RVT, LVT and SLVT cells, registers kept by name and every module's name kept on its cells while optimizing across module borders, at ``LANES`` = 24 (S01, RTL at commit e967baf) and at ``LANES`` = 28 (S02, the same RTL with only the package changed). The plan sets ``LANES``, a multiple of four from 16 to 28, to the value whose slice comes nearest 25,000 cells.

.. table:: Cells by unit at synthesis

   ==========================  ===============  ===============
   Unit                        S01, 24 lanes    S02, 28 lanes
   ==========================  ===============  ===============
   ``slot_accumulator``        6,169            6,795
   ``prior_gate``              5,304            5,358
   ``mac_lane`` (all)          3,895            4,529
   ``slice_config``            3,646            3,660
   boundary and control        1,439            1,679
   ``tap_crossbar``            1,368            1,565
   ``bank_array``              1,098            1,100
   ``ring_node``               497              499
   Total                       23,416           25,185
   Registers                   3,970            4,123
   Worst slack, estimate       -46 ps           -54 ps
   ==========================  ===============  ===============

S02 lies 185 cells from 25,000 and S01 1,584, so ``LANES`` is 28. The lanes then bind at 1.71 cycles a cell, close to the banks' bound of 1.66 with fills running, so the workload's ``cycles_per_cell`` is the figure to watch. The slack estimates come before any repair and without placement, and the 24-lane slice placed with +29.9 ps (run S03).
