<!-- ========================================================================
     README.md : Ratsnake-BGS, what it is and how to build it
     ======================================================================== -->

# Ratsnake-BGS

Ratsnake-BGS is a multi-scale bird's-eye-view grid sampler with map-prior fusion for the NPU of a driver-assist SoC, implemented in ASAP7 at a 943 ps core clock (1.06 GHz at SS, 0.63 V, 100 C). For each BEV cell it forms twelve bilinear taps over a three-level feature pyramid, accumulates sixteen INT8 channels, gates each channel with a sigmoid of a 1x1 convolution of a map prior, and streams the fused cell out on a 128-bit AXI4-Stream. The top level `bgs_top` holds the address path, the bank scheduler, the prior sampler and the streams; four identical hardened partitions `bgs_slice` each hold four channels of the pyramid tile in eight SRAM banks and 28 MAC lanes. There are 37 SRAMs, full scan on five staggered shift phases, and a register ring on its own clock.

![Routed top: the L outline with the CPU notch, four slices and the hub](doc/images/bgs_top.png)

**The design is not signed off.** The slice's whole sign-off run says SIGNOFF PASS. The top's says SIGNOFF OPEN, with the sustained cell rate as its one open item, which stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit 5ce2a10. The routed slice is 142.02 by 95.04 um (2,630 sites by 352 rows) with cells, taps and banks over 53.6% of its core, and the top's box is 296.04 by 341.12 um without its northeast quarter. A later RTL change needs a reason from a report, a review or a failing test. `doc/plan.rst` gives the outline's derivation and `runs/rtl_freeze.rst` the runs that led to it.

## Targets and results

The table lists each target of the requirements, its measured figure and the run that gave it. S10 and T11 are the whole sign-off runs of the frozen slice and top (`runs/excerpts/`), and "own checks" is `make checks` on those layouts. `runs/README.rst` lists every run.

| Target | Required | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 30 ps | 943 ps | slice +29.2 ps; top +41.0 ps; flat func and capture +25.3 ps | S10, T11; own checks (flat-timing) | met |
| Hold at SS and FF, 8 ps | 0 ps | slice +7.6 ps; top +6.2 ps; flat +6.5 ps at FF | S10, T11; own checks | met |
| Shift mode, flat across the levels | 0 ps | setup +4,196.9 ps at SS, hold +6.5 ps at FF; D of scan flops is not timed in shift, proved from the libraries | own checks (flat-timing, scan-mux-proof) | met |
| Ring and shift clocks | 100 MHz, 200 MHz, asynchronous | sdc, constrained and crossings pass at both levels | S10, T11 | met |
| Port budgets | 380, 470 ps, 4 ns, 2 ns | sdc and slack pass at both levels | S10, T11 | met |
| Sustained rate | one cell in 48/28 = 1.714 cycles | 1.812 cycles (ratio 1.057) after three attempts | T11 (goals), workload run at seed 1 | open: see `tb/known_failures.rst` |
| Latency with banks free | 28 cycles | 21 cycles | T11, latency run | met |
| Slice utilization | 54% | 53.60% routed (54 +- 1% held) | own checks (targets) | met |
| Routing layers | slice M1-M6, top M1-M7, M8/M9 power | routing passes at both levels | S10, T11 | met |
| Channels | under 12 um | 10.0 um widest | own checks | met |
| SLVT share | at most 25% | 6.41% of 156,240 cells | own checks | met |
| Hold buffers | under 10% of cell area | 2.63% | own checks | met |
| Skew | 100 ps | 36.2 ps flat on clk at SS, 37.9 ps at FF; 13.4 to 19.8 ps per shift phase | own checks | met |
| Scan chains | at most 48, within 10% | 47 chains of 508 to 517 flops (1.74%), every chain shifts | own checks (targets, shift-sim) | met |
| Control outputs after reset | known | every handshake output and `fused_tuser` known for 200 cycles, RTL and netlists | own checks (four-state) | met |
| Static IR drop at 1.25 times peak | 3% a rail | func 2.62% VDD, 2.10% VSS; shift 1.83% VDD, 1.68% VSS in the worst 1 ns window; sign-off at its own power: top 1.27% of its 1.8%, slice 0.557% of its 0.6% | own checks (ir); T11, S10 | met (estimates on typical power) |
| Coverage | 90% of lines and branches | coverage passes at both levels | S10, T11, and CI | met |
| Mutants | 85% and 70% | top 93.3% of 30 and 95% of 20; slice 100% and 95% | T11, S10 | met |
| Whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks | S10 | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, goals open on the cell rate | T11 | open |

Figures that rest on the SRAMs' typical-only views are estimates.

## Building

The project needs the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3.11 with pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and, for the ordering models only, Debian's `rumur`.

| Command | Result |
| --- | --- |
| `make ci` | the test command: reference model tests, bench, coverage and mutants at the top, bench and coverage of the slice, the slice's flow to global placement with its checks and equivalence, early sign-off of both levels |
| `make` | the slice from RTL to GDS and its hand-off views |
| `make top` | the top from RTL to the merged GDS |
| `make signoff` | every level rebuilt to GDS, the sign-off command on the slice and then the top, and the project's own checks with their failing inputs (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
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
