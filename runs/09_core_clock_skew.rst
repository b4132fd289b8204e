Core clock skew and latency after the power changes
===================================================

Run 17 listed 0.725 ns of clock skew and 2.385 ns of latency. The 0.725 ns was the spread of
``link_rx_clk``; the core clock spread 0.269 ns then, and 0.395 ns in run 18 around a mean of 2.729 ns.
In run 28, after the clock root region, the gated always-on registers and the removal of the always-on
branch's delay chains, sign-off reads 0.911 ns for the core clock, 0.806 ns for ``link_rx_clk`` and
0.717 ns for ``utmi_clk``, with a core clock mean of 2.609 ns at ``slow_1p08V_125C``. A session of its
own on sign-off's parasitics of run 28 reproduced every register clock pin's arrival within 1 ps.

What sets them
--------------

The tree ahead of the root gates is one serial trunk: the pad (0.18 ns) and four inverters, then a line
of buffers that each feed the next buffer and one root gate, with the gates of the largest subtrees
tapped first, and the clock root's 122 ungated registers at its end. These trunk buffers drive two loads
each, so the chain removal keeps them; it removed 14 buffers in run 28.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Stage after the pad
     - CLK (ns)
     - GCLK (ns)
   * - packet buffer
     - 5
     - 0.540
     - 0.778
   * - host engine
     - 6
     - 0.708
     - 0.884
   * - device engine
     - 7
     - 0.832
     - 0.974
   * - endpoint table
     - 8
     - 0.955
     - 1.111
   * - link framer
     - 9
     - 1.152
     - 1.435
   * - SPI block
     - 10
     - 1.335
     - 1.533
   * - memory test
     - 11
     - 1.469
     - 1.666

The mean of 2.609 ns is set by the gated subtrees, which take 1.7 to 2.3 ns below their gates; the
packet buffer alone has 3,026 of the 7,772 register pins, at a mean of 2.597 ns. The earliest pins are
the event queue's six registers at 2.267 ns, whose gate sits at the end of the trunk. The latest is one
host engine register at 3.178 ns, behind a leaf gate that drives six registers through five levels of
small cells (0.81 ns); without it the skew would be 0.798 ns, and the 1st to 99th percentiles span
0.574 ns. The ungated registers arrive at 2.292 to 2.445 ns, about 0.22 ns before the mean. The eight
banks' clock pins arrive at 2.335 to 2.512 ns and the replay SRAM's at 2.386 ns, early in the spread;
the state SRAM's, at 2.860 ns, lies near the 95th percentile.

What it costs
-------------

Three of the five worst setup paths run from a late gated register into an early one and lose 0.52 to
0.56 ns to the skew, but they pass: the worst is +0.233 ns. Two others gain about 0.18 ns from it, and
a zero-skew tree would leave them at about -0.01 and +0.005 ns by subtraction, so balancing the tree
alone would not help setup, and it would bring back the chains that ran at idle. The hold buffers went
from 1,059 in run 18 to 2,133 in run 28, most of them (1,008) on scan inputs, which changed order in
the same runs; the skew's share of them was not separated. No change was made to the tree after this
reading.

Worst paths at the slow corner
------------------------------

Functional register-to-register setup, ports and scan pins left out, ``scan_en`` at 0, run 28:

.. list-table::
   :header-rows: 1

   * - Clock
     - Start and end
     - Slack (ns)
     - Data (ns)
     - Skew (ns)
   * - core_clk
     - ``u_link_framer.u_receiver.header0[7]`` to ``u_clock_reset.packet_buffer_enable``
     - +0.233
     - 7.324
     - -0.534
   * - utmi_clk, full cycle
     - ``u_utmi_port.u_line_control.state[3]`` to ``u_receive.crc_remainder[2]``
     - +25.315
     - 6.810
     - -0.141
   * - utmi_clk, half cycle
     - ``u_utmi_tx_fifo.u_wr_pointer_sync.stage1[0]`` to ``sync_out[0]``
     - +14.224
     - 0.570
     - -0.825
   * - link_rx_clk, full cycle
     - ``u_link_tx_fifo.rd_binary[0]`` to ``u_link_phy.pair_fall[2]``
     - +15.457
     - 3.736
     - -0.009
   * - link_rx_clk, half cycle
     - ``u_link_phy.rise_capture[7]`` to ``rise_byte[7]``
     - +8.245
     - 0.522
     - -0.402

``link_tx_clk`` clocks no register. At the fast corner the worst hold paths are +0.056 ns (core clock,
a host engine register into the state SRAM's data input), +0.154 ns (UTMI) and +0.145 ns (link).

Not checked: the typical corner, and how the tree step's estimate of 0.334 ns of core skew grew to
0.911 ns through repair and routing.
