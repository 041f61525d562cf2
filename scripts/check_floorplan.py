#!/usr/bin/env python3
"""Hold a placed design to the floorplan and scan targets.

    check_floorplan.py LEVEL DEF SETTINGS CHAINS [--lef FILE]...

LEVEL is lpm_slice or kelpfish_lpm. The kit's technology, cell and SRAM LEF
files are always read; --lef adds others, such as the slice abstract at the top.
Each check prints PASS or FAIL, and any failure, or a check that cannot run,
makes the exit status 1.
"""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT_LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SLICE_ORIENTS = {0: "R0", 1: "MY", 2: "MX", 3: "R180"}
UTILIZATION_TOLERANCE = 5.0
OUTLINE_RATIO = 1.4
OUTLINE_RATIO_TOLERANCE = 0.01
OUTLINE_AREA_MM2 = 7.0
EDGE_TOLERANCE = 2.0


class CheckError(Exception):
    pass


# LEF
def read_lef(path, macros):
    text = open(path).read()
    for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            rects = []
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                if token.group(1):
                    layer = token.group(1)
                else:
                    rects.append((layer, *[float(v) for v in token.groups()[1:]]))
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        macros[name] = {
            "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
            "class": kind.group(1) if kind else "",
            "pins": pins,
        }


# DEF
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "wire_layers": {}}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
                "orient": ORIENTS.get(orient, orient)}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            design["components"][name.replace("\\", "")] = {"master": entry.split()[2], "status": "UNPLACED"}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"USE\s+(\w+)", entry)
        net = re.search(r"NET\s+(\S+)", entry)
        design["pins"].setdefault(name.group(1).replace("\\", ""), []).append({
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1).replace("\\", "") if net else None})
    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            soft = "SOFT" in entry or "PARTIAL" in entry
            design["blockages"].append((soft, *[int(v) / scale for v in rect.groups()]))
    for entry in section("NETS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        head = entry.split("+")[0]
        design["nets"][net] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        if layers:
            design["wire_layers"][net] = layers
    return design


# settings
def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if found and not found.group(2).startswith("["):
            values[found.group(1)] = found.group(2).strip("{}\"")
    return values


def number(settings, name):
    if name not in settings:
        raise CheckError(f"the settings have no {name}")
    return float(settings[name])


# geometry
def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def place_rect(rect, component, macros):
    width, height = macros[component["master"]]["size"]
    x0, y0, x1, y1 = rect
    orient = component["orient"]
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cells(design, macros):
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"] == "CORE" and component["status"] != "UNPLACED":
            yield name, component, master


def spare_share(design, macros, settings, area):
    prefix = settings.get("spare_prefix", "spare") + "_"
    spares = [m["size"][0] * m["size"][1] for name, _, m in cells(design, macros) if name.startswith(prefix)]
    share = 100.0 * sum(spares) / area if area else 0.0
    return f"{len(spares)} spare and tie cells of {sum(spares):.0f} um2 counted in it, {share:.2f}% of the cell area"


def free_row_area(design, row_height):
    hard = [b[1:] for b in design["blockages"] if not b[0]]
    total = 0.0
    for _, x, y, length in design["rows"]:
        spans = sorted((max(b[0], x), min(b[2], x + length)) for b in hard
                       if b[3] > y and b[1] < y + row_height and b[2] > x and b[0] < x + length)
        free, reach = length, x
        for start, end in spans:
            if end <= reach:
                continue
            free -= end - max(start, reach)
            reach = end
        total += free * row_height
    return total


# netlist tracing
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["port_direction"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = macros.get(design["components"].get(inst, {}).get("master"))
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"].get(inst, {}).get("master", "")

    def root(self, net, through=("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"), depth=0):
        """Driver of a net seen through buffers, inverters and delay cells."""
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None
        inst, pin = driver
        if inst != "PIN" and self.master(inst).startswith(through):
            source = self.pin_net.get((inst, "A"))
            return self.root(source, through, depth + 1) if source else driver
        return driver

    def clock_root(self, net, depth=0):
        """Clock port behind a flop's clock pin in mission mode."""
        driver = self.root(net)
        if driver is None or depth > 16:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = self.master(inst)
        if "lgcp" in master or master.startswith("sg13g2_clk"):
            return self.clock_root(self.pin_net.get((inst, "CLK" if "lgcp" in master else "A")), depth + 1)
        if master.startswith("sg13g2_mux2"):
            return self.clock_root(self.pin_net.get((inst, "A0")), depth + 1)
        return f"{inst}/{pin}"


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def synchronizer_first_stages(netlist):
    """Flops that sample another clock domain, and flops with a constant one at D and
    a reset that is not tied off, which are the first stages of reset synchronizers."""
    found = set()
    domain = {}
    for inst, component in netlist.design["components"].items():
        if is_flop(component["master"]):
            domain[inst] = netlist.clock_root(netlist.pin_net.get((inst, "CLK")))
    for inst in domain:
        data = netlist.root(netlist.pin_net.get((inst, "D")))
        if data is None:
            continue
        source, pin = data
        if source in domain and domain[source] != domain[inst]:
            found.add(inst)
        elif source != "PIN" and netlist.master(source).startswith("sg13g2_tiehi"):
            reset = netlist.root(netlist.pin_net.get((inst, "RESET_B")))
            if reset and not netlist.master(reset[0]).startswith("sg13g2_tie"):
                found.add(inst)
    return found, domain


# checks
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, function):
        try:
            ok, detail = function()
        except CheckError as error:
            ok, detail = False, f"cannot run: {error}"
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            ok, detail = False, f"cannot run: {type(error).__name__} {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += 0 if ok else 1


def check_routing_layers(design, settings):
    layers = settings.get("signal_layers", "")
    if layers != "Metal1-Metal5":
        return False, f"settings give signal layers {layers or 'none'}, not Metal1-Metal5"
    high = sorted({pin["layer"] for pins in design["pins"].values() for pin in pins
                   if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS})
    wires = sorted({net for net, layers in design["wire_layers"].items() if layers - set(SIGNAL_LAYERS)})
    if high or wires:
        return False, f"signal pins on {high}, nets routed above Metal5: {wires[:5]}"
    return True, "signal pins and wires on Metal1 to Metal5"


def check_chains(path, count, design, netlist):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"in": words[2], "out": words[3], "length": int(words[4]), "members": []})
        elif words[0] in ("flop", "lockup") and chains:
            chains[-1]["members"].append((words[0], words[1].replace("\\", "")))
        else:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
    first_stages, _ = synchronizer_first_stages(netlist)
    faults = []
    if len(chains) != count:
        faults.append(f"{len(chains)} chains, not {count}")
    for index, chain in enumerate(chains):
        flops = [name for kind, name in chain["members"] if kind == "flop"]
        if len(flops) != chain["length"] or not flops:
            faults.append(f"chain {index} lists {len(flops)} flops against its length {chain['length']}")
            continue
        if flops[-1] in first_stages:
            faults.append(f"chain {index} ends on synchronizer first stage {flops[-1]}")
        previous = ("PIN", chain["in"])
        for kind, name in chain["members"]:
            if name not in design["components"]:
                faults.append(f"chain {index}: {name} is not in the layout")
                break
            pin = "SCD" if kind == "flop" else "D"
            source = netlist.root(netlist.pin_net.get((name, pin)))
            if source is None or source[0] != previous[0] or (previous[0] == "PIN" and source[1] != previous[1]):
                faults.append(f"chain {index}: {name}/{pin} is not driven by {previous[0]}")
                break
            previous = (name, "Q")
        out_net = next((pin["net"] for pin in design["pins"].get(chain["out"], [])), None)
        driver = netlist.root(out_net) if out_net else None
        if driver and netlist.master(driver[0]).startswith("sg13g2_and2"):
            driver = netlist.root(netlist.pin_net.get((driver[0], "A")))
        if driver is None or driver[0] != previous[0]:
            faults.append(f"chain {index}: {chain['out']} is not driven by its last flop")
    if faults:
        return False, "; ".join(faults[:6])
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    return True, f"{len(chains)} chains of {lengths} flops, {len(first_stages)} synchronizer first stages, none at a chain end"


def check_slice(design, macros, settings, chains_path, report):
    netlist = Netlist(design, macros)
    die = design["die"]
    srams = {name: c for name, c in design["components"].items() if c["master"] == SRAM}
    halo = number(settings, "sram_halo")

    def utilization():
        target = number(settings, "target_utilization")
        row_height = macros["sg13g2_buf_1"]["size"][1]
        area = sum(m["size"][0] * m["size"][1] for _, _, m in cells(design, macros))
        free = free_row_area(design, row_height)
        value = 100.0 * area / free
        ok = abs(value - target) <= UTILIZATION_TOLERANCE
        return ok, (f"{value:.1f}% ({area:.0f} um2 of cells over {free:.0f} um2 of free rows), target {target:.0f}%; "
                    f"{spare_share(design, macros, settings, area)}")

    def orientations():
        if len(srams) != 4:
            return False, f"{len(srams)} SRAMs"
        faults = []
        upright = [c for c in srams.values() if c["orient"] == "R0"]
        for top in upright:
            top_box = placed_box(top, macros)
            below = [c for c in srams.values() if c["orient"] == "MX" and abs(c["x"] - top["x"]) < 0.01
                     and placed_box(c, macros)[3] <= top_box[1]]
            if not below:
                faults.append(f"no MX SRAM faces the R0 SRAM at ({top['x']}, {top['y']})")
        if len(upright) != 2:
            faults.append(f"{len(upright)} R0 SRAMs, not 2")
        inner = [name for name, c in srams.items() if placed_box(c, macros)[0] - die[0] > 2 * halo]
        if inner:
            faults.append(f"{len(inner)} SRAMs stand away from the west edge of the slice")
        return not faults, "; ".join(faults) or "two facing pairs, MX below R0, in a column on the west edge"

    def pin_sides():
        wrong = [name for name, pins in design["pins"].items() for pin in pins
                 if pin["use"] not in ("POWER", "GROUND") and pin["y"] is not None and pin["y"] > die[1] + EDGE_TOLERANCE]
        return not wrong, f"{len(wrong)} signal pins off the south edge {wrong[:5]}" if wrong else "every signal pin on the south edge"

    def keep_outs():
        faults = []
        for name, sram in srams.items():
            box = grow(placed_box(sram, macros), halo - 0.01)
            inside = [cell for cell, c, m in cells(design, macros)
                      if overlap(box, (c["x"], c["y"], c["x"] + m["size"][0], c["y"] + m["size"][1]))]
            if inside:
                faults.append(f"{len(inside)} cells within the halo of {name}")
        return not faults, "; ".join(faults) or f"no cell within {halo} um of an SRAM"

    report.check("utilization", utilization)
    report.check("macro orientation", orientations)
    report.check("pin sides", pin_sides)
    report.check("keep-outs", keep_outs)
    report.check("scan chains", lambda: check_chains(chains_path, 2, design, netlist))
    report.check("routing layers", lambda: check_routing_layers(design, settings))


def check_top(design, macros, settings, chains_path, report, slice_master):
    netlist = Netlist(design, macros)
    die = design["die"]
    slices = {}
    for name, component in design["components"].items():
        if component["master"] == slice_master:
            index = re.search(r"(\d+)", name)
            slices[int(index.group(1)) if index else name] = (name, component)
    halo = number(settings, "slice_halo")
    channel_limit = number(settings, "slice_channel")

    def need_slices():
        if sorted(slices) != [0, 1, 2, 3]:
            raise CheckError(f"slices found: {sorted(slices)}")
        if slice_master not in macros:
            raise CheckError(f"no LEF for {slice_master}")

    def orientations():
        need_slices()
        wrong = [f"{name} is {c['orient']}" for index, (name, c) in slices.items() if c["orient"] != SLICE_ORIENTS[index]]
        boxes = {index: placed_box(c, macros) for index, (_, c) in slices.items()}
        if not (boxes[0][0] < boxes[1][0] and boxes[2][0] < boxes[3][0] and boxes[0][1] > boxes[2][1] and boxes[1][1] > boxes[3][1]):
            wrong.append("slices are not NW, NE, SW, SE in index order")
        return not wrong, "; ".join(wrong) or "R0, MY, MX and R180 from NW to SE"

    def channels():
        need_slices()
        boxes = {index: placed_box(c, macros) for index, (_, c) in slices.items()}
        gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        ok = all(0 <= gap <= channel_limit + 0.005 for gap in gaps)
        return ok, f"channels of {gaps[0]:.2f} and {gaps[1]:.2f} um against at most {channel_limit:.0f} um"

    def pin_sides():
        need_slices()
        faults = []
        spine = (max(placed_box(slices[i][1], macros)[1] for i in (2, 3)) , min(placed_box(slices[i][1], macros)[1] for i in (0, 1)))
        for index, (name, component) in slices.items():
            box = placed_box(component, macros)
            facing = box[1] if index in (0, 1) else box[3]
            off = [pin for pin, data in macros[slice_master]["pins"].items() if data["use"] not in ("POWER", "GROUND")
                   and any(abs((place_rect(r[1:], component, macros)[1] if index in (0, 1)
                                else place_rect(r[1:], component, macros)[3]) - facing) > EDGE_TOLERANCE for r in data["rects"])]
            if off:
                faults.append(f"{name} has {len(off)} pins off its spine edge")
        sides = {"west": [], "east": [], "south": []}
        for port, pins in design["pins"].items():
            for pin in pins:
                if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
                    continue
                if port.startswith("hdr_"):
                    sides["west"].append((port, abs(pin["x"] - die[0]) <= EDGE_TOLERANCE))
                elif port.startswith("res_"):
                    ok = abs(pin["x"] - die[2]) <= EDGE_TOLERANCE and spine[0] <= pin["y"] <= spine[1]
                    sides["east"].append((port, ok))
                else:
                    ok = abs(pin["y"] - die[1]) <= EDGE_TOLERANCE
                    if port in ("clk", "rst_n"):
                        ok = ok and abs(pin["x"] - (die[0] + die[2]) / 2) <= channel_limit / 2
                    sides["south"].append((port, ok))
        for side, pins in sides.items():
            wrong = [port for port, ok in pins if not ok]
            if wrong or not pins:
                faults.append(f"{len(wrong)} of {len(pins)} pins off the {side} side {wrong[:4]}")
        counts = ", ".join(f"{len(pins)} {side}" for side, pins in sides.items())
        return not faults, "; ".join(faults) or f"slice pins on the spine edges; top pins {counts}, clk and rst_n at the centre"

    def keep_outs():
        need_slices()
        faults = []
        for index, (name, component) in slices.items():
            box = grow(placed_box(component, macros), halo - 0.01)
            inside = [cell for cell, c, m in cells(design, macros)
                      if overlap(box, (c["x"], c["y"], c["x"] + m["size"][0], c["y"] + m["size"][1]))]
            if inside:
                faults.append(f"{len(inside)} cells within the halo of {name}")
        boxes = {index: placed_box(c, macros) for index, (_, c) in slices.items()}
        for west, east in ((0, 1), (2, 3)):
            channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            covered = any(not soft and b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01
                          and b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01
                          for soft, *b in design["blockages"])
            if not covered:
                faults.append(f"no hard blockage covers the channel between {slices[west][0]} and {slices[east][0]}")
        return not faults, "; ".join(faults) or f"no cell within {halo} um of a slice, both channels blocked"

    def utilization():
        row_height = macros["sg13g2_buf_1"]["size"][1]
        area = sum(m["size"][0] * m["size"][1] for _, _, m in cells(design, macros))
        free = free_row_area(design, row_height)
        return free > 0, (f"{100.0 * area / free:.1f}% of the top's rows ({area:.0f} um2 of cells), no target at the top; "
                          f"{spare_share(design, macros, settings, area)}")

    def outline():
        width, height = die[2] - die[0], die[3] - die[1]
        ratio, area = width / height, width * height / 1e6
        ok = abs(ratio - OUTLINE_RATIO) <= OUTLINE_RATIO_TOLERANCE and area <= OUTLINE_AREA_MM2
        return ok, (f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1 and {area:.3f} mm2 against "
                    f"{OUTLINE_RATIO}:1 within {OUTLINE_RATIO_TOLERANCE} and at most {OUTLINE_AREA_MM2} mm2")

    report.check("outline", outline)
    report.check("macro orientation", orientations)
    report.check("channels", channels)
    report.check("pin sides", pin_sides)
    report.check("keep-outs", keep_outs)
    report.check("utilization", utilization)
    report.check("scan chains", lambda: check_chains(chains_path, 4, design, netlist))
    report.check("routing layers", lambda: check_routing_layers(design, settings))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["lpm_slice", "kelpfish_lpm", "lpm_slice8", "kelpfish_lpm8"])
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("chains")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    report = Report()
    try:
        macros = {}
        for path in KIT_LEFS + args.lef:
            read_lef(path, macros)
        design = read_def(args.def_file)
        design["port_direction"] = read_port_directions(args.def_file)
        settings = read_settings(args.settings)
    except (OSError, CheckError) as error:
        print(f"FAIL inputs: cannot run: {error}")
        return 1
    print(f"{args.level}: {args.def_file}")
    if args.level.startswith("lpm_slice"):
        check_slice(design, macros, settings, args.chains, report)
    else:
        check_top(design, macros, settings, args.chains, report, args.level.replace("kelpfish_lpm", "lpm_slice"))
    print(f"{args.level}: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed")
    return 1 if report.failed else 0


def read_port_directions(path):
    text = open(path).read()
    found = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    directions = {}
    for entry in (found.group(1) if found else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        if name and direction:
            directions[name.group(1).replace("\\", "")] = direction.group(1)
    return directions


if __name__ == "__main__":
    sys.exit(main())
