.. ===========================================================================
.. release.rst : releases, their make signoff and release runs
.. ===========================================================================

========
Releases
========

1 Release 1.2
=============

1.1 Release commit
------------------

Release 1.2 is commit f638528. It puts clusters of spare cells into both levels, so that a later fix can be made in the metal and via layers alone, and fills the gaps of the rows with decoupling cells (Ratsnake-BGS design plan, sections 6.4 and 6.5). The RTL and the locked bench are those of release 1.1. Its layouts are S22 and T26 (``spare_cells.rst``). No tag was made, for the reason given for release 1.0.

1.2 make signoff
----------------

The commit was cloned into an empty folder beside the specification's lock folder and built with an empty ``build/``, an empty ``HOME`` and ``THREADS=8`` by the same command as release 1.0 (section 3.2), without ``SIGNOFF_FLAGS``, so that the record check compared the build with the figures that T26 and S21 had written to ``runs/signoff.csv``. It started at 00:01 UTC and ran to its end with exit status 0 after 12,310 s. The slice's release run went beside the top's sign-off, and the top's release run beside the own checks, so those parts took longer than on an idle machine.

.. table:: Parts of make signoff on f638528

   ==============================  ===========  ==================================================================
   Part                            Time         Verdict
   ==============================  ===========  ==================================================================
   slice, RTL to GDS and views     4 min        DEF equal to S22's, byte for byte
   top, RTL to merged GDS          10 min       DEF equal to T26's, byte for byte
   sign-off of the slice           27 min       SIGNOFF PASS bgs_slice: 29 passed
   sign-off of the top             59 min       SIGNOFF PASS bgs_top: 30 passed
   own checks and failing inputs   105 min      every check passes; each fails on its bad input, as it must
   hand-off views                  2 min        22 views with their manifest; each LEF and Liberty loads at SS and FF
   ==============================  ===========  ==================================================================

Both levels rebuilt to the DEF of the layouts judged in ``spare_cells.rst``, and the record check passed at both levels, so every sign-off figure lies within its 2% of ``runs/signoff.csv``: slice setup +52.4 ps and hold +12.9 ps, top +63.3 ps and +10.0 ps, as in S21 and T26 (release 1.1: +44.4 and +15.0, +40.3 and +9.2). The top's goal ``cell_rate_ratio`` is 0.98175 (1.683 cycles a cell) and latency 21 cycles, as in release 1.1. Coverage is 99.6% of lines and 98.7% of branches at the top, 100% and 98.6% at the slice. With the extra benches the mutant scores are 96.7% of 30 and 100% of 20 at the top, where survivor 102 is now caught by ``model_frame`` and only 25 survives, and 100% and 100% at the slice. Sign-off's IR drop at its own power is 1.328% VDD and 1.285% VSS for the top against 1.8%, 0.272% and 0.214% for the slice against 0.6%.

1.3 Verdict lines
-----------------

.. code-block:: text

   SIGNOFF PASS bgs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing: PASS every mode at both corners (func and capture +44.5 ps setup at SS, +10.1 ps hold at FF; shift +349.7 ps)
   scan-mux-proof: PASS 12 scan flops, 6 of them in the netlists
   shift-sim: PASS every chain of every level (slice 8 chains, top 47 with stubs and flat)
   four-state: PASS every control output and 589 clock-gate enables known from the end of reset for 200 cycles
   targets: PASS all 30 targets
   ir: PASS func (2.475% VDD, 2.009% VSS; top 1.986% and 1.542% of its 2.25%, u_slice0 0.490% and 0.468% of its 0.75%)
   ir: PASS shift (1.552% VDD, 1.448% VSS; top 1.314% and 1.183%, slice 0.446% (u_slice1) and 0.371% (u_slice0))
   flat-timing, scan-mux-proof, shift-sim, four-state (two inputs), targets (four inputs) and ir (two inputs) failed on their bad inputs, as they must
   spare-list: PASS bgs_slice, 368 spare cells in 23 clusters; PASS bgs_top, 944 spare cells in 59 clusters
   handoff-manifest: PASS 22 views, 4 load checks pass

The release run of each level, on the same build folder, each with an output folder of its own (``runs/excerpts/release12_slice_release.txt`` and ``release12_top_release.txt``):

.. code-block:: text

   signoff run signoff/bgs_slice.toml --release    (2,215 s, exit 0)
   SIGNOFF PASS bgs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bgs_top.toml --release      (2,996 s, exit 0)
   SIGNOFF PASS bgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run counts the locked bench alone, without the extra benches. Its mutant scores are 93.3% of 30 and 90% of 20 at the top, where 25, 28, 102 and 103 survive that bench, and 100% and 95% at the slice, where 100 survives it; each bar (85% and 70%) is met. ``tb/README.rst`` section 4 names each survivor and the run that catches it.

1.4 Earlier releases rebuilt
----------------------------

Release 1.2's routed databases are the start of any later metal-only change, so they must rebuild to the same layout. The DEF of each level from this make equals, byte for byte, that of S22 and T26 in the build folder where they were made and in a second build folder made from commit ce9f5df for the hand-off views. The GDS is not byte-equal between such builds, although its DEF is.

On the same day, each earlier release commit was cloned into an empty folder and both levels were built to GDS with ``make slice slice-abstract top THREADS=8`` and an empty ``HOME``. Release 1.1 (689fa96, 827 s) gave a DEF of each level equal, byte for byte, to that of the release's own make in section 2.2, whose build folder was kept. Release 1.0 (b4a20a6, 864 s) gave the flow figures recorded in section 3.2: slice setup +28.2 ps and hold +14.3 ps, top +5.9 ps and +2.0 ps. Its DEFs were not kept from 2026-12-22 and could not be compared. The sign-off command was not run on these rebuilds.

2 Release 1.1
=============

2.1 Release commit
------------------

Release 1.1 is commit 689fa96. It carries the scheduler's new choice of the bank kept free for a fill, which brings the workload to 1.683 cycles a cell against 1.714 (``cell_rate.rst``), the slice grid's M3 straps that keep each level within its share of the IR drop in both modes (``ir_share.rst``), and the flow margins that keep release 1.0's timing margins (``margins.rst``). Its layouts are S18 and T20. No tag was made, for the reason given for release 1.0.

2.2 make signoff
----------------

The commit was cloned into an empty folder beside the specification's lock folder and built with an empty ``build/`` and an empty ``HOME`` by the same command as release 1.0 (section 3.2), started at 08:55 UTC. The release run of the slice was started once the top's sign-off had begun, and the release run of the top at 10:07 UTC, while the top's sign-off was still running. The make was stopped at 12:45 UTC during the shift-mode IR check, so that the release could be recorded, and its four-state check, the checks' failing inputs and the hand-off views were not reached. Three sign-off runs therefore shared the machine for most of the time, and the times below are longer than on an idle machine.

.. table:: Parts of make signoff on 689fa96

   ==============================  ===========  ==================================================================
   Part                            Time         Verdict
   ==============================  ===========  ==================================================================
   both levels, RTL to GDS         20 min       slice +41.5 ps setup, +15.3 ps hold; top +33.1 ps, +9.5 ps in the flow
   sign-off of the slice           30 min       SIGNOFF PASS bgs_slice: 28 passed
   sign-off of the top             76 min       SIGNOFF PASS bgs_top: 29 passed
   own checks                      stopped      flat timing, scan-mux proof, shift simulation, targets and the function-mode IR check pass; stopped during the shift-mode IR check
   hand-off views                  not reached  not run
   ==============================  ===========  ==================================================================

The sign-off figures that ``--record`` wrote equal those of the slack runs of S18 and T20 (slice setup +44.4 ps and hold +15.0 ps, top +40.3 ps and +9.2 ps), so the build repeats the layouts judged in ``margins.rst``, and ``runs/signoff.csv`` now holds its figures. The top's goal ``cell_rate_ratio`` is 0.98175 (1.683 cycles a cell), and ``signoff/pending`` has no row, so the top's verdict is SIGNOFF PASS. Coverage is 99.6% of lines and 98.7% of branches at the top, 100% and 98.6% at the slice, and the mutant scores are 93.3% of 30 and 95% of 20 at the top, 100% and 95% at the slice. Sign-off's IR drop at its own power is 1.335% VDD and 1.292% VSS for the top against 1.8%, 0.307% and 0.211% for the slice against 0.6%.

2.3 Verdict lines
-----------------

.. code-block:: text

   SIGNOFF PASS bgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: PASS every mode at both corners (func and capture +33.1 ps setup at SS, +9.5 ps hold at FF; shift +414.9 ps)
   scan-mux-proof: PASS 12 scan flops, 7 of them in the netlists
   shift-sim: PASS every chain of every level (slice 8 chains, top 47 with stubs and flat, 1,200 shift cycles)
   targets: PASS all 21 targets
   ir: PASS func (2.482% VDD, 2.015% VSS; top 1.993% and 1.548% of its 2.25%, u_slice0 0.490% and 0.468% of its 0.75%)

The release run of each level, on the same build folder, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/bgs_slice.toml --release    (2,938 s, exit 0)
   SIGNOFF PASS bgs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bgs_top.toml --release      (3,990 s, exit 0)
   SIGNOFF PASS bgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2.4 What was not run
--------------------

The make of section 2.2 left the parts below unrun. Each of them was reached afterwards by one ``make signoff`` on a clean clone of commit c5f1298, which differs from the release commit only in the README, the integration notes, the pictures and the run records. The clone was made into an empty folder beside the specification's lock folder and built with an empty ``build/``, an empty ``HOME`` and ``THREADS=8`` on an idle machine. The make ran to its end and exited with status 0 after 9,069 s. Its logs are not in the repository.

- The shift-mode IR check on S18 and T20 was stopped before it ended in section 2.2. The later make passed IR by level in both modes. In function mode the sums are 2.482% VDD and 2.015% VSS, the top 1.993% and 1.548%, and the slice level 0.490% and 0.468%. In shift mode the sums are 1.564% and 1.513%, the top 1.289% and 1.106%, and the slice level 0.417% and 0.415%.
- The four-state check, the failing inputs of every own check and ``make handoff`` were not reached in section 2.2. In the later make the four-state check passed, every own check failed on its bad input as it must, and ``make handoff`` wrote the 20 hand-off views with their manifest, whose four load checks pass.
- The later make also repeated the rest of section 2.2. It gave SIGNOFF PASS for the slice (29 passed) and for the top (30 passed), with the lock check passing at both levels. Flat timing passed with +33.1 ps setup and +9.5 ps hold, and the scan-mux proof, the shift simulation through all 47 chains at every level and all 21 targets passed.

No part of section 2.2 is now left unrun, and no part of release 1.1 that ran failed.

3 Release 1.0
=============

3.1 Release commit
------------------

Release 1.0 is commit b4a20a6. Its layouts, reports and hand-off views come from one ``make signoff`` on a clean clone of that commit, followed by the sign-off command's release run on each level. The release is not signed off: the top's sustained cell rate goal stays open (section 3.5), and the release run of the top says so.

The repository has no remote to which a tag could be pushed, so the release is named by its commit and no ``v1.0`` tag was made.

3.2 make signoff
----------------

The commit was cloned into an empty folder beside the specification's lock folder, so that the lock check had limits to compare, and built by one command with an empty ``build/`` and an empty ``HOME``:

.. code-block:: sh

   env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=<empty folder> \
       FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PDK=sky130A PYTHON_EXE=/opt/eda/bin/python3 \
       make signoff SIGNOFF_FLAGS=--record THREADS=8

It started at 22:02 UTC and ended with exit status 0 after 17,763 s (4 h 56 min). The machine also ran the slice's release run beside the top's sign-off, the top's release run beside the project's checks, and a CI run beside the slice's sign-off, so the times below are longer than on an idle machine.

The table gives each part of the run.

.. table:: Parts of make signoff on b4a20a6

   ==============================  ===========  ==================================================================
   Part                            Time         Verdict
   ==============================  ===========  ==================================================================
   slice, RTL to GDS and views     3 min        setup +28.2 ps, hold +14.3 ps in the flow
   top, RTL to merged GDS          9 min        setup +5.9 ps, hold +2.0 ps in the flow
   sign-off of the slice           70 min       SIGNOFF PASS bgs_slice: 28 passed
   sign-off of the top             98 min       SIGNOFF OPEN bgs_top: 28 passed; open: goals (cell rate 1.057)
   own checks and failing inputs   115 min      every check passes; each fails on its bad input, as it must
   hand-off views                  1 min        20 views with their manifest; each LEF and Liberty loads at SS and FF
   ==============================  ===========  ==================================================================

The sign-off figures that ``--record`` wrote are those of ``runs/signoff.csv`` to the last digit at both levels, so the layouts are those of runs S15 and T15, and every figure that the README and the integration notes give for S15 and T15 holds for the release.

3.3 Verdict lines
-----------------

.. code-block:: text

   SIGNOFF PASS bgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bgs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: PASS every mode at both corners (func and capture +28.5 ps at SS, +9.9 ps hold at FF; shift +306.8 ps)
   scan-mux-proof: PASS 12 scan flops, 6 of them in the netlists
   shift-sim: PASS every chain of every level (slice 8 chains, top 47 with stubs and with slice netlists, 1,200 shift cycles)
   four-state: PASS every control output and 589 clock-gate enables known from the end of reset for 200 cycles
   targets: PASS all 21 targets
   ir: PASS func (2.420% VDD, 2.080% VSS)
   ir: PASS shift (1.845% VDD, 2.315% VSS in the worst 1 ns window)
   flat-timing, scan-mux-proof, shift-sim, four-state (two inputs), targets and ir failed on their bad inputs, as they must
   handoff-manifest: PASS 20 views, 4 load checks pass

The release run of each level, on the same build folder, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/bgs_slice.toml --release    (5,424 s, exit 0)
   SIGNOFF PASS bgs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bgs_top.toml --release      (4,380 s, exit 1)
   SIGNOFF FAIL bgs_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

3.4 Hand-off views
------------------

``make handoff``, the last part of the run, wrote these views under ``build/handoff`` with ``manifest.tsv``, which gives each file's size, checksum, the commit b4a20a6 and the layout it came from. Each level has the same set of files.

.. table:: Hand-off views of each level (bgs_slice and bgs_top)

   ==========================  ================  ==========================================
   File                        View              Corner or mode
   ==========================  ================  ==========================================
   NAME.gds                    GDS               every corner and mode
   NAME.lef                    LEF               every corner and mode
   NAME.v                      netlist           every corner and mode
   NAME.spef                   SPEF              nominal RC, the one extraction corner
   NAME_chains.txt             scan chains       shift
   NAME_slow.lib               Liberty           SS, 0.63 V, 100 C
   NAME_fast.lib               Liberty           FF, 0.77 V, 0 C
   NAME_func.sdc and so on     SDC               func, capture, shift
   ==========================  ================  ==========================================

The top's GDS is the merged one that sign-off's DRC and LVS judged. The slice's LEF and Liberty at SS and FF were read into the timer with the top's netlist, and the top's with a wrapper netlist, and all four loaded.

3.5 What was open
-----------------

The top's goal ``cell_rate_ratio`` was 1.057 against at most 1. The workload gave 1.812 cycles a cell against 48/28 = 1.714. The rate was then taken to be bound by the fills, since the workload needs 1.6 to 1.67 fill words a cell at one word a cycle, which at 1.714 cycles a cell would keep fill writes busy in about 94% of cycles. Three attempts are recorded in ``tb/known_failures.rst``, and the item stood in ``signoff/pending`` with this figure until release 1.1 met the rate. Every other check of both levels passed. The measurements for release 1.1 showed instead that the bank kept free for a fill held the window's head (``cell_rate.rst``).

The fast corner's views of the slice were checked for the trap that a session with several corners loaded gives the fast view the slow clock-to-output. Each view is written in a session of its own, and the release's views give clock-to-output of 225 to 327 ps at FF against 420 to 628 ps at SS.

3.6 Continuous integration
--------------------------

The landing before the release passed CI in 3,540 s, against the aim of 20 minutes. Most of that time was the simulator's C++ build of the testbench's main routine, 89 MB of code in one function that took 27 minutes to compile in each of the bench, coverage and mutant builds, because every function and task that the tests call was inlined into it. Commit 40edefd keeps the pure functions out of line, which cuts the file to 7 MB, and commit bcea151 runs the two levels' function checks side by side. A run of ``.ci/run`` on a clean clone of bcea151, with an empty ``HOME`` and beside the release's sign-off runs, passed in 878 s, with the same bench figures, coverage and mutant scores (93.3% of 30, 95% of 20). Both commits follow the release commit and change no design file, no constraint and no flow script.
