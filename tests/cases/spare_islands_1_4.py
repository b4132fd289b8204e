#!/usr/bin/env python3
"""Spare islands of release 1.4's recipe, case for the spare-cell checks"""

import argparse
import re
from pathlib import Path

DBU = 1000
CORE_X, CORE_Y = 365.28, 366.66
ROW_HEIGHT = 3.78

LOWER = [("flop0", "sg13g2_dfrbpq_1", 12.96), ("flop1", "sg13g2_dfrbpq_1", 12.96), ("inv", "sg13g2_inv_1", 1.44),
         ("nand2", "sg13g2_nand2_1", 1.92), ("nor2", "sg13g2_nor2_1", 1.92), ("and2", "sg13g2_and2_1", 2.4),
         ("or2", "sg13g2_or2_1", 2.4), ("aoi21", "sg13g2_a21oi_1", 2.4), ("oai21", "sg13g2_o21ai_1", 2.4),
         ("tielo", "sg13g2_tielo", 1.92)]
UPPER = [("flop2", "sg13g2_dfrbpq_1", 12.96), ("flop3", "sg13g2_dfrbpq_1", 12.96), ("inv_b", "sg13g2_inv_1", 1.44),
         ("nand2_b", "sg13g2_nand2_1", 1.92), ("nor2_b", "sg13g2_nor2_1", 1.92), ("and2_b", "sg13g2_and2_1", 2.4),
         ("or2_b", "sg13g2_or2_1", 2.4), ("aoi21_b", "sg13g2_a21oi_1", 2.4), ("oai21_b", "sg13g2_o21ai_1", 2.4),
         ("mux2", "sg13g2_mux2_1", 4.8), ("xor2", "sg13g2_xor2_1", 3.84), ("buf_weak", "sg13g2_buf_1", 1.92),
         ("buf_strong", "sg13g2_buf_4", 3.84), ("tiehi", "sg13g2_tiehi", 1.92)]
INPUTS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"], "or2": ["A", "B"],
          "aoi21": ["A1", "A2", "B1"], "oai21": ["A1", "A2", "B1"], "mux2": ["A0", "A1", "S"], "xor2": ["A", "B"],
          "buf_weak": ["A"], "buf_strong": ["A"]}
HIGH = {"nand2", "and2"}

# island sites (um), lower left corner on a row: three beside the units, the rest apart
SITES = {0: (1300.32, 1799.28), 1: (1370.4, 1799.28), 2: (1300.32, 1814.4), 3: (1000.32, 1398.6),
         4: (600.0, 1999.62), 5: (1700.16, 1198.26), 6: (900.0, 601.02), 7: (1800.0, 801.36)}

HEADER = """\
# Eight islands of release 1.4's recipe and the spare clock root, written by spare_islands_1_4.py in this
# folder (python3 tests/cases/spare_islands_1_4.py --out tests/cases/spare_islands_1_4.def). Islands 000
# to 002 sit beside the units' cells, so that the units keep 20 gates and 8 flops free with a fix in
# place. Islands 000 and 001 are wired as the recipe says, their flops clocked through the tree builder's
# buffers, an inverter pair and a buffer of another name. Island 002 has no flop1, a flop of island 003 is
# clocked from a unit's gated clock, one of island 004 through one inverter of the spare clock and one of
# island 005 from the ungated core clock, and island 007's clock also reaches a register of the device
# engine. Island 004 is the only island near the SPI registers. The spare clock gate takes the core clock
# beside the shared buffer instead of behind it, and its enable from the high tie instead of the enable
# flop, whose data input is on a net of the design and whose clock is a unit's gated clock. Three cells
# have spare names of no recipe, one of them a clock gate of an island as an earlier recipe placed it.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clean", action="store_true", help="write the same layout without its faults")
    parser.add_argument("--use", help="change file whose spare cells and pins the clean layout connects")
    args = parser.parse_args()
    if args.use and not args.clean:
        parser.error("--use needs --clean")
    faulty = not args.clean
    components, nets = [], {}

    def place(name, master, x, y, orient="N", status="FIXED"):
        components.append(f"    - {name} {master} + {status} ( {round(x * DBU)} {round(y * DBU)} ) {orient} ;")

    def connect(net, owner, pin):
        nets.setdefault(net, []).append((owner, pin))

    def chain(cells, x, y):
        """Place a row of repeaters, each from its input net to its output net"""
        for name, master, net_in, net_out in cells:
            place(name, master, x, y, status="PLACED")
            connect(net_in, name, "A")
            connect(net_out, name, "Y" if "_inv_" in master else "X")
            x += 7.2

    # make the core clock pad, on a special net as the router writes it, and the tree to its branching net
    place("u_pad_south_core_clk.u_cell", "sg13g2_IOPadIn", 1306.0, 0.0)
    special = ["    - core_clk ( PIN core_clk ) ( u_pad_south_core_clk.u_cell pad ) + USE CLOCK ;",
               "    - VDD ( * VDD ) + USE POWER",
               "      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 365280 366660 ) ( 2327040 366660 ) ;"]
    connect("_00879_", "u_pad_south_core_clk.u_cell", "p2c")
    chain([("clkbuf_0__00879_", "sg13g2_inv_4", "_00879_", "clknet_0__00879_"),
           ("clkbuf_leaf_0__00879_", "sg13g2_inv_8", "clknet_0__00879_", "clknet_leaf_0__00879_"),
           ("core_clock_shared_buffer", "sg13g2_buf_8", "clknet_leaf_0__00879_", "core_clock_shared")],
          1320.0, 1776.6)

    # make a unit root gate on the branching net, and the free branch's line and leaf behind the shared buffer
    place("u_core.u_clock_reset.u_host_engine_gate.u_cell", "sg13g2_slgcp_1", 1350.24, 1784.16, status="PLACED")
    connect("clknet_leaf_0__00879_", "u_core.u_clock_reset.u_host_engine_gate.u_cell", "CLK")
    connect("u_core.u_clock_reset.host_engine_clock", "u_core.u_clock_reset.u_host_engine_gate.u_cell", "GCLK")
    chain([("core_clock_free_delay_0", "sg13g2_dlygate4sd1_1", "core_clock_shared", "core_clock_free_delay_net_0"),
           ("core_clock_free_delay_1", "sg13g2_buf_4", "core_clock_free_delay_net_0", "core_clock_free"),
           ("clkbuf_leaf_26__00879_", "sg13g2_buf_4", "core_clock_free", "clknet_leaf_26__00879_")],
          1341.6, 1776.6)
    place("u_core.u_clock_reset.device_engine_enable", "sg13g2_dfrbpq_1", 1365.6, 1776.6, status="PLACED")
    connect("clknet_leaf_26__00879_", "u_core.u_clock_reset.device_engine_enable", "CLK")

    # make the units' registers on the host engine's gated clock
    registers = ["u_core.u_clock_reset.u_line_monitor.bus_reset_timer", "u_core.u_utmi_port.u_line_control.chirp_timer",
                 "u_core.u_host_engine.token_state", "u_core.u_device_engine.retry_count",
                 "u_core.u_endpoint_table.match_index"]
    for index, name in enumerate(registers):
        place(name, "sg13g2_sdfrbpq_1", 1300.32 + 17.28 * index, 1791.72, status="PLACED")
        if name.endswith("retry_count") and faulty:
            connect("clknet_leaf_7_spare_clock", name, "CLK")
        else:
            connect("u_core.u_clock_reset.host_engine_clock", name, "CLK")
    connect("u_core.u_host_engine.token_q", "u_core.u_host_engine.token_state", "Q")
    place("u_core.u_host_engine._0412_", "sg13g2_nand2_1", 1300.32, 1787.94, "FS", "PLACED")
    connect("u_core.u_host_engine.token_next", "u_core.u_host_engine._0412_", "Y")
    connect("u_core.u_host_engine.token_next", "u_core.u_host_engine.token_state", "D")
    spi_x, spi_y = (600.0, 1992.06) if faulty else (1386.72, 1791.72)
    place("u_core.u_spi_registers.control_q", "sg13g2_sdfrbpq_1", spi_x, spi_y, "FS", "PLACED")
    connect("u_core.u_clock_reset.host_engine_clock", "u_core.u_spi_registers.control_q", "CLK")
    place("u_core.u_link_phy.gen_tx_bit_4.u_delay", "sg13g2_dlygate4sd3_1", 1900.32, 1806.84, status="PLACED")

    # make the spare clock root
    place("spare_clock_gate", "sg13g2_slgcp_1", 1380.0, 1784.16, status="PLACED")
    place("spare_clock_enable", "sg13g2_dfrbpq_1", 1388.16, 1784.16, status="PLACED")
    place("spare_clock_tielo", "sg13g2_tielo", 1401.12, 1784.16, status="PLACED")
    place("spare_clock_tiehi", "sg13g2_tiehi", 1403.04, 1784.16, status="PLACED")
    connect("spare_clock_lo", "spare_clock_tielo", "L_LO")
    connect("spare_clock_hi", "spare_clock_tiehi", "L_HI")
    connect("clknet_leaf_0__00879_" if faulty else "core_clock_shared", "spare_clock_gate", "CLK")
    connect("spare_clock_hi" if faulty else "spare_clock_run", "spare_clock_gate", "GATE")
    connect("spare_clock_lo", "spare_clock_gate", "SCE")
    connect("clock_delay_spare_in", "spare_clock_gate", "GCLK")
    connect("u_core.u_clock_reset.host_engine_clock" if faulty else "clknet_leaf_26__00879_", "spare_clock_enable", "CLK")
    connect("u_core.u_host_engine.token_next" if faulty else "spare_clock_lo", "spare_clock_enable", "D")
    connect("spare_clock_hi", "spare_clock_enable", "RESET_B")
    connect("spare_clock_run", "spare_clock_enable", "Q")

    # make the spare clock's delay line and tree: a buffered branch, and an inverted one with its second inverter
    chain([("clock_delay_spare_0", "sg13g2_dlygate4sd1_1", "clock_delay_spare_in", "clock_delay_spare_net_0"),
           ("clock_delay_spare_1", "sg13g2_buf_4", "clock_delay_spare_net_0", "spare_clock"),
           ("clkbuf_0_spare_clock", "sg13g2_buf_4", "spare_clock", "clknet_0_spare_clock"),
           ("clkbuf_1_0_spare_clock", "sg13g2_buf_8", "clknet_0_spare_clock", "clknet_1_0_spare_clock"),
           ("clkbuf_1_1_spare_clock", "sg13g2_inv_4", "clknet_0_spare_clock", "clknet_1_1_spare_clock"),
           ("clkbuf_leaf_1_spare_clock", "sg13g2_inv_2", "clknet_1_1_spare_clock", "clknet_leaf_1_spare_clock"),
           ("clkbuf_leaf_7_spare_clock", "sg13g2_buf_2", "clknet_1_0_spare_clock", "clknet_leaf_7_spare_clock")],
          1410.24, 1784.16)
    leaves = {0: "clknet_1_0_spare_clock", 1: "clknet_leaf_1_spare_clock", 7: "clknet_leaf_7_spare_clock"}
    strays = {(3, "flop2"): "u_core.u_clock_reset.host_engine_clock", (4, "flop0"): "clknet_1_1_spare_clock",
              (5, "flop3"): "clknet_leaf_26__00879_"}

    # make the islands, their ties and their flops' clocks
    for number, (x0, y0) in SITES.items():
        island = f"spare_i{number:03d}"
        leaf = leaves.get(number, "clknet_leaf_1_spare_clock")
        if number == 0:
            place("rebuffer7", "sg13g2_buf_2", x0 - 4.32, y0, status="PLACED")
            connect(leaf, "rebuffer7", "A")
            leaf = "net41"
            connect(leaf, "rebuffer7", "X")
        for row, y, orient in ((LOWER, y0, "N"), (UPPER, y0 + ROW_HEIGHT, "FS")):
            x = x0
            for role, master, width in row:
                name = f"{island}_{role}"
                x += width
                if number == 2 and role == "flop1" and faulty:
                    continue
                place(name, master, x - width, y, orient)
                kind = role[:-2] if role.endswith("_b") else role
                if kind.startswith("flop"):
                    connect(f"{island}_lo", name, "D")
                    connect(f"{island}_hi", name, "RESET_B")
                    connect(strays.get((number, role), leaf) if faulty else leaf, name, "CLK")
                elif kind in INPUTS:
                    for pin in INPUTS[kind]:
                        connect(f"{island}_hi" if kind in HIGH else f"{island}_lo", name, pin)
        connect(f"{island}_lo", f"{island}_tielo", "L_LO")
        connect(f"{island}_hi", f"{island}_tiehi", "L_HI")

    # add the cells whose spare names no recipe knows
    if faulty:
        place("spare_clock_buf", "sg13g2_buf_1", 1430.4, 1776.6)
        place("spare_i008_flop4", "sg13g2_dfrbpq_1", 1100.16, 1799.28)
        place("spare_i006_cgate", "sg13g2_slgcp_1", 957.12, 601.02)

    # connect the change file's spare cells and moved pins
    if args.use:
        names = {line.split()[1] for line in components}
        for line in Path(args.use).read_text().splitlines():
            text = line.split(";")[0].strip()
            if text.startswith("cell "):
                fields = text.split()
                owner = fields[1]
                for pair in fields[2:]:
                    pin, net = pair.split("=")
                    for pins in nets.values():
                        if (owner, pin) in pins:
                            pins.remove((owner, pin))
                    connect(net, owner, pin)
            elif text.startswith("pin "):
                _, owner_pin, old, new = text.split()
                owner, pin = owner_pin.split("/")
                nets[old].remove((owner, pin))
                connect(new, owner, pin)
        unknown = [owner for pins in nets.values() for owner, pin in pins if owner not in names]
        if unknown:
            raise SystemExit(f"spare_islands_1_4: {args.use} names {unknown[0]}, which the case does not hold")
        nets = {net: pins for net, pins in nets.items() if pins}

    rows = [f"ROW ROW_0 CoreSite {round(CORE_X * DBU)} {round(CORE_Y * DBU)} FS DO 4087 BY 1 STEP 480 0 ;",
            f"ROW ROW_518 CoreSite {round(CORE_X * DBU)} {round((CORE_Y + 518 * ROW_HEIGHT) * DBU)} FS DO 4087 BY 1 "
            "STEP 480 0 ;"]
    clock_nets = re.compile(r"(clk|_clock$|clock_delay|core_clock|clknet|^_00879_$|^net41$)")
    note = "# spare_islands_1_4.py --clean: the case without its faults"
    if args.use:
        note += f", with the spare cells and pins of {args.use} connected"
    lines = ([HEADER.rstrip() if faulty else note]
             + ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tortona ;",
                "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2692000 2692000 ) ;"] + rows
             + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "SPECIALNETS 2 ;"] + special
             + ["END SPECIALNETS", f"NETS {len(nets)} ;"]
             + [f"    - {net} {' '.join(f'( {owner} {pin} )' for owner, pin in pins)} + USE "
                f"{'CLOCK' if clock_nets.search(net) else 'SIGNAL'} ;" for net, pins in nets.items()]
             + ["END NETS", "END DESIGN"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_islands_1_4: wrote {args.out}, {len(components)} components and {len(nets)} nets"
          + ("" if faulty else ", without the faults") + (f", {args.use} connected" if args.use else ""))


if __name__ == "__main__":
    main()
