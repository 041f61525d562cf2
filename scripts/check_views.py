#!/usr/bin/env python3
"""Read the views of one level back against its netlist and layout.

    check_views.py NAME NETLIST DEF LEF LIBERTY... [--test LIBERTY...]

The LEF and each Liberty file must hold the ports of module NAME in the netlist,
bus bits one by one, with the same directions. Supply pins are left out, since
the netlist has none. The LEF's SIZE must equal the die of the DEF, and each
LEF pin must touch the same die edges as that pin in the DEF. A test-mode view
(--test) must also time the scan ports against clk: every bit of scan_in and
scan_en with a setup and a hold check, every bit of scan_out with an arc from
the clock, and test_mode with at least one arc, a check of its own or an arc to
an output. Every item prints PASS or FAIL, a file that cannot be read fails the
items that need it, and any failure makes the exit status 1.
"""

import argparse
import os
import re
import sys

EDGE_TOLERANCE = 0.005
TEST_CLOCK = "clk"
TEST_ARCS = {
    "scan_in": ("setup_rising", "hold_rising"),
    "scan_en": ("setup_rising", "hold_rising"),
    "scan_out": ("rising_edge",),
}
TEST_MODE_PORT = "test_mode"
SIZE_TOLERANCE = 0.001
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "output tristate": "output"}
# point (x, y) of a pin shape turned by each DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def direction(word, where):
    key = " ".join(word.lower().split())
    if key not in DIRECTIONS:
        raise CheckError(f"{where}: unknown direction '{word}'")
    return DIRECTIONS[key]


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# netlist
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    header, body = module.group(1) or "", module.group(2)
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:(?:wire|reg|logic|signed)\s+)*"
                             r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*?)\s*$", re.S)
    ports = {}

    def declare(match):
        kind, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
                raise CheckError(f"{path}: cannot read port '{name}' of {top}")
            name = name.lstrip("\\")
            if name in ports:
                raise CheckError(f"{path}: port {name} of {top} is declared twice")
            ports[name] = (kind, None if high is None else (int(high), int(low)))

    order = [item.strip().lstrip("\\") for item in header.split(",") if item.strip()]
    if any(declaration.match(item) for item in order):
        raise CheckError(f"{path}: module {top} declares its ports in its header, which is not read")
    for statement in body.split(";"):
        found = declaration.match(statement)
        if found:
            declare(found)
    missing = [name for name in order if name not in ports]
    if missing:
        raise CheckError(f"{path}: ports without a direction {missing[:5]}")
    stray = [name for name in ports if name not in order]
    if stray:
        raise CheckError(f"{path}: declarations of {stray[:5]} outside the port list of {top}")
    expanded = {}
    for name in order:
        kind, span = ports[name]
        for bit in ([name] if span is None else bits(name, *span)):
            expanded[bit] = kind
    return expanded, len(order)


# LEF
def read_lef(path, top):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    busbits = re.search(r'^\s*BUSBITCHARS\s+"(.)(.)"\s*;', text, re.M)
    opening, closing = busbits.groups() if busbits else ("[", "]")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {top} has no SIZE")
    pins = {}
    blocks = list(re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M))
    declared = len(re.findall(r"^\s*PIN\s+\S+", body, re.M))
    if len(blocks) != declared:
        raise CheckError(f"{path}: {len(blocks)} of {declared} PIN blocks read")
    for block in blocks:
        name, pin = block.group(1), block.group(2)
        if opening != "[":
            name = name.replace(opening, "[").replace(closing, "]")
        found = re.search(r"^\s*DIRECTION\s+([A-Z ]+?)\s*;", pin, re.M)
        if not found:
            raise CheckError(f"{path}: pin {name} has no DIRECTION")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        boxes = []
        for shape in re.finditer(r"\b(RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", pin):
            values = [float(value) for value in shape.group(2).split()]
            if len(values) < 4 or len(values) % 2:
                raise CheckError(f"{path}: cannot read a {shape.group(1)} of pin {name}")
            xs, ys = values[0::2], values[1::2]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        if name in pins:
            raise CheckError(f"{path}: pin {name} appears twice")
        pins[name] = {"direction": direction(found.group(1), f"{path} pin {name}"),
                      "use": use.group(1) if use else "SIGNAL", "boxes": boxes}
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


# DEF
def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise CheckError(f"{path}: DIEAREA has {len(points)} point")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path}: PINS declares {section.group(1)} pins and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise CheckError(f"{path}: cannot read pin entry '{entry.strip()[:60]}'")
        name = name.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        boxes = []
        for port in re.split(r"\+\s*PORT\b", entry):
            shapes = re.findall(r"\+\s*(?:LAYER|POLYGON)\s+\S+((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                                r"(?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not shapes:
                continue
            if not place:
                raise CheckError(f"{path}: pin {name} has a shape and no placement")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in TURNS:
                raise CheckError(f"{path}: pin {name} has orientation {orient}")
            for shape in shapes:
                corners = [TURNS[orient](int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", shape)]
                px = [(x0 + x) / scale for x, _ in corners]
                py = [(y0 + y) / scale for _, y in corners]
                boxes.append((min(px), min(py), max(px), max(py)))
        pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "boxes": []})["boxes"].extend(boxes)
    return {"die": (min(xs), min(ys), max(xs), max(ys)), "pins": pins}


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    if LIBERTY_TOKEN.sub("", text).strip():
        raise CheckError(f"{path}: characters outside any Liberty token")
    return tokens


def liberty_group(tokens, start, path):
    """Attributes and groups from tokens[start] to the closing brace."""
    group = {"attributes": {}, "groups": []}
    index = start
    while True:
        if index >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a group")
        word = tokens[index]
        if word == "}":
            return group, index + 1
        if word in "(){};:,":
            raise CheckError(f"{path}: '{word}' where a name was expected (token {index})")
        mark = tokens[index + 1] if index + 1 < len(tokens) else ""
        if mark == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in "{}":
                    raise CheckError(f"{path}: attribute {word} has no ';'")
                end += 1
            group["attributes"][word] = " ".join(token.strip('"') for token in tokens[index + 2:end])
            index = end + 1
        elif mark == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            arguments = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            following = tokens[end + 1] if end + 1 < len(tokens) else ""
            if following == "{":
                inner, index = liberty_group(tokens, end + 2, path)
                inner.update(kind=word, arguments=arguments)
                group["groups"].append(inner)
            elif following == ";":
                index = end + 2
            else:
                raise CheckError(f"{path}: {word}(...) is followed by '{following}'")
        else:
            raise CheckError(f"{path}: '{mark}' after {word} (token {index})")


def read_liberty(path, top):
    tokens = liberty_tokens(path)
    if tokens[:2] != ["library", "("]:
        raise CheckError(f"{path}: does not start with a library group")
    root, end = liberty_group(tokens + ["}"], 0, path)
    if end != len(tokens) + 1 or root["attributes"] or len(root["groups"]) != 1:
        raise CheckError(f"{path}: text outside the library group")
    library = root["groups"][0]
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    types = {}
    for group in library["groups"] + cell["groups"]:
        if group["kind"] == "type":
            values = group["attributes"]
            try:
                types[group["arguments"][0]] = (int(values["bit_from"]), int(values["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise CheckError(f"{path}: type {group['arguments']} has no bit_from and bit_to")
    pins = {}
    arcs = {}

    def add(name, value, where):
        if name in pins:
            raise CheckError(f"{path}: pin {name} appears twice")
        if not value:
            raise CheckError(f"{path}: {where} {name} has no direction")
        pins[name] = direction(value, f"{path} pin {name}")
        arcs[name] = set()

    # (related pin, timing type) of each timing group
    def timing(group):
        found = set()
        for arc in group["groups"]:
            if arc["kind"] != "timing":
                continue
            kind = arc["attributes"].get("timing_type", "combinational")
            for related in arc["attributes"].get("related_pin", "").split():
                found.add((related, kind))
        return found

    for group in cell["groups"]:
        if group["kind"] == "pin":
            for name in group["arguments"]:
                add(name, group["attributes"].get("direction"), "pin")
                arcs[name] |= timing(group)
        elif group["kind"] == "bus":
            bus = group["arguments"][0]
            kind = group["attributes"].get("bus_type")
            if kind not in types:
                raise CheckError(f"{path}: bus {bus} has no known bus_type")
            members = {}
            member_arcs = {}
            for member in group["groups"]:
                if member["kind"] != "pin":
                    continue
                for name in member["arguments"]:
                    found = re.fullmatch(rf"(?:{re.escape(bus)})?\[?(\d+)(?::(\d+))?\]?", name)
                    if not found:
                        raise CheckError(f"{path}: cannot read pin {name} of bus {bus}")
                    high = int(found.group(1))
                    low = int(found.group(2)) if found.group(2) else high
                    for bit in bits(bus, high, low):
                        members[bit] = member["attributes"].get("direction")
                        member_arcs.setdefault(bit, set()).update(timing(member))
            expected = bits(bus, *types[kind])
            stray = [bit for bit in members if bit not in expected]
            if stray:
                raise CheckError(f"{path}: pins {stray[:3]} lie outside bus {bus}")
            shared = timing(group)
            for bit in expected:
                add(bit, members.get(bit) or group["attributes"].get("direction"), "bus bit")
                arcs[bit] |= shared | member_arcs.get(bit, set())
        elif group["kind"] == "bundle":
            raise CheckError(f"{path}: bundle {group['arguments']} is not read")
    return {"pins": pins, "arcs": arcs}


# items
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, function):
        try:
            ok, detail = function()
        except CheckError as error:
            ok, detail = False, f"cannot run: {error}"
        except (OSError, UnicodeDecodeError, KeyError, ValueError, IndexError, RecursionError) as error:
            ok, detail = False, f"cannot run: {type(error).__name__} {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Files:
    """Each file is read once, and a file that could not be read fails every item that needs it."""

    def __init__(self):
        self.read = {}

    def get(self, reader, path, *more):
        key = (reader.__name__, path)
        if key not in self.read:
            try:
                self.read[key] = (reader(path, *more), None)
            except (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError, RecursionError) as error:
                self.read[key] = (None, str(error) or type(error).__name__)
        value, error = self.read[key]
        if error:
            raise CheckError(error)
        return value


def compare_ports(expected, found):
    missing = [name for name in expected if name not in found]
    extra = [name for name in found if name not in expected]
    flipped = [f"{name} ({found[name]}, netlist {expected[name]})" for name in expected
               if name in found and found[name] != expected[name]]
    faults = []
    if missing:
        faults.append(f"{len(missing)} missing {missing[:4]}")
    if extra:
        faults.append(f"{len(extra)} not in the netlist {extra[:4]}")
    if flipped:
        faults.append(f"{len(flipped)} directions differ {flipped[:4]}")
    if faults:
        return False, "; ".join(faults)
    return True, f"{len(expected)} port bits with their directions"


def test_arcs(liberty):
    pins, arcs = liberty["pins"], liberty["arcs"]
    faults = []
    counts = []
    for port, kinds in TEST_ARCS.items():
        port_bits = [name for name in pins if name == port or name.startswith(port + "[")]
        if not port_bits:
            faults.append(f"no port {port}")
            continue
        for bit in port_bits:
            missing = [kind for kind in kinds if (TEST_CLOCK, kind) not in arcs[bit]]
            if missing:
                faults.append(f"{bit} has no {' or '.join(missing)} on {TEST_CLOCK}")
        counts.append(f"{port} {len(port_bits)} {'bit' if len(port_bits) == 1 else 'bits'} with {' and '.join(kinds)}")
    if TEST_MODE_PORT not in pins:
        faults.append(f"no port {TEST_MODE_PORT}")
    else:
        checks = len(arcs[TEST_MODE_PORT])
        driven = sorted(name for name, found in arcs.items() if any(related == TEST_MODE_PORT for related, _ in found))
        if not checks and not driven:
            faults.append(f"{TEST_MODE_PORT} has no arc")
        counts.append(f"{TEST_MODE_PORT} with {checks} checks of its own and arcs to {len(driven)} outputs")
    if faults:
        return False, f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}: " + "; ".join(faults[:6])
    return True, f"on {TEST_CLOCK}: " + ", ".join(counts)


def sides(box, die):
    found = set()
    if abs(box[0] - die[0]) <= EDGE_TOLERANCE:
        found.add("west")
    if abs(box[2] - die[2]) <= EDGE_TOLERANCE:
        found.add("east")
    if abs(box[1] - die[1]) <= EDGE_TOLERANCE:
        found.add("south")
    if abs(box[3] - die[3]) <= EDGE_TOLERANCE:
        found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("name")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--test", nargs="+", default=[], metavar="LIBERTY", help="test-mode views")
    args = parser.parse_args()
    files = Files()
    report = Report()
    print(f"{args.name}: views {args.lef} {' '.join(args.liberty + args.test)}")

    def netlist():
        return files.get(read_netlist, args.netlist, args.name)

    def signal_pins(lef):
        return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}

    def netlist_ports():
        ports, count = netlist()
        return True, f"{count} ports, {len(ports)} bits, of module {args.name} in {args.netlist}"

    def lef_ports():
        lef = files.get(read_lef, args.lef, args.name)
        pins = signal_pins(lef)
        supplies = [name for name in lef["pins"] if name not in pins]
        ok, detail = compare_ports(netlist()[0], {name: pin["direction"] for name, pin in pins.items()})
        return ok, f"{detail}, supplies {' '.join(supplies) or 'none'} aside"

    def liberty_ports(path):
        return lambda: compare_ports(netlist()[0], files.get(read_liberty, path, args.name)["pins"])

    def liberty_test_arcs(path):
        return lambda: test_arcs(files.get(read_liberty, path, args.name))

    def lef_size():
        lef = files.get(read_lef, args.lef, args.name)
        die = files.get(read_def, args.def_file)["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        ok = abs(lef["size"][0] - width) <= SIZE_TOLERANCE and abs(lef["size"][1] - height) <= SIZE_TOLERANCE
        return ok, f"SIZE {lef['size'][0]:g} BY {lef['size'][1]:g} against a die of {width:g} by {height:g} um"

    def pin_sides():
        lef = files.get(read_lef, args.lef, args.name)
        layout = files.get(read_def, args.def_file)
        outline = (0.0, 0.0) + lef["size"]
        placed = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
        faults = []
        counts = {}
        for name, pin in signal_pins(lef).items():
            if name not in placed:
                faults.append(f"{name} is not in the DEF")
                continue
            view = set().union(*[sides(box, outline) for box in pin["boxes"]])
            layout_sides = set().union(*[sides(box, layout["die"]) for box in placed[name]["boxes"]])
            if not view or view != layout_sides:
                faults.append(f"{name} {'/'.join(sorted(view)) or 'inside'} in the LEF, "
                              f"{'/'.join(sorted(layout_sides)) or 'inside'} in the DEF")
            for side in view:
                counts[side] = counts.get(side, 0) + 1
        unmatched = [name for name in placed if name not in signal_pins(lef)]
        if unmatched:
            faults.append(f"{len(unmatched)} DEF pins not in the LEF {unmatched[:4]}")
        if faults:
            return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
        spread = ", ".join(f"{counts[side]} {side}" for side in ("north", "east", "south", "west") if side in counts)
        return True, f"every LEF pin on its DEF side ({spread})"

    report.check("netlist ports", netlist_ports)
    report.check(f"LEF ports {os.path.basename(args.lef)}", lef_ports)
    for path in args.liberty + args.test:
        report.check(f"Liberty ports {os.path.basename(path)}", liberty_ports(path))
    for path in args.test:
        report.check(f"test arcs {os.path.basename(path)}", liberty_test_arcs(path))
    report.check("LEF size", lef_size)
    report.check("pin sides", pin_sides)
    print(f"{args.name} views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
