#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_map.py: pin and supply tap tables from the routed DEF
# ---------------------------------------------------------------

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap

SUPPLY_NETS   = ("VDD", "VSS")
TAP_LAYER     = "TopMetal1"
EDGES         = ("north", "south", "west", "east")
ALONG         = {"north": "x", "south": "x", "west": "y", "east": "y"}
DIRECTIONS    = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUM_TOLERANCE = 0.01

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class Failure(Exception):
    pass

# ---------------------------------------------------------------
# DEF header and pins
# ---------------------------------------------------------------


def statements(lines):
    text = []
    for line in lines:
        if not line.strip():
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Failure(f"pin statement without its ';': {' '.join(text)[:80]}")


def read_pin(text, dbu):
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
    if not head:
        raise Failure(f"pin statement not understood: {text[:80]}")
    name, net = head.groups()
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    if not direction or direction.group(1) not in DIRECTIONS:
        raise Failure(f"pin {name} has no direction that is understood")

    ports = re.split(r"\+\s+PORT\b", text)
    ports = ports[1:] if len(ports) > 1 else ports
    shapes = []
    for port in ports:
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+" + POINT + r"\s*" + POINT, port)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s*(\S+)", port)
        if re.search(r"\+\s+(POLYGON|VIA|MASK|SPACING|DESIGNRULEWIDTH)\b", port):
            raise Failure(f"pin {name} has a shape kind that is not handled")
        if len(layers) != 1 or len(places) != 1:
            raise Failure(f"pin {name}: a port needs one LAYER rectangle and one location")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orient = places[0]
        if orient != "N":
            raise Failure(f"pin {name}: orientation {orient} is not handled")
        box = tuple((int(origin) + int(corner)) / dbu
                    for origin, corner in ((x, x0), (y, y0), (x, x1), (y, y1)))
        shapes.append((layer, box))
    return {"name": name, "net": net, "direction": DIRECTIONS[direction.group(1)],
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_def(path):
    design = {"rows": [], "pins": []}
    declared = None
    body = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if body is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                body.append(line)
            elif not words:
                continue
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [tuple(map(int, point)) for point in re.findall(POINT, line)]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "PINS":
                declared = int(words[1])
                body = []
        else:
            if body is not None:
                raise Failure("the PINS section has no END PINS")

    if "dbu" not in design:
        raise Failure("no UNITS line")
    if len(design.get("die", [])) != 2:
        raise Failure("DIEAREA is not a rectangle of two points")
    if len(design["rows"]) < 2:
        raise Failure("fewer than two ROW lines, so the core is unknown")
    if declared is None:
        raise Failure("no PINS section")

    dbu = design["dbu"]
    design["die"] = tuple(value / dbu for point in design["die"] for value in point)
    design["pins"] = [read_pin(text, dbu) for text in statements(body)]
    if len(design["pins"]) != declared:
        raise Failure(f"PINS declares {declared} pins and {len(design['pins'])} were read")

    heights = sorted({y for x, y, count, step in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    design["core"] = (min(x for x, y, count, step in design["rows"]) / dbu,
                      heights[0] / dbu,
                      max(x + count * step for x, y, count, step in design["rows"]) / dbu,
                      (heights[-1] + row_height) / dbu)
    design["row_height"] = row_height / dbu
    return design


def edge_of(box, die):
    touching = [edge for edge, hit in zip(("west", "south", "east", "north"),
                                          (box[0] <= die[0], box[1] <= die[1], box[2] >= die[2], box[3] >= die[3]))
                if hit]
    return touching[0] if len(touching) == 1 else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

# ---------------------------------------------------------------
# Tap currents
# ---------------------------------------------------------------


def log_value(path, label, unit):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as log:
        for line in log:
            match = re.match(rf"\s*{label}\s*:\s*([-+0-9.eE]+)\s*{unit}\s*$", line)
            if match:
                return float(match.group(1))
    raise Failure(f"{path} has no '{label}' line")


def tap_currents(ir_dir, net, taps):
    """Current that each tap feeds into the grid, summed over the
    resistors that leave its shape."""
    path = os.path.join(ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    margin = 0.0005
    boxes = [box for layer, box in taps]

    def tap_at(layer, x, y):
        if layer != TAP_LAYER:
            return None
        for index, box in enumerate(boxes):
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                return index
        return None

    currents = [0.0] * len(taps)
    branches = [0] * len(taps)
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != CURRENT_HEADER:
            raise Failure(f"{path} does not start with the current header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise Failure(f"{path}, line {number} not understood")
            if row[0] != TAP_LAYER and row[3] != TAP_LAYER:
                continue
            try:
                ends = [tap_at(row[0], float(row[1]), float(row[2])), tap_at(row[3], float(row[4]), float(row[5]))]
                current = abs(float(row[6]))
            except ValueError:
                raise Failure(f"{path}, line {number} not understood")
            if ends[0] == ends[1]:
                continue
            for end in ends:
                if end is not None:
                    currents[end] += current
                    branches[end] += 1
    for index, count in enumerate(branches):
        if count == 0:
            raise Failure(f"{net} tap {index + 1}: no branch of the IR analysis leaves it")
    return currents

# ---------------------------------------------------------------
# reStructuredText
# ---------------------------------------------------------------


def number(value, places=2):
    return f"{value:,.{places}f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def centre(box, axis):
    return (box[0] + box[2]) / 2 if axis == "x" else (box[1] + box[3]) / 2


def write_map(design, name, def_path, ir_dir, digest, currents):
    die, core = design["die"], design["core"]
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    out = [
        ".. ---------------------------------------------------------------",
        f".. {name}: generated by make pin-map from the routed DEF",
        ".. ---------------------------------------------------------------",
        "",
        f".. Written by scripts/pin_map.py from {def_path} (SHA-256",
        f"   {digest[:16]}) and the tap currents of the IR analysis in",
        f"   {ir_dir}. Edit the script, not this file.",
        "",
    ]

    # Outline
    out += [".. part outline", ""]
    out += paragraph("The outline of the routed DEF is given in the following table. Coordinates "
                     "count from the die's south-west corner, with the block unrotated.")
    out += table("Outline of the routed block", ["Item", "Value"], [
        ["Die", f"{number(die[2] - die[0])} x {number(die[3] - die[1])} um"],
        ["Core", f"{number(core[2] - core[0])} x {number(core[3] - core[1])} um"],
        ["Core, south-west corner", f"({number(core[0])}, {number(core[1])}) um"],
        ["Margins, west and east", f"{number(core[0] - die[0])} um, {number(die[2] - core[2])} um"],
        ["Margins, south and north", f"{number(core[1] - die[1])} um, {number(die[3] - core[3])} um"],
        ["Rows", f"{len({row[1] for row in design['rows']})} of {number(design['row_height'])} um"],
        ["Die area", f"{number((die[2] - die[0]) * (die[3] - die[1]), 0)} um2"],
    ])

    # Pin groups
    placed = []
    for pin in signals:
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        base, bit = bus_name(pin["name"])
        placed.append({**pin, "layer": layer, "box": box, "edge": edge, "base": base, "bit": bit,
                       "at": centre(box, ALONG[edge])})
    placed.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["at"]))

    groups = {}
    for pin in placed:
        groups.setdefault((pin["edge"], pin["base"], pin["direction"], pin["layer"]), []).append(pin)
    rows = []
    for (edge, base, direction, layer), members in groups.items():
        bits = [pin["bit"] for pin in members if pin["bit"] is not None]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        spots = [pin["at"] for pin in members]
        rows.append([edge, name, direction, str(len(members)), layer, number(min(spots)), number(max(spots))])

    shapes = {}
    for pin in placed:
        size = f"{number(pin['box'][2] - pin['box'][0])} x {number(pin['box'][3] - pin['box'][1])} um"
        shapes.setdefault((pin["layer"], size), []).append(pin["edge"])
    described = []
    for (layer, size), edges in shapes.items():
        sides = [edge for edge in EDGES if edge in edges]
        plural = "edges" if len(sides) > 1 else "edge"
        described.append(f"{size} on {layer} on the {' and '.join(sides)} {plural}")

    axes = []
    for axis in ("x", "y"):
        sides = [edge for edge in EDGES if ALONG[edge] == axis and any(pin["edge"] == edge for pin in placed)]
        if sides:
            axes.append(f"{axis} on the {' and '.join(sides)} {'edges' if len(sides) > 1 else 'edge'}")
    out += [".. part pins", ""]
    out += paragraph(f"The block has {len(placed)} signal pins. Each is a rectangle that touches the die "
                     f"edge, {' and '.join(described)}. The pins are grouped by port in the following table, "
                     f"and the span is that of the pin centres along the edge ({', '.join(axes)}).")
    out += table("Pins by edge and port",
                 ["Edge", "Port", "Dir", "Pins", "Layer", "From (um)", "To (um)"], rows)

    for edge in EDGES:
        members = [pin for pin in placed if pin["edge"] == edge]
        if not members:
            continue
        axis = ALONG[edge]
        across = "y" if axis == "x" else "x"
        depth = sorted({number(centre(pin["box"], across)) for pin in members})
        order = "from west to east" if axis == "x" else "from south to north"
        out += paragraph(f"The pins of the {edge} edge are listed {order} in the following table. "
                         f"Their centres lie at {across} = {', '.join(depth)} um.")
        out += table(f"Pins of the {edge} edge",
                     [f"{axis} (um)", "Pin", "Dir"],
                     [[number(pin["at"]), pin["name"], pin["direction"]] for pin in members])

    # Supply taps
    taps = []
    for pin in supplies:
        for index, (layer, box) in enumerate(pin["shapes"]):
            taps.append((centre(box, "x"), pin["net"], index, layer, box))
    rows = []
    for x, net, index, layer, box in sorted(taps):
        rows.append([net, str(index + 1), number(x), number(centre(box, "y")),
                     f"{number(box[2] - box[0])} x {number(box[3] - box[1])}", layer,
                     number(currents[net][index] * 1000)])
    out += [".. part taps", ""]
    out += paragraph("The supply taps are listed from west to east in the following table. Each "
                     "position is the centre of the tap shape, and each current is the one that the "
                     "tap feeds into the block's grid at full load.")
    out += table("Supply taps", ["Net", "Tap", "x (um)", "y (um)", "Size (um)", "Layer", "Current (mA)"], rows)
    totals = " and ".join(f"{number(sum(currents[net]) * 1000)} mA on {net}" for net in SUPPLY_NETS)
    out += paragraph(f"The currents add up to {totals}.")
    out += [".. part end", ""]
    return out

# ---------------------------------------------------------------
# Checks and output
# ---------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--ir", required=True, help="folder of sign-off's IR analysis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.def_file):
            raise Failure(f"{args.def_file} is missing")
        design = read_def(args.def_file)
    except Failure as failure:
        print(f"FAIL  {args.def_file}: {failure}")
        return 1

    problems = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["net"] not in SUPPLY_NETS:
                problems.append(f"supply pin {pin['name']} is on {pin['net']}, not on {' or '.join(SUPPLY_NETS)}")
            for layer, box in pin["shapes"]:
                if layer != TAP_LAYER:
                    problems.append(f"{pin['net']} has a tap on {layer}, not on {TAP_LAYER}")
        elif len(pin["shapes"]) != 1:
            problems.append(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        elif edge_of(pin["shapes"][0][1], design["die"]) is None:
            problems.append(f"signal pin {pin['name']} does not touch exactly one die edge")
    nets = [pin["net"] for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    for net in SUPPLY_NETS:
        if net not in nets:
            problems.append(f"no supply pin of {net} in the DEF")
        elif nets.count(net) > 1:
            problems.append(f"{net} has {nets.count(net)} supply pins, where its taps should be the ports of one")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    try:
        for pin in design["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                pin["shapes"].sort(key=lambda shape: centre(shape[1], "x"))
        taps = {pin["net"]: pin["shapes"] for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")}
        currents = {net: tap_currents(args.ir, net, taps[net]) for net in SUPPLY_NETS}
        watts = log_value(os.path.join(args.ir, f"{SUPPLY_NETS[0]}.log"), "Total power", "W")
        volts = log_value(os.path.join(args.ir, f"{SUPPLY_NETS[0]}.log"), "Supply voltage", "V")
        if volts <= 0:
            raise Failure(f"supply voltage of {SUPPLY_NETS[0]} is {volts} V")
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    # The log gives power to three digits only, hence the tolerance
    expected = watts / volts
    for net in SUPPLY_NETS:
        found = sum(currents[net])
        if abs(found - expected) > SUM_TOLERANCE * expected:
            print(f"FAIL  {net} taps carry {found * 1000:.2f} mA against {expected * 1000:.2f} mA "
                  f"from {watts * 1000:.1f} mW at {volts:.2f} V")
            return 1

    lines = write_map(design, os.path.basename(args.out), args.def_file, args.ir, sha256(args.def_file), currents)
    with open(args.out + ".new", "w") as rst:
        rst.write("\n".join(lines))
    os.replace(args.out + ".new", args.out)

    signals = sum(1 for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND"))
    print(f"pass  {signals} signal pins and {sum(map(len, taps.values()))} supply taps written to {args.out}")
    for net in SUPPLY_NETS:
        print(f"pass  {net} taps: {' '.join(f'{amps * 1000:.2f}' for amps in currents[net])} mA, "
              f"{sum(currents[net]) * 1000:.2f} mA against {expected * 1000:.2f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
