#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_netlist  # noqa: E402

UTILIZATION = (0.515, 0.525)
KEEPOUT = 300.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_CLOCKS = ["core_clk"] * 6 + ["utmi_clk", "link_rx_clk"]
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLIES_BY_SIDE = {
    "north": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
}


def port_side(port):
    if re.fullmatch(r"utmi_data\[\d+\]|utmi_validh", port):
        return "north"
    if port.startswith("utmi_"):
        return "west"
    if port.startswith("link_"):
        return "east"
    return "south"


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body))
            macros[match.group(1)] = {
                "class": kind.group(1) if kind else "",
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
            }
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / scale for v in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    rows = [(int(x), int(y)) + tuple(map(int, (n, step)))
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["core"] = [min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
                      max(r[0] + r[2] * r[3] for r in rows) / scale, max(r[1] for r in rows) / scale]
    design["row_height"] = sorted({b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                                sorted(rows, key=lambda r: r[1])[1:])} - {0})[0]
    design["core"][3] += design["row_height"] / scale

    design["components"] = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {"master": match.group(2), "status": match.group(3),
                                          "x": int(match.group(4)) / scale, "y": int(match.group(5)) / scale,
                                          "orient": match.group(6)}

    design["blockages"] = []
    for entry in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = [int(v) / scale for v in rect.groups()]
        layer = re.search(r"LAYER (\S+)", entry)
        kind = "layer" if layer else ("soft" if "SOFT" in entry else "placement")
        design["blockages"].append((kind, layer.group(1) if layer else None, box))

    vias = {name: layers.split()
            for name, layers in re.findall(r"- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section("VIAS"))}
    design["special"] = []
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( \S+ \S+ \) ?)+\S*)",
                                           section("SPECIALNETS")):
        coords = re.findall(r"\( (\S+) (\S+) \)", points)
        via = points.split(")")[-1].strip()
        layers = vias.get(via, [layer]) if via else [layer]
        xs, ys = [], []
        for x, y in coords:
            xs.append(int(x) if x != "*" else xs[-1])
            ys.append(int(y) if y != "*" else ys[-1])
        half = int(width) / 2
        design["special"].append((layers, [(min(xs) - half) / scale, (min(ys) - half) / scale,
                                           (max(xs) + half) / scale, (max(ys) + half) / scale]))

    # Nets on pad pins are written among the special nets.
    design["nets"] = {}
    for entry in (section("SPECIALNETS") + section("NETS")).split(";"):
        match = re.match(r"\s*- (\S+)(.*?)(\+|$)", entry, re.S)
        if match:
            pins = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
            design["nets"][match.group(1).replace("\\", "")] = pins
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] + 1e-6 and a[1] <= b[1] + 1e-6 and a[2] >= b[2] - 1e-6 and a[3] >= b[3] - 1e-6


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", default="tortona")
    parser.add_argument("--pending", help="list of open items; a failed item whose key floorplan-NAME stands there is a listed miss")
    args = parser.parse_args()

    failures = []

    def verdict(name, ok, detail):
        print(f"check_floorplan: {name}: {detail} ... {'ok' if ok else 'FAILED'}")
        if not ok:
            failures.append(name)

    macros = read_lef(args.lef)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    components = design["components"]
    core = design["core"]

    # utilization as the tools count it, before scan
    cells, _ = read_netlist(args.netlist, args.top)
    stdcell = sum(macros[m]["size"][0] * macros[m]["size"][1] for m, _, _ in cells if macros[m]["class"] == "CORE")
    srams = sum(macros[m]["size"][0] * macros[m]["size"][1] for m, _, _ in cells if macros[m]["class"] == "BLOCK")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    utilization = (stdcell + srams) / (core_width * core_height)
    verdict("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
            f"{100 * utilization:.2f}% of a {core_width:.1f} x {core_height:.1f} um core")
    verdict("square core", abs(core_width - core_height) <= 3.78, f"sides differ by {abs(core_width - core_height):.2f} um")

    # keep-out at the north-east corner of the core
    keepout = [core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3]]
    placement = [b for kind, _, b in design["blockages"] if kind == "placement" and covers(b, keepout)]
    verdict("keep-out placement blockage", bool(placement), f"{len(placement)} covering {keepout}")
    blocked = {layer for kind, layer, b in design["blockages"] if kind == "layer" and covers(b, keepout)}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in blocked]
    verdict("keep-out routing blockages", not missing, f"missing on {missing}" if missing else "Metal1 to Metal5")
    inside = [name for name, c in components.items() if overlaps(box_of(c, macros), keepout)]
    verdict("keep-out free of cells", not inside, f"{len(inside)} inside {inside[:5]}")
    low = [layers for layers, box in design["special"]
           if overlaps(box, keepout) and set(layers) & set(SIGNAL_LAYERS + ["Via1", "Via2", "Via3", "Via4", "TopVia1"])]
    verdict("keep-out free of routing below TopMetal1", not low, f"{len(low)} supply shapes")

    # pads by side
    die = design["die"]
    pads = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "PAD"
            and c["master"].startswith("sg13g2_IOPad")}
    corners = [name for name, c in components.items() if c["master"] == "sg13g2_Corner"]
    fillers = [name for name, c in components.items() if c["master"].startswith("sg13g2_Filler")]
    verdict("pad count", len(pads) == 84 and len(corners) == 4,
            f"{len(pads)} pads, {len(corners)} corners, {len(fillers)} fillers")

    def side_of(component):
        box = box_of(component, macros)
        distances = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
        return min(distances, key=distances.get)

    wrong = []
    pad_of_port = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            if comp == "PIN" and pin == net:
                for other, other_pin in pins:
                    if other in pads and other_pin == "pad":
                        pad_of_port[net] = other
    for port, pad in sorted(pad_of_port.items()):
        if side_of(pads[pad]) != port_side(port):
            wrong.append(f"{port} on {side_of(pads[pad])}")
    verdict("signal pad sides", len(pad_of_port) == 66 and not wrong, f"{len(pad_of_port)} signal pads, wrong: {wrong[:5]}")
    counts = {side: {kind: 0 for kind in SUPPLIES.values()} for side in SUPPLIES_BY_SIDE}
    for name, pad in pads.items():
        if pad["master"] in SUPPLIES:
            counts[side_of(pad)][SUPPLIES[pad["master"]]] += 1
    verdict("supply pad sides", counts == SUPPLIES_BY_SIDE, f"{counts}")
    abutting = []
    for name, pad in pads.items():
        if pad["master"] not in SUPPLIES:
            continue
        box = box_of(pad, macros)
        for other_name, other in pads.items():
            other_box = box_of(other, macros)
            if other_name != name and (abs(other_box[0] - box[2]) < 1e-6 or abs(other_box[2] - box[0]) < 1e-6
                                       or abs(other_box[1] - box[3]) < 1e-6 or abs(other_box[3] - box[1]) < 1e-6) \
                    and overlaps([box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1], other_box):
                abutting.append(name)
    verdict("supply pads apart from other pads", not abutting, f"{len(abutting)} abut")

    # SRAM orientation: banks in pairs facing across their channels, the others facing south
    banks = {}
    for name, c in components.items():
        match = re.search(r"gen_bank\[(\d+)\]", name)
        if match and macros[c["master"]]["class"] == "BLOCK":
            banks[int(match.group(1))] = c
    columns = {}
    for bank in banks.values():
        columns.setdefault(round(bank["x"]), []).append(bank)
    faults = []
    if sorted(banks) != list(range(8)) or sorted(len(column) for column in columns.values()) != [4, 4]:
        faults.append("banks are not two columns of four")
    for column in columns.values():
        for row, bank in enumerate(sorted(column, key=lambda c: c["y"])):
            if bank["orient"] != ("FS" if row % 2 == 0 else "N"):
                faults.append(f"row {row} at x {bank['x']:.1f} is {bank['orient']}")
    xs = sorted(columns)
    if len(xs) == 2:
        west = columns[xs[0]][0]
        spine = xs[1] - (west["x"] + macros[west["master"]]["size"][0])
        if spine < 120.0 - 1e-6:
            faults.append(f"spine {spine:.1f} um")
    block_top = max(box_of(b, macros)[3] for b in banks.values()) if banks else core[1]
    for pattern, check in ((r"u_state_ram", lambda b: b[1] > block_top),
                           (r"u_replay_ram", lambda b: b[3] <= keepout[1] and b[0] > (core[0] + core[2]) / 2)):
        found = [c for name, c in components.items() if re.search(pattern, name) and macros[c["master"]]["class"] == "BLOCK"]
        if len(found) != 1 or found[0]["orient"] != "N" or not check(box_of(found[0], macros)):
            faults.append(f"{pattern} misplaced or not facing south")
    verdict("SRAM orientation", not faults, "; ".join(faults) or "rows 0 and 2 mirrored, pins face each other")

    # eight scan chains from link_rx_data to link_tx_data
    loads = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            loads.setdefault(net, []).append((comp, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            net_of[(comp, pin)] = net

    drivers = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            if comp in components and macros[components[comp]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = comp
    port_of_pad = {pad: port for port, pad in pad_of_port.items()}
    buffers = ("sg13g2_buf", "sg13g2_dlygate")

    # Trace a clock back through buffers, inverters and clock gates to its pad.
    roots = {}

    def clock_root(net):
        if net in roots:
            return roots[net]
        source = drivers.get(net)
        master = components[source]["master"] if source else ""
        if master.startswith(buffers):
            root = clock_root(net_of.get((source, "A")))
        elif master.startswith("sg13g2_inv"):
            port, inverted = clock_root(net_of.get((source, "A")))
            root = (port, not inverted)
        elif master.endswith("lgcp_1"):
            root = clock_root(net_of.get((source, "CLK")))
        elif master.startswith("sg13g2_IOPad"):
            root = (port_of_pad.get(source), False)
        else:
            root = (None, False)
        roots[net] = root
        return root

    # follow a net through the buffers that repair put on it
    def reached(net):
        found, todo = [], [net]
        while todo:
            for comp, pin in loads.get(todo.pop(), []):
                if comp in components and components[comp]["master"].startswith(buffers + ("sg13g2_and2",)) and pin == "A":
                    todo.append(net_of.get((comp, "X")))
                else:
                    found.append((comp, pin))
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdfrbp")}
    chained = set()
    problems = []
    for k, clock in enumerate(CHAIN_CLOCKS):
        pad_in = pad_of_port.get(f"link_rx_data[{k}]")
        pad_out = pad_of_port.get(f"link_tx_data[{k}]")
        net = net_of.get((pad_in, "p2c"))
        chain = []
        while True:
            nxt = [comp for comp, pin in reached(net) if pin == "SCD" and comp in scan_flops and comp not in chained]
            if len(nxt) != 1:
                break
            chain.append(nxt[0])
            chained.add(nxt[0])
            net = net_of.get((nxt[0], "Q"))
        pad_pin = net_of.get((pad_out, "c2p"))
        ends = [comp for comp, pin in reached(net) if pin == "A1"
                and (net_of.get((comp, "X")) == pad_pin or (pad_out, "c2p") in reached(net_of.get((comp, "X"))))]
        chain_roots = [clock_root(net_of.get((flop, "CLK"))) for flop in chain]
        edges = [inverted for _, inverted in chain_roots]
        if not chain or not ends:
            problems.append(f"chain {k} is broken after {len(chain)} flops")
        elif {root for root, _ in chain_roots} != {clock}:
            problems.append(f"chain {k} mixes clocks {sorted({str(r) for r, _ in chain_roots})}")
        elif edges != sorted(edges, reverse=True):
            problems.append(f"chain {k} has a falling-edge flop behind a rising-edge one")
        elif "stage1" in chain[-1]:
            problems.append(f"chain {k} ends on a synchronizer's first stage")
        print(f"check_floorplan: chain {k}: {len(chain)} flops on {clock}, {sum(edges)} falling-edge")
    unchained = len(scan_flops - chained)
    verdict("scan chains", not problems and unchained == 0,
            f"8 chains, {len(chained)} flops, {unchained} left out; " + "; ".join(problems))

    # every clock gate's test enable on scan_en, through buffers and pairs of inverters
    scan_en_loads = set()
    todo = [(net_of.get((pad_of_port.get("scan_en"), "p2c")), False)]
    while todo:
        net, inverted = todo.pop()
        for comp, pin in loads.get(net, []):
            master = components[comp]["master"] if comp in components else ""
            if master.startswith(buffers) and pin == "A":
                todo.append((net_of.get((comp, "X")), inverted))
            elif master.startswith("sg13g2_inv") and pin == "A":
                todo.append((net_of.get((comp, "Y")), not inverted))
            elif not inverted:
                scan_en_loads.add((comp, pin))
    gates = sorted(name for name, c in components.items() if c["master"] == "sg13g2_slgcp_1")
    stuck = [name for name in gates if (name, "SCE") not in scan_en_loads]

    # A gate whose clock reaches only flops off the chains (the spare clock) needs no test enable.
    def gated_loads(gate):
        found, todo = [], [net_of.get((gate, "GCLK"))]
        while todo:
            for comp, pin in loads.get(todo.pop(), []):
                master = components[comp]["master"] if comp in components else ""
                if pin in ("X", "Y", "GCLK"):
                    continue
                if master.startswith(buffers) and pin == "A":
                    todo.append(net_of.get((comp, "X")))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    todo.append(net_of.get((comp, "Y")))
                else:
                    found.append((comp, pin, master))
        return found

    off_chain = []
    for name in stuck:
        below = gated_loads(name)
        if below and all(pin == "CLK" and master.startswith("sg13g2_dfr") and comp not in chained
                         for comp, pin, master in below):
            off_chain.append(name)
            print(f"check_floorplan: {name} clocks only {len(below)} flops off the chains, no test enable needed")
    stuck = [name for name in stuck if name not in off_chain]
    verdict("clock gate test enables", gates and not stuck,
            f"{len(gates) - len(stuck) - len(off_chain)} of {len(gates)} on scan_en, {len(off_chain)} clocking "
            f"only flops off the chains, not: {stuck[:3]}")

    # signal routing layers in the flow settings
    settings = read_settings(args.settings)
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    verdict("routing layers", low in SIGNAL_LAYERS and high == "Metal5",
            f"{low} to {high}, allowed Metal1 to Metal5 with Metal5 on top")

    print(f"check_floorplan: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))

    # A miss listed in the open items is reported as such and does not stop the run.
    listed = set()
    if args.pending:
        keys = {line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip()}
        listed = {name for name in failures if "floorplan-" + name.replace(" ", "-") in keys}
        for name in sorted(listed):
            print(f"check_floorplan: {name} FAILED, listed in {args.pending} as floorplan-{name.replace(' ', '-')}")
    unlisted = [name for name in failures if name not in listed]
    if listed and not unlisted:
        print("check_floorplan: every failed item is a listed miss")
    sys.exit(1 if unlisted else 0)


if __name__ == "__main__":
    main()
