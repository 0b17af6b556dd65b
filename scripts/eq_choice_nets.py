# ---------------------------------------------------------------
# eq_choice_nets.py: nets of the E_q choice, found by function
# ---------------------------------------------------------------

import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Slow-corner gate delay for the estimate of a copy's arrival, in ns,
# and the fanout limit of the specification
GATE_NS = 0.25
MAX_FANOUT = 8

# ===============================================================
# Liberty
# ===============================================================


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].add(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    # Outputs of flops, latches and clock gates are state, not logic
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    if not names <= inputs:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return [], lambda values: constant
    order = sorted(names)
    code = compile(expression, "<liberty>", "eval")
    return order, lambda values: eval(code, {}, values) & MASK


# ===============================================================
# Netlist
# ===============================================================

NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    inputs = []
    outputs = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith(("input", "output")):
            kind = "input" if statement.startswith("input") else "output"
            ports = inputs if kind == "input" else outputs
            match = re.match(kind + r"\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for name in re.findall(NAME, match.group(3)):
                    ports += [f"{clean(name)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                ports += [clean(name) for name in re.findall(NAME, statement[len(kind):])]
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*$", statement)
            if match:
                assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r"(sg13g2_\w+|RM_\w+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()\s]*)\s*\)", match.group(3)):
            if connection.startswith("{"):
                nets = re.findall(NAME, connection[1:-1])
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = clean(net)
            elif connection:
                pins[pin] = clean(connection)
        instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, assigns, inputs, outputs


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.assigns, self.inputs, self.outputs = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.logic = []
        self.state = []
        for net in self.outputs:
            self.loads.setdefault(net, []).append(("port", "-", net))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append(("assign", "-", target))
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            if library is None:
                for pin, net in pins.items():
                    if pin.startswith("A_DOUT"):
                        self.state.append(net)
                        self.driver[net] = (name, cell, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, cell, pin))
                continue
            for pin, net in pins.items():
                if pin in library["inputs"]:
                    self.loads.setdefault(net, []).append((name, cell, pin))
            for pin, function in library["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.driver[net] = (name, cell, pin)
                compiled = compile_function(function or "IQ", library["inputs"])
                if compiled is None:
                    self.state.append(net)
                else:
                    order, evaluate = compiled
                    self.logic.append((net, [pins.get(item) for item in order], order, evaluate))
        self.order_logic()

    def order_logic(self):
        by_net = {entry[0]: entry for entry in self.logic}
        done = set()
        ordered = []
        for start in by_net:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done or net not in by_net:
                    continue
                if expanded:
                    done.add(net)
                    ordered.append(by_net[net])
                    continue
                stack.append((net, True))
                for source in by_net[net][1]:
                    if source in by_net and source not in done:
                        stack.append((source, False))
        self.logic = ordered

    def simulate(self, given, rng):
        values = dict(given)
        for net in self.inputs + self.state:
            if net not in values:
                values[net] = rng.getrandbits(WIDTH)
        for net, sources, order, evaluate in self.logic:
            arguments = {pin: values.get(source, 0) for pin, source in zip(order, sources)}
            values[net] = evaluate(arguments)
        for target, source in self.assigns:
            values.setdefault(target, values.get(source, 0))
        return values


# ===============================================================
# The E_q choice
# ===============================================================


def bits(prefix, width):
    return [f"{prefix}[{index}]" for index in range(width)]


def stimulus(rng):
    # Register values of the choice, with the bit length spread over its
    # range and the sum and E_u often on either side of zero
    given = {}
    lanes = []
    for _ in range(WIDTH):
        base = rng.choice([rng.randrange(-40, 40), rng.randrange(-2048, 2048)])
        exponent = rng.choice([rng.randrange(-40, 40), rng.randrange(-512, 512)])
        length = rng.randrange(0, 37)
        total = 0 if length == 0 else (1 << (length - 1)) | rng.getrandbits(max(length - 1, 0))
        lanes.append((base & 0xFFF, exponent & 0x3FF, total, rng.getrandbits(1)))
    for index in range(12):
        given[f"u_sequencer.bound_base[{index}]"] = pack(lanes, lambda lane: lane[0] >> index & 1)
    for index in range(10):
        given[f"u_sequencer.exponent_u[{index}]"] = pack(lanes, lambda lane: lane[1] >> index & 1)
    for index in range(36):
        given[f"u_sequencer.bound_total_less[{index}]"] = pack(lanes, lambda lane: lane[2] >> index & 1)
    given["u_sequencer.bound_any"] = pack(lanes, lambda lane: lane[3])
    return given, lanes


def pack(lanes, bit):
    word = 0
    for position, lane in enumerate(lanes):
        word |= bit(lane) << position
    return word


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def references(lanes):
    # Unsigned choice of release 1.1, the signed one of Arithmetic 4.3,
    # and the terms of the correction between them
    table = {}
    rows = []
    for base, exponent, total, any_term in lanes:
        length = total.bit_length()
        sum_value = (base + length - 15) & 0xFFF
        exponent_value = signed(exponent, 10) & 0xFFF
        unsigned_greater = int(sum_value > exponent_value)
        signed_greater = int(signed(sum_value, 12) > signed(exponent_value, 12))
        sign_differs = (sum_value >> 11 ^ exponent_value >> 11) & 1
        rows.append({
            "choice_unsigned": any_term & unsigned_greater,
            "choice_signed": any_term & signed_greater,
            "greater_unsigned": unsigned_greater,
            "greater_signed": signed_greater,
            "sum_sign": sum_value >> 11 & 1,
            "exponent_sign": exponent_value >> 11 & 1,
            "sign_differs": sign_differs,
            "any_and_differs": any_term & sign_differs,
        })
    for key in rows[0]:
        table[key] = pack(rows, lambda row: row[key])
    return table


def find(netlist, rounds, seed):
    rng = random.Random(seed)
    candidates = None
    for _ in range(rounds):
        given, lanes = stimulus(rng)
        values = netlist.simulate(given, rng)
        wanted = references(lanes)
        found = {}
        for key, reference in wanted.items():
            for net, value in values.items():
                if value == reference:
                    found[(key, net)] = 0
                elif value == reference ^ MASK:
                    found[(key, net)] = 1
        if candidates is None:
            candidates = found
        else:
            candidates = {item: polarity for item, polarity in found.items() if candidates.get(item) == polarity}
    return candidates


# ===============================================================
# Register inputs of two netlists from one random state
# ===============================================================


def register_inputs(netlist):
    # Functional data input of each flop, keyed by its instance name
    inputs = {}
    for cell, name, pins in netlist.instances:
        if re.match(r"sg13g2_s?dfr", cell) and "Q" in pins and "D" in pins:
            inputs[name] = pins["D"]
    return inputs


def state_nets(netlist):
    # Every state output and input port, keyed by a name that both
    # netlists share: the instance and pin, or the port
    keys = {net: net for net in netlist.inputs}
    for net in netlist.state:
        name, _, pin = netlist.driver[net]
        keys[f"{name}/{pin}"] = net
    return keys


def compare(first, second, names, rounds, seed, hold):
    rng = random.Random(seed)
    first_inputs = register_inputs(first)
    second_inputs = register_inputs(second)
    first_state = state_nets(first)
    second_state = state_nets(second)
    shared = sorted(set(first_inputs) & set(second_inputs))
    if names:
        shared = [name for name in shared if any(re.fullmatch(pattern, name) for pattern in names)]
    differing = set()
    for _ in range(rounds):
        sparse, dense = sample_groups(rng)
        values = {key: state_word(rng, sparse, dense) for key in sorted(set(first_state) | set(second_state))}
        values.update({port: 0 if value == 0 else MASK for port, value in hold.items()})
        first_values = first.simulate({net: values[key] for key, net in first_state.items()}, rng)
        second_values = second.simulate({net: values[key] for key, net in second_state.items()}, rng)
        for name in shared:
            if first_values.get(first_inputs[name]) != second_values.get(second_inputs[name]):
                differing.add(name)
    return shared, sorted(differing)


def first_nets(netlist, nets):
    # Nets of a set whose driver reads no other net of the set, so that
    # buffers and repeated copies are passed over
    sources = {entry[0]: entry[1] for entry in netlist.logic}
    return [net for net in nets if not set(sources.get(net, [])) & set(nets)]


def write_plan(netlist, candidates, path):
    # The choice is corrected where it is formed: at each choice net
    # whose driver reads no other choice net (synthesis and repair may
    # form it more than once). Where the two signs differ, the signed
    # choice is bound_any and the sign of E_u, so each root is replaced
    # by a multiplexer on the sign difference. Every first net of each
    # sign is listed, and the layout stage takes the earliest.
    def matching(key):
        return {net: polarity for (name, net), polarity in candidates.items() if name == key}

    choices = matching("choice_unsigned")
    roots = first_nets(netlist, choices)
    signs = {}
    for key in ("sum_sign", "exponent_sign"):
        nets = matching(key)
        first = first_nets(netlist, nets)
        if first:
            signs[key] = [(net, nets[net]) for net in sorted(first)]
    fixed = [net for (key, net) in candidates if key in ("choice_signed", "any_and_differs")]
    unloaded = sorted(net for net, *_ in netlist.logic if net not in netlist.loads and net not in netlist.inputs)
    lines = [f"choice_nets {len(choices)}", f"fixed_nets {len(fixed)}", f"unloaded_logic {len(unloaded)}"]
    failed = []
    if not roots:
        failed.append("no net forms the choice")
    for key in ("sum_sign", "exponent_sign"):
        if key not in signs:
            failed.append(f"no net carries {key}")
    if "u_sequencer.bound_any" not in netlist.driver:
        failed.append("no net u_sequencer.bound_any")
    if failed:
        print("PLAN FAIL: " + "; ".join(failed))
        return 1
    lines += [f"root {net} {choices[net]}" for net in sorted(roots)]
    lines += [f"{key} {net} {polarity}" for key, nets in signs.items() for net, polarity in nets]
    lines += ["bound_any u_sequencer.bound_any 0"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# ===============================================================
# Cells of the resynthesized netlist that the ECO needs
# ===============================================================


def state_word(rng, sparse, dense):
    # A random word whose bits are mostly 0 in the sparse samples and
    # mostly 1 in the dense ones, so that small and saturated register
    # values are reached as well as uniform ones
    word = rng.getrandbits(WIDTH)
    few = rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH)
    many = MASK ^ few
    return (word & ~(sparse | dense)) | (word & few & sparse) | ((word | many) & dense)


def sample_groups(rng):
    # A third of the samples each: uniform, sparse and dense
    group = [rng.randrange(3) for _ in range(WIDTH)]
    sparse = sum(1 << index for index, value in enumerate(group) if value == 1)
    dense = sum(1 << index for index, value in enumerate(group) if value == 2)
    return sparse, dense


def shared_values(first, second, rounds, seed, hold):
    # Both netlists from the same random register states, several
    # rounds side by side in one wide word a net
    first_state = state_nets(first)
    second_state = state_nets(second)
    first_values = {}
    second_values = {}
    rng = random.Random(seed)
    for _ in range(rounds):
        sparse, dense = sample_groups(rng)
        values = {key: state_word(rng, sparse, dense) for key in sorted(set(first_state) | set(second_state))}
        values.update({port: 0 if value == 0 else MASK for port, value in hold.items()})
        one = first.simulate({net: values[key] for key, net in first_state.items()}, rng)
        two = second.simulate({net: values[key] for key, net in second_state.items()}, rng)
        for net, value in one.items():
            first_values[net] = first_values.get(net, 0) << WIDTH | value
        for net, value in two.items():
            second_values[net] = second_values.get(net, 0) << WIDTH | value
    return first_values, second_values


def fan_in(netlist, nets):
    logic = {entry[0]: entry for entry in netlist.logic}
    cone = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in cone or net not in logic:
            continue
        cone.add(net)
        stack.extend(logic[net][1])
    return cone


def topological_copies(cells):
    # Copies in an order where each comes after the copies it reads
    done = []
    seen = set()
    for start in sorted(cells):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in seen:
                continue
            if expanded:
                seen.add(name)
                done.append(name)
                continue
            stack.append((name, True))
            stack.extend((item, False) for item in cells[name][2].values() if item in cells and item not in seen)
    return done


def write_transplant(netlist, golden, rounds, seed, hold, path, changed_nets, keep, timing):
    # Each flop whose next state differs from the resynthesized netlist
    # is mended from cells of that netlist. First, where one net of ours
    # differs from a net of the resynthesized cone only in the failing
    # samples and replacing it mends flops, its loads move to a copy of
    # that net (resynthesis may have used the unsigned compare's
    # implications far from the compare). The flops left take their
    # data input from a copy of the resynthesized cone. Copies are cut
    # wherever a net of ours carries the same function, or its
    # complement through an inverter.
    ours, theirs = shared_values(netlist, golden, rounds, seed, hold)
    full = (1 << (WIDTH * rounds)) - 1
    changed = ours[changed_nets[0]] ^ ours[changed_nets[1]]
    # Every net of ours by function. The earliest is taken, counting a
    # gate for a complement, and a net at the fanout limit is passed over.
    carriers = {}
    for net in sorted(ours):
        carriers.setdefault(ours[net], []).append((0, net))
    for net in sorted(ours):
        carriers.setdefault(ours[net] ^ full, []).append((1, net))
    loads = {net: len(netlist.loads.get(net, [])) for net in ours}

    class Carriers(dict):
        def get(self, value, default=None):
            found = carriers.get(value)
            if not found:
                return default
            found = [(inverted, net) for inverted, net in found if net not in affected]
            if not found:
                return default
            fitting = [(inverted, net) for inverted, net in found if loads[net] < MAX_FANOUT] or found
            inverted, net = min(fitting, key=lambda item: (our_arrival(item[1]) + GATE_NS * item[0], item))
            return (net, inverted)

        def __contains__(self, value):
            return value in carriers

    existing = Carriers()
    affected = set()
    our_inputs = register_inputs(netlist)
    their_inputs = register_inputs(golden)
    missing = sorted(set(their_inputs) - set(our_inputs))
    if missing:
        print(f"TRANSPLANT FAIL: {len(missing)} flops of the resynthesized netlist are not in the netlist")
        return 1

    logic = {entry[0]: entry for entry in golden.logic}
    copied = {}
    inverters = {}
    failed = []

    def source(net, plan=None):
        # The net of ours that carries a resynthesized net, made on demand
        plan = copied if plan is None else plan
        match = existing.get(theirs.get(net))
        if match is not None:
            name, inverted = match
            loads[name] += 1
            if not inverted:
                return name
            inverters.setdefault(name, f"eco_t_inv_{len(inverters)}")
            return inverters[name]
        if net not in logic:
            failed.append(net)
            return net
        if net not in plan:
            plan[net] = f"eco_t_{len(plan)}"
            for item in logic[net][1]:
                source(item, plan)
        return plan[net]

    our_logic = {entry[0]: entry for entry in netlist.logic}
    our_arrivals = {}

    def our_arrival(net):
        # Nets that the edit so far added have no start timing
        if net in timing:
            return timing[net][0]
        if net not in our_arrivals:
            our_arrivals[net] = 0.0
            sources = our_logic[net][1] if net in our_logic else []
            our_arrivals[net] = max([our_arrival(item) for item in sources] or [0.0]) + GATE_NS
        return our_arrivals[net]

    def cost(net):
        plan = dict(copied)
        before = len(inverters)
        saved = dict(inverters)
        saved_loads = dict(loads)
        source(net, plan)
        extra = len(plan) - len(copied) + len(inverters) - before
        inverters.clear()
        inverters.update(saved)
        loads.update(saved_loads)
        return extra

    # Rectification, one net at a time
    cone_order = [entry for entry in netlist.logic]
    replaced = {}
    current = dict(ours)

    def differing_flops(values):
        return sorted(name for name in their_inputs
                      if values.get(our_inputs[name]) != theirs.get(their_inputs[name]))

    def resimulate(overrides):
        values = dict(ours)
        for net, sources, order, evaluate in cone_order:
            if net in overrides:
                values[net] = overrides[net]
                continue
            if net in cone:
                values[net] = evaluate({pin: values.get(item, 0) for pin, item in zip(order, sources)})
        return values

    differing = differing_flops(current)
    cone = fan_in(netlist, [our_inputs[name] for name in differing])
    cone_order = [entry for entry in netlist.logic if entry[0] in cone]
    candidates = sorted(fan_in(golden, [their_inputs[name] for name in differing]))

    # The logic ahead of the corrected choice stays as it is, or a
    # replacement there could run from the choice back into the compare.
    # A buffer or inverter keeps its drive: the net ahead of it is tried.
    frozen = fan_in(netlist, keep)
    frozen |= {net for net in cone
               if re.match(r"sg13g2_(buf|inv)_", netlist.driver.get(net, ("", "", ""))[1])}
    while differing:
        wrong = 0
        for name in differing:
            wrong |= current[our_inputs[name]] ^ theirs[their_inputs[name]]
        # A net that the fix changes differs only in samples where the
        # choice changed
        trials = []
        for ours_net in sorted(cone - set(replaced) - frozen):
            value = current[ours_net]
            for their_net in sorted(candidates):
                for inverted in (0, 1):
                    target = theirs[their_net] ^ (full if inverted else 0)
                    change = value ^ target
                    if change and not change & ~changed & full:
                        overlap = bin(change & wrong).count("1")
                        if overlap:
                            share = overlap / bin(change).count("1")
                            trials.append((-share, -overlap, ours_net, their_net, inverted, target))
        print(f"{len(trials)} trials for {len(differing)} flops")
        best = None
        for *_, ours_net, their_net, inverted, target in sorted(trials)[:1000]:
            after = differing_flops(resimulate({**{n: current[n] for n in replaced}, ours_net: target}))
            if not set(after) < set(differing):
                continue
            price = cost(their_net) + inverted
            score = (len(differing) - len(after)) / max(price, 1)
            if best is None or score > best[0]:
                best = (score, ours_net, their_net, inverted, target, after)
        if best is None:
            break
        _, ours_net, their_net, inverted, target, after = best
        replaced[ours_net] = (their_net, inverted)
        current = resimulate({**{n: current[n] for n in replaced if n != ours_net}, ours_net: target})
        print(f"rectify {ours_net} by {'!' if inverted else ''}{their_net}: {len(differing)} -> {len(after)} flops differ")
        differing = after

    # A net after a replaced one no longer carries its start function,
    # so no copy may start from it
    readers = {}
    for net, sources, _, _ in netlist.logic:
        for item in sources:
            readers.setdefault(item, []).append(net)
    stack = list(replaced)
    while stack:
        net = stack.pop()
        if net in affected:
            continue
        affected.add(net)
        stack.extend(readers.get(net, []))

    affected_all = affected
    replacements = []
    for ours_net, (their_net, inverted) in replaced.items():
        net = source(their_net)
        if inverted:
            inverters.setdefault(net, f"eco_t_inv_{len(inverters)}")
            net = inverters[net]
        replacements.append((ours_net, net))
    targets = {name: source(their_inputs[name]) for name in differing}
    if failed:
        print("TRANSPLANT FAIL: state or port without a match: " + " ".join(sorted(set(failed))[:10]))
        return 1

    # The copies as cells: name, cell, output pin and input pins
    cells = {}
    for net, name in copied.items():
        pins = {pin: source(item) for pin, item in zip(logic[net][2], logic[net][1])}
        cells[name] = (golden.driver[net][1], golden.driver[net][2], pins)
    for net, name in inverters.items():
        cells[name] = ("sg13g2_inv_1", "Y", {"A": net})

    def copy_arrival(name, memo):
        if name not in cells:
            return our_arrival(name)
        if name not in memo:
            memo[name] = max([copy_arrival(item, memo) for item in cells[name][2].values()] or [0.0]) + GATE_NS
        return memo[name]

    # A copied three-input NAND with one inverted input is slow on its
    # plain inputs: the later of them moves to a two-input NAND after a
    # NOR of the other two, which arrive earlier.
    remapped = 0
    for name in sorted(cells):
        master, output, pins = cells[name]
        if master != "sg13g2_nand3b_1":
            continue
        late, early = sorted((pins["B"], pins["C"]), key=lambda item: copy_arrival(item, {}), reverse=True)
        term = f"{name}_t"
        cells[term] = ("sg13g2_nor2b_1", "Y", {"A": pins["A_N"], "B_N": early})
        cells[name] = ("sg13g2_nand2_1", "Y", {"A": late, "B": term})
        remapped += 1

    # Copies that nothing reads any more are dropped
    used = {net for _, net in replacements} | set(targets.values())
    stack = list(used)
    while stack:
        name = stack.pop()
        for item in cells.get(name, ("", "", {}))[2].values():
            if item in cells and item not in used:
                used.add(item)
                stack.append(item)
    cells = {name: cell for name, cell in cells.items() if name in used}

    # The patch as cells, simulated on states it was not found on
    check_ours, check_theirs = shared_values(netlist, golden, 1, seed + 1, hold)
    copies = {}
    for name in topological_copies(cells):
        master, output, pins = cells[name]
        library = netlist.cells[master]
        order, evaluate = compile_function(library["outputs"][output], library["inputs"])
        copies[name] = evaluate({pin: copies.get(pins[pin], check_ours.get(pins[pin], 0)) for pin in order})
    overrides = {ours_net: copies[net] if net in copies else check_ours[net] for ours_net, net in replacements}
    patched = dict(check_ours)
    for net, sources, order, evaluate in netlist.logic:
        if net in overrides:
            patched[net] = overrides[net]
        elif net in affected_all:
            patched[net] = evaluate({pin: patched.get(item, 0) for pin, item in zip(order, sources)})
    wrong = []
    for name in their_inputs:
        value = copies[targets[name]] if name in targets else patched.get(our_inputs[name])
        if value != check_theirs.get(their_inputs[name]):
            wrong.append(name)
    if wrong:
        print(f"TRANSPLANT FAIL: the patch leaves {len(wrong)} flops different: " + " ".join(wrong[:6]))
        return 1

    lines = [f"rectified_nets {len(replacements)}", f"differing_flops {len(targets)}",
             f"copied_cells {len(cells)}", f"remapped {remapped}"]
    for name, (master, output, pins) in cells.items():
        lines.append(f"cell {name} {master} {output}={name} " + " ".join(f"{pin}={item}" for pin, item in pins.items()))
    for ours_net, net in replacements:
        lines.append(f"replace {ours_net} {net}")
    for flop, net in targets.items():
        lines.append(f"data {flop} {net}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    return 0


def main():
    global WIDTH, MASK
    parser = argparse.ArgumentParser(description="Find the nets of the E_q choice by simulation")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--width", type=int, default=WIDTH, help="samples simulated side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compare", help="a second netlist whose flop inputs must match")
    parser.add_argument("--plan", help="write the nets that the ECO edits to this file")
    parser.add_argument("--registers", action="append", default=[], help="flop instances to compare (regex)")
    parser.add_argument("--changed", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="a net before and after the fix, whose difference marks the samples it changes")
    parser.add_argument("--timing", help="net, arrival and slack of the start, one a line")
    parser.add_argument("--keep", action="append", default=[],
                        help="a net whose fan-in cone the transplant may not edit")
    parser.add_argument("--transplant", nargs=2, metavar=("GOLDEN", "OUT"),
                        help="write the cells of GOLDEN that the flops whose next state differs need")
    args = parser.parse_args()
    WIDTH = args.width
    MASK = (1 << WIDTH) - 1

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(netlist.logic)} logic outputs, "
          f"{len(netlist.state)} state outputs")

    if args.transplant:
        golden = Netlist(args.transplant[0], cells)
        hold = {"scan_en": 0, "test_mode": 0}
        if not args.changed:
            parser.error("--transplant needs --changed")
        timing = {}
        if args.timing:
            for line in open(args.timing):
                name, arrival, slack = line.split()
                timing[clean(name.replace("\\[", "[").replace("\\]", "]"))] = (float(arrival), float(slack))
        return write_transplant(netlist, golden, args.rounds, args.seed, hold, args.transplant[1], args.changed,
                                args.keep, timing)

    if args.compare:
        other = Netlist(args.compare, cells)
        hold = {"scan_en": 0, "test_mode": 0}
        shared, differing = compare(netlist, other, args.registers, args.rounds, args.seed, hold)
        if not shared:
            print("COMPARE FAIL: no flop output is shared by the two netlists")
            return 1
        for name in differing:
            print(f"differs {name}")
        print(f"COMPARE {'FAIL' if differing else 'PASS'}: {len(shared)} flop inputs, {len(differing)} differ")
        return 1 if differing else 0

    candidates = find(netlist, args.rounds, args.seed)
    if args.plan:
        return write_plan(netlist, candidates, args.plan)
    for (key, net), polarity in sorted(candidates.items()):
        driver = netlist.driver.get(net, ("input", "-", "-"))
        loads = netlist.loads.get(net, [])
        print(f"{key:18s} {'inverted' if polarity else 'equal':8s} {net:48s} {driver[1]:18s} {driver[0]:24s} "
              f"{len(loads)} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
