"""Cells of a gate netlist with their Liberty masters, read without a tool."""

import os
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
LIBERTY = [os.path.join(PLATFORM, "sg13g2_stdcell_typ_1p20V_25C.lib"),
           os.path.join(PLATFORM, "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")]


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# liberty
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, masters, macro):
    depth = 0
    master = None
    pin = None
    master_depth = pin_depth = 0
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    for line in text.splitlines():
        head = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
        if head:
            group, name = head.groups()
            if group == "cell" and master is None:
                master = masters.setdefault(name, Master(name))
                master.kind = "macro" if macro else None
                master_depth = depth + 1
            elif group in ("pin", "bus") and master is not None and depth == master_depth:
                pin = name
                pin_depth = depth + 1
            elif group in ("ff", "latch") and master is not None and depth == master_depth:
                master.kind = master.kind or {"ff": "flop", "latch": "latch"}[group]
        elif attribute and master is not None:
            key, value = attribute.groups()
            if pin is not None and depth == pin_depth:
                if key == "direction":
                    master.directions[pin] = value.strip()
                elif key == "function":
                    master.functions[pin] = value.replace(" ", "")
                elif key == "clock" and value.strip() == "true":
                    master.clock_pins.add(pin)
            elif depth == master_depth and key == "clock_gating_integrated_cell":
                master.kind = "gate"
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if master is not None and depth < master_depth:
            if master.kind is None:
                master.kind = classify(master)
            master = None


def classify(master):
    inputs, outputs = master.inputs(), master.outputs()
    if re.search(r"_mux2_", master.name):
        return "mux"
    if not outputs:
        return "logic"
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = master.functions.get(outputs[0], "").strip("()")
        if function in (inputs[0], "!" + inputs[0]):
            return "buffer"
    return "logic"


# netlists
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(/\*.*?\*/|//[^\n]*)|(\S)",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def tokens(path):
    for found in TOKEN.finditer(open(path).read()):
        escaped, word, constant, number, comment, mark = found.groups()
        if comment is None:
            yield escaped if escaped is not None else word or constant or number or mark


def read_netlist(path, modules):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            fail(f"{path}: found '{token}' where '{expected}' belongs (token {position})")
        position += 1
        return token

    def expression():
        if stream[position] == "{":
            take("{")
            nets = []
            while stream[position] != "}":
                nets += expression()
                if stream[position] == ",":
                    take(",")
            take("}")
            return nets
        if stream[position] == ")":
            return []
        token = take()
        if re.match(r"\d+'", token):
            return [None]
        if stream[position] == "[":
            take("[")
            index = take()
            take("]")
            token = f"{token}[{index}]"
        return [token]

    while position < len(stream):
        take("module")
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while stream[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if stream[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while stream[position] == ",":
                    take(",")
                    names.append(take())
                take(";")
                if keyword != "wire":
                    for name in names:
                        step = -1 if width and width[0] >= width[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)] if width else [name]
                        module.ports[name] = (keyword, bits)
            elif keyword == "assign":
                fail(f"{path}: assignments are not read, only cell instances")
            else:
                name = take()
                if name == "#":
                    fail(f"{path}: parameters of {keyword} are not read")
                take("(")
                pins = {}
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression()
                    take(")")
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.cells[name] = (keyword, pins)
        take("endmodule")


def connect(module, masters, modules):
    for port, (direction, bits) in module.ports.items():
        if direction == "input":
            for bit in bits:
                module.drivers[bit] = (None, bit)
    for name, (ref, pins) in module.cells.items():
        if ref in modules:
            # a block's port takes its nets most significant bit first
            for port, (direction, bits) in modules[ref].ports.items():
                nets = pins.get(port, [])
                if nets and len(nets) != len(bits):
                    fail(f"{module.name}/{name}: port {port} has {len(bits)} bits and {len(nets)} nets")
                for bit, net in zip(bits, nets):
                    if net is None:
                        continue
                    if direction == "output":
                        module.drivers[net] = (name, bit)
                    else:
                        module.loads[net].append((name, bit))
            continue
        master = masters.get(ref)
        if master is None:
            fail(f"{module.name}/{name}: no Liberty cell {ref}")
        for pin, nets in pins.items():
            direction = master.directions.get(pin)
            if direction is None:
                fail(f"{module.name}/{name}: {ref} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    module.drivers[net] = (name, pin)
                else:
                    module.loads[net].append((name, pin))
