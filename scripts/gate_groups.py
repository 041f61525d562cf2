#!/usr/bin/env python3
"""Clock gates of a routed block, the registers behind each and its clock tree, from the final netlist."""

import argparse
import json
import os
import re
import sys
from collections import Counter

from clock_tree_figures import Tree
from gate_netlist import LIBERTY, NetlistError, connect, read_liberty, read_netlist

INFERRED = re.compile(r"(^|\.)clockgate\$")
GATE_ROLES = ("gate", "spare_gate")
GROUP_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 64)]


def fail(message):
    print(f"FAIL gate groups: {message}")
    sys.exit(1)


def gate_kind(cell, role):
    if role == "spare_gate":
        return "spare"
    return "inferred" if INFERRED.search(cell) else "instantiated"


# the clock tree of the netlist, with the gates above every clock pin
class Groups:
    def __init__(self, netlist):
        masters = {}
        modules = {}
        for index, path in enumerate(LIBERTY):
            read_liberty(path, masters, macro=index > 0)
        read_netlist(netlist, modules)
        self.name = list(modules)[0]
        self.module = modules[self.name]
        connect(self.module, masters, modules)
        self.tree = Tree(self.module, masters, modules)
        self.macros = {cell for cell, (ref, pins) in self.module.cells.items()
                       if ref in masters and masters[ref].kind == "macro"}
        self.input_net = {cell: net for net, cells in self.tree.children.items() for cell in cells}
        self.gates = {cell: gate_kind(cell, role) for cell, (ref, role, root, depth) in self.tree.cells.items()
                      if role in GATE_ROLES}

    def gates_above(self, net):
        found = []
        while True:
            driver = self.tree.nets[net][1]
            if driver is None:
                return found
            if driver in self.gates:
                found.append(driver)
            net = self.input_net[driver]

    # register clock pins by the gates above them: behind an inferred gate,
    # behind instantiated gates alone, or on the ungated clock
    def register_domains(self):
        domains = {}
        nearest = {}
        for sink in self.tree.sinks:
            if sink.kind not in ("register", "spare"):
                continue
            above = self.gates_above(sink.net)
            kinds = {self.gates[gate] for gate in above}
            if sink.kind == "spare":
                domain = "spare"
            elif "inferred" in kinds:
                domain = "inferred"
            elif kinds:
                domain = "instantiated"
            else:
                domain = "free"
            domains[sink.cell] = domain
            nearest[sink.cell] = above[0] if above else None
        return domains, nearest

    def figures(self):
        tree = self.tree
        domains, nearest = self.register_domains()
        group = Counter(nearest[cell] for cell, domain in domains.items() if domain == "inferred"
                        and nearest[cell] is not None and self.gates[nearest[cell]] == "inferred")
        inferred = [gate for gate, kind in self.gates.items() if kind == "inferred"]
        sizes = [group[gate] for gate in inferred]
        bins = {f"{low}-{high}" if low != high else str(low): sum(low <= size <= high for size in sizes)
                for low, high in GROUP_BINS}
        bins["0"] = sizes.count(0)
        if max(sizes, default=0) > GROUP_BINS[-1][1]:
            fail(f"a gate drives {max(sizes)} registers, more than the largest bin")
        buffers = Counter(ref for ref, role, root, depth in tree.cells.values() if role in ("buffer", "mux"))
        sinks = Counter(sink.kind for sink in tree.sinks)
        kinds = Counter(self.gates.values())
        registers = Counter(domains.values())
        return {
            "module": self.name,
            "gates_inferred": kinds["inferred"],
            "gates_instantiated": kinds["instantiated"],
            "gates_spare": kinds["spare"],
            "registers": sinks["register"],
            "registers_inferred": registers["inferred"],
            "registers_instantiated": registers["instantiated"],
            "registers_free": registers["free"],
            "spare_flops": registers["spare"],
            "group_bins": bins,
            "group_sizes": {str(size): count for size, count in sorted(Counter(sizes).items())},
            "mean_group": sum(sizes) / len(sizes) if sizes else 0.0,
            "tree_buffers": dict(sorted(buffers.items())),
            "tree_buffer_count": sum(buffers.values()),
            "tree_sinks": len(tree.sinks),
            "tree_gate_pins": len(self.gates),
            "macro_pins": sinks["macro"],
            "stray": dict(tree.stray),
        }


# clock pins that the final stage counted at the slow corner
def final_clock_pins(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    found = re.findall(r"^slow corner: (\d+) clock pins,", open(path).read(), re.M)
    if len(found) != 1:
        fail(f"{path} has {len(found)} counts of clock pins at the slow corner, not one")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--final-log", required=True, help="log of the final stage, for its count of clock pins")
    parser.add_argument("--out", required=True, help="figures as JSON")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"{args.netlist} is missing")
    try:
        groups = Groups(args.netlist)
    except NetlistError as error:
        fail(str(error))
    figures = groups.figures()
    if figures["stray"]:
        fail(f"clock nets of {figures['module']} reach other pins: {figures['stray']}")

    # The tree's sinks are the clock pins that the final stage timed.
    pins = final_clock_pins(args.final_log)
    if pins != figures["tree_sinks"]:
        fail(f"{args.final_log} counts {pins} clock pins and {args.netlist} has {figures['tree_sinks']} tree sinks, "
             f"so the two come from different layouts")

    with open(args.out, "w") as out:
        json.dump(figures, out, indent=1)
    print(f"gate groups {figures['module']}: {figures['gates_inferred']} inferred gates, "
          f"{figures['gates_instantiated']} instantiated, {figures['gates_spare']} spare")
    print(f"gate groups {figures['module']}: {figures['registers']} registers, {figures['registers_inferred']} behind "
          f"inferred gates, {figures['registers_instantiated']} behind instantiated gates alone, "
          f"{figures['registers_free']} clocked free; {figures['spare_flops']} spare flops")
    print(f"gate groups {figures['module']}: registers a gate " + ", ".join(
        f"{label}: {count}" for label, count in figures["group_bins"].items()) + f", mean {figures['mean_group']:.2f}")
    print(f"gate groups {figures['module']}: {figures['tree_buffer_count']} tree buffers ("
          + ", ".join(f"{ref} {count}" for ref, count in figures["tree_buffers"].items())
          + f"), {figures['tree_sinks']} sinks ({figures['macro_pins']} of macros, as the final stage counts), "
          f"{figures['tree_gate_pins']} gate clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
