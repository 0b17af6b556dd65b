# ---------------------------------------------------------------
# eco_cone.py: timing-driven rebuild of the ECO's copied cone
# ---------------------------------------------------------------

import argparse
import re
import sys

from eq_choice_nets import Netlist, read_liberty

# The copied cone is handed to synthesis as a module of its own. Each
# input arrives when its net arrives at the start, each output is due
# when the net it replaces was due, less a margin, so that the late
# nets of the sum are taken in last. The synthesized cone then replaces
# the copies in the plan, once it is proved equal to them over every
# input combination.
MAX_FANOUT = 8
MAX_INPUTS = 26
PERIOD_NS = 20.0


def read_plan(path):
    cells, replacements, data_inputs = [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                name, master, *pins = words[1:]
                cells.append((name, master, dict(pin.split("=", 1) for pin in pins)))
            elif words[0] == "replace":
                replacements.append((words[1], words[2]))
            elif words[0] == "data":
                data_inputs.append((words[1], words[2]))
            elif len(words) != 2:
                sys.exit(f"CONE FAIL: unread plan line: {line.strip()}")
    return cells, replacements, data_inputs


def read_timing(path):
    timing = {}
    with open(path) as handle:
        for line in handle:
            name, arrival, slack = line.split()
            timing[name.replace("\\", "")] = (float(arrival), float(slack))
    return timing


def port_name(net):
    return "n_" + re.sub(r"\W", "_", net)


def cone_ports(cells, library):
    driven, read = [], []
    for name, master, pins in cells:
        outputs = library[master]["outputs"]
        for pin, net in pins.items():
            if pin in outputs:
                driven.append(net)
            elif net not in read:
                read.append(net)
    inputs = [net for net in read if net not in driven]
    return inputs, driven


# ===============================================================
# Cone as a module
# ===============================================================

def write_cone(args):
    library = read_liberty(args.liberty)
    cells, replacements, data_inputs = read_plan(args.plan)
    timing = read_timing(args.timing)
    inputs, driven = cone_ports(cells, library)
    targets = [new for _, new in replacements] + [net for _, net in data_inputs]
    outputs = list(dict.fromkeys(targets))

    # Start nets and the two nets the edit adds ahead of the cone
    arrivals = {}
    for net in inputs:
        if net in args.arrival:
            arrivals[net] = args.arrival[net]
        elif net in timing:
            arrivals[net] = timing[net][0]
        else:
            sys.exit(f"CONE FAIL: no arrival for the cone input {net}")

    # A replaced net is due when the start's net was due
    required = {}
    for old, new in replacements:
        if old not in timing:
            sys.exit(f"CONE FAIL: no timing for the replaced net {old}")
        arrival, slack = timing[old]
        required[new] = min(required.get(new, 1e9), arrival + slack - args.margin)
    for flop, net in data_inputs:
        if net not in required:
            sys.exit(f"CONE FAIL: flop input {flop} needs a required time")

    lines = [f"module eco_cone({', '.join(port_name(net) for net in inputs + outputs)});"]
    lines += [f"  input {port_name(net)};" for net in inputs]
    lines += [f"  output {port_name(net)};" for net in outputs]
    lines += [f"  wire {port_name(net)};" for net in driven if net not in outputs]
    for name, master, pins in cells:
        for pin, function in library[master]["outputs"].items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: port_name(pins[match.group(0)]), expression)
            lines.append(f"  assign {port_name(pins[pin])} = {expression};")
    lines.append("endmodule")
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.sdc, "w") as handle:
        handle.write(f"create_clock -name cone -period {PERIOD_NS}\n")
        for net in inputs:
            handle.write(f"set_input_delay -clock cone {arrivals[net]:.3f} [get_ports {port_name(net)}]\n")
        for net in outputs:
            handle.write(f"set_output_delay -clock cone {PERIOD_NS - required[net]:.3f} [get_ports {port_name(net)}]\n")
        for net in outputs:
            handle.write(f"set_load {args.output_load.get(net, args.load)} [get_ports {port_name(net)}]\n")
    print(f"cone: {len(inputs)} inputs, {len(outputs)} outputs, {len(cells)} cells")
    return 0


# ===============================================================
# Synthesized cone back into the plan
# ===============================================================

def read_cone_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances, aliases = [], {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire)\s", statement):
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"CONE FAIL: unread netlist statement: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s)]+)\s*\)", match.group(3)))
        instances.append((match.group(2), match.group(1), pins))
    return instances, aliases


def compiled(function, inputs, mask):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    if not set(names) <= inputs:
        sys.exit(f"CONE FAIL: {function} is no combinational function")
    code = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"), "<liberty>", "eval")
    return names, lambda values: eval(code, {}, values) & mask


def evaluate(cells, library, values, width):
    mask = (1 << width) - 1
    pending = list(cells)
    while pending:
        waiting = []
        for name, master, pins in pending:
            entry = library[master]
            needed = [net for pin, net in pins.items() if pin not in entry["outputs"]]
            if any(net not in values for net in needed):
                waiting.append((name, master, pins))
                continue
            for pin, function in entry["outputs"].items():
                order, compute = compiled(function, entry["inputs"], mask)
                result = compute({item: values[pins[item]] for item in order})
                values[pins[pin]] = result & mask
        if len(waiting) == len(pending):
            sys.exit("CONE FAIL: the cone has a loop or an undriven net")
        pending = waiting
    return values


def exhaustive_inputs(inputs):
    # Input k toggles every 2^k combinations, one bit a combination
    width = 1 << len(inputs)
    values = {}
    for index, net in enumerate(inputs):
        block = (1 << (1 << index)) - 1
        pattern = block << (1 << index)
        period = 2 << index
        word = pattern
        while period < width:
            word |= word << period
            period *= 2
        values[net] = word & ((1 << width) - 1)
    return values, width


def read_cone(args):
    library = read_liberty(args.liberty)
    cells, replacements, data_inputs = read_plan(args.plan)
    inputs, _ = cone_ports(cells, library)
    instances, aliases = read_cone_netlist(args.netlist)
    by_port = {port_name(net): net for net in inputs}
    outputs = list(dict.fromkeys([new for _, new in replacements] + [net for _, net in data_inputs]))
    by_port.update({port_name(net): net for net in outputs})

    # Netlist names become the ECO's own: eco_c_N for cells, their
    # outputs' nets by the same name, ports by the nets they stand for
    names = {}
    for index, (instance, _, _) in enumerate(instances):
        names[instance] = f"eco_c_{index}"
    nets = {}
    for instance, master, pins in instances:
        if master not in library:
            sys.exit(f"CONE FAIL: {master} is not in the library")
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                nets[net] = names[instance]
    for port, source in aliases.items():
        if port not in by_port:
            sys.exit(f"CONE FAIL: assignment to {port}, which is no output")
    output_nets = {}
    for net in outputs:
        port = port_name(net)
        if port in aliases:
            source = aliases[port]
            output_nets[net] = by_port.get(source, nets.get(source))
        else:
            output_nets[net] = nets.get(port)
        if output_nets[net] is None:
            sys.exit(f"CONE FAIL: the cone leaves {net} undriven")

    def resolve(net):
        if net in by_port and by_port[net] in inputs:
            return by_port[net]
        if net in nets:
            return nets[net]
        if net in by_port:
            return output_nets[by_port[net]]
        if net in aliases:
            return resolve(aliases[net])
        sys.exit(f"CONE FAIL: net {net} of the cone is neither a port nor driven")

    rebuilt = []
    for instance, master, pins in instances:
        rebuilt.append((names[instance], master, {pin: resolve(net) for pin, net in pins.items()}))

    # Equal to the copies for every combination of the cone's inputs
    if len(inputs) > MAX_INPUTS:
        sys.exit(f"CONE FAIL: {len(inputs)} inputs are too many to compare every combination")
    stimulus, width = exhaustive_inputs(inputs)
    copies = evaluate(cells, library, dict(stimulus), width)
    cone = evaluate(rebuilt, library, dict(stimulus), width)
    differing = [net for net in outputs if copies[net] != cone[output_nets[net]]]
    if differing:
        sys.exit(f"CONE FAIL: {len(differing)} outputs differ from the copies: {' '.join(differing)}")

    # New loads on the start's nets stay within the fanout limit
    loads = {}
    for _, _, pins in rebuilt:
        for pin, net in pins.items():
            if net in inputs:
                loads[net] = loads.get(net, 0) + 1
    start = Netlist(args.start, library)
    over = [net for net in loads if len(start.loads.get(net, [])) + loads[net] > MAX_FANOUT]
    if over:
        sys.exit(f"CONE FAIL: the cone takes {' '.join(over)} over {MAX_FANOUT} loads")

    lines = [f"cone_inputs {len(inputs)}", f"combinations {width}", f"copied_cells {len(cells)}",
             f"cone_cells {len(rebuilt)}"]
    for name, master, pins in rebuilt:
        lines.append(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))
    for old, new in replacements:
        lines.append(f"replace {old} {output_nets[new]}")
    for flop, net in data_inputs:
        lines.append(f"data {flop} {output_nets[net]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Rebuild the ECO's copied cone by synthesis")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="the copied cone as a module with its timing")
    write.add_argument("plan")
    write.add_argument("timing", help="net, arrival and slack of the start, one a line")
    write.add_argument("--liberty", action="append", required=True)
    write.add_argument("--verilog", required=True)
    write.add_argument("--sdc", required=True)
    write.add_argument("--margin", type=float, default=0.0, help="ns asked beyond the start's slack")
    write.add_argument("--load", type=float, default=0.015, help="pF on each output")
    write.add_argument("--output-load", nargs=2, action="append", default=[], metavar=("NET", "PF"),
                       help="load of one output, pins and wire")
    write.add_argument("--arrival", nargs=2, action="append", default=[], metavar=("NET", "NS"),
                       help="arrival of a net that the start lacks or that reaches the cone later")

    read = commands.add_parser("read", help="the synthesized cone as the plan's cells")
    read.add_argument("plan")
    read.add_argument("netlist")
    read.add_argument("--liberty", action="append", required=True)
    read.add_argument("--start", required=True, help="the edited netlist that the cone joins")
    read.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "write":
        args.arrival = {net: float(value) for net, value in args.arrival}
        args.output_load = {net: float(value) for net, value in args.output_load}
        return write_cone(args)
    return read_cone(args)


if __name__ == "__main__":
    sys.exit(main())
