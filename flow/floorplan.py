#!/usr/bin/env python3
"""Tortona-UTP floorplan"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# outline at RTL freeze, sized then for 52% starting utilization
FROZEN_CORE = (1961.76, 1961.82)
FROZEN_DIE = 2692.0
KEEPOUT = 300.0

# pad ring depth: seal ring zone, bond pad and pad cell
SEALRING_OFFSET = 70.0
BONDPAD = 70.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
IO_SITE = 1.0
MIN_PAD_GAP = 1.0

# The core ring needs about 30 um outside the core, and its feeds reach the supply pads across the rest.
RING_GAP = 45.0

# SRAM block
# The bank buses of both channels climb the spine together above channel B, where a spine of 120 um
# overflowed in global routing. 240 um also leaves room for the clock tree's wider wires.
SPINE = 240.0
BACK_GAP = 10.0

# Channels of 80 um overflowed at their mouths in global routing, 100 um took a fifth off the overflow,
# and 120 um clears the east mouth of channel B, where the capture registers of banks 6 and 7 turn into
# the spine.
CHANNEL = 120.0

# The engines, the match flops and the buffer control sit between the banks and the state SRAM.
ENGINE_BAND = 200.0

# The registers and gates on the ungated core clock gather at the spine's mouth, below the engines, so
# that the part of the tree that runs at idle stays short.
CLOCK_ROOT_HEIGHT = 120.0

# The link DDR registers keep a strip beside the east pads, outside the replay SRAM.
EAST_STRIP = 80.0
REPLAY_GAP = 20.0

TRACK_X = 0.48

SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}


def bits(name, high, low=0, step=-1):
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# Pads by side, in the order of OpenROAD's IO rows: north and south from west to east, east and west from
# south to north.
PADS = {
    "IO_NORTH": bits("utmi_data", 0, 15, 1) + ["utmi_validh", "VDD", "VSS", "IOVDD", "IOVSS"],
    "IO_EAST": ["link_lock", "link_tx_ctl"] + bits("link_tx_data", 7, 4) + ["link_tx_clk"]
    + bits("link_tx_data", 3, 0) + bits("link_rx_data", 0, 3, 1) + ["link_rx_clk"]
    + bits("link_rx_data", 4, 7, 1) + ["link_rx_ctl", "VDD", "VSS", "IOVDD", "IOVSS"],
    "IO_SOUTH": ["rst_n", "role_strap", "VDD", "test_mode", "scan_en", "VSS", "IOVDD", "core_clk", "IOVSS",
                 "VDD", "spi_sclk", "spi_cs_n", "VSS", "spi_mosi", "spi_miso", "irq_n"],
    "IO_WEST": ["VDD", "utmi_hostdisconnect", "utmi_dmpulldown", "utmi_dppulldown", "utmi_reset", "VSS",
                "utmi_suspendm", "utmi_termselect", "utmi_xcvrselect[1]", "utmi_xcvrselect[0]", "IOVDD",
                "utmi_opmode[1]", "utmi_opmode[0]", "utmi_linestate[1]", "utmi_linestate[0]", "IOVSS",
                "utmi_rxerror", "utmi_rxactive", "utmi_rxvalid", "utmi_txready", "utmi_txvalid", "utmi_clk"],
}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return macros


def read_site(tech_and_cells, site_name="CoreSite"):
    text = "\n".join(Path(p).read_text() for p in tech_and_cells)
    match = re.search(r"SITE\s+" + site_name + r"\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Verilog netlist, flattened through any modules it defines
def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    ident = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"\bmodule\s+" + ident + r"(.*?)\bendmodule\b", text, re.S):
        name, body = unescape(match.group(1)), match.group(2)
        ports = []
        for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            width = re.match(r"\s*(?:wire|logic|reg)?\s*\[(\d+):(\d+)\]", decl.group(2))
            names = re.sub(r"\s*(?:wire|logic|reg)?\s*(\[\d+:\d+\])?", "", decl.group(2), count=1)
            for port in names.split(","):
                port = unescape(port)
                if not port:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    step = -1 if high >= low else 1
                    ports += [f"{port}[{i}]" for i in range(high, low + step, step)]
                else:
                    ports.append(port)
        instances = []
        pattern = ident + r"\s+(?:#\s*\(.*?\)\s*)?" + ident + r"\s*\(((?:\s*\..*?)?)\s*\)\s*;"
        for inst in re.finditer(pattern, body, re.S):
            master, inst_name, conns = unescape(inst.group(1)), unescape(inst.group(2)), inst.group(3)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for conn in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", conns, re.S):
                pins[conn.group(1)] = unescape(conn.group(2)) if conn.group(2) else ""
            instances.append((master, inst_name, pins))
        assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}

    cells = []
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            alias[a] = b

    def flatten(module, prefix, port_map):
        def net_name(net):
            if net in port_map:
                return port_map[net]
            return prefix + net

        for left, right in modules[module]["assigns"]:
            join(net_name(unescape(left)), net_name(unescape(right)))
        for master, inst_name, pins in modules[module]["instances"]:
            if master in modules:
                child_ports = {pin: net_name(net) for pin, net in pins.items() if net}
                flatten(master, prefix + inst_name + ".", child_ports)
            else:
                cells.append((master, prefix + inst_name, {p: net_name(n) for p, n in pins.items() if n}))

    flatten(top, "", {port: port for port in modules[top]["ports"]})
    cells = [(master, name, {pin: find(net) for pin, net in pins.items()}) for master, name, pins in cells]
    ports = {port: find(port) for port in modules[top]["ports"]}
    return cells, ports


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else round(steps)) * grid, 3)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tortona")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    site_width, row_height = read_site(args.lef)
    cells, ports = read_netlist(args.netlist, args.top)
    print(f"floorplan: {len(cells)} instances in {args.netlist}")

    # sort the instances
    unknown = sorted({master for master, _, _ in cells if master not in macros})
    if unknown:
        sys.exit(f"floorplan: no LEF for {', '.join(unknown)}")
    stdcell_area = sum(macros[m]["size"][0] * macros[m]["size"][1] for m, _, _ in cells
                       if macros[m]["class"] == "CORE")
    srams = [(m, n) for m, n, _ in cells if macros[m]["class"] == "BLOCK"]
    sram_area = sum(macros[m]["size"][0] * macros[m]["size"][1] for m, _ in srams)
    pads = [(m, n, p) for m, n, p in cells if macros[m]["class"] == "PAD"]
    print(f"floorplan: standard cells {stdcell_area:.0f} um2, {len(srams)} SRAMs {sram_area:.0f} um2, "
          f"{len(pads)} pads")

    # The outline was frozen with the RTL: the core and die below held the frozen netlist at 52%.
    core_width, core_height = FROZEN_CORE
    die = FROZEN_DIE
    utilization = (stdcell_area + sram_area) / (core_width * core_height)
    print(f"floorplan: frozen core {core_width:.2f} x {core_height:.2f} um, starting utilization "
          f"{100 * utilization:.2f}%")
    if abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
        sys.exit(f"floorplan: the frozen core height {core_height} is not a whole number of rows")

    # place the core in the die, and check that the pad ring fits
    io_depth = SEALRING_OFFSET + BONDPAD + PAD_DEPTH
    longest = max(len(order) for order in PADS.values())
    pad_limited = longest * PAD_WIDTH + (longest + 1) * MIN_PAD_GAP + 2 * io_depth
    needed = max(core_width + 2 * (RING_GAP + io_depth), pad_limited)
    if needed > die + 1e-6:
        sys.exit(f"floorplan: the frozen die of {die} um is short of the {needed:.2f} um that the ring needs")
    core_x = snap((die - core_width) / 2, TRACK_X)
    core_y = snap((die - core_height) / 2, row_height)
    core = (core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3))
    print(f"floorplan: die {die:.2f} x {die:.2f} um, core at {core[0]:.2f} {core[1]:.2f}")

    # find each signal pad by the port on its pad pin
    pad_by_port = {}
    for master, name, pins in pads:
        net = pins.get("pad")
        for port, port_net in ports.items():
            if net is not None and port_net == net:
                pad_by_port[port] = name
    supplies = {kind: sorted((n for m, n, _ in pads if m == master), key=natural_key)
                for kind, master in SUPPLY_MASTERS.items()}

    # Order the pads of each side. Supply pads are alike, so a pad whose name gives the side is taken first.
    ring = {}
    used = set()
    for row, order in PADS.items():
        names = []
        side = row.split("_")[1].lower()
        for entry in order:
            if entry in SUPPLY_MASTERS:
                if not supplies[entry]:
                    sys.exit(f"floorplan: no {entry} pad left for {row}")
                named = [name for name in supplies[entry] if side in name.lower()]
                pick = named[0] if named else supplies[entry][0]
                supplies[entry].remove(pick)
                names.append(pick)
            elif entry in pad_by_port:
                names.append(pad_by_port[entry])
            else:
                sys.exit(f"floorplan: no pad drives port {entry}")
        used.update(names)
        ring[row] = names
    leftover = sorted(n for _, n, _ in pads if n not in used)
    if leftover:
        sys.exit(f"floorplan: pads without a side: {', '.join(leftover)}")

    # space the pads evenly between the corners
    pad_places = []
    row_start = io_depth
    row_length = die - 2 * io_depth
    for row, names in ring.items():
        gap = (row_length - len(names) * PAD_WIDTH) / (len(names) + 1)
        if gap < MIN_PAD_GAP:
            sys.exit(f"floorplan: {row} has {gap:.2f} um between pads")
        for index, name in enumerate(names):
            location = snap(row_start + gap * (index + 1) + PAD_WIDTH * index, IO_SITE)
            pad_places.append((row, location, name))
    print(f"floorplan: pads per side " + ", ".join(f"{row} {len(names)}" for row, names in ring.items()))

    # keep-out in the north-east corner of the core
    keepout = (round(core[2] - KEEPOUT, 3), round(core[3] - KEEPOUT, 3), core[2], core[3])

    # place the packet buffer banks in two columns of four across the south
    banks = {}
    for master, name in srams:
        match = re.search(r"gen_bank\[(\d+)\]", name)
        if match:
            banks[int(match.group(1))] = (master, name)
    if sorted(banks) != list(range(8)):
        sys.exit(f"floorplan: expected banks 0 to 7, found {sorted(banks)}")
    bank_width, bank_height = macros[banks[0][0]]["size"]
    center_x = (core[0] + core[2]) / 2
    west_x = snap(center_x - SPINE / 2 - bank_width, TRACK_X)
    east_x = snap(center_x + SPINE / 2, TRACK_X, up=True)
    if east_x - (west_x + bank_width) < SPINE:
        east_x = snap(west_x + bank_width + SPINE, TRACK_X, up=True)

    def row_y(offset):
        return round(core[1] + snap(offset, row_height, up=True), 3)

    # Rows 0 and 2 are mirrored so that each pair's pins face across its channel.
    row_base = [row_y(0)]
    row_base.append(row_y(row_base[0] - core[1] + bank_height + CHANNEL))
    row_base.append(row_y(row_base[1] - core[1] + bank_height + BACK_GAP))
    row_base.append(row_y(row_base[2] - core[1] + bank_height + CHANNEL))
    orients = ["MX", "R0", "MX", "R0"]
    macro_places = []
    # Banks that differ in the two low bits of their number share a channel, so the first two levels of
    # the read mux close inside the channel and only the last one climbs the spine.
    for index, (master, name) in sorted(banks.items()):
        row = 2 * (index // 4) + index % 2
        column = (index // 2) % 2
        macro_places.append((name, west_x if column == 0 else east_x, row_base[row], orients[row]))
    block_top = row_base[3] + bank_height
    channels = [
        (west_x, round(row_base[0] + bank_height, 3), round(east_x + bank_width, 3), row_base[1]),
        (west_x, round(row_base[2] + bank_height, 3), round(east_x + bank_width, 3), row_base[3]),
    ]
    spine = (round(west_x + bank_width, 3), core[1], east_x, round(block_top, 3))
    clock_root = (spine[0], spine[3], spine[2], round(spine[3] + CLOCK_ROOT_HEIGHT, 3))

    # place the state SRAM above the engines, pins facing south
    state = [(m, n) for m, n in srams if "u_state_ram" in n]
    replay = [(m, n) for m, n in srams if "u_replay_ram" in n]
    if len(state) != 1 or len(replay) != 1:
        sys.exit("floorplan: expected one state SRAM and one replay SRAM")
    state_width, _ = macros[state[0][0]]["size"]
    state_x = snap(center_x - state_width / 2, TRACK_X)
    state_y = row_y(block_top - core[1] + ENGINE_BAND)
    macro_places.append((state[0][1], state_x, state_y, "R0"))

    # place the replay SRAM in the east, below the keep-out, pins facing south
    replay_width, replay_height = macros[replay[0][0]]["size"]
    replay_x = snap(core[2] - EAST_STRIP - replay_width, TRACK_X)
    replay_y = round(core[1] + snap(keepout[1] - REPLAY_GAP - replay_height - core[1], row_height), 3)
    macro_places.append((replay[0][1], replay_x, replay_y, "R0"))

    if len(macro_places) != len(srams):
        sys.exit(f"floorplan: placed {len(macro_places)} of {len(srams)} SRAMs")
    for name, x, y, orient in macro_places:
        master = next(m for m, n in srams if n == name)
        width, height = macros[master]["size"]
        if x < core[0] or y < core[1] or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            sys.exit(f"floorplan: {name} leaves the core")
        if x + width > keepout[0] and y + height > keepout[1]:
            sys.exit(f"floorplan: {name} enters the keep-out")

    # write the settings and the placement data
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die:.3f} {die:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    # OpenROAD keeps the escape before each bracket of a name from the netlist
    def tcl_word(value):
        if isinstance(value, str):
            return "{" + re.sub(r"([\[\]])", r"\\\1", value) + "}"
        return f"{value:.3f}"

    def tcl_list(items):
        return " \\\n  ".join("{" + " ".join(tcl_word(v) for v in item) + "}" for item in items)

    (out / "floorplan.tcl").write_text(
        f"set ::floorplan_io_offset {SEALRING_OFFSET + BONDPAD:.3f}\n"
        f"set ::floorplan_io_depth {PAD_DEPTH:.3f}\n"
        f"set ::floorplan_bondpad {BONDPAD:.3f}\n"
        f"set ::floorplan_pads [list \\\n  {tcl_list(pad_places)}]\n"
        f"set ::floorplan_macros [list \\\n  {tcl_list(macro_places)}]\n"
        f"set ::floorplan_keepout {{{' '.join(f'{v:.3f}' for v in keepout)}}}\n"
        f"set ::floorplan_clock_root {{{' '.join(f'{v:.3f}' for v in clock_root)}}}\n")
    (out / "floorplan.json").write_text(json.dumps({
        "stdcell_area_um2": round(stdcell_area, 3),
        "sram_area_um2": round(sram_area, 3),
        "utilization": round(utilization, 5),
        "die": [0, 0, die, die],
        "core": list(core),
        "keepout": list(keepout),
        "channels": channels,
        "spine": list(spine),
        "clock_root": list(clock_root),
        "pads": {row: names for row, names in ring.items()},
        "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in macro_places],
    }, indent=1) + "\n")
    print(f"floorplan: wrote {out}/floorplan.mk, floorplan.tcl and floorplan.json")


if __name__ == "__main__":
    main()
