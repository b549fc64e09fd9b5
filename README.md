<!-- ========================================================================
     README.md : Ratsnake-BGS, what it is and how to build it
     ======================================================================== -->

# Ratsnake-BGS

Ratsnake-BGS is a multi-scale bird's-eye-view grid sampler with map-prior fusion for the NPU of a driver-assist SoC, implemented in ASAP7 at a 943 ps core clock (1.06 GHz at SS, 0.63 V, 100 C). For each BEV cell it forms twelve bilinear taps over a three-level feature pyramid, accumulates sixteen INT8 channels, gates each channel with a sigmoid of a 1x1 convolution of a map prior, and streams the fused cell out on a 128-bit AXI4-Stream. The top level `bgs_top` holds the address path, the bank scheduler, the prior sampler and the streams; four identical hardened partitions `bgs_slice` each hold four channels of the pyramid tile in eight SRAM banks and 28 MAC lanes. There are 37 SRAMs, full scan on five staggered shift phases, and a register ring on its own clock.

![Routed top: the L outline with the CPU notch, four slices and the hub](doc/images/bgs_top.png)

The sustained cell rate, the one item that release 1.0 left open, now meets the specification: the workload gives 1.683 cycles a cell against 48/28 = 1.714, because the bank kept free for a fill is now the one that the scheduler's window needs last (`runs/cell_rate.rst`). Release 1.1 carries that change, a slice power grid that keeps each level within its share of the IR drop in both modes (`runs/ir_share.rst`), and flow margins that keep the timing margins of release 1.0. Its whole sign-off is recorded in `runs/release.rst`. Until that record says SIGNOFF PASS for both levels, the figures below are those of release 1.0, whose top is open on the cell rate.

## Release 1.0

Release 1.0 is commit b4a20a6. One `make signoff` on a clean clone of it rebuilt both levels to the layouts of runs S15 and T15, to the last digit of every sign-off figure, and gave SIGNOFF PASS for the slice and SIGNOFF OPEN for the top. The sign-off command's release runs then gave SIGNOFF PASS for the slice and SIGNOFF FAIL for the top, whose only failed check is the open cell rate goal, since a release run allows nothing open. `runs/release.rst` gives the verdict lines, times and hand-off manifest. No tag was made, because the repository has no remote to push one to.

## RTL freeze

The RTL was frozen at commit 5ce2a10. Clock gating throughout, which the requirements ask for and the frozen RTL lacked, was added after the freeze (1249c95), and the grant-rule review found a hang when advance cells release a row group before it is filled, fixed in 7a5438c. Both are recorded in `runs/clock_gating.rst` and `doc/design_review.rst`. The routed slice is now 142.02 by 92.34 um (2,630 sites by 342 rows) with cells, taps and banks over 53.2% of its core, and the top's box is 296.04 by 333.02 um without its northeast quarter. A later RTL change needs a reason from a report, a review or a failing test. `doc/plan.rst` gives the outline's derivation and sizes by unit.

## Targets and results

The table lists each target of the requirements, its measured figure and the run that gave it. S15 and T15 are the whole sign-off runs of the slice and the top (`runs/excerpts/`); T15 and a repeat of S15 were made by one `make signoff` from a clean clone (`runs/make_signoff.rst`), the release's `make signoff` repeated both (`runs/release.rst`), and "own checks" is `make checks` on those layouts. `runs/README.rst` lists every run.

| Target | Required | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 30 ps | 943 ps | slice +34.2 ps; top +10.2 ps; flat func and capture +28.5 ps | S15, T15; own checks (flat-timing) | met |
| Hold at SS and FF, 8 ps | 0 ps | slice +14.3 ps; top +5.4 ps; flat +9.9 ps at FF | S15, T15; own checks | met |
| Shift mode, flat across the levels | 0 ps | setup +306.8 ps at SS, hold +9.9 ps at FF; D of scan flops is not timed in shift, proved from the libraries | own checks (flat-timing, scan-mux-proof) | met |
| Ring and shift clocks | 100 MHz, 200 MHz, asynchronous | sdc, constrained and crossings pass at both levels | S15, T15 | met |
| Port budgets | 380, 470 ps, 4 ns, 2 ns | sdc and slack pass at both levels | S15, T15 | met |
| Sustained rate | one cell in 48/28 = 1.714 cycles | 1.812 cycles (ratio 1.057) after three attempts, the same on the gated RTL | T15 (goals), workload run at seed 1 | open: see `tb/known_failures.rst` |
| Latency with banks free | 28 cycles | 21 cycles | T15, latency run | met |
| Clock gating throughout | every register group with a load enable | 589 gates, 74.2% of 24,131 flops (slice 70.8%, top 81.5%); groups under four bits and registers loading every cycle keep their enable multiplexer | own checks (targets) | met |
| Slice utilization | 54% | 53.23% routed (54 +- 1% held) | own checks (targets) | met |
| Outline | slice 13,500 um2, top box 101,000 um2 | 13,114 um2; 98,587 um2 | S15, T15 (goals) | met |
| Routing layers | slice M1-M6, top M1-M7, M8/M9 power | routing passes at both levels | S15, T15 | met |
| Channels | under 12 um | 10.0 um widest | own checks | met |
| SLVT share | at most 25% | 8.85% of 134,021 cells | own checks | met |
| Hold buffers | under 10% of cell area | 3.87% | own checks | met |
| Skew | 100 ps | 29.5 ps flat on clk at SS, 24.2 ps at FF; 11 to 29 ps per shift phase | own checks | met |
| Scan chains | at most 48, within 10% | 47 chains of 508 to 517 flops (1.74%), every chain shifts at the slice, the top and flat | own checks (targets, shift-sim) | met |
| Control outputs after reset | known | every handshake output, `fused_tuser` and the 589 clock-gate enables known for 200 cycles after reset, RTL and netlists | own checks (four-state) | met |
| Static IR drop at 1.25 times peak | 3% a rail | func 2.42% VDD, 2.08% VSS; shift 1.85% VDD, 2.32% VSS in the worst 1 ns window; sign-off at its own power: top 1.28% of its 1.8%, slice 0.405% of its 0.6% | own checks (ir); T15, S15 | met (estimates on typical power) |
| Power, sign-off workload at TT | reported | slice 24.63 mW; top with its slices 117.7 mW (130.3 before clock gating) | S15, T15 | reported |
| Coverage | 90% of lines and branches | coverage passes at both levels | S15, T15, and CI | met |
| Mutants | 85% and 70% | top 93.3% of 30 and 95% of 20; slice 100% and 95% | T15, S15 | met |
| Whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | S15 | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, goals open on the cell rate | T15 | open |

Figures that rest on the SRAMs' typical-only views are estimates.

## Building

The project needs the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3.11 with pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and, for the ordering models only, Debian's `rumur`.

| Command | Result |
| --- | --- |
| `make ci` | the test command: reference model tests, bench, coverage and mutants at the top, bench and coverage of the slice, the slice's flow to global placement with its checks and equivalence, early sign-off of both levels |
| `make` | both levels from RTL to GDS, their pictures and every hand-off view (`make handoff`) |
| `make handoff` | every hand-off view of both levels under `build/handoff`, with a manifest, each LEF and Liberty read into the timer with its netlist |
| `make top` | the top from RTL to the merged GDS |
| `make signoff` | every level rebuilt to GDS, the sign-off command on the slice and then the top, the project's own checks with their failing inputs, and the hand-off views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make checks` | the project's own checks (`scripts/README.rst`) |
| `make model` | the Murphi ordering models (outside CI) |

Stages are redone when the content of their inputs changes. `build/` may be a link to a folder on a larger disk.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan, the interface specification, the integration notes, the review table, the ordering models' results |
| `rtl/`, `sim/` | the RTL, and simulation models of the macros and of the clock-gate cell |
| `model/` | the bit-exact reference model, the case generator, the Murphi models |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level for the modes func, capture and shift |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing and view stages |
| `tools/` | the tool layer: make functions, synthesis script, hooks, versions |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and limits, design descriptions |
| `runs/` | the table of runs and their records |
