#!/usr/bin/env python3
# ---------------------------------------------------------------
# saif_pins.py: net activity of a flat netlist onto its pins
# ---------------------------------------------------------------

import argparse
import re
import sys

import netlist

ENTRY = re.compile(r"\((\S+)((?:\s*\(T[01XZCB]|\s*\(IG)[^\n]*)\)\s*$")
COUNT = re.compile(r"\((T0|T1|TX|TZ|TC|TB|IG)\s+(\d+)\)")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path, scope):
    """Header and the net entries of one instance scope of a SAIF file."""
    header = {}
    nets = {}
    stack = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text == ")":
                if not stack:
                    raise ValueError(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
                continue
            if text.startswith("(TIMESCALE"):
                header["timescale"] = text[len("(TIMESCALE"):-1].strip()
                continue
            if text.startswith("(DURATION"):
                header["duration"] = int(text[len("(DURATION"):-1])
                continue
            match = ENTRY.match(text)
            if match:
                if "/".join(name for kind, name in stack if kind == "INSTANCE") == scope:
                    counts = dict(COUNT.findall(match.group(2)))
                    if "T1" not in counts or "TC" not in counts:
                        raise ValueError(f"{path}:{number}: entry without T1 or TC")
                    nets[unescape(match.group(1))] = match.group(2).strip()
                continue
            if text.startswith("(") and text.count("(") > text.count(")"):
                words = text[1:].split()
                stack.append((words[0], words[1] if len(words) > 1 else ""))
                continue
            if text.startswith("(") and text.count("(") == text.count(")"):
                continue
            raise ValueError(f"{path}:{number}: line not understood: {text[:60]}")
    if stack:
        raise ValueError(f"{path}: file ends inside {stack[-1][0]}")
    if "duration" not in header or "timescale" not in header:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise ValueError(f"{path}: no nets in scope {scope}")
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="activity by net, from the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the design, with / between levels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.read_netlist(args.netlist)
    header, activity = read_nets(args.saif, args.scope)
    connections = design.nets()

    # Every net with a pin must have activity, and every entry a net
    missing = sorted(net for net in connections if net not in activity)
    unknown = sorted(net for net in activity if net not in connections)
    for net in missing[:10]:
        print(f"no activity for net {net}", file=sys.stderr)
    for net in unknown[:10]:
        print(f"activity for a net that the netlist lacks: {net}", file=sys.stderr)
    if missing or unknown:
        print(f"FAIL  {len(missing)} nets without activity, {len(unknown)} unknown nets", file=sys.stderr)
        return 1

    # Pins of each instance, with the entry of the net on them
    pins_of = {}
    for net, ends in connections.items():
        for instance, pin in ends:
            pins_of.setdefault(instance, []).append((pin, activity[net]))

    levels = args.scope.split("/")
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(DIVIDER / )\n(TIMESCALE {header["timescale"]})\n(DURATION {header["duration"]})\n')
        for level in levels:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for pin, entry in sorted(pins_of.pop(None, [])):
            out.write(f"({escape(pin)} {entry})\n")
        out.write(")\n")
        for instance in sorted(pins_of):
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, entry in sorted(pins_of[instance]):
                out.write(f"({escape(pin)} {entry})\n")
            out.write(")\n)\n")
        out.write(")\n" * len(levels))
        out.write(")\n")

    pin_count = sum(len(pins) for pins in pins_of.values())
    print(f"{len(activity)} nets, {pin_count} cell pins, duration {header['duration']} x {header['timescale']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
