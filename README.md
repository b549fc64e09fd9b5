<!-- ========================================================================
     README.md : Ratsnake-BGS, what it is and how to build it
     ======================================================================== -->

# Ratsnake-BGS

Ratsnake-BGS is a multi-scale bird's-eye-view grid sampler with map-prior fusion for the NPU of a driver-assist SoC, implemented in ASAP7 at a 943 ps core clock (1.06 GHz at SS, 0.63 V, 100 C). For each BEV cell it forms twelve bilinear taps over a three-level feature pyramid, accumulates sixteen INT8 channels, gates each channel with a sigmoid of a 1x1 convolution of a map prior, and streams the fused cell out on a 128-bit AXI4-Stream. The top level `bgs_top` holds the address path, the bank scheduler, the prior sampler and the streams; four identical hardened partitions `bgs_slice` each hold four channels of the pyramid tile in eight SRAM banks and 28 MAC lanes. There are 37 SRAMs, full scan on five staggered shift phases, and a register ring on its own clock.

![Routed top: the L outline with the CPU notch, four slices and the hub](doc/images/bgs_top.png)

**The design is not signed off.** Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

The table lists each target of the requirements, its measured figure and the run that gave it. Sign-off runs are under `build/signoff/`, and `runs/README.rst` lists every run.

| Target | Required | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 30 ps | 943 ps | slice +29.4 ps; top +30.5 ps; flat func and capture +46.9 ps | whole sign-off run S06 and the top's final-layout run T05; flat-timing on the layouts of 01:26 | met in func and capture |
| Hold at SS and FF, 8 ps | 0 ps | slice +8.4 ps; top +5.9 ps; flat +4.5 ps at FF | as above | met |
| Shift mode, flat across the levels | 0 ps | setup -807.8 ps at SS between phases | flat-timing | open (`signoff/pending`) |
| Ring and shift clocks | 100 MHz, 200 MHz, asynchronous | constrained, bounded crossings | slice sign-off run 3 (sdc, constrained, crossings pass) | met at the slice |
| Port budgets | 380, 470 ps, 4 ns, 2 ns | in the SDC of both levels | early sign-off of both levels in CI | met in the constraints |
| Sustained rate | one cell in 48/28 = 1.714 cycles | 1.989 cycles (ratio 1.16) | workload run at 3ecca50 | open: the scheduler's window of four cells, see `tb/known_failures.rst` |
| Latency with banks free | 28 cycles | 21 cycles (20 for a cell granted in two cycles) | latency run at 3ecca50 | met |
| Slice utilization | 54% | 57.96% routed | targets check | open |
| Routing layers | slice M1-M6, top M1-M7, M8/M9 power | slice routing check passes at M6 | slice sign-off run 3 | met at the slice; the top's whole run is not finished |
| Channels | under 12 um | 10.0 um widest | targets check | met |
| SLVT share | at most 25% | 8.93% of 150,704 cells | targets check | met |
| Hold buffers | under 10% of cell area | 2.72% | targets check | met |
| Skew | 100 ps | 75.5 ps flat on clk; 19.5 to 34.1 ps per shift phase | targets check | met |
| Scan chains | at most 48, within 10% | 48 chains of 458 to 555 flops (17.5%), every chain shifts | targets and shift-sim checks | open on balance |
| Static IR drop at 1.25 times peak | 3% a rail | func 3.52% VDD, 3.67% VSS; shift 2.79%, 2.98%; the slice's own sign-off 0.47% of its 0.6% | ir check; slice sign-off run 3 | open in func |
| Mutants at the top | 85% and 70% | 96.7% of 30, 100% of the control draw | bench and mutants at 3ecca50, all nine runs | met |
| Whole sign-off, slice | SIGNOFF PASS | 27 checks pass; record failed for want of its first row, now recorded | slice sign-off run 3, record run | rerun due |
| Whole sign-off, top | SIGNOFF PASS | on the current RTL: timing, DRC, LVS, routing, rtl, structure and crossings pass; slew (14 pins, worst 622 ps), IR (1.82% against 1.8%), levels, the rate goal and record are open | T05 and the final-layout run (`runs/excerpts/bgs_top_signoff.txt`) | open |

Figures that rest on the SRAMs' typical-only views are estimates.

## Building

The project needs the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3.11 with pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and, for the ordering models only, Debian's `rumur`.

| Command | Result |
| --- | --- |
| `make ci` | the test command: reference model tests, bench and mutants at both levels, the slice's flow to global placement with its checks and equivalence, early sign-off of both levels |
| `make` | the slice from RTL to GDS and its hand-off views |
| `make top` | the top from RTL to the merged GDS |
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level and the project's own checks |
| `make checks` | the project's own checks (`scripts/README.rst`) |
| `make model` | the Murphi ordering models (outside CI) |

Stages are redone when the content of their inputs changes. `build/` may be a link to a folder on a larger disk.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan, the interface specification, the review table, the ordering models' results |
| `rtl/`, `sim/` | the RTL, and simulation models of the macros and of the clock-gate cell |
| `model/` | the bit-exact reference model, the case generator, the Murphi models |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level for the modes func, capture and shift |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing and view stages |
| `tools/` | the tool layer: make functions, synthesis script, hooks, versions |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and limits, design descriptions, open items |
| `runs/` | the table of runs and their records |
