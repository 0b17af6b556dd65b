#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_report.py: power reports by group and unit, glitch share
# ---------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import netlist
import power_check
from unit_cells import unit_of

RUNS = ("workload", "quarter", "idle")
TITLES = {
    "workload": "full load (workload run, six fields in the 5 ms subframe)",
    "quarter": "quarter load (quarter run, four active codes)",
    "idle": "idle (idle run)",
}
GROUPS = (
    ("Sequential", "sequential"),
    ("Combinational", "combinational"),
    ("Clock", "clock network"),
    ("Macro", "SRAM macros"),
)
COMPONENTS = ("internal", "switching", "leakage", "total")
TOP_LEVEL = "(top level)"


class ReportError(Exception):
    pass


# ===============================================================
# Inputs
# ===============================================================

def read_groups(path):
    """Power by group and component, in W, from the analysis's JSON report."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    groups = {}
    for group in [name for name, _ in GROUPS] + ["Pad", "Total"]:
        entry = data.get(group)
        if not isinstance(entry, dict):
            raise ReportError(f"{path}: no {group} power")
        for component in COMPONENTS:
            if not isinstance(entry.get(component), (int, float)):
                raise ReportError(f"{path}: no {component} power of group {group}")
        groups[group] = {component: float(entry[component]) for component in COMPONENTS}
    if groups["Pad"]["total"] != 0.0:
        raise ReportError(f"{path}: pad power in a block without pads")
    for component in COMPONENTS:
        listed = sum(groups[name][component] for name, _ in GROUPS)
        if abs(listed - groups["Total"][component]) > 1e-4 * max(groups["Total"]["total"], 1e-12):
            raise ReportError(f"{path}: {component} power of the groups does not add up to the total")
    return groups


def read_cells(path):
    """Power of every cell, in W, from the analysis's per-instance JSON report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    # The analysis writes names with the timer's escapes, such as \[, which
    # JSON does not allow. They are doubled before parsing and removed after.
    text = re.sub(r'\\([^"\\/bfnrtu])', r"\\\\\1", text)
    try:
        entries = json.loads(text)
    except ValueError as error:
        raise ReportError(f"{path}: {error}")
    if not isinstance(entries, list) or not entries:
        raise ReportError(f"{path}: no cells")
    cells = {}
    for number, entry in enumerate(entries):
        if not isinstance(entry, dict) or not isinstance(entry.get("name"), str):
            raise ReportError(f"{path}: entry {number} has no name")
        for component in COMPONENTS:
            if not isinstance(entry.get(component), (int, float)):
                raise ReportError(f"{path}: entry {number} ({entry['name']}) has no {component} power")
        name = re.sub(r"\\(.)", r"\1", entry["name"])
        if name in cells:
            raise ReportError(f"{path}: cell {name} is listed twice")
        cells[name] = tuple(float(entry[component]) for component in COMPONENTS)
    return cells


def read_analysis(path):
    """Annotation counts from the analysis's log."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    patterns = {
        "pins": r"^saif\s+(\d+)$",
        "unannotated": r"^unannotated\s+(\d+)$",
        "drivers_unannotated": r"^Found (\d+) unannotated drivers\.$",
        "drivers_partial": r"^Found (\d+) partially unannotated drivers\.$",
        "activity_on_nets": r"^pins without activity on a net (\d+)$",
        "parasitics_on_nets": r"^drivers without parasitics on a net (\d+)$",
    }
    counts = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, flags=re.M)
        if not match:
            raise ReportError(f"{path}: no line matching {pattern}")
        counts[key] = int(match.group(1))
    # Open outputs, which an ECO leaves, are in the raw counts only
    if counts["activity_on_nets"] or counts["parasitics_on_nets"] or counts["drivers_partial"]:
        raise ReportError(f"{path}: pins without activity or drivers without parasitics")
    return counts


def bus_directions(paths):
    """Directions of bus pins, which the Liberty reader leaves out."""
    directions = {}
    for path in paths:
        cell = bus = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, bus = match.group(1), None
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    bus = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and bus:
                    directions[(cell, bus)] = match.group(1)
                    bus = None
    return directions


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ===============================================================
# Units
# ===============================================================

class Units:
    """Unit of every cell of a flat netlist.

    A cell is in the unit that its name starts with. A cell without a unit
    in its name that has one input and one output, such as a buffer added
    by repair or a clock buffer below a unit's clock gate, is credited to
    the unit that drives it, through any chain of such cells. One driven
    from a port stays at the top level, as do all other cells.
    """

    def __init__(self, netlist_path, liberty_paths):
        try:
            self.design = netlist.read_netlist(netlist_path)
        except (OSError, netlist.ParseError) as error:
            raise ReportError(f"{netlist_path}: {error}")
        try:
            library = netlist.read_liberty(liberty_paths)
            buses = bus_directions(liberty_paths)
        except (OSError, ValueError) as error:
            raise ReportError(str(error))

        def direction(cell, pin):
            if cell not in library:
                raise ReportError(f"{netlist_path}: no Liberty view of cell {cell}")
            if pin in library[cell].pins:
                return library[cell].pins[pin]
            return buses.get((cell, pin.split("[")[0]), "")

        self.driver = {}
        inputs = {}
        self.connected = set()
        for name, (cell, pins) in self.design.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                self.connected.add(name)
                kind = direction(cell, pin)
                if kind == "output":
                    self.driver[net] = name
                elif kind == "input":
                    inputs.setdefault(name, []).append(net)
                elif kind != "inout":
                    raise ReportError(f"{netlist_path}: pin {pin} of cell {cell} has no direction")
        self.single_input = {name: nets[0] for name, nets in inputs.items()
                             if len(nets) == 1 and len(library[self.design.instances[name][0]].outputs()) == 1}

        self.unit = {}
        self.credited = set()
        for name in self.design.instances:
            self.unit[name] = self.trace(name)

    def trace(self, name):
        seen = set()
        current = name
        while True:
            unit = unit_of(current)
            if unit != TOP_LEVEL:
                if current != name:
                    self.credited.add(name)
                return unit
            if current in seen or current not in self.single_input:
                return TOP_LEVEL
            seen.add(current)
            source = self.driver.get(self.single_input[current])
            if source is None:
                return TOP_LEVEL
            current = source


def unit_power(units, cells, path):
    """Power and cell count of each unit, in W."""
    names = set(units.design.instances)
    missing = sorted(names - set(cells))
    extra = sorted(set(cells) - names)
    if missing or extra:
        sample = (missing or extra)[:3]
        raise ReportError(f"{path}: {len(missing)} cells of the netlist without power, "
                          f"{len(extra)} cells not in the netlist (such as {', '.join(sample)})")
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in cells.items():
        row = table[units.unit[name]]
        if name in units.connected:
            row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value
    return dict(table)


def check_sum(table, groups, path):
    """Difference of the cells' sum from the analysis's total, as a fraction."""
    total = sum(row[4] for row in table.values())
    difference = (total - groups["Total"]["total"]) / max(groups["Total"]["total"], 1e-12)
    if abs(difference) > 1e-3:
        raise ReportError(f"{path}: cells add up to {total * 1e3:.4f} mW against a total of "
                          f"{groups['Total']['total'] * 1e3:.4f} mW")
    return difference


# ===============================================================
# Text
# ===============================================================

def heading(lines, text, rule="-"):
    lines.append(text)
    lines.append(rule * len(text))


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def unit_table(lines, table, total):
    heading(lines, "Power by unit (mW)")
    lines.append(f"  {'unit':<18}{'cells':>8}" + "".join(f"{name:>12}" for name in COMPONENTS) + f"{'share':>10}")
    for unit, row in sorted(table.items(), key=lambda item: -item[1][4]):
        values = "".join(f"{milliwatts(value):>12}" for value in row[1:])
        lines.append(f"  {unit:<18}{row[0]:>8,}{values}{share(row[4], total):>9.1f}%")
    cells = sum(row[0] for row in table.values())
    values = "".join(f"{milliwatts(sum(row[index] for row in table.values())):>12}" for index in range(1, 5))
    lines.append(f"  {'total':<18}{cells:>8,}{values}{100.0:>9.1f}%")


# ===============================================================
# Reports of the three runs
# ===============================================================

def run_inputs(args, run):
    return {key: getattr(args, f"{run}_{key}") for key in ("log", "saif", "power", "cells", "analysis")}


def write_report(args):
    runs = {run: run_inputs(args, run) for run in RUNS}
    windows, groups, totals = {}, {}, {}
    for run, files in runs.items():
        try:
            windows[run] = power_check.window(run, files["log"], files["saif"], args.period_ns)
        except (power_check.CheckError, OSError, ValueError) as error:
            raise ReportError(str(error))
        groups[run] = read_groups(files["power"])
        totals[run] = {name: values["total"] for name, values in groups[run].items()}
    load = power_check.load_figures(windows, totals, args.period_ns)

    run = args.report
    files = runs[run]
    analysis = read_analysis(files["analysis"])
    units = Units(args.netlist, args.liberty)
    cells = read_cells(files["cells"])
    table = unit_power(units, cells, files["cells"])
    difference = check_sum(table, groups[run], files["cells"])
    power = groups[run]
    total = power["Total"]["total"]
    start, end, length = windows[run]

    lines = []
    heading(lines, f"Power of the cgjd block: {TITLES[run]}", "=")
    lines.append("")
    parasitics = ("extracted from the routed DEF with the platform's RC rules" if args.parasitics != "placement"
                  else "estimated from placement")
    cycles = length / args.period_ns
    facts = (
        ("netlist", f"{args.netlist} (SHA-256 {file_digest(args.netlist)[:16]})"),
        ("testbench", f"{files['log']}, BENCH PASS"),
        ("window", f"{start:,.3f} ns to {end:,.3f} ns, {length:,.3f} ns ({cycles:,.0f} clk_core cycles)"),
        ("activity", f"{files['saif']}, {analysis['pins']:,} pins annotated, {analysis['unannotated']} without"),
        ("parasitics", f"{parasitics}, {analysis['drivers_unannotated']} drivers without"),
        ("Liberty", "typical corner, 1.20 V, 25 C"),
    )
    for key, value in facts:
        lines.append(f"  {key:<12} {value}")
    for path in args.liberty:
        lines.append(f"  {'':<12} {path}")
    lines.append("")

    heading(lines, "Basis")
    lines.append("  The SRAM macro power rests on the kit's typical Liberty views, which give")
    lines.append("  one energy for each access and state of a macro, so it is an estimate.")
    lines.append("  The activity comes from a simulation without cell delays, so glitch power")
    lines.append("  is absent from every figure.")
    lines.append("")

    heading(lines, "Power by group (mW)")
    header = f"  {'group':<16}" + "".join(f"{name:>12}" for name in COMPONENTS) + f"{'share':>10}"
    lines.append(header)
    for key, label in GROUPS + (("Total", "total"),):
        values = "".join(f"{milliwatts(power[key][name]):>12}" for name in COMPONENTS)
        lines.append(f"  {label:<16}{values}{share(power[key]['total'], total):>9.1f}%")
    lines.append("")

    unit_table(lines, table, total)
    credited = sum(cells[name][3] for name in units.credited)
    lines.append("")
    lines.append("  A cell is in the unit that its name starts with. A cell without a unit in")
    lines.append("  its name that has one input and one output (a buffer, inverter, delay or")
    lines.append("  clock buffer) is credited to the unit that drives it, through any chain of")
    lines.append(f"  such cells: {len(units.credited):,} cells and {milliwatts(credited)} mW here.")
    lines.append("  The top level keeps the clock trunk, the port buffers, the scan enable")
    lines.append("  tree, the top-level logic and the buffers that these drive. Only cells")
    lines.append("  with a connection are counted, so fill cells are not. The cells add up")
    lines.append(f"  to {100 * difference:+.3f} % of the total by group, and the report fails beyond 0.1 %.")
    lines.append("")

    heading(lines, "Against full load")
    lines.append(f"  {'full load, workload window':<40}{milliwatts(load['full']):>10} mW  {100.0:>6.2f} %")
    lines.append(f"  {'idle, standard cells (SRAMs left out)':<40}{milliwatts(load['idle_cells']):>10} mW"
                 f"  {share(load['idle_cells'], load['full']):>6.2f} %")
    lines.append(f"  {'quarter load, subframe average':<40}{milliwatts(load['quarter']):>10} mW"
                 f"  {share(load['quarter'], load['full']):>6.2f} %")
    lines.append("")
    lines.append("  The quarter load's subframe average is the quarter window's energy with")
    lines.append("  idle power over the rest of the 665,000-cycle subframe.")
    return lines


# ===============================================================
# Glitch share
# ===============================================================

BENCH_FAIL = re.compile(r"BENCH FAIL: \S+: t=([0-9.]+) ns")
SUMMARY_KEYS = ("cells_matched", "cells_listed", "cells_not_found", "cells_mismatched", "parse_errors",
                "cells_fully_annotated", "cells_annotatable")


def read_log(path, from_ps):
    """Testbench failures before the window; one inside it fails the report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    early = []
    for line in text.splitlines():
        if "BENCH FAIL" not in line:
            continue
        match = BENCH_FAIL.search(line)
        if not match:
            raise ReportError(f"{path}: a testbench failure without its time: {line}")
        if float(match.group(1)) * 1000 >= from_ps:
            raise ReportError(f"{path}: a testbench failure inside the window: {line}")
        early.append(line.strip())
    return early


def read_summary(path, from_ps):
    """Annotation counts and timing check violations of the run with delays."""
    try:
        with open(path) as handle:
            rows = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    counts, violations = {}, []
    for number, row in enumerate(rows, 1):
        words = row.split(" ")
        if words[0] == "violation" and len(words) == 4 and words[1].isdigit():
            violations.append((int(words[1]), words[2], words[3]))
        elif words[0] in SUMMARY_KEYS and len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        else:
            raise ReportError(f"{path}:{number}: line not understood: {row[:60]}")
    missing = [key for key in SUMMARY_KEYS if key not in counts]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    if counts["cells_matched"] != counts["cells_listed"] or counts["cells_not_found"] or \
            counts["cells_mismatched"] or counts["parse_errors"]:
        raise ReportError(f"{path}: SDF cells not all annotated")
    inside = [row for row in violations if row[0] >= from_ps]
    first_stages = [row for row in inside if ".u_sync.first_stage" in row[1]]
    return counts, (len(violations), len(inside), len(first_stages), len({row[1] for row in inside}))


def activity_length(path):
    try:
        return power_check.duration_ns(path)
    except (power_check.CheckError, OSError) as error:
        raise ReportError(str(error))


def write_glitch(args):
    window_ns = (args.to_ps - args.from_ps) / 1000.0
    kinds = ("zero", "delays")
    inputs = {kind: run_inputs(args, kind) for kind in kinds}
    early, groups, tables, analyses = {}, {}, {}, {}
    units = Units(args.netlist, args.liberty)
    for kind in kinds:
        files = inputs[kind]
        simulated = activity_length(files["saif"])
        if not 0.0 <= window_ns - simulated < args.period_ns / 2:
            raise ReportError(f"{files['saif']}: activity covers {simulated:.3f} ns, the window {window_ns:.3f} ns")
        early[kind] = read_log(files["log"], args.from_ps)
        analyses[kind] = read_analysis(files["analysis"])
        groups[kind] = read_groups(files["power"])
        cells = read_cells(files["cells"])
        tables[kind] = unit_power(units, cells, files["cells"])
        check_sum(tables[kind], groups[kind], files["cells"])

    counts, (violations, inside, first_stages, instances) = read_summary(args.summary, args.from_ps)

    zero = {name: values["total"] for name, values in groups["zero"].items()}
    delays = {name: values["total"] for name, values in groups["delays"].items()}
    glitch = delays["Total"] - zero["Total"]
    cycles = window_ns / args.period_ns

    lines = []
    heading(lines, "Glitch power of the cgjd block: start of the full-load window", "=")
    lines.append("")
    facts = (
        ("netlist", f"{args.netlist} (SHA-256 {file_digest(args.netlist)[:16]})"),
        ("window", f"{args.from_ps / 1000:,.3f} ns to {args.to_ps / 1000:,.3f} ns, {window_ns:,.3f} ns "
                   f"({cycles:,.0f} clk_core cycles)"),
        ("delays", f"{args.sdf}, typical values"),
        ("annotation", f"{counts['cells_matched']:,} of {counts['cells_listed']:,} cells matched, "
                       f"{counts['cells_fully_annotated']:,} of {counts['cells_annotatable']:,} fully annotated"),
        ("activity", f"{analyses['zero']['pins']:,} and {analyses['delays']['pins']:,} pins annotated, none without"),
        ("Liberty", "typical corner, 1.20 V, 25 C"),
    )
    for key, value in facts:
        lines.append(f"  {key:<12} {value}")
    lines.append("")

    heading(lines, "Runs")
    lines.append("  Both runs simulate the same netlist and testbench over the same window.")
    lines.append("  The first has no delays, as the power reports do, and the second has the")
    lines.append("  routed delays on every cell and wire, with the simulator's own handling of")
    lines.append("  short pulses. Their difference is taken as glitch power.")
    lines.append(f"  Timing check violations with delays: {violations} in all, {inside} inside the window on")
    lines.append(f"  {instances} cells, {first_stages} of them on a synchronizer's first stage.")
    for kind in kinds:
        for line in early[kind]:
            lines.append(f"  Before the window ({kind}): {line}")
    lines.append("")

    heading(lines, "Power by group (mW)")
    header = f"  {'group':<16}{'no delays':>12}{'delays':>12}{'glitch':>12}{'change':>10}"
    lines.append(header)
    for key, label in GROUPS + (("Total", "total"),):
        difference = delays[key] - zero[key]
        lines.append(f"  {label:<16}{milliwatts(zero[key]):>12}{milliwatts(delays[key]):>12}"
                     f"{milliwatts(difference):>12}{share(difference, zero[key]):>9.1f}%")
    lines.append("")

    heading(lines, "Power by unit (mW)")
    lines.append(f"  {'unit':<18}{'no delays':>12}{'delays':>12}{'glitch':>12}{'change':>10}")
    names = sorted(set(tables["zero"]) | set(tables["delays"]),
                   key=lambda unit: -(tables["delays"].get(unit, [0] * 5)[4] - tables["zero"].get(unit, [0] * 5)[4]))
    for unit in names:
        before = tables["zero"].get(unit, [0] * 5)[4]
        after = tables["delays"].get(unit, [0] * 5)[4]
        lines.append(f"  {unit:<18}{milliwatts(before):>12}{milliwatts(after):>12}"
                     f"{milliwatts(after - before):>12}{share(after - before, before):>9.1f}%")
    lines.append("")

    heading(lines, "Glitch share")
    lines.append(f"  {'glitch power in the window':<44}{milliwatts(glitch):>10} mW")
    lines.append(f"  {'share of the power with delays':<44}{share(glitch, delays['Total']):>10.2f} %")
    lines.append(f"  {'added to the power without delays':<44}{share(glitch, zero['Total']):>10.2f} %")
    lines.append("")

    # Full load holds several fields like the one measured, then idle cycles
    full = read_groups(args.workload_power)["Total"]["total"]
    fields = full_load_fields(args.workload_log)
    subframe_ns = power_check.SUBFRAME_CYCLES * args.period_ns
    estimate = glitch * fields * window_ns / subframe_ns
    heading(lines, "Estimate for full load")
    lines.append(f"  The full-load window holds {fields} fields. If each draws the glitch energy of")
    lines.append("  this window and the idle cycles after them draw none, glitches add")
    lines.append(f"  {milliwatts(estimate)} mW to the {milliwatts(full)} mW of full load without delays, which is")
    lines.append(f"  {share(estimate, full + estimate):.2f} % of full load with glitches.")
    return lines


def full_load_fields(path):
    """Fields of the workload run that end inside its full-load window."""
    try:
        values = power_check.figures(path)
        with open(path) as handle:
            text = handle.read()
    except (power_check.CheckError, OSError, ValueError) as error:
        raise ReportError(str(error))
    if "workload_end_ns" not in values:
        raise ReportError(f"{path}: no FIGURE workload_end_ns")
    ends = [float(end) for end in re.findall(r"^workload field \d+: .* last symbol at ([0-9.]+) ns$", text, flags=re.M)]
    fields = sum(1 for end in ends if end <= values["workload_end_ns"])
    if not fields:
        raise ReportError(f"{path}: no field ends inside the full-load window")
    return fields


# ===============================================================
# Command line
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=RUNS + ("glitch",), help="a run's report, or the glitch share")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--parasitics", required=True, help="the SPEF, or placement for wire estimates")
    for name in RUNS + ("zero", "delays"):
        for key in ("log", "saif", "power", "cells", "analysis"):
            parser.add_argument(f"--{name}-{key}")
    parser.add_argument("--from-ps", type=int, help="glitch window")
    parser.add_argument("--to-ps", type=int)
    parser.add_argument("--sdf")
    parser.add_argument("--summary", help="annotation and timing checks of the run with delays")
    args = parser.parse_args()

    if args.report == "glitch":
        names, extra = ("zero", "delays"), ("from_ps", "to_ps", "sdf", "summary", "workload_log", "workload_power")
    else:
        names, extra = RUNS, ()
    missing = [f"--{name}-{key}" for name in names for key in ("log", "saif", "power", "cells", "analysis")
               if getattr(args, f"{name}_{key}") is None]
    missing += ["--" + key.replace("_", "-") for key in extra if getattr(args, key) is None]
    if missing:
        parser.error(f"{args.report} needs {' '.join(missing)}")

    try:
        lines = write_glitch(args) if args.report == "glitch" else write_report(args)
    except ReportError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
