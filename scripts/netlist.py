"""Netlist, Liberty and simulation routines for the project's own checks"""

import re
import subprocess
import time
from pathlib import Path

IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"
KIT = "ihp-sg13g2/libs.ref"
STDCELL_LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = f"{KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_SIZES = ["512x64", "512x32", "64x64"]
BRACE = re.compile(r"[{}]")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    """Verilog reference to a net or instance name of the netlist"""
    base = re.sub(r"\[\d+\]$", "", name)
    if re.fullmatch(r"[A-Za-z_][\w$]*", base):
        return name
    return "\\" + name + " "


def kit_files(pdk_root):
    libs = Path(pdk_root) / KIT
    srams = [libs / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in SRAM_SIZES]
    models = [libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [libs / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_SIZES]
    return {"stdcell": Path(pdk_root) / STDCELL_LIBERTY, "io": Path(pdk_root) / IO_LIBERTY,
            "sram": srams, "sram_models": models,
            "stdcell_models": [libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                               libs / "sg13g2_stdcell/verilog/sg13g2_udp.v"]}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock = None
        self.resets = []
        self.clock_gate = False
        self.scan = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def follows(self):
        """(input, inverting) for a buffer, inverter or input pad, else None"""
        outputs = self.outputs()
        if len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        function = self.functions[outputs[0]].replace(" ", "").strip("()")
        match = re.fullmatch(r"(!?)\(?(\w+)\)?", function)
        if not match or self.pins.get(match.group(2)) not in ("input", "inout"):
            return None
        return match.group(2), match.group(1) == "!"


def groups(text, kind):
    """(name, own attributes, whole body) of each Liberty group of a kind"""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth, index = 1, match.end()
        own = []
        while depth and index < len(text):
            brace = BRACE.search(text, index)
            if not brace:
                break
            if depth == 1:
                own.append(text[index:brace.start()])
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield match.group(1), "".join(own), text[match.end():index]


def read_liberty(paths):
    cells = {}
    for path in paths:
        for name, own, body in groups(Path(path).read_text(), "cell"):
            cell = cells.setdefault(name, Cell(name))
            cell.clock_gate = "clock_gating_integrated_cell" in own
            cell.scan = re.search(r"\btest_cell\s*\(", body) is not None
            for _, ff, _ in groups(body, "ff"):
                clocked = re.search(r"clocked_on\s*:\s*\"?\s*\(?(!?\w+)", ff)
                cell.clock = clocked.group(1) if clocked else None
                for kind in ("clear", "preset"):
                    pin = re.search(kind + r"\s*:\s*\"\s*\(?!?(\w+)", ff)
                    if pin and pin.group(1) not in cell.resets:
                        cell.resets.append(pin.group(1))
            for kind in ("pin", "bus"):
                for pin, attributes, _ in groups(body, kind):
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                    if direction:
                        cell.pins.setdefault(pin, direction.group(1))
                    if function:
                        cell.functions[pin] = function.group(1)
    return cells


class Netlist:
    """One flat module: ports, wires and cell instances with their pin connections"""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = list(re.finditer(r"\bmodule\s+" + IDENT + r"(.*?)\bendmodule\b", text, re.S))
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = unescape(modules[0].group(1))
        body = modules[0].group(2)
        self.ports = {}
        self.widths = {}
        for decl in re.finditer(r"\b(input|output|inout|wire)\s+(?:wire\s+)?(\[\d+:\d+\])?([^;]*);", body):
            width = decl.group(2)
            for name in decl.group(3).split(","):
                name = unescape(name)
                if not name:
                    continue
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.widths[name] = (high, low)
                if decl.group(1) != "wire":
                    self.ports[name] = decl.group(1)
        self.assigns = [(unescape(left), unescape(right))
                        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
        self.instances = {}
        pattern = IDENT + r"\s+" + IDENT + r"\s*\(((?:\s*\..*?)?)\s*\)\s*;"
        for inst in re.finditer(pattern, body, re.S):
            master, name = unescape(inst.group(1)), unescape(inst.group(2))
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for conn in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", inst.group(3), re.S):
                pins[conn.group(1)] = unescape(conn.group(2))
            self.instances[name] = (master, pins)

    def drivers(self, cells):
        """net -> (instance, pin) of the cell output that drives it"""
        driver = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if not cell:
                continue
            for pin in cell.outputs():
                if pins.get(pin):
                    driver[pins[pin]] = (name, pin)
        for left, right in self.assigns:
            driver.setdefault(left, ("=" + right, None))
        return driver

    def loads(self):
        """net -> [(instance, pin)]"""
        load = {}
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                load.setdefault(net, []).append((name, pin))
        return load


def clock_delay_cells(netlist, cells):
    """Delay cells on the way to a flop's or a clock gate's clock pin"""
    driver = netlist.drivers(cells)
    nets = []
    for master, pins in netlist.instances.values():
        cell = cells.get(master)
        if cell and cell.clock and pins.get(cell.clock.lstrip("!")):
            nets.append(pins[cell.clock.lstrip("!")])
        elif cell and cell.clock_gate and pins.get("CLK"):
            nets.append(pins["CLK"])
    found = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in driver or driver[net][1] is None:
            continue
        seen.add(net)
        name = driver[net][0]
        master, pins = netlist.instances[name]
        follows = cells[master].follows()
        if follows:
            if master.startswith("sg13g2_dlygate"):
                found.add(name)
            nets.append(pins.get(follows[0]))
        elif cells[master].clock_gate:
            nets.append(pins.get("CLK"))
    return found


def output_delay_cells(netlist, cells):
    """Delay cells whose output reaches an output pad through logic alone"""
    loads = netlist.loads()
    found = set()
    for name, (master, pins) in netlist.instances.items():
        if not master.startswith("sg13g2_dlygate"):
            continue
        nets = [pins.get(pin) for pin in cells[master].outputs()]
        seen = set()
        while nets and name not in found:
            net = nets.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                load_master, load_pins = netlist.instances[load]
                cell = cells.get(load_master)
                if not cell or pin in cell.outputs() or cell.clock or cell.clock_gate:
                    continue
                if load_master.startswith("sg13g2_IOPad"):
                    found.add(name)
                    break
                nets += [load_pins.get(output) for output in cell.outputs()]
    return found


def without_clock_delays(path, cells, out, keep_output_only=False):
    """Copy a netlist with each delay cell on a clock path swapped for a buffer

    The Liberty flop models switch with no delay, and the project's delay cell model delays by 0.3 ns.
    On a clock path that would clock some flops after their neighbours had already changed, a race that
    the layout does not have, since static timing holds those paths with the real delays.

    With keep_output_only, every delay cell that does not lead to an output pad is swapped as well. The
    layout's hold buffers make up for a clock latency that this simulation does not have, and a chain of
    them on an input pin can hold a change from the board past the edge that should take it.
    """
    netlist = Netlist(path)
    found = clock_delay_cells(netlist, cells)
    if keep_output_only:
        kept = output_delay_cells(netlist, cells)
        found |= {name for name, (master, _) in netlist.instances.items()
                  if master.startswith("sg13g2_dlygate") and name not in kept}
    text = Path(path).read_text()

    def swapped(match):
        master = "sg13g2_buf_1" if unescape(match.group(3)) in found else match.group(1)
        return master + match.group(2) + match.group(3)

    text = re.sub(r"\b(sg13g2_dlygate\w+)(\s+)" + IDENT + r"(?=\s*\()", swapped, text)
    Path(out).write_text(text)
    return len(found)


def liberty_models(cells_liberty, skip, out):
    """Verilog models of the kit's cells from Liberty, leaving out the cells named in skip"""
    raw = Path(out).with_suffix(".raw.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cells_liberty}; write_verilog -noattr {raw}"],
                   check=True)
    text = raw.read_text()
    kept = [power_on_reset(m.group(0)) for m in re.finditer(r"module (\w+)\(.*?\nendmodule\n", text, re.S)
            if m.group(1) not in skip]
    Path(out).write_text("`timescale 1ns/1ps\n\n" + "".join(kept))
    return len(kept)


def power_on_reset(module):
    """Apply each flop's asynchronous controls once just after time zero too

    A flop whose reset is held from power-on sees no edge on it, so an edge-triggered model would keep
    its random start value until its clock runs. Behind a shut clock gate that is never.
    """
    flop = re.compile(r"( *)always @\(posedge CLK(?:, (?:pos|neg)edge \w+)+\)\n((?: *(?:else )?if \(.*\n)+) *else .*\n")

    def with_initial(match):
        indent, controls = match.group(1), match.group(2)
        return match.group(0) + f"{indent}initial begin\n{indent}  #0.001;\n" + controls + f"{indent}end\n"

    return flop.sub(with_initial, module)


def model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def run_logged(label, command, log, show):
    """Run a command, keep its output in a log and print the lines that match show"""
    command = [str(word) for word in command]
    print(f"{label}: {' '.join(command)}", flush=True)
    lines = []
    start = time.time()
    with open(log, "w") as out, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                 text=True) as run:
        for line in run.stdout:
            out.write(line)
            lines.append(line)
            if re.search(show, line):
                print(f"{label}:   {line.rstrip()}" if not line.startswith(label) else line.rstrip(), flush=True)
    status = run.wait()
    print(f"{label}: ended with exit code {status} after {time.time() - start:.0f} s", flush=True)
    return status, lines
