#!/usr/bin/env python3
"""Standard-cell power of the flat design by unit, by kind of cell and by clock-gate domain."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict

from gate_netlist import LIBERTY, NetlistError, connect, read_liberty, read_netlist, unescape

RUNS = [("full", "workload"), ("quarter", "quarter"), ("idle", "idle")]
TOP_UNITS = ["u_hdr_in", "u_key_extract", "u_dispatch", "u_update", "u_csr", "u_spine_pipe", "u_collect",
             "u_ring_node", "u_ring_cdc", "u_clock_reset"]
SLICE_UNITS = ["engine[0]", "engine[1]", "engine[2]", "engine[3]", "keys", "results", "arbiter", "memory", "test"]
CLASSES = ["clock_tree", "gates", "register_clock", "register_data", "combinational", "leakage"]
HEADINGS = ["clock tree", "gates", "reg clock", "reg data", "comb", "leakage"]
REGISTER_KINDS = ("flop", "latch", "gate", "macro")
ROOTS = ["ring_clk", "clk"]
KINDS = ["clock_tree", "clock_gates", "register_clock", "spare_flops", "spare_gates", "spare_branches", "spares_ties",
         "hold_delay", "logic", "decap_leakage", "spare_leakage"]
KIND_HEADINGS = ["clock tree", "clock gates", "reg clock pins", "spare flops", "spare clock gates", "spare branches",
                 "other spares, ties", "hold, delay", "logic", "decap leakage", "spare leakage"]
SPARE_KINDS = ["spare_flops", "spare_gates", "spare_branches", "spares_ties", "spare_leakage"]
SPARE_PREFIX = "spare_"
SPARE_GATE = re.compile(r"^spare_g\d+_gate$")
HOLD_NAME = re.compile(r"^hold\d+$")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


# units
def named_unit(name, level):
    first = name.split(".")[0]
    if level == "top":
        return first if first in TOP_UNITS else None
    found = re.match(r"(engine\[\d+\]|memory|keys|results|arbiter|test)(\[\d+\])?$", first)
    if not found:
        return None
    return found.group(1)


class Units:
    def __init__(self, module, masters, modules, level):
        self.module = module
        self.masters = masters
        self.modules = modules
        self.level = level
        self.forward = {}
        self.backward = {}
        self.units = {}
        self.methods = Counter()

    def kind(self, cell):
        ref = self.module.cells[cell][0]
        if ref in self.modules:
            return "block"
        return self.masters[ref].kind

    def outputs(self, cell):
        ref, pins = self.module.cells[cell]
        directions = self.masters[ref].directions
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets if net]

    def inputs(self, cell):
        ref, pins = self.module.cells[cell]
        directions = self.masters[ref].directions
        return [net for pin, nets in pins.items() if directions.get(pin) != "output" for net in nets if net]

    def reach(self, net):
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = frozenset()
        found = set()
        for cell, pin in self.module.loads.get(net, ()):
            kind = self.kind(cell)
            if kind in REGISTER_KINDS:
                found.add(cell)
            elif kind != "block":
                for output in self.outputs(cell):
                    found |= self.reach(output)
        self.forward[net] = frozenset(found)
        return self.forward[net]

    def source(self, net):
        if net in self.backward:
            return self.backward[net]
        self.backward[net] = frozenset()
        cell, pin = self.module.drivers.get(net, (None, None))
        found = set()
        if cell is not None and self.kind(cell) != "block":
            if self.kind(cell) in REGISTER_KINDS:
                found.add(cell)
            else:
                for input_net in self.inputs(cell):
                    found |= self.source(input_net)
        self.backward[net] = frozenset(found)
        return self.backward[net]

    def majority(self, cells, visiting):
        counts = Counter(self.unit(cell, visiting) for cell in cells)
        counts.pop(None, None)
        if not counts:
            return None
        unit, count = counts.most_common(1)[0]
        return unit if 2 * count > sum(counts.values()) else "shared"

    def unit(self, cell, visiting=frozenset()):
        if cell in self.units:
            return self.units[cell]
        if cell in visiting:
            return None
        unit = named_unit(cell, self.level)
        method = "name"
        if unit is None and self.kind(cell) != "block":
            visiting = visiting | {cell}
            ends = set().union(*[self.reach(net) for net in self.outputs(cell)]) - {cell}
            unit = self.majority(ends, visiting)
            method = "forward"
            if unit is None:
                starts = set().union(*[self.source(net) for net in self.inputs(cell)]) - {cell}
                unit = self.majority(starts, visiting)
                method = "backward"
            if unit is None:
                unit = "shared"
                method = "none"
        self.units[cell] = unit
        self.methods[method] += 1
        return unit


# clock network
class ClockTree:
    def __init__(self, blocks, masters, modules):
        self.blocks = blocks
        self.masters = masters
        self.modules = modules
        self.domain = {}
        self.children = defaultdict(list)
        self.gates = defaultdict(list)
        self.sinks = Counter()
        self.spare_sinks = Counter()
        self.spare_gates = Counter()
        self.stray = Counter()
        self.cells = {}
        for root in ROOTS:
            self.walk(("top", root), root)

    def walk(self, start, domain):
        stack = [(start, domain, None)]
        while stack:
            key, domain, parent = stack.pop()
            if key in self.domain:
                continue
            self.domain[key] = domain
            if parent is not None:
                self.children[parent].append(key)
            block, net = key
            module = self.blocks[block]
            for cell, pin in module.loads.get(net, ()):
                ref = module.cells[cell][0]
                if ref in self.modules:
                    stack.append(((cell, pin), domain, key))
                    continue
                master = self.masters[ref]
                if not master.outputs():
                    continue
                outputs = [found for name in master.outputs() for found in module.cells[cell][1].get(name, []) if found]
                if master.kind == "buffer" or (master.kind == "mux" and pin in ("A0", "A1")):
                    self.cells[(block, cell)] = (master.kind, domain, key)
                    stack += [((block, output), domain, key) for output in outputs]
                elif master.kind == "gate" and pin in master.clock_pins:
                    gate = flat_name(block, cell)
                    self.cells[(block, cell)] = ("gate", domain, key)
                    self.gates[key].append(gate)
                    if SPARE_GATE.match(cell):
                        self.spare_gates[key] += 1
                    stack += [((block, output), gate, None) for output in outputs]
                elif master.kind in REGISTER_KINDS and pin in master.clock_pins:
                    self.sinks[key] += 1
                    if cell.startswith(SPARE_PREFIX):
                        self.spare_sinks[key] += 1
                else:
                    self.stray[f"{ref}/{pin}"] += 1

    def below(self, key, memo):
        # gates and sinks that a net reaches without passing a gate
        if key not in memo:
            gates = list(self.gates[key])
            sinks = self.sinks[key]
            for child in self.children[key]:
                child_gates, child_sinks = self.below(child, memo)
                gates += child_gates
                sinks += child_sinks
            memo[key] = (gates, sinks)
        return memo[key]

    # spare flops and spare gates that a net reaches without passing a gate
    def spares_below(self, key, memo):
        if key not in memo:
            memo[key] = (self.spare_sinks[key] + self.spare_gates[key]
                         + sum(self.spares_below(child, memo) for child in self.children[key]))
        return memo[key]


def flat_name(block, cell):
    return cell if block == "top" else f"{block}/{cell}"


# traces
def gate_toggles(path, scope, gates):
    scope_names = scope.split("/")
    depth_of_scope = len(scope_names)
    path_names = []
    found = {}
    clock = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "(INSTANCE":
            path_names.append(unescape(words[1]))
        elif words[0] == "(NET":
            path_names.append(None)
        elif words[0] == ")" and path_names:
            path_names.pop()
        elif words[0] in ("(CLK", "(GCLK", "(clk") and path_names[:depth_of_scope] == scope_names:
            inside = path_names[depth_of_scope:-1]
            name = "/".join(inside)
            toggles = int(re.search(r"\(TC (\d+)\)", line).group(1))
            if words[0] == "(clk" and not inside:
                clock = toggles
            elif name in gates:
                found.setdefault(name, {})[words[0][1:]] = toggles
    missing = [gate for gate in gates if set(found.get(gate, {})) != {"CLK", "GCLK"}]
    if clock is None or missing:
        fail(f"{path} lacks the clk port or the clock pins of {len(missing)} gates, such as {missing[:3]}")
    return found, clock


def traced_instances(path, scope):
    # instances directly under the scope
    scope_names = scope.split("/")
    path_names = []
    found = set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "(INSTANCE":
            path_names.append(unescape(words[1]))
            if len(path_names) == len(scope_names) + 1 and path_names[:-1] == scope_names:
                found.add(path_names[-1])
        elif words[0] == "(NET":
            path_names.append(None)
        elif words[0] == ")" and path_names:
            path_names.pop()
    return found


# A trace taken on another netlist leaves the cells that the two do not share
# without activity, so the message counts the top's cells that the trace lacks.
def unannotated_message(count, trace, saif, scope, list_path):
    message = f"{count} pins have no activity from the {trace} trace"
    if not os.path.exists(list_path):
        return message
    pins = [line.split()[0] for line in open(list_path) if line.startswith(" ")]
    paths = {tuple(re.split(r"(?<!\\)/", pin)[:-1]) for pin in pins}
    top = {unescape(path[0]) for path in paths if len(path) == 1}
    message += (f", on {len(top)} cells of the top and {len(paths) - len(top)} in the slices, such as {pins[:2]} "
                f"(list in {list_path})")
    absent = sorted(top - traced_instances(saif, scope))
    if absent:
        message += (f"; the trace holds no instance of {len(absent)} of these top cells, such as {absent[:2]}, "
                    f"so it was taken on another netlist")
    return message


# Spares and decaps are told by name and master. A spare's leakage is kept
# apart from its dynamic power, which a tied spare flop still draws at its
# clock pin. A spare branch is a clock tree buffer that clocks nothing but
# spare flops and spare gates.
def cell_kind(name, ref, kind, group, spare_branch):
    if kind == "macro":
        return "srams"
    if ref.startswith("sg13g2_decap_"):
        return "decap"
    if group == "gates" and SPARE_GATE.match(name):
        return "spare_gate"
    if group == "clock_tree" and spare_branch:
        return "spare_branch"
    if name.startswith(SPARE_PREFIX):
        return "spare_flop" if group == "register" else "spare_cell"
    if group in ("register", "gates", "clock_tree"):
        return group
    if kind == "tie":
        return "tie"
    if HOLD_NAME.match(name) or ref.startswith("sg13g2_dlygate"):
        return "hold_delay"
    return "logic"


def kind_parts(kind, parts):
    found = dict.fromkeys(KINDS, 0.0)
    dynamic = sum(parts.values()) - parts["leakage"]
    if kind == "decap":
        found["decap_leakage"] = sum(parts.values())
    elif kind in ("spare_flop", "spare_gate", "spare_cell"):
        found[{"spare_flop": "spare_flops", "spare_gate": "spare_gates", "spare_cell": "spares_ties"}[kind]] = dynamic
        found["spare_leakage"] = parts["leakage"]
    elif kind == "register":
        found["register_clock"] = parts["register_clock"]
        found["logic"] = parts["register_data"] + parts["leakage"]
    else:
        target = {"gates": "clock_gates", "clock_tree": "clock_tree", "spare_branch": "spare_branches",
                  "tie": "spares_ties", "hold_delay": "hold_delay"}.get(kind, "logic")
        found[target] = sum(parts.values())
    return found


def read_power(path):
    try:
        records = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = {}
    for record in records:
        power[unescape(record["name"])] = (record["internal"], record["switching"], record["leakage"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--traces", required=True, help="folder of workload.saif, quarter.saif and idle.saif")
    parser.add_argument("--scope", default="power_trace/bench/dut")
    parser.add_argument("--timing-run", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--tolerance", type=float, default=0.5, help="parts against the report's total, percent")
    parser.add_argument("--reuse", action="store_true", help="take the layout tool's reports from an earlier call")
    parser.add_argument("--total-limit", type=float, required=True,
                        help="standard-cell power at full load, mW")
    parser.add_argument("--spare-limit", type=float, required=True,
                        help="spare flops, spare gates, their branches, other spares and spare leakage at full load, mW")
    args = parser.parse_args()

    started = time.time()
    saifs = {trace: os.path.join(args.traces, f"{trace}.saif") for _, trace in RUNS}
    for path in [args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef] + list(saifs.values()) + LIBERTY:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # power of every cell, and with the register clock pins stopped
    log_path = os.path.join(work, "timing.log")
    if not (args.reuse and os.path.exists(log_path)):
        with open(args.top_netlist) as netlist:
            top_name = re.search(r"^module\s+(\S+)", netlist.read(), re.M).group(1)
        with open(args.slice_netlist) as netlist:
            slice_name = re.search(r"^module\s+(\S+)", netlist.read(), re.M).group(1)
        environment = dict(os.environ, FLAT_TOP=top_name, FLAT_CORNERS="typ",
                           FLAT_NETLISTS=f"{args.top_netlist} {args.slice_netlist}", FLAT_SPEF=args.top_spef,
                           FLAT_BLOCKS=f"{slice_name} {args.slice_spef}", BREAKDOWN_DIR=work,
                           BREAKDOWN_SAIFS=" ".join(f"{trace} {saifs[trace]} {{{args.scope}}}" for _, trace in RUNS))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.timing_run) + [script], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment).returncode
        if status != 0:
            print("\n".join(open(log_path).read().splitlines()[-10:]))
            fail(f"the layout tool ended with status {status}, see {log_path}")
    totals = {}
    macro_totals = {}
    for trace, total, macro, pad, annotated, unannotated in re.findall(
            r"^TOTAL (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$", open(log_path).read(), re.M):
        if int(unannotated) or not int(annotated):
            fail(unannotated_message(unannotated, trace, saifs[trace], args.scope,
                                     os.path.join(work, f"{trace}.unannotated.txt")))
        totals[trace] = float(total) - float(macro) - float(pad)
        macro_totals[trace] = float(macro)
    if sorted(totals) != sorted(trace for _, trace in RUNS):
        fail(f"the layout tool reported the runs {sorted(totals)}, see {log_path}")
    print(f"breakdown: layout tool done after {time.time() - started:.0f} s")

    # design
    masters = {}
    modules = {}
    try:
        for index, path in enumerate(LIBERTY):
            read_liberty(path, masters, macro=index > 0)
        read_netlist(args.slice_netlist, modules)
        slice_name = list(modules)[0]
        read_netlist(args.top_netlist, modules)
        top_name = [name for name in modules if name != slice_name][0]
        for name in (slice_name, top_name):
            connect(modules[name], masters, modules)
    except NetlistError as error:
        fail(str(error))
    top = modules[top_name]
    copies = sorted(name for name, (ref, _) in top.cells.items() if ref == slice_name)
    blocks = {"top": top, **{copy: modules[slice_name] for copy in copies}}
    labels = {"top": "top", **{copy: f"slice {index}" for index, copy in enumerate(copies)}}

    units = {"top": Units(top, masters, modules, "top")}
    units.update(dict.fromkeys(copies, Units(modules[slice_name], masters, modules, "slice")))
    tree = ClockTree(blocks, masters, modules)
    if tree.stray:
        print(f"breakdown: clock nets also reach {dict(tree.stray)}")

    cells = {}
    for block, module in blocks.items():
        for cell, (ref, _) in module.cells.items():
            if ref in modules:
                continue
            kind = masters[ref].kind
            role = tree.cells.get((block, cell), (None,))[0]
            if kind == "macro":
                group = "macro"
            elif kind in ("flop", "latch"):
                group = "register"
            elif kind == "gate":
                group = "gates"
            elif role in ("buffer", "mux"):
                group = "clock_tree"
            else:
                group = "combinational"
            cells[flat_name(block, cell)] = (block, cell, ref, group, units[block].unit(cell))
    methods = units["top"].methods + units[copies[0]].methods
    print("breakdown: units of the top and one slice by " + ", ".join(f"{method} {count}" for method, count in
                                                                  sorted(methods.items())))

    # gates and domains
    gates = {}
    for (block, cell), (role, domain, clock_net) in tree.cells.items():
        if role == "gate":
            name = flat_name(block, cell)
            if SPARE_GATE.match(cell):
                kind = "spare"
            elif re.search(r"(^|\.)clockgate\$_\d+$", cell):
                kind = "inferred"
            else:
                kind = "wrapper"
            gates[name] = {"block": block, "kind": kind, "parent": domain, "unit": cells[name][4]}

    def level(gate):
        parent = gates[gate]["parent"]
        return 1 if parent in ROOTS else 1 + level(parent)

    for gate in gates:
        gates[gate]["level"] = level(gate)
    unclocked = [cell for cell, (_, _, _, group, _) in cells.items() if group == "gates" and cell not in gates]
    if unclocked:
        fail(f"{len(unclocked)} clock gates lie outside the clock network, such as {unclocked[:3]}")
    roles = Counter(role for role, _, _ in tree.cells.values())
    kinds = Counter(entry["kind"] for entry in gates.values())
    print(f"breakdown: clock network of {roles['buffer']} buffers and inverters, {roles['mux']} mux, "
          f"{kinds['wrapper']} wrapper gates, {kinds['inferred']} inferred gates and {kinds['spare']} spare gates")
    memo = {}
    feeds = {}
    for (block, cell), (role, domain, clock_net) in tree.cells.items():
        if role in ("buffer", "mux"):
            below_gates, below_sinks = [], 0
            for net in units[block].outputs(cell):
                found_gates, found_sinks = tree.below((block, net), memo)
                below_gates += found_gates
                below_sinks += found_sinks
            feeds[flat_name(block, cell)] = (domain, below_gates, below_sinks)
    spare_memo = {}
    spare_feeds = {cell: sum(tree.spares_below((cells[cell][0], net), spare_memo)
                             for net in units[cells[cell][0]].outputs(cells[cell][1])) for cell in feeds}
    spare_branches = {cell for cell, (domain, below_gates, below_sinks) in feeds.items()
                      if spare_feeds[cell] and spare_feeds[cell] == len(below_gates) + below_sinks}
    cell_kinds = {cell: cell_kind(local, ref, masters[ref].kind, group, cell in spare_branches)
                  for cell, (block, local, ref, group, unit) in cells.items()}
    print(f"breakdown: {len(spare_branches)} clock tree buffers clock nothing but spare flops and spare gates")

    # power by cell
    power = {}
    srams = {}
    for name, trace in RUNS:
        every = read_power(os.path.join(work, f"{trace}.cells.json"))
        stopped = read_power(os.path.join(work, f"{trace}.stopped.json"))
        missing = [cell for cell in cells if cell not in every]
        unknown = [cell for cell in every if cell not in cells]
        if missing or unknown:
            fail(f"the {trace} report lacks {len(missing)} cells (such as {missing[:2]}) and has {len(unknown)} "
                 f"unknown ones (such as {unknown[:2]})")
        split = {}
        for cell, (block, local, ref, group, unit) in cells.items():
            internal, switching, leakage = every[cell]
            parts = dict.fromkeys(CLASSES, 0.0)
            if group == "macro":
                split[cell] = None
                srams.setdefault(name, {})[cell] = internal + switching + leakage
                continue
            parts["leakage"] = leakage
            if group == "register":
                if cell not in stopped:
                    fail(f"the {trace} report with the clock pins stopped lacks {cell}")
                parts["register_clock"] = internal - stopped[cell][0]
                parts["register_data"] = stopped[cell][0] + switching
            else:
                parts[group] = internal + switching
            split[cell] = parts
        power[name] = split

    # totals
    failed = 0
    for name, trace in RUNS:
        parts = sum(sum(value.values()) for value in power[name].values() if value)
        error = 100.0 * (parts - totals[trace]) / totals[trace]
        verdict = "PASS" if abs(error) <= args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} power breakdown {name}: parts {parts * 1e3:.3f} mW, report {totals[trace] * 1e3:.3f} mW "
              f"({error:+.3f}%, limit {args.tolerance:g}%)")

    # kinds
    levels = ["top"] + copies
    by_kind = {name: {level: dict.fromkeys(KINDS + ["srams"], 0.0) for level in levels} for name, _ in RUNS}
    for name, trace in RUNS:
        for cell, parts in power[name].items():
            level = cells[cell][0]
            if parts is None:
                by_kind[name][level]["srams"] += srams[name][cell]
                continue
            for key, value in kind_parts(cell_kinds[cell], parts).items():
                by_kind[name][level][key] += value
        for label, found, report in (("kinds", sum(sum(by_kind[name][level][key] for key in KINDS) for level in levels),
                                      totals[trace]),
                                     ("srams", sum(by_kind[name][level]["srams"] for level in levels),
                                      macro_totals[trace])):
            error = 100.0 * (found - report) / report
            verdict = "PASS" if abs(error) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} power breakdown {name} {label}: parts {found * 1e3:.3f} mW, report {report * 1e3:.3f} mW "
                  f"({error:+.3f}%, limit {args.tolerance:g}%)")

    # targets at full load
    total = totals["workload"]
    verdict = "PASS" if total * 1e3 <= args.total_limit else "FAIL"
    failed += verdict == "FAIL"
    targets = [f"{verdict} power breakdown total: {total * 1e3:.3f} mW of standard cells in {top_name} at full load "
               f"(limit {args.total_limit:g} mW)"]
    spare_parts = {key: sum(by_kind["full"][level][key] for level in levels) for key in SPARE_KINDS}
    spare_total = sum(spare_parts.values())
    verdict = "PASS" if spare_total * 1e3 <= args.spare_limit else "FAIL"
    failed += verdict == "FAIL"
    spare_labels = {"spare_flops": "spare flops", "spare_gates": "spare gates", "spare_branches": "spare branches",
              "spares_ties": "other spares and ties", "spare_leakage": "spare leakage"}
    targets.append(f"{verdict} power breakdown spares: {spare_total * 1e3:.3f} mW in {top_name} at full load "
                   f"(limit {args.spare_limit:g} mW), "
                   + ", ".join(f"{spare_labels[key]} {value * 1e3:.3f}" for key, value in spare_parts.items()))

    # toggles of the gates
    toggles = {}
    clock_toggles = {}
    for name, trace in RUNS:
        toggles[name], clock_toggles[name] = gate_toggles(saifs[trace], args.scope, gates)

    # tables
    rows = [("top", unit) for unit in TOP_UNITS + ["shared"]]
    rows += [(copy, unit) for copy in copies for unit in SLICE_UNITS + ["shared"]]
    stray_units = sorted({(block, unit) for block, _, _, _, unit in cells.values()} - set(rows))
    if stray_units:
        fail(f"cells of units outside the table: {stray_units[:5]}")
    table = {name: defaultdict(lambda: dict.fromkeys(CLASSES, 0.0)) for name, _ in RUNS}
    for name, _ in RUNS:
        for cell, parts in power[name].items():
            if parts:
                block, _, _, _, unit = cells[cell]
                for key, value in parts.items():
                    table[name][(block, unit)][key] += value
    with open(os.path.join(work, "units.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "block", "unit", "cells"] + [f"{key}_mw" for key in CLASSES] + ["total_mw"])
        counts = Counter((block, unit) for block, _, _, group, unit in cells.values() if group != "macro")
        for name, _ in RUNS:
            for block, unit in rows:
                values = table[name][(block, unit)]
                writer.writerow([name, labels[block], unit, counts[(block, unit)]]
                                + [f"{values[key] * 1e3:.5f}" for key in CLASSES]
                                + [f"{sum(values.values()) * 1e3:.5f}"])

    # kinds by level
    module_of = {"top": "top", **dict.fromkeys(copies, "slice")}
    kind_counts = {module: Counter() for module in ("top", "slice")}
    masters_of = {module: defaultdict(Counter) for module in ("top", "slice")}
    for cell, kind in cell_kinds.items():
        block, _, ref, _, _ = cells[cell]
        if block not in ("top", copies[0]):
            continue
        module = module_of[block]
        kind_counts[module][kind] += 1
        masters_of[module][kind][ref] += 1
    with open(os.path.join(work, "kinds.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "level", "kind", "mw"])
        for name, _ in RUNS:
            for level in levels:
                for key in KINDS + ["srams"]:
                    writer.writerow([name, labels[level], key, f"{by_kind[name][level][key] * 1e3:.5f}"])
    with open(os.path.join(work, "kind_counts.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["module", "kind", "ref", "cells"])
        for module in ("top", "slice"):
            for kind in sorted(masters_of[module]):
                for ref, count in sorted(masters_of[module][kind].items()):
                    writer.writerow([module, kind, ref, count])

    def dynamic(name, cell):
        parts = power[name][cell]
        return sum(parts.values()) - parts["leakage"]

    domains = defaultdict(lambda: {"buffers": 0, "gates": 0, "registers": 0, **{name: [0.0, 0.0] for name, _ in RUNS}})
    for key, domain in tree.domain.items():
        domains[domain]["registers"] += tree.sinks[key]
        domains[domain]["gates"] += len(tree.gates[key])
    for cell, (domain, below_gates, below_sinks) in feeds.items():
        entry = domains[domain]
        entry["buffers"] += 1
        for name, _ in RUNS:
            entry[name][0 if below_gates else 1] += dynamic(name, cell)

    def describe(domain):
        if domain in ROOTS:
            return "top", "root", "-", 0
        gate = gates[domain]
        return labels[gate["block"]], gate["kind"], gate["unit"], gate["level"]

    with open(os.path.join(work, "domains.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["domain", "block", "kind", "unit", "level", "buffers", "gates", "register_clock_pins"]
                        + [f"{name}_{part}_mw" for name, _ in RUNS for part in ("above_gates", "below_gates")])
        for domain in sorted(domains, key=lambda key: -sum(domains[key]["quarter"])):
            entry = domains[domain]
            writer.writerow([domain, *describe(domain), entry["buffers"], entry["gates"], entry["registers"]]
                            + [f"{value * 1e3:.5f}" for name, _ in RUNS for value in entry[name]])

    def share_open(name, gate):
        clock = toggles[name][gate]["CLK"]
        return toggles[name][gate]["GCLK"] / clock if clock else None

    with open(os.path.join(work, "gates.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["gate", "block", "kind", "unit", "level", "parent"]
                        + [f"{name}_{part}" for name, _ in RUNS
                           for part in ("clk_toggles", "gclk_toggles", "open", "open_of_root", "gate_mw",
                                        "tree_below_mw")])
        for gate in sorted(gates):
            entry = gates[gate]
            values = []
            for name, _ in RUNS:
                opened = share_open(name, gate)
                values += [toggles[name][gate]["CLK"], toggles[name][gate]["GCLK"],
                           "" if opened is None else f"{opened:.4f}",
                           f"{toggles[name][gate]['GCLK'] / clock_toggles[name]:.4f}",
                           f"{dynamic(name, gate) * 1e3:.5f}",
                           f"{sum(domains[gate][name]) * 1e3:.5f}"]
            writer.writerow([gate, labels[entry["block"]], entry["kind"], entry["unit"], entry["level"],
                             entry["parent"]] + values)

    with open(os.path.join(work, "cells.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["cell", "ref", "block", "unit", "class", "domain"]
                        + [f"{name}_mw" for name, _ in RUNS] + [f"{name}_clock_pin_mw" for name, _ in RUNS] + ["kind"])
        for cell, (block, local, ref, group, unit) in sorted(cells.items()):
            if group == "macro":
                continue
            domain = tree.cells.get((block, local), (None, ""))[1]
            writer.writerow([cell, ref, labels[block], unit, group, domain]
                            + [f"{sum(power[name][cell].values()) * 1e3:.6f}" for name, _ in RUNS]
                            + [f"{power[name][cell]['register_clock'] * 1e3:.6f}" for name, _ in RUNS]
                            + [cell_kinds[cell]])

    # summary
    lines = []
    lines.append("Standard-cell power at typical by unit, mW (full / quarter / idle)")
    lines.append("")
    header = f"{'unit':<22}" + "".join(f"{heading:^23}" for heading in HEADINGS) + f"{'total':^23}"
    lines.append(header)
    lines.append(f"{'':<22}" + "".join(f" {'full':>6} {'qtr':>6} {'idle':>6}  " for _ in range(len(HEADINGS) + 1)))

    def row_text(label, values):
        text = f"{label:<22}"
        for key in CLASSES + ["total"]:
            text += " " + " ".join(f"{values[name][key] * 1e3:6.3f}" for name, _ in RUNS) + "  "
        return text.rstrip()

    def add_total(values):
        for name, _ in RUNS:
            values[name]["total"] = sum(values[name][key] for key in CLASSES)
        return values

    grand = {name: dict.fromkeys(CLASSES + ["total"], 0.0) for name, _ in RUNS}
    for block in ["top"] + copies:
        block_total = {name: dict.fromkeys(CLASSES, 0.0) for name, _ in RUNS}
        for row_block, unit in rows:
            if row_block != block:
                continue
            values = {name: dict(table[name][(block, unit)]) for name, _ in RUNS}
            for name, _ in RUNS:
                for key in CLASSES:
                    block_total[name][key] += values[name][key]
                    grand[name][key] += values[name][key]
            lines.append(row_text(f"{labels[block]} {unit}" if block != "top" else unit, add_total(values)))
        lines.append(row_text(f"{labels[block]} total", add_total(block_total)))
        lines.append("")
    lines.append(row_text("all standard cells", add_total(grand)))
    lines.append("")
    for name, trace in RUNS:
        lines.append(f"{name}: parts {grand[name]['total'] * 1e3:.3f} mW, report {totals[trace] * 1e3:.3f} mW")
    lines.append("")

    lines.append("Power by kind at typical, mW, SRAMs included")
    for name, trace in RUNS:
        lines.append("")
        lines.append(f"{name:<22}" + "".join(f"{labels[level]:>9}" for level in levels) + f"{'all':>9}")
        for key, heading in zip(KINDS + ["srams"], KIND_HEADINGS + ["SRAMs"]):
            values = [by_kind[name][level][key] for level in levels]
            lines.append(f"{heading:<22}" + "".join(f"{value * 1e3:9.3f}" for value in values)
                         + f"{sum(values) * 1e3:9.3f}")
        values = [sum(by_kind[name][level].values()) for level in levels]
        lines.append(f"{'total':<22}" + "".join(f"{value * 1e3:9.3f}" for value in values)
                     + f"{sum(values) * 1e3:9.3f}")
    lines.append("")

    lines.append("Targets at full load")
    lines.append("")
    lines += targets
    lines.append("")

    lines.append("Clock tree that feeds spare flip-flops and spare gates, dynamic mW (only: buffers that clock")
    lines.append("nothing but these; shared: every buffer's power shared out over the clock pins and gates it feeds)")
    lines.append("")
    lines.append(f"{'block':<10}" + "".join(f" {name + ' only':>12} {'shared':>8}" for name, _ in RUNS))
    spare_power = {level: {name: [0.0, 0.0] for name, _ in RUNS} for level in levels}
    for cell, (domain, below_gates, below_sinks) in feeds.items():
        spares = spare_feeds[cell]
        if not spares:
            continue
        for name, _ in RUNS:
            value = dynamic(name, cell)
            entry = spare_power[cells[cell][0]][name]
            if cell in spare_branches:
                entry[0] += value
            entry[1] += value * spares / (len(below_gates) + below_sinks)
    for level in levels:
        lines.append(f"{labels[level]:<10}" + "".join(f" {spare_power[level][name][0] * 1e3:>12.3f} "
                                                      f"{spare_power[level][name][1] * 1e3:>8.3f}" for name, _ in RUNS))
    lines.append(f"{'all':<10}" + "".join(
        f" {sum(spare_power[level][name][0] for level in levels) * 1e3:>12.3f} "
        f"{sum(spare_power[level][name][1] for level in levels) * 1e3:>8.3f}" for name, _ in RUNS))
    lines.append("")

    lines.append("Cells by kind in the top and in one slice, by master")
    lines.append("")
    for module in ("top", "slice"):
        for kind in ["clock_tree", "gates", "register", "spare_flop", "spare_gate", "spare_branch", "spare_cell", "tie",
                     "hold_delay", "decap", "logic", "srams"]:
            found = masters_of[module][kind]
            detail = ", ".join(f"{ref.removeprefix('sg13g2_')} {count}" for ref, count in found.most_common(6))
            if len(found) > 6:
                detail += ", ..."
            lines.append(f"{module:<6} {kind:<12} {kind_counts[module][kind]:>6}  {detail}")
        lines.append("")

    lines.append("Clock tree by gate domain, dynamic mW, 15 highest at quarter load")
    lines.append("")
    lines.append(f"{'domain':<48} {'block':<8} {'kind':<9} {'unit':<14} {'lvl':>3} {'bufs':>5} {'open q':>7}"
                 + "".join(f" {name + ' above/below':>19}" for name, _ in RUNS))
    for domain in sorted(domains, key=lambda key: -sum(domains[key]["quarter"]))[:15]:
        entry = domains[domain]
        block, kind, unit, depth = describe(domain)
        opened = share_open("quarter", domain) if domain in gates else 1.0
        opened = "-" if opened is None else f"{100 * opened:.1f}%"
        lines.append(f"{domain:<48} {block:<8} {kind:<9} {unit:<14} {depth:>3} {entry['buffers']:>5} {opened:>7}"
                     + "".join(f" {entry[name][0] * 1e3:9.3f}{entry[name][1] * 1e3:10.3f}" for name, _ in RUNS))
    lines.append("")
    for name, _ in RUNS:
        above = sum(entry[name][0] for entry in domains.values())
        below = sum(entry[name][1] for entry in domains.values())
        gated = sum(sum(entry[name]) for domain, entry in domains.items() if domain not in ROOTS)
        lines.append(f"{name}: clock tree {(above + below) * 1e3:.3f} mW, {above * 1e3:.3f} in buffers that feed "
                     f"gates and {below * 1e3:.3f} below the last gate, {gated * 1e3:.3f} behind a gate")
    lines.append("")

    lines.append("Clock gates by share of cycles open (GCLK over CLK toggles): >90% / 10-90% / <10% / no clock")
    lines.append("")
    lines.append(f"{'unit':<22} {'kind':<9} {'lvl':>3} {'gates':>5} {'quarter':>19} {'idle':>19}")
    bins = defaultdict(lambda: {name: Counter() for name, _ in RUNS})
    for gate, entry in gates.items():
        for name, _ in RUNS:
            opened = share_open(name, gate)
            bin_name = "none" if opened is None else "high" if opened > 0.9 else "low" if opened < 0.1 else "mid"
            bins[(entry["block"], entry["unit"], entry["kind"], entry["level"])][name][bin_name] += 1
    order = {row: index for index, row in enumerate(rows)}
    for key in sorted(bins, key=lambda key: (order.get((key[0], key[1]), len(order)), key[2], key[3])):
        block, unit, kind, depth = key
        counts = bins[key]
        label = unit if block == "top" else f"{labels[block]} {unit}"
        lines.append(f"{label:<22} {kind:<9} {depth:>3} {sum(counts['quarter'].values()):>5}"
                     + "".join(" " + " ".join(f"{counts[name][bin_name]:>4}" for bin_name in
                                              ("high", "mid", "low", "none")) for name in ("quarter", "idle")))
    lines.append("")
    lines.append("Clock tree that feeds gates open in less than 10% of cycles, dynamic mW")
    lines.append("(only: buffers whose gates are all such and that clock no register; shared: every buffer's power")
    lines.append("shared out over the clock pins it feeds)")
    lines.append("")
    lines.append(f"{'block':<10} {'quarter only':>13} {'shared':>8} {'idle only':>10} {'shared':>8}")
    closed_power = defaultdict(lambda: {name: [0.0, 0.0] for name in ("quarter", "idle")})
    for cell, (domain, below_gates, below_sinks) in feeds.items():
        if not below_gates:
            continue
        for name in ("quarter", "idle"):
            closed = [gate for gate in below_gates if (share_open(name, gate) or 0.0) < 0.1]
            value = dynamic(name, cell)
            entry = closed_power[cells[cell][0]][name]
            if len(closed) == len(below_gates) and not below_sinks:
                entry[0] += value
            entry[1] += value * len(closed) / (len(below_gates) + below_sinks)
    for block in ["top"] + copies:
        entry = closed_power[block]
        lines.append(f"{labels[block]:<10} {entry['quarter'][0] * 1e3:>13.3f} {entry['quarter'][1] * 1e3:>8.3f} "
                     f"{entry['idle'][0] * 1e3:>10.3f} {entry['idle'][1] * 1e3:>8.3f}")
    lines.append(f"{'all':<10} " + " ".join(
        f"{sum(closed_power[block][name][part] for block in closed_power) * 1e3:>{width}.3f}"
        for name, part, width in (("quarter", 0, 13), ("quarter", 1, 8), ("idle", 0, 10), ("idle", 1, 8))))
    lines.append("")
    lines.append("Notes")
    lines.append("")
    lines.append("Cells named after a unit belong to it. Every other cell takes the unit that holds more than half")
    lines.append("of the registers, clock gates and SRAMs in its forward cone, or else in its backward cone, and")
    lines.append("is 'shared' where no unit holds more than half. The slices' ports and the top's ports end a cone.")
    lines.append("A register's clock-pin power is the internal power that it loses when the layout tool stops that")
    lines.append("pin alone, with its duty kept. The clock tree holds the buffers, inverters and the ring clock mux")
    lines.append("on nets reached from clk and ring_clk through these and the clock gates. The mux is taken as set")
    lines.append("in function mode, so the tree behind it is ring_clk's. By kind, cells named spare_ are spares,")
    lines.append("whose leakage is kept apart, and the spare clock gates are those named spare_g<n>_gate. Spare")
    lines.append("branches are the clock tree buffers whose every clock pin and gate below is a spare flop or a")
    lines.append("spare gate, with their leakage. The spare sum at full load adds these, the other spares, the")
    lines.append("tie cells and the spare leakage. The hold and delay cells are those named hold<n> by hold repair")
    lines.append("and every other delay cell, and the logic holds register data power and all other leakage.")
    lines.append("")
    lines.append(f"Run time {time.time() - started:.0f} s.")

    summary = "\n".join(lines) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as out:
        out.write(summary)
    print(summary)
    print(f"power breakdown: {'FAIL' if failed else 'PASS'}, tables in {work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
