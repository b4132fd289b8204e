#!/usr/bin/env python3
"""Spare islands of release 1.4's recipe, case for the spare-cell checks"""

import argparse
from pathlib import Path

DBU = 1000
CORE_X, CORE_Y = 365.28, 366.66
ROW_HEIGHT = 3.78

LOWER = [("flop0", "sg13g2_dfrbpq_1", 12.96), ("flop1", "sg13g2_dfrbpq_1", 12.96), ("cgate", "sg13g2_slgcp_1", 8.16),
         ("inv", "sg13g2_inv_1", 1.44), ("nand2", "sg13g2_nand2_1", 1.92), ("nor2", "sg13g2_nor2_1", 1.92),
         ("and2", "sg13g2_and2_1", 2.4), ("or2", "sg13g2_or2_1", 2.4), ("aoi21", "sg13g2_a21oi_1", 2.4),
         ("oai21", "sg13g2_o21ai_1", 2.4), ("tielo", "sg13g2_tielo", 1.92)]
UPPER = [("flop2", "sg13g2_dfrbpq_1", 12.96), ("flop3", "sg13g2_dfrbpq_1", 12.96), ("inv_b", "sg13g2_inv_1", 1.44),
         ("nand2_b", "sg13g2_nand2_1", 1.92), ("nor2_b", "sg13g2_nor2_1", 1.92), ("and2_b", "sg13g2_and2_1", 2.4),
         ("or2_b", "sg13g2_or2_1", 2.4), ("aoi21_b", "sg13g2_a21oi_1", 2.4), ("oai21_b", "sg13g2_o21ai_1", 2.4),
         ("mux2", "sg13g2_mux2_1", 4.8), ("xor2", "sg13g2_xor2_1", 3.84), ("buf_weak", "sg13g2_buf_1", 1.92),
         ("buf_strong", "sg13g2_buf_4", 3.84), ("tiehi", "sg13g2_tiehi", 1.92)]
INPUTS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"], "or2": ["A", "B"],
          "aoi21": ["A1", "A2", "B1"], "oai21": ["A1", "A2", "B1"], "mux2": ["A0", "A1", "S"], "xor2": ["A", "B"],
          "buf_weak": ["A"], "buf_strong": ["A"]}
HIGH = {"nand2", "and2"}

# island sites (um), lower left corner on a row: two beside the units, the rest apart
SITES = {0: (1300.32, 1799.28), 1: (1370.4, 1799.28), 2: (1000.32, 1001.7), 3: (1000.32, 1398.6),
         4: (600.0, 1999.62), 5: (1700.16, 1198.26), 6: (900.0, 601.02), 7: (1800.0, 801.36)}

HEADER = """\
# Eight islands of release 1.4's recipe and the spare clock root, written by spare_islands_1_4.py in this
# folder (python3 tests/cases/spare_islands_1_4.py --out tests/cases/spare_islands_1_4.def). Islands 000
# and 001 sit beside the units' cells and are wired as the recipe says, their clocks through the tree
# builder's buffers, an inverter pair and a buffer of another name. Island 002 has no clock gate, a flop
# of island 003 is clocked from island 000's clock gate, island 004's clock gate has its enable on a net
# of the design and is the only island near the SPI registers, island 005's clock gate takes the core
# clock instead of the spare clock, island 006's takes the spare clock through one inverter, and island
# 007's clock also reaches a register of the device engine. The spare clock gate's enable is on its high
# tie with no spare flop in use, and two cells have spare names of no recipe.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clean", action="store_true", help="write the same layout without its faults")
    args = parser.parse_args()
    faulty = not args.clean
    components, nets = [], {}

    def place(name, master, x, y, orient="N", status="FIXED"):
        components.append(f"    - {name} {master} + {status} ( {round(x * DBU)} {round(y * DBU)} ) {orient} ;")

    def connect(net, owner, pin):
        nets.setdefault(net, []).append(f"( {owner} {pin} )")

    # make the core clock pad, on a special net as the router writes it, its first buffer and a unit root
    # gate with its registers
    place("u_pad_south_core_clk.u_cell", "sg13g2_IOPadIn", 1306.0, 0.0)
    special = ["    - core_clk ( PIN core_clk ) ( u_pad_south_core_clk.u_cell pad ) + USE CLOCK ;",
               "    - VDD ( * VDD ) + USE POWER",
               "      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 365280 366660 ) ( 2327040 366660 ) ;"]
    connect("_00879_", "u_pad_south_core_clk.u_cell", "p2c")
    place("clkbuf_0_core_clk", "sg13g2_buf_8", 1340.16, 1784.16, status="PLACED")
    connect("_00879_", "clkbuf_0_core_clk", "A")
    connect("clknet_0_core_clk", "clkbuf_0_core_clk", "X")
    place("u_core.u_clock_reset.u_host_engine_gate.u_cell", "sg13g2_slgcp_1", 1350.24, 1784.16, status="PLACED")
    connect("clknet_0_core_clk", "u_core.u_clock_reset.u_host_engine_gate.u_cell", "CLK")
    connect("u_core.u_clock_reset.host_engine_clock", "u_core.u_clock_reset.u_host_engine_gate.u_cell", "GCLK")
    registers = ["u_core.u_clock_reset.u_line_monitor.bus_reset_timer", "u_core.u_utmi_port.u_line_control.chirp_timer",
                 "u_core.u_host_engine.token_state", "u_core.u_device_engine.retry_count",
                 "u_core.u_endpoint_table.match_index"]
    for index, name in enumerate(registers):
        place(name, "sg13g2_sdfrbpq_1", 1300.32 + 17.28 * index, 1791.72, status="PLACED")
        if name.endswith("retry_count") and faulty:
            connect("spare_i007_clock", name, "CLK")
        else:
            connect("u_core.u_clock_reset.host_engine_clock", name, "CLK")
    place("u_core.u_host_engine._0412_", "sg13g2_nand2_1", 1300.32, 1787.94, "FS", "PLACED")
    connect("u_core.u_host_engine.token_next", "u_core.u_host_engine._0412_", "Y")
    connect("u_core.u_host_engine.token_next", "u_core.u_host_engine.token_state", "D")
    spi_x, spi_y = (600.0, 1992.06) if faulty else (1386.72, 1791.72)
    place("u_core.u_spi_registers.control_q", "sg13g2_sdfrbpq_1", spi_x, spi_y, "FS", "PLACED")
    connect("u_core.u_clock_reset.host_engine_clock", "u_core.u_spi_registers.control_q", "CLK")
    place("u_core.u_link_phy.gen_tx_bit_4.u_delay", "sg13g2_dlygate4sd3_1", 1900.32, 1806.84, status="PLACED")

    # make the spare clock root, its tree and an inverter pair from the core clock to its gate
    place("spare_clock_gate", "sg13g2_slgcp_1", 1380.0, 1784.16)
    place("spare_clock_tielo", "sg13g2_tielo", 1388.16, 1784.16)
    place("spare_clock_tiehi", "sg13g2_tiehi", 1390.08, 1784.16)
    for level in (1, 2):
        place(f"clkbuf_{level}_0_core_clk", "sg13g2_inv_8", 1392.0 + 4.8 * level, 1784.16, status="PLACED")
        connect("clknet_0_core_clk" if level == 1 else "clknet_1_0_core_clk", f"clkbuf_{level}_0_core_clk", "A")
        connect(f"clknet_{level}_0_core_clk", f"clkbuf_{level}_0_core_clk", "Y")
    connect("clknet_2_0_core_clk", "spare_clock_gate", "CLK")
    connect("spare_clock_lo", "spare_clock_tielo", "L_LO")
    connect("spare_clock_lo", "spare_clock_gate", "SCE")
    connect("spare_clock_hi", "spare_clock_tiehi", "L_HI")
    connect("spare_clock_hi" if faulty else "spare_clock_lo", "spare_clock_gate", "GATE")
    connect("spare_clock", "spare_clock_gate", "GCLK")
    tree = [("clkbuf_0_spare_clock", "sg13g2_buf_8", "spare_clock", "clknet_0_spare_clock"),
            ("clkbuf_1_0_spare_clock", "sg13g2_buf_4", "clknet_0_spare_clock", "clknet_1_0_spare_clock"),
            ("clkbuf_1_1_spare_clock", "sg13g2_inv_4", "clknet_0_spare_clock", "clknet_1_1_spare_clock"),
            ("clkbuf_2_1_spare_clock", "sg13g2_inv_4", "clknet_1_1_spare_clock", "clknet_2_1_spare_clock")]
    for index, (name, master, net_in, net_out) in enumerate(tree):
        place(name, master, 1410.24 + 7.2 * index, 1784.16, status="PLACED")
        connect(net_in, name, "A")
        connect(net_out, name, "Y" if "inv" in master else "X")
    cgate_clock = {0: "clknet_1_0_spare_clock", 1: "clknet_2_1_spare_clock", 2: "clknet_1_0_spare_clock",
                   3: "clknet_1_0_spare_clock", 4: "clknet_1_0_spare_clock",
                   5: "clknet_0_core_clk" if faulty else "clknet_2_1_spare_clock",
                   6: "clknet_1_1_spare_clock" if faulty else "clknet_2_1_spare_clock", 7: "clknet_2_1_spare_clock"}

    # make the islands, their ties and their clocks
    for number, (x0, y0) in SITES.items():
        island = f"spare_i{number:03d}"
        for row, y, orient in ((LOWER, y0, "N"), (UPPER, y0 + ROW_HEIGHT, "FS")):
            x = x0
            for role, master, width in row:
                if role == "cgate" and number == 2 and faulty:
                    x += width
                    continue
                name = f"{island}_{role}"
                place(name, master, x, y, orient)
                x += width
                kind = role[:-2] if role.endswith("_b") else role
                if kind.startswith("flop"):
                    connect(f"{island}_lo", name, "D")
                    connect(f"{island}_hi", name, "RESET_B")
                elif kind in INPUTS:
                    for pin in INPUTS[kind]:
                        connect(f"{island}_hi" if kind in HIGH else f"{island}_lo", name, pin)
        connect(f"{island}_lo", f"{island}_tielo", "L_LO")
        connect(f"{island}_hi", f"{island}_tiehi", "L_HI")
        if not (number == 2 and faulty):
            connect(cgate_clock[number], f"{island}_cgate", "CLK")
            gate_net = "u_core.u_host_engine.token_next" if number == 4 and faulty else f"{island}_lo"
            connect(gate_net, f"{island}_cgate", "GATE")
            connect(f"{island}_lo", f"{island}_cgate", "SCE")
            connect(f"{island}_clock", f"{island}_cgate", "GCLK")
        leaf = f"{island}_clock"
        if number == 0:
            place("clkbuf_0_spare_i000_clock", "sg13g2_buf_4", x0 - 4.32, y0, status="PLACED")
            connect(leaf, "clkbuf_0_spare_i000_clock", "A")
            leaf = "clknet_0_spare_i000_clock"
            connect(leaf, "clkbuf_0_spare_i000_clock", "X")
        elif number == 1:
            place("rebuffer7", "sg13g2_buf_2", x0 - 4.32, y0, status="PLACED")
            connect(leaf, "rebuffer7", "A")
            leaf = "net41"
            connect(leaf, "rebuffer7", "X")
        for flop in ("flop0", "flop1", "flop2", "flop3"):
            stolen = number == 3 and flop == "flop2" and faulty
            connect("clknet_0_spare_i000_clock" if stolen else leaf, f"{island}_{flop}", "CLK")

    # add the cells whose spare names no recipe knows
    if faulty:
        place("spare_clock_buf", "sg13g2_buf_1", 1430.4, 1784.16)
        place("spare_i008_flop4", "sg13g2_dfrbpq_1", 1100.16, 1799.28)

    rows = [f"ROW ROW_0 CoreSite {round(CORE_X * DBU)} {round(CORE_Y * DBU)} FS DO 4087 BY 1 STEP 480 0 ;",
            f"ROW ROW_518 CoreSite {round(CORE_X * DBU)} {round((CORE_Y + 518 * ROW_HEIGHT) * DBU)} FS DO 4087 BY 1 "
            "STEP 480 0 ;"]
    lines = ([HEADER.rstrip() if faulty else "# spare_islands_1_4.py --clean: the case without its faults"]
             + ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tortona ;",
                "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2692000 2692000 ) ;"] + rows
             + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "SPECIALNETS 2 ;"] + special
             + ["END SPECIALNETS", f"NETS {len(nets)} ;"]
             + [f"    - {net} {' '.join(pins)} + USE {'CLOCK' if 'clk' in net or 'clock' in net else 'SIGNAL'} ;"
                for net, pins in nets.items()]
             + ["END NETS", "END DESIGN"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_islands_1_4: wrote {args.out}, {len(components)} components and {len(nets)} nets"
          + ("" if faulty else ", without the faults"))


if __name__ == "__main__":
    main()
