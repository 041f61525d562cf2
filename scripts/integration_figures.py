#!/usr/bin/env python3
"""Figures of the integration notes, as reStructuredText tables, from one build folder."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# product: empty for the 24-port block, 8 for the 8-port variant
PRODUCT = ""
TOP = "kelpfish_lpm"
SLICE = "lpm_slice"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
SIDES = ("west", "east", "south", "north")
RUNS = (("workload", "full"), ("quarter", "quarter"), ("idle", "idle"))
RATIO_LIMITS = {"quarter": 40.0, "idle": 15.0}
LOAD_SCALE = 1.25
SLICE_COPIES = 4
CLOCK_PORTS = ("clk", "ring_clk")
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# A clock check prints its figures to 1 ps.
LOG_TOLERANCE = 0.0011


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    return path


def read(path):
    with open(need(path)) as handle:
        return handle.read()


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def span(values, digits):
    low, high = min(values), max(values)
    if abs(high - low) < 0.5 * 10 ** -digits:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((f"   * - {cell}" if index == 0 else f"     - {cell}").rstrip())
    print("\n".join(lines) + "\n")


class Figures:
    def __init__(self, build, commit):
        self.build = build
        self.commit = commit
        self.top = os.path.join(build, TOP)
        self.slice = os.path.join(build, SLICE)
        self.checks = os.path.join(build, "own-checks" + PRODUCT)
        self.problems = []

    def caption(self, title):
        return f"{title}, build of {self.commit}"

    def problem(self, message):
        self.problems.append(message)

    # final layout of the top
    def read_def(self):
        path = os.path.join(self.top, "final.def")
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
        if not (units and die and section):
            raise Missing(f"{path}: no UNITS, DIEAREA or PINS section")
        scale = float(units.group(1))
        x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
        self.die = (x1 - x0, y1 - y0)

        entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
        if len(entries) != int(section.group(1)):
            raise Missing(f"{path}: PINS lists {section.group(1)} pins and holds {len(entries)}")
        self.pins = []
        for entry in entries:
            name = entry.split()[0].replace("\\", "")
            use = re.search(r"\+ USE (\w+)", entry)
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if not shapes:
                raise Missing(f"{path}: pin {name} has no placed shape")
            for layer, *numbers, orient in shapes:
                if orient not in DEF_ORIENTS:
                    raise Missing(f"{path}: pin {name} has orientation {orient}")
                left, bottom, right, top, x, y = (int(value) / scale for value in numbers)
                corners = [self.turn(orient, left, bottom), self.turn(orient, right, top)]
                box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                self.pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": layer, "box": box,
                                  "direction": direction.group(1).lower() if direction else "input"})

        self.slices = []
        for name, x, y, orient in re.findall(rf"^\s*- (\S+) {SLICE} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                             text, re.M):
            self.slices.append((name.replace("\\", ""), int(x) / scale, int(y) / scale, DEF_ORIENTS.get(orient, orient)))
        if len(self.slices) != SLICE_COPIES:
            raise Missing(f"{path}: {len(self.slices)} placed copies of {SLICE}, not {SLICE_COPIES}")

    @staticmethod
    def turn(orient, x, y):
        return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]

    def side(self, box):
        width, height = self.die
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        return side, (y if side in ("west", "east") else x)

    def pins_by_side(self):
        self.read_def()
        width, height = self.die
        rows = [["Die", f"{width:.2f} x {height:.2f} um"]]
        rows += [[f"``{name}``", f"lower left corner at ({x:.2f}, {y:.2f}) um, {orient}"] for name, x, y, orient in self.slices]
        table(self.caption("Outline of the final layout"), ["Item", "Value"], rows)

        groups = defaultdict(list)
        for pin in self.pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side, position = self.side(pin["box"])
            groups[(side, base_name(pin["name"]))].append((position, pin["layer"]))
        rows = []
        for (side, name), pins in sorted(groups.items(), key=lambda item: (SIDES.index(item[0][0]),
                                                                           min(p for p, _ in item[1]))):
            positions = sorted({round(position, 3) for position, _ in pins})
            where = span(positions, 2)
            if len(positions) > 1:
                pitch = min(b - a for a, b in zip(positions, positions[1:]))
                where += f", pitch {pitch:.2f}"
            layers = ", ".join(sorted({layer for _, layer in pins}))
            rows.append([side, f"``{name}``", len(pins), layers, where])
        table(self.caption("Signal pins by side, positions in um (y on the west and east edges, "
                           "x on the south and north edges)"),
              ["Side", "Port", "Pins", "Layers", "Positions (um)"], rows)

    # port budgets and slack
    def ports(self):
        timing = os.path.join(self.build, "signoff", TOP, "timing")
        if os.path.isdir(timing):
            self.ports_from_signoff(timing)
        else:
            print(f"integration figures: {timing} is missing, port slack comes from the flat timing reports",
                  file=sys.stderr)
            self.ports_from_flat()

    @staticmethod
    def corner_folder(timing, mode, corner):
        folder = os.path.join(timing, mode)
        if not os.path.isdir(folder):
            raise Missing(f"{folder} is missing")
        found = [name for name in sorted(os.listdir(folder)) if name.startswith(corner + "_")]
        if len(found) != 1:
            raise Missing(f"{folder}: {len(found)} folders of the {corner} corner")
        return os.path.join(folder, found[0], "sta.tsv")

    def ports_from_signoff(self, timing):
        references = []
        for mode in MODES:
            ports = {}
            budgets = defaultdict(dict)
            slack = defaultdict(dict)
            for corner in CORNERS:
                path = need(self.corner_folder(timing, mode, corner))
                with open(path) as handle:
                    for number, line in enumerate(handle, 1):
                        fields = line.rstrip("\n").split("\t")
                        try:
                            self.read_timing_record(fields, corner, ports, budgets, slack, references, mode)
                        except (IndexError, ValueError):
                            raise Missing(f"{path}:{number}: cannot read {line.strip()[:120]!r}")
                if not any(key[0] == corner for group in slack.values() for key in group):
                    raise Missing(f"{path}: no slack of a port path")
            self.port_table(mode, ports, budgets, slack, "sign-off timing of the top")
        table(self.caption("Clock arrival that the port delays count from (register nearest the mean arrival)"),
              ["Mode", "Corner", "Clock", "Register", "Arrival (ns)"], references)

    def read_timing_record(self, fields, corner, ports, budgets, slack, references, mode):
        kind = fields[0]
        if kind == "port":
            ports[fields[1]] = fields[2]
            # the fifth field of a port record is set where the port is constant in the mode
            if fields[4] == "1":
                budgets[fields[1]][("constant", "")] = (1, "")
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            value = float(fields[2])
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            side = "max" if "-max" in fields else "min"
            port = fields[-1].removeprefix("ports:")
            budgets[port][(fields[1], side)] = (value, clock)
        elif kind == "sdc" and fields[1] == "set_max_delay" and fields[3] == "-from" and fields[4].startswith("ports:"):
            for port in fields[4].split():
                budgets[port.removeprefix("ports:")][("set_max_delay", "max")] = (float(fields[5]), "")
        elif kind == "sdc" and fields[1] == "set_case_analysis":
            budgets[fields[3].removeprefix("ports:")][("set_case_analysis", "")] = (int(fields[2]), "")
        elif kind == "sdc" and fields[1] == "create_clock":
            budgets[fields[-1].removeprefix("ports:")][("create_clock", "")] = (float(fields[5]), fields[3])
        elif kind == "reference":
            references.append([mode, corner, fields[1], f"``{fields[2]}``", f"{float(fields[3]):.3f}"])
        elif kind == "slack":
            side, check, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check.startswith("output"):
                port = end
            elif "/" not in start:
                port = start
            else:
                return
            key = (corner, side)
            group = slack[port]
            if key not in group or value < group[key]:
                group[key] = value

    def port_table(self, mode, ports, budgets, slack, source, complete=True):
        groups = defaultdict(list)
        for port, direction in ports.items():
            groups[base_name(port)].append(port)
        rows = []
        for name in sorted(groups, key=lambda group: (ports[groups[group][0]], group)):
            members = groups[name]
            first = budgets.get(members[0], {})
            if ("create_clock", "") in first:
                continue
            if ("set_case_analysis", "") in first:
                rows.append([f"``{name}``", ports[members[0]], f"held at {first[('set_case_analysis', '')][0]}",
                             "", "", ""])
                continue
            if all(("constant", "") in budgets.get(port, {}) for port in members):
                rows.append([f"``{name}``", ports[members[0]], "constant in this mode", "", "", ""])
                continue
            timed = [port for port in members if port in slack]
            if complete and not timed and not any(budgets.get(port) for port in members):
                rows.append([f"``{name}``", ports[members[0]], "no constraint in this mode", "", "", ""])
                continue
            if not timed:
                self.problem(f"ports {mode}: no slack of a path of {name} in the {source}")
                rows.append([f"``{name}``", ports[members[0]], "not found", "not found", "not found", "none"])
                continue
            budget = self.budget_text(name, members, budgets)
            cells = []
            for side in ("max", "min"):
                values = [(slack[port][(corner, side)], corner) for port in timed for corner in CORNERS
                          if (corner, side) in slack[port]]
                if values:
                    value, corner = min(values)
                    cells.append(f"{value:.3f} ({corner})")
                elif side == "min" and ("set_max_delay", "max") in first:
                    cells.append("no hold check")
                else:
                    self.problem(f"ports {mode}: no {side} slack of {name} in the {source}")
                    cells.append("not found")
            rows.append([f"``{name}``", ports[members[0]], budget, *cells, f"{len(timed)} of {len(members)}"])
        table(self.caption(f"Port budgets and worst slack in mode {mode}, from the {source}"),
              ["Port", "Direction", "Outside the block", "Setup slack (ns)", "Hold slack (ns)", "Ports with a path"],
              rows)

    def budget_text(self, name, members, budgets):
        texts = set()
        for port in members:
            entry = budgets.get(port, {})
            for command, verb in (("set_input_delay", "input"), ("set_output_delay", "output")):
                if (command, "max") in entry and (command, "min") in entry:
                    low = entry[(command, "min")][0]
                    high, clock = entry[(command, "max")]
                    texts.add(f"{verb} delay {low:.1f} to {high:.1f} ns on {clock}")
                elif (command, "max") in entry or (command, "min") in entry:
                    side = "max" if (command, "max") in entry else "min"
                    value, clock = entry[(command, side)]
                    texts.add(f"{verb} delay {side} {value:.1f} ns on {clock}")
            if ("set_max_delay", "max") in entry:
                texts.add(f"at most {entry[('set_max_delay', 'max')][0]:.1f} ns to any register")
        if len(texts) != 1:
            self.problem(f"ports: {name} has {len(texts)} budgets: {sorted(texts)}")
            return "; ".join(sorted(texts)) or "none"
        return texts.pop()

    def ports_from_flat(self):
        if not hasattr(self, "pins"):
            self.read_def()
        ports = {pin["name"]: pin["direction"] for pin in self.pins
                 if pin["use"] not in ("POWER", "GROUND") and pin["name"] not in CLOCK_PORTS}
        for mode in MODES:
            path = os.path.join(self.checks, f"timing.{TOP}.{mode}.rpt")
            budgets = defaultdict(dict)
            slack = defaultdict(dict)
            for block in re.split(r"^(?=Startpoint: )", read(path), flags=re.M)[1:]:
                start = re.search(r"^Startpoint: (\S+)(?: \((input|output) port clocked by (\S+)\))?", block, re.M)
                end = re.search(r"^Endpoint: (\S+)(?: \((input|output) port clocked by (\S+)\))?", block, re.M)
                side = re.search(r"^Path Type: (max|min)", block, re.M)
                corner = re.search(r"^Corner: (\S+)", block, re.M)
                value = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
                if not (start and end and side and corner and value):
                    raise Missing(f"{path}: cannot read the path from {block.splitlines()[0]!r}")
                for match, direction in ((start, "input"), (end, "output")):
                    if match.group(2) != direction:
                        continue
                    port = match.group(1)
                    # the report gives an output delay as the time it takes off the required time
                    delay = re.search(rf"^\s*(-?[\d.]+)\s+-?[\d.]+\s+{direction} external delay", block, re.M)
                    if delay:
                        number = float(delay.group(1))
                        if direction == "output":
                            number = 0.0 - number
                        budgets[port][(f"set_{direction}_delay", side.group(1))] = (number, match.group(3))
                    key = (corner.group(1), side.group(1))
                    if key not in slack[port] or float(value.group(1)) < slack[port][key]:
                        slack[port][key] = float(value.group(1))
            self.port_table(mode, ports, budgets, slack, "flat timing check, five worst paths a group", False)
        self.problem("ports: the flat timing reports list the five worst paths of each group, so most port "
                     "groups have no slack there")

    # clock arrivals
    def read_clock_log(self, mode, clock="clk", name="clock"):
        path = os.path.join(self.checks, f"{name}.{TOP}.{mode}.log")
        text = read(path)
        count = re.search(rf"^clock: (\d+) sinks of {clock}, (\d+) of them on (\d+) SRAMs$", text, re.M)
        if not count:
            raise Missing(f"{path}: no count of the clock sinks")
        figures = {"sinks": int(count.group(1)), "sram_pins": int(count.group(2))}
        for corner in CORNERS:
            for figure in ("insertion", "skew"):
                found = re.search(rf"^(?:PASS|FAIL) clock {figure} {mode} {corner}: (-?[\d.]+) ns", text, re.M)
                if not found:
                    raise Missing(f"{path}: no {figure} at the {corner} corner")
                figures[(figure, corner)] = float(found.group(1))
        return figures

    def read_clock_report(self, mode, name="clock"):
        path = os.path.join(self.checks, f"{name}.{TOP}.{mode}.rpt")
        arrivals = {corner: {} for corner in CORNERS}
        with open(need(path)) as report:
            for number, line in enumerate(report, 1):
                words = line.split()
                if not words or words[0] == "#" or (len(words) == 5 and words[2] == "slew"):
                    continue
                try:
                    if len(words) != 5 or words[0] != mode:
                        raise ValueError
                    arrivals[words[1]][words[2]] = (float(words[3]), float(words[4]))
                except (KeyError, ValueError):
                    raise Missing(f"{path}:{number}: cannot read {line.strip()[:120]!r}")
        return path, arrivals

    def instances(self, path, master):
        names = re.findall(rf"^\s*{master}\s+(\S+)\s*\(", read(path), re.M)
        return [name.lstrip("\\") for name in names]

    def sram_clock_pins(self):
        copies = self.instances(os.path.join(self.top, "final.v"), SLICE)
        srams = self.instances(os.path.join(self.slice, "final.v"), SRAM)
        if len(copies) != SLICE_COPIES or not srams:
            raise Missing(f"netlists hold {len(copies)} copies of {SLICE} and {len(srams)} SRAMs in each")
        return {f"{copy}/{sram}/{pin}" for copy in copies for sram in srams for pin in SRAM_CLOCK_PINS}

    def ring_count(self):
        path = os.path.join(self.top, "final.log")
        counts = set(re.findall(r"^\S+ corner: top \d+ clock pins, .* (\d+) on ring_clk", read(path), re.M))
        if len(counts) != 1:
            raise Missing(f"{path}: no single count of the registers on ring_clk")
        return int(counts.pop())

    def clock(self):
        sram_pins = self.sram_clock_pins()
        reports = {}
        for mode in MODES:
            log = self.read_clock_log(mode)
            path, arrivals = self.read_clock_report(mode)
            for corner in CORNERS:
                sinks = arrivals[corner]
                lates = [late for _, late in sinks.values()]
                if len(sinks) != log["sinks"]:
                    raise Missing(f"{path}: {len(sinks)} {corner} sinks against {log['sinks']} in its log")
                missing = sram_pins - set(sinks)
                if missing or len(sram_pins) != log["sram_pins"]:
                    raise Missing(f"{path}: {len(missing)} SRAM clock pins have no {corner} arrival, "
                                  f"{len(sram_pins)} against {log['sram_pins']} in its log")
                if abs(max(lates) - log[("insertion", corner)]) > LOG_TOLERANCE or \
                        abs(max(lates) - min(lates) - log[("skew", corner)]) > LOG_TOLERANCE:
                    raise Missing(f"{path}: insertion or skew at the {corner} corner differs from its log")
            reports[mode] = (arrivals, log)

        # The check keeps a register behind the ring clock mux only where clk passes the mux, so the
        # registers that only the test modes add are the ring domain.
        core = set(reports["func"][0]["slow"]) - sram_pins
        ring = {}
        for mode in MODES[1:]:
            names = set(reports[mode][0]["slow"])
            if not core <= names:
                raise Missing(f"mode {mode} lacks {len(core - names)} of the sinks of mode func")
            ring[mode] = names - core - sram_pins
        expected = self.ring_count()
        for mode, names in ring.items():
            if len(names) != expected:
                self.problem(f"clock: mode {mode} adds {len(names)} sinks against {expected} registers on "
                             f"ring_clk in the layout's log")

        def arrival_span(sinks, names):
            return span([sinks[name][0] for name in names] + [sinks[name][1] for name in names], 3)

        rows = []
        for mode in MODES:
            arrivals, log = reports[mode]
            for corner in CORNERS:
                sinks = arrivals[corner]
                rows.append([mode, corner, arrival_span(sinks, core), arrival_span(sinks, sram_pins),
                             f"{log[('skew', corner)]:.3f}", len(sinks)])
        table(self.caption("Insertion delay of clk from its pin, earliest early arrival to latest late arrival, "
                           "and skew of the late arrivals over every sink"),
              ["Mode", "Corner", "Flip-flops (ns)", "SRAM clock pins (ns)", "Skew (ns)", "Sinks"], rows)

        rows = []
        ring_log = self.read_clock_log("func", "ring_clk", "clock_ring")
        ring_path, ring_arrivals = self.read_clock_report("func", "clock_ring")
        for corner in CORNERS:
            sinks = ring_arrivals[corner]
            lates = [late for _, late in sinks.values()]
            if len(sinks) != ring_log["sinks"] or not sinks:
                raise Missing(f"{ring_path}: {len(sinks)} {corner} sinks against {ring_log['sinks']} in its log")
            if abs(max(lates) - ring_log[("insertion", corner)]) > LOG_TOLERANCE or \
                    abs(max(lates) - min(lates) - ring_log[("skew", corner)]) > LOG_TOLERANCE:
                raise Missing(f"{ring_path}: insertion or skew at the {corner} corner differs from its log")
            rows.append(["func", corner, "``ring_clk``", len(sinks), arrival_span(sinks, list(sinks))])
        for mode in MODES[1:]:
            arrivals = reports[mode][0]
            for corner in CORNERS:
                rows.append([mode, corner, "``clk`` through the ring clock mux", len(ring[mode]),
                             arrival_span(arrivals[corner], ring[mode])])
        table(self.caption("Insertion delay of the ring domain, earliest early arrival to latest late arrival"),
              ["Mode", "Corner", "Clock", "Flip-flops", "Arrivals (ns)"], rows)

    # supply
    def read_ir(self):
        folder = os.path.join(self.checks, "ir")
        slice_log = read(os.path.join(folder, f"{SLICE}.log"))
        top_path = os.path.join(folder, f"{TOP}.log")
        top_log = read(top_path)
        figures = {}
        for rail in ("VDD", "VSS"):
            level = re.search(rf"^(PASS|FAIL) ir {SLICE} {rail}: ([\d.]+) mV \(([\d.]+)%\) in (\S+) at full load, "
                              rf"[\d.]+ mW \(share ([\d.]+)%\)", slice_log, re.M)
            top = re.search(rf"^(PASS|FAIL) ir {TOP} {rail}: ([\d.]+) mV \(([\d.]+)%\) at full load "
                            rf"\(share ([\d.]+)%\)", top_log, re.M)
            flat = re.findall(rf"^(?:PASS|FAIL) ir flat (\S+) {rail}: ([\d.]+) mV \(([\d.]+)%\) at full load, "
                              rf"([\d.]+) mV \(([\d.]+)%\) at ([\d.]+)x \(limit ([\d.]+)%\)", top_log, re.M)
            if not level or not top or len(flat) != SLICE_COPIES:
                raise Missing(f"{folder}: the {rail} figures of the slice, the top or the {SLICE_COPIES} flat copies "
                              f"are missing from the logs")
            worst = max(flat, key=lambda found: float(found[1]))
            figures[rail] = {"slice": level.groups(), "top": top.groups(), "flat": worst}
        voltage = re.search(r"^Net\s+: VDD\n(?:.*\n){2}Supply voltage\s+: ([\d.e+-]+) V", top_log, re.M)
        top_cells = re.search(rf"^ir: {TOP} own cells draw ([\d.]+) mW", top_log, re.M)
        copies = re.findall(rf"^ir: {SLICE} (\S+) draws ([\d.]+) mW, of which the SRAMs ([\d.]+) mW", slice_log, re.M)
        if not voltage or not top_cells or len(copies) != SLICE_COPIES:
            raise Missing(f"{folder}: the supply voltage or the load of the top or of the slice copies is missing")
        figures["voltage"] = float(voltage.group(1))
        figures["load"] = [("own cells of the top", float(top_cells.group(1)), None)]
        figures["load"] += [(f"``{copy}``", float(power), float(sram)) for copy, power, sram in copies]
        return figures

    def supply(self):
        if not hasattr(self, "pins"):
            self.read_def()
        taps = defaultdict(list)
        for pin in self.pins:
            if pin["use"] in ("POWER", "GROUND"):
                side, position = self.side(pin["box"])
                taps[(pin["name"], side, pin["layer"])].append((position, pin["box"]))
        if not taps:
            raise Missing(f"{self.top}/final.def: no supply pins")
        rows = []
        for (rail, side, layer), found in sorted(taps.items(), key=lambda item: (item[0][0], SIDES.index(item[0][1]))):
            found.sort()
            widths = {round(box[2] - box[0], 3) for _, box in found}
            heights = {(round(box[1], 3), round(box[3], 3)) for _, box in found}
            rows.append([rail, side, layer, len(found), ", ".join(f"{position:.2f}" for position, _ in found),
                         ", ".join(f"{width:.2f}" for width in sorted(widths)),
                         ", ".join(f"{low:.2f} to {high:.2f}" for low, high in sorted(heights))])
        table(self.caption("Supply taps"), ["Rail", "Edge", "Layer", "Taps", "Centres, x (um)", "Width (um)",
                                            "Extent, y (um)"], rows)

        ir = self.read_ir()
        total = sum(power for _, power, _ in ir["load"])
        rows = [[name, f"{power:.2f}", f"{sram:.2f}" if sram is not None else ""] for name, power, sram in ir["load"]]
        rows.append(["Block", f"{total:.2f}", f"{sum(sram or 0.0 for _, _, sram in ir['load']):.2f}"])
        table(self.caption("Load of the drop analysis at full load, typical corner"),
              ["Part", "Power (mW)", "Of which SRAMs (mW)"], rows)
        volts = ir["voltage"]
        rows = [[name, f"{total * scale:.2f}", f"{total * scale / volts:.1f}"]
                for name, scale in (("Full load", 1.0), (f"{LOAD_SCALE:g} times full load", LOAD_SCALE))]
        table(self.caption(f"Supply current of each rail at {volts:.2f} V"), ["Load", "Power (mW)", "Current (mA)"],
              rows)

        rows = []
        for rail in ("VDD", "VSS"):
            figures = ir[rail]
            _, slice_mv, slice_pct, copy, share = figures["slice"]
            _, top_mv, top_pct, top_share = figures["top"]
            flat_copy, flat_mv, flat_pct, scaled_mv, scaled_pct, scale, limit = figures["flat"]
            rows.append([rail, f"{slice_mv} ({slice_pct}%) in ``{copy}``", f"{top_mv} ({top_pct}%)",
                         f"{flat_mv} ({flat_pct}%) in ``{flat_copy}``", f"{scaled_mv} ({scaled_pct}%)"])
        table(self.caption(f"Static drop from the taps in mV, typical corner (limits {share}% a level at full load, "
                           f"{limit}% flat at {scale} times)"),
              ["Rail", "Slice, busiest copy, full load", "Top, full load", "Flat, worst copy, full load",
               f"Flat, worst copy, {scale} times"], rows)

    # standard-cell power
    def power(self):
        path = os.path.join(self.checks, "power", "power.log")
        cells = defaultdict(float)
        srams = defaultdict(float)
        for run, _, total, macro, pad, _, unannotated in re.findall(
                r"^POWER (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$", read(path), re.M):
            if int(unannotated):
                raise Missing(f"{path}: {unannotated} pins have no activity in the {run} run")
            cells[run] += float(total) - float(macro) - float(pad)
            srams[run] += float(macro)
        if any(run not in cells for run, _ in RUNS):
            raise Missing(f"{path}: the runs {', '.join(run for run, _ in RUNS if run not in cells)} are missing")
        full = cells["workload"]
        rows = []
        for run, load in RUNS:
            ratio = f"{100 * cells[run] / full:.1f}%" if run != "workload" else ""
            limit = f"at most {RATIO_LIMITS[load]:g}%" if load in RATIO_LIMITS else ""
            rows.append([f"``{run}``", load, f"{cells[run] * 1e3:.2f}", ratio, limit, f"{srams[run] * 1e3:.2f}"])
        table(self.caption("Power at the typical corner from the final netlists and their parasitics"),
              ["Run", "Load", "Standard cells (mW)", "Against full load", "Limit", "SRAMs (mW)"], rows)

        units = os.path.join(self.build, "power-breakdown" + PRODUCT, "units.csv")
        if not os.path.isfile(units):
            print(f"integration figures: {units} is missing, power by block left out", file=sys.stderr)
            return
        blocks = defaultdict(lambda: defaultdict(float))
        try:
            with open(units, newline="") as handle:
                for record in csv.DictReader(handle):
                    blocks[record["run"]][record["block"]] += float(record["total_mw"])
        except (KeyError, ValueError):
            raise Missing(f"{units}: cannot read the totals by block")
        names = sorted({block for runs in blocks.values() for block in runs}, key=lambda block: (block != "top", block))
        # the breakdown names its runs by load (full, quarter, idle)
        rows = [[f"``{run}``", *(f"{blocks[load][block]:.2f}" for block in names), f"{sum(blocks[load].values()):.2f}"]
                for run, load in RUNS if load in blocks]
        if len(rows) != len(RUNS):
            raise Missing(f"{units}: not every run is there")
        table(self.caption("Standard-cell power by block (mW), typical corner"), ["Run", *names, "All"], rows)

    # spare cells and decaps, from the spare report of each level
    def read_spares(self, level):
        report = os.path.join(self.checks, f"spares.{level}.rpt")
        log = os.path.join(self.checks, f"spares.{level}.log")
        kinds, places, section = {}, {}, None
        for number, line in enumerate(read(report).splitlines(), 1):
            if line.startswith("# spares by cluster"):
                section = "clusters"
            elif line.startswith("# cluster places"):
                section = "places"
            elif line.startswith("#"):
                section = None
            elif section == "clusters":
                words = line.split()
                if len(words) < 3 or len(words) % 2 == 0:
                    raise Missing(f"{report}:{number}: cannot read {line[:120]!r}")
                for kind, count in zip(words[1::2], words[2::2]):
                    kinds[kind] = kinds.get(kind, 0) + int(count)
            elif section == "places":
                words = line.split()
                if len(words) != 4:
                    raise Missing(f"{report}:{number}: cannot read {line[:120]!r}")
                places[words[0]] = (float(words[1]), float(words[2]))
        text = read(log)
        ties = re.search(r"^tie cells: (\d+) \((\d+) tiehi, (\d+) tielo\)", text, re.M)
        # the report names the decap kinds in either order
        decaps = re.search(r"^PASS decaps: (\d+) cells \((\d+) (sg13g2_decap_\d+), (\d+) (sg13g2_decap_\d+)\), "
                           r"([0-9.]+) pF against ([0-9.]+) pF", text, re.M)
        clocks = re.search(r"^PASS spare clocks: (\d+) flop clock pins", text, re.M)
        if not kinds or not places or not ties or not decaps or not clocks:
            raise Missing(f"{log}: no passed spare report with its spares, tie cells, clocks and decaps")
        total, first, first_kind, second, second_kind, capacitance, target = decaps.groups()
        counts = {first_kind: first, second_kind: second}
        if set(counts) != {"sg13g2_decap_8", "sg13g2_decap_4"}:
            raise Missing(f"{log}: decap kinds {first_kind} and {second_kind}, not sg13g2_decap_8 and sg13g2_decap_4")
        return kinds, places, ties.groups(), (total, counts["sg13g2_decap_8"], counts["sg13g2_decap_4"], capacitance, target)

    def spares(self):
        levels = [SLICE, TOP]
        read = {level: self.read_spares(level) for level in levels}
        names = sorted(set().union(*(read[level][0] for level in levels)))
        rows = [[f"``sg13g2_{kind}``", *(read[level][0].get(kind, 0) for level in levels)] for kind in names]
        rows.append(["All spares", *(sum(read[level][0].values()) for level in levels)])
        rows.append(["Tie cells (tiehi, tielo)", *(f"{read[level][2][0]} ({read[level][2][1]}, {read[level][2][2]})"
                                                     for level in levels)])
        table(self.caption("Spare cells by kind"), ["Cell", f"``{SLICE}`` (each copy)", f"``{TOP}``"], rows)
        rows = []
        for level in levels:
            places = read[level][1]
            tiles = [xy for name, xy in places.items() if re.fullmatch(r"t\d+_\d+", name)]
            others = sorted(name for name in places if not re.fullmatch(r"t\d+_\d+", name))
            if tiles:
                xs, ys = [x for x, _ in tiles], [y for _, y in tiles]
                rows.append([f"``{level}``", f"{len(tiles)} on the grid",
                             f"x {min(xs):.0f} to {max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um"])
            for name in others:
                x, y = places[name]
                rows.append([f"``{level}``", f"``{name}``", f"({x:.0f}, {y:.0f}) um"])
        table(self.caption("Spare clusters and their centres in the level's own coordinates"),
              ["Level", "Cluster", "Centre"], rows)
        rows = [[f"``{level}``", read[level][3][0], read[level][3][1], read[level][3][2],
                 f"{float(read[level][3][3]):.1f}", f"{float(read[level][3][4]):.0f}"] for level in levels]
        table(self.caption("Decap cells"), ["Level", "Cells", "``sg13g2_decap_8``", "``sg13g2_decap_4``",
                                            "Capacitance (pF)", "Target (pF)"], rows)

    # scan chains
    def read_chains(self, path):
        chains = []
        counts = None
        with open(need(path)) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain" and len(words) == 6:
                    counts = [int(words[4]), int(words[5]), 0, 0]
                    chains.append((int(words[1]), words[2], words[3], counts))
                elif words[0] in ("flop", "lockup") and counts is not None:
                    counts[2 if words[0] == "flop" else 3] += 1
                else:
                    raise Missing(f"{path}:{number}: cannot read {line.strip()[:120]!r}")
        if not chains:
            raise Missing(f"{path}: no chain")
        for number, _, _, (flops, lockups, listed_flops, listed_lockups) in chains:
            if (flops, lockups) != (listed_flops, listed_lockups):
                raise Missing(f"{path}: chain {number} counts {flops} flops and {lockups} lockup latches "
                              f"and lists {listed_flops} and {listed_lockups}")
        return chains

    def test(self):
        top = self.read_chains(os.path.join(self.top, "chains.txt"))
        inner = self.read_chains(os.path.join(self.slice, "chains.txt"))
        rows = []
        for copy in range(SLICE_COPIES):
            for number, scan_in, scan_out, (flops, lockups, _, _) in inner:
                index = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
                if not index:
                    raise Missing(f"{self.slice}/chains.txt: chain {number} starts at {scan_in}")
                pin = 2 * copy + int(index.group(1))
                rows.append((pin, f"``g_slice[{copy}].u_slice`` chain {number}", flops, lockups))
        for number, scan_in, scan_out, (flops, lockups, _, _) in top:
            index = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
            if not index or scan_out != f"scan_out[{index.group(1)}]":
                raise Missing(f"{self.top}/chains.txt: chain {number} runs from {scan_in} to {scan_out}")
            rows.append((int(index.group(1)), f"top chain {number}", flops, lockups))
        rows.sort()
        pins = [row[0] for row in rows]
        if pins != list(range(len(rows))):
            raise Missing(f"scan pins {pins} are not numbered from 0 without a gap")
        total_lockups = sum(row[3] for row in rows)
        table(self.caption(f"Scan chains, {len(rows)} chains and {total_lockups} lockup latches in all"),
              ["Pins", "Chain", "Length (flip-flops)", "Lockup latches"],
              [[f"``scan_in[{pin}]``, ``scan_out[{pin}]``", chain, flops, lockups]
               for pin, chain, flops, lockups in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="build folder (default build)")
    parser.add_argument("--commit", required=True, help="commit that the build was made from, for the captions")
    parser.add_argument("--product", default="", choices=["", "8"], help="8 for the 8-port variant")
    args = parser.parse_args()
    global PRODUCT, TOP, SLICE
    PRODUCT, TOP, SLICE = args.product, "kelpfish_lpm" + args.product, "lpm_slice" + args.product

    figures = Figures(args.build, args.commit)
    for section in (figures.pins_by_side, figures.ports, figures.clock, figures.supply, figures.power, figures.test,
                    figures.spares):
        try:
            section()
        except Missing as error:
            figures.problem(f"{section.__name__}: {error}")
        except OSError as error:
            figures.problem(f"{section.__name__}: {error}")

    for message in figures.problems:
        print(f"FAIL integration figures: {message}", file=sys.stderr)
    if figures.problems:
        sys.exit(1)
    print("integration figures: every source read", file=sys.stderr)


if __name__ == "__main__":
    main()
