<!-- ========================================================================
     README.md : Ratsnake-BGS, what it is and how to build it
     ======================================================================== -->

# Ratsnake-BGS

Ratsnake-BGS is a multi-scale bird's-eye-view grid sampler with map-prior fusion for the NPU of a driver-assist SoC, implemented in ASAP7 at a 943 ps core clock (1.06 GHz at SS, 0.63 V, 100 C). For each BEV cell it forms twelve bilinear taps over a three-level feature pyramid, accumulates sixteen INT8 channels, gates each channel with a sigmoid of a 1x1 convolution of a map prior, and streams the fused cell out on a 128-bit AXI4-Stream. The top level `bgs_top` holds the address path, the bank scheduler, the prior sampler and the streams; four identical hardened partitions `bgs_slice` each hold four channels of the pyramid tile in eight SRAM banks and 28 MAC lanes. There are 37 SRAMs, full scan on five staggered shift phases, and a register ring on its own clock.

![Routed top: the L outline with the CPU notch, four slices and the hub](doc/images/bgs_top.png)

**The present design is not signed off.** The slice's sign-off gives SIGNOFF PASS. The top's gives SIGNOFF OPEN, with one open item, listed in `signoff/pending`: the top misses the sustained cell rate on the specification's workload, in which every cell has twelve weighted taps, at 1.774 cycles a cell against 48/28 = 1.714 (ratio 1.035). Every other check passes at both levels, coverage and mutants included. Release 1.2 (f638528) is the last signed-off state, measured on the earlier workload of about 10.9 weighted taps a cell.

## Present design

The present design's RTL is that of 456b613, with layouts S25 (slice) and T30 (top). `make` on a clean clone of cf0c849 rebuilds both layouts byte for byte (`runs/config_commit.rst` section 6). Its sign-off figures are the whole runs of `runs/function_checks.rst`, on the benches of the present commit. It differs from release 1.2 in two ways.

- **Configuration commit.** A frame start commits the configuration at all five ring nodes or at none. The top decides, commits its own node and sends `retire_commit` to the slices, which commit two cycles later if they have seen their request within the last four `clk` cycles. A ring reset clears the commit requests two ring cycles ahead of the shadows, so no commit copies shadows that are being cleared, and `ring_clk` may run at up to a quarter of `clk`. The interface specification gives the outcome of a ring reset at each point of the commit and the host's rule in section 7.2. Before, a ring reset between the top's commit and the slices' could leave a frame on two configurations and make the next frame wait for ever (review finding 23, `runs/config_commit.rst`). The directed runs `ring_reset_commit` and `ring_reset_rerequest` and the commit probe check it, and each failed on the RTL before the change. `ring_reset_fast` repeats the first with `ring_clk` at a quarter of `clk`, the fastest allowed.
- **Workload with every tap weighted.** The specification's workload now gives each cell all twelve taps inside the tile and weighted. The rate the requirements give, 48/28 cycles a cell, is then the seven lane groups' own bound, and the design grants 96.6% of their slots. The idle ones come from the bank kept free for a due fill word (45%) and from windows whose four cells hold their ungranted taps on fewer than seven banks (55%). No scheduler change tried in the cycle model reaches the bound (`runs/cell_rate.rst` section 9), and the target is listed as missed. The rate run of `bgs_tb_rate` fails on it, and `make probes` keeps that listing true. Sign-off's coverage and mutant checks run `rate_model` instead, the same frame with its fused beats held to the cycles that the cycle model gives.

The table lists what stays open.

| Item | Level | Cause | Stand-in |
| --- | --- | --- | --- |
| `goals:cell_rate_ratio` | top | 1.774 cycles a cell against 1.714 (1.035) | none; listed as missed |

## Release 1.2

Release 1.2 is commit f638528, and its layouts are runs S22 and T26 (`runs/spare_cells.rst`). The RTL and the locked bench are those of release 1.1; directed benches of its own answer the mutants that survived release 1.1 (`tb/README.rst` section 4). It puts clusters of spare cells into both levels, so that a later fix can be made in the metal and via layers alone, with the base layers as they are, and fills the gaps of the rows with decoupling cells, which hold the supply up against the current steps of the clock edges (`doc/plan.rst` sections 6.4 and 6.5, `doc/integration.rst` section 8, where a metal-only change finds its spares). The slice holds 23 clusters of 16 cells and the top 59, at 1.04% and 1.85% of their cell area, and no logic cell is more than 30 um from a cluster; the decoupling cells give 75.4 pF a slice and 139.2 pF in the top. Both levels kept release 1.1's timing margins: slice setup +52.4 ps and hold +12.9 ps (release 1.1: +44.4 and +15.0), top +63.3 ps and +10.0 ps (+40.3 and +9.2). The make rebuilt both levels to the DEF of S22 and T26 byte for byte, as a later metal-only change needs, and the commits of releases 1.0 and 1.1 still build to their own layouts (`runs/release.rst` section 1.4).

## Release 1.1

Release 1.1 is commit 689fa96, and its layouts are runs S18 and T20. Its `make signoff` gave SIGNOFF PASS for the slice (28 checks) and the top (29 checks), and its release runs SIGNOFF PASS for both (29 and 30 checks). It brought the sustained cell rate to 1.683 cycles a cell against 48/28 = 1.714, the one item that release 1.0 left open, because the bank kept free for a fill is now the one that the scheduler's window needs last (`runs/cell_rate.rst`), a slice power grid that keeps each level within its share of the IR drop in both modes (`runs/ir_share.rst`), and flow margins that keep release 1.0's timing margins (`runs/margins.rst`). The parts that its own make left unrun passed in a later make on a clean clone of c5f1298 (`runs/release.rst` section 2.4).

## Release 1.0

Release 1.0 is commit b4a20a6. One `make signoff` on a clean clone of it rebuilt both levels to the layouts of runs S15 and T15, to the last digit of every sign-off figure, and gave SIGNOFF PASS for the slice and SIGNOFF OPEN for the top. The sign-off command's release runs then gave SIGNOFF PASS for the slice and SIGNOFF FAIL for the top, whose only failed check is the open cell rate goal, since a release run allows nothing open. `runs/release.rst` gives the verdict lines, times and hand-off manifest. No tag was made, because the repository has no remote to push one to.

## RTL freeze

The RTL was frozen at commit 5ce2a10. Clock gating throughout, which the requirements ask for and the frozen RTL lacked, was added after the freeze (1249c95), and the grant-rule review found a hang when advance cells release a row group before it is filled, fixed in 7a5438c. Both are recorded in `runs/clock_gating.rst` and `doc/design_review.rst`. The routed slice is now 142.02 by 92.34 um (2,630 sites by 342 rows) with cells, taps and banks over 53.2% of its core, and the top's box is 296.04 by 333.02 um without its northeast quarter. A later RTL change needs a reason from a report, a review or a failing test. Release 1.1 changed the bank scheduler's choice of the bank kept free for a fill on the measurements of `runs/cell_rate.rst`, after a review of the new rule (`doc/design_review.rst`, findings 21 and 22). The present design changes the configuration commit and the order in which a ring reset clears requests and shadows, on a fault that the directed runs `ring_reset_commit` and `ring_reset_rerequest` show (`doc/design_review.rst`, finding 23; `runs/config_commit.rst`). `doc/plan.rst` gives the outline's derivation and sizes by unit.

## Targets and results

The table lists each target of the requirements, its measured figure and the run that gave it. The sign-off runs of S25 and T30 are the whole runs of `runs/function_checks.rst`, which repeat the layout, timing and power figures of those in `runs/config_commit.rst` section 6, and "own checks" are `make checks` on S25 and T30. `runs/README.rst` lists every run.

| Target | Required | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 30 ps | 943 ps | slice +50.2 ps; top +34.7 ps; flat func and capture +38.6 ps | S25, T30; own checks (flat-timing) | met |
| Hold at SS and FF, 8 ps | 0 ps | slice +14.0 ps; top +12.8 ps; flat +13.3 ps at FF | S25, T30; own checks | met |
| Shift mode, flat across the levels | 0 ps | setup +351.5 ps at SS, hold +13.3 ps at FF; D of scan flops is not timed in shift, proved from the libraries | own checks (flat-timing, scan-mux-proof) | met |
| Ring and shift clocks | 100 MHz, 200 MHz, asynchronous | sdc, constrained and crossings pass at both levels; `ring_clk` up to a quarter of `clk` (interface specification, section 7.2) | S25, T30 | met |
| Port budgets | 380, 470 ps, 4 ns, 2 ns | sdc and slack pass at both levels | S25, T30 | met |
| Sustained rate | one cell in 48/28 = 1.714 cycles | 1.774 cycles (ratio 1.035) at seeds 1 to 3, on the workload with twelve weighted taps a cell; 96.6% of lane-group slots granted | T30 (goals), workload run; `runs/cell_rate.rst` section 9 | missed |
| Latency with banks free | 28 cycles | 21 cycles | T30, latency run | met |
| Clock gating throughout | every register group with a load enable | 589 gates clock 17,996 of 24,256 flops (74.2%); groups under four bits and registers loading every cycle keep their enable multiplexer | own checks (targets) | met |
| Slice utilization | 54% | 53.58% routed, spares included (54 +- 1% held) | S25; own checks (targets) | met |
| Outline | slice 13,500 um2, top box 101,000 um2 | 13,114 um2; 98,587 um2 | S25, T30 (goals) | met |
| Routing layers | slice M1-M6, top M1-M7, M8/M9 power | routing passes at both levels | S25, T30 | met |
| Channels | under 12 um | 10.0 um widest | own checks | met |
| SLVT share | at most 25% | 11.09% of 141,529 cells | own checks | met |
| Hold buffers | under 10% of cell area | 4.55% | own checks | met |
| Skew | 100 ps | 84.1 ps flat on clk at SS, 56.0 ps at FF; 16 to 26 ps per shift phase | own checks | met |
| Scan chains | at most 48, within 10% | 47 chains of 515 to 517 flops (0.39%), every chain shifts at the slice, the top and flat; no spare flop in a chain | own checks (targets, shift-sim) | met |
| Spare cells (plan, section 6.4) | 1% to 2% of a level's cell area, every logic cell within 30 um of a cluster | slice 24 clusters, 1.08%, farthest cell 24.4 um; top 58 clusters, 1.76%, 27.1 um; none in a scan chain | own checks (targets) | met |
| Control outputs after reset | known | every handshake output, `fused_tuser` and the 589 clock-gate enables known for 200 cycles after reset, RTL and netlists | own checks (four-state) | met |
| Static IR drop at 1.25 times peak | 3% a rail, shared 2.25% top and 0.75% a slice | own check by level, func: 2.424% VDD, 2.126% VSS, top 1.892% and 1.558%, slice 0.532% and 0.568%; shift: 1.599% VDD, 1.571% VSS, top 1.332% and 1.213%, slice 0.455% and 0.460%; sign-off at its own power: top 1.366% of its 1.8%, slice 0.393% of its 0.6% | own checks (ir) on the workload with every tap weighted; sign-off of S25, T30 | met (estimates on typical power) |
| Power, sign-off workload at TT | reported | slice 26.39 mW; top with its slices 124.8 mW | S25, T30 | reported |
| Coverage | 90% of lines and branches | top 99.6% of lines, 98.7% of branches; slice 100.0% and 98.6% | S25, T30 (`runs/function_checks.rst`) | met |
| Mutants | 85% and 70% | top 93.3% (28 of 30) and 100% (20 of 20); slice 96.7% (29 of 30) and 100%; locked bench alone 90.0% and 90.0% at the top, 96.7% and 95.0% at the slice; survivors 25, proved equivalent, and `ring_hold_n` stuck at 0, which no allowed `ring_clk` shows (`tb/README.rst` section 4) | S25, T30 (`runs/function_checks.rst`) | met |
| Whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S25 (`runs/function_checks.rst`) | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass; goals open on the cell rate | T30 (`runs/function_checks.rst`) | open |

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
| `make probes` | the probes inside the design with the bench, the directed runs with the commit probe, the rate top's cycles against the cycle model and its listed rate miss, and the survivor 25 proof (in CI) |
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
