<!-- ========================================================================
     README.md : Ratsnake-BGS, what it is and how to build it
     ======================================================================== -->

# Ratsnake-BGS

Ratsnake-BGS is a multi-scale bird's-eye-view grid sampler with map-prior fusion for the NPU of a driver-assist SoC, implemented in ASAP7 at a 943 ps core clock (1.06 GHz at SS, 0.63 V, 100 C). For each BEV cell it forms twelve bilinear taps over a three-level feature pyramid, accumulates sixteen INT8 channels, gates each channel with a sigmoid of a 1x1 convolution of a map prior, and streams the fused cell out on a 128-bit AXI4-Stream. The top level `bgs_top` holds the address path, the bank scheduler, the prior sampler and the streams; four identical hardened partitions `bgs_slice` each hold four channels of the pyramid tile in eight SRAM banks and 28 MAC lanes. There are 37 SRAMs, full scan on five staggered shift phases, and a register ring on its own clock.

![Routed top: the L outline with the CPU notch, four slices and the hub](doc/images/bgs_top.png)

**Release 1.2 is signed off at both levels.** One `make signoff` on a clean clone of its commit f638528, with an empty `build/` and an empty `HOME`, ran to its end and gave SIGNOFF PASS for the slice (29 checks) and for the top (30 checks), with every own check passing and failing on its bad input as it must, and the release runs gave SIGNOFF PASS for both (29 and 30 checks); `runs/release.rst` records these runs. Releases 1.1 (689fa96) and 1.2 are signed off; release 1.0 (b4a20a6) is not, because its top missed the sustained cell rate. The figures of the table below come from release 1.2's make unless a row names another run.

## Release 1.2

Release 1.2 is commit f638528, and its layouts are runs S22 and T26 (`runs/spare_cells.rst`). The RTL and the locked bench are those of release 1.1; directed benches of its own answer the mutants that survived release 1.1 (`tb/README.rst` section 4). It puts clusters of spare cells into both levels, so that a later fix can be made in the metal and via layers alone, with the base layers as they are, and fills the gaps of the rows with decoupling cells, which hold the supply up against the current steps of the clock edges (`doc/plan.rst` sections 6.4 and 6.5, `doc/integration.rst` section 8, where a metal-only change finds its spares). The slice holds 23 clusters of 16 cells and the top 59, at 1.04% and 1.85% of their cell area, and no logic cell is more than 30 um from a cluster; the decoupling cells give 75.4 pF a slice and 139.2 pF in the top. Both levels kept release 1.1's timing margins: slice setup +52.4 ps and hold +12.9 ps (release 1.1: +44.4 and +15.0), top +63.3 ps and +10.0 ps (+40.3 and +9.2). The make rebuilt both levels to the DEF of S22 and T26 byte for byte, as a later metal-only change needs, and the commits of releases 1.0 and 1.1 still build to their own layouts (`runs/release.rst` section 1.4).

## Release 1.1

Release 1.1 is commit 689fa96, and its layouts are runs S18 and T20. Its `make signoff` gave SIGNOFF PASS for the slice (28 checks) and the top (29 checks), and its release runs SIGNOFF PASS for both (29 and 30 checks). It brought the sustained cell rate to 1.683 cycles a cell against 48/28 = 1.714, the one item that release 1.0 left open, because the bank kept free for a fill is now the one that the scheduler's window needs last (`runs/cell_rate.rst`), a slice power grid that keeps each level within its share of the IR drop in both modes (`runs/ir_share.rst`), and flow margins that keep release 1.0's timing margins (`runs/margins.rst`). The parts that its own make left unrun passed in a later make on a clean clone of c5f1298 (`runs/release.rst` section 2.4).

## Release 1.0

Release 1.0 is commit b4a20a6. One `make signoff` on a clean clone of it rebuilt both levels to the layouts of runs S15 and T15, to the last digit of every sign-off figure, and gave SIGNOFF PASS for the slice and SIGNOFF OPEN for the top. The sign-off command's release runs then gave SIGNOFF PASS for the slice and SIGNOFF FAIL for the top, whose only failed check is the open cell rate goal, since a release run allows nothing open. `runs/release.rst` gives the verdict lines, times and hand-off manifest. No tag was made, because the repository has no remote to push one to.

## RTL freeze

The RTL was frozen at commit 5ce2a10. Clock gating throughout, which the requirements ask for and the frozen RTL lacked, was added after the freeze (1249c95), and the grant-rule review found a hang when advance cells release a row group before it is filled, fixed in 7a5438c. Both are recorded in `runs/clock_gating.rst` and `doc/design_review.rst`. The routed slice is now 142.02 by 92.34 um (2,630 sites by 342 rows) with cells, taps and banks over 53.2% of its core, and the top's box is 296.04 by 333.02 um without its northeast quarter. A later RTL change needs a reason from a report, a review or a failing test. Release 1.1 changed the bank scheduler's choice of the bank kept free for a fill on the measurements of `runs/cell_rate.rst`, after a review of the new rule (`doc/design_review.rst`, findings 21 and 22). `doc/plan.rst` gives the outline's derivation and sizes by unit.

## Targets and results

The table lists each target of the requirements, its measured figure and the run that gave it. "Release 1.2" is the `make signoff` of `runs/release.rst` section 1.2 on a clean clone of f638528: its sign-off runs of S22 and T26 repeat the figures of the whole runs S21 and T26 (`runs/spare_cells.rst`; S22 is S21 rebuilt), and "own checks" are its `make checks` on S22 and T26. S17 and T17 are the layouts on which the IR check by level was first run (`runs/ir_share.rst`). `runs/README.rst` lists every run.

| Target | Required | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 30 ps | 943 ps | slice +52.4 ps; top +63.3 ps; flat func and capture +44.5 ps | S21, T26; own checks (flat-timing) on S22, T26 | met |
| Hold at SS and FF, 8 ps | 0 ps | slice +12.9 ps; top +10.0 ps; flat +10.1 ps at FF | S21, T26; own checks on S22, T26 | met |
| Shift mode, flat across the levels | 0 ps | setup +349.7 ps at SS, hold +10.1 ps at FF; D of scan flops is not timed in shift, proved from the libraries | own checks (flat-timing, scan-mux-proof) on S22, T26 | met |
| Ring and shift clocks | 100 MHz, 200 MHz, asynchronous | sdc, constrained and crossings pass at both levels | S21, T26 | met |
| Port budgets | 380, 470 ps, 4 ns, 2 ns | sdc and slack pass at both levels | S21, T26 | met |
| Sustained rate | one cell in 48/28 = 1.714 cycles | 1.683 cycles (ratio 0.98175) at seed 1, 1.683 and 1.682 at seeds 2 and 3, as in release 1.1 | T26 (goals), workload run | met |
| Latency with banks free | 28 cycles | 21 cycles | T26, latency run | met |
| Clock gating throughout | every register group with a load enable | 589 gates clock 18,000 of 24,231 flops (74.3%); groups under four bits and registers loading every cycle keep their enable multiplexer | own checks (targets) on S22, T26 | met |
| Slice utilization | 54% | 53.46% routed, spares included (54 +- 1% held) | S21; own checks (targets) on S22 | met |
| Outline | slice 13,500 um2, top box 101,000 um2 | 13,114 um2; 98,587 um2 | S21, T26 (goals) | met |
| Routing layers | slice M1-M6, top M1-M7, M8/M9 power | routing passes at both levels | S21, T26 | met |
| Channels | under 12 um | 10.0 um widest | own checks on S22, T26 | met |
| SLVT share | at most 25% | 11.76% of 137,769 cells | own checks on S22, T26 | met |
| Hold buffers | under 10% of cell area | 3.80% | own checks on S22, T26 | met |
| Skew | 100 ps | 32.1 ps flat on clk at SS, 24.7 ps at FF; 17 to 27 ps per shift phase | own checks on S22, T26 | met |
| Scan chains | at most 48, within 10% | 47 chains of 515 to 517 flops (0.39%), every chain shifts at the slice, the top and flat; no spare flop in a chain | own checks (targets, shift-sim) on S22, T26 | met |
| Spare cells (plan, section 6.4) | 1% to 2% of a level's cell area, every logic cell within 30 um of a cluster | slice 23 clusters, 1.04%, farthest cell 27.1 um; top 59 clusters, 1.85%, 24.2 um; none in a scan chain | own checks (targets) on S22, T26 | met |
| Control outputs after reset | known | every handshake output, `fused_tuser` and the 589 clock-gate enables known for 200 cycles after reset, RTL and netlists | own checks (four-state) on S22, T26 | met |
| Static IR drop at 1.25 times peak | 3% a rail, shared 2.25% top and 0.75% a slice | own check by level, func on S22 and T26: 2.475% VDD, 2.009% VSS, top 1.986% and 1.542%, slice 0.490% and 0.468%; shift: 1.552% VDD, 1.448% VSS, top 1.314% and 1.183%, slice 0.446% and 0.371%; sign-off at its own power: top 1.328% of its 1.8%, slice 0.272% of its 0.6% | release 1.2: own checks (ir) on S22, T26; sign-off of S22, T26 | met (estimates on typical power) |
| Power, sign-off workload at TT | reported | slice 25.61 mW; top with its slices 122.4 mW; decoupling cells leak 0.24 uW a slice and 0.44 uW in the top | S21, T26 | reported |
| Coverage | 90% of lines and branches | top 99.6% and 98.7%, slice 100% and 98.6% | S21, T26, and CI | met |
| Mutants | 85% and 70% | top 96.7% of 30 and 100% of 20 (survivor 25 changes no output, proved under the conditions of `tb/README.rst` section 4.2.2); slice 100% and 100%; the release runs, which count the locked bench alone: top 93.3% and 90%, slice 100% and 95% | release 1.2 | met |
| Whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and 29 in the release run | release 1.2 (S22) | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and 30 in the release run | release 1.2 (T26) | met |

Figures that rest on the SRAMs' typical-only views are estimates.

## Building

The project needs the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3.11 with pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, for the ordering models only, Debian's `rumur`, and, for the formal checks of `tb/formal`, SymbiYosys with Z3 (Yices for the first miter's record).

| Command | Result |
| --- | --- |
| `make ci` | the test command: reference model tests, bench, coverage and mutants at the top, bench and coverage of the slice, the slice's flow to global placement with its checks and equivalence, early sign-off of both levels |
| `make` | both levels from RTL to GDS, their pictures and every hand-off view (`make handoff`) |
| `make handoff` | every hand-off view of both levels under `build/handoff`, with a manifest, each LEF and Liberty read into the timer with its netlist |
| `make top` | the top from RTL to the merged GDS |
| `make signoff` | every level rebuilt to GDS, the sign-off command on the slice and then the top, the project's own checks with their failing inputs, and the hand-off views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make checks` | the project's own checks (`scripts/README.rst`) |
| `make model` | the Murphi ordering models (outside CI) |
| `make survivor25-split-proof` | the fan-out check and the split miter that proves mutant survivor 25 changes no output (in `make probes`, so in CI; `tb/README.rst` section 4.2) |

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
