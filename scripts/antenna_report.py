#!/usr/bin/env python3
"""Antenna ratios from the report (.lyrdb) of the strict copy of the kit's antenna deck."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# value that each cumulative rule judges, by the layer in its category name
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
TAGGED = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"^(polygon|box|edge-pair|edge|path): \((.*)\)$")


def gate_centre(shape):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape)]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--cell", required=True, help="top cell that the deck ran on")
    parser.add_argument("--limit", type=float, default=220.0,
                        help="largest cumulative metal ratio that may stand above the rule's own limit")
    parser.add_argument("--list", type=int, default=20, help="gates to print, worst first")
    args = parser.parse_args()
    name = f"antenna {args.cell}"

    if not os.path.exists(args.report):
        print(f"FAIL {name}: {args.report} is missing, so the deck did not finish")
        return 1
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL {name}: {args.report} cannot be read: {error}")
        return 1
    top_cell = root.findtext("top-cell")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        print(f"FAIL {name}: {args.report} is no report of the deck")
        return 1
    if top_cell != args.cell:
        print(f"FAIL {name}: the report is of cell {top_cell}")
        return 1
    categories = [element.findtext("name") for element in root.iter("category") if element.findtext("name")]
    if not any(category.startswith("Ant.b_") for category in categories):
        print(f"FAIL {name}: the report has no metal ratio rule, so it is not of the antenna deck")
        return 1

    # one entry a gate, holding the worst value of each rule and the first layer
    # that reached it
    gates = {}
    counts = {}
    unparsed = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if SHAPE.match(value)]
        tagged = {}
        for value in values:
            match = TAGGED.match(value)
            if match:
                tagged[match.group(1)] = float(match.group(2))
            elif not SHAPE.match(value):
                unparsed.append(f"{category}: {value}")
        if not category or len(shapes) != 1:
            unparsed.append(f"{category or 'no category'}: {len(shapes)} shapes")
            continue
        counts[category] = counts.get(category, 0) + 1
        rule, _, layer = category.partition("_")
        ratio = None
        if rule in ("Ant.b", "Ant.d", "Ant.e", "Ant.f"):
            key = CUMULATIVE.get(layer)
            if key not in tagged:
                unparsed.append(f"{category}: no value {key}")
                continue
            ratio = tagged[key]
        gate = gates.setdefault((cell, SHAPE.match(shapes[0]).group(2)), {})
        kind = "metal" if rule == "Ant.b" else rule
        previous = gate.get(kind)
        if previous is None or (ratio or 0) > (previous[0] or 0):
            gate[kind] = (ratio, layer or rule)

    if unparsed:
        for line in unparsed[:10]:
            print(f"unparsed: {line}")
        print(f"FAIL {name}: {len(unparsed)} items or values of the report could not be read")
        return 1

    print(f"antenna: {args.report}, cell {top_cell}, {sum(counts.values())} items on {len(gates)} gates")
    for category in sorted(counts):
        print(f"antenna: {category}: {counts[category]} items")

    # A metal ratio up to the limit stands. Every other rule fails at once,
    # since its own limit has no such allowance.
    failing = []
    standing = []
    for (cell, shape), rules in gates.items():
        x, y = gate_centre(shape)
        for kind, (ratio, layer) in rules.items():
            entry = (ratio if ratio is not None else float("inf"), kind, layer, cell, x, y)
            if kind == "metal" and ratio <= args.limit:
                standing.append(entry)
            else:
                failing.append(entry)
    failing.sort(reverse=True)
    standing.sort(reverse=True)
    for ratio, kind, layer, cell, x, y in failing[:args.list]:
        shown = "no ratio given" if ratio == float("inf") else f"ratio {ratio:.1f} reached on {layer}"
        print(f"over: {kind} {shown}, gate at ({x:.3f}, {y:.3f}) in {cell}")
    for ratio, kind, layer, cell, x, y in standing[:args.list]:
        print(f"stands: metal ratio {ratio:.1f} reached on {layer}, gate at ({x:.3f}, {y:.3f}) in {cell}")

    metal = [entry[0] for entry in failing + standing if entry[1] == "metal"]
    worst = f"worst metal ratio {max(metal):.1f}" if metal else "no metal ratio over the rule"
    cells = sorted({entry[3] for entry in failing})
    where = f" (in {', '.join(cells)})" if cells else ""
    verdict = "FAIL" if failing else "PASS"
    print(f"{verdict} {name}: {len(failing)} gates over a metal ratio of {args.limit:g} or another rule{where}, "
          f"{len(standing)} standing at most {args.limit:g}, {worst}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
