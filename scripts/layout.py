"""LEF and DEF routines for the layout checks"""

import re
from collections import Counter

ROTATED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
SPARE = re.compile(r"spare_i(\d{3})_(\w+)$")
REPEATER_LIMIT = 64
STAGE_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")

# island recipes by release: role and cell, lower row first
RECIPES = {
    "1.3": {
        "inv": "sg13g2_inv_1",
        "buf_weak": "sg13g2_buf_1",
        "buf_strong": "sg13g2_buf_4",
        "nand2": "sg13g2_nand2_1",
        "nor2": "sg13g2_nor2_1",
        "and2": "sg13g2_and2_1",
        "or2": "sg13g2_or2_1",
        "aoi21": "sg13g2_a21oi_1",
        "oai21": "sg13g2_o21ai_1",
        "mux2": "sg13g2_mux2_1",
        "xor2": "sg13g2_xor2_1",
        "flop0": "sg13g2_dfrbpq_1",
        "flop1": "sg13g2_dfrbpq_1",
        "tielo": "sg13g2_tielo",
        "tiehi": "sg13g2_tiehi",
    },
    "1.4": {
        "flop0": "sg13g2_dfrbpq_1",
        "flop1": "sg13g2_dfrbpq_1",
        "inv": "sg13g2_inv_1",
        "nand2": "sg13g2_nand2_1",
        "nor2": "sg13g2_nor2_1",
        "and2": "sg13g2_and2_1",
        "or2": "sg13g2_or2_1",
        "aoi21": "sg13g2_a21oi_1",
        "oai21": "sg13g2_o21ai_1",
        "tielo": "sg13g2_tielo",
        "flop2": "sg13g2_dfrbpq_1",
        "flop3": "sg13g2_dfrbpq_1",
        "inv_b": "sg13g2_inv_1",
        "nand2_b": "sg13g2_nand2_1",
        "nor2_b": "sg13g2_nor2_1",
        "and2_b": "sg13g2_and2_1",
        "or2_b": "sg13g2_or2_1",
        "aoi21_b": "sg13g2_a21oi_1",
        "oai21_b": "sg13g2_o21ai_1",
        "mux2": "sg13g2_mux2_1",
        "xor2": "sg13g2_xor2_1",
        "buf_weak": "sg13g2_buf_1",
        "buf_strong": "sg13g2_buf_4",
        "tiehi": "sg13g2_tiehi",
    },
}
KNOWN_ROLES = set().union(*RECIPES.values())

# release 1.4's spare clock root, four cells that belong to no island
CLOCK_ROOT = {
    "spare_clock_gate": "sg13g2_slgcp_1",
    "spare_clock_enable": "sg13g2_dfrbpq_1",
    "spare_clock_tielo": "sg13g2_tielo",
    "spare_clock_tiehi": "sg13g2_tiehi",
}


class LayoutError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in SUPPLY_USES]

    def role(self):
        """flop, clock gate, tie or gate, from the cell's pins"""
        if "GCLK" in self.pins:
            return "clock gate"
        if "CLK" in self.pins:
            return "flop"
        if not self.signal_pins("INPUT") and self.signal_pins("OUTPUT"):
            return "tie"
        return "gate"


def read_lef(paths):
    """Macros with their class, size and pins, and the sizes of the sites"""
    macros, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        properties = False
        with open(path) as stream:
            for line in stream:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                key = fields[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = fields != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO" and len(fields) > 1:
                    macro, pin = macros.setdefault(fields[1], Macro(fields[1])), None
                elif key == "END" and len(fields) > 1:
                    if macro and fields[1] == macro.name:
                        macro = pin = None
                    elif pin and fields[1] == pin:
                        pin = None
                    elif site and fields[1] == site:
                        site = None
                elif macro is None:
                    if key == "SITE" and len(fields) > 1:
                        site = fields[1]
                    elif site and key == "SIZE":
                        sites[site] = (float(fields[1]), float(fields[3]))
                elif pin is None and key == "CLASS":
                    macro.kind = " ".join(fields[1:])
                elif pin is None and key == "SIZE":
                    macro.size = (float(fields[1]), float(fields[3]))
                elif key == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    macro.pins[pin] = ("INPUT", "SIGNAL")
                elif pin and key == "DIRECTION":
                    macro.pins[pin] = (fields[1], macro.pins[pin][1])
                elif pin and key == "USE":
                    macro.pins[pin] = (macro.pins[pin][0], fields[1])
    return macros, sites


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient

    def box(self, macro):
        width, height = macro.size
        if self.orient in ROTATED:
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Net:
    __slots__ = ("name", "pins", "use")

    def __init__(self, name, pins, use):
        self.name, self.pins, self.use = name, pins, use


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.special_nets = {}
        self.net_count = 0
        self.special_count = 0


def unescape(name):
    return name.replace("\\", "")


COMPONENT = re.compile(r"- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, macros, sites, nets_with=None):
    """Rows, components and, for nets_with, the nets and special nets whose pins name that text

    An empty nets_with reads every net. Without nets_with the reading stops at the end of the
    components, which is all that the placement checks need and a small part of a routed DEF.
    """
    layout = Layout()
    declared = {}
    section = None
    statement = []
    net_name, net_header, net_use, in_header = None, [], "SIGNAL", False

    def end_net():
        header = " ".join(net_header)
        if nets_with in header:
            pins = [(unescape(owner), pin) for owner, pin in CONNECTION.findall(header.split(" + ")[0])]
            nets = layout.nets if section == "NETS" else layout.special_nets
            nets[net_name] = Net(net_name, pins, net_use)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section in ("NETS", "SPECIALNETS"):
                head = stripped[:1]
                if head == "-":
                    if net_name is not None:
                        end_net()
                    if section == "NETS":
                        layout.net_count += 1
                    else:
                        layout.special_count += 1
                    net_name, net_header, net_use = unescape(stripped.split()[1]), [stripped], "SIGNAL"
                    in_header = not stripped.endswith(";")
                elif head == "(" and in_header:
                    net_header.append(stripped)
                    in_header = not stripped.endswith(";")
                elif stripped == f"END {section}":
                    if net_name is not None:
                        end_net()
                    section, net_name = None, None
                    continue
                else:
                    in_header = False
                use = re.search(r"\+ USE (\w+)", stripped) if "+ USE" in stripped else None
                if use and net_name is not None:
                    net_use = use.group(1)
                continue
            if section in ("FILLS", "PINS", "BLOCKAGES", "VIAS", "SKIP"):
                if stripped.startswith("END "):
                    section = None
                continue
            if section == "COMPONENTS":
                if stripped == "END COMPONENTS":
                    section = None
                    if nets_with is None:
                        break
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = COMPONENT.match(text)
                if not match:
                    raise LayoutError(f"{path}:{number}: unreadable component: {text[:120]}")
                name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
                place = PLACEMENT.search(rest)
                if place:
                    status, x, y, orient = place.groups()
                    component = Component(name, master, status, int(x) / layout.dbu, int(y) / layout.dbu, orient)
                elif re.search(r"\+ (PLACED|FIXED|COVER)\b", rest):
                    raise LayoutError(f"{path}:{number}: unreadable placement: {text[:120]}")
                else:
                    component = Component(name, master, "UNPLACED", 0.0, 0.0, "N")
                layout.components[name] = component
                continue

            # read the header lines and the start of each section
            fields = stripped.replace(";", " ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "UNITS" and len(fields) >= 4:
                layout.dbu = int(fields[3])
            elif key == "DIEAREA":
                values = [int(value) / layout.dbu for value in re.findall(r"-?\d+", stripped)]
                layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif key == "ROW":
                site = sites.get(fields[2])
                if site is None:
                    raise LayoutError(f"{path}:{number}: row on site {fields[2]}, which no LEF defines")
                x, y = int(fields[3]) / layout.dbu, int(fields[4]) / layout.dbu
                count_x, count_y = int(fields[7]), int(fields[9])
                step_x = int(fields[11]) / layout.dbu if len(fields) > 11 else 0.0
                step_y = int(fields[12]) / layout.dbu if len(fields) > 12 else 0.0
                width = max(step_x * count_x, site[0]) if count_x > 1 else site[0]
                height = max(step_y * count_y, site[1]) if count_y > 1 else site[1]
                layout.rows.append((x, y, x + width, y + height))
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS") and len(fields) == 2:
                declared[key] = int(fields[1])
                section = key
                if key == "COMPONENTS" and layout.dbu is None:
                    raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS before the components")
            elif key in ("FILLS", "PINS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "REGIONS",
                         "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS"):
                section = "SKIP" if key not in ("FILLS", "PINS", "BLOCKAGES", "VIAS") else key

    # check that every section read has ended
    if section is not None:
        raise LayoutError(f"{path}: ends inside {section}")
    if layout.dbu is None or layout.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" not in declared:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if len(layout.components) != declared["COMPONENTS"]:
        raise LayoutError(f"{path}: {len(layout.components)} components read, {declared['COMPONENTS']} declared")
    if nets_with is not None:
        if "NETS" not in declared:
            raise LayoutError(f"{path}: no NETS section")
        if layout.net_count != declared["NETS"]:
            raise LayoutError(f"{path}: {layout.net_count} nets read, {declared['NETS']} declared")
        if layout.special_count != declared.get("SPECIALNETS", 0):
            raise LayoutError(f"{path}: {layout.special_count} special nets read, {declared['SPECIALNETS']} declared")
    missing = sorted({c.master for c in layout.components.values() if c.master not in macros})
    if missing:
        raise LayoutError(f"{path}: no LEF for {', '.join(missing)}")
    unsized = sorted({c.master for c in layout.components.values() if macros[c.master].size is None})
    if unsized:
        raise LayoutError(f"no SIZE in the LEF of {', '.join(unsized)}")
    return layout


def role_kind(role):
    """Kind of an island's role: flop0 to flop3 are flops, and a role ending in _b is a second cell of its kind"""
    if re.fullmatch(r"flop\d", role):
        return "flop"
    return role[:-2] if role.endswith("_b") else role


class Spares:
    """The spare cells of a layout: the islands by number, the spare clock root and the names that fit neither

    A layout holds one release's recipe. It is release 1.4's once any island role that only that recipe
    has, or a cell of the spare clock root, is found, and release 1.3's otherwise.
    """

    def __init__(self, layout):
        self.islands, self.root, self.misnamed = {}, {}, []
        for name, component in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if name in CLOCK_ROOT:
                self.root[name] = component
            elif match and match.group(2) in KNOWN_ROLES:
                self.islands.setdefault(int(match.group(1)), {})[match.group(2)] = component
            else:
                self.misnamed.append(name)
        only_new = set(RECIPES["1.4"]) - set(RECIPES["1.3"])
        newer = self.root or any(only_new & set(cells) for cells in self.islands.values())
        self.release = "1.4" if newer else "1.3"
        self.recipe = RECIPES[self.release]

    def cells(self):
        return [c for cells in self.islands.values() for c in cells.values()] + list(self.root.values())

    def recipe_faults(self, number):
        """Roles of the recipe that an island lacks, and cells of the wrong master"""
        cells = self.islands[number]
        faults = []
        missing = [role for role in self.recipe if role not in cells]
        if missing:
            faults.append(f"no {', '.join(missing)}")
        faults += [f"{role} is {cells[role].master}, not {cell}" for role, cell in self.recipe.items()
                   if role in cells and cells[role].master != cell]
        return faults


class Connections:
    """Net of each pin, and the drivers and loads of each net that was read

    The pads' signal nets are special nets in a routed DEF, so the special nets that are not supplies
    are taken too, and a net of the same name among the regular nets replaces its special one.
    """

    def __init__(self, layout, macros):
        self.components, self.macros = layout.components, macros
        self.net_of, self.drivers, self.loads = {}, {}, {}
        signal = [net for net in layout.special_nets.values() if net.use not in SUPPLY_USES]
        for net in signal + list(layout.nets.values()):
            drivers, loads = [], []
            for owner, pin in net.pins:
                self.net_of[(owner, pin)] = net.name
                (drivers if self.direction(owner, pin) == "OUTPUT" else loads).append((owner, pin))
            self.drivers[net.name], self.loads[net.name] = drivers, loads

    def direction(self, owner, pin):
        component = self.components.get(owner)
        if component is None:
            return None
        return self.macros[component.master].pins.get(pin, (None, None))[0]

    def repeater(self, owner):
        """Input and output pin and 1 for an inverter, 0 for a buffer or delay cell; None for any other cell"""
        component = self.components.get(owner)
        if component is None or not component.master.startswith(STAGE_PREFIXES):
            return None
        macro = self.macros[component.master]
        inputs, outputs = macro.signal_pins("INPUT"), macro.signal_pins("OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], int(component.master.startswith("sg13g2_inv_"))

    def path_text(self, passed):
        """The repeaters passed, counted by kind"""
        kinds = Counter("inverter" if self.components[name].master.startswith("sg13g2_inv_") else
                        "delay cell" if self.components[name].master.startswith("sg13g2_dlygate") else "buffer"
                        for name in passed)
        parts = [f"{kinds[kind]} {kind}{'s' if kinds[kind] != 1 else ''}"
                 for kind in ("buffer", "inverter", "delay cell") if kinds[kind]]
        if not parts:
            return "directly"
        return "through " + (" and ".join(parts) if len(parts) < 3 else f"{parts[0]}, {parts[1]} and {parts[2]}")

    def source(self, net):
        """Driver pin behind a net through buffers, inverters and delay cells, the inverters and the cells passed

        The driver is None where a net on the way has no driver or several, or is not read.
        """
        inverters, passed = 0, []
        for _ in range(REPEATER_LIMIT):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverters, passed
            owner, pin = drivers[0]
            repeater = self.repeater(owner)
            if repeater is None:
                return drivers[0], inverters, passed
            inverters += repeater[2]
            passed.append(owner)
            net = self.net_of.get((owner, repeater[0]))
            if net is None:
                return None, inverters, passed
        raise LayoutError(f"more than {REPEATER_LIMIT} buffers, inverters and delay cells in a row behind {net}")

    def sinks(self, net):
        """Pins that a net reaches through buffers, inverters and delay cells, each with the inverters passed"""
        found, seen, stack = [], set(), [(net, 0)]
        while stack:
            name, inverters = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > 100 * REPEATER_LIMIT:
                raise LayoutError(f"the tree behind {net} does not end")
            for owner, pin in self.loads.get(name, []):
                repeater = self.repeater(owner)
                if repeater is None or pin != repeater[0]:
                    found.append(((owner, pin), inverters))
                elif (owner, repeater[1]) in self.net_of:
                    stack.append((self.net_of[(owner, repeater[1])], inverters + repeater[2]))
        return found


def bounding_box(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
