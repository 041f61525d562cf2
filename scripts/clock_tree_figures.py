#!/usr/bin/env python3
"""Clock tree figures of the slice and the top on their final layouts."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict, namedtuple

from gate_netlist import LIBERTY, NetlistError, connect, read_liberty, read_netlist, unescape

# ring_clk is walked first, so that the ring clock mux and the tree behind it
# are ring_clk's, as in function mode
ROOTS = ["ring_clk", "clk"]
SPARE_PREFIX = "spare_"
SPARE_GATE = re.compile(r"^spare_g\d+_gate$")
CORNERS = ["slow", "fast"]

# A sink is checked where the clock check counts it in function mode: latches
# are left out. The flops behind a spare gate count, since the constraints
# hold a tied gate open and the clock passes it.
Sink = namedtuple("Sink", "cell pin kind depth net root block checked")


def fail(message):
    print(f"FAIL clock tree figures: {message}")
    sys.exit(1)


class Tree:
    def __init__(self, module, masters, modules):
        self.module = module
        self.masters = masters
        self.modules = modules
        self.cells = {}
        self.nets = {}
        self.children = defaultdict(list)
        self.sinks = []
        self.stray = Counter()
        self.roots = [root for root in ROOTS if module.ports.get(root, ("",))[0] == "input"]
        if "clk" not in self.roots:
            raise NetlistError(f"{module.name} has no clk input")
        for root in self.roots:
            self.walk(root)

    def outputs(self, cell):
        ref, pins = self.module.cells[cell]
        directions = self.masters[ref].directions
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets if net]

    # Depth counts the buffers, inverters, muxes and gates passed from the root.
    def walk(self, root):
        stack = [(root, 0, None)]
        while stack:
            net, depth, driver = stack.pop()
            if net in self.nets:
                continue
            self.nets[net] = (root, driver)
            for cell, pin in self.module.loads.get(net, ()):
                ref = self.module.cells[cell][0]
                if ref in self.modules:
                    self.sinks.append(Sink(cell, pin, "macro", depth, net, root, True, True))
                    continue
                master = self.masters[ref]
                if master.kind == "buffer" or (master.kind == "mux" and pin in ("A0", "A1")):
                    role = master.kind
                elif master.kind == "gate" and pin in master.clock_pins:
                    role = "spare_gate" if SPARE_GATE.match(cell) else "gate"
                elif master.kind in ("flop", "latch", "macro") and pin in master.clock_pins:
                    kind = "macro" if master.kind == "macro" else "spare" if cell.startswith(SPARE_PREFIX) else "register"
                    checked = master.kind != "latch"
                    self.sinks.append(Sink(cell, pin, kind, depth, net, root, False, checked))
                    continue
                else:
                    self.stray[f"{ref}/{pin}"] += 1
                    continue
                if cell in self.cells:
                    continue
                self.cells[cell] = (ref, role, root, depth + 1)
                self.children[net].append(cell)
                stack += [(output, depth + 1, cell) for output in self.outputs(cell)]

    # A spare branch is a buffer whose every sink and gate below, up to the
    # next gate, is a spare flop or a spare gate.
    def spare_branches(self):
        ends = defaultdict(Counter)
        for sink in self.sinks:
            ends[sink.net][sink.kind == "spare"] += 1
        below = {}

        def count(net):
            if net not in below:
                spare, other = ends[net][True], ends[net][False]
                for cell in self.children[net]:
                    role = self.cells[cell][1]
                    if role in ("buffer", "mux"):
                        for output in self.outputs(cell):
                            found = count(output)
                            spare += found[0]
                            other += found[1]
                    elif role == "spare_gate":
                        spare += 1
                    else:
                        other += 1
                below[net] = (spare, other)
            return below[net]

        branches = set()
        for cell, (ref, role, root, depth) in self.cells.items():
            if role in ("buffer", "mux"):
                found = [count(output) for output in self.outputs(cell)]
                if sum(spare for spare, _ in found) and not sum(other for _, other in found):
                    branches.add(cell)
        return branches


def net_wires(db, level, work, timing_run):
    path = os.path.join(work, f"{level}.wires.txt")
    log_path = os.path.join(work, f"{level}.wires.log")
    if not os.path.exists(db):
        fail(f"{db} is missing")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "net_wires.tcl")
    environment = dict(os.environ, NET_WIRES_DB=db, NET_WIRES=path)
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(timing_run) + [script], stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not os.path.exists(path):
        fail(f"the layout tool could not list the wires of {db} (status {status}), see {log_path}")
    lengths = {}
    with open(path) as wires:
        block = wires.readline().split()
        if block[:1] != ["block"] or block[1:] != [level]:
            fail(f"{db} holds {' '.join(block[1:]) or 'no block'}, not {level}")
        for line in wires:
            name, length = line.rstrip("\n").rsplit(" ", 1)
            lengths[unescape(name)] = float(length)
    return lengths


# insertion, skew and sink count of one clock from the clock check's log
def clock_check(path, clock):
    if not os.path.exists(path):
        fail(f"{path} is missing: run the clock check first")
    text = open(path).read()
    found = {"log": path}
    sinks = re.search(rf"^clock: (\d+) sinks of {clock}\b", text, re.M)
    if not sinks:
        fail(f"{path} has no sink count of {clock}")
    found["sinks"] = int(sinks.group(1))
    for figure in ("insertion", "skew"):
        for corner in CORNERS:
            value = re.search(rf"^(?:PASS|FAIL) clock {figure} func {corner}: ([0-9.]+) ns", text, re.M)
            if not value:
                fail(f"{path} has no {figure} at {corner}")
            found[(figure, corner)] = float(value.group(1))
    return found


def depth_range(depths):
    return f"{min(depths)} to {max(depths)}" if depths else "-"


def master_order(ref):
    kind = 0 if "_buf_" in ref else 1 if "_inv_" in ref else 2
    drive = re.search(r"_(\d+)$", ref)
    return kind, -int(drive.group(1)) if drive else 0, ref


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--clock-logs", required=True, help="folder of the clock check's logs")
    parser.add_argument("--timing-run", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", required=True, help="output folder")
    args = parser.parse_args()

    for path in [args.slice_netlist, args.top_netlist] + LIBERTY:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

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
        trees = {slice_name: Tree(modules[slice_name], masters, modules),
                 top_name: Tree(modules[top_name], masters, modules)}
    except NetlistError as error:
        fail(str(error))
    levels = [slice_name, top_name]
    databases = {slice_name: args.slice_db, top_name: args.top_db}
    copies = sum(ref == slice_name for ref, _ in modules[top_name].cells.values())

    figures = {}
    for level in levels:
        tree = trees[level]
        module = modules[level]
        if tree.stray:
            print(f"clock tree: {level}: clock nets also reach {dict(tree.stray)}")
        reached = set(tree.cells) | {sink.cell for sink in tree.sinks}
        unclocked = [cell for cell, (ref, _) in module.cells.items() if ref in masters
                     and masters[ref].kind in ("flop", "latch", "gate") and cell not in reached]
        if unclocked:
            print(f"clock tree: {level}: {len(unclocked)} registers and gates off the tree, such as {unclocked[:3]}")
        branches = tree.spare_branches()
        lengths = net_wires(databases[level], level, args.work, args.timing_run)

        # wires
        # Every net of the tree must be routed, except a net that loads
        # nothing, which the layout has no wire for.
        unrouted = [net for net in tree.nets if net not in lengths and module.loads.get(net)]
        if unrouted:
            fail(f"{len(unrouted)} clock nets of {level} have no routed wire, such as {unrouted[:3]}")
        spare_nets = {net for net, (root, driver) in tree.nets.items()
                      if driver in branches or (driver and tree.cells[driver][1] == "spare_gate")}
        wire = sum(lengths.get(net, 0.0) for net in tree.nets)
        spare_wire = sum(lengths.get(net, 0.0) for net in spare_nets)

        # sinks
        kinds = Counter(sink.kind for sink in tree.sinks)
        roles = Counter(role for _, role, _, _ in tree.cells.values())
        buffers = Counter(ref for ref, role, _, _ in tree.cells.values() if role in ("buffer", "mux"))
        entry = {"masters": buffers,
                 "buffers": sum(buffers.values()),
                 "spare branches": len(branches),
                 "gates": roles["gate"],
                 "spare gates": roles["spare_gate"],
                 "register pins": kinds["register"],
                 "macro pins": kinds["macro"],
                 "spare pins": kinds["spare"],
                 "levels": depth_range([sink.depth for sink in tree.sinks if sink.kind != "spare"]),
                 "spare levels": depth_range([sink.depth for sink in tree.sinks if sink.kind == "spare"]),
                 "wire": wire,
                 "spare wire": spare_wire}

        # The check's sinks are those of the flat design, so each slice copy
        # on the top's tree counts with the slice's own checked sinks.
        slice_checked = sum(sink.checked for sink in trees[slice_name].sinks)
        for root in tree.roots:
            name = "clock" if root == "clk" else "clock_ring"
            check = clock_check(os.path.join(args.clock_logs, f"{name}.{level}.func.log"), root)
            sinks = sum(slice_checked if sink.block else 1 for sink in tree.sinks
                        if sink.root == root and sink.checked)
            if sinks != check["sinks"]:
                fail(f"{check['log']} counts {check['sinks']} sinks of {root} and the netlist has {sinks}, "
                     f"so the check was run on another layout")
            entry[root] = check
        figures[level] = entry
        print(f"clock tree: {level}: {entry['buffers']} buffers, {entry['gates']} gates, {entry['spare gates']} "
              f"spare gates, {len(tree.sinks)} sinks ({sum(sink.checked for sink in tree.sinks)} in the clock check), "
              f"{wire:.0f} um of clock wire")

    # table
    rows = []
    refs = sorted(set().union(*[figures[level]["masters"] for level in levels]), key=master_order)
    for ref in refs:
        rows.append((f"clock buffers {ref}", [str(figures[level]["masters"][ref]) for level in levels]))
    plain = [("clock buffers, all", "buffers"), ("of which spare branches", "spare branches"),
             ("clock gates", "gates"), ("spare clock gates", "spare gates"),
             ("register clock pins", "register pins"), ("macro clock pins", "macro pins"),
             ("spare flop clock pins", "spare pins"), ("levels to a register or macro", "levels"),
             ("levels to a spare flop", "spare levels")]
    for label, key in plain:
        rows.append((label, [str(figures[level][key]) for level in levels]))
    rows.append(("clock wire, um", [f"{figures[level]['wire']:.0f}" for level in levels]))
    rows.append(("of which spare branches, um", [f"{figures[level]['spare wire']:.0f}" for level in levels]))
    for root in ROOTS[::-1]:
        for figure in ("insertion", "skew"):
            for corner in CORNERS:
                values = [f"{figures[level][root][(figure, corner)]:.3f}" if root in figures[level] else "-"
                          for level in levels]
                rows.append((f"{root} {figure} {corner}, ns", values))

    with open(os.path.join(args.work, "clock_tree_figures.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["figure"] + levels)
        for label, values in rows:
            writer.writerow([label] + values)

    widths = [max(len(label) for label, _ in rows + [("Figure", None)])]
    widths += [max(len(level), max(len(values[index]) for _, values in rows)) for index, level in enumerate(levels)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(["Figure"] + levels, widths)).rstrip(), rule]
    for label, values in rows:
        lines.append(" ".join([label.ljust(widths[0])] + [value.rjust(width) for value, width in
                                                          zip(values, widths[1:])]))
    lines.append(rule)
    lines.append("")
    lines.append("Insertion and skew are the clock check's in function mode, flat from each level's clock port,")
    lines.append("so the top's clk figures include the sinks in its slices. Skew is the spread of late arrivals.")
    lines.append("The check leaves out latches. The flops behind a spare gate count, since the clock passes it.")
    lines.append("Levels count the buffers, inverters, muxes and gates from the port to a clock pin. Spare")
    lines.append("branches are the buffers that clock nothing but spare flops and spare gates, and their wire is")
    lines.append("that of the nets they and the spare gates drive.")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "clock_tree_figures.txt"), "w") as out:
        out.write(text)
    print(text)
    print(f"clock tree figures: done, tables in {os.path.abspath(args.work)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
