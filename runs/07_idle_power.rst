Idle and partial-load power
===========================

On the layout of run 18, ``make power-workloads`` gave 3.55 mW of standard-cell power at idle and
6.36 mW at partial load, against 14.24 mW at full load: 24.9% and 44.7%, where the limits are 15% and
40%. This record traces where the idle power went and measures each change against it. Every figure
is the sign-off command's power check (typical corner, each workload's measured window), on the routed
layout before the ECO for runs 23 to 27 and on the final layout for run 28, and
``scripts/power_trace.py`` splits it by unit, by clock tree and by gate.

Trace of run 18
---------------

The root gates were already shut at idle. Over the idle window the host engine's, endpoint table's
and packet buffer's gates were open in 1.06% of the cycles, the UTMI port's in 4.3%, and the link
framer's, device engine's, SPI block's and memory test's in none. What ran was the part of each clock
that no gate shuts::

   trace: kind register       1.707 mW
   trace: kind clock tree     1.629 mW
   trace: tree core_clk     ahead of the root gates                        1.186 mW    87 buffers
   trace: tree link_rx_clk  behind u_core.u_clock_reset.u_link_phy_gate.u_cell   0.218 mW    71 buffers
   trace: tree utmi_clk     ahead of the root gates                        0.088 mW    28 buffers
   trace: unit u_core.u_clock_reset               0.618 mW
   trace: unit u_core.u_link_phy                  0.314 mW
   trace: unit u_core.u_spi_registers             0.238 mW

- 247 registers and clock gates sat on the ungated core clock: the clock and reset unit (root gate
  enables, synchronizers, the line monitor's counters), the SPI block's error counters and interrupt
  bits, and the core side of the four asynchronous FIFOs. They were spread from x 577 to 2251 um and
  y 639 to 2174 um, so the ungated tree spanned the die, 15 levels deep.
- Each such register cost about 5 uW of its own clock power at 115 MHz, and about 3 uW of tree.
- The link unit's 138 registers ran at 50 MHz in every cycle. Its root gate is always open, since the
  wire is sampled and the forwarded clock driven in every cycle, and synthesis infers no gates in that
  unit.
- No scan-input wire toggled: the link data pins carry no traffic at idle.

Changes
-------

Three changes of different kinds were made, each measured on a full rebuild:

1. Clock root region (commit 30e9fa1). The floorplan keeps a 240 x 120 um region at the spine's
   mouth, and every register and gate on the ungated core clock is placed inside it.
2. Clock gates on the registers that ran at idle (commits b3230e5 and fde2260, RTL). The SPI error
   counters, the interrupt status bits, the bus event queue, the strap and heartbeat counters and the
   FIFO pointers sit behind gates that open only when they change. The line monitor's idle, unit and
   settle counters are split so that their upper bits step only on a carry. The link unit's received
   half words and its send registers sit behind gates of their own.
3. No delay chains in the always-on branch (commits 7cc0e8a and ea7ea6d). The tree builder balanced
   the ungated registers against the deepest gated leaves with chains of single-load buffers. These
   are taken out inside the clock root region after the tree is built, and the repair after the tree
   holds the paths from the early registers into the gated units.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Full load (mW)
     - Idle (mW)
     - Idle share
     - Partial (mW)
     - Partial share
     - Tree ahead of the core root gates
   * - 18
     - before the changes
     - 14.24
     - 3.55
     - 24.9%
     - 6.36
     - 44.7%
     - 1.19 mW, 87 buffers
   * - 23
     - 1
     - 13.69
     - 3.11
     - 22.7%
     - 5.89
     - 43.0%
     - 0.71 mW, 81 buffers
   * - 24
     - 1 and the first gates of 2
     - 13.40
     - 2.48
     - 18.5%
     - 5.40
     - 40.3%
     - 0.67 mW, 78 buffers
   * - 25
     - 1, 24 and the link send gate, with 3 as first written
     - 13.95
     - 2.08
     - 14.9%
     - 5.25
     - 37.6%
     - 0.47 mW, 40 buffers
   * - 26
     - 1 and all of 2, 3 finding no chain
     - 13.01
     - 2.26
     - 17.3%
     - 5.12
     - 39.4%
     - 0.61 mW, 90 buffers
   * - 27
     - 1, 2 and 3
     - 12.91
     - 2.11
     - 16.3%
     - 4.98
     - 38.6%
     - 0.46 mW, 47 buffers

   * - 28
     - 1, 2 and 3, with the scan inputs gated at their pads and the board edges in the constraints
     - 13.58
     - 2.19
     - 16.2%
     - 5.23
     - 38.5%
     - 0.53 mW, 42 buffers
   * - 37
     - the release: run 28's layout with five emptied link clock buffers removed
     - 13.57
     - 2.18
     - 16.1%
     - 5.22
     - 38.4%
     - 0.53 mW, 42 buffers

Runs 25 and 26 show how much the tree builder's result varies between netlists that differ in a few
registers. In run 25 the first form of change 3 removed 7 buffers, and the tree came out with 40; in
run 26 that form found none below the tree's first inverters and the tree came out with 90. Run 25's
gated trees also took 0.95 mW more at full load than run 24's, which raised its full-load figure and
lowered its idle share. Runs 27 and 28, with change 3 in its final form, are the fair measure: partial load
meets its limit and idle misses it by 0.17 to 0.15 mW.

What is left at idle
--------------------

In run 27 the idle power is 2.11 mW: 0.46 mW in the core tree ahead of the root gates, 0.44 mW in
the clock and reset unit's registers, 0.26 mW in the link clock's trees, 0.09 mW in the UTMI clock's
tree ahead of its root gate, and the rest in the FIFOs' synchronizers, the link unit's capture and
output registers and leakage. 164 registers and gates remain on the ungated core clock. Most of them
must sample in every cycle: the two-stage synchronizers of the SPI pins, the line state, the port
status and the FIFO pointers, the line monitor's state and low counter bits, and the root gate
enables. Meeting 15% would need about 0.17 mW more, which is of the order of the line monitor and the
FIFO synchronizers together. The next step would be a change of architecture: a slower always-on
clock for the line monitor, and the transmit FIFOs' write sides on their writers' gated clocks.
Neither was made here.

Not checked here
----------------

The trees of the link and UTMI clocks also carry balancing chains, but their registers take the port
budgets and the link's port skew limit, so change 3 was not applied to them. The figures above come
from the layout before the ECO except run 28's; the whole sign-off's run gives the final ones.
