#!/usr/bin/env python3
"""Spare-cell reach and islands"""

import argparse
import json
import os
import re
import sys
import time
from collections import Counter

import numpy

from layout import (Connections, LayoutError, RECIPES, SPARE, Spares, bounding_box, grown, overlaps, read_def,
                    read_lef, role_kind)
from netlist import Netlist, kit_files, read_liberty
from spare_report import ChangeError, check_spare_clock, check_spares, flops_in_use, read_changes

# units that a fix may need to reach, by instance-name prefix
UNITS = {
    "line_monitor": ["u_core.u_clock_reset.u_line_monitor."],
    "line_control": ["u_core.u_utmi_port.u_line_control."],
    "host_engine": ["u_core.u_host_engine."],
    "device_engine": ["u_core.u_device_engine."],
    "endpoint_table": ["u_core.u_endpoint_table."],
    "spi_registers": ["u_core.u_spi_registers."],
}
FIX_GATES = 20
FIX_FLOPS = 8

SRAM_HALO_UM = 10.0
BAND_UM = 50.0
CHUNK = 8192


def kind_of(name, macro):
    """What a component is, for the count of cells left out of the logic"""
    if name.startswith("spare_"):
        return "spare"
    kind, master = macro.kind, macro.name
    if kind.startswith("BLOCK"):
        return "SRAM"
    if kind.startswith("COVER"):
        return "bond pad"
    if kind.startswith("PAD SPACER") or kind.startswith("ENDCAP"):
        return "pad filler or corner"
    if kind.startswith("PAD"):
        return "pad"
    if "decap" in master:
        return "decap"
    if "fill" in master or kind == "CORE SPACER":
        return "filler"
    if kind == "CORE WELLTAP" or "tap" in master:
        return "tap"
    if kind == "CORE ANTENNACELL" or "antenna" in master:
        return "antenna"
    if kind.startswith("CORE ENDCAP"):
        return "endcap"
    if kind.startswith("CORE"):
        return "logic"
    return None


def synthesis_logic(path, macros, pdk_root):
    """Logic cells of a synthesized netlist and their area

    They are counted as sign-off's size check counts them (its figure logic_cells): every cell but the
    SRAMs, the cells without a signal pin (the supply pads), the buffers and the ties. A buffer is a cell
    whose one driven pin repeats one input, so the delay cells and the one-way pads count as buffers,
    while the bidirectional pads, which drive two pins, count as logic. The area is that of the standard
    cells among them.
    """
    kit = kit_files(pdk_root)
    cells = read_liberty([kit["stdcell"], kit["io"]] + kit["sram"])
    netlist = Netlist(path)
    counts = Counter(master for master, _ in netlist.instances.values())
    unknown = sorted(master for master in counts if master not in cells or master not in macros)
    if unknown:
        raise ValueError(f"{path}: no Liberty or LEF for {', '.join(unknown)}")
    left_out, logic, area = Counter(), 0, 0.0
    for master, count in counts.items():
        cell, macro = cells[master], macros[master]
        functions = [text.strip() for text in cell.functions.values()]
        repeated = re.fullmatch(r"\(?\s*(\w+)\s*\)?", functions[0]) if len(functions) == 1 else None
        if macro.kind.startswith("BLOCK"):
            left_out["SRAM"] += count
        elif not cell.pins:
            left_out["without signal pins"] += count
        elif any(function in ("0", "1") for function in functions):
            left_out["tie"] += count
        elif repeated and cell.pins.get(repeated.group(1)) in ("input", "inout"):
            left_out["buffer"] += count
        else:
            logic += count
            area += count * macro.size[0] * macro.size[1] if macro.kind.startswith("CORE") else 0.0
    return sum(counts.values()), logic, area, left_out


def plural(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def distances(points, boxes):
    """Manhattan distance from each point to each box, 0 inside"""
    x, y = points[:, 0:1], points[:, 1:2]
    dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEF files")
    parser.add_argument("--limit", type=float, default=150.0,
                        help="reach of an island from a unit's cells (um), and with release 1.3's recipe from "
                             "every logic cell")
    parser.add_argument("--floorplan", help="floorplan JSON whose keepout key holds the monitor keep-out")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="monitor keep-out (um), instead of the floorplan's")
    parser.add_argument("--sram-halo", type=float, default=SRAM_HALO_UM,
                        help="margin kept clear around each SRAM (um)")
    parser.add_argument("--eco", help="change file whose cell lines connect spare cells, which are then in use")
    parser.add_argument("--fix-kinds",
                        help="change file whose spare cells give the kinds of gate counted for each unit")
    parser.add_argument("--synth", help="synthesized netlist whose logic cells the spare cells are counted against")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    start = time.time()
    failures = []

    # read the change files
    changes, fix_kinds = {}, []
    try:
        if args.eco:
            changes, _ = read_changes(args.eco)
            print(f"spare_reach: {args.eco} connects {len(changes)} spare cells", flush=True)
        if args.fix_kinds:
            named = [SPARE.match(name) for name in read_changes(args.fix_kinds)[0]]
            kinds = {role_kind(match.group(2)) for match in named if match} - {"flop"}
            fix_kinds = [kind for kind in dict.fromkeys(map(role_kind, RECIPES["1.4"])) if kind in kinds]
            if not fix_kinds:
                raise ChangeError(f"{args.fix_kinds} connects no spare gate")
            print(f"spare_reach: kinds of gate that {args.fix_kinds} uses: {' '.join(fix_kinds)}", flush=True)
    except (OSError, ChangeError) as error:
        print(f"spare_reach: FAIL cannot read the change file: {error}")
        return 1

    # read the keep-out, the cells and the layout
    if args.keepout:
        keepout = tuple(args.keepout)
    elif args.floorplan:
        try:
            with open(args.floorplan) as stream:
                keepout = tuple(float(value) for value in json.load(stream)["keepout"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"spare_reach: FAIL cannot read the keep-out from {args.floorplan}: {error!r}")
            return 1
    else:
        print("spare_reach: FAIL no keep-out given (--floorplan or --keepout)")
        return 1
    if len(keepout) != 4 or keepout[0] >= keepout[2] or keepout[1] >= keepout[3]:
        print(f"spare_reach: FAIL the keep-out {keepout} is not a rectangle")
        return 1
    print(f"spare_reach: keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f} um", flush=True)
    try:
        macros, sites = read_lef(args.lef)
        print(f"spare_reach: {len(macros)} cells in {len(args.lef)} LEF files", flush=True)
        print(f"spare_reach: reading {args.layout}", flush=True)
        layout = read_def(args.layout, macros, sites, nets_with="")
    except (OSError, LayoutError, ValueError, IndexError) as error:
        print(f"spare_reach: FAIL cannot read the layout: {error}")
        return 1
    if not layout.rows:
        print(f"spare_reach: FAIL {args.layout} has no rows, so the core area is unknown")
        return 1
    core = bounding_box(layout.rows)
    print(f"spare_reach: {len(layout.components)} components, {layout.net_count} nets, core {core[0]:.2f} "
          f"{core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um from {len(layout.rows)} rows, read in "
          f"{time.time() - start:.1f} s", flush=True)

    # sort the components by kind
    kinds = Counter()
    logic, srams, unplaced, unknown = [], [], [], []
    for name, component in layout.components.items():
        macro = macros[component.master]
        kind = kind_of(name, macro)
        if kind is None:
            unknown.append(f"{name} ({component.master}, class {macro.kind or 'none'})")
            continue
        kinds[kind] += 1
        if component.status == "UNPLACED" and kind in ("logic", "spare", "SRAM"):
            unplaced.append(name)
        elif kind == "logic":
            logic.append(component)
        elif kind == "SRAM":
            srams.append(component)
    if unknown:
        print(f"spare_reach: FAIL {len(unknown)} components of no known kind, first {unknown[0]}")
        return 1
    if unplaced:
        print(f"spare_reach: FAIL {len(unplaced)} cells are not placed, first {unplaced[0]}")
        return 1
    if not logic:
        print("spare_reach: FAIL no logic cells in the layout")
        return 1
    left_out = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common() if kind not in ("logic", "spare"))
    print(f"spare_reach: left out of the logic: {left_out or 'nothing'}")

    # recognise the recipe, and count the spare cells by island and by cell
    spares = Spares(layout)
    islands = spares.islands
    for name in spares.misnamed:
        failures.append(f"names: {name} starts with spare_ but is neither spare_i<nnn>_<role> of a recipe nor a cell "
                        "of the spare clock root")
    if not islands:
        print("spare_reach: FAIL no spare islands (no instances named spare_i<nnn>_<role>)")
        return 1
    newer = spares.release == "1.4"
    recipe = spares.recipe
    print(f"spare_reach: release {spares.release}'s recipe, {len(recipe)} cells an island"
          + (f", spare clock root of {len(spares.root)} cells" if newer else ""))
    cells_all = spares.cells()
    area_of = {c.name: macros[c.master].size[0] * macros[c.master].size[1] for c in cells_all + logic}
    logic_area = sum(area_of[c.name] for c in logic)
    spare_area = sum(area_of[c.name] for c in cells_all)
    print(f"spare_reach: {len(logic)} logic cells in the layout, {logic_area:.0f} um2")
    print(f"spare_reach: {len(islands)} islands, {len(cells_all)} spare cells"
          + (f" ({len(spares.root)} of them the spare clock root)" if spares.root else "") + f", {spare_area:.0f} um2")
    for master, count in sorted(Counter(c.master for c in cells_all).items()):
        print(f"spare_reach:   {master:20s} {count:5d}")
    print(f"spare_reach: spare share {100 * len(cells_all) / len(logic):.2f}% of the layout's logic cells by count, "
          f"{100 * spare_area / logic_area:.2f}% by area")
    if args.synth:
        try:
            synthesized, synth_logic, synth_area, synth_left = synthesis_logic(args.synth, macros, args.pdk_root)
        except (OSError, ValueError, IndexError) as error:
            print(f"spare_reach: FAIL cannot count the logic cells of synthesis: {error}")
            return 1
        if not synth_logic:
            print(f"spare_reach: FAIL {args.synth} holds no logic cells")
            return 1
        left = ", ".join(f"{n} {kind}" for kind, n in synth_left.most_common())
        print(f"spare_reach: {args.synth}: {synthesized} cells, {synth_logic} of them logic with {synth_area:.0f} um2 "
              f"of standard cells (left out: {left})")
        print(f"spare_reach: spare share {100 * len(cells_all) / synth_logic:.2f}% of synthesis's logic cells "
              f"by count, {100 * spare_area / synth_area:.2f}% by area")
    else:
        print("spare_reach: share of synthesis's logic cells not measured (no --synth)")

    # follow release 1.4's spare clock from its root gate to every spare flop
    clock = None
    if newer:
        try:
            clock = check_spare_clock(spares, Connections(layout, macros), flops_in_use(layout, macros, changes))
        except LayoutError as error:
            print(f"spare_reach: FAIL cannot follow the spare clock: {error}")
            return 1
        failures += [f"spare clock: {fault}" for fault in clock[1]]
        flops = sum(role_kind(role) == "flop" for cells in islands.values() for role in cells)
        running = clock[0].get(("spare_clock_enable", "D"), "").startswith("spare_clock_hi ")
        print(f"spare_reach: spare clock from the core clock pad through spare_clock_gate to {flops} flops, "
              f"{'running' if running else 'stopped'}, {len(clock[1])} faults", flush=True)
        for pin in (("spare_clock_gate", "CLK"), ("spare_clock_enable", "CLK"), ("spare_clock_gate", "GATE"),
                    ("spare_clock_enable", "D"), ("spare_clock_gate", "GCLK")):
            print(f"spare_reach:   {pin[0]}/{pin[1]} {clock[0].get(pin, 'not traced')}")

    # find the spare cells in use, and check their pins and every other spare pin against the change file
    used = set()
    if args.eco:
        _, _, connected, _, faults = check_spares(layout, macros, spares, changes, clock=clock)
        failures += faults
        used = set(changes) | connected
        print(f"spare_reach: {len(changes)} spare cells in use by the change file, {len(connected)} more connected "
              f"beyond their ties, {len(faults)} faults on the spare pins", flush=True)

    # check each island's recipe and place
    sram_halos = [(c.name, grown(c.box(macros[c.master]), args.sram_halo)) for c in srams]
    numbers = sorted(islands)
    boxes, held = [], {}
    clean = 0
    for number in numbers:
        cells = islands[number]
        label = f"island {number:03d}"
        problems = spares.recipe_faults(number)
        unfixed = sorted(role for role, c in cells.items() if c.status != "FIXED")
        if unfixed:
            problems.append(f"not FIXED: {', '.join(unfixed)}")
        cell_boxes = {role: c.box(macros[c.master]) for role, c in cells.items()}
        for sram, halo in sram_halos:
            inside = sorted(role for role, box in cell_boxes.items() if overlaps(box, halo))
            if inside:
                problems.append(f"{', '.join(inside)} inside the SRAM halo of {sram}")
        inside = sorted(role for role, box in cell_boxes.items() if overlaps(box, keepout))
        if inside:
            problems.append(f"{', '.join(inside)} inside the monitor keep-out")
        outside = sorted(role for role, box in cell_boxes.items()
                         if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3])
        if outside:
            problems.append(f"{', '.join(outside)} outside the core")
        for problem in problems:
            failures.append(f"{label}: {problem}")
        clean += not problems
        boxes.append(bounding_box(cell_boxes.values()))

        # count the free and used cells by kind, leaving out the ties
        held[number] = {"free": Counter(), "used": Counter()}
        for role, component in cells.items():
            kind = macros[component.master].role()
            if kind == "tie":
                continue
            counter = held[number]["used" if component.name in used else "free"]
            counter[kind] += 1
            if kind == "gate":
                counter[role_kind(role)] += 1
    print(f"spare_reach: {clean} of {len(islands)} islands hold the recipe of {len(recipe)} cells, FIXED, "
          f"clear of the SRAM halos ({args.sram_halo:g} um) and the keep-out, inside the core", flush=True)
    island_boxes = numpy.array(boxes)

    # measure each logic cell's distance to the nearest island
    points = numpy.array([centre(c.box(macros[c.master])) for c in logic])
    nearest = numpy.empty(len(logic))
    nearest_island = numpy.empty(len(logic), dtype=int)
    kind_roles = {}
    for role in sorted(recipe, key=lambda role: role_kind(role) == "flop"):
        if not role.startswith("tie"):
            kind_roles.setdefault(role_kind(role), []).append(role)
    kinds_free = {kind: numpy.array([any(role in islands[n] and islands[n][role].name not in used for role in roles)
                                     for n in numbers]) for kind, roles in kind_roles.items()}
    nearest_free = {kind: numpy.full(len(logic), numpy.inf) for kind in kinds_free}
    for first in range(0, len(logic), CHUNK):
        block = distances(points[first:first + CHUNK], island_boxes)
        nearest[first:first + CHUNK] = block.min(axis=1)
        nearest_island[first:first + CHUNK] = block.argmin(axis=1)
        for kind, free in kinds_free.items():
            if free.any():
                nearest_free[kind][first:first + CHUNK] = block[:, free].min(axis=1)
    worst = int(nearest.argmax())
    beyond = numpy.flatnonzero(nearest > args.limit)
    print(f"spare_reach: distances measured in {time.time() - start:.1f} s", flush=True)

    # report the distances, and judge them under release 1.3's recipe
    top = BAND_UM * max(1, int(numpy.ceil(max(nearest[worst], args.limit) / BAND_UM)))
    edges = numpy.arange(BAND_UM, top + BAND_UM / 2, BAND_UM)
    counts = [int((nearest <= 0.0).sum())]
    counts += [int(((nearest > high - BAND_UM) & (nearest <= high) & (nearest > 0.0)).sum()) for high in edges]
    print(f"spare_reach: logic cells by distance to the nearest island: {counts[0]} inside an island box, "
          + ", ".join(f"{n} up to {high:g} um" for n, high in zip(counts[1:], edges))
          + f"; {len(beyond)} beyond {args.limit:g} um")
    print(f"spare_reach: median {numpy.median(nearest):.1f} um, 90% within {numpy.percentile(nearest, 90):.1f} um, "
          f"99% within {numpy.percentile(nearest, 99):.1f} um")
    cell = logic[worst]
    print(f"spare_reach: worst {nearest[worst]:.1f} um, {cell.name} ({cell.master}) at {points[worst][0]:.1f} "
          f"{points[worst][1]:.1f} um, nearest island {numbers[nearest_island[worst]]:03d}")
    if len(beyond):
        order = beyond[numpy.argsort(-nearest[beyond])]
        for index in order[:10]:
            print(f"spare_reach:   {nearest[index]:7.1f} um  {logic[index].name} ({logic[index].master}) at "
                  f"{points[index][0]:.1f} {points[index][1]:.1f} um")
        text = (f"reach: {plural(len(beyond), 'logic cell')} farther than {args.limit:g} um from every island, "
                f"worst {nearest[worst]:.1f} um at {cell.name}")
        if newer:
            print(f"spare_reach: {text} (reported, not judged: release 1.4's islands are sited near the units and "
                  "spread over the rest of the logic)")
        else:
            failures.append(text)

    # report the nearest island with a free cell of each kind
    print("spare_reach: nearest island with a free cell of each kind, worst over the logic cells:")
    for kind, distance in nearest_free.items():
        if not kinds_free[kind].any():
            print(f"spare_reach:   {kind:10s} no island has one free")
            continue
        far = int((distance > args.limit).sum())
        print(f"spare_reach:   {kind:10s} {int(kinds_free[kind].sum()):4d} islands  worst {distance.max():6.1f} um  "
              f"{far} logic cells beyond {args.limit:g} um")

    # find the islands within reach of each unit, and their free and used gates and flops
    table = []
    for unit, prefixes in UNITS.items():
        members = [index for index, c in enumerate(logic) if c.name.startswith(tuple(prefixes))]
        label = f"unit {unit} ({' '.join(p + '*' for p in prefixes)}"
        if not members:
            failures.append(f"{label}): no cells in the layout")
            continue
        block = distances(points[members], island_boxes).min(axis=0)
        within = [numbers[i] for i in numpy.flatnonzero(block <= args.limit)]
        free = sum((held[n]["free"] for n in within), Counter())
        taken = sum((held[n]["used"] for n in within), Counter())
        in_use = sorted(c.name for n in within for c in islands[n].values() if c.name in used)
        table.append((unit, len(members), len(within), [free[kind] for kind in fix_kinds], free["gate"],
                      taken["gate"], free["flop"], taken["flop"]))
        text = (f"{label}, {plural(len(members), 'cell')}): {plural(len(within), 'island')} in reach, "
                f"{free['gate']} free gates and {free['flop']} free flops against {FIX_GATES} and {FIX_FLOPS}")
        if in_use:
            text += f", {len(in_use)} in use"
        if fix_kinds:
            text += f"; free by kind {', '.join(f'{kind} {free[kind]}' for kind in fix_kinds)}"
        if free["gate"] >= FIX_GATES and free["flop"] >= FIX_FLOPS:
            print(f"spare_reach: PASS {text}; islands {' '.join(f'{n:03d}' for n in within)}")
        else:
            failures.append(text)
        if in_use:
            print(f"spare_reach:   in use near {unit}: {' '.join(in_use)}")
    if table:
        print(f"spare_reach: free spares within {args.limit:g} um of each unit's cells")
        print(f"spare_reach: {'unit':15s} {'cells':>5s} {'islands':>7s} "
              + "".join(f"{kind:>7s}" for kind in fix_kinds)
              + f" {'gates free':>10s} {'used':>4s} {'flops free':>10s} {'used':>4s}")
        for unit, cells, near, by_kind, gates, gates_used, flops, flops_used in table:
            print(f"spare_reach: {unit:15s} {cells:5d} {near:7d} " + "".join(f"{n:7d}" for n in by_kind)
                  + f" {gates:10d} {gates_used:4d} {flops:10d} {flops_used:4d}")

    print(f"spare_reach: {time.time() - start:.1f} s")
    for failure in failures:
        print(f"spare_reach: FAIL {failure}")
    if failures:
        print(f"spare_reach: FAIL ({len(failures)} faults)")
        return 1
    if newer:
        print(f"spare_reach: PASS {len(islands)} islands of release 1.4's recipe, spare clock wired from the core "
              f"clock pad to every spare flop, every unit within reach of its fix; worst logic cell "
              f"{nearest[worst]:.1f} um from an island (reported)")
    else:
        print(f"spare_reach: PASS {len(islands)} islands, every logic cell within {args.limit:g} um "
              f"(worst {nearest[worst]:.1f} um), every unit within reach of its fix")
    return 0

if __name__ == "__main__":
    sys.exit(main())
