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
    parser.add_argument("--vcd")
    parser.add_argument("--root")
    parser.add_argument("--run-log", default="")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-def")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--lefs", nargs="+")
    parser.add_argument("--libs", nargs="+")
    parser.add_argument("--rc")
    parser.add_argument("--bumps")
    parser.add_argument("--bump-size", type=float, default=1.6)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--core-period-ns", type=float, default=0.943)
    parser.add_argument("--sram-mw", type=float, default=1.5)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--top-share-pct", type=float, default=1.8, help="the top's share at 1.0 times")
    parser.add_argument("--slice-share-pct", type=float, default=0.6, help="a slice's share at 1.0 times")
    parser.add_argument("--judge", default="", help="judge the drops of this summary again, and solve nothing")
    parser.add_argument("--source", default="", help="where the activity comes from, for the excerpt")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    if args.judge:
        rejudge(args)
        return
    missing = [f"--{name.replace('_', '-')}" for name in ("vcd", "root", "top_def", "slice_def", "top_spef",
                                                          "slice_spef", "lefs", "libs", "rc", "bumps", "out")
               if not getattr(args, name)]
    if missing:
        parser.error("the following arguments are required: " + ", ".join(missing))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = [args.vcd, args.top_def, args.slice_def, args.top_spef, args.slice_spef, args.rc, args.bumps]
    for path in inputs + args.lefs + args.libs:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # -------------------------------------------------------------------------
    # The functional window must hold sustained sampling
    # -------------------------------------------------------------------------
    window_note = ""
    if args.mode == "func":
        text = Path(args.run_log).read_text() if args.run_log and Path(args.run_log).is_file() else ""
        found = re.search(r"activity window: to [\d.]+ ns, (\d+) cycles, (\d+) fused beats", text)
        if not found:
            fail(f"no activity window in the workload's log {args.run_log or '(none given)'}")
        cycles, beats = int(found.group(1)), int(found.group(2))
        rate = beats / max(cycles, 1)
        window_note = f"{cycles} cycles, {beats} fused beats ({rate:.3f} a cycle)"
        print(f"FIGURE ir_func_window_cycles {cycles}")
        print(f"FIGURE ir_func_window_beats_per_cycle {rate:.3f}")
        if rate < BEATS_PER_CYCLE_MIN:
            fail(f"the window holds {beats} fused beats in {cycles} cycles, not sustained sampling")

    # -------------------------------------------------------------------------
    # Activity by window: one window in func, the worst 1 ns slot of each
    # shift phase in shift
    # -------------------------------------------------------------------------
    windows = 1 if args.mode == "func" else 5
    prefix = out / f"{args.mode}_activity"
    command = [sys.executable, str(HERE / "activity.py"), "--vcd", args.vcd, "--root", args.root,
               "--top-def", args.top_def, "--slice-def", args.slice_def, "--lefs", *args.lefs,
               "--windows", str(windows), "--output", str(prefix)]
    if args.mode == "shift":
        command.append("--worst-slot")
    status = run(command, out / f"{args.mode}_activity.log")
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
        rates = {}
        for key, accesses in window["sram_accesses"].items():
            instance = key.rsplit("/", 1)[0]
            rate = accesses * args.core_period_ns * 1e-9 / seconds
            rates[key] = rate
            powers[instance] = powers.get(instance, 0.0) + args.sram_mw * 1e-3 * rate
        window["sram_power"] = powers
        window["sram_rates"] = rates
        path = out / f"{args.mode}_w{window['window']}_sram.txt"
        path.write_text("".join(f"{name} {power:.6e}\n" for name, power in sorted(powers.items())))
        window["sram_file"] = str(path)

    base = {"IR_LEFS": " ".join(args.lefs), "IR_LIBS": " ".join(args.libs), "IR_RC": args.rc,
            "IR_SUPPLY": str(args.supply)}

    def grid(level, tag, window, extra):
        environment = dict(os.environ, **base, **extra, IR_LEVEL=level,
                           IR_SAIF=window["saif"], IR_SRAM_POWER=window["sram_file"],
                           IR_REPORT=str(out / f"{tag}.txt"))
        run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "ir_grid.tcl")],
            out / f"{tag}.log", environment)
        return session_lines(out / f"{tag}.txt", out / f"{tag}.log")

    # -------------------------------------------------------------------------
    # Each slice instance on the slice's grid, then the top with their powers
    # -------------------------------------------------------------------------
    slice_names = sorted({key.split("/")[0] for window in summary["windows"]
                          for key in window["sram_accesses"] if key.startswith("u_slice")})
    if not slice_names:
        fail("no slice SRAM in the activity, so no slice instance was found")
    slice_jobs = [(window, name) for window in summary["windows"] for name in slice_names]

    def slice_grid(job):
        window, name = job
        return grid("slice", f"{args.mode}_w{window['window']}_{name}", window,
                    {"IR_DEF": args.slice_def, "IR_SPEF": args.slice_spef, "IR_SCOPES": f"bgs_top/{name}"})

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        slice_results = dict(zip([(window["window"], name) for window, name in slice_jobs],
                                 pool.map(slice_grid, slice_jobs)))

    top_jobs = []
    for window in summary["windows"]:
        path = out / f"{args.mode}_w{window['window']}_slices.txt"
        lines = []
        for name in slice_names:
            powers, _ = slice_results[(window["window"], name)]
            lines.append(f"{name} {powers[f'bgs_top/{name}']:.6e}\n")
        path.write_text("".join(lines))
        top_jobs.append((window, {"IR_DEF": args.top_def, "IR_SPEF": args.top_spef, "IR_SCOPES": "bgs_top",
                                  "IR_BLOCK_POWER": str(path),
                                  "IR_SOURCES_VDD": str(out / "bumps_VDD.csv"),
                                  "IR_SOURCES_VSS": str(out / "bumps_VSS.csv")}))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        top_results = list(pool.map(lambda job: grid("top", f"{args.mode}_w{job[0]['window']}_top", *job),
                                    top_jobs))

    # -------------------------------------------------------------------------
    # Drops of the two levels added, at the requirement's power
    # -------------------------------------------------------------------------
    # The grid is linear in its currents, and each current is a power over the
    # supply, so the drop at 1.25 times the power is 1.25 times this drop. A
    # slice's drop adds to the top's, so the worst slice of the window counts.
    def percent(volts):
        return 100.0 * args.scale * volts / args.supply

    results = []
    worst = {}
    for window, (top_powers, top_drops) in zip(summary["windows"], top_results):
        number = window["window"]
        slice_powers = {name: slice_results[(number, name)][0][f"bgs_top/{name}"] for name in slice_names}
        top_power = top_powers["bgs_top"]
        design_power = top_power + sum(slice_powers.values())
        sram = sum(window["sram_power"].values())
        print(f"ir: {args.mode} window {number}: {design_power * 1e3:.2f} mW in all, top alone "
              f"{top_power * 1e3:.2f} mW, slices " + ", ".join(f"{power * 1e3:.2f}" for power in
                                                        slice_powers.values())
              + f" mW, SRAMs {sram * 1e3:.2f} mW")
        entry = {"window": number, "power_w": {"top": top_power, **slice_powers}, "sram_w": sram,
                 "drops_v": {}, "files": {}}
        for net in ("VDD", "VSS"):
            slice_drops = {name: slice_results[(number, name)][1][net][1] for name in slice_names}
            worst_slice = max(slice_drops, key=slice_drops.get)
            top_drop = top_drops[net][1]
            total = percent(top_drop + slice_drops[worst_slice])
            print(f"ir: {args.mode} window {number} {net}: top {top_drop * 1e3:.2f} mV + "
                  f"{worst_slice} {slice_drops[worst_slice] * 1e3:.2f} mV (slices "
                  + ", ".join(f"{drop * 1e3:.2f}" for drop in slice_drops.values())
                  + f"), times {args.scale} = {args.scale * (top_drop + slice_drops[worst_slice]) * 1e3:.2f} mV, "
                  f"{total:.2f}% of {args.supply} V")
            entry["drops_v"][net] = {"top": top_drop, **slice_drops}
            entry["files"][net] = {"top": str(out / f"{args.mode}_w{number}_top.txt.{net}.csv"),
                                   **{name: str(out / f"{args.mode}_w{number}_{name}.txt.{net}.csv")
                                      for name in slice_names}}
            if net not in worst or total > worst[net][0]:
                worst[net] = (total, number, worst_slice)
        results.append(entry)

    print("ir: estimates: power at the typical corner from zero-delay activity, SRAMs at the requirement's "
          f"{args.sram_mw} mW an access a cycle, feed squares of {args.bump_size} um at the bump points")
    top_share = args.scale * args.top_share_pct
    slice_share = args.scale * args.slice_share_pct
    record = {"mode": args.mode, "supply": args.supply, "scale": args.scale, "limit_pct": args.limit_pct,
              "top_share_pct": top_share, "slice_share_pct": slice_share, "top_def": args.top_def,
              "slice_def": args.slice_def, "lefs": args.lefs, "slices": slice_names, "results": results,
              "worst": {net: {"pct": total, "window": number, "slice": name}
                        for net, (total, number, name) in worst.items()}}
    passed, verdicts = judge(record)
    record["verdicts"] = verdicts
    for line in verdicts:
        print(line)

    # -------------------------------------------------------------------------
    # Summary for the drop map, and the excerpt of the run
    # -------------------------------------------------------------------------
    (out / f"{args.mode}_summary.json").write_text(json.dumps(record, indent=1) + "\n")
    write_excerpt(out / f"{args.mode}_excerpt.txt", args, summary, record, window_note, passed)

    if not passed:
        misses = [line.split(":")[0][len("FAIL ir "):] for line in verdicts if line.startswith("FAIL")]
        fail(f"{args.mode} misses the limit or a level's share: " + ", ".join(misses))
    print(f"ir: PASS {args.mode}")


# =============================================================================
# Verdicts
# =============================================================================
def judge(record):
    """Each rail's sum against the limit, and each level against its share, in the worst window of each.

    The sum of a window is the top's drop plus the worst slice's drop of that
    window. The top is judged on its own drop and each slice instance on its
    own, each in its own worst window, against the shares at the scale."""
    scale, supply, mode = record["scale"], record["supply"], record["mode"]
    limit, top_share, slice_share = record["limit_pct"], record["top_share_pct"], record["slice_share_pct"]

    def percent(volts):
        return 100.0 * scale * volts / supply

    passed = True
    lines = []
    for net in ("VDD", "VSS"):
        sums, tops, slices = [], [], []
        for result in record["results"]:
            drops = result["drops_v"][net]
            worst_slice = max(record["slices"], key=lambda name: drops[name])
            sums.append((percent(drops["top"] + drops[worst_slice]), result["window"], worst_slice))
            tops.append((percent(drops["top"]), result["window"]))
            slices += [(percent(drops[name]), result["window"], name) for name in record["slices"]]
        total, total_window, _ = max(sums, key=lambda item: item[0])
        top, top_window = max(tops, key=lambda item: item[0])
        slice_pct, slice_window, slice_name = max(slices, key=lambda item: item[0])
        lines += [f"FIGURE ir_{mode}_{net}_pct {total:.3f}",
                  f"FIGURE ir_{mode}_{net}_top_pct {top:.3f}",
                  f"FIGURE ir_{mode}_{net}_slice_pct {slice_pct:.3f}"]
        for verdict, text in [
                (total <= limit, f"ir {mode} {net}: {total:.3f}% in window {total_window}, at most {limit}%"),
                (top <= top_share, f"ir {mode} {net} top: {top:.3f}% in window {top_window}, "
                                   f"at most its share of {top_share:.2f}%"),
                (slice_pct <= slice_share, f"ir {mode} {net} slice: {slice_name} {slice_pct:.3f}% in window "
                                           f"{slice_window}, at most its share of {slice_share:.2f}%")]:
            passed = passed and verdict
            lines.append(f"{'PASS' if verdict else 'FAIL'} {text}")
    return passed, lines


def rejudge(args):
    # The verdicts of a summary again, with the shares and the limit given here
    path = Path(args.judge)
    if not path.is_file():
        fail(f"missing input {path}")
    try:
        record = json.loads(path.read_text())
        for key in ("mode", "supply", "scale", "slices", "results"):
            if key not in record:
                fail(f"{path} has no {key}")
        if record["mode"] != args.mode:
            fail(f"{path} holds the drops of {record['mode']}, not of {args.mode}")
        record.update(limit_pct=args.limit_pct, top_share_pct=args.scale * args.top_share_pct,
                      slice_share_pct=args.scale * args.slice_share_pct)
        passed, verdicts = judge(record)
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: unparsed summary ({error})")
    for line in verdicts:
        print(line)
    if not passed:
        misses = [line.split(":")[0][len("FAIL ir "):] for line in verdicts if line.startswith("FAIL")]
        fail(f"{record['mode']} misses the limit or a level's share: " + ", ".join(misses))
    print(f"ir: PASS {record['mode']}")


def rate_text(rates):
    return f"{sum(rates) / len(rates):.3f}" if len(set(round(rate, 3) for rate in rates)) == 1 else \
        f"{sum(rates) / len(rates):.3f} ({min(rates):.3f} to {max(rates):.3f})"


def write_excerpt(path, args, summary, record, window_note, passed):
    # A few lines for the run record: activity, SRAM rates, power and drops
    lines = [f"IR drop in {args.mode}, at {args.scale} times the power of the activity below, "
             f"{args.supply} V supply"]
    if args.source:
        lines.append(f"activity: {args.source}")
    lines.append(f"dump: {summary['dump']}, {summary['start_ps'] / 1000.0:.1f} to "
                 f"{summary['end_ps'] / 1000.0:.1f} ns")
    if window_note:
        lines.append(f"window: {window_note}")
    for window in summary["windows"]:
        if "start_ps" in window:
            lines.append(f"window {window['window']}: {window['start_ps'] / 1000.0:.1f} to "
                         f"{window['end_ps'] / 1000.0:.1f} ns, the worst of {window['candidates']} periods "
                         f"({window['weight']} pin toggles against a mean of {window['mean_weight']:.0f})")
        gates = window["clock_gates"]
        lines.append(f"window {window['window']}: {gates['gates']} clock gates, {gates['clocked']} clocked, "
                     f"{gates['passing']} of them passing every clock edge")

    # SRAM access rates by group, in accesses a core cycle
    lines.append(f"SRAM access rates, accesses a {args.core_period_ns} ns cycle, {args.sram_mw} mW at 1.0:")
    for window in summary["windows"]:
        groups = {}
        for key, rate in window["sram_rates"].items():
            instance, port = key.rsplit("/", 1)
            unit = instance.split(".")[0]
            group = "slice banks" if "/" in instance else unit if port == "clk" else f"{unit} {port}"
            groups.setdefault(group, []).append(rate)
        lines.append(f"  window {window['window']}: " + ", ".join(
            f"{group} {rate_text(rates)}" for group, rates in sorted(groups.items())))

    # Power and drop of each level in each window
    lines.append("power at 1.0 (mW) and drop at the scale (mV) by level and window:")
    header = ["window", "level", "power", "VDD mV", "VDD %", "VSS mV", "VSS %", "share %"]
    rows = []
    for result in record["results"]:
        for level in ["top"] + record["slices"]:
            share = record["top_share_pct"] if level == "top" else record["slice_share_pct"]
            row = [str(result["window"]), level, f"{result['power_w'][level] * 1e3:.2f}"]
            for net in ("VDD", "VSS"):
                drop = result["drops_v"][net][level] * args.scale
                row += [f"{drop * 1e3:.2f}", f"{100.0 * drop / args.supply:.3f}"]
            rows.append(row + [f"{share:.2f}"])
        sums = [str(result["window"]), "sum", f"{(sum(result['power_w'].values())) * 1e3:.2f}"]
        for net in ("VDD", "VSS"):
            drops = result["drops_v"][net]
            total = args.scale * (drops["top"] + max(drops[name] for name in record["slices"]))
            sums += [f"{total * 1e3:.2f}", f"{100.0 * total / args.supply:.3f}"]
        rows.append(sums + [f"{args.limit_pct:.2f}"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  " + "  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    lines.append("The sum adds the top's drop and the worst slice's in each window, and is judged against the "
                 "limit; the top and each slice are judged against their shares, each in its worst window.")
    lines += [line for line in record["verdicts"] if not line.startswith("FIGURE")]
    lines.append(f"ir: {'PASS' if passed else 'FAIL'} {args.mode}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
