.. ===========================================================================
.. rtl_freeze.rst : runs from the first full pass to the RTL freeze
.. ===========================================================================

==========================================
Runs S07 to S10 and T06 to T11: RTL freeze
==========================================

These runs took both levels from the first full pass (S06, T05) to the frozen RTL of commit 5ce2a10. Slack is the flow's own report on extracted wires at SS for setup and at FF for hold.

1 Slice outline and chains
==========================

S06 filled the 142.02 by 88.02 um slice to 57.96%, against the 54% of the plan, and its 9 chains of 458 flops sat 17.5% below the top's 12 chains of 555. S07 grew the slice to 356 rows and moved to 8 chains a slice and 13 in the top. Utilization fell to 53.2%, and the chains came out at 511 to 517 flops, but hold at FF in shift missed by 28.9 ps at ``scan_in[5]``.

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by scan_clk)
   Endpoint: u_config.table_shadow[65]$_SDFFE_PP0P_
   ...
           -28.9   slack (VIOLATED)

The new chain 5 starts on a ring register. In func the same port path is a ``clk`` to ``ring_clk`` crossing, bounded at one core period from a port budget that already holds 894 ps of it, so the hold buffers that shift needed would have broken that bound and repair left them out (RSZ-9487). S08 cut the port's paths into ``ring_clk`` registers in func and capture, which closed hold (+9.3 ps), but sign-off's ``constrained`` check then found the crossing unbounded. S09 bounds it at two core periods instead and also shrinks the slice to 352 rows, since the project's target check holds utilization to 54% within one point and S08 gave 52.9%.

.. table:: Slice runs

   =====  =======  ======  ===========  ============  =========  =================================
   Run    Rows     Chains  Setup (ps)   Hold (ps)     Util.      Result
   =====  =======  ======  ===========  ============  =========  =================================
   S06    326      9       +29.4        +8.4          57.96%     utilization and balance missed
   S07    356      8       +10.7        -28.9         53.2%      shift hold at a chain's first flop
   S08    356      8       +28.7        +9.3          52.9%      sign-off: crossing unbounded
   S09    352      8       +25.2        +8.5          53.6%      all targets pass
   S10    352      8       +25.2        +8.5          53.6%      stitcher change, same chains
   =====  =======  ======  ===========  ============  =========  =================================

2 The top on the new slices
===========================

T06 placed the taller slices with a hub strip of 40 um instead of 30, M7 straps every 7.2 um instead of 10.8, and 20% slew kept in hand on global routes. Func setup rose from +30.5 to +103.7 ps and no pin broke the slew limit, but shift setup read -1.5 ns. The SDC still strobed ``scan_out[12]`` on ``scan_clk1``, as with 12 top chains. T07 took the chain split into the SDC and routed with setup +40.7 ps and hold +6.7 ps, and sign-off's slack and electrical checks passed.

The flat checks on T07 then failed twice. Hold in func missed by 35.8 ps at ``map_tvalid``, because the port budgets count from the mean clock arrival at the registers, which falls among the slices' registers when both levels are linked flat. The flat check now times register to register paths only, and sign-off judges the budgets at each level. The flat clock skew of ``clk`` was 113 ps at SS, with the top's registers at 626 to 635 ps and the slices' at 522 to 557 ps. The tree builder balances a slice's clock pin by its view's longest clock path, which ends at the slice's SRAMs about 80 ps after its registers. T08 stopped in placement, because chain 6 ended on a synchronizer's first stage on the larger box, and the stitcher now swaps such a last flop with the one before it. T09 delays each slice's clock pin with BUFx4 stages to the latest pin plus 60 ps, and the flat skew fell to 29 ps at SS and 28 ps at FF.

.. table:: Top runs

   =====  ================================  ===========  ============  =======================================
   Run    Change                            Setup (ps)   Hold (ps)     Result
   =====  ================================  ===========  ============  =======================================
   T05    first full pass                   +30.5        +5.9          14 slew pins, IR 1.82% of 1.8%
   T06    strip 40 um, M7 7.2 um, slew 20%  -1,505.8     +6.3          shift ports on the old chain split
   T07    chain split in the SDC            +40.7        +6.7          flat hold -35.8 ps, flat skew 113 ps
   T08    larger box                        n/a          n/a           chain ended on a synchronizer
   T09    slice clock pins delayed          +28.2        +5.1          every project target passes
   T10    shared reads, 12 fill words       +53.5        +5.7          trial in a build folder of its own
   T11    frozen RTL, 15 top chains         +35.4        +3.7          routed, no slew or DRC marker
   =====  ================================  ===========  ============  =======================================

On T09 the project's IR check gave 2.46% on VDD and 2.03% on VSS in func at 1.25 times peak, against 3.52% and 3.67% on T05. Its shift run was stopped for the next layout and was not read.

3 The scheduler
===============

The workload held the rate at 1.989 cycles a cell, against 1.714. A count on the scheduler's signals showed the window waiting on residency, paced by the fill writes, rather than on bank conflicts. Shared reads alone gave 1.976, and twelve offered fill words alone 1.934. Together they gave 1.812 at seed 1 (T10), and sixteen words gave the same. The frozen RTL has both, with one shared tap a cycle, since three a cycle took the grant loop to -7.6 ps at synthesis for the same rate. ``tb/known_failures.rst`` gives the measurements. The top then holds 7,632 flops, so it has 15 chains of about 509 flops, and T11 is that RTL's layout.

4 Sign-off of the frozen layouts
================================

The slice's whole run on S10 says SIGNOFF PASS with 27 checks, and its figures are recorded in ``runs/signoff.csv``. The top's whole run on T11, with those slices, says SIGNOFF OPEN: 28 checks pass, ``levels`` among them, and only the goal ``cell_rate_ratio`` is open at 1.057. Excerpts of both runs are in ``excerpts/``.

.. table:: Sign-off figures of the frozen layouts

   =====================  ==============  ==============
   Figure                 Slice (S10)     Top (T11)
   =====================  ==============  ==============
   Setup slack at SS      +29.2 ps        +41.0 ps
   Hold slack at FF       +7.6 ps         +6.2 ps
   Power                  25.6 mW         130.3 mW
   IR drop                0.557% of 0.6%  1.27% of 1.8%
   Placed cells           28,409          42,604
   Mutants, all/control   100%, 95%       93.3%, 95%
   =====================  ==============  ==============

Not run on these layouts: the equivalence proof of the top's netlist against the RTL outside sign-off, and the Murphi ordering models with shared reads.
