#!/usr/bin/env python3
# ---------------------------------------------------------------
# timing_excerpts.py: worst paths and exceptions of a sign-off run
# ---------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Title, mode, corner, report, sign-off figure of its worst slack
EXCERPTS = (
    ("Setup, func mode, slow corner", "func", "slow_1p08V_125C", "setup.rpt", "setup_slack_func_slow_1p08V_125C_ns"),
    ("Hold, func mode, fast corner", "func", "fast_1p32V_m40C", "hold.rpt", "hold_slack_func_fast_1p32V_m40C_ns"),
    ("Hold, shift mode, fast corner", "shift", "fast_1p32V_m40C", "hold.rpt", "hold_slack_shift_fast_1p32V_m40C_ns"),
)
MODES = ("func", "shift")
AUDIT_CORNER = "slow_1p08V_125C"
SUMMARY_PATHS = 5
REPEATER_RUN = 3

UNITS = (
    (r"^lanes\[(\d+)\]\.", "lane {0}"),
    (r"^u_inner_product\.", "inner-product unit"),
    (r"^u_step_size\.", "step-size unit"),
    (r"^u_vector_update\.", "vector update unit"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_ingress\.u_chip_fifo\.", "crossing FIFO"),
    (r"^u_ingress\.", "stream ingress"),
    (r"^u_egress\.", "stream egress"),
    (r"^(rxbuf\d|resp\d|vec_[xrpq]|chprod\d)\.", "{0} memory"),
    (r"^scan_lockup_", "scan lockup latch"),
)

ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*)$")
CELL = re.compile(r"^(\S+) \((\S+)\)$")

# A latch endpoint adds its time borrowing after the slack
BORROWING = re.compile(r"^(Time Borrowing Information|-+|[a-zA-Z][a-zA-Z_ ]*\S\s+-?\d+\.\d+)\s*$")


class Refused(Exception):
    pass


# ===============================================================
# Report parsing
# ===============================================================

class Row:
    def __init__(self, text):
        self.text = text
        match = ROW.match(text)
        if not match:
            raise ValueError(text)
        numbers = [float(value) for value in match.group(1).split()]
        self.edge = match.group(2)
        self.description = match.group(3).strip()
        self.fanout = self.cap = self.slew = self.delay = self.time = None
        if len(numbers) == 5:
            self.fanout, self.cap, self.slew, self.delay, self.time = numbers
        elif len(numbers) == 3:
            self.slew, self.delay, self.time = numbers
        elif len(numbers) == 2:
            self.delay, self.time = numbers
        elif len(numbers) == 1:
            self.time = numbers[0]
        else:
            raise ValueError(text)
        cell = CELL.match(self.description)
        self.pin, self.cell = (cell.group(1), cell.group(2)) if cell and self.edge else (None, None)

    @property
    def is_sink(self):
        return self.pin is not None and self.fanout is None

    @property
    def is_repeater(self):
        return self.cell is not None and self.fanout is not None and re.search(r"_(buf|inv)_\d+$", self.cell)


class Path:
    pass


def split_note(value):
    match = re.match(r"^(\S+)(?: \((.*)\))?$", value.strip())
    if not match:
        raise ValueError(value)
    return match.group(1), match.group(2) or ""


def parse_path(lines, path_file):
    path = Path()
    path.header = []
    at = 0

    def take(prefix):
        nonlocal at
        if at >= len(lines) or not lines[at].startswith(prefix):
            raise Refused(f"{path_file}: expected '{prefix}' in: {lines[at] if at < len(lines) else 'end of path'}")
        value = lines[at][len(prefix):]
        path.header.append(lines[at])
        at += 1
        if at < len(lines) and re.match(r"^\s+\(.*\)$", lines[at]):
            value += " " + lines[at].strip()
            path.header.append(lines[at])
            at += 1
        return value

    try:
        path.start, path.start_note = split_note(take("Startpoint: "))
        path.end, path.end_note = split_note(take("Endpoint: "))
    except ValueError as error:
        raise Refused(f"{path_file}: start or end not understood: {error}")
    path.group = take("Path Group: ").strip()
    path.type = take("Path Type: ").strip()
    if path.type not in ("max", "min"):
        raise Refused(f"{path_file}: path type {path.type} not understood")
    while at < len(lines) and not lines[at].strip():
        at += 1
    if at + 1 >= len(lines) or not lines[at].split()[:2] == ["Fanout", "Cap"] or not set(lines[at + 1]) <= {"-"}:
        raise Refused(f"{path_file}: no column header for the path to {path.end}")
    path.columns = lines[at:at + 2]
    at += 2

    sections = {"launch": [], "capture": [], "tail": []}
    section = "launch"
    for offset, line in enumerate(lines[at:], start=at + 1):
        if not line.strip():
            continue
        if set(line.strip()) <= {"-"}:
            section = "tail"
            sections[section].append(line)
            continue
        try:
            row = Row(line)
        except ValueError:
            raise Refused(f"{path_file}: line not understood in the path to {path.end}: {line}")
        if section == "tail":
            sections[section].append(line)
            if row.description.startswith("slack"):
                for rest in lines[offset:]:
                    if rest.strip() and not BORROWING.match(rest):
                        raise Refused(f"{path_file}: line not understood after the path to {path.end}: {rest}")
                    if rest.strip():
                        sections[section].append(rest)
                break
            continue
        sections[section].append(row)
        if section == "launch" and row.description == "data arrival time":
            section = "capture"
        elif section == "capture" and row.description == "data required time":
            section = "tail"
    else:
        raise Refused(f"{path_file}: the path to {path.end} has no slack line")

    path.launch, path.capture, path.tail = sections["launch"], sections["capture"], sections["tail"]
    if not path.launch or path.launch[-1].description != "data arrival time":
        raise Refused(f"{path_file}: the path to {path.end} has no data arrival time")
    if not path.capture or path.capture[-1].description != "data required time":
        raise Refused(f"{path_file}: the path to {path.end} has no data required time")
    slack = next((match for match in (re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", line)
                                      for line in path.tail) if match), None)
    if not slack:
        raise Refused(f"{path_file}: no slack of the path to {path.end} understood")
    path.slack, path.status = float(slack.group(1)), slack.group(2)
    path.arrival = path.launch[-1].time
    path.required = path.capture[-1].time
    path.launch_clock = clock_of(path.start_note, path.launch)
    path.capture_clock = clock_of(path.end_note, path.capture)
    return path


def clock_of(note, rows):
    match = re.search(r"clocked by (\S+)\)?$", note) or re.search(r"clock (\S+)$", note)
    if match:
        return match.group(1)
    for row in rows:
        edge = re.match(r"^clock (\S+) \((rise|fall) edge\)$", row.description)
        if edge:
            return edge.group(1)
    return ""


def read_report(path_file):
    if not os.path.isfile(path_file):
        raise Refused(f"{path_file} is missing")
    with open(path_file) as source:
        lines = source.read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise Refused(f"{path_file} holds no path")

    # Outside the paths only the timer's own messages may stand
    for line in lines[:starts[0]]:
        if line.strip() and not re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            raise Refused(f"{path_file}: line not understood ahead of the first path: {line}")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        paths.append(parse_path(lines[first:last], path_file))
    return paths


# ===============================================================
# What limits a path
# ===============================================================

def unit(name, article=False):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            label = label.format(*match.groups())
            return f"the {label}" if article and not label.startswith("lane") else label
    return "top-level logic"


def span(path):
    start, end = unit(path.start, True), unit(path.end, True)
    return f"within {start}" if start == end else f"from {start} to {end}"


def clock_split(rows):
    """Rows of the clock network up to its sink pin, and the rest."""
    sink = next((index for index, row in enumerate(rows) if row.is_sink), None)
    if sink is None or sink == len(rows) - 2:
        return [], rows
    return rows[:sink + 1], rows[sink + 1:]


def limiter(path):
    launch_clock_rows, data = clock_split(path.launch)
    capture_clock_rows, checks = clock_split(path.capture)
    cells = [row for row in data if row.cell and row.fanout is not None]
    repeaters = sum(1 for row in cells if row.is_repeater)
    launch_at = launch_clock_rows[-1].time if launch_clock_rows else None
    capture_at = capture_clock_rows[-1].time if capture_clock_rows else None
    library = next((row for row in checks if row.description.startswith("library ")), None)
    bound = next((row for row in checks if row.description in ("max_delay", "min_delay")), None)
    external = next((row for row in data if row.description.endswith("external delay")), None)
    setup = path.type == "max"

    if path.group == "asynchronous":
        check = "recovery" if setup else "removal"
        return (f"Reset release from {literal(path.start)} ({unit(path.start)}) to the {check} check of {literal(path.end)} "
                f"({unit(path.end)}), through {len(cells)} cells, {repeaters} of them repeaters.")

    if "input port" in path.start_note:
        if external is None:
            raise Refused(f"the path from {literal(path.start)} has no input external delay")
        if "clocked by" not in path.start_note:
            limit = f"bounded by {bound.description} {bound.time:.3f} ns" if bound else "with no clock"
            return f"Unclocked input {literal(path.start)}, {limit}, through {len(cells)} cells, {repeaters} of them repeaters."
        reference = f", counted from the {path.launch_clock} clock at {literal(launch_clock_rows[-1].pin)} ({launch_at:.3f} ns)" \
            if launch_clock_rows else ""
        capture = f", captured at {capture_at:.3f} ns" if capture_at is not None else ""
        return (f"Input port budget of {literal(path.start)}: {external.delay:.3f} ns of external delay{reference}"
                f"{capture}, then {len(cells)} cells.")

    if "output port" in path.end_note:
        external = next((row for row in checks if row.description.endswith("external delay")), None)
        budget = f"{-external.delay:.3f}" if external else "?"
        return f"Output port budget of {literal(path.end)}: {budget} ns of external delay, after {len(cells)} cells."

    if path.launch_clock and path.capture_clock and path.launch_clock != path.capture_clock:
        limit = f"bounded by {bound.description} {bound.time:.3f} ns" if bound else \
            "timed as one clock with both in phase"
        return f"Crossing from {path.launch_clock} to {path.capture_clock} {span(path)}, {limit}."

    first = data[0] if data else None
    if first is not None and first.cell and first.cell.startswith("RM_IHPSG13"):
        return (f"SRAM read of {literal(path.start)}: {first.delay:.3f} ns from clock to {first.pin.split('/')[-1]}, "
                f"then {len(cells) - 1} cells to {literal(path.end)} ({unit(path.end)}).")

    end_cell = data[-2] if len(data) >= 2 else None
    if end_cell is not None and end_cell.cell and end_cell.cell.startswith("RM_IHPSG13"):
        lead = f", its clock {launch_at - capture_at:.3f} ns ahead of the launching register's" \
            if launch_at is not None and capture_at is not None else ""
        check = f" against a {library.description} of {abs(library.delay):.3f} ns" if library else ""
        return f"SRAM input {literal(end_cell.pin)}{check}{lead}, after {len(cells)} cells from {literal(path.start)}."

    skew = ""
    if launch_at is not None and capture_at is not None and path.capture[0].time is not None:
        lead = capture_at - path.capture[0].time - launch_at
        skew = f"the capture clock {abs(lead):.3f} ns {'later' if lead >= 0 else 'earlier'} than the launch clock"
    if setup:
        logic = [row for row in cells[1:]] if cells else []
        worst = max(logic, key=lambda row: row.delay) if logic else None
        xors = sum(1 for row in logic if re.search(r"_x(n)?or\d", row.cell))
        stage = (f" The largest stage is {literal(worst.pin)} ({worst.cell}, fanout {worst.fanout:.0f}, {worst.cap:.1f} fF, "
                 f"slew {worst.slew:.3f} ns) at {worst.delay:.3f} ns.") if worst else ""
        return (f"Logic {span(path)}: {len(logic)} cells after the clock-to-output, {xors} of them XOR or XNOR, "
                f"{repeaters} repeaters, {skew}.{stage}")
    hold = f" and a {library.description} of {library.delay:.3f} ns" if library else ""
    cells = f"{len(cells) - 1} cells" if len(cells) > 1 else "no cell"
    return f"Short path {span(path)}: {cells} after the clock-to-output, {skew}{hold}."


# ===============================================================
# Excerpts
# ===============================================================

def essential(path):
    """The worst path, with clock trees and runs of repeaters folded."""
    out = list(path.header) + [""] + list(path.columns)

    def fold_clock(rows):
        network, rest = clock_split(rows)
        if not network:
            return [row.text for row in rows]
        kept = [row.text for row in network if row.description.startswith("clock ") and row.pin is None]
        tree = [row for row in network if row.pin is not None and not row.is_sink]
        if tree:
            before = network[len(kept) - 1].time if kept else 0.0
            kept.append(f"{'':26}{tree[-1].time - before:10.4f}{tree[-1].time:10.4f}   "
                        f"clock network, {len(tree)} stages folded")
        kept.append(network[-1].text)
        return kept + fold_repeaters(rest)

    out += fold_clock(path.launch)
    out.append("")
    out += fold_clock(path.capture)
    out += path.tail
    return out


def fold_repeaters(rows):
    out = []
    run = []

    def flush():
        if len(run) >= REPEATER_RUN:
            delay = run[-1].time - run[0].time + run[0].delay
            out.append(f"{'':26}{delay:10.4f}{run[-1].time:10.4f}   {len(run)} repeaters folded")
        else:
            out.extend(row.text for row in run)
        run.clear()

    for row in rows:
        if row.is_repeater:
            run.append(row)
            continue
        flush()
        out.append(row.text)
    flush()
    return out


def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def excerpt(run, title, mode, corner, report, figure, figures):
    paths = read_report(os.path.join(run, "timing", mode, corner, report))
    if figure not in figures:
        raise Refused(f"report.json has no figure {figure}")
    ranked = sorted(paths, key=lambda path: path.slack)
    chosen = ranked[:SUMMARY_PATHS]
    for group in dict.fromkeys(path.group for path in paths):
        worst = min((path for path in paths if path.group == group), key=lambda path: path.slack)
        if worst not in chosen:
            chosen.append(worst)
    chosen.sort(key=lambda path: path.slack)

    rows = []
    for path in chosen:
        clocks = f"{path.launch_clock or 'none'} to {path.capture_clock or 'none'}"
        rows.append((f"{path.slack:.3f}", f"{path.arrival:.3f}", clocks, path.group,
                     literal(path.start), literal(path.end)))
    worst = ranked[0]
    text = [title, "-" * len(title), "",
            f"From ``timing/{mode}/{corner}/{report}``, {len(paths)} paths over "
            f"{len({path.group for path in paths})} path groups. Sign-off's figure {figure} is {figures[figure]:.4f} ns.",
            "The worst path of each group and the worst five over all are listed in the following table.", ""]
    text += table(("Slack (ns)", "Arrival (ns)", "Clocks", "Group", "Startpoint", "Endpoint"), rows)
    text += ["", f"Worst path. {limiter(worst)}", "", "::", ""]
    text += ["    " + line if line else "" for line in essential(worst)]
    text.append("")
    return text


# ===============================================================
# Exceptions
# ===============================================================

def sdc_line(site):
    match = re.match(r"^(.*):(\d+)$", site)
    if not match:
        raise Refused(f"exception site {site} not understood")
    file, number = match.group(1), int(match.group(2))
    marker = file.find("constraints/")
    local = file[marker:] if marker >= 0 else file
    if not os.path.isfile(local):
        raise Refused(f"{local} of exception site {site} is missing")
    with open(local) as source:
        lines = source.read().splitlines()
    if number > len(lines):
        raise Refused(f"{local} has no line {number}")
    return local, number, lines[number - 1].strip()


def exceptions(run, checks, figures):
    calls = {}
    covers = {}
    for mode in MODES:
        folder = os.path.join(run, "timing", mode, AUDIT_CORNER)
        for name, kind in (("sta.tsv", "call"), ("audit.tsv", "covers")):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                raise Refused(f"{path} is missing")
            found = 0
            with open(path) as source:
                for line in source:
                    if not line.startswith(kind + "\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if kind == "call" and fields[1] != "create_clock":
                        calls.setdefault(fields[2], set()).add(mode)
                    elif kind == "covers":
                        if len(fields) != 4 or not fields[3].isdigit():
                            raise Refused(f"{path}: covers line not understood: {line.strip()}")
                        covers.setdefault(fields[2], {})[mode] = int(fields[3])
                    found += 1
            if kind == "call" and not found:
                raise Refused(f"{path} names no constraint call")
            if kind == "covers" and not found:
                raise Refused(f"{path} has no covers line")

    for name in ("exceptions", "excepted_endpoints"):
        if name not in figures:
            raise Refused(f"report.json has no figure {name}")
    if "exceptions" not in checks:
        raise Refused("report.json has no check exceptions")
    unknown = set(covers) - set(calls)
    if unknown:
        raise Refused(f"covers lines at sites without a call: {' '.join(sorted(unknown))}")
    if len(calls) != figures["exceptions"]:
        raise Refused(f"{len(calls)} exception sites read, sign-off counts {figures['exceptions']:.0f}")
    total = sum(sum(modes.values()) for modes in covers.values())
    if total != figures["excepted_endpoints"]:
        raise Refused(f"{total} excepted endpoints read, sign-off counts {figures['excepted_endpoints']:.0f}")

    rows = []
    for site in sorted(calls, key=lambda site: sdc_line(site)[:2]):
        local, number, written = sdc_line(site)
        counted = covers.get(site, {})
        endpoints = ", ".join(f"{mode} {counted[mode]:,}" for mode in MODES if mode in counted) or "none"
        rows.append((f"{os.path.basename(local)}:{number}", ", ".join(mode for mode in MODES if mode in calls[site]),
                     endpoints, literal(written)))
    title = "Exceptions"
    text = [title, "-" * len(title), "",
            f"From the constraint calls in ``timing/MODE/{AUDIT_CORNER}/sta.tsv`` and the endpoint counts in "
            f"``audit.tsv`` of both modes.",
            f"The {len(calls)} exception sites cover {total:,} endpoints, as sign-off counts them "
            f"(figures exceptions and excepted_endpoints).", ""]
    text += table(("Site", "Modes", "Endpoints", "As written"), rows)
    text.append("")
    return text


# ===============================================================
# Fragment
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/signoff/cgjd", help="sign-off output folder")
    parser.add_argument("--rst", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--target", default="make timing-record")
    args = parser.parse_args()

    try:
        report = os.path.join(args.out, "report.json")
        if not os.path.isfile(report):
            raise Refused(f"{report} is missing")
        with open(report) as source:
            summary = json.load(source)
        figures = summary.get("figures")
        checks = summary.get("checks")
        if not figures or not checks:
            raise Refused(f"{report} has no figures or no checks")
        layouts = [f"{name} {digest[:12]}" for name, digest in summary.get("inputs", {}).items()
                   if name.endswith("final.def")]
        if not layouts:
            raise Refused(f"{report} names no final.def among its inputs")

        text = [f".. Generated by {args.target} from {args.out}", "",
                f"Sign-off run {args.out}, verdict {summary.get('verdict')}, layout {', '.join(layouts)} (SHA-256).", ""]
        for title, mode, corner, name, figure in EXCERPTS:
            text += excerpt(args.out, title, mode, corner, name, figure, figures)
        text += exceptions(args.out, checks, figures)
    except Refused as reason:
        print(f"FAIL  {reason}")
        return 1

    with open(args.rst + ".new", "w") as out:
        out.write("\n".join(text) + "\n")
    os.replace(args.rst + ".new", args.rst)
    print(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
