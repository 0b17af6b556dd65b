#!/usr/bin/env python3
# ---------------------------------------------------------------
# unit_cells.py: cell counts and area by unit of a netlist
# ---------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
AREA = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)|^\s*area\s*:\s*([0-9.eE+-]+)")


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = AREA.match(line)
                if not match:
                    continue
                if match.group(1):
                    cell = match.group(1)
                elif cell and cell not in areas:
                    areas[cell] = float(match.group(2))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "(top level)"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="cgjd")
    options = parser.parse_args()

    areas = cell_areas(options.liberty)
    counts = defaultdict(lambda: defaultdict(float))
    inside = False
    with open(options.netlist) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == options.top
                continue
            if not inside or line.lstrip().startswith(("input", "output", "wire", "assign", "endmodule")):
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if cell not in areas:
                sys.exit(f"unit_cells: no Liberty area for cell {cell}")
            unit = unit_of(name)
            row = counts[unit]
            if cell.startswith("RM_"):
                row["macros"] += 1
                continue
            row["cells"] += 1
            row["area"] += areas[cell]
            if re.match(r"sg13g2_buf_", cell):
                row["buffers"] += 1
            elif re.match(r"sg13g2_tie", cell):
                row["ties"] += 1
            if re.match(r"sg13g2_s?df", cell):
                row["registers"] += 1
            if cell == "sg13g2_slgcp_1":
                row["gates"] += 1

    if not counts:
        sys.exit(f"unit_cells: no instances of module {options.top} in {options.netlist}")

    header = ("unit", "cells", "buffers", "ties", "logic", "registers", "gates", "area_um2")
    rows = []
    total = defaultdict(float)
    for unit in sorted(counts):
        row = counts[unit]
        if not row["cells"]:
            continue
        logic = row["cells"] - row["buffers"] - row["ties"]
        rows.append((unit, int(row["cells"]), int(row["buffers"]), int(row["ties"]), int(logic),
                     int(row["registers"]), int(row["gates"]), f"{row['area']:.0f}"))
        for key in ("cells", "buffers", "ties", "registers", "gates", "area"):
            total[key] += row[key]
    logic = total["cells"] - total["buffers"] - total["ties"]
    rows.append(("total", int(total["cells"]), int(total["buffers"]), int(total["ties"]), int(logic),
                 int(total["registers"]), int(total["gates"]), f"{total['area']:.0f}"))

    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)))
    print(rule)
    for row in rows:
        if row[0] == "total":
            print("  ".join("-" * width for width in widths))
        print("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print(rule)
    macros = sum(int(row["macros"]) for row in counts.values())
    print(f"\nSRAM macros: {macros}")


if __name__ == "__main__":
    main()
