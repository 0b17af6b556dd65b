#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_check.py: idle and quarter-load power against full load
# ---------------------------------------------------------------

import argparse
import json
import re
import sys

SUBFRAME_CYCLES = 665000
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def figures(path):
    values = {}
    with open(path) as handle:
        text = handle.read()
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, flags=re.M):
        values[name] = float(value)
    if not re.search(r"^BENCH PASS$", text, flags=re.M) or "BENCH FAIL" in text:
        raise CheckError(f"{path}: the testbench run did not pass")
    return values


def report(path):
    with open(path) as handle:
        groups = json.load(handle)
    for group in GROUPS:
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{path}: no {group} power")
    return {group: groups[group]["total"] for group in GROUPS}


def duration_ns(path):
    with open(path) as handle:
        head = handle.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", head)
    length = re.search(r"\(DURATION\s+(\d+)\s*\)", head)
    if not scale or not length:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(length.group(1)) * int(scale.group(1)) * unit


def window(run, log, saif, period_ns):
    values = figures(log)
    start, end = f"{run}_start_ns", f"{run}_end_ns"
    if start not in values or end not in values:
        raise CheckError(f"{log}: no FIGURE {start} or {end}")
    length = values[end] - values[start]
    simulated = duration_ns(saif)
    # A run cut at the window's end stops at its last event, which can lie
    # up to half a clk_core period earlier. Nothing changes in that gap.
    if not 0.0 <= length - simulated < period_ns / 2:
        raise CheckError(f"{saif}: activity covers {simulated:.3f} ns, the {run} window {length:.3f} ns")
    return values[start], values[end], length


def load_figures(windows, powers, period_ns):
    """Full load, idle standard-cell power and the quarter load's subframe average, in W."""
    subframe_ns = SUBFRAME_CYCLES * period_ns
    quarter_ns = windows["quarter"][2]
    idle_total = powers["idle"]["Total"]
    return {
        "full": powers["workload"]["Total"],
        "idle_cells": idle_total - powers["idle"]["Macro"],
        "quarter": (powers["quarter"]["Total"] * quarter_ns + idle_total * max(subframe_ns - quarter_ns, 0.0)) / subframe_ns,
    }


def main():
    parser = argparse.ArgumentParser()
    for run in ("workload", "quarter", "idle"):
        parser.add_argument(f"--{run}-log", required=True)
        parser.add_argument(f"--{run}-saif", required=True)
        parser.add_argument(f"--{run}-power", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--idle-max-percent", type=float, required=True)
    parser.add_argument("--quarter-max-percent", type=float, required=True)
    args = parser.parse_args()

    try:
        windows = {}
        powers = {}
        for run in ("workload", "quarter", "idle"):
            windows[run] = window(run, getattr(args, f"{run}_log"), getattr(args, f"{run}_saif"), args.period_ns)
            powers[run] = report(getattr(args, f"{run}_power"))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    # Full load is the workload's subframe, which the quarter run must fit in
    subframe_ns = SUBFRAME_CYCLES * args.period_ns
    failures = []
    if abs(windows["workload"][2] - subframe_ns) > 0.01:
        failures.append(f"workload window {windows['workload'][2]:.3f} ns is not the {subframe_ns:.3f} ns subframe")
    quarter_ns = windows["quarter"][2]
    if quarter_ns > subframe_ns:
        failures.append(f"quarter window {quarter_ns:.3f} ns overruns the subframe")

    load = load_figures(windows, powers, args.period_ns)
    full, idle_cells, quarter = load["full"], load["idle_cells"], load["quarter"]

    print("Windows (ns)")
    for run, (start, end, length) in windows.items():
        print(f"  {run:<10} {start:14.3f} {end:14.3f} {length:14.3f}")
    print()
    print("Power by group (mW)")
    print(f"  {'group':<14} {'workload':>10} {'quarter':>10} {'idle':>10}")
    for group in GROUPS:
        row = " ".join(f"{powers[run][group] * 1e3:10.4f}" for run in ("workload", "quarter", "idle"))
        print(f"  {group:<14} {row}")
    print()
    print("Figures")
    print(f"  full load                          {full * 1e3:10.4f} mW")
    print(f"  idle, standard cells               {idle_cells * 1e3:10.4f} mW  {100 * idle_cells / full:6.2f} %")
    print(f"  quarter load, subframe average     {quarter * 1e3:10.4f} mW  {100 * quarter / full:6.2f} %")
    print()

    for failure in failures:
        print(f"FAIL  {failure}")
    checks = (
        ("idle standard-cell power", 100 * idle_cells / full, args.idle_max_percent),
        ("quarter-load power", 100 * quarter / full, args.quarter_max_percent),
    )
    for name, percent, limit in checks:
        verdict = "pass" if percent <= limit else "FAIL"
        print(f"{verdict}  {name} {percent:.2f} % of full load against at most {limit:g} %")
        if verdict == "FAIL":
            failures.append(name)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
