# ---------------------------------------------------------------
# netlist.py: flat netlist and Liberty cell readers
# ---------------------------------------------------------------

import re


class ParseError(Exception):
    pass


# ===============================================================
# Verilog netlist
# ===============================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def nets(self):
        """Map each net to its (instance, pin) pairs; ports appear as (None, port)."""
        loads = {}
        for port in self.ports:
            loads.setdefault(port, []).append((None, port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    loads.setdefault(net, []).append((name, pin))
        return loads


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    netlist = None

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ParseError(f"expected '{value}' near token {position}: {' '.join(tokens[position:position + 8])}")
        position += 1

    # One net reference: a name, a bit of a bus, a constant or nothing
    def net_reference():
        nonlocal position
        token = tokens[position]
        if token in (")", ","):
            return None
        position += 1
        if "'" in token:
            return None
        name = plain_name(token)
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise ParseError(f"part-select in a connection near token {position}")
            position += 3
            name = f"{name}[{index}]"
        return name

    while position < len(tokens):
        token = tokens[position]

        if token == "module":
            if netlist is not None:
                raise ParseError("more than one module; the netlist must be flat")
            netlist = Netlist(plain_name(tokens[position + 1]))
            while tokens[position] != ";":
                position += 1
            position += 1
            continue

        if token == "endmodule":
            position += 1
            continue

        if netlist is None:
            raise ParseError(f"text before the module: {token}")

        # Port and net declarations
        if token in KEYWORDS and token != "assign":
            direction = token
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = range(min(high, low), max(high, low) + 1)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain_name(tokens[position])
                    if direction in ("input", "output", "inout"):
                        for bit in ([f"{name}[{index}]" for index in width] if width else [name]):
                            netlist.ports[bit] = direction
                position += 1
            position += 1
            continue

        if token == "assign":
            position += 1
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            netlist.assigns.append((left, right))
            continue

        # Cell instance
        cell = token
        name = plain_name(tokens[position + 1])
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            expect(".")
            pin = plain_name(tokens[position])
            position += 1
            expect("(")
            if tokens[position] == "{":
                position += 1
                bits = [net_reference()]
                while tokens[position] == ",":
                    position += 1
                    bits.append(net_reference())
                expect("}")
                # A concatenation lists the bus from its top bit down to bit 0
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            else:
                pins[pin] = net_reference()
            expect(")")
        position += 1
        expect(";")
        netlist.instances[name] = (cell, pins)

    if netlist is None:
        raise ParseError(f"no module in {path}")
    return netlist


# ===============================================================
# Liberty cells
# ===============================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    """Pin directions, functions and the sequential kind of every cell."""
    cells = {}
    group = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        position = 0
        while position < len(text):
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace < 0 and close < 0:
                break
            if brace >= 0 and (close < 0 or brace < close):
                chunk = text[position:brace]
                head = chunk[chunk.rfind(";") + 1:]
                apply_attributes(chunk[:len(chunk) - len(head)], stack, cell, attribute)
                match = group.search(head + "{")
                kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and kind == "ff":
                    cell.is_flop = True
                elif cell is not None and kind == "latch":
                    cell.is_latch = True
                elif cell is not None and kind == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                    cell.pins.setdefault(name, "")
                position = brace + 1
            else:
                apply_attributes(text[position:close], stack, cell, attribute)
                kind, name = stack.pop() if stack else ("", "")
                if kind == "cell":
                    cell = None
                position = close + 1
    return cells


def apply_attributes(chunk, stack, cell, attribute):
    if cell is None or not stack:
        return
    kind, name = stack[-1]
    for key, value in attribute.findall(chunk):
        value = value.strip().strip('"')
        if kind == "cell" and key == "clock_gating_integrated_cell":
            cell.is_clock_gate = True
        elif kind == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
            if key == "direction":
                cell.pins[name] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(name)
            elif key == "function":
                cell.functions[name] = value
