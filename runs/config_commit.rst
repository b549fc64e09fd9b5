.. ===========================================================================
.. config_commit.rst : ring resets across a configuration commit
.. ===========================================================================

==========================================
Configuration commit across a ring reset
==========================================

1 Cause and fix
===============

A frame start moves the shadow registers of all five ring nodes into their active registers. Up to commit 4332208 the top committed when the frame-start cell left the walker, and each slice only when that cell retired from the scheduler window, and only if its own request was still pending then. After a tile reset the cell retires once row group 0 is resident, which the feature stream decides, so the time between the two commits had no bound. A ring reset in that time cleared every request, and the frame then ran on the top's new walk and the slices' old tables. A request made after the reset was taken by the retire at whichever slices it had reached, and left the top busy, so a host that waited for every node to read idle never started the next frame. The ring reset also cleared the request and the shadows at one ``ring_clk`` edge, while the synchronized request still counted for two ``clk`` edges, so a commit could load shadows that were being cleared.

Commit f1f970c lets the top decide for all five nodes. It sends ``retire_commit`` to the slices in the cycle of its own commit, and each slice commits on it two cycles later, also when a ring reset has withdrawn its request since. The interface specification gives the outcome at each point of the commit in section 7.2.

The shadows must then hold still until the last commit that a cleared request can still cause, seven ``clk`` cycles after it clears. f1f970c cleared them two ``ring_clk`` edges after the request through two reset-age flops in each node. The project's four-state check of the layouts of that commit failed: at a ring reset of the minimum length, the slices' 176 shadow clock-gate enables were unknown at the last two ``ring_clk`` falling edges of the reset (53.3 and 63.3 ns), because the new flops start unknown and took the reset two edges after the slice's own reset input. Commit 55a6f4d keeps the shadows' reset as it was and moves the request's instead: the top's node clears its request on the synchronized ring reset, two ring cycles ahead of the rest of its ring logic, and each slice takes that synchronized reset, registered, on ``ring_rst_n`` and sequences its ring logic reset from it as the top does. The four-state check of the RTL then passed. The slices' sign-off of the layout of 55a6f4d failed its crossing check: the slice's active registers loaded on ``retire_commit`` alone, with no enable that follows from the request's synchronizer. Commit ca081af lets a slice commit on ``retire_commit`` only when it has seen its synchronized request in the last four ``clk`` cycles, the time of its report to the top and of the commit back, so a commit strobe can load only shadows that were requested. The top's sign-off of ca081af then failed its reset crossing check, since in test mode the raw ``ring_rst_n`` reached the shadows' clock-gate enables through the request's reset and the write select. Commit 456b613 takes the early reset from the synchronizer alone, so the raw reset reaches only flip-flops in every mode.

2 Checks
========

The directed bench ``bgs_tb_directed`` has two new runs, described in the bench README, section 3.1. Both hold back the last word of frame B's raster and release it so that it is accepted at a chosen ``clk`` edge E, from which the top commits. The ring reset falls at E plus a delay, in steps of 0.9 ns across the commit, and E is placed so that the reset's first ``ring_clk`` edge lands in every ``clk`` cycle from 54 before E to 47 after it. Every fused beat is checked against the model on one request's configuration at all five nodes.

.. table:: Runs and probe

   ==========================  ================================================================================
   Check                       What it checks
   ==========================  ================================================================================
   ``ring_reset_commit``       272 trials from E-92 ns to E+200 ns, half with no request after the reset and
                               half with new requests from ``u_slice0`` on, then seven with a core reset as
                               well. A frame that waited must not start until the host has requested again
                               on all five nodes.
   ``ring_reset_rerequest``    56 trials from E to E+120 ns with new requests on every node after the reset.
                               The next frame start must take them, and the configuration written after it
                               must reach a later frame.
   ``tb/commit_probe.sv``      at each commit of each node, the active registers must load the shadows held
                               when the request was raised, with no shadow change within the ``clk`` period
                               before the edge
   ==========================  ================================================================================

3 Results
=========

The RTL before the fix is that of 4332208, taken with ``git archive`` into ``build/old_rtl`` and built with the new bench. The table gives each run's verdict on both.

.. list-table:: Runs on the RTL before and after f1f970c
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - 4332208
     - f1f970c
   * - ``ring_reset_commit``
     - BENCH FAIL in trial 19, reset at E-44.3 ns, on every fused beat of frame B (2 s)
     - BENCH PASS (13 to 17 s)
   * - ``ring_reset_commit +first_trial=136``
     - BENCH FAIL in trial 155, case (b)
     - BENCH PASS (10 s)
   * - ``ring_reset_rerequest``
     - BENCH FAIL in trial 0, ``node 0 still busy before a frame``, then frame C on two configurations (0.6 s)
     - BENCH PASS (9 s)
   * - ``ring_reset_commit`` with the probes
     - stopped by the commit probe in ``bgs_top`` in trial 19
     - BENCH PASS, 285 commits checked at each node
   * - ``ring_reset_rerequest`` with the probes
     - BENCH FAIL as above, the probe silent
     - BENCH PASS, 169 commits checked at each node

The runs on 4332208 report, among others:

.. code-block:: text

   BENCH FAIL at 62762.780 ns: cell 240 (beat 2fff000000000000, frame 21, base 0): fused e600002b1f00003acd00007aad00007a user 2, expected d9d60000307e0000b180000080590000 user 2
   BENCH FAIL at 17073.317 ns: node 0 still busy before a frame
   %Error: commit_probe.sv:64: ... commit probe: bgs_tb_directed.dut.u_commit_probe: the commit at 62374.264 ns loaded 0, the shadows held 30 when the request was raised

Started at trial 19 (``+first_trial=19``) with the error limit raised, the probe reports ``a shadow changed 0.694 ns before the commit edge at 2804.011 ns`` as well. A dump of the commits in a build outside the project shows the top loading its cleared shadows in trials 19 and 155, the top on B and every slice on A in trial 20, and the top on B, ``u_slice0`` on B2 and the other slices on A in trial 156. In ``ring_reset_rerequest`` the slices took the second requests at frame B's retire, and frame C ran on the top's second B and the slices' C once the host gave up waiting.

On f1f970c the runs print:

.. code-block:: text

   ring_reset_commit: 272 trials, frame B started on B in 234 and waited for new requests in 38; 12 trials before the commit, 14 after the top read idle
   ring_reset_commit: a reset's first ring_clk edge fell in 102 of the 102 clk cycles from -54 to 47 after E
   ring_reset_commit: frame B waited with the first ring_clk edge up to E-40.384 ns
   ring_reset_commit: frame B started on B with the first ring_clk edge from E-39.550 ns
   ring_reset_rerequest: 56 trials, frame B started on B in 56 and waited for new requests in 0; 0 trials before the commit, 1 after the top read idle

The switch between the two outcomes lies between first edges at E-40.384 ns and E-39.550 ns. The top clears its request four ``ring_clk`` cycles after that edge, so frame B waited when the request was cleared before E and started on B when it was cleared after E. The directed bench's other runs pass unchanged: ``shared_pairs`` (1.500 cycles a cell), ``repeat_frames`` (2573 cycles), ``retire_reset`` and ``model_frame`` at seed 1 (1189 and 403,659). ``make directed-probes`` passes with the four runs.

4 Commands
==========

The runs were made with Verilator 5.046 from the project root.

.. code-block:: sh

   mkdir -p build/old_rtl && git archive 4332208 rtl sim | tar -x -C build/old_rtl
   verilator --binary --timing -j 4 -Wno-fatal --top-module bgs_tb_directed -Mdir build/old/obj \
       build/old_rtl/rtl/bgs_pkg.sv build/old_rtl/rtl/common/*.sv build/old_rtl/rtl/ring/*.sv \
       build/old_rtl/rtl/slice/*.sv build/old_rtl/rtl/top/*.sv build/old_rtl/rtl/bgs_slice.sv \
       build/old_rtl/rtl/bgs_top.sv build/old_rtl/sim/*.v tb/bgs_tb_pkg.sv tb/bgs_tb_directed.sv
   build/old/obj/Vbgs_tb_directed +test=ring_reset_commit +period_ns=0.943
   build/old/obj/Vbgs_tb_directed +test=ring_reset_commit +period_ns=0.943 +first_trial=136
   build/old/obj/Vbgs_tb_directed +test=ring_reset_rerequest +period_ns=0.943

The probe build adds ``tb/slice_port_probe.sv tb/fill_wait_probe.sv tb/stimulus_writer.sv tb/commit_probe.sv`` after the bench, in ``build/probe_old``, and its runs add ``+no_due_fills``. With the RTL of f1f970c and later the plain build is that of the bench README, section 7, and ``make directed-probes`` builds and runs the probe build.

5 Not checked
=============

- The probe was seen to fail at the top only. On 4332208 the slices committed at the retire, after the tile that followed the reset, so no slice committed within the two ``clk`` edges after its own ring reset in these sweeps.
- The simulator has no metastability. The reset falls 4 to 6 ns before a ``ring_clk`` edge, so the extra synchronizer cycle of section 7.2, when the fall meets the setup window, is not exercised.
- Every trial of ``ring_reset_rerequest`` on f1f970c started frame B on B, so its branch for a frame B that waited did not run.
- The bench's rules on early and late resets and on the order of the outcomes were not seen to fail, because on 4332208 the runs stop at the fused beats first. The coverage rule failed on an earlier form of the sweep, which placed E by whole ``clk`` cycles after a ``ring_clk`` edge and left 1 of 91 cycles without a first edge.
- The trials with a core reset check only that the frame runs on the configuration requested after both resets, not the cleared configuration in between.
- Only ``period_ns`` 0.943 and ``ring_clk`` at 10 ns were run. No gate-level run was made.
- Sign-off's coverage check of the top (``signoff run signoff/bgs_top.toml --only coverage``) built the directed bench with its six runs, which passed in 31.9 s together, ``ring_reset_commit`` in 18.4 s and ``ring_reset_rerequest`` in 12.0 s, against the 40 s that sign-off allows for all runs of a bench. The check itself failed on the locked bench's ``tile_reset`` run, and the mutant check was not run.

6 Layouts and sign-off
======================

Each change of the RTL was laid out at both levels by ``make`` and judged by the project's own checks and by sign-off, and each run that failed led to the next change (section 1). The table gives the runs. Slack is sign-off's for S25 and T30 and for T29's hold, and the flow's own for the rest.

.. table:: Layouts of the commit fix

   =====  =======  =========  ======================  =====================================================================
   Run    Level    RTL        Setup / hold (ps)       Outcome
   =====  =======  =========  ======================  =====================================================================
   S23    slice    f1f970c    +46.8 / +15.4           four-state check: 176 shadow gate enables unknown at the end of a minimum ring reset
   T27    top      f1f970c    +42.8 / +9.5            not judged further
   S24    slice    55a6f4d    +42.8 / +11.4           sign-off FAIL: crossings (active registers on ``retire_commit`` alone)
   T28    top      55a6f4d    +42.0 / +10.2           not judged further
   S25    slice    ca081af    +50.2 / +14.0           sign-off OPEN, 24 checks pass, the rest open on ``tile_reset`` (tool)
   T29    top      ca081af    +55.9 / -2.5            sign-off FAIL: hold at FF on one path from ``u_slice2``, reset crossing through the test-mode bypass
   T30    top      456b613    +34.7 / +12.8           sign-off OPEN, 23 checks pass, the rest open as listed in ``signoff/pending``
   =====  =======  =========  ======================  =====================================================================

T29's flow had read the fast timing view of S24's slice: ``make slice top`` rebuilt the slice and its slow view, and the fast and typical views were written later by the slice's sign-off target, after the top's clock tree and repairs had used the old one. Its hold repair therefore missed one path from ``u_slice2``, by 2.5 ps at sign-off. T30 was built by ``make slice-abstract top`` after all three views were current, and its hold at FF is +12.8 ps at sign-off. The full ``make`` and ``make signoff`` build the views before the top, so they are not exposed to this.

The own checks on S25 and T30 (``make checks``): every check passed and each failed on its bad input. Flat timing gave +38.6 ps of setup at SS and +13.3 ps of hold at FF in func and capture, and +351.5 ps and +13.3 ps in shift. All 47 chains shifted at each level and flat, and the four-state run passed on the RTL and the netlists. The targets check missed one item on its first run, 58 spare clusters in the top against the 59 of the plan, because T30's logic covers one bin fewer. The plan's counts were then taken from S25 and T30 (cf0c849), and the targets check passed all 30 items. The IR check on the workload with every tap weighted gave 2.424% (VDD) and 2.126% (VSS) in func and 1.599% and 1.571% in shift, each level within its share. ``netlist-tile-reset`` passed on both netlists.

A clean clone of cf0c849 with an empty ``HOME``, built by ``make slice slice-abstract top THREADS=8`` into an empty build folder, gave DEFs of both levels equal byte for byte to those of S25 and T30, so the change of the plan's count left the layouts as they were. ``make handoff`` on that clone then wrote the 22 hand-off views with their manifest, and every LEF and Liberty view loaded into the timer.

.. code-block:: text

   SIGNOFF OPEN bgs_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bgs_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's open items are its ``tile_reset`` runs and the coverage, mutant and gate-level checks that stop at them. The top's add the cell rate goal, the coverage and mutant checks that stop at the failing rate run, and ``levels``, which holds the slice's open verdict. Setup is +50.2 ps at the slice and +34.7 ps at the top, hold +14.0 ps and +12.8 ps, and power at TT on the workload 26.39 mW a slice and 124.8 mW for the top with its slices. Sign-off's IR drop at its own power is 0.393% of 0.6% at the slice and 1.366% of 1.8% at the top.

Not run: the release runs, a whole ``make signoff`` on a clean clone, and the mutant check of either level, which the open items stop.
