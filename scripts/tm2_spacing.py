#!/usr/bin/env python3
"""TopMetal2 space to wide lines (the kit's rule TM2.bR) on a GDS."""

import argparse
import os
import sys

import klayout.db as db

KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")


def drawn_layer(map_path, name):
    for line in open(map_path):
        words = line.split()
        if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    raise SystemExit(f"FAIL tm2: {map_path} has no drawn layer for {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell, when the file has several")
    parser.add_argument("--map", default=KIT_MAP, help="the kit's layer map")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide (um)")
    parser.add_argument("--space", type=float, default=5.0, help="least space to a wide line (um)")
    parser.add_argument("--run", type=float, default=50.0, help="side-by-side length above which the space applies (um)")
    parser.add_argument("--require", action="store_true", help="fail when the layout has no TopMetal2")
    parser.add_argument("--markers", help="write each violation as a line of text to this file")
    args = parser.parse_args()

    layer, datatype = drawn_layer(args.map, "TopMetal2")
    if not os.path.exists(args.gds):
        print(f"FAIL tm2: {args.gds} is missing")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    if args.cell:
        top = layout.cell(args.cell)
        if top is None:
            print(f"FAIL tm2: {args.gds} has no cell {args.cell}")
            return 1
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        names = ", ".join(cell.name for cell in layout.top_cells())
        print(f"FAIL tm2: {args.gds} has several top cells ({names}), name one with --cell")
        return 1

    index = layout.find_layer(layer, datatype)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    print(f"tm2: {args.gds}, cell {top.name}, TopMetal2 is {layer}/{datatype} in {args.map}")
    if metal.is_empty():
        verdict = "FAIL" if args.require else "N/A"
        print(f"{verdict} tm2: cell {top.name} has no shape on TopMetal2 ({layer}/{datatype}), so the rule has nothing to judge")
        return 1 if args.require else 0

    # Opening by half the width leaves the parts of lines wider than the width.
    half = round(args.width / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2: {metal.count()} TopMetal2 shapes, {wide.count()} of them with parts wider than {args.width:g} um")

    space = round(args.space / layout.dbu)
    run = round(args.run / layout.dbu) + 1
    # Shielding stays off, because the outline of a wide part lies on the outline
    # of its own line, which would otherwise hide every neighbour.
    pairs = wide.separation_check(metal, space, False, db.Metrics.Projection, None, run, None, False)
    found = []
    for pair in pairs.each():
        box = pair.bbox().to_dtype(layout.dbu)
        length = min(pair.first.length(), pair.second.length()) * layout.dbu
        found.append((box.center().x, box.center().y, pair.distance() * layout.dbu, length))
    found.sort()
    lines = [f"space {distance:.3f} um over {length:.1f} um at ({x:.3f}, {y:.3f})" for x, y, distance, length in found]
    if args.markers:
        with open(args.markers, "w") as markers:
            markers.write("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print(f"  {line}")
    if found:
        print(f"FAIL tm2: {len(found)} places where TopMetal2 stands closer than {args.space:g} um to a line wider than "
              f"{args.width:g} um over more than {args.run:g} um")
        return 1
    print(f"PASS tm2: no TopMetal2 closer than {args.space:g} um to a line wider than {args.width:g} um over more than {args.run:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
