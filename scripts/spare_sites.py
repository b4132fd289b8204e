#!/usr/bin/env python3
"""Spare-cell island sites"""

import argparse
import json
import sys

import numpy


def row_pairs(rows, height):
    """Two abutting rows give an island its lower and upper half"""
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row["y"], 3), []).append((row["x0"], row["x1"], row["orient"]))
    pairs = []
    for y, spans in sorted(by_y.items()):
        upper = by_y.get(round(y + height, 3))
        if not upper:
            continue
        for x0, x1, orient in spans:
            for u0, u1, upper_orient in upper:
                lo, hi = max(x0, u0), min(x1, u1)
                if hi > lo:
                    pairs.append((y, lo, hi, orient, upper_orient))
    return pairs


def overlaps(box, blocks):
    x0, y0, x1, y1 = box
    return any(x0 < b[2] and x1 > b[0] and y0 < b[3] and y1 > b[1] for b in blocks)


def box_distances(boxes, points):
    """Manhattan distance of each point (rows) to each box (columns)"""
    boxes = numpy.asarray(boxes, dtype=float).reshape(-1, 4)
    x = points[:, 0:1]
    y = points[:, 1:2]
    dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
    return dx + dy


def two_centres(points):
    """Split a unit's cells in two along their longer spread, and give the median of each half"""
    if len(points) < 2:
        return [points[0], points[0]]
    axis = int(numpy.argmax(numpy.ptp(points, axis=0)))
    order = numpy.argsort(points[:, axis])
    halves = [points[order[: len(order) // 2]], points[order[len(order) // 2:]]]
    return [numpy.median(half, axis=0) for half in halves]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floor", required=True, help="rows, fixed boxes, units and logic cells (JSON) from the layout")
    parser.add_argument("--islands", type=int, required=True, help="number of islands")
    parser.add_argument("--per-unit", type=int, required=True, help="islands beside each named unit")
    parser.add_argument("--step", type=float, default=2.4, help="grid of the candidate sites along a row, um")
    parser.add_argument("--clearance", type=float, default=20.0, help="gap between two islands, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.floor) as handle:
        floor = json.load(handle)
    width, height, site = floor["island_width"], floor["row_height"], floor["site_width"]
    blocks = [tuple(box) for box in floor["blocked"]]
    logic = numpy.asarray(floor["logic"], dtype=float).reshape(-1, 2)
    units = {name: numpy.asarray(points, dtype=float).reshape(-1, 2) for name, points in floor["units"].items()}
    print(f"spare sites: {len(floor['rows'])} rows, {len(blocks)} fixed boxes, {len(logic)} logic cells, "
          f"island {width:.2f} x {2 * height:.2f} um", flush=True)
    for name, points in units.items():
        if len(points) == 0:
            sys.exit(f"spare sites: FAIL, no cell of unit {name}")

    # candidate sites: the lower left corner of an island on a pair of abutting rows, in the free runs
    candidates = []
    for y, lo, hi, orient, upper_orient in row_pairs(floor["rows"], height):
        cuts = sorted((b[0], b[2]) for b in blocks if b[1] < y + 2 * height and b[3] > y and b[0] < hi and b[2] > lo)
        start = lo
        for cut_lo, cut_hi in cuts + [(hi, hi)]:
            x = lo + numpy.ceil((start - lo) / site - 1e-6) * site
            while x + width <= min(cut_lo, hi) + 1e-6:
                candidates.append((round(x, 3), y, orient, upper_orient))
                x += max(site, round(args.step / site) * site)
            start = max(start, cut_hi)
    if not candidates:
        sys.exit("spare sites: FAIL, no free site")
    centres = numpy.array([(x + width / 2, y + height) for x, y, _, _ in candidates])
    print(f"spare sites: {len(candidates)} candidate sites", flush=True)

    chosen = []

    def take(target, reason):
        """the free site nearest to a point, clear of the islands already taken"""
        distance = numpy.abs(centres - target).sum(axis=1)
        for index in numpy.argsort(distance):
            x, y = candidates[index][:2]
            box = (x - args.clearance, y - args.clearance, x + width + args.clearance, y + 2 * height + args.clearance)
            if not overlaps(box, [island_box(i) for i in chosen]):
                chosen.append(index)
                print(f"spare sites: i{len(chosen) - 1:03d} at {x:.2f} {y:.2f} um, {distance[index]:.1f} um from "
                      f"the {reason}", flush=True)
                return
        sys.exit(f"spare sites: FAIL, no free site for the {reason}")

    def island_box(index):
        x, y = candidates[index][:2]
        return (x, y, x + width, y + 2 * height)

    # islands beside each named unit, in the middle of each half of its cells
    for name, points in units.items():
        for half, target in enumerate(two_centres(points)[: args.per_unit]):
            take(target, f"{name} cells' half {half + 1}")

    # the rest where the logic lies farthest from an island
    while len(chosen) < args.islands:
        distance = box_distances([island_box(i) for i in chosen], logic).min(axis=1)
        take(logic[int(numpy.argmax(distance))], f"farthest logic cell ({distance.max():.1f} um)")

    distance = box_distances([island_box(i) for i in chosen], logic).min(axis=1)
    print(f"spare sites: {len(chosen)} islands; logic cells to the nearest island: median {numpy.median(distance):.1f} "
          f"um, 90% within {numpy.percentile(distance, 90):.1f} um, farthest {distance.max():.1f} um", flush=True)
    for name, points in units.items():
        near = (box_distances([island_box(i) for i in chosen], points).min(axis=0) <= 150.0).sum()
        print(f"spare sites: {name}: {near} islands within 150 um of its cells", flush=True)

    with open(args.out, "w") as handle:
        for number, index in enumerate(chosen):
            x, y, orient, upper_orient = candidates[index]
            handle.write(f"i{number:03d} {x:.3f} {y:.3f} {orient} {upper_orient}\n")


if __name__ == "__main__":
    main()
