Release 1.4: new base layers for the spare cells
================================================

Release 1.4 builds new base layers from release 1.3.1's RTL, unchanged, to win back what the spare
flops cost (runs/23_spare_flop_cost.rst): the spare flops get a clock of their own, there are fewer and
larger islands, and the core clock tree is balanced by unit. Every figure below is at the slow corner
unless named, from the command that the row gives.

Release 1.3.1's tree, read first
--------------------------------

The tree of release 1.3.1's layout was read with ``make spare-cost-layouts`` (run 82, the ECO stage's
extraction of ``final.odb``), grouping the late clock arrival at every register by unit and by the root
gate that its clock passes through:

.. list-table::
   :header-rows: 1

   * - Root gate
     - Registers
     - Latency min / mean / max (ns)
   * - packet_buffer
     - 3,136
     - 2.596 / 2.736 / 2.902
   * - endpoint_table
     - 1,138
     - 2.102 / 2.281 / 2.597
   * - host_engine
     - 1,136
     - 2.303 / 2.415 / 2.523
   * - link_framer
     - 951
     - 2.114 / 2.290 / 2.418
   * - device_engine
     - 808
     - 2.551 / 2.698 / 2.924
   * - spi_registers
     - 275
     - 2.159 / 2.225 / 2.301
   * - utmi_tx_write
     - 237
     - 2.485 / 2.502 / 2.558
   * - ungated registers (free branch)
     - 150
     - 1.634 / 1.969 / 2.154
   * - memory_bist
     - 90
     - 2.175 / 2.218 / 2.276

The counts include the 200 spare flops on the core clock. The units' means lay 0.52 ns apart, and the
ungated registers (the root gates' enable flops and the synchronizers beside them) came 0.4 to 0.8 ns
before every unit, since the tree ahead of the root gates is not padded. Of the four largest pairs in
runs/23, two are scan paths into SCD pins between the packet buffer's arbiter and the SPI synchronizer
(1.216 and 1.215 ns) and two are functional, from the device engine's and the host engine's enable flops
into their units (1.089 and 1.026 ns). Hold buffers sat on scan inputs (950), data inputs (603) and SRAM
data inputs (471).

Spare flops on a clock of their own
-----------------------------------

The first layout hung the spare flops behind a clock gate in each island, with the gate's enable tied
low, under a root gate whose enable was tied low too. Clock tree synthesis stopped in the trunk script
(run 83): the spare flops had no clock arrival. The timer propagates a tie through the clock gate's
state table, so ``spare_clock_gate/GCLK`` had the logic value 0 and carried no clock, and the command's
``constrained`` check would have failed on 112 unclocked registers, as runs/20 saw with tied clocks.
The island gates were dropped and the root gate's enable now comes from a flop (``spare_clock_enable``)
whose data input is tied low: it loads 0 at the first core clock edge and the spare clock stops, while
the timer, which cannot see through a flop, times every spare flop. A fix starts the spare clock by
moving that flop's data input to ``spare_clock_hi``.

Builds
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 83
     - islands with their own clock gates, enables tied low
     - clock tree synthesis stopped: the spare flops had no clock arrival
   * - 84
     - enable flop, 28 islands, every unit's registers brought to the latest unit's mean latency
     - ``electrical`` FAIL: the core clock's branching net carried nine loads (seven unit gates, the spare
       gate and the free line, limit 8); slack PASS (setup +0.349, hold +0.099 ns); the command's skew
       0.758 ns; pairs 0.600 / 0.662 ns; 1,502 hold buffers; the power check failed because the enable
       net and its flop shared the name ``spare_clock_enable``, which a Verilog netlist cannot hold
   * - 85
     - the spare gate and the free line on one shared buffer; the enable net renamed ``spare_clock_run``;
       the free branch's registers brought to the same latency
     - slack, clocks, electrical, constrained PASS; setup +0.340, hold +0.0997 ns; skew 0.770 ns; pairs
       0.565 / 0.587 ns; 1,509 hold buffers; full load 32.676 mW at typical
   * - 86
     - hold margin of the tree stage 0.1 to 0.07 ns
     - slack, clocks, electrical, constrained PASS; setup +0.367, hold +0.106 ns; skew 0.773 ns; link
       port skew 0.237 ns; pairs 0.535 / 0.522 ns; 1,414 hold buffers; full load 32.687 mW
   * - 86
     - run 86's layout rebuilt from commit ee37a09 in a folder of its own
     - the same ``final.def`` (sha256 1c59a4671cc4e3b7) and ``final.v``

Run 85 missed the hold buffer target by one (1,509 against 1,508). Of its 726 hold buffers on scan
inputs, 360 sat between flops whose clocks arrive within 0.05 ns of each other or with the capture
earlier, so the tree stage's margin of 0.1 ns, not skew, had bought them. That margin was set for the
SRAM inputs to survive extraction, before the ECO stage repaired hold on the extracted wires with its own
margin of 0.05 ns (func) and 0.02 ns (shift). At 0.07 ns the count fell by 95 and the worst hold slack
at the fast corner stayed at +0.106 ns.

Tree of release 1.4
-------------------

Run 86's layout, read as above:

.. list-table::
   :header-rows: 1

   * - Root gate
     - Registers
     - Latency min / mean / max (ns)
   * - packet_buffer
     - 3,034
     - 2.390 / 2.593 / 2.698
   * - host_engine
     - 1,106
     - 2.526 / 2.623 / 2.884
   * - endpoint_table
     - 1,096
     - 2.349 / 2.552 / 2.670
   * - link_framer
     - 951
     - 2.387 / 2.558 / 2.727
   * - device_engine
     - 794
     - 2.521 / 2.589 / 2.778
   * - spi_registers
     - 271
     - 2.422 / 2.521 / 2.608
   * - utmi_tx_write
     - 235
     - 2.594 / 2.622 / 2.655
   * - ungated registers (free branch)
     - 151
     - 2.254 / 2.394 / 2.470
   * - spare_clock_gate (spare flops, stopped)
     - 112
     - 2.418 / 2.503 / 2.570
   * - memory_bist
     - 84
     - 2.431 / 2.482 / 2.519

Every register of the core clock now lies between 2.25 and 2.89 ns, against 1.63 and 2.92 ns. The
largest pairs run from the host engine's latest group (four registers behind one leaf gate at 2.88 ns)
into the ungated ``role`` register and the UTMI receive crossing's read side (0.535 ns), and from
``role`` into the host engine (0.522 ns).

Not measured here
-----------------

- The trunk script balances on estimated placement wires, so the routed means differ by up to 0.14 ns
  (the spare flops 2.503 ns, the host engine 2.623 ns).
- The command's skew (0.773 ns) lies 0.24 ns above the pairs' measure (0.535 ns), where the two agreed
  within 0.02 ns on releases 1.2 and 1.3. The difference was not broken down.
- Power was read at the typical corner with the command's power check alone (runs 85 and 86); the
  release run gives the split.

Release
-------

Run 88 aimed the spare flops at the mean latency of the named units' registers rather than the latest
unit's, to bring them inside the line monitor's range at the fast corner. The trunk change moved three
delay cells and the hold buffers went from 1,414 to 1,628 (SRAM data inputs 436 to 587), so it was not
kept, and the trial takes the island whose flops come nearest instead (run 89). Run 90 (``make
spare-cost``) and run 95 (the release) were made on the layout of run 86, whose ``final.def`` every
build since has repeated. ``make check-bist`` failed on the release's final netlist (run 95), which is
open.
