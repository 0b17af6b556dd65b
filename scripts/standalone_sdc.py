#!/usr/bin/env python3
# ---------------------------------------------------------------
# standalone_sdc.py: stand-alone SDC of one mode and corner
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"
BANNER_RULE = re.compile(r"^# -{20,}$")
SOURCE = re.compile(r"^source\s+(\S+)\s*$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(\S.*)$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|\{\*\}|^\s*source\s")


class Refused(Exception):
    pass


# ===============================================================
# Budgets file of flow/budgets.tcl
# ===============================================================

def read_budgets(path):
    references = {}
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "sdc" and len(words) == 2:
            continue
        if words[0] == "reference" and len(words) == 5:
            references[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "slack" and len(words) == 5:
            slacks[words[1]] = (words[2], slack_value(words[3]), slack_value(words[4]))
        else:
            raise Refused(f"{path}:{number}: unparsed line: {line}")
    return references, slacks


def slack_value(text):
    if text == "INF":
        return float("inf")
    return float(text)


# ===============================================================
# SDC
# ===============================================================

def logical_lines(path):
    """Lines of an SDC with backslash continuations joined."""
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        raise Refused(f"{path}: file ends inside a continued line")


def without_banner(lines):
    """Drops a file's ruled banner, the first three lines, if it has one."""
    if len(lines) >= 3 and BANNER_RULE.match(lines[0]) and BANNER_RULE.match(lines[2]):
        lines = lines[3:]
        while lines and not lines[0].strip():
            lines = lines[1:]
    return lines


def resolve(path, root, references, drivers, state):
    out = []
    for line in without_banner(list(logical_lines(path))):
        text = line.strip()

        source = SOURCE.match(text)
        if source:
            target = source.group(1)
            if target == HELPER:
                state["helper"] = True
                out.append("# Here they are resolved into delays from the ideal clock edge, as the header lists.")
                continue
            included = (root / target).resolve()
            if not included.is_file() or (root / "constraints").resolve() not in included.parents:
                raise Refused(f"{path}: sources {target}, which is no file under constraints/")
            out.extend(resolve(included, root, references, drivers, state))
            continue

        reference = REFERENCE.match(text)
        if reference:
            if not state["helper"]:
                raise Refused(f"{path}: at_mean_arrival before {HELPER} is sourced")
            variable, clock = reference.groups()
            if clock not in references:
                raise Refused(f"{path}: no reference arrival of {clock} in the budgets")
            state["clocks"][variable] = clock
            continue

        budget = BUDGET.match(text)
        if budget:
            command, variable, side, value, target = budget.groups()
            if variable not in state["clocks"]:
                raise Refused(f"{path}: ${variable} is not set from at_mean_arrival")
            clock = state["clocks"][variable]
            _, early, late = references[clock]
            indent = line[:len(line) - len(line.lstrip())]
            for bound in ([side] if side else ["-max", "-min"]):
                arrival = late if (bound == "-max") == (command == "set_input_delay") else early
                offset = arrival if command == "set_input_delay" else -arrival
                number = float(value) + offset
                out.append(f"{indent}{command} -clock {clock} {bound} {number:.4f} {target}")
            continue

        if text.startswith("set_driving_cell") and not drivers:
            state["dropped_drivers"] += 1
            continue

        if LEFTOVER.search(text):
            raise Refused(f"{path}: unparsed line: {line}")
        out.append(line)
    return out


def write(args):
    root = Path.cwd()
    references, _ = read_budgets(args.budgets)
    state = {"helper": False, "clocks": {}, "dropped_drivers": 0}
    body = resolve(Path(args.sdc), root, references, not args.without_drivers, state)

    if args.without_drivers and not state["dropped_drivers"]:
        raise Refused(f"{args.sdc}: no set_driving_cell to leave out")
    if state["helper"] and not state["clocks"]:
        raise Refused(f"{args.sdc}: sources {HELPER} but takes no arrival from it")

    # Clocks are propagated on the routed layout
    last_clock = max((index for index, line in enumerate(body) if line.startswith("create_clock")), default=None)
    if last_clock is None:
        raise Refused(f"{args.sdc}: no create_clock")
    body[last_clock + 1:last_clock + 1] = [
        "",
        "# The clock trees are built, and the delays below count on them",
        "set_propagated_clock [all_clocks]",
    ]

    name = Path(args.out).name
    rule = "# " + "-" * 63
    head = [
        rule,
        f"# {name}: {args.mode} mode at {args.corner}, stand-alone",
        rule,
        "",
        f"# Generated by {args.target} (scripts/standalone_sdc.py) from",
        f"# {args.sdc}; edit that file, not this one.",
        "#",
        "# Port delays count from the ideal clock edge. Each budget of the",
        "# committed SDC is offset by its clock's arrival at the reference",
        "# register that sign-off takes, on the routed layout at this corner.",
        "# Input delays add the early (min) or late (max) arrival, output delays",
        "# subtract the late (min) or early (max) one. Output paths therefore",
        "# lose the clock reconvergence credit of the reference register.",
    ]
    if args.without_drivers:
        head += [
            "#",
            "# The set_driving_cell lines are left out, for the timing model.",
        ]
    head += ["#", f"#   {'clock':<10}{'reference register':<52}{'early':>9}{'late':>9}"]
    for clock in sorted(references):
        pin, early, late = references[clock]
        head.append(f"#   {clock:<10}{pin:<52}{early:>9.4f}{late:>9.4f}")
    head.append("")

    text = "\n".join(head + body).rstrip("\n") + "\n"
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("#") and LEFTOVER.search(line):
            raise Refused(f"{args.out}:{number}: still needs the helper: {line}")
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: {len(state['clocks'])} clock offsets, "
          f"{state['dropped_drivers']} driver lines left out")


# ===============================================================
# Slack comparison
# ===============================================================

def compare(args):
    _, reference = read_budgets(args.reference)
    _, standalone = read_budgets(args.standalone)
    tolerance = args.tolerance
    failures = []
    differences = {"input": [], "output": []}

    for port in sorted(set(reference) | set(standalone)):
        if port not in reference or port not in standalone:
            failures.append(f"FAIL  {port}: in only one of the two reports")
            continue
        direction, *helper_slacks = reference[port]
        if standalone[port][0] != direction or direction not in differences:
            failures.append(f"FAIL  {port}: direction {direction} against {standalone[port][0]}")
            continue
        for check, helper, own in zip(("setup", "hold"), helper_slacks, standalone[port][1:]):
            if helper == own:
                differences[direction].append((0.0, port, check))
                continue
            if float("inf") in (helper, own):
                failures.append(f"FAIL  {port} {check}: {helper} with the helper, {own} stand-alone")
                continue
            gap = helper - own
            differences[direction].append((gap, port, check))
            if gap < -tolerance:
                failures.append(f"FAIL  {port} {check}: stand-alone {own:.4f} ns is "
                                f"{-gap:.4f} ns more optimistic than {helper:.4f} ns")
            elif direction == "input" and gap > tolerance:
                failures.append(f"FAIL  {port} {check}: stand-alone {own:.4f} ns against {helper:.4f} ns")

    for direction in ("input", "output"):
        found = differences[direction]
        if not found:
            failures.append(f"FAIL  no {direction} ports compared")
            continue
        gap, port, check = max(found)
        ports = len({port for _, port, _ in found})
        print(f"{direction:<7} {ports:4d} ports, largest loss {gap:.4f} ns ({port} {check})")

    for line in failures:
        print(line)
    print("SDC CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Stand-alone SDC and its slack check")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="resolve the port budgets of one mode and corner")
    writer.add_argument("--sdc", required=True, help="committed SDC of the mode")
    writer.add_argument("--budgets", required=True, help="report of flow/budgets.tcl under that SDC")
    writer.add_argument("--mode", required=True)
    writer.add_argument("--corner", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--target", default="make handoff", help="make target named in the header")
    writer.add_argument("--without-drivers", action="store_true", help="leave out set_driving_cell")

    checker = commands.add_parser("compare", help="port slack under both SDCs")
    checker.add_argument("--reference", required=True, help="report under the committed SDC")
    checker.add_argument("--standalone", required=True, help="report under the stand-alone SDC")
    checker.add_argument("--tolerance", type=float, default=0.001, help="ns")

    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
            return 0
        return compare(args)
    except (Refused, OSError, ValueError) as error:
        print(f"standalone_sdc: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
