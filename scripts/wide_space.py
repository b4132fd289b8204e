#!/usr/bin/env python3
"""Spacing beside wide lines, measured between every line and every wide line of a layer.

Rule TM2.bR of the kit's layout rules asks for 5.0 um of space beside a TopMetal2 line wider than
5.0 um where the two run side by side for more than 50 um. The kit's DRC deck measures each line
against the layer's wide parts with the wide line's own edges shielding the line beside it, so it
reports a narrow line beside a wide one but never two wide lines side by side, such as the two
sides of a power ring, and the sign-off command's DRC, which runs that deck, reports no such pair
either. This check measures without shielding, and fails on any marker, on a GDS that holds no shape
of a rule's layer, or on a top cell that the GDS does not hold.

usage: wide_space.py --gds FILE --top CELL --report FILE
"""

import argparse
import sys

import klayout.db as db

# name, layer and datatype, width that makes a line wide (um), parallel run (um), space (um)
RULES = [
    ("TM2.bR", (134, 0), 5.0, 50.0, 5.0),
]
# the kit's inductor marker: lines under it are left out of the rule, as the rule's text says
INDUCTOR = (27, 0)


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def markers(layout, cell, rule):
    name, layer, width, run, space = rule
    dbu = layout.dbu
    lines = region(layout, cell, layer)
    if lines.is_empty():
        return None
    lines.merge()
    measured = lines - region(layout, cell, INDUCTOR)
    half = int(round(width / 2 / dbu))
    wide = measured.sized(-half).sized(half)
    pairs = measured.separation_check(wide, int(round(space / dbu)), False, db.Metrics.Euclidian, None,
                                      int(round(run / dbu)) + 1, None, False)
    boxes = sorted({(p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top) for p in pairs.each()})
    return [((l + r) / 2 * dbu, (b + t) / 2 * dbu, (r - l) * dbu, (t - b) * dbu) for l, b, r, t in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: {args.gds} could not be read: {error}")
        return 1
    if not layout.has_cell(args.top):
        print(f"FAIL: {args.gds} holds no cell {args.top}")
        return 1
    cell = layout.cell(args.top)

    lines, failed = [], 0
    for rule in RULES:
        name, layer, width, run, space = rule
        found = markers(layout, cell, rule)
        if found is None:
            lines.append(f"{name}: FAIL, no shape on layer {layer[0]}/{layer[1]} under {args.top}")
            failed += 1
            continue
        text = (f"{name}: {len(found)} marker{'' if len(found) == 1 else 's'} (space {space} um beside a line "
                f"wider than {width} um over a run of more than {run} um)")
        if found:
            failed += 1
            text += ": " + ", ".join(f"({x:.2f}, {y:.2f}) over {w:.2f} x {h:.2f} um" for x, y, w, h in found[:20])
            text += " ..." if len(found) > 20 else ""
        lines.append(text)
    lines.append(f"{'FAIL' if failed else 'PASS'}: {len(RULES)} rules on {args.top} of {args.gds}, "
                 f"{failed} failed")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
