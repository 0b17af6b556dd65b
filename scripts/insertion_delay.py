#!/usr/bin/env python3
# ---------------------------------------------------------------
# insertion_delay.py: insertion delay by clock, corner and sink
# ---------------------------------------------------------------

import argparse
import hashlib
import json
import os
import statistics
import sys

CLOCKS = ("clk_core", "clk_chip")
KINDS = ("register", "sram")
HEADER = ["pin", "clock", "kind", "early_ns", "late_ns"]


class Refused(Exception):
    pass


def read_arrivals(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    with open(path) as lines:
        rows = lines.read().splitlines()
    if not rows or rows[0].split("\t") != HEADER:
        raise Refused(f"{path} does not start with the arrival header")

    # Every line must parse, so that a cut or changed report fails
    sinks = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        try:
            pin, clock, kind = fields[0], fields[1], fields[2]
            early, late = float(fields[3]), float(fields[4])
        except (IndexError, ValueError):
            raise Refused(f"{path} line {number} not understood: {row}")
        if len(fields) != 5 or clock not in CLOCKS or kind not in KINDS or early > late or pin in sinks:
            raise Refused(f"{path} line {number} not understood: {row}")
        sinks[pin] = (clock, kind, early, late)
    if not sinks:
        raise Refused(f"{path} holds no sink")
    return sinks


def summarize(sinks):
    groups = {}
    for pin, (clock, kind, early, late) in sinks.items():
        groups.setdefault((clock, kind), []).append((early, late, pin))
    summary = {}
    for key, values in groups.items():
        middles = [(early + late) / 2 for early, late, pin in values]
        summary[key] = {
            "count": len(values),
            "smallest": min(middles),
            "mean": statistics.fmean(middles),
            "largest": max(middles),
            "earliest": min(early for early, late, pin in values),
            "latest": max(late for early, late, pin in values),
            "latest_pin": max(values, key=lambda value: value[1])[2],
        }
    return summary


# The parasitics come from the sign-off run, so it must have read this
# very layout.
def check_layout(path, inputs, report):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    read = {name: value for name, value in inputs.items() if name.endswith(".def")}
    if not read:
        raise Refused(f"{report} names no DEF among its inputs")
    if digest.hexdigest() not in read.values():
        raise Refused(f"{path} is not the layout that {report} read ({', '.join(read)})")


def read_flow_report(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    with open(path) as lines:
        rows = lines.read().splitlines()
    if not rows or rows[0].split() != ["pin", "clock", "kind", "slow", "fast"]:
        raise Refused(f"{path} does not start with the arrival header")
    largest = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split()
        try:
            slow = float(fields[3])
        except (IndexError, ValueError):
            raise Refused(f"{path} line {number} not understood: {row}")
        if len(fields) != 5 or fields[1] not in CLOCKS:
            raise Refused(f"{path} line {number} not understood: {row}")
        largest[fields[1]] = max(largest.get(fields[1], slow), slow)
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="one arrival table a corner, named CORNER.tsv")
    parser.add_argument("--corners", default="slow_1p08V_125C fast_1p32V_m40C")
    parser.add_argument("--signoff", help="report.json of the sign-off run whose parasitics were read")
    parser.add_argument("--layout-def", help="DEF of the layout timed, which the sign-off run must have read")
    parser.add_argument("--flow-report", help="the flow's own arrival report, read by make clock-tree")
    parser.add_argument("--rst", help="reStructuredText fragment to write")
    parser.add_argument("--target", default="make insertion-delay")
    args = parser.parse_args()

    try:
        tables = {}
        for path in args.arrivals:
            tables[os.path.basename(path).removesuffix(".tsv")] = read_arrivals(path)
        corners = args.corners.split()
        missing = [corner for corner in corners if corner not in tables]
        if missing:
            raise Refused(f"no arrival table of {' '.join(missing)}")

        first = tables[corners[0]]
        for corner in corners[1:]:
            if tables[corner].keys() != first.keys():
                raise Refused(f"{corner} and {corners[0]} do not list the same sinks")

        summaries = {corner: summarize(tables[corner]) for corner in corners}
        for corner, summary in summaries.items():
            for key in (("clk_core", "register"), ("clk_core", "sram"), ("clk_chip", "register")):
                if key not in summary:
                    raise Refused(f"{corner}: no {key[1]} clock pin of {key[0]}")

        signoff = None
        if args.layout_def and not args.signoff:
            raise Refused("--layout-def needs --signoff, whose inputs name the layout")
        if args.signoff:
            if not os.path.isfile(args.signoff):
                raise Refused(f"{args.signoff} is missing")
            with open(args.signoff) as source:
                summary = json.load(source)
            figures = summary.get("figures", {})
            if args.layout_def:
                check_layout(args.layout_def, summary.get("inputs", {}), args.signoff)
            signoff = {}
            for corner in corners:
                for clock in CLOCKS:
                    name = f"clock_arrival_{clock}_func_{corner}_ns"
                    if name not in figures:
                        raise Refused(f"{args.signoff} has no figure {name}")
                    signoff[corner, clock] = (name, figures[name])

        flow = read_flow_report(args.flow_report) if args.flow_report else None
    except Refused as reason:
        print(f"FAIL  {reason}")
        return 1

    # Plain table
    print(f"{'clock':9} {'sinks':9} {'count':>6} {'corner':16} {'min ns':>8} {'mean ns':>8} {'max ns':>8} "
          f"{'early ns':>9} {'late ns':>8}")
    rows = []
    for clock in CLOCKS:
        for kind in KINDS:
            for corner in corners:
                figures = summaries[corner].get((clock, kind))
                if figures is None:
                    continue
                rows.append((clock, kind, corner, figures))
                print(f"{clock:9} {kind:9} {figures['count']:6d} {corner:16} {figures['smallest']:8.3f} "
                      f"{figures['mean']:8.3f} {figures['largest']:8.3f} {figures['earliest']:9.3f} "
                      f"{figures['latest']:8.3f}")
    print("min, mean and max are taken midway between the early and late arrival of each pin")

    lines = []
    if signoff:
        for (corner, clock), (name, value) in signoff.items():
            mean = summaries[corner][clock, "register"]["mean"]
            line = f"sign-off {name} {value:.4f} ns, register mean here {mean:.4f} ns"
            print(line)
            lines.append(line)
    if flow:
        slow = corners[0]
        for clock in CLOCKS:
            latest = max(figures["latest"] for (name, kind), figures in summaries[slow].items() if name == clock)
            line = (f"flow report, largest late arrival of {clock} {flow[clock]:.3f} ns, "
                    f"here on the sign-off parasitics {latest:.3f} ns")
            print(line)
            lines.append(line)

    if args.rst:
        sources = list(args.arrivals)
        if args.signoff:
            sources.append(f"parasitics of the run of {args.signoff}")
        if args.layout_def:
            sources.append(f"layout {args.layout_def}")
        write_rst(args.rst, args.target, sources, rows, lines)
    return 0


def write_rst(path, target, sources, rows, lines):
    header = ("Clock", "Sinks", "Count", "Corner", "Smallest (ns)", "Mean (ns)", "Largest (ns)",
              "Earliest (ns)", "Latest (ns)")
    cells = [header]
    for clock, kind, corner, figures in rows:
        cells.append((clock, "SRAM" if kind == "sram" else "register", f"{figures['count']:,}", corner,
                      f"{figures['smallest']:.3f}", f"{figures['mean']:.3f}", f"{figures['largest']:.3f}",
                      f"{figures['earliest']:.3f}", f"{figures['latest']:.3f}"))
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    text = [f".. Generated by {target} from {', '.join(sources)}", "",
            "The insertion delay of each clock is given in the following table. Smallest, mean and largest",
            "are taken midway between the early and late arrival of the rising edge at each pin. Earliest",
            "is the smallest early arrival and latest the largest late one.", "",
            rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text += [rule, ""]
    if lines:
        text += ["The same figures beside those of other runs::", ""]
        text += ["    " + line for line in lines]
        text.append("")
    with open(path + ".new", "w") as out:
        out.write("\n".join(text))
    os.replace(path + ".new", path)


if __name__ == "__main__":
    sys.exit(main())
