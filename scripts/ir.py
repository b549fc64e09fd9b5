#!/usr/bin/env python3
# =============================================================================
# ir.py : static IR drop against the requirement in one mode
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Sustained sampling delivers a fused beat every two cycles or so; a window
# with fewer than one beat in four cycles is not the functional peak.
BEATS_PER_CYCLE_MIN = 0.25


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def session_lines(report, log):
    # POWER and DROP lines of one grid session, or its failure
    lines = Path(log).read_text().splitlines() if Path(log).is_file() else []
    failures = [line for line in lines if line.startswith("ir: FAIL")]
    if failures:
        fail(failures[0][len("ir: FAIL "):] + f" (see {log})")
    if not Path(report).is_file():
        tail = "; ".join(lines[-3:])
        fail(f"the grid session gave no report (see {log}: {tail})")
    powers, drops = {}, {}
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == "POWER" and len(words) == 5:
            powers[words[1]] = float(words[2])
        elif words and words[0] == "DROP" and len(words) == 4:
            drops[words[2]] = (words[1], float(words[3]))
        else:
            fail(f"{report}: unparsed line '{line}'")
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{report}: no drop for {sorted({'VDD', 'VSS'} - set(drops))}")
    return powers, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--run-log", default="")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--bump-size", type=float, default=1.6)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--core-period-ns", type=float, default=0.943)
    parser.add_argument("--sram-mw", type=float, default=1.5)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = [args.vcd, args.top_def, args.slice_def, args.top_spef, args.slice_spef, args.rc, args.bumps]
    for path in inputs + args.lefs + args.libs:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # -------------------------------------------------------------------------
    # The functional window must hold sustained sampling
    # -------------------------------------------------------------------------
    if args.mode == "func":
        text = Path(args.run_log).read_text() if args.run_log and Path(args.run_log).is_file() else ""
        found = re.search(r"activity window: to [\d.]+ ns, (\d+) cycles, (\d+) fused beats", text)
        if not found:
            fail(f"no activity window in the workload's log {args.run_log or '(none given)'}")
        cycles, beats = int(found.group(1)), int(found.group(2))
        rate = beats / max(cycles, 1)
        print(f"FIGURE ir_func_window_cycles {cycles}")
        print(f"FIGURE ir_func_window_beats_per_cycle {rate:.3f}")
        if rate < BEATS_PER_CYCLE_MIN:
            fail(f"the window holds {beats} fused beats in {cycles} cycles, not sustained sampling")

    # -------------------------------------------------------------------------
    # Activity by window: one window in func, five 1 ns phase windows in shift
    # -------------------------------------------------------------------------
    windows = 1 if args.mode == "func" else 5
    prefix = out / f"{args.mode}_activity"
    status = run([sys.executable, str(HERE / "activity.py"), "--vcd", args.vcd, "--root", args.root,
                  "--top-def", args.top_def, "--slice-def", args.slice_def, "--lefs", *args.lefs,
                  "--windows", str(windows), "--output", str(prefix)], out / f"{args.mode}_activity.log")
    if status != 0:
        fail("activity: " + Path(out / f"{args.mode}_activity.log").read_text().strip().splitlines()[-1])
    summary = json.loads(Path(f"{prefix}.json").read_text())

    # -------------------------------------------------------------------------
    # Feed points at the bumps, one file a rail
    # -------------------------------------------------------------------------
    feeds = {"VDD": [], "VSS": []}
    for number, line in enumerate(Path(args.bumps).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] not in feeds:
            fail(f"{args.bumps}:{number}: unparsed line")
        voltage = args.supply if words[0] == "VDD" else 0.0
        feeds[words[0]].append(f"{float(words[2]):.3f},{float(words[3]):.3f},{args.bump_size},{voltage}")
    for net, lines in feeds.items():
        if not lines:
            fail(f"{args.bumps}: no {net} bump")
        (out / f"bumps_{net}.csv").write_text("\n".join(lines) + "\n")

    # -------------------------------------------------------------------------
    # SRAM power of the requirement: 1.5 mW at one access a core cycle
    # -------------------------------------------------------------------------
    for window in summary["windows"]:
        seconds = window["duration_ps"] * 1e-12
        powers = {}
        for key, accesses in window["sram_accesses"].items():
            instance = key.rsplit("/", 1)[0]
            rate = accesses * args.core_period_ns * 1e-9 / seconds
            powers[instance] = powers.get(instance, 0.0) + args.sram_mw * 1e-3 * rate
        window["sram_power"] = powers
        path = out / f"{args.mode}_w{window['window']}_sram.txt"
        path.write_text("".join(f"{name} {power:.6e}\n" for name, power in sorted(powers.items())))
        window["sram_file"] = str(path)

    base = {"IR_LEFS": " ".join(args.lefs), "IR_LIBS": " ".join(args.libs), "IR_RC": args.rc,
            "IR_SUPPLY": str(args.supply)}

    def grid(level, window, extra):
        tag = f"{args.mode}_w{window['window']}_{level}"
        environment = dict(os.environ, **base, **extra, IR_LEVEL=level,
                           IR_SAIF=window["saif"], IR_SRAM_POWER=window["sram_file"],
                           IR_REPORT=str(out / f"{tag}.txt"))
        run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "ir_grid.tcl")],
            out / f"{tag}.log", environment)
        return session_lines(out / f"{tag}.txt", out / f"{tag}.log")

    # -------------------------------------------------------------------------
    # Slices first, since the top takes their power
    # -------------------------------------------------------------------------
    slice_names = sorted({key.split("/")[0] for window in summary["windows"]
                          for key in window["sram_accesses"] if key.startswith("u_slice")})
    if not slice_names:
        fail("no slice SRAM in the activity, so no slice instance was found")
    slice_extra = {"IR_DEF": args.slice_def, "IR_SPEF": args.slice_spef,
                   "IR_SCOPES": " ".join(f"bgs_top/{name}" for name in slice_names)}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        slice_results = list(pool.map(lambda window: grid("slice", window, slice_extra), summary["windows"]))

    top_jobs = []
    for window, (powers, _) in zip(summary["windows"], slice_results):
        path = out / f"{args.mode}_w{window['window']}_slices.txt"
        path.write_text("".join(f"{scope.split('/')[-1]} {power:.6e}\n" for scope, power in sorted(powers.items())))
        top_jobs.append((window, {"IR_DEF": args.top_def, "IR_SPEF": args.top_spef, "IR_SCOPES": "bgs_top",
                                  "IR_BLOCK_POWER": str(path),
                                  "IR_SOURCES_VDD": str(out / "bumps_VDD.csv"),
                                  "IR_SOURCES_VSS": str(out / "bumps_VSS.csv")}))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        top_results = list(pool.map(lambda job: grid("top", *job), top_jobs))

    # -------------------------------------------------------------------------
    # Drops of the two levels added, at the requirement's power
    # -------------------------------------------------------------------------
    # The grid is linear in its currents, and each current is a power over the
    # supply, so the drop at 1.25 times the power is 1.25 times this drop.
    worst = {}
    for window, (slice_powers, slice_drops), (top_powers, top_drops) in zip(summary["windows"], slice_results,
                                                                            top_results):
        top_power = top_powers["bgs_top"]
        design_power = top_power + sum(slice_powers.values())
        sram = sum(window["sram_power"].values())
        print(f"ir: {args.mode} window {window['window']}: {design_power * 1e3:.2f} mW in all, top alone "
              f"{top_power * 1e3:.2f} mW, slices " + ", ".join(f"{power * 1e3:.2f}" for power in
                                                        slice_powers.values())
              + f" mW, SRAMs {sram * 1e3:.2f} mW")
        for net in ("VDD", "VSS"):
            slice_scope, slice_drop = slice_drops[net]
            _, top_drop = top_drops[net]
            total = args.scale * (top_drop + slice_drop)
            percent = 100.0 * total / args.supply
            print(f"ir: {args.mode} window {window['window']} {net}: top {top_drop * 1e3:.2f} mV + "
                  f"{slice_scope.split('/')[-1]} {slice_drop * 1e3:.2f} mV, times {args.scale} = "
                  f"{total * 1e3:.2f} mV, {percent:.2f}% of {args.supply} V")
            if net not in worst or percent > worst[net][0]:
                worst[net] = (percent, window["window"])

    print("ir: estimates: power at the typical corner from zero-delay activity, SRAMs at the requirement's "
          f"{args.sram_mw} mW an access a cycle, feed squares of {args.bump_size} um at the bump points")
    passed = True
    for net, (percent, window) in sorted(worst.items()):
        print(f"FIGURE ir_{args.mode}_{net}_pct {percent:.3f}")
        verdict = percent <= args.limit_pct
        passed = passed and verdict
        print(f"{'PASS' if verdict else 'FAIL'} ir {args.mode} {net}: {percent:.3f}% in window {window}, "
              f"at most {args.limit_pct}%")
    if not passed:
        fail(f"{args.mode} misses {args.limit_pct}% on a rail")
    print(f"ir: PASS {args.mode}")


if __name__ == "__main__":
    main()
