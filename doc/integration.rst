===============================
Tortona-UTP integration notes
===============================

A Tortona-UTP link extender uses two identical dies, one at each end of the cable. Each die needs a
UTMI+ PHY, a serializer for the link, a 115 MHz oscillator, a reset and a role strap. The die at the
head unit also needs a microcontroller on SPI. This document states what the board, the neighbouring
chips, the software and the tester must provide, and what the hand-off views hold. The design is
described in the Tortona-UTP specification, and the ports, registers and formats in the Tortona-UTP
interface.

What you provide
================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - core supply
     - VDD 1.2 V on the five VDD and five VSS pads, as in `Supplies and power-up`_
   * - pad supply
     - IOVDD 3.3 V on the four IOVDD and four IOVSS pads; the PHY, the serializer and the
       microcontroller must work with I/O at that level
   * - oscillator
     - 115 MHz on ``core_clk``, within 500 ppm, because the far die's SOF interval is counted from it
       and USB 2.0 allows 125 us plus or minus 62.5 ns
   * - PHY
     - UTMI+ 16-bit bidirectional at 30 MHz, ``utmi_clk`` from the PHY, as in `PHY`_
   * - serializer
     - 8 data bits and a control bit each way on both edges of 50 MHz, as in `Serializer`_
   * - reset and strap
     - ``rst_n`` and ``role_strap`` as in `Reset and strap`_
   * - microcontroller
     - at the head only, SPI mode 0 master as in `SPI`_, with an input for ``irq_n``
   * - test pins
     - ``test_mode`` and ``scan_en`` tied low in the product
   * - hub
     - low- and full-speed devices must sit behind a high-speed hub at the far end


Supplies and power-up
=====================

The die has one core supply and one pad supply, with no switched domains. The ten core supply pads feed
the core ring, and the eight pad supply pads feed the pad ring. The tables in `Supply pads`_ give every
supply pad's place.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Range timed at sign-off
     - Pads
   * - VDD, VSS
     - 1.2 V
     - 1.08 V to 1.32 V
     - five each
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 V to 3.6 V
     - four each

Timing is signed off from -40 C to 125 C. In the head role the die took the following power over each
workload's measured window (``make power-workloads`` in run 46, the release, and ``make power-workloads-slow``
in run 47, on the same layout). The SRAM figures come from the kit's Liberty tables and are estimates.

.. list-table::
   :header-rows: 1

   * - Workload, corner
     - Total
     - Standard cells
     - Clock network
     - Pads
     - SRAMs
   * - full load, typical
     - 32.61 mW
     - 13.06 mW
     - 7.31 mW
     - 19.15 mW
     - 0.40 mW
   * - partial, typical
     - 11.51 mW
     - 4.67 mW
     - 2.51 mW
     - 6.71 mW
     - 0.13 mW
   * - idle, typical
     - 5.30 mW
     - 1.64 mW
     - 0.81 mW
     - 3.66 mW
     - 0.003 mW
   * - full load, slow
     - 26.32 mW
     - 10.52 mW
     - 5.82 mW
     - 15.49 mW
     - 0.31 mW
   * - partial, slow
     - 9.32 mW
     - 3.76 mW
     - 2.01 mW
     - 5.44 mW
     - 0.12 mW
   * - idle, slow
     - 4.32 mW
     - 1.31 mW
     - 0.66 mW
     - 2.98 mW
     - 0.02 mW

The clock network is part of the standard cells' figure. Idle and partial standard-cell power are
12.5% and 35.7% of full load at the typical corner (12.5% and 35.7% at the slow one), against limits of
15% and 40%. With one 512x64 bank under March C- at speed the die took 27.7 mW, 7.86 mW of it in the
SRAMs, and the static drop was 0.30% (3.7 mV) on VDD (run 31, on the layout of run 29).

This release specifies no ramp order between VDD and IOVDD. Power each die up as follows:

1. Hold ``rst_n`` low and set ``role_strap``.
2. Bring up VDD and IOVDD, and start ``core_clk``.
3. Keep ``rst_n`` low for at least 10 us after both supplies and ``core_clk`` are stable, then release it.

While the core is in reset the die drives ``utmi_reset`` high, so the PHY is held in reset too, and it
drives ``link_tx_data`` and ``link_tx_ctl`` low. The two dies can be powered in either order and at
different times. Whenever a die comes out of reset, the next link initialisation restarts both dies:
both flush their queued data and credits, IRQ_STATUS.link_restart is set at both, and the head stays
detached from the host until it has been detached for 63 chirp units in a row, so that the host
enumerates again. The link comes up once both dies are out of reset, both serializers assert
``link_lock`` and the initialisation round ends (STATUS.link_up). The head's microcontroller then
configures both dies as in `Bringing the link up`_.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``core_clk``
     - oscillator
     - 115 MHz
     - runs always; the far die's SOF timer counts it
   * - ``utmi_clk``
     - PHY
     - 30 MHz
     - may stop in suspend
   * - ``link_rx_clk``
     - serializer
     - 50 MHz
     - forwarded with the receive data
   * - ``link_tx_clk``
     - die, from ``link_rx_clk``
     - 50 MHz
     - forwarded with the transmit data

The three sources are asynchronous to each other. ``link_tx_clk`` is ``link_rx_clk`` passed through the
die to its own output pad, so it runs exactly while the serializer drives ``link_rx_clk``.


Reset and strap
===============

``rst_n`` is active low. It resets every domain at once and asynchronously, and each domain leaves reset
two of its own clock edges after ``rst_n`` rises, through its own synchronizer. The core therefore needs
``core_clk``, the UTMI side ``utmi_clk`` and the link side ``link_rx_clk`` to come out of reset. Keep
``rst_n`` low for at least 10 us each time, at power-up and whenever you pulse it. That length covers a
full link frame in flight (5.3 us) and the acknowledgement that the other die may still owe (2 us), so
that nothing sent before a die reset arrives after it. The link initialisation relies on this.

``role_strap`` selects the role (0 head, 1 far end). It is synchronized and sampled in the first core
cycles after the core reset ends. Tie it low at the head unit and high at the far end, and keep it
static while the die is powered.

The die ignores SPI while the core is in reset. The first access after reset is taken normally.


PHY
===

USB allows a responder 192 bit times from the end of the host's packet to the start of its answer at the
connector. The die takes at most 7 UTMI clocks (112 bit times) of them, from the rising edge of
``utmi_clk`` after which the PHY drives the token's last word to the rising edge at which the
``utmi_txvalid`` register rises (the specification, section Token path and turnaround, derives the
figure). Therefore:

* the PHY's receive-end delay and transmit-start delay together, with the cable, must not exceed 80 bit
  times (167 ns),
* for full line rate (13 bulk packets of 512 bytes per microframe, IN and OUT interleaved) they must not
  exceed 50 bit times (104 ns),
* at the far die, the PHY's high-speed transmit end delay must lie within 16 to 40 bit times and its
  receive start delay within 24 to 64 bit times, as the interface description defines them (section
  Response timeout). Within them the far die gives up on an answer between 744 and 808 bit times after
  the end of its packet, inside USB 2.0's 736 to 816. These bounds are the die's requirement on the
  PHY; compare them with your PHY's data sheet, since they were not read from the UTMI+ document.
* the PHY must run ``utmi_clk`` again within 0.85 ms of ``utmi_suspendm`` rising. After a remote wake
  from the far die's device, each die drives its K once it has counted 7 clock edges, the far die on its
  own bus and the head toward the host, and USB allows a hub 1 ms from its device's K (TURSM).

The UTMI bus is system-synchronous to ``utmi_clk`` at the die's pin. `Board timing`_ gives the PHY's
input and output budgets, and `Input edges`_ the edges that the PHY must drive.

The die's own outputs drive 5 pF each. Their 10% to 90% transitions at that load, from the timing of the
hand-off netlist with its parasitics (``make handoff-check`` on the layout of run 18, whose pads and loads
are those of the final layout), are at most:

.. list-table::
   :header-rows: 1

   * - Outputs
     - slow
     - typical
     - fast
   * - UTMI, 16 mA (slowest on the bidirectional ``utmi_data``)
     - 2.18 ns
     - 1.43 ns
     - 1.02 ns
   * - link, 16 mA
     - 1.56 ns
     - 1.03 ns
     - 0.73 ns
   * - ``spi_miso`` and ``irq_n``, 4 mA
     - 5.42 ns
     - 3.51 ns
     - 2.46 ns

The PHY must also follow the UTMI+ bus rules in the interface, section UTMI bus: bytes in pairs, at least
one clock of ``utmi_rxactive`` low between packets and two more before the next ``utmi_rxvalid``, and the
bidirectional bus driven by the PHY only while ``utmi_txvalid`` is 0 at the pins. The PHY may stop
``utmi_clk`` in suspend, since the die controls ``utmi_suspendm`` and ``utmi_reset`` from its core clock.
Both are asynchronous to ``utmi_clk`` and come from core flops.


Serializer
==========

Each direction carries ``data[7:0]`` and a control bit on both edges of a 50 MHz clock. The serializer
forwards its receive clock on ``link_rx_clk``, and the die forwards it back on ``link_tx_clk`` with the
transmit data. The serializer must take ``link_tx_clk`` as the clock of ``link_tx_data`` and
``link_tx_ctl``. `Board timing`_ gives the budgets of both directions against these clocks at the die's
pins.

``link_lock`` tells the die that the serializer's link is up. Drive it low whenever the serializer has no
lock or ``link_rx_clk`` is not stable, and raise it only with ``link_rx_clk`` running, because the link
side leaves reset on two of its edges.

* While ``link_lock`` is low the link side of the die is in reset: it drives ``link_tx_data`` and
  ``link_tx_ctl`` low, ignores received words and drops a frame that was cut. STATUS.link_up falls at once.
* When ``link_lock`` returns, the two framers run an initialisation round. If neither die has been reset
  or run memory BIST since the last round, the link resumes where it stopped: frames in flight are sent
  again, none is lost or delivered twice, and software sees only STATUS.link_up. Otherwise both dies
  restart as after a power-up.

CONTROL.link_reset holds the link side in reset in the same way. Memory BIST holds it too, and both dies
restart after it.


Board timing
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Budget at the die's pins
   * - every output
     - 5 pF of load
   * - UTMI inputs
     - valid 14 ns after the rising edge of ``utmi_clk`` at its pin, held until the edge
   * - UTMI outputs
     - the chip leaves 15 ns of the 33.3 ns period to the board and the PHY's setup, and changes an
       output no earlier than the rising edge
   * - link inputs
     - valid 4.0 ns after each edge of ``link_rx_clk`` at its pin, held until the next edge
   * - link outputs
     - the chip leaves 4.0 ns of each 10 ns half period to the board and the serializer's setup, and
       changes an output no earlier than the edge, both measured against ``link_tx_clk`` at its pin
   * - asynchronous inputs
     - ``rst_n``, ``role_strap``, ``link_lock``, ``utmi_linestate``, ``utmi_hostdisconnect`` and SPI are
       synchronized and need no relation to any clock
   * - scan shift
     - as in `Scan shift`_

Route ``link_tx_clk`` and the eight transmit data lines and ``link_tx_ctl`` with matched lengths, and the
same on the receive side. The die puts delay cells on its transmit data paths so that the data holds past
the forwarded clock edge at its pins.

Input edges
-----------

The die is timed with the edge that each outside driver gives at the input pin, from 10% to 90% of the
swing. On the data and control pins of the PHY, and on the reset, strap, SPI and test pins, this is the
edge of a 16 mA driver into the 5 pF board load. The clock pins (``core_clk``, ``utmi_clk`` and
``link_rx_clk``) and the serializer's pins (``link_rx_data``, ``link_rx_ctl`` and ``link_lock``) are
timed with the sharper edge of a 16 mA driver on a short point-to-point trace, so route them that way. A
slower edge than the slow corner's costs setup margin and a faster one than the fast corner's costs hold
margin, so your drivers' edges must lie between the two.

.. list-table::
   :header-rows: 1

   * - Corner of the pads
     - PHY and board, rise
     - PHY and board, fall
     - Clocks and serializer, rise
     - Clocks and serializer, fall
   * - slow (1.08 V, 3.0 V, 125 C)
     - 2.08 ns
     - 2.02 ns
     - 0.52 ns
     - 0.71 ns
   * - typical (1.2 V, 3.3 V, 25 C)
     - 1.37 ns
     - 1.31 ns
     - 0.35 ns
     - 0.49 ns
   * - fast (1.32 V, 3.6 V, -40 C)
     - 0.98 ns
     - 0.94 ns
     - 0.26 ns
     - 0.37 ns

SPI
===

SPI is mode 0, most significant bit first, at most 10 MHz. The die samples SCLK, CS and MOSI at 115 MHz
through synchronizers, so the master must meet these times at the die's pins:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Minimum
   * - ``spi_cs_n`` low before the first rising edge of ``spi_sclk``
     - 50 ns
   * - ``spi_cs_n`` high between transactions
     - 50 ns
   * - ``spi_sclk`` high, and low
     - 40 ns each
   * - ``spi_mosi`` stable after a rising edge of ``spi_sclk`` (it changes on falling edges)
     - 40 ns

``spi_sclk`` idles low. ``spi_miso`` changes within 4 core cycles (34.8 ns) plus the output pad delay
after a falling edge of ``spi_sclk``, so sample it on the rising edge and keep ``spi_sclk`` low long
enough for that delay and your own setup time. At 10 MHz with equal halves this leaves about 15 ns. The
first data bit of a read is valid before the first rising edge of the data phase. ``irq_n`` is active
low and level-sensitive.


Bringing the link up
====================

The microcontroller at the head configures both dies. A typical sequence after reset:

1. Read ID and wait for STATUS.link_up.
2. Write CHIRP_TIME and SUSPEND_TIME if you need other values, while still detached.
3. Write EP_CONFIG and EP_MATCH of every endpoint to be proxied, with the same entry number at both dies:
   the head's through local writes and the far die's through far writes. Include the default control
   endpoint.
4. Set IRQ_ENABLE and then CONTROL.usb_attach.
5. On IRQ_STATUS.link_restart, configure both dies again, because a restart follows a reset of either
   die or memory BIST.


Test
====

Scan shift
----------

The die has eight scan chains, each inside one clock domain. Chain ``k`` enters on ``link_rx_data[k]``
and leaves on ``link_tx_data[k]``. `Scan chains`_ gives each chain's clock and length as the layout
stitched them. To shift:

1. Hold ``rst_n`` high, and set ``test_mode`` and ``scan_en`` to 1. Every domain reset then comes
   straight from ``rst_n``, and every clock gate is open.
2. Drive ``core_clk``, ``utmi_clk`` and ``link_rx_clk`` at up to 25 MHz. Shift timing is signed off with
   all three at 40 ns and their rising edges aligned.
3. Apply each chain's next bit on its ``link_rx_data`` pin within 10 ns after the rising edge of the
   chain's clock at its pin, and hold it until that edge. Each clock cycle shifts every chain on that
   clock by one flop.
4. Read each chain's bit on its ``link_tx_data`` pin, which leaves 10 ns of the 40 ns period to the tester.

A load or unload takes as many clocks as the longest chain. Change ``test_mode`` and ``scan_en`` only
between modes, never while shifting. The scan shift simulation on the final netlist passed through all
eight chains in both strap settings (``make check-scan`` in run 77, 8,737 flops, with the 218 spare
flops off the chains). Only shift
is specified and timed in this release, not capture.

Memory test
-----------

Memory BIST runs March C- at speed on one SRAM at a time, in mode ``func``. It runs only while the die is
offline, and it destroys the contents of the packet buffer, the endpoint table and the replay SRAM. At the
head you start it over SPI:

1. Write CONTROL with usb_attach 0, link_reset 1, bist_start 1 and the SRAM's number in bist_select, in
   one write. The numbers are 0 to 7 for the packet buffer banks, 8 for the state SRAM and 9 for the
   replay SRAM. A start at any other time is refused and changes no status bit.
2. Wait for IRQ_STATUS.bist_done (or STATUS.bist_done).
3. Read BIST_RESULT: bit 0 is a pass, bit 1 a failure, and bits 15:8 hold the low 8 bits of the first
   failing address.
4. Repeat for the other nine SRAMs.

At the far die the same write goes through a far write, and BIST_RESULT through a far read. At 115 MHz
each 512-word SRAM takes 10,255 core cycles (89.2 us) from the start write to ``irq_n``, and the state
SRAM 1,294 (11.3 us), so the ten take about 0.82 ms (the bench's ``bist`` run, and the final netlist in
run 46). Afterwards the link restarts both dies, and you must
configure both again.


Hand-off views
==============

``make handoff`` writes the views of the final database into ``HANDOFF_DIR`` (default
``build/tortona/handoff``), and ``make handoff-check`` reads each one back with the tool that takes it and
compares its figures with the layout's and with sign-off's report on the same layout (``SIGNOFF_REPORT``,
by default ``build/signoff/tortona/report.json``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tortona.gds``
     - the final layout with its seal ring and its metal, Activ and GatPoly fill; the same file that DRC
       and LVS read
   * - ``tortona.lef``
     - the abstract: a block of the die's size with its 70 pins on Metal5 at the bond pads, and every
       layer in use blocked over the die
   * - ``tortona.v``
     - the flat netlist, without the cells that have no function (fill, decaps, bond pads, pad fillers
       and corners)
   * - ``tortona_<corner>.spef``
     - parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``tortona_<corner>.lib``
     - a timing model of mode ``func`` at each corner
   * - ``tortona_func.sdc``, ``tortona_shift.sdc``
     - the constraints of both modes, as sign-off read them
   * - ``sources.sha256``
     - the checksums of the database, GDS and constraints that the views came from

The parasitics are extracted with the kit's extraction rules, as sign-off extracts them. Those rules are
nominal, so the typical view holds the extraction as it is, and the slow and fast views hold its
capacitance times 1.12 and 0.88, the spread that sign-off applies. The 66 pad nets between a port, its pad
cell and its bond pad carry no parasitics, in sign-off too.

Each timing model is written in a session of its own, from the functional constraints at its corner
less their driving cells. Its setup and hold checks at the inputs carry sign-off's 5% on-chip variation, and
its delay arcs to the outputs do not. Time the model under the die's own functional constraints, as the
read-back does: their derate then applies to the delay arcs and not to the checks. A model keeps no path
exception that names internal pins or clocks, so it does not time the asynchronous pins and the scan
inputs as the die does. For those pins this document's rules apply.

Each link output (``link_tx_ctl``, ``link_tx_data``) leaves through a multiplexer whose select is the
link clock, so its model has two kinds of arc from ``link_rx_clk``: combinational arcs through the
select, which set hold, and register arcs of both clock edges through the data pins, which set setup.
The timing model writer gives only the first kind, so ``make handoff`` writes a second model with the
select arcs disabled and ``scripts/handoff_liberty.py`` adds its register arcs to the first. In the flat
netlist the register paths share the clock tree up to the link unit's clock gate and beyond with the
forwarded clock, and the derate's clock reconvergence credit on that shared part (0.096 ns at the slow
corner, 0.060 ns typical, 0.039 ns fast) is taken off the register arcs' late delays, since a model can't
carry it. The model matches the flat netlist at these outputs only under the die's own 5% derate. With a
smaller derate it reads their setup slack up to that credit too high. The forwarded clock
``link_tx_clk`` has only select arcs, since its multiplexer's data pins are tied.

The writer sets the slew index of each table from the pin's own limits, so the board's edges in the
constraints fall between index points (the clock edges) or past the last one (the UTMI inputs, whose
index ends at 0.6 to 0.8 ns), and the model reads some port slacks above the flat netlist. ``make
handoff`` therefore times every arc in the flat netlist of the same views and in the model as a block of a
board, under ``tortona_func.sdc`` at the corner, by port, setup or hold, transition and kind (input
check, clocked output, or output path from an input port such as ``link_rx_clk``). Each arc that reads
optimistic has its constraint or late delay raised, or its early delay lowered, by the excess, in two
passes. The model is therefore never optimistic at the board's edges of the constraints. Under other edges
its tables interpolate as written, and it can read up to that interpolation error too high.

The read-back compares:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - View
     - Read by, and compared
     - Against
   * - GDS
     - KLayout: checksum, top cell, outline, seal ring, fill on every filled layer
     - the layout's GDS and the checksum in sign-off's report
   * - LEF
     - OpenROAD: size, pin names and directions
     - the DEF
   * - Liberty
     - OpenROAD, as a block of a board netlist: library name, pins, worst setup and hold slack at each
       synchronous port and the output transitions, under the functional constraints; the select and
       both edges' register arcs at each link output
     - the flat netlist with its parasitics, within 0.05 ns, and no port slack above it by more than
       0.5 ps
   * - netlist and SPEF
     - the timer: instances, ports, net count, wire capacitance, nets without parasitics, and the worst
       setup, hold, output, recovery and removal slack in both modes at each corner
     - the DEF, and sign-off's report within 0.005 ns and 0.1% of capacitance
   * - SDC
     - the timer, in every timing run above, and its checksum
     - the checksum in sign-off's report

On the views of run 142, which ``make signoff`` built from release 1.8's layout, all 95 items of
``make handoff-check`` passed. The 616 outputs of the free spare cells are on no net and carry no
parasitics, so the check counts them apart from any other unannotated driver.

.. list-table::
   :header-rows: 1

   * - Corner
     - Wire capacitance
     - Worst setup slack, ``func``
     - Worst hold slack, ``func``
     - Model against flat netlist
   * - ``slow_1p08V_125C``
     - 661.533 pF
     - 0.4498 ns
     - 0.2498 ns
     - -0.0090 to +0.0000 ns
   * - ``typ_1p20V_25C``
     - 590.655 pF
     - 2.9925 ns
     - 0.1849 ns
     - -0.0024 to +0.0000 ns
   * - ``fast_1p32V_m40C``
     - 519.776 pF
     - 3.8361 ns
     - 0.0990 ns
     - -0.0028 to +0.0001 ns

The capacitance and slack figures equal sign-off's to the last digit shown. The last column is the
range of the model's port slack less the flat netlist's over the 116 port slacks compared at each
corner, listed in ``readback/port_slacks_<corner>.txt``. The lowest is at the link receive clock's
hold at the slow corner, at ``utmi_txvalid`` at the typical corner and at ``link_tx_ctl`` at the fast
corner, and the +0.0001 ns at the fast corner lies within the check's round-off of 0.0005 ns. At the nine link outputs of release 1.1's layout the model of run 52 read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack, flat and model
     - Model less flat, setup
     - Worst hold slack, flat and model
     - Model less flat, hold
   * - ``slow_1p08V_125C``
     - 1.2140 and 1.2056 ns
     - -0.0086 to -0.0058 ns
     - 1.0769 and 1.0687 ns
     - -0.0082 to -0.0073 ns
   * - ``typ_1p20V_25C``
     - 2.8299 and 2.8297 ns
     - -0.0003 to -0.0001 ns
     - 0.4820 and 0.4802 ns
     - -0.0021 to -0.0014 ns
   * - ``fast_1p32V_m40C``
     - 3.7449 and 3.7427 ns
     - -0.0024 to -0.0012 ns
     - 0.1989 and 0.1965 ns
     - -0.0030 to -0.0023 ns

Before the bounds (run 50), the model read port slacks up to 0.0274 ns (slow, setup from
``utmi_data[15]``), 0.0053 ns (typical, setup to ``link_tx_data[0]``) and 0.0006 ns (fast) above the flat
netlist. The views of run 47, whose model had only the select arcs at the link outputs, read their setup
up to 0.160 ns (slow), 0.099 ns (typical) and 0.056 ns (fast) too high. Note that the register arcs'
early delays at the link outputs read up to 0.165 ns (slow) below the flat netlist, which no port slack
shows, because the select arcs set hold there.

Pinout
======

Positions count along each side, west to east on the north and south sides and south to north on the
east and west sides. Coordinates are in um. A pad centre is the centre of the pad cell, and a bond pad
centre the centre of its 70 x 70 um bond pad, where the port's pin lies in the LEF and DEF.

.. Generated by scripts/pinout.py from the final layout. Run make pinout to rewrite it.

The die is 2692.0 x 2692.0 um, with its origin at the south-west corner. It has 84 pads, 66 for signals
and 18 for supplies.

North side
----------

========  =================  ===========  =========================  =====  ==============  ===============
Position  Signal             Direction    Pad cell                   Drive  Pad centre      Bond pad centre
========  =================  ===========  =========================  =====  ==============  ===============
1         ``utmi_data[0]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  377.0, 2462.0   377.0, 2587.0
2         ``utmi_data[1]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  474.0, 2462.0   474.0, 2587.0
3         ``utmi_data[2]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  571.0, 2462.0   571.0, 2587.0
4         ``utmi_data[3]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  668.0, 2462.0   668.0, 2587.0
5         ``utmi_data[4]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  765.0, 2462.0   765.0, 2587.0
6         ``utmi_data[5]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  861.0, 2462.0   861.0, 2587.0
7         ``utmi_data[6]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  958.0, 2462.0   958.0, 2587.0
8         ``utmi_data[7]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  1055.0, 2462.0  1055.0, 2587.0
9         ``utmi_data[8]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  1152.0, 2462.0  1152.0, 2587.0
10        ``utmi_data[9]``   inout        ``sg13g2_IOPadInOut16mA``  16 mA  1249.0, 2462.0  1249.0, 2587.0
11        ``utmi_data[10]``  inout        ``sg13g2_IOPadInOut16mA``  16 mA  1346.0, 2462.0  1346.0, 2587.0
12        ``utmi_data[11]``  inout        ``sg13g2_IOPadInOut16mA``  16 mA  1443.0, 2462.0  1443.0, 2587.0
13        ``utmi_data[12]``  inout        ``sg13g2_IOPadInOut16mA``  16 mA  1540.0, 2462.0  1540.0, 2587.0
14        ``utmi_data[13]``  inout        ``sg13g2_IOPadInOut16mA``  16 mA  1637.0, 2462.0  1637.0, 2587.0
15        ``utmi_data[14]``  inout        ``sg13g2_IOPadInOut16mA``  16 mA  1734.0, 2462.0  1734.0, 2587.0
16        ``utmi_data[15]``  inout        ``sg13g2_IOPadInOut16mA``  16 mA  1831.0, 2462.0  1831.0, 2587.0
17        ``utmi_validh``    inout        ``sg13g2_IOPadInOut16mA``  16 mA  1927.0, 2462.0  1927.0, 2587.0
18        VDD                core supply  ``sg13g2_IOPadVdd``               2024.0, 2462.0  2024.0, 2587.0
19        VSS                core supply  ``sg13g2_IOPadVss``               2121.0, 2462.0  2121.0, 2587.0
20        IOVDD              pad supply   ``sg13g2_IOPadIOVdd``             2218.0, 2462.0  2218.0, 2587.0
21        IOVSS              pad supply   ``sg13g2_IOPadIOVss``             2315.0, 2462.0  2315.0, 2587.0
========  =================  ===========  =========================  =====  ==============  ===============

East side
---------

========  ===================  ===========  =======================  =====  ==============  ===============
Position  Signal               Direction    Pad cell                 Drive  Pad centre      Bond pad centre
========  ===================  ===========  =======================  =====  ==============  ===============
1         ``link_lock``        in           ``sg13g2_IOPadIn``              2462.0, 362.0   2587.0, 362.0
2         ``link_tx_ctl``      out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 444.0   2587.0, 444.0
3         ``link_tx_data[7]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 526.0   2587.0, 526.0
4         ``link_tx_data[6]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 608.0   2587.0, 608.0
5         ``link_tx_data[5]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 690.0   2587.0, 690.0
6         ``link_tx_data[4]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 772.0   2587.0, 772.0
7         ``link_tx_clk``      out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 854.0   2587.0, 854.0
8         ``link_tx_data[3]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 936.0   2587.0, 936.0
9         ``link_tx_data[2]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 1018.0  2587.0, 1018.0
10        ``link_tx_data[1]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 1100.0  2587.0, 1100.0
11        ``link_tx_data[0]``  out          ``sg13g2_IOPadOut16mA``  16 mA  2462.0, 1182.0  2587.0, 1182.0
12        ``link_rx_data[0]``  in           ``sg13g2_IOPadIn``              2462.0, 1264.0  2587.0, 1264.0
13        ``link_rx_data[1]``  in           ``sg13g2_IOPadIn``              2462.0, 1346.0  2587.0, 1346.0
14        ``link_rx_data[2]``  in           ``sg13g2_IOPadIn``              2462.0, 1428.0  2587.0, 1428.0
15        ``link_rx_data[3]``  in           ``sg13g2_IOPadIn``              2462.0, 1510.0  2587.0, 1510.0
16        ``link_rx_clk``      in           ``sg13g2_IOPadIn``              2462.0, 1592.0  2587.0, 1592.0
17        ``link_rx_data[4]``  in           ``sg13g2_IOPadIn``              2462.0, 1674.0  2587.0, 1674.0
18        ``link_rx_data[5]``  in           ``sg13g2_IOPadIn``              2462.0, 1756.0  2587.0, 1756.0
19        ``link_rx_data[6]``  in           ``sg13g2_IOPadIn``              2462.0, 1838.0  2587.0, 1838.0
20        ``link_rx_data[7]``  in           ``sg13g2_IOPadIn``              2462.0, 1920.0  2587.0, 1920.0
21        ``link_rx_ctl``      in           ``sg13g2_IOPadIn``              2462.0, 2002.0  2587.0, 2002.0
22        VDD                  core supply  ``sg13g2_IOPadVdd``             2462.0, 2084.0  2587.0, 2084.0
23        VSS                  core supply  ``sg13g2_IOPadVss``             2462.0, 2166.0  2587.0, 2166.0
24        IOVDD                pad supply   ``sg13g2_IOPadIOVdd``           2462.0, 2248.0  2587.0, 2248.0
25        IOVSS                pad supply   ``sg13g2_IOPadIOVss``           2462.0, 2330.0  2587.0, 2330.0
========  ===================  ===========  =======================  =====  ==============  ===============

South side
----------

========  ==============  ===========  ======================  =====  =============  ===============
Position  Signal          Direction    Pad cell                Drive  Pad centre     Bond pad centre
========  ==============  ===========  ======================  =====  =============  ===============
1         ``rst_n``       in           ``sg13g2_IOPadIn``             405.0, 230.0   405.0, 105.0
2         ``role_strap``  in           ``sg13g2_IOPadIn``             531.0, 230.0   531.0, 105.0
3         VDD             core supply  ``sg13g2_IOPadVdd``            656.0, 230.0   656.0, 105.0
4         ``test_mode``   in           ``sg13g2_IOPadIn``             782.0, 230.0   782.0, 105.0
5         ``scan_en``     in           ``sg13g2_IOPadIn``             907.0, 230.0   907.0, 105.0
6         VSS             core supply  ``sg13g2_IOPadVss``            1032.0, 230.0  1032.0, 105.0
7         IOVDD           pad supply   ``sg13g2_IOPadIOVdd``          1158.0, 230.0  1158.0, 105.0
8         ``core_clk``    in           ``sg13g2_IOPadIn``             1283.0, 230.0  1283.0, 105.0
9         IOVSS           pad supply   ``sg13g2_IOPadIOVss``          1409.0, 230.0  1409.0, 105.0
10        VDD             core supply  ``sg13g2_IOPadVdd``            1534.0, 230.0  1534.0, 105.0
11        ``spi_sclk``    in           ``sg13g2_IOPadIn``             1660.0, 230.0  1660.0, 105.0
12        ``spi_cs_n``    in           ``sg13g2_IOPadIn``             1785.0, 230.0  1785.0, 105.0
13        VSS             core supply  ``sg13g2_IOPadVss``            1910.0, 230.0  1910.0, 105.0
14        ``spi_mosi``    in           ``sg13g2_IOPadIn``             2036.0, 230.0  2036.0, 105.0
15        ``spi_miso``    out          ``sg13g2_IOPadOut4mA``  4 mA   2161.0, 230.0  2161.0, 105.0
16        ``irq_n``       out          ``sg13g2_IOPadOut4mA``  4 mA   2287.0, 230.0  2287.0, 105.0
========  ==============  ===========  ======================  =====  =============  ===============

West side
---------

========  =======================  ===========  =======================  =====  =============  ===============
Position  Signal                   Direction    Pad cell                 Drive  Pad centre     Bond pad centre
========  =======================  ===========  =======================  =====  =============  ===============
1         VDD                      core supply  ``sg13g2_IOPadVdd``             230.0, 373.0   105.0, 373.0
2         ``utmi_hostdisconnect``  in           ``sg13g2_IOPadIn``              230.0, 465.0   105.0, 465.0
3         ``utmi_dmpulldown``      out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 558.0   105.0, 558.0
4         ``utmi_dppulldown``      out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 651.0   105.0, 651.0
5         ``utmi_reset``           out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 743.0   105.0, 743.0
6         VSS                      core supply  ``sg13g2_IOPadVss``             230.0, 836.0   105.0, 836.0
7         ``utmi_suspendm``        out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 929.0   105.0, 929.0
8         ``utmi_termselect``      out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 1022.0  105.0, 1022.0
9         ``utmi_xcvrselect[1]``   out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 1114.0  105.0, 1114.0
10        ``utmi_xcvrselect[0]``   out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 1207.0  105.0, 1207.0
11        IOVDD                    pad supply   ``sg13g2_IOPadIOVdd``           230.0, 1300.0  105.0, 1300.0
12        ``utmi_opmode[1]``       out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 1392.0  105.0, 1392.0
13        ``utmi_opmode[0]``       out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 1485.0  105.0, 1485.0
14        ``utmi_linestate[1]``    in           ``sg13g2_IOPadIn``              230.0, 1578.0  105.0, 1578.0
15        ``utmi_linestate[0]``    in           ``sg13g2_IOPadIn``              230.0, 1670.0  105.0, 1670.0
16        IOVSS                    pad supply   ``sg13g2_IOPadIOVss``           230.0, 1763.0  105.0, 1763.0
17        ``utmi_rxerror``         in           ``sg13g2_IOPadIn``              230.0, 1856.0  105.0, 1856.0
18        ``utmi_rxactive``        in           ``sg13g2_IOPadIn``              230.0, 1949.0  105.0, 1949.0
19        ``utmi_rxvalid``         in           ``sg13g2_IOPadIn``              230.0, 2041.0  105.0, 2041.0
20        ``utmi_txready``         in           ``sg13g2_IOPadIn``              230.0, 2134.0  105.0, 2134.0
21        ``utmi_txvalid``         out          ``sg13g2_IOPadOut16mA``  16 mA  230.0, 2227.0  105.0, 2227.0
22        ``utmi_clk``             in           ``sg13g2_IOPadIn``              230.0, 2319.0  105.0, 2319.0
========  =======================  ===========  =======================  =====  =============  ===============

Supply pads
-----------

======  ===========  =====================  ====  ============================================
Supply  Kind         Pad cell               Pads  Side and position
======  ===========  =====================  ====  ============================================
VDD     core supply  ``sg13g2_IOPadVdd``    5     north 18, east 22, south 3, south 10, west 1
VSS     core supply  ``sg13g2_IOPadVss``    5     north 19, east 23, south 6, south 13, west 6
IOVDD   pad supply   ``sg13g2_IOPadIOVdd``  4     north 20, east 24, south 7, west 11
IOVSS   pad supply   ``sg13g2_IOPadIOVss``  4     north 21, east 25, south 9, west 16
======  ===========  =====================  ====  ============================================

Scan chains
-----------

=====  ===============  ===================  ===================  =====  ==================
Chain  Clock            Scan in              Scan out             Flops  Falling-edge flops
=====  ===============  ===================  ===================  =====  ==================
0      ``core_clk``     ``link_rx_data[0]``  ``link_tx_data[0]``  1349   0
1      ``core_clk``     ``link_rx_data[1]``  ``link_tx_data[1]``  1349   0
2      ``core_clk``     ``link_rx_data[2]``  ``link_tx_data[2]``  1349   0
3      ``core_clk``     ``link_rx_data[3]``  ``link_tx_data[3]``  1344   0
4      ``core_clk``     ``link_rx_data[4]``  ``link_tx_data[4]``  1349   0
5      ``core_clk``     ``link_rx_data[5]``  ``link_tx_data[5]``  1349   0
6      ``utmi_clk``     ``link_rx_data[6]``  ``link_tx_data[6]``  498    4
7      ``link_rx_clk``  ``link_rx_data[7]``  ``link_tx_data[7]``  451    18
=====  ===============  ===================  ===================  =====  ==================

.. End of the tables generated by scripts/pinout.py.


Metal-only changes
==================

The base layers hold 28 islands of spare cells (specification, section Spare cells), so that a fix can
be made in the metal and via masks alone. ``make spare-report`` lists every spare cell from the final
DEF with its island, place and what each pin is tied to (``doc/spare_cells.rst``). ``make spare-reach``
gives, for each unit that a fix is most likely to need, the free spare gates of each kind and the free
spare flops within 150 um of the unit's cells, and the distance of every logic cell to its nearest
island.

A fix is made on the routed database, never by placing or routing the die again:

1. Write the fix as a netlist change, using only cells that the islands hold, and take them from the
   islands nearest the logic that it changes.
2. For each spare input that the fix uses, disconnect it from its island's tie net. The tie cell and its
   other pins stay. Join the spare outputs to the nets they drive.
3. The spare flops sit on the spare clock, which is stopped. A fix that uses a spare flop moves the data
   input of ``spare_clock_enable`` from ``spare_clock_lo`` to ``spare_clock_hi``, its neighbour at the
   clock root. From the next core clock edge every spare flop then takes the core clock, at a latency
   within the units' own (specification, Clocks and modes). If the fix belongs to another clock, move
   the flop's CLK to a leaf of that clock, and if it needs a reset, move RESET_B from its tie to the
   unit's reset.
4. Route only the nets whose pins changed: remove their wires, route them incrementally, and put the
   metal fill back around them. Cells, fill cells and the front-end fill stay where they are.
5. Extract and time the result at every corner, prove it against the changed RTL, and compare it with
   the released layout under ``[frozen]`` with ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
   ``outline`` kept, so that any change outside the metal and via layers fails.

Release 1.3.1 was made so on release 1.3's base layers, with 14 spare gates and no spare flop
(``eco/release_1_3_1.eco``). Its change is in ``rtl/`` now, so the base layers of every release from
1.4 on carry it in their logic and every spare is free. ``make release-1.3.1`` rebuilds release 1.3.1's layout
from its own commit.

Known limits of this release
============================

Release 1.8 passes the sign-off command with the release bars (run 142), and its core utilization
before scan is 52.44%. These behaviours are worth knowing:

* A device that sends more than its endpoint's maximum packet across the end of a microframe delays the
  far die's next SOF by the rest of that packet (0.8 us was seen). The die does not disable the port on
  such babble.
* The far die's response timeout holds only for a PHY whose pipeline delays lie within the bounds in
  `PHY`_. An answer that starts in time but that the UTMI port cannot take (a bad PID, say) is given up
  400 core cycles (3.48 us) after the marked packet was queued, later than a host must wait but never
  earlier.
* After a remote wake the far die resumes its own bus, and the head does not send BUS_RESUME when the
  host's resume ends. The far die's recovery is timed from the end of its own resume K.
* CHIRP_TIME has no lower bound in the register map. The bench runs the far die at 16 core cycles, the
  shortest value that it tests.
* Hold paths into the SRAMs are timed at the fast corner with the SRAMs' fast Liberty, which is
  characterized at -55 C, against -40 C for the cells. The kit has no SRAM view at -40 C. In this
  release the worst fast hold path is +0.099 ns.
* Releases 1.0 to 1.7 have the core ring's VDD and VSS rings 3 um apart, and their GDS files break the
  kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more
  than 50 um) along the ring's north and south sides; release 1.7's was checked (run 129). Releases
  1.7.1 and 1.8 keep the same package, pads and pin order with the rings 5 um apart.
* The Liberty timing model of the hand-off views holds the clock reconvergence credit of the die's 5%
  derate in its register arcs at the link outputs, and its arcs are bounded by the flat netlist at the
  board edges of the constraints, so time it under the die's own constraints (`Hand-off views`_).

The following were found by reading the RTL and not shown in a run:

* Both engines empty their event queues on a link restart. A received DATA frame whose event still
  waits there keeps its pool slot until the next rst_n. Events wait only while the engine is held by
  messages that need the link.
* A forwarded bus reset that is still in the link when the far die reports a disconnect resets the next
  device that attaches, once, before the host's own reset.
* The far die sends MSG_SPLIT_RESULT only with ERR.
* The far die sends no flush marker for an entry that is not valid there, and counts at most three open
  flushes of an entry, so a fourth gets no marker. The head then drops the entry's IN frames and results
  until a link restart. Either needs the two dies' tables to differ, or four flushes of one entry within
  one marker's trip.

The following was shown in a probe run that is not part of the testbench:

* A control entry that a device's STALL halted and that then goes dead answers its queued SETUPs with
  MSG_RESULT STALL instead of ERR, since the far die answers with STALL whenever the entry is halted.
  The head then halts the entry and answers the host with STALL where a dead entry gives no answer.

The kit's extra DRC rules, which a release of over 10,000 cells leaves out, found 0 violations of 863
rules and density on release 1.1's GDS (run 48), on release 1.2's (run 67), on release 1.3's (run 68),
on release 1.3.1's (run 78), on release 1.4's (run 94) and on release 1.8's (run 144), with the 1,008
markers where a bond pad meets its I/O cell inside the kit's black boxes not counted, as in the main
deck. They were not run to
the end on release 1.5's GDS (run 109), nor on releases 1.6, 1.7 and 1.7.1. The sign-off command's DRC
does not report two wide lines that stand too close, since the kit's deck lets a wide line's own edges
shield the line beside it; ``make wide-space`` measures the space beside wide TopMetal2 lines (TM2.bR)
without shielding and found 0 markers on release 1.8's GDS (run 142).

What was not run: scan capture (only shift is specified and timed).
