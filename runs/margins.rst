.. ===========================================================================
.. margins.rst : timing margins kept through release 1.1
.. ===========================================================================

==============================
Timing margins of release 1.1
==============================

1 Margins to keep
=================

Release 1.1 changes the bank scheduler's choice of the bank kept free for a fill (``cell_rate.rst``) and the slice's power grid (``ir_share.rst``). Neither may cost timing margin, so the layouts of the release must keep at least the sign-off margins of release 1.0: setup +34.2 ps and hold +14.3 ps for the slice (S15), setup +10.2 ps and hold +5.4 ps for the top (T15). The runs below were judged with the sign-off command's slack and electrical checks alone (``--only slack,electrical``), each with an output folder of its own. Flow figures are the flow's final report on extracted wires, with hold at FF.

.. table:: Layouts on the way to release 1.1 (slack in ps)

   =====  =====  =========  ====================================================  ===========  ===========  ============  ============
   Run    Level  Commit     Change                                                Flow setup   Flow hold    Sign-off      Sign-off
                                                                                                            setup         hold
   =====  =====  =========  ====================================================  ===========  ===========  ============  ============
   T18    top    3c005f4    kept-free bank chosen by the window's need, on S15    +26.9        +7.4         +37.0         +5.7
   S17    slice  6b66bbe    M3 straps of VSS and VDD in the slice grid            +27.3        +15.3        +33.5         +14.8
   T19    top    70f60fc    the new scheduler on S17                              +30.4        +0.3         +39.0         +2.3
   S18    slice  09e9231    setup repaired on global routes up to 30 ps           +41.5        +15.3        +44.4         +15.0
   T20    top    c86f001    hold mended on extracted wires up to 6 ps, on S18     +33.1        +9.5         +40.3         +9.2
   =====  =====  =========  ====================================================  ===========  ===========  ============  ============

2 Slice setup
=============

The M3 straps of the slice grid take about 2% of the M3 tracks for each net, and S17 came out at +33.5 ps of setup at sign-off, 0.7 ps below release 1.0. The worst path runs from a lane group's weight register in the tap crossbar through two gates that each drive 16 or 17 multiplier inputs into the multiplier of lane 0. The flow's repair on global routes worked only to +5 ps, so nothing repaired it while its own timer read +27 ps. The repair on global routes now works to +30 ps (``route_setup_margin``), which S18 takes to +44.4 ps at sign-off with hold unchanged.

.. code-block:: text

   S17  setup/func/SS  0.033475 ns  u_tap_crossbar.g_group[4].weight[4] to g_group[4].g_lane[0].u_mac_lane.product[15]
   S18  setup_slack_ns=0.044395 hold_slack_ns=0.014964

3 Top hold
==========

T19 met hold with +2.3 ps at sign-off, below release 1.0's +5.4 ps. Every end below +10 ps is a path from the ring input ``ring_in_data`` into the top configuration's shadow registers, and the flow's final report gave the worst at +0.3 ps. The repair on extracted wires ran only for ends that missed, so it never touched them. It now runs when an end is below +6 ps and pads hold up to that margin, which leaves other ends untouched because none is below +10 ps. On S18 the top's routes came out with +9.5 ps of hold in the flow, so in T20 the repair found no end below +6 ps and did not run. It stays as the guard for a later layout.

.. code-block:: text

   T19  hold/func/FF  0.002297 ns  ring_in_data[0] to u_top_config.shadow_column_step_x[0]
   T20  hold/func/FF  0.009175 ns, u_top_config.shadow_origin_x[4]$_DFF_P_/QN to u_top_config.shadow_origin_x[5]$_DFF_P_/SI

4 Not checked here
==================

These runs were not whole sign-off runs: the layout, IR, DRC, LVS and function checks of S18 and T20 come from the release's ``make signoff`` (``release.rst``).
