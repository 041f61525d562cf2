#!/usr/bin/env python3
"""Small layout whose gate nets break the antenna rule by known ratios."""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--cell", default="antenna_case")
    parser.add_argument("--ratio", type=float, action="append",
                        help="Metal1 area over gate area of one net; give once a net")
    args = parser.parse_args()
    ratios = args.ratio or [400.0, 210.0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.cell)
    layers = {name: layout.layer(*spec) for name, spec in
              {"activ": ACTIV, "gatpoly": GATPOLY, "cont": CONT, "metal1": METAL1}.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

    # one transistor a net, its gate 0.5 x 0.5 um, with a Metal1 wire of the
    # given area joined to the poly by one contact beside the active area
    gate_area = 0.25
    width = 0.5
    for index, ratio in enumerate(ratios):
        y = 10.0 * index
        box("activ", 0.0, y, 2.0, y + 0.5)
        box("gatpoly", 0.75, y - 0.3, 1.25, y + 1.5)
        box("cont", 0.92, y + 1.17, 1.08, y + 1.33)
        length = ratio * gate_area / width
        box("metal1", 0.85, y + 1.0, 0.85 + length, y + 1.0 + width)
        print(f"antenna case: net {index} at Metal1 ratio {ratio:.1f}, wire {length:.2f} um")

    layout.write(args.out)


if __name__ == "__main__":
    main()
