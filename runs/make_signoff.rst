.. ===========================================================================
.. make_signoff.rst : make signoff from a clean clone, runs S15 and T15
.. ===========================================================================

==============================
Sign-off from a clean clone
==============================

1 Run
=====

Commit e690719 was cloned into an empty folder and built by one command, with a ``build/`` folder that did not exist and an empty ``HOME``:

.. code-block:: sh

   env -i PATH=... HOME=<empty folder> FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... \
       make signoff SIGNOFF_FLAGS=--record THREADS=8

The command builds the slice from RTL to GDS and its views, then the top to its merged GDS, runs the sign-off command on the slice and then on the top, and runs the project's own checks and their failing inputs. It started at 17:48 UTC and ended with exit status 0 after 10,590 s (2 h 57 min). The machine ran the slice's and the top's sign-off beside the project's checks of the same layouts in the working checkout, so the times are longer than on an idle machine.

.. table:: Parts of the run

   ==============================  ===========  ==================================================================
   Part                            Time         Verdict
   ==============================  ===========  ==================================================================
   slice, RTL to GDS and views     2 min        setup +28.2 ps, hold +14.3 ps in the flow; the same layout as S15
   top, RTL to merged GDS          6 min        setup +5.9 ps, hold +2.0 ps in the flow
   sign-off of the slice (S15)     47 min       SIGNOFF PASS bgs_slice: 27 passed; lock not applicable
   sign-off of the top (T15)       45 min       SIGNOFF OPEN bgs_top: 27 passed; open: goals (cell rate 1.057)
   own checks and failing inputs   76 min       every check passes; each fails on its bad input, as it must
   ==============================  ===========  ==================================================================

The clone has no lock folder beside it, so the lock check had nothing to compare there. The lock check passed in runs S15 and T14 in the working checkout, whose limits are the clone's. The slice's layout, netlist and views from the clone are byte for byte those of S15, so S15 names both.

2 Verdict lines
===============

.. code-block:: text

   SIGNOFF PASS bgs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bgs_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat-timing: PASS every mode at both corners
   shift-sim: PASS every chain of every level
   four-state: PASS every control output and 589 clock-gate enables known from the end of reset for 200 cycles
   targets: PASS all 21 targets
   ir: PASS func (2.420% VDD, 2.080% VSS)
   ir: PASS shift (1.845% VDD, 2.315% VSS)
   flat-timing, scan-mux-proof, shift-sim, four-state (two inputs), targets and ir failed on their bad inputs, as they must

3 Continuous integration
========================

CI runs ``make ci``, which now runs the function checks beside the layout checks. The landing before this change took 2,277 s. The time of the first landing with it is not known at the time of writing, so the aim of 20 minutes is unverified.
