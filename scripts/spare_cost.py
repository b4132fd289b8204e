#!/usr/bin/env python3
"""Spare flop cost"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy

CLOCK = "core_clk"
SPARE = re.compile(r"spare_(i\d{3}_|clock_)")
ISLAND_GATE = re.compile(r"spare_i\d{3}_cgate$")
SPARE_ROOT = "spare_clock_gate"
SPARE_ROOT_CELLS = (SPARE_ROOT, "spare_clock_enable", "spare_clock_tielo", "spare_clock_tiehi")
HOLD = re.compile(r"hold\d+$")
SUBUNITS = (("u_core.u_clock_reset.u_line_monitor.", "line_monitor"), ("u_core.u_utmi_port.u_line_control.", "line_control"))
COMBINATIONAL = ("buffer", "inverter", "logic")
CLOCK_CELLS = ("buffer", "inverter", "clock_gate")
TOP_PAIRS = 10
SKEW_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(source latency|target latency|clock uncertainty|CRPR|setup skew|hold skew)"
                       r"(?:\s+(\S+)\s+[\^v])?\s*$")


class DumpError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(pin):
    """Unit of a pin or port: that of its instance, or pads/top for a port"""
    return instance_unit(pin.rsplit("/", 1)[0]) if "/" in pin else "pads/top"


def instance_unit(instance):
    """Unit of an instance name: u_core.u_<unit>, spare, or pads/top"""
    if SPARE.match(instance):
        return "spare"
    parts = instance.split(".")
    if len(parts) > 1 and parts[0] == "u_core" and parts[1].startswith("u_"):
        return parts[1][2:]
    return "pads/top"


def near_unit(instance):
    """Unit of an instance for the nearest-unit table, with the line monitor and line control apart"""
    for prefix, unit in SUBUNITS:
        if instance.startswith(prefix):
            return unit
    return instance_unit(instance)


def rows(path, fields, numbers=()):
    """Tab-separated rows of a dump, each with at least the given number of fields"""
    if not path.is_file():
        raise DumpError(f"{path.name} is missing")
    result = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) < fields:
                raise DumpError(f"{path.name} line {number}: {len(parts)} fields, not {fields}")
            for index in numbers:
                if parts[index] == "-":
                    continue
                try:
                    parts[index] = float(parts[index])
                except ValueError:
                    raise DumpError(f"{path.name} line {number}: field {index + 1} '{parts[index]}' is not a number")
            result.append(parts)
    return result


def clock_skew_report(path):
    """The timer's worst pair and its terms from report_clock_skew"""
    if not path.is_file():
        raise DumpError(f"{path.name} is missing")
    terms, pins = {}, {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("Clock ") or set(line.strip()) == {"-"}:
            continue
        match = SKEW_LINE.match(line)
        if not match:
            raise DumpError(f"{path.name}: unparsed line '{line.strip()}'")
        value, term, pin = match.groups()
        terms[term] = float(value)
        if pin:
            pins[term] = pin
    needed = ["source latency", "target latency", "CRPR"]
    missing = [term for term in needed if term not in terms]
    if not any(term.endswith("skew") for term in terms):
        missing.append("skew")
    if missing or len(pins) != 2:
        raise DumpError(f"{path.name}: no {', '.join(missing) or 'pins'} in the report")
    skew = next(value for term, value in terms.items() if term.endswith("skew"))
    return {"skew": skew, "terms": terms, "source": pins["source latency"], "target": pins["target latency"]}


class Layout:
    """One layout's dump from the timing session"""

    def __init__(self, label, folder):
        self.label = label
        folder = Path(folder)
        summary = rows(folder / "summary.txt", 2)
        self.summary = {}
        self.periods = {}
        for parts in summary:
            if parts[0] == "clock":
                self.periods[parts[1]] = float(parts[2])
            else:
                self.summary[parts[0]] = parts[1:]
        if "complete" not in self.summary:
            raise DumpError("summary.txt has no line 'complete', so the timing session stopped early")
        if CLOCK not in self.periods:
            raise DumpError(f"summary.txt gives no period of {CLOCK}")
        unannotated = int(self.summary.get("pins_unannotated", ["-1"])[0])
        if unannotated != 0:
            raise DumpError(f"{unannotated} pins without the workload's activity, first {self.summary['pins_unannotated'][1:]}")
        self.activity = self.summary["activity"][0]
        self.annotated = int(self.summary["pins_annotated"][0])

        # cells
        self.kinds, self.ports = {}, {}
        for parts in rows(folder / "masters.tsv", 2):
            self.kinds[parts[0]] = parts[1]
            ports = {}
            for entry in parts[2:]:
                fields = entry.split(":")
                if len(fields) != 5:
                    raise DumpError(f"masters.tsv: port '{entry}' of {parts[0]} is not name:direction:cap:clock:register")
                ports[fields[0]] = (fields[1], float(fields[2]), fields[3] == "1", fields[4] == "1")
            self.ports[parts[0]] = ports

        # connections
        self.master = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance, master, pin, direction, net in rows(folder / "pins.tsv", 5):
            instance, net = plain(instance), plain(net)
            if master == "port":
                if direction in ("INPUT", "INOUT"):
                    self.drivers[net].append((instance, pin))
                continue
            self.master[instance] = master
            if master not in self.kinds:
                raise DumpError(f"pins.tsv: {instance} is a {master}, which masters.tsv does not describe")
            if direction == "OUTPUT":
                self.outputs[instance].append(net)
                self.drivers[net].append((instance, pin))
            elif direction == "INPUT":
                self.inputs[instance].append((pin, net))
                self.loads[net].append((instance, pin))
        print(f"spare_cost: {label}: {len(self.master)} instances, {len(self.drivers)} driven nets", flush=True)

        # clock pins
        self.latency = {}
        self.clock_gates = {}
        self.clock_of = {}
        self.any_latency = {}
        self.negative_edge = 0
        for instance, pin, kind, clocks, register, late, _ in rows(folder / "clock_pins.tsv", 7, (5, 6)):
            instance = plain(instance)
            first = clocks.split(",")[0]
            if first and first not in self.periods:
                raise DumpError(f"clock_pins.tsv: {instance} is on {first}, which summary.txt gives no period")
            if first and late >= self.periods[first] / 2:
                late -= self.periods[first] / 2
                self.negative_edge += first == CLOCK
            if register == "1":
                self.clock_of[instance] = first
                if first:
                    self.any_latency[instance] = late
            if CLOCK not in clocks.split(","):
                continue
            if register == "1":
                self.latency[instance] = late
            elif kind == "clock_gate":
                self.clock_gates[instance] = late
        self.spare_flops = sorted(name for name in self.clock_of if SPARE.match(name) and name not in SPARE_ROOT_CELLS)
        self.spare_cells = sorted(name for name in self.master if SPARE.match(name))
        self.spare_gate_count = int(self.summary.get("spare_clock_gates", ["0"])[0])

        # Check the rest each on its own, so that one run names every fault of the dump.
        self.problems = []
        if not self.latency:
            self.problems.append(f"no register on {CLOCK} in clock_pins.tsv")
        self.hold_paths, self.power, self.skew = {}, {}, {}
        try:
            self.hold_paths = {plain(parts[0]): parts for parts in rows(folder / "hold_paths.tsv", 5, (4,))}
            if not self.hold_paths:
                self.problems.append("no hold buffers (hold<number>) in the layout")
        except DumpError as error:
            self.problems.append(str(error))
        try:
            for parts in rows(folder / "power.tsv", 6, (2, 3, 4, 5)):
                self.power[plain(parts[0])] = tuple(parts[2:6])
            if not self.power:
                self.problems.append("power.tsv holds no cell")
        except DumpError as error:
            self.problems.append(str(error))
        for sense in ("setup", "hold"):
            try:
                self.skew[sense] = clock_skew_report(folder / f"skew_{sense}.rpt")
            except DumpError as error:
                self.problems.append(str(error))
        self.place = {}
        try:
            self.place = {plain(parts[0]): (parts[1], parts[2]) for parts in rows(folder / "places.tsv", 3, (1, 2))}
        except DumpError as error:
            self.problems.append(str(error))

        # Spare clock pins with the spare clock gates on, and the workload activity at each gate's output
        self.spare_on, self.spare_gates_on, self.gate_activity = {}, {}, {}
        try:
            for instance, pin, kind, clocks, register, late, _ in rows(folder / "spare_clock.tsv", 7, (5, 6)):
                first = clocks.split(",")[0]
                if not first:
                    continue
                if first not in self.periods:
                    raise DumpError(f"spare_clock.tsv: {instance} is on {first}, which summary.txt gives no period")
                if late >= self.periods[first] / 2:
                    late -= self.periods[first] / 2
                if register == "1":
                    self.spare_on[plain(instance)] = (first, late)
                elif kind == "clock_gate":
                    self.spare_gates_on[plain(instance)] = (first, late)
            for parts in rows(folder / "spare_gates.tsv", 3, (1, 2)):
                self.gate_activity[plain(parts[0])] = (parts[1], parts[2])
        except DumpError as error:
            self.problems.append(str(error))
        if len(self.gate_activity) != self.spare_gate_count:
            self.problems.append(f"summary.txt gives {self.spare_gate_count} spare clock gates, "
                                 f"spare_gates.tsv {len(self.gate_activity)}")


def core_latency(layout, spares):
    """Latency of the core clock registers, and with spares that of the spare flops with the spare clock on"""
    latency = {name: value for name, value in layout.latency.items() if not SPARE.match(name)}
    if spares:
        latency.update({name: value for name, (clock, value) in layout.spare_on.items() if clock == CLOCK})
    return latency


def launch_cones(layout, launch):
    """For each net, the earliest and latest launching register latency that reaches it through combinational cells"""
    value = {}
    state = {}
    loops = 0

    def merge(into, other):
        if other is None:
            return into
        if into is None:
            return list(other)
        if other[0] < into[0]:
            into[0], into[1] = other[0], other[1]
        if other[2] > into[2]:
            into[2], into[3] = other[2], other[3]
        return into

    def driver_value(instance):
        if instance in launch:
            return [launch[instance], instance, launch[instance], instance]
        if layout.kinds.get(layout.master.get(instance)) not in COMBINATIONAL:
            return None
        return "walk"

    for start in list(layout.drivers):
        if start in value:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            if state.get(net) is None:
                state[net] = "open"
                for instance, _ in layout.drivers.get(net, ()):
                    if driver_value(instance) == "walk":
                        for _, source in layout.inputs[instance]:
                            if source not in value:
                                if state.get(source) == "open":
                                    loops += 1
                                else:
                                    stack.append(source)
                continue
            result = None
            for instance, _ in layout.drivers.get(net, ()):
                found = driver_value(instance)
                if found == "walk":
                    for _, source in layout.inputs[instance]:
                        result = merge(result, value.get(source))
                else:
                    result = merge(result, found)
            value[net] = result
            stack.pop()
    return value, loops


def core_skew(layout, spares):
    """Worst pairs of launching and capturing registers on the core clock, both signs, with or without the spare flops"""
    registers = core_latency(layout, spares)
    gates = {name: value for name, value in layout.clock_gates.items() if not SPARE.match(name)}
    if spares:
        gates.update({name: value for name, (clock, value) in layout.spare_gates_on.items() if clock == CLOCK})
    cones, loops = launch_cones(layout, registers)
    captures = {"register": registers, "clock gate enable": gates}
    result = {"loops": loops}
    for group, latencies in captures.items():
        late_launch, early_launch = [], []
        idle = 0
        for capture, latency in latencies.items():
            latest = earliest = None
            for pin, net in layout.inputs[capture]:
                port = layout.ports[layout.master[capture]].get(pin)
                found = cones.get(net) if port is not None and not port[2] else None
                if not found:
                    continue
                if latest is None or found[2] - latency > latest[0]:
                    latest = (found[2] - latency, found[3], f"{capture}/{pin}")
                if earliest is None or latency - found[0] > earliest[0]:
                    earliest = (latency - found[0], found[1], f"{capture}/{pin}")
            if latest is None:
                idle += 1
                continue
            late_launch.append(latest)
            early_launch.append(earliest)
        late_launch.sort(reverse=True)
        early_launch.sort(reverse=True)
        result[group] = {"launch_later": late_launch, "capture_later": early_launch, "captures": len(late_launch),
                         "idle": idle, "latency": latencies}
    return result


def spare_roles(layout):
    """Spare flops that drive a net or whose inputs reach back to a register"""
    cones, _ = launch_cones(layout, core_latency(layout, False))
    driving = [name for name in layout.spare_flops if layout.outputs.get(name)]
    fed = [name for name in layout.spare_flops
           if any(cones.get(net) for pin, net in layout.inputs[name] if not layout.ports[layout.master[name]][pin][2])]
    return driving, fed


def is_clock_pin(layout, instance, pin):
    port = layout.ports[layout.master[instance]].get(pin)
    return bool(port and port[2])


def spare_clock(layout):
    """The spare clock below its root gate: tree cells, island gates, the spare flops reached, and its faults"""
    islands = sorted(name for name in layout.master if ISLAND_GATE.match(name))
    if SPARE_ROOT not in layout.master and not islands:
        return None
    faults = []
    if SPARE_ROOT not in layout.master:
        faults.append(f"{len(islands)} island clock gates but no {SPARE_ROOT}")
    elif layout.kinds.get(layout.master[SPARE_ROOT]) != "clock_gate":
        faults.append(f"{SPARE_ROOT} is a {layout.master[SPARE_ROOT]}, not a clock gate")
    tree, gates, flops = set(), set(), set()
    pending = list(layout.outputs.get(SPARE_ROOT, ()))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads.get(net, ()):
            kind = layout.kinds.get(layout.master.get(instance))
            if instance in layout.clock_of and is_clock_pin(layout, instance, pin):
                if SPARE.match(instance):
                    flops.add(instance)
                else:
                    faults.append(f"register {instance} on the spare clock")
            elif kind in ("buffer", "inverter"):
                tree.add(instance)
                pending += layout.outputs.get(instance, [])
            elif kind == "clock_gate" and ISLAND_GATE.match(instance) and is_clock_pin(layout, instance, pin):
                gates.add(instance)
                pending += layout.outputs.get(instance, [])
            else:
                faults.append(f"{instance}/{pin} on spare clock net {net}")
    faults += [f"{gate}: clock not from {SPARE_ROOT}" for gate in islands if gate not in gates]
    # Islands with a clock gate of their own hang their flops on it, the others on the spare clock's tree.
    for name in layout.spare_flops:
        if name in SPARE_ROOT_CELLS:
            continue
        above = gate_above(layout, name)
        if name not in flops:
            faults.append(f"{name}: clock from {above}, not from the spare clock under {SPARE_ROOT}")
        elif islands and not ISLAND_GATE.match(above):
            faults.append(f"{name}: clock from {above}, not from an island gate")
        elif not islands and above != SPARE_ROOT:
            faults.append(f"{name}: clock from {above}, not from {SPARE_ROOT}")
    return {"tree": tree, "gates": gates, "flops": flops, "faults": faults}


def clock_network(layout):
    """Clock cells above the register clock pins, each with the spare flops' share of the clock pin capacitance below it.
    Below the spare clock's root gate only its own clock pin counts, since the gate stops the clock."""
    register_pins = set()
    for name in layout.clock_of:
        for pin, net in layout.inputs[name]:
            port = layout.ports[layout.master[name]].get(pin)
            if port and port[3]:
                register_pins.add((name, pin))

    def clock_input(instance):
        master = layout.master[instance]
        kind = layout.kinds[master]
        for pin, net in layout.inputs[instance]:
            port = layout.ports[master].get(pin)
            if kind in ("buffer", "inverter") or (port and port[2]):
                return pin, net
        return None

    cells = set()
    pending = [net for name, pin in register_pins for p, net in layout.inputs[name] if p == pin]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in layout.drivers.get(net, ()):
            if instance in layout.master and layout.kinds[layout.master[instance]] in CLOCK_CELLS:
                cells.add(instance)
                found = clock_input(instance)
                if found:
                    pending.append(found[1])

    share = {}

    def below(net, trail):
        if net in share:
            return share[net]
        spare = total = 0.0
        for instance, pin in layout.loads.get(net, ()):
            if (instance, pin) in register_pins or (instance == SPARE_ROOT and is_clock_pin(layout, instance, pin)):
                cap = layout.ports[layout.master[instance]][pin][1]
                total += cap
                spare += cap if SPARE.match(instance) else 0.0
            elif instance in cells and clock_input(instance) == (pin, net) and instance not in trail:
                for output in layout.outputs[instance]:
                    part_spare, part_total = below(output, trail | {instance})
                    spare += part_spare
                    total += part_total
        share[net] = (spare, total)
        return share[net]

    sys.setrecursionlimit(10000)
    result = {}
    for cell in cells:
        spare = total = 0.0
        for output in layout.outputs[cell]:
            part_spare, part_total = below(output, frozenset([cell]))
            spare += part_spare
            total += part_total
        result[cell] = spare / total if total else 0.0
    return result


def gate_above(layout, instance, direct=False):
    """First clock gate above a register's clock pin, through clock buffers and inverters only"""
    master = layout.master[instance]
    net = next((net for pin, net in layout.inputs[instance] if layout.ports[master].get(pin, (0, 0, 0, 0))[3]), None)
    for _ in range(64):
        drivers = layout.drivers.get(net, ())
        if not drivers:
            return "-"
        driver = drivers[0][0]
        kind = layout.kinds.get(layout.master.get(driver))
        if kind == "clock_gate":
            return driver
        if kind not in ("buffer", "inverter"):
            return driver if not direct else "-"
        net = layout.inputs[driver][0][1]
    return "-"


def power_groups(layout, clock_share, spares):
    """Power in W by group: spare flops, spare clock, other spare cells, clock cells, hold buffers, the rest"""
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    tree = spares["tree"] if spares else set()

    def add(group, figures, weight=1.0):
        for index in range(4):
            groups[group][index] += weight * figures[index]

    for name, figures in layout.power.items():
        add("total", figures)
        if name in SPARE_ROOT_CELLS:
            add("spare clock root gate, enable flop and ties", figures)
        elif name in layout.clock_of and SPARE.match(name):
            add("spare flops", figures)
        elif name in tree:
            add("spare clock tree", figures)
        elif ISLAND_GATE.match(name):
            add("spare island clock gates", figures)
        elif SPARE.match(name):
            add("spare gates and ties", figures)
        elif HOLD.match(name):
            add("hold buffers", figures)
        elif name in clock_share:
            add("clock cells", figures)
            add("clock share of the spare flops", figures, clock_share[name])
            if clock_share[name] >= 1.0 - 1e-9:
                add("clock cells serving only spare flops", figures)
        else:
            add("other cells", figures)
    return groups


def table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = ["  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).rjust(width) if index else str(text).ljust(width)
                        for index, (text, width) in enumerate(zip(row, widths))).rstrip() for row in body]
    return lines


def hold_units(layout):
    """Hold buffers by launching and capturing unit, from the worst hold path through each"""
    pairs = Counter()
    untimed = []
    for name, parts in layout.hold_paths.items():
        start, end = parts[2], parts[3]
        if start == "-":
            untimed.append(name)
            pairs[("no timed path", "no timed path")] += 1
            continue
        pairs[(unit_of(plain(start)), unit_of(plain(end)))] += 1
    return pairs, untimed


def nearest_units(layout):
    """Each spare flop's latency with the spare clock on, beside the latency range of the registers of the unit
    nearest to it on the same clock"""
    names = defaultdict(list)
    for name, clock in layout.clock_of.items():
        if clock and not SPARE.match(name) and name in layout.place and name in layout.any_latency:
            names[clock].append(name)
    places = {clock: numpy.array([layout.place[name] for name in members]) for clock, members in names.items()}
    ranges = {}
    for clock, members in names.items():
        values = defaultdict(list)
        for name in members:
            values[near_unit(name)].append(layout.any_latency[name])
        for unit, latencies in values.items():
            ranges[(clock, unit)] = (len(latencies), min(latencies), max(latencies))
    result, faults = [], []
    for flop in layout.spare_flops:
        if flop not in layout.spare_on:
            faults.append(f"{flop}: no clock at its clock pin, even with the spare clock gates on")
            continue
        clock, latency = layout.spare_on[flop]
        if flop not in layout.place or clock not in places:
            faults.append(f"{flop}: no place, or no register on {clock} with a place")
            continue
        x, y = layout.place[flop]
        distance = numpy.abs(places[clock][:, 0] - x) + numpy.abs(places[clock][:, 1] - y)
        index = int(distance.argmin())
        unit = near_unit(names[clock][index])
        count, low, high = ranges[(clock, unit)]
        outside = latency - high if latency > high else latency - low if latency < low else 0.0
        result.append((flop, gate_above(layout, flop), clock, latency, unit, float(distance[index]), count, low, high,
                       outside))
    return result, faults


def spare_pair(pair):
    _, launch, capture = pair
    return bool(SPARE.match(launch) or SPARE.match(capture.rsplit("/", 1)[0]))


def worst(pairs):
    return f"{pairs[0][0]:.3f}" if pairs else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="dump of the earlier layout (release 1.3.1)")
    parser.add_argument("--after", required=True, help="dump of the later layout, which must hold spare cells (release 1.4)")
    parser.add_argument("--out", required=True, help="text report")
    args = parser.parse_args()
    start = time.time()
    failures = []

    # read both dumps
    layouts, results = {}, {}
    for label, folder in (("before", args.before), ("after", args.after)):
        print(f"spare_cost: reading {label} from {folder}", flush=True)
        try:
            layout = Layout(label, folder)
        except DumpError as error:
            failures.append(f"{label}: {error}")
            continue
        problems = list(layout.problems)
        if label == "after" and not layout.spare_cells:
            problems.append("no spare cells (spare_i<nnn>_<role>) in a layout that must hold them")
        spares = spare_clock(layout) if not problems else None
        near, near_faults = nearest_units(layout) if not problems else ([], [])
        problems += (spares["faults"] if spares else []) + near_faults
        failures += [f"{label}: {problem}" for problem in problems]
        if not problems:
            layouts[label] = layout
            results[label] = {"spares": spares, "near": near}
    if failures:
        for failure in failures:
            print(f"spare_cost: FAIL {failure}")
        print(f"spare_cost: FAIL ({len(failures)} faults)")
        return 1
    before, after = layouts["before"], layouts["after"]

    # skew, hold buffers and power of each layout
    for label, layout in layouts.items():
        result = results[label]
        result["apart"], result["with"] = core_skew(layout, False), core_skew(layout, True)
        result["driving"], result["fed"] = spare_roles(layout)
        result["share"] = clock_network(layout)
        result["groups"] = power_groups(layout, result["share"], result["spares"])
        result["holds"], result["untimed"] = hold_units(layout)
        result["beside"] = {name: gate_above(layout, name, direct=True) for name in layout.clock_of}
        skew = result["apart"]
        print(f"spare_cost: {label}: {len(skew['register']['latency'])} registers on {CLOCK}, "
              f"{len(layout.spare_flops)} spare flops, worst launch-later skew {worst(skew['register']['launch_later'])} ns, "
              f"{len(layout.hold_paths)} hold buffers, {len(result['share'])} clock cells, "
              f"{result['groups']['total'][3] * 1e3:.3f} mW", flush=True)
        if skew["loops"]:
            print(f"spare_cost: {label}: {skew['loops']} combinational loops cut in the launch cones")
        if not skew["register"]["launch_later"]:
            failures.append(f"{label}: no register pair joined through combinational cells on {CLOCK}")
    if failures:
        for failure in failures:
            print(f"spare_cost: FAIL {failure}")
        return 1

    report = [f"Spare flop cost on {CLOCK} at the slow corner (slow_1p08V_125C), functional constraints", ""]
    for label, layout in layouts.items():
        report.append(f"{label}: {layout.summary['layout'][0]}")
        report.append(f"  activity {layout.activity}, {layout.annotated} pins annotated, none left out")
        report.append(f"  {layout.summary['fill_removed'][0]} fill shapes taken out and put in again by the "
                      f"extraction, {layout.summary['extracted_nets'][0]} nets")
        spares = results[label]["spares"]
        if not spares:
            report.append(f"  {len(layout.spare_flops)} spare flops on the unit clocks, no spare clock")
            continue
        gate_net = next((net for pin, net in layout.inputs[SPARE_ROOT] if pin == "GATE"), "-")
        driver = next(iter(layout.drivers.get(gate_net, [])), ("-", "-"))[0]
        density, duty = layout.gate_activity.get(SPARE_ROOT, ("-", "-"))
        running = sum(1 for gate in spares["gates"] if layout.gate_activity.get(gate, (0, 0))[0] not in (0.0, "-"))
        report.append(f"  spare clock: {SPARE_ROOT} GATE on {gate_net} from {driver} ({layout.master.get(driver, '-')}), "
                      f"output {density} transitions/s (duty {duty}) in the workload; {len(spares['gates'])} island gates, "
                      f"{running} of them toggling; {len(spares['tree'])} tree cells; {len(spares['flops'])} spare flops")
    report.append("")

    # skew
    report.append("Core clock skew over register pairs joined through combinational cells (late arrivals, no CRPR), "
                  "apart from the spare flops and with them (spare clock on)")
    body = []
    for label in layouts:
        for spares in ("apart", "with"):
            skew = results[label][spares]
            for group in ("register", "clock gate enable"):
                pairs = skew[group]
                flops = {name for _, launch, capture in pairs["launch_later"] + pairs["capture_later"]
                         for name in (launch, capture.rsplit("/", 1)[0]) if SPARE.match(name)}
                body.append([label, spares, group, pairs["captures"], worst(pairs["launch_later"]),
                             worst(pairs["capture_later"]), len(flops)])
    report += table(["layout", "spare flops", "capture", "captures", "launch later (ns)", "capture later (ns)",
                     "spare flops in pairs"], body)
    report.append("")
    for label, layout in layouts.items():
        timer = layout.skew
        report.append(f"{label}: timer's report_clock_skew: setup {timer['setup']['skew']:.4f} ns "
                      f"({timer['setup']['source']} {timer['setup']['terms']['source latency']:.4f} to "
                      f"{timer['setup']['target']} {-timer['setup']['terms']['target latency']:.4f}, "
                      f"uncertainty {timer['setup']['terms'].get('clock uncertainty', 0):.4f}, "
                      f"CRPR {timer['setup']['terms']['CRPR']:.4f}); hold {timer['hold']['skew']:.4f} ns")
    report.append("")
    for label, layout in layouts.items():
        for spares in ("apart", "with"):
            skew = results[label][spares]
            for group in ("register", "clock gate enable"):
                latency = skew[group]["latency"]
                registers = skew["register"]["latency"]
                for sense, text in (("launch_later", "launch later than capture"),
                                    ("capture_later", "capture later than launch")):
                    pairs = skew[group][sense]
                    if spares == "with":
                        pairs = [pair for pair in pairs if spare_pair(pair)]
                        if not pairs:
                            continue
                        report.append(f"{label}: largest {group} pairs with a spare flop, {text}")
                    else:
                        report.append(f"{label}: largest {group} pairs, {text}")
                    body = []
                    for value, launch, capture in pairs[:TOP_PAIRS]:
                        owner = capture.rsplit("/", 1)[0]
                        body.append([f"{value:.3f}", instance_unit(launch), launch, f"{registers[launch]:.3f}", capture,
                                     f"{latency[owner]:.3f}"])
                    report += table(["skew", "unit", "launch", "latency", "capture", "latency"], body)
                    report.append("")
        if not any(map(spare_pair, results[label]["with"]["register"]["launch_later"])):
            report.append(f"{label}: no spare flop launches or captures in a register pair")
            report.append("")

    # register and spare flop latencies
    report.append(f"Clock latency of the {CLOCK} registers by unit (ns, late arrival at the clock pin)")
    units = sorted({instance_unit(name) for layout in layouts.values() for name in layout.latency} - {"spare"})
    body = []
    for unit in units:
        row = [unit]
        for layout in layouts.values():
            values = [latency for name, latency in layout.latency.items() if instance_unit(name) == unit]
            row += [len(values), f"{min(values):.3f}", f"{sum(values) / len(values):.3f}", f"{max(values):.3f}"] \
                if values else [0, "-", "-", "-"]
        body.append(row)
    report += table(["unit", "before", "min", "mean", "max", "after", "min", "mean", "max"], body)
    report.append("")
    report.append("Latency range of the registers, apart from the spare flops and with them (spare clock on)")
    body = []
    for label, layout in layouts.items():
        for spares in ("apart", "with"):
            values = list(results[label][spares]["register"]["latency"].values())
            body.append([label, spares, len(values), f"{min(values):.3f}", f"{max(values):.3f}",
                         f"{max(values) - min(values):.3f}"])
    report += table(["layout", "spare flops", f"registers on {CLOCK}", "min", "max", "spread"], body)
    report.append("")
    report.append("Clock latency at the spare flops with the spare clock on, by the clock gate above them")
    for label, layout in layouts.items():
        driving, fed = results[label]["driving"], results[label]["fed"]
        if layout.negative_edge:
            report.append(f"{label}: {layout.negative_edge} clock pins take the falling edge (half a period taken off)")
        if not layout.spare_flops:
            report.append(f"{label}: no spare flops")
            continue
        report.append(f"{label}: spare flops driving a net: {len(driving)}, with a register in their input cone: "
                      f"{len(fed)}")
        gates = defaultdict(list)
        for name in layout.spare_flops:
            gates[(layout.spare_on[name][0], gate_above(layout, name))].append(name)
        body = []
        for (clock, gate), names in sorted(gates.items()):
            values = [layout.spare_on[name][1] for name in names]
            unit_values = [layout.any_latency[name] for name, above in results[label]["beside"].items()
                           if above == gate and not SPARE.match(name) and name in layout.any_latency]
            body.append([gate, clock, len(names), f"{min(values):.3f}", f"{max(values):.3f}",
                         f"{max(values) - min(values):.3f}", len(unit_values),
                         f"{min(unit_values):.3f}" if unit_values else "-", f"{max(unit_values):.3f}" if unit_values else "-"])
        values = [layout.spare_on[name][1] for name in layout.spare_flops]
        body.append(["all", "", len(values), f"{min(values):.3f}", f"{max(values):.3f}",
                     f"{max(values) - min(values):.3f}", "", "", ""])
        report += table(["clock gate", "clock", "spare flops", "min", "max", "spread", "registers on its net",
                         "min", "max"], body)
        report.append("")
    report.append("Each spare flop with the spare clock on, beside the registers of the unit nearest to it on its clock "
                  "(outside: ns above the unit's latest or below its earliest register, 0 within)")
    for label, layout in layouts.items():
        body = [[flop, gate, clock, f"{latency:.3f}", unit, f"{distance:.0f}", count, f"{low:.3f}", f"{high:.3f}",
                 f"{outside:+.3f}"]
                for flop, gate, clock, latency, unit, distance, count, low, high, outside in results[label]["near"]]
        if not body:
            continue
        report.append(f"{label}:")
        report += table(["spare flop", "clock gate", "clock", "latency", "nearest unit", "distance (um)", "registers",
                         "min", "max", "outside"], body)
        report.append("")

    # hold buffers
    holds_before, holds_after = results["before"]["holds"], results["after"]["holds"]
    report.append("Hold buffers by launching and capturing unit, from the worst hold path through each buffer")
    body = []
    for pair in sorted(set(holds_before) | set(holds_after),
                       key=lambda pair: (-(holds_after[pair] - holds_before[pair]), pair)):
        body.append([pair[0], pair[1], holds_before[pair], holds_after[pair], f"{holds_after[pair] - holds_before[pair]:+d}"])
    body.append(["all", "", sum(holds_before.values()), sum(holds_after.values()),
                 f"{sum(holds_after.values()) - sum(holds_before.values()):+d}"])
    report += table(["launch unit", "capture unit", "before", "after", "change"], body)
    report.append("")
    body = []
    for unit in sorted({pair[1] for pair in set(holds_before) | set(holds_after)}):
        counts = [sum(count for pair, count in holds.items() if pair[1] == unit) for holds in (holds_before, holds_after)]
        means = []
        for layout in (before, after):
            values = [latency for name, latency in layout.latency.items() if instance_unit(name) == unit]
            means.append(sum(values) / len(values) if values else None)
        shift = f"{means[1] - means[0]:+.3f}" if None not in means else "-"
        body.append([unit, counts[0], counts[1], f"{counts[1] - counts[0]:+d}", shift])
    body.sort(key=lambda row: -abs(int(row[3])))
    report += table(["capture unit", "before", "after", "change", "mean latency change (ns)"], body)
    report.append("")
    body = []
    ends = {label: Counter(parts[3].rsplit("/", 1)[-1].split("[")[0] if "/" in parts[3] else
                           ("port" if parts[3] != "-" else "no timed path")
                           for parts in layout.hold_paths.values()) for label, layout in layouts.items()}
    for pin in sorted(set(ends["before"]) | set(ends["after"]), key=lambda pin: -ends["after"][pin]):
        body.append([pin, ends["before"][pin], ends["after"][pin], f"{ends['after'][pin] - ends['before'][pin]:+d}"])
    report += table(["capture pin", "before", "after", "change"], body)
    report.append("")
    for label, layout in layouts.items():
        untimed = results[label]["untimed"]
        if untimed:
            report.append(f"{label}: no timed path in this mode through {', '.join(sorted(untimed))}")
        cells = Counter(parts[1] for parts in layout.hold_paths.values())
        report.append(f"{label}: hold buffer cells " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))
    report.append("")

    # power
    report.append("Cell power at the slow corner, full-load workload (mW)")
    names = ["total", "spare flops", "spare gates and ties", "spare clock root gate, enable flop and ties", "spare clock tree",
             "spare island clock gates", "clock cells", "clock cells serving only spare flops",
             "clock share of the spare flops", "hold buffers", "other cells"]
    groups_before, groups_after = results["before"]["groups"], results["after"]["groups"]
    body = []
    for name in names:
        figures_before = groups_before.get(name, [0.0] * 4)
        figures_after = groups_after.get(name, [0.0] * 4)
        body.append([name, f"{figures_before[3] * 1e3:.4f}", f"{figures_after[3] * 1e3:.4f}",
                     f"{(figures_after[3] - figures_before[3]) * 1e3:+.4f}"] +
                    [f"{value * 1e3:.4f}" for value in figures_after[:3]])
    report += table(["group", "before", "after", "change", "after internal", "after switching", "after leakage"], body)

    def change(*group_names):
        return sum(groups_after.get(group, [0.0] * 4)[3] - groups_before.get(group, [0.0] * 4)[3]
                   for group in group_names) * 1e3

    report.append("")
    report.append(f"change {change('total'):+.4f} mW: spare cells {change('spare flops', 'spare gates and ties'):+.4f}, "
                  f"spare clock {change('spare clock root gate, enable flop and ties', 'spare clock tree', 'spare island clock gates'):+.4f}, "
                  f"other clock cells {change('clock cells'):+.4f}, hold buffers {change('hold buffers'):+.4f}, "
                  f"other cells {change('other cells'):+.4f}")
    for label in layouts:
        groups = results[label]["groups"]
        share = groups.get("clock share of the spare flops", [0.0] * 4)[3] * 1e3
        only = groups.get("clock cells serving only spare flops", [0.0] * 4)[3] * 1e3
        report.append(f"{label}: spare flops' share of the other clock cells, by clock pin capacitance below each "
                      f"(the spare clock counting as its root gate's clock pin): {share:.4f} mW, of which {only:.4f} mW "
                      f"in cells that serve only spare flops")
        layout = layouts[label]
        clock_cells = sorted(((share, name) for name, share in results[label]["share"].items()
                              if share > 0 and name in layout.power and not SPARE.match(name)
                              and not (results[label]["spares"] and name in results[label]["spares"]["tree"])),
                             reverse=True)
        report.append(f"{label}: {sum(1 for share, _ in clock_cells if share >= 1.0 - 1e-9)} other clock cells serve "
                      f"only spare flops, {sum(1 for share, _ in clock_cells if share < 1.0 - 1e-9)} serve spare flops "
                      f"and registers")
        top = sorted(clock_cells, key=lambda item: -item[0] * layout.power[item[1]][3])
        body = [[name, layout.master[name], f"{share:.3f}", f"{layout.power[name][3] * 1e3:.4f}",
                 f"{share * layout.power[name][3] * 1e3:.4f}"] for share, name in top[:TOP_PAIRS]]
        report += table(["clock cell", "cell", "spare share", "power", "spare part"], body)
        report.append("")
    report.append(f"spare_cost: {time.time() - start:.1f} s")

    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"spare_cost: PASS report written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
