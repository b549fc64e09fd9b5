.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

==========
Runs
==========

Each run that decided something has a record in this folder. The table lists every run with its stage reached and main figures. Slack is at SS with 5% OCV and the specification's uncertainty; clocks are ideal before the clock tree. Area is standard-cell area without macros.

.. table:: Runs

   =====  =======  ============  ===============  ========  =========  =========  ========  =====  ===========  ==========================
   Run    Level    Stage         RTL              WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)   Record
   =====  =======  ============  ===============  ========  =========  =========  ========  =====  ===========  ==========================
   S01    slice    synthesis     e967baf, 24 ln   -46       -1,898     n/a        n/a       n/a    3,332        first_synthesis.rst
   S02    slice    synthesis     e967baf, 28 ln   -54       n/a        n/a        n/a       n/a    3,574        first_synthesis.rst
   S03    slice    placement     24 lanes         +29.9     0          +29.8      0         n/a    3,796        first_synthesis.rst
   T01    top      placement     e242224, 24 ln   +43.4     0          +5.1       0         n/a    4,804        n/a
   S04    slice    routed        9d788ec          +16.9     0          +9.7       0         0      4,198        n/a
   S05    slice    sign-off 1    964f25c          +29.7     0          +11.4      0         0      4,217        n/a
   S06    slice    sign-off 3    022f59a          +29.4     0          +8.4       0         0      4,217        excerpts/bgs_slice_signoff.txt
   T02    top      routed        794a80b          +47.5     0          +8.1       0         n/a    n/a          n/a
   T03    top      routed        426c51d          +66.2     0          +8.1       0         n/a    n/a          n/a
   T04    top      sign-off      about 5d494b3    +42.2     0          +6.8       0         208    n/a          signoff/pending
   T05    top      sign-off      4591e10          +30.5     0          +5.9       0         0      5,368        excerpts/bgs_top_signoff.txt
   S07    slice    routed        3b801bf, 356 r   +10.7     0          -28.9      0         0      4,243        rtl_freeze.rst
   S08    slice    sign-off      ecf4b4b          +28.7     0          +9.3       0         0      4,202        rtl_freeze.rst
   T06    top      routed        ecf4b4b          -1,505.8  -4,194.1   +6.3       0         n/a    5,207        rtl_freeze.rst
   T07    top      routed        0123082          +40.7     0          +6.7       0         n/a    5,269        rtl_freeze.rst
   S09    slice    routed        6a73550          +25.2     0          +8.5       0         0      4,217        rtl_freeze.rst
   T08    top      placement     6a73550          n/a       n/a        n/a        n/a       n/a    n/a          rtl_freeze.rst
   S10    slice    sign-off      6a73550          +25.2     0          +8.5       0         0      4,217        rtl_freeze.rst
   T09    top      routed        19c14a3          +28.2     0          +5.1       0         n/a    n/a          rtl_freeze.rst
   T10    top      routed        trial            +53.5     0          +5.7       0         n/a    n/a          rtl_freeze.rst
   T11    top      sign-off      5ce2a10          +35.4     0          +3.7       0         n/a    6,281        rtl_freeze.rst
   S11    slice    routed        1249c95, 352 r   +16.0     0          +6.8       0         0      3,951        clock_gating.rst
   S12    slice    sign-off      1249c95, 336 r   +30.2     0          +14.1      0         0      4,009        clock_gating.rst
   T12    top      routed        1249c95          +28.9     0          +4.4       0         n/a    5,599        clock_gating.rst
   S13    slice    routed        1249c95, 336 r   +14.5     0          +11.2      0         0      4,078        clock_gating.rst
   S14    slice    routed        1249c95, 342 r   +24.5     0          +9.7       0         0      4,055        clock_gating.rst
   T13    top      routed        1249c95          +3.5      0          +7.5       0         n/a    5,703        clock_gating.rst
   S15    slice    sign-off      1249c95          +28.2     0          +14.3      0         0      3,967        clock_gating.rst
   T14    top      sign-off      1249c95          +14.1     0          +13.6      0         n/a    5,397        clock_gating.rst
   T15    top      sign-off      e690719          +5.9      0          +2.0       0         n/a    5,398        make_signoff.rst
   S16    slice    routed        cc06b48          +24.9     0          +13.3      0         0      3,985        ir_share.rst
   T16    top      routed        cc06b48          +36.4     0          +9.3       n/a       n/a    5,341        ir_share.rst
   S17    slice    routed        6b66bbe          +27.3     0          +15.3      0         0      3,961        ir_share.rst
   T17    top      routed        6b66bbe          +16.6     0          +11.3      n/a       n/a    5,393        ir_share.rst
   T18    top      routed        3c005f4          +26.9     0          +7.4       0         n/a    n/a          margins.rst
   T19    top      routed        70f60fc          +30.4     0          +0.3       0         n/a    n/a          margins.rst
   S18    slice    routed        09e9231          +41.5     0          +15.3      0         0      n/a          margins.rst
   T20    top      routed        c86f001          +33.1     0          +9.5       0         n/a    n/a          margins.rst
   S19    slice    routed        6a2b5dd          +48.8     0          +17.0      0         0      4,008        spare_cells.rst
   T21    top      routed        6a2b5dd          +18.3     0          +10.8      0         n/a    5,681        spare_cells.rst
   S20    slice    routed        81bafdf          +46.1     0          +13.9      0         0      n/a          spare_cells.rst
   T22    top      routed        trial            +22.8     0          +12.8      0         n/a    5,677        spare_cells.rst
   T23    top      routed        81bafdf          +54.6     0          +8.4       0         n/a    5,633        spare_cells.rst
   S21    slice    sign-off      7272bb9          +52.4     0          +12.9      0         0      3,996        spare_cells.rst
   T24    top      routed        7272bb9          +49.4     0          +9.9       0         n/a    n/a          spare_cells.rst
   T25    top      routed        trial            +60.7     0          +6.2       0         n/a    n/a          spare_cells.rst
   T26    top      sign-off      ce9f5df          +63.3     0          +10.0      0         n/a    5,759        spare_cells.rst
   S22    slice    sign-off      f638528          +52.4     0          +12.9      0         0      3,996        release.rst
   S23    slice    routed        f1f970c          +46.8     0          +15.4      0         n/a    4,023        config_commit.rst
   T27    top      routed        f1f970c          +42.8     0          +9.5       0         n/a    5,665        config_commit.rst
   S24    slice    sign-off      55a6f4d          +42.8     0          +11.4      0         0      4,050        config_commit.rst
   T28    top      routed        55a6f4d          +42.0     0          +10.2      0         n/a    5,963        config_commit.rst
   S25    slice    sign-off      ca081af          +50.2     0          +14.0      0         0      4,012        config_commit.rst
   T29    top      sign-off      ca081af          +55.9     0          -2.5       0         n/a    5,622        config_commit.rst
   T30    top      sign-off      456b613          +34.7     0          +12.8      0         0      5,952        config_commit.rst
   =====  =======  ============  ===============  ========  =========  =========  ========  =====  ===========  ==========================

Run S06 is the slice's whole sign-off run: 27 checks passed and ``record`` failed only because ``runs/signoff.csv`` had no row yet. The figures were then written by a run of the placement, routing, slack, clocks, power and IR checks with ``--record``, so the next whole run compares against them. Run T04 is the top's first whole sign-off run; its failing checks stand in ``signoff/pending``. Slack of the T runs is the flow's own report on extracted wires, not sign-off's. Hold of the routed runs is at FF. Runs S07 to T11 led to the RTL freeze at 5ce2a10, and ``rtl_freeze.rst`` records them; S10 and T11 are the layouts of the freeze. Runs S11 to T14 add clock gating after the freeze (``clock_gating.rst``), and T15 is the top with the release fix of the grant-rule review, built with everything else by one ``make signoff`` from a clean clone (``make_signoff.rst``), whose slice run repeats S15 exactly. Release 1.0 (``release.rst``) rebuilt S15 and T15 once more from commit b4a20a6, with every sign-off figure unchanged, and adds the release runs of both levels. S16 and T16 are the slice with M3 straps of VSS that reach its weak rails, and the top on it, checked for IR drop by level (``ir_share.rst``); S17 and T17 add M3 straps of VDD for the channel between the bank pairs, and are the layouts of the IR excerpts. T18 to T20 carry the scheduler's new choice of the bank kept free for a fill (``cell_rate.rst``), S18 and T20 the flow margins that keep release 1.0's timing margins (``margins.rst``). S19 to T26 put spare cells and decoupling cells into both levels (``spare_cells.rst``); S21's figures are its whole sign-off run, and S22, the slice under T25 and T26, is S21 rebuilt to the same layout.

S22 is S21 rebuilt with the spare rule of T25 and is release 1.2's slice. Release 1.2's ``make signoff`` on a clean clone of f638528 rebuilt S22 and T26 to the same DEF and gave SIGNOFF PASS at both levels with these figures (``release.rst``).

S23 to T30 carry the configuration commit that a frame start makes at all five nodes or at none (``config_commit.rst``), on the specification's workload with every tap weighted. S23 and T27, of f1f970c, failed the project's four-state check on the slices' shadow gate enables. S24 and T28, of 55a6f4d, passed it, and S24's whole sign-off failed the crossing check of the slice's active registers. S25, of ca081af, is the slice of the present design. T29's whole sign-off missed hold by 2.5 ps on one path from a slice, because its flow had read the fast view of S24's slice, and failed the reset crossing through the test-mode bypass. T30, of 456b613, is the top of the present design. Slack of S25 and T30 is sign-off's, that of the routed runs the flow's own.

S25 and T30 were laid out again from commit 60f68f8, and sign-off's record check found their figures unchanged. Their whole sign-off runs on commit b5d491b measure the function checks that the bench's model had left open (``function_checks.rst``): the slice's ended in SIGNOFF PASS, the top's in SIGNOFF OPEN on the cell rate alone.
