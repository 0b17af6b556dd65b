#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py: placed layout against the floorplan targets
# ---------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

ASPECT_RANGE      = (4.0, 5.0)
BLOCK_UTILIZATION = (0.50, 0.60)
STRIP_UTILIZATION = 0.65
ROUTED_UTILIZATION = 0.65
PIN_KEEPOUT       = 20.0
SIDE_KEEPOUT      = 10.0
OPENING_MIN       = 60.0
TAP_TOLERANCE     = 10.0
TOP_LAYER         = "TopMetal1"
CHIP_LAYER        = "TopMetal2"
SCAN_CHAINS       = 8
SCAN_BALANCE      = 0.10

ROWS = {
    "S": ["vec_x", "vec_p", "vec_q", "vec_r"],
    "M": ["resp1", "resp2", "chprod0", "chprod1", "resp3"],
    "N": ["rxbuf0", "rxbuf1", "rxbuf2", "rxbuf3", "resp0"],
}
ORIENT = {"S": "FS", "M": "N", "N": "N"}

PIN_SIDES = [
    ("north", r"s_chip_.*|s_resp_.*"),
    ("south", r"m_sym_.*|status_.*"),
    ("west", r"clk_core|clk_chip|rst_core_n|rst_chip_n"),
]
SCAN_PORTS = r"test_mode|scan_en|scan_in.*|scan_out.*"

SCAN_FLOP    = r"sg13g2_sdfrbpq_\d+"
LOCKUP_LATCH = r"sg13g2_dllrq_\d+"
SCAN_BUFFER  = r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)"
FIRST_STAGE  = "u_sync.first_stage"

# ---------------------------------------------------------------
# Reading
# ---------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def lef_sizes(files):
    sizes = {}
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Joins the lines of a DEF section into statements ending in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": [], "pins": [], "blockages": [], "layers_used": set(), "nets": {}}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [tuple(map(int, point)) for point in POINT.findall(line)]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                design[section] = list(statements(body))
                section = None
                continue
            body.append(line)

    for text in design.pop("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
        elif text.startswith("-"):
            design["components"].append((text.split()[1], text.split()[2], None, None, None))

    for text in design.pop("PINS", []):
        name = text.split()[1]
        for port in re.split(r"\+ PORT", text):
            layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                design["pins"].append((name, layer.group(1), int(place.group(1)), int(place.group(2))))

    for text in design.pop("BLOCKAGES", []):
        if "PLACEMENT" in text:
            points = [tuple(map(int, point)) for point in POINT.findall(text)]
            if len(points) == 2:
                design["blockages"].append((points[0][0], points[0][1], points[1][0], points[1][1]))

    for section in ("SPECIALNETS", "NETS"):
        for text in design.pop(section, []):
            design["layers_used"].update(re.findall(r"\b(TopMetal\d|Metal\d)\b", text))
            if section == "NETS":
                head = text.split(" + ")[0]
                design["nets"][text.split()[1]] = [(inst.replace("\\", ""), pin)
                                                   for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


def routing_layers(flow_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if match:
                    found.append((os.path.basename(path), re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", match.group(1))))
    return found


def scan_settings(flow_dir):
    settings = {}
    path = os.path.join(flow_dir, "scan_stitch.tcl")
    if os.path.exists(path):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set\s+(chain_count|balance_max)\s+([\d.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
    return settings

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------


def trace_chains(design):
    """Follows each chain from scan_in[N] through buffers and inverters,
    scan flops (SCD to Q) and lockup latches (D to Q) to a scan_out port.
    Gives None where no scan_in port drives a cell, as before stitching."""
    masters = {name: master for name, master, *_ in design["components"]}
    nets = design["nets"]
    net_of = {connection: net for net, connections in nets.items() for connection in connections}

    def next_stops(net):
        stops = []
        pending = [net]
        while pending:
            for inst, pin in nets.get(pending.pop(), []):
                master = masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("port", pin))
                elif pin == "SCD" and re.fullmatch(SCAN_FLOP, master):
                    stops.append(("flop", inst))
                elif pin == "D" and re.fullmatch(LOCKUP_LATCH, master):
                    stops.append(("latch", inst))
                elif pin == "A" and re.fullmatch(SCAN_BUFFER, master):
                    pending.append(net_of.get((inst, "Y" if "_inv_" in master else "X")))
        return stops

    ports = {name for name, *_ in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)}
    if not any(len(nets.get(net_of.get(("PIN", port)), [])) > 1 for port in ports):
        return None

    chains = {}
    for index in sorted(int(port[8:-1]) for port in ports):
        port = f"scan_in[{index}]"
        flops, latches, fault = [], 0, None
        seen = set()
        net = net_of.get(("PIN", port))
        while True:
            stops = next_stops(net)
            last = flops[-1] if flops else port
            if len(stops) != 1:
                fault = f"forks after {last}" if stops else f"cut after {last}"
                break
            kind, name = stops[0]
            if kind == "port":
                fault = None if name == f"scan_out[{index}]" else f"ends on {name}"
                break
            if name in seen:
                fault = f"loops at {name}"
                break
            seen.add(name)
            if kind == "latch":
                latches += 1
            else:
                flops.append(name)
            net = net_of.get((name, "Q"))
        chains[index] = (flops, latches, fault)
    return chains

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {figure}")

    def skip(self, name, reason):
        print(f"SKIP  {name:<34} {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    options = parser.parse_args()

    report = Report()
    sizes = lef_sizes(options.lef)
    design = read_def(options.def_file)
    for key in ("dbu", "die"):
        if key not in design:
            report.item(f"DEF {key}", False, "missing")
            return 1
    dbu = design["dbu"]
    um = lambda value: value / dbu

    # Outline
    if not design["rows"]:
        report.item("rows", False, "the DEF has no rows")
        return 1
    row_height = sizes["sg13g2_inv_1"][1]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height * dbu
    width, height = um(core_x1 - core_x0), um(core_y1 - core_y0)
    aspect = width / height
    report.item("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1")

    # Macros
    macros = {}
    cells = []
    unknown = set()
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("RM_IHPSG13"):
            macros[name.split(".")[0].split("/")[0]] = (name, master, x, y, orient)
        elif not re.match(r"sg13g2_(fill|decap|antenna)", master):
            cells.append((master, x, y))
    if unknown:
        report.item("cell sizes", False, f"no LEF size for {sorted(unknown)[:5]}")
    unplaced = [master for master, x, _ in cells if x is None]
    report.item("cells placed", not unplaced and bool(cells), f"{len(cells)} cells, {len(unplaced)} unplaced")

    expected = [name for row in ROWS.values() for name in row]
    missing = [name for name in expected if name not in macros]
    report.item("macros", not missing and len(macros) == len(expected), f"{len(macros)} found, missing {missing or 'none'}")
    if missing:
        return 1

    boxes = {}
    for name, (_, master, x, y, orient) in macros.items():
        macro_width, macro_height = sizes[master]
        boxes[name] = (um(x), um(y), um(x) + macro_width, um(y) + macro_height)

    # Orientation and row positions
    for row, names in ROWS.items():
        wrong = [name for name in names if macros[name][4] != ORIENT[row]]
        report.item(f"row {row} orientation", not wrong, f"{ORIENT[row]} expected, wrong: {wrong or 'none'}")
        order = sorted(names, key=lambda name: boxes[name][0])
        report.item(f"row {row} order", order == names, " ".join(order))
        bottoms = {round(boxes[name][1], 2) for name in names}
        report.item(f"row {row} aligned", len(bottoms) == 1, f"lower edges {sorted(bottoms)}")
    row_s_top = max(boxes[name][3] for name in ROWS["S"])
    row_m_bottom = min(boxes[name][1] for name in ROWS["M"])
    row_m_top = max(boxes[name][3] for name in ROWS["M"])
    row_n_bottom = min(boxes[name][1] for name in ROWS["N"])
    stacked = um(core_y0) - 0.01 <= min(boxes[name][1] for name in ROWS["S"]) and row_s_top < row_m_bottom \
        and row_m_top < row_n_bottom and max(boxes[name][3] for name in ROWS["N"]) <= um(core_y1) + 0.01
    report.item("rows stacked S, M, N", stacked, f"S top {row_s_top:.1f}, M {row_m_bottom:.1f}-{row_m_top:.1f}, N bottom {row_n_bottom:.1f}")

    # Keep-outs
    blockages = [tuple(um(value) for value in box) for box in design["blockages"]]
    short = []
    for row, names in ROWS.items():
        for name in names:
            x0, y0, x1, y1 = boxes[name]
            south = SIDE_KEEPOUT if row == "S" else PIN_KEEPOUT
            north = PIN_KEEPOUT if row == "S" else SIDE_KEEPOUT
            need = (x0 - SIDE_KEEPOUT, max(um(core_y0), y0 - south), x1 + SIDE_KEEPOUT, min(um(core_y1), y1 + north))
            if not any(b[0] <= need[0] + 0.01 and b[1] <= need[1] + 0.01 and b[2] >= need[2] - 0.01 and b[3] >= need[3] - 0.01
                       for b in blockages):
                short.append(name)
    report.item("keep-outs", not short, f"{PIN_KEEPOUT:.0f} um on the pin edge, {SIDE_KEEPOUT:.0f} elsewhere; short: {short or 'none'}")

    inside = 0
    for master, x, y in cells:
        if x is None:
            continue
        cell_width, cell_height = sizes[master]
        cx, cy = um(x) + cell_width / 2, um(y) + cell_height / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in blockages):
            inside += 1
    report.item("cells clear of keep-outs", inside == 0, f"{inside} cells inside")

    # Row lengths and openings
    openings = {}
    for row, names in ROWS.items():
        edges = [um(core_x0)] + [edge for name in names for edge in (boxes[name][0] - SIDE_KEEPOUT, boxes[name][2] + SIDE_KEEPOUT)] + [um(core_x1)]
        gaps = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
        used = sum(boxes[name][2] - boxes[name][0] for name in names) + 2 * SIDE_KEEPOUT * len(names)
        openings[row] = gaps
        report.item(f"row {row} length", abs(used + sum(gaps) - width) < 0.01 and min(gaps) >= -0.01,
                    f"{used:.1f} um of macros and keep-outs, openings {' '.join(f'{gap:.1f}' for gap in gaps)}")
    report.item("row S symbol opening", openings["S"][0] >= OPENING_MIN, f"{openings['S'][0]:.1f} um west of vec_x")
    report.item("row M end openings", min(openings["M"][0], openings["M"][-1]) >= OPENING_MIN,
                f"{openings['M'][0]:.1f} and {openings['M'][-1]:.1f} um")
    report.item("row N chip opening", openings["N"][0] >= OPENING_MIN, f"{openings['N'][0]:.1f} um west of rxbuf0")
    report.item("row N response opening", openings["N"][4] >= OPENING_MIN, f"{openings['N'][4]:.1f} um between rxbuf3 and resp0")

    # Utilization
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    keepout_area = 0.0
    for b in blockages:
        keepout_area += (b[2] - b[0]) * (b[3] - b[1])
    keepout_area -= macro_area
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells)
    free = width * height - macro_area - keepout_area
    block = cell_area / free if free > 0 else 1.0
    # The starting band holds for the placed netlist. The clock trees,
    # repair and hold cells add several points after it, so a routed
    # layout is held to the strips' ceiling instead.
    if options.stage == "placed":
        report.item("block utilization", BLOCK_UTILIZATION[0] <= block <= BLOCK_UTILIZATION[1],
                    f"{100 * block:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2)")
    else:
        report.item("block utilization, routed", BLOCK_UTILIZATION[0] <= block <= ROUTED_UTILIZATION,
                    f"{100 * block:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2), "
                    f"{100 * BLOCK_UTILIZATION[0]:.0f} to {100 * ROUTED_UTILIZATION:.0f}%")

    strips = {"lane": (row_s_top + PIN_KEEPOUT, row_m_bottom - PIN_KEEPOUT),
              "north": (row_m_top + SIDE_KEEPOUT, row_n_bottom - PIN_KEEPOUT)}
    for strip, (low, high) in strips.items():
        area = 0.0
        for master, x, y in cells:
            if x is None:
                continue
            centre = um(y) + sizes[master][1] / 2
            if low <= centre < high:
                area += sizes[master][0] * sizes[master][1]
        band = (high - low) * width
        share = area / band if band > 0 else 1.0
        report.item(f"{strip} strip utilization", band > 0 and share <= STRIP_UTILIZATION,
                    f"{100 * share:.1f}% over {high - low:.1f} um")

    # Pins
    die_x1, die_y1 = design["die"][1]
    for side, pattern in PIN_SIDES:
        wrong = []
        for name, layer, x, y in design["pins"]:
            if not re.fullmatch(pattern, name):
                continue
            at = {"north": y >= die_y1 - 2 * dbu, "south": y <= 2 * dbu, "west": x <= 2 * dbu}[side]
            if not at:
                wrong.append(name)
        report.item(f"pins on the {side} edge", not wrong, f"off the edge: {wrong[:4] or 'none'}")

    def within(pattern, low, high):
        xs = [um(x) for name, _, x, _ in design["pins"] if re.fullmatch(pattern, name)]
        return bool(xs) and all(low <= x <= high for x in xs), xs

    for label, pattern, low, high in (
            ("chip pins over their opening", r"s_chip_.*", um(core_x0), boxes["rxbuf0"][0] - SIDE_KEEPOUT),
            ("response pins over their opening", r"s_resp_.*", boxes["rxbuf3"][2] + SIDE_KEEPOUT, boxes["resp0"][0] - SIDE_KEEPOUT),
            ("symbol pins over their opening", r"m_sym_.*|status_.*", um(core_x0), boxes["vec_x"][0] - SIDE_KEEPOUT)):
        passed, xs = within(pattern, low, high)
        span = f"{min(xs):.1f} to {max(xs):.1f}" if xs else "no pins"
        report.item(label, passed, f"{span} within {low:.1f} to {high:.1f} um")

    # Supply taps
    centre_y = (um(core_y0) + um(core_y1)) / 2
    for net in ("VDD", "VSS"):
        taps = sorted(um(x) for name, layer, x, y in design["pins"] if name == net and layer == TOP_LAYER
                      and abs(um(y) - centre_y) <= TAP_TOLERANCE)
        others = [name for name, layer, x, y in design["pins"] if name == net and layer != TOP_LAYER]
        targets = [um(core_x0) + tenth * width / 10 for tenth in (1, 3, 5, 7, 9)]
        placed = len(taps) == 5 and not others and all(abs(tap - target) <= TAP_TOLERANCE for tap, target in zip(taps, targets))
        report.item(f"{net} taps", placed, f"{len(taps)} on {TOP_LAYER} at x = {' '.join(f'{tap:.0f}' for tap in taps)}")

    # Routing layers
    settings = routing_layers(options.flow)
    tops = {top for _, ranges in settings for _, top in ranges}
    report.item("routing layers set", bool(settings) and tops == {TOP_LAYER},
                f"{'; '.join(f'{name}: {ranges}' for name, ranges in settings) or 'no set_routing_layers'}")
    pin_layers = {layer for _, layer, _, _ in design["pins"]}
    chip_layer = CHIP_LAYER in design["layers_used"] or CHIP_LAYER in pin_layers
    report.item(f"nothing on {CHIP_LAYER}", not chip_layer, f"layers in use: {' '.join(sorted(design['layers_used'] | pin_layers))}")

    # Scan settings and ports
    settings = scan_settings(options.flow)
    count = settings.get("chain_count")
    report.item("scan setting chain_count", count == SCAN_CHAINS,
                f"{count:.0f} in scan_stitch.tcl, {SCAN_CHAINS} required" if count is not None else "not set in scan_stitch.tcl")
    balance = settings.get("balance_max")
    report.item("scan setting balance_max", balance is not None and balance <= SCAN_BALANCE,
                f"{balance:.2f} in scan_stitch.tcl, at most {SCAN_BALANCE:.2f}" if balance is not None else "not set in scan_stitch.tcl")

    scan_pins = [(name, x) for name, _, x, _ in design["pins"] if re.fullmatch(SCAN_PORTS, name)]
    if scan_pins:
        wrong = sorted({name for name, x in scan_pins if x > 2 * dbu})
        report.item("scan ports on the west edge", not wrong,
                    f"{len({name for name, _ in scan_pins})} ports, off the edge: {wrong[:4] or 'none'}")
    else:
        report.skip("scan ports on the west edge", "the DEF has no scan ports")

    # Scan chains
    chains = trace_chains(design)
    if chains is None:
        report.skip("scan chains", "no scan_in port drives a cell, so the DEF is not stitched and only the settings are checked")
    else:
        complete = {index: flops for index, (flops, _, fault) in chains.items() if fault is None}
        broken = [f"{index} {fault}" for index, (_, _, fault) in chains.items() if fault]
        latches = sum(latches for _, latches, _ in chains.values())
        report.item("scan chain count", len(chains) == SCAN_CHAINS, f"{len(chains)} from scan_in ports, {SCAN_CHAINS} required")
        report.item("scan chains complete", not broken,
                    f"{len(complete)} reach their scan_out, {latches} lockup latch{'' if latches == 1 else 'es'}, broken: {broken[:2] or 'none'}")

        lengths = [len(flops) for flops in complete.values()]
        ratio = max(lengths) / min(lengths) if lengths and min(lengths) else float("inf")
        report.item("scan chain balance", ratio <= 1 + SCAN_BALANCE,
                    f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, longest over shortest {ratio:.3f}, at most {1 + SCAN_BALANCE:.2f}")

        on_chains = collections.Counter(flop for flops, _, _ in chains.values() for flop in flops)
        scan_flops = [name for name, master, *_ in design["components"] if re.fullmatch(SCAN_FLOP, master)]
        off = sum(1 for name in scan_flops if name not in on_chains)
        twice = sum(1 for times in on_chains.values() if times > 1)
        report.item("scan flops on one chain", not off and not twice,
                    f"{len(scan_flops) - off} of {len(scan_flops)}, {off} on none, {twice} on more than one")

        ends = [flops[-1] for flops in complete.values() if flops and FIRST_STAGE in flops[-1]]
        report.item("chain ends clear of synchronizers", not ends, f"last flops on {FIRST_STAGE}: {ends[:2] or 'none'}")

    print(f"\n{report.failures} of the floorplan checks failed" if report.failures else "\nfloorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
