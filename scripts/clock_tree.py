#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_tree.py: insertion delay and skew at the slow corner
# ---------------------------------------------------------------

import argparse
import sys

CLOCKS = ("clk_core", "clk_chip")
KINDS = ("register", "sram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="arrival report of the final stage")
    parser.add_argument("--max-ns", type=float, required=True)
    args = parser.parse_args()

    with open(args.report) as lines:
        rows = lines.read().splitlines()
    if not rows or rows[0].split() != ["pin", "clock", "kind", "slow", "fast"]:
        print(f"FAIL  {args.report} does not start with the arrival header")
        return 1

    # Every line must parse, so that a cut or changed report fails
    arrivals = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split()
        if len(fields) != 5 or fields[1] not in CLOCKS or fields[2] not in KINDS:
            print(f"FAIL  line {number} not understood: {row}")
            return 1
        try:
            slow = float(fields[3])
            float(fields[4])
        except ValueError:
            print(f"FAIL  line {number} not understood: {row}")
            return 1
        arrivals.setdefault(fields[1], []).append((slow, fields[2], fields[0]))

    missing = [clock for clock in CLOCKS if clock not in arrivals]
    if missing:
        print(f"FAIL  no sink of {' '.join(missing)} in the report")
        return 1

    print(f"{'clock':10} {'sinks':>7} {'sram':>5} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
    failed = False
    for clock in CLOCKS:
        sinks = arrivals[clock]
        slows = [slow for slow, kind, pin in sinks]
        registers = [slow for slow, kind, pin in sinks if kind == "register"]
        srams = len(sinks) - len(registers)
        skew = max(registers) - min(registers)
        print(f"{clock:10} {len(sinks):7d} {srams:5d} {min(slows):8.3f} {sum(slows) / len(slows):8.3f} "
              f"{max(slows):8.3f} {skew:8.3f}")
        worst, kind, pin = max(sinks)
        if worst > args.max_ns:
            failed = True
            print(f"FAIL  {clock} insertion {worst:.3f} ns at {pin} ({kind}) against at most {args.max_ns:.3f} ns")
        else:
            print(f"pass  {clock} insertion at most {worst:.3f} ns against at most {args.max_ns:.3f} ns")
    print("skew is the spread of the registers' slow arrivals")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
