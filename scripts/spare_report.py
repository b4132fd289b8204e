#!/usr/bin/env python3
"""Spare-cell report"""

import argparse
import hashlib
import re
import sys
import textwrap
import time
from collections import Counter, namedtuple
from pathlib import Path

from layout import (CLOCK_ROOT, Connections, LayoutError, SPARE, Spares, bounding_box, read_def, read_lef,
                    role_kind, unescape)

TIE_NET = re.compile(r"spare_i(\d{3})_(lo|hi)\d*$")
ROLE_ORDER = {"flop": 0, "clock gate": 1, "gate": 2, "tie": 3}
CORE_CLOCK = "core_clk"
SHARED_BUFFER = "core_clock_shared_buffer"
ROOT_GATE, ROOT_ENABLE = "spare_clock_gate", "spare_clock_enable"
ROOT_LO, ROOT_HI = "spare_clock_tielo", "spare_clock_tiehi"
LO_NET, HI_NET = "spare_clock_lo", "spare_clock_hi"

CHANGE_CELL = re.compile(r"cell\s+(\S+)\s+([^;]*?)\s*;\s*(.*)$")
CHANGE_PIN = re.compile(r"pin\s+(\S+)/([^\s/]+)\s+(\S+)\s+(\S+)\s*;\s*(.*)$")
PIN_NET = re.compile(r"([^\s=]+)=([^\s=]+)$")

Use = namedtuple("Use", "pins signal line")
Move = namedtuple("Move", "owner pin old new signal line")


class ChangeError(Exception):
    pass


def read_changes(path):
    """Spare cells that the change file connects, by name, and the pins of the design that it moves"""
    cells, moves = {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"
            cell, move = CHANGE_CELL.match(text), CHANGE_PIN.match(text)
            if cell:
                signal = cell.group(3).strip()
            elif move:
                signal = move.group(5).strip()
            else:
                raise ChangeError(f"{where}: unreadable line: {text[:120]}")
            if not signal:
                raise ChangeError(f"{where}: no RTL signal after ';'")
            if cell:
                name, pins = unescape(cell.group(1)), {}
                pairs = [PIN_NET.match(pair) for pair in cell.group(2).split()]
                if not pairs or not all(pairs):
                    raise ChangeError(f"{where}: pins are not given as PIN=NET: {text[:120]}")
                for pair in pairs:
                    if pair.group(1) in pins:
                        raise ChangeError(f"{where}: {name}/{pair.group(1)} given twice")
                    pins[pair.group(1)] = unescape(pair.group(2))
                if name in cells:
                    raise ChangeError(f"{where}: {name} given again, first on line {cells[name].line}")
                cells[name] = Use(pins, signal, number)
            else:
                moves.append(Move(unescape(move.group(1)), move.group(2), unescape(move.group(3)),
                                  unescape(move.group(4)), signal, number))
    return cells, moves


def tie_level(role):
    """lo or hi for a tie role of the recipe (tielo, tiehi, tielo1 and so on)"""
    match = re.match(r"tie(lo|hi)\d*$", role)
    return match.group(1) if match else None


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}" if pin else "no single driver"


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def check_spare_clock(spares, connections, flops_in_use=()):
    """Check release 1.4's spare clock from the core clock pad to every spare flop

    spare_clock_gate takes the core clock behind core_clock_shared_buffer, its enable comes from
    spare_clock_enable alone, and its clock reaches the island flops' clock pins and no other pin, each
    through buffers, delay cells and pairs of inverters. The enable flop runs on the ungated core clock,
    and its data input sits on the low tie while no spare flop is in use and on the high tie once one is.
    Returns a text for each pin of the root and each spare flop's clock pin, by (instance, pin), and the
    faults.
    """
    texts, failures = {}, []
    net_of, drivers_of, loads_of = connections.net_of, connections.drivers, connections.loads
    in_use = sorted(flops_in_use)

    def driver_text(net):
        drivers = drivers_of.get(net, [])
        return " ".join(pin_name(driver) for driver in drivers) or "no driver"

    def clock_pin(owner, wanted, label, through=None):
        """Describe a clock pin and check the driver that it leads back to"""
        net = net_of.get((owner, "CLK"))
        source, inverters, passed = connections.source(net) if net else (None, 0, [])
        path = connections.path_text(passed)
        texts[(owner, "CLK")] = f"{net or 'floating'} (from {pin_name(source)} {path})"
        if net is None:
            failures.append(f"{owner}/CLK: floating")
        elif source is None or not wanted(source):
            back = f"leads back to {pin_name(source)}" if source else "leads back to a net without a single driver"
            failures.append(f"{owner}/CLK: on {net}, which {back} {path}, not to {label}")
        elif inverters % 2:
            failures.append(f"{owner}/CLK: {label} reaches it through {counted(inverters, 'inverter')}")
        elif through and through not in passed:
            failures.append(f"{owner}/CLK: on {net}, which leads back to {label} {path} but not through {through}")

    def tied_pin(owner, pin, levels):
        """Describe an input and return the tie level that drives it, or None"""
        net = net_of.get((owner, pin))
        drivers = drivers_of.get(net, [])
        texts[(owner, pin)] = f"{net or 'floating'} ({driver_text(net)})"
        return levels.get(drivers[0]) if len(drivers) == 1 else None

    # check the root's cells
    for name, cell in CLOCK_ROOT.items():
        component = spares.root.get(name)
        if component is None:
            failures.append(f"spare clock: no {name} ({cell})")
        elif component.master != cell:
            failures.append(f"{name}: is {component.master}, not {cell}")
    flops = {c.name for cells in spares.islands.values() for role, c in cells.items() if role_kind(role) == "flop"}
    ties = {(ROOT_LO, "L_LO"): "low", (ROOT_HI, "L_HI"): "high"}

    # check that the root gate and the enable flop run on the core clock from its pad
    if CORE_CLOCK not in drivers_of:
        failures.append(f"{ROOT_GATE}/CLK: the layout has no net {CORE_CLOCK}, so the core clock pad is unknown")
    pads = {owner for owner, _ in drivers_of.get(CORE_CLOCK, []) + loads_of.get(CORE_CLOCK, [])}
    clock_pin(ROOT_GATE, lambda source: source[0] in pads, f"the core clock pad on {CORE_CLOCK}", SHARED_BUFFER)
    clock_pin(ROOT_ENABLE, lambda source: source[0] in pads, f"the ungated core clock pad on {CORE_CLOCK}")

    # check the gate's enable, which the enable flop alone drives
    gate_net = net_of.get((ROOT_GATE, "GATE"))
    texts[(ROOT_GATE, "GATE")] = f"{gate_net or 'floating'} ({driver_text(gate_net)})"
    if drivers_of.get(gate_net, []) != [(ROOT_ENABLE, "Q")]:
        failures.append(f"{ROOT_GATE}/GATE: on {gate_net or 'nothing'}, which {driver_text(gate_net)} drives, "
                        f"not {ROOT_ENABLE}/Q")
    enable_net = net_of.get((ROOT_ENABLE, "Q"))
    enable_loads = loads_of.get(enable_net, [])
    texts[(ROOT_ENABLE, "Q")] = f"{enable_net or 'open'}, {counted(len(enable_loads), 'load')}"
    if enable_net is None or enable_loads != [(ROOT_GATE, "GATE")]:
        others = [pin_name(load) for load in enable_loads if load != (ROOT_GATE, "GATE")]
        failures.append(f"{ROOT_ENABLE}/Q: drives {enable_net or 'nothing'}, which reaches "
                        f"{counted(len(enable_loads), 'pin')}, not {ROOT_GATE}/GATE alone"
                        + (f" (first other {others[0]})" if others else ""))
    if tied_pin(ROOT_GATE, "SCE", ties) != "low":
        failures.append(f"{ROOT_GATE}/SCE: on {net_of.get((ROOT_GATE, 'SCE')) or 'nothing'}, not on {LO_NET}")

    # check the enable flop's ties, and that the spare clock runs exactly while a spare flop is in use
    if tied_pin(ROOT_ENABLE, "RESET_B", ties) != "high":
        failures.append(f"{ROOT_ENABLE}/RESET_B: on {net_of.get((ROOT_ENABLE, 'RESET_B')) or 'nothing'}, "
                        f"not on {HI_NET}")
    level = tied_pin(ROOT_ENABLE, "D", ties)
    data_net = net_of.get((ROOT_ENABLE, "D"))
    if level is None:
        failures.append(f"{ROOT_ENABLE}/D: on {data_net or 'nothing'} ({driver_text(data_net)}), not on {LO_NET} "
                        f"or {HI_NET}")
    elif level == "low" and in_use:
        failures.append(f"{ROOT_ENABLE}/D: on {data_net}, so the spare clock is stopped, but the change file uses "
                        f"{counted(len(in_use), 'spare flop')} (first {in_use[0]})")
    elif level == "high" and not in_use:
        failures.append(f"{ROOT_ENABLE}/D: on {data_net}, so the spare clock runs, but no spare flop is in use")

    # check that each tie drives its own net, which reaches only the root's pins
    for tie, pin, name, allowed in ((ROOT_LO, "L_LO", LO_NET, {(ROOT_ENABLE, "D"), (ROOT_GATE, "SCE")}),
                                    (ROOT_HI, "L_HI", HI_NET, {(ROOT_ENABLE, "D"), (ROOT_ENABLE, "RESET_B")})):
        net = net_of.get((tie, pin))
        loads = loads_of.get(net, [])
        texts[(tie, pin)] = f"{net or 'open'}, {counted(len(loads), 'load')}"
        if net != name:
            failures.append(f"{tie}/{pin}: drives {net or 'nothing'}, not {name}")
            continue
        if drivers_of.get(net, []) != [(tie, pin)]:
            failures.append(f"net {net}: driven by {driver_text(net)}, not by {tie} alone")
        strangers = [pin_name(load) for load in loads if load not in allowed]
        if strangers:
            failures.append(f"net {net}: reaches {counted(len(strangers), 'pin')} beyond "
                            f"{' and '.join(sorted(pin_name(pin) for pin in allowed))}, first {strangers[0]}")

    # check that the spare clock reaches the island flops and nothing else
    spare_net = net_of.get((ROOT_GATE, "GCLK"))
    sinks = connections.sinks(spare_net) if spare_net else []
    texts[(ROOT_GATE, "GCLK")] = f"{spare_net or 'open'}, {counted(len(sinks), 'clock pin')}"
    strangers = [pin_name(pin) for pin, _ in sinks if pin[0] not in flops or pin[1] != "CLK"]
    if strangers:
        failures.append(f"{ROOT_GATE}/GCLK: the spare clock reaches {counted(len(strangers), 'pin')} beyond the "
                        f"island flops' clock pins, first {strangers[0]}")
    for name in sorted(flops):
        clock_pin(name, lambda source: source == (ROOT_GATE, "GCLK"), f"{ROOT_GATE}/GCLK")
    return texts, failures


def flops_in_use(layout, macros, changes):
    return [name for name in changes if name in layout.components
            and macros[layout.components[name].master].role() == "flop"]


def check_spares(layout, macros, spares, changes=None, moves=(), clock=None):
    """Check every spare pin against its tie, its clock or the change file

    With release 1.4's recipe the spare clock is checked too, unless clock brings the texts and faults of
    a check already made, whose faults the caller then keeps. Returns the text of each spare cell's pins
    by name, each spare flop's clock net, the unlisted spare cells with a pin off its tie, the pin moves
    whose new nets are not in the layout, and the faults.
    """
    changes = changes or {}
    failures = []
    islands = spares.islands

    # follow release 1.4's spare clock, whose pins the checks below then leave alone
    clock_texts = {}
    if spares.release == "1.4":
        if clock is None:
            clock = check_spare_clock(spares, Connections(layout, macros), flops_in_use(layout, macros, changes))
            failures += clock[1]
        clock_texts = clock[0]

    # find the net on each spare pin
    nets_on = {}
    for net in layout.nets.values():
        for owner, pin in net.pins:
            if owner.startswith("spare_"):
                nets_on.setdefault((owner, pin), []).append(net)

    def direction(owner, pin):
        component = layout.components.get(owner)
        if component is None:
            return None
        return macros[component.master].pins.get(pin, (None, None))[0]

    def driver_of(net):
        return next((f"{owner}" for owner, pin in net.pins if direction(owner, pin) == "OUTPUT"), "no driver")

    # check the change file's cells against the layout
    for name, use in sorted(changes.items()):
        component = layout.components.get(name)
        if component is None:
            failures.append(f"{name}: in the change file (line {use.line}) but not in the layout")
        elif not SPARE.match(name):
            failures.append(f"{name}: in the change file (line {use.line}) but not a spare cell")
        else:
            unknown = sorted(set(use.pins) - set(macros[component.master].pins))
            if unknown:
                failures.append(f"{name}: the change file (line {use.line}) gives pins that "
                                f"{component.master} does not have: {' '.join(unknown)}")
            number = int(SPARE.match(name).group(1))
            outputs = [pin for pin in use.pins if macros[component.master].pins.get(pin, (None,))[0] == "OUTPUT"]
            moved = [pin for pin, net in use.pins.items() if pin not in outputs and not
                     (TIE_NET.match(net) and int(TIE_NET.match(net).group(1)) == number)]
            if not outputs and not moved:
                failures.append(f"{name}: the change file (line {use.line}) connects no pin beyond the island's ties")

    # check that one tie of its own island and level drives each tie net, which reaches no other cell
    for net in layout.nets.values():
        match = TIE_NET.match(net.name)
        if not match:
            continue
        island, level = int(match.group(1)), match.group(2)
        drivers = [(owner, pin) for owner, pin in net.pins if direction(owner, pin) == "OUTPUT"]
        ties = [owner for owner, _ in drivers if SPARE.match(owner) and int(SPARE.match(owner).group(1)) == island
                and tie_level(SPARE.match(owner).group(2)) == level]
        if len(drivers) != 1 or len(ties) != 1:
            failures.append(f"net {net.name}: driven by {' '.join(o + '/' + p for o, p in drivers) or 'nothing'}, "
                            f"not by exactly one tie{level} of island {island:03d}")
        strangers = [owner for owner, _ in net.pins
                     if not (SPARE.match(owner) and int(SPARE.match(owner).group(1)) == island)]
        if strangers:
            failures.append(f"net {net.name}: reaches {len(strangers)} pins outside island {island:03d}, "
                            f"first {strangers[0]}")

    # describe and check every pin of every spare cell
    pins_of, clock_of, connected = {}, {}, set()
    for number in sorted(islands):
        for role, component in sorted(islands[number].items()):
            macro = macros[component.master]
            kind = macro.role()
            use = changes.get(component.name)
            pins, faults, differ = [], [], []
            resting = True
            for pin, (way, pin_use) in sorted(macro.pins.items(), key=lambda item: (item[1][0] == "OUTPUT", item[0])):
                if pin_use in ("POWER", "GROUND"):
                    continue
                on = nets_on.get((component.name, pin), [])
                label = f"{component.name}/{pin}"
                if len(on) > 1:
                    faults.append(f"{label}: on {len(on)} nets")
                net = on[0] if on else None
                tie = TIE_NET.match(net.name) if net else None
                tied = bool(tie) and int(tie.group(1)) == number

                # take a listed pin's net from the change file
                if use is not None and pin in use.pins:
                    wanted = use.pins[pin]
                    at_rest = net is None if way == "OUTPUT" else tied
                    if not at_rest and not (pin == "CLK" and kind == "flop"):
                        resting = False
                    if net is None or net.name != wanted:
                        differ.append(f"{label}: on {net.name if net else 'nothing'}, the change file gives {wanted}")
                        pins.append(f"{pin} {net.name if net else 'open'}")
                        continue
                    if way == "OUTPUT":
                        others = [f"{o}/{p}" for o, p in net.pins
                                  if direction(o, p) == "OUTPUT" and (o, p) != (component.name, pin)]
                        if others:
                            faults.append(f"{label}: {net.name} is also driven by {' '.join(others)}")
                        loads = len(net.pins) - 1
                        if not loads:
                            faults.append(f"{label}: drives {net.name}, which has no load")
                        pins.append(f"{pin} {net.name}, {loads} load{'s' if loads != 1 else ''}")
                    else:
                        pins.append(f"{pin} {net.name} ({driver_of(net)})")
                    continue

                if (component.name, pin) in clock_texts:
                    if pin == "CLK" and kind == "flop" and net is not None:
                        clock_of[component.name] = net.name
                    pins.append(f"{pin} {clock_texts[(component.name, pin)]}")
                elif way == "OUTPUT" and kind == "tie":
                    if net is None:
                        pins.append(f"{pin} open")
                        continue
                    loads = len(net.pins) - 1
                    match = TIE_NET.match(net.name)
                    if not match or int(match.group(1)) != number or match.group(2) != tie_level(role):
                        faults.append(f"{label}: the tie drives {net.name}, not a spare_i{number:03d}_"
                                      f"{tie_level(role) or '?'} net")
                    pins.append(f"{pin} {net.name}, {loads} loads")
                elif way == "OUTPUT":
                    if net is not None:
                        faults.append(f"{label}: output connected to {net.name}")
                        pins.append(f"{pin} {net.name}")
                    else:
                        pins.append(f"{pin} open")
                elif pin == "CLK" and kind == "flop":
                    if net is None:
                        faults.append(f"{label}: floating")
                        pins.append(f"{pin} floating")
                        continue
                    design_clocks = sum(1 for owner, other in net.pins
                                        if other == "CLK" and not owner.startswith("spare_"))
                    on_tie = any(macros[layout.components[owner].master].role() == "tie"
                                 for owner, other in net.pins if direction(owner, other) == "OUTPUT")
                    if on_tie or net.name.startswith("spare_") or (net.use != "CLOCK" and design_clocks == 0):
                        faults.append(f"{label}: on {net.name}, which is not a clock net of the design")
                    else:
                        clock_of[component.name] = net.name
                    pins.append(f"{pin} {net.name} (clock, {driver_of(net)})")
                else:
                    if net is None:
                        faults.append(f"{label}: floating")
                        pins.append(f"{pin} floating")
                        continue
                    if not tied:
                        faults.append(f"{label}: on {net.name}, not a tie net of island {number:03d}")
                    pins.append(f"{pin} {net.name} ({driver_of(net)})")

            # report a listed cell left as placed once, and its other differences pin by pin
            if use is not None and resting and differ:
                faults.append(f"{component.name}: listed but still on its ties (change file line {use.line})")
            else:
                faults += differ
            if use is None and faults:
                connected.add(component.name)
            failures += faults
            pins_of[component.name] = pins

    # describe the spare clock root, which the clock check has checked
    for name, component in sorted(spares.root.items()):
        pins_of[name] = [f"{pin} {clock_texts.get((name, pin), 'open' if way == 'OUTPUT' else 'floating')}"
                         for pin, (way, pin_use) in sorted(macros[component.master].pins.items())
                         if pin_use not in ("POWER", "GROUND")]

    # check the moved pins of the design on the nets that were read
    unread = []
    for move in moves:
        label = f"{move.owner}/{move.pin}"
        if move.new not in layout.nets:
            unread.append(move)
            continue
        if (move.owner, move.pin) not in layout.nets[move.new].pins:
            failures.append(f"{label}: not on {move.new}, as the change file gives (line {move.line})")
        if move.old in layout.nets and (move.owner, move.pin) in layout.nets[move.old].pins:
            failures.append(f"{label}: still on {move.old}, which the change file (line {move.line}) moves it from")
    return pins_of, clock_of, connected, unread, failures


def simple_table(header, body):
    rows = [header] + body
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEF files")
    parser.add_argument("--eco", help="change file whose cell lines connect spare cells")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    args = parser.parse_args()
    start = time.time()

    # read the change file
    changes, moves = {}, []
    if args.eco:
        try:
            changes, moves = read_changes(args.eco)
        except (OSError, ChangeError) as error:
            print(f"spare_report: FAIL cannot read the change file: {error}")
            return 1
        print(f"spare_report: {args.eco} connects {len(changes)} spare cells and moves {len(moves)} pins", flush=True)

    # read the cells and the layout with its nets
    try:
        macros, sites = read_lef(args.lef)
        print(f"spare_report: reading {args.layout}", flush=True)
        layout = read_def(args.layout, macros, sites, nets_with="")
    except (OSError, LayoutError, ValueError, IndexError) as error:
        print(f"spare_report: FAIL cannot read the layout: {error}")
        return 1
    touching = sum(1 for net in layout.nets.values() if any(owner.startswith("spare_") for owner, _ in net.pins))
    print(f"spare_report: {len(layout.components)} components and {layout.net_count} nets read in "
          f"{time.time() - start:.1f} s, {touching} nets touch spare cells", flush=True)
    spares = Spares(layout)
    islands = spares.islands
    failures = [f"{name} starts with spare_ but is neither spare_i<nnn>_<role> of a recipe nor a cell of the spare "
                "clock root" for name in spares.misnamed]
    if not islands:
        print("spare_report: FAIL no spare islands (no instances named spare_i<nnn>_<role>)")
        return 1
    print(f"spare_report: release {spares.release}'s recipe of {len(spares.recipe)} cells an island"
          + (f", and {len(spares.root)} cells of the spare clock root" if spares.release == "1.4" else ""), flush=True)
    failures += [f"island {number:03d}: {fault}" for number in sorted(islands) for fault in spares.recipe_faults(number)]

    # check every spare pin
    try:
        pins_of, clock_of, connected, unread, faults = check_spares(layout, macros, spares, changes, moves)
    except LayoutError as error:
        print(f"spare_report: FAIL cannot follow the spare clock: {error}")
        return 1
    failures += faults
    total = len(spares.cells())
    print(f"spare_report: {len(islands)} islands, {total} spare cells, "
          f"flops on {len(set(clock_of.values()))} clock nets")
    newer = spares.release == "1.4"
    running = newer and HI_NET in layout.nets and (ROOT_ENABLE, "D") in layout.nets[HI_NET].pins
    if newer:
        print(f"spare_report: spare clock {'running' if running else 'stopped'} "
              f"(spare_clock_enable/D {'on' if running else 'off'} {HI_NET})")
    if args.eco:
        print(f"spare_report: {len(changes)} spare cells in use by the change file, "
              f"{len(moves) - len(unread)} of {len(moves)} moved pins checked")
        for move in unread:
            failures.append(f"{move.owner}/{move.pin}: the change file (line {move.line}) moves it to {move.new}, "
                            "which is not a net of the layout")

    if failures:
        for failure in failures:
            print(f"spare_report: FAIL {failure}")
        print(f"spare_report: FAIL ({len(failures)} faults), {args.out} not written")
        return 1

    # gather the cells, the islands and the cells in use
    rows, summary, used = [], [], []
    free = Counter()
    for number in sorted(islands):
        cells = islands[number]
        order = sorted(cells, key=lambda role: (ROLE_ORDER[macros[cells[role].master].role()], role))
        for role in order:
            component = cells[role]
            kind = macros[component.master].role()
            use = changes.get(component.name)
            if use is not None:
                mark = "in use"
                used.append([component.name, component.master, f"{number:03d}",
                             "; ".join(f"{pin} ``{net}``" for pin, net in use.pins.items()), f"``{use.signal}``"])
            elif kind in ("tie", "clock gate"):
                mark = "tie" if kind == "tie" else "clock"
            else:
                mark = "free"
                free[kind] += 1
            rows.append([component.name, component.master, f"{number:03d}", mark, f"{component.x:.2f}",
                         f"{component.y:.2f}", component.orient, "; ".join(pins_of[component.name])])
        box = bounding_box(c.box(macros[c.master]) for c in cells.values())
        kinds = Counter(macros[c.master].role() for c in cells.values())
        clocks = sorted({clock_of[c.name] for c in cells.values() if c.name in clock_of})
        summary.append([f"{number:03d}", f"{(box[0] + box[2]) / 2:.1f}", f"{(box[1] + box[3]) / 2:.1f}",
                        str(len(cells)), str(kinds["gate"]), str(kinds["flop"]), str(kinds["tie"]),
                        " ".join(clocks) or "none"])
    root_rows = [[name, c.master, f"{c.x:.2f}", f"{c.y:.2f}", c.orient, "; ".join(pins_of[name])]
                 for name, c in sorted(spares.root.items())]
    in_use = Counter(macros[layout.components[name].master].role() for name in changes)

    # write the report
    source = Path(args.layout)
    origin = f"{source} (sha256 {digest(source)[:16]})"
    if args.eco:
        origin += f" and {args.eco} (sha256 {digest(args.eco)[:16]})"
    lines = [f".. Generated by scripts/spare_report.py from {origin}. Run make spare-report to rewrite it.", "",
             "===========", "Spare cells", "===========", ""]
    other = "other " if args.eco else ""
    if newer:
        intro = (f"The layout holds {len(islands)} islands of spare cells and the {len(spares.root)} cells of the "
                 f"spare clock root, {total} cells in all.")
    else:
        intro = f"The layout holds {len(islands)} islands of spare cells, {total} cells in all."
    if args.eco:
        intro += (f" The change file ``{args.eco}`` uses {len(changes)} of them, which are listed under Spares in use "
                  "with the net on each pin that it connects.")
    intro += f" Each {other}input of an island's gates and flops is tied to the island's own tie cells"
    if newer:
        intro += (f", and each {other}output is open. Each flop is clocked by the spare clock, which spare_clock_gate "
                  "drives from the core clock root through a delay line and the clock tree. The gate's enable is "
                  "spare_clock_enable, a flop on the ungated core clock: its data input on spare_clock_lo stops the "
                  "spare clock, and a fix that uses a spare flop moves that input to spare_clock_hi. In this layout "
                  f"the spare clock {'runs' if running else 'is stopped'}.")
    else:
        intro += f", each flop is clocked by a clock net of the design, and each {other}output is open."
    intro += " Locations are the placement origins of the DEF, in um."
    lines += textwrap.wrap(intro, 105)
    lines += ["", "Cells in use and free", "=====================", ""]
    lines += simple_table(["Kind", "Cells", "In use", "Free"],
                          [[kind + "s", str(in_use[kind] + free[kind]), str(in_use[kind]), str(free[kind])]
                           for kind in ("gate", "flop")])
    if args.eco:
        lines += ["", "Spares in use", "=============", ""]
        lines += textwrap.wrap("Each pin is on the net that the change file gives, and an input that the file "
                               "does not name stays on the island's tie. The RTL signal is the one that the file "
                               "names for the cell's output.", 105)
        lines += [""] + simple_table(["Instance", "Cell", "Island", "Pins", "RTL signal"], used)
    lines += ["", "Islands", "=======", ""]
    lines += simple_table(["Island", "Centre x", "Centre y", "Cells", "Gates", "Flops", "Ties", "Clock nets"], summary)
    if newer:
        lines += ["", "Spare clock root", "================", ""]
        lines += simple_table(["Instance", "Cell", "x", "y", "Orientation", "Pins"], root_rows)
    lines += ["", "Cells", "=====", ""]
    lines += simple_table(["Instance", "Cell", "Island", "Use", "x", "y", "Orientation", "Pins"], rows)
    Path(args.out).write_text("\n".join(lines) + "\n")
    clocking = "the spare clock" if newer else "a clock net"
    if args.eco:
        print(f"spare_report: PASS {len(changes)} spare cells in use as the change file gives, every other spare "
              f"input is on its island's tie or {clocking}, every other output is open; {free['gate']} gates and "
              f"{free['flop']} flops free; wrote {args.out} in {time.time() - start:.1f} s")
    else:
        print(f"spare_report: PASS every spare input is on its island's tie or {clocking}, every output is open; "
              f"wrote {args.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
