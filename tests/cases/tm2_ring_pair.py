#!/usr/bin/env python3
"""Write a case of the wide-line spacing check: two TopMetal2 lines 10 um wide and 200 um long, side by
side as the core ring's two TopMetal2 sides run, a given gap apart. make wide-space-bad writes it into
build/ and checks it; it is never committed.

usage: tm2_ring_pair.py GAP_UM OUT.gds
"""
import sys

import klayout.db as db

gap, out = float(sys.argv[1]), sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_ring_pair")
topmetal2 = layout.layer(134, 0)


def um(value):
    return int(round(value / layout.dbu))


top.shapes(topmetal2).insert(db.Box(0, 0, um(200.0), um(10.0)))
top.shapes(topmetal2).insert(db.Box(0, um(10.0 + gap), um(200.0), um(20.0 + gap)))
layout.write(out)
