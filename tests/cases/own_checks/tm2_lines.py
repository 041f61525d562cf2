#!/usr/bin/env python3
"""Write tm2_lines.gds, TopMetal2 lines with exactly one TM2.bR violation."""

import os

import klayout.db as db

# (x0, y0, x1, y1) in um; every pair but the first stays within the rule
LINES = [
    # 10 um strap and a 2 um line 3 um away over 160 um: the violation
    (0, 0, 10, 200),
    (13, 20, 15, 180),
    # two 12 um straps 6 um apart over 300 um
    (40, 0, 52, 300),
    (58, 0, 70, 300),
    # 8 um strap and a 2 um line 3 um away over only 40 um
    (100, 0, 108, 200),
    (111, 10, 113, 50),
    # two lines exactly 5 um wide, which are not wide, 2.5 um apart
    (150, 0, 155, 200),
    (157.5, 0, 162.5, 200),
    # two 8 um straps exactly 5 um apart over 100 um
    (200, 0, 208, 100),
    (213, 0, 221, 100),
    # 8 um bus with a 2 um branch joined to it
    (0, 320, 300, 328),
    (200, 328, 202, 420),
]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_lines")
metal = layout.layer(134, 0)
for x0, y0, x1, y1 in LINES:
    cell.shapes(metal).insert(db.DBox(x0, y0, x1, y1))
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_lines.gds"))
