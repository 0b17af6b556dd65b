#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_gating.py: share of flops clocked through a clock gate
# ---------------------------------------------------------------

import argparse
import sys
from collections import Counter

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--min-percent", type=float, required=True)
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    design = netlist.read_netlist(args.netlist)

    unknown = sorted({cell for cell, pins in design.instances.values() if cell not in cells})
    if unknown:
        print(f"FAIL  cells without a Liberty view: {' '.join(unknown)}")
        return 1

    # Drivers of every net, and the cells that pass a clock unchanged
    drivers = {}
    for port, direction in design.ports.items():
        if direction == "input":
            drivers[port] = (None, port)
    for name, (cell, pins) in design.instances.items():
        for pin, net in pins.items():
            if net is not None and cells[cell].pins.get(pin) == "output":
                drivers[net] = (name, pin)
    for left, right in design.assigns:
        drivers[left] = ("assign", right)

    def passes_clock(cell):
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = cell.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})")

    # Walk back from each flop's clock pin through buffers and inverters
    def clock_source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in drivers:
                return "undriven", net
            instance, pin = drivers[net]
            if instance is None:
                return "port", pin
            if instance == "assign":
                net = pin
                continue
            cell_name, pins = design.instances[instance]
            cell = cells[cell_name]
            if cell.is_clock_gate:
                return "gate", instance
            if not passes_clock(cell):
                return "logic", instance
            net = pins.get(cell.inputs()[0])
            if net is None:
                return "constant", instance
        return "loop", net

    flops = 0
    gated = 0
    ungated_by_unit = Counter()
    ungated_by_source = Counter()
    for name, (cell_name, pins) in design.instances.items():
        cell = cells[cell_name]
        if not cell.is_flop:
            continue
        flops += 1
        clock_pins = sorted(cell.clock_pins)
        if len(clock_pins) != 1:
            print(f"FAIL  flop {name} ({cell_name}) has clock pins {clock_pins}")
            return 1
        kind, source = clock_source(pins.get(clock_pins[0]))
        if kind == "gate":
            gated += 1
        else:
            ungated_by_unit[name.split(".")[0]] += 1
            ungated_by_source[f"{kind} {source}"] += 1

    if flops == 0:
        print("FAIL  no flops found")
        return 1

    gates = sum(1 for cell_name, pins in design.instances.values() if cells[cell_name].is_clock_gate)
    share = 100.0 * gated / flops
    print(f"netlist            {args.netlist}")
    print(f"clock gates        {gates}")
    print(f"flops              {flops}")
    print(f"behind a gate      {gated}")
    print(f"share              {share:.2f} %")
    print()
    print("Ungated flops by unit")
    for unit, count in ungated_by_unit.most_common():
        print(f"  {unit:<40} {count:6d}")
    print("Ungated flops by clock source")
    for source, count in ungated_by_source.most_common(12):
        print(f"  {source:<60} {count:6d}")
    print()

    verdict = "pass" if share >= args.min_percent else "FAIL"
    print(f"{verdict}  flops behind clock gates {share:.2f} % against at least {args.min_percent:g} %")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
