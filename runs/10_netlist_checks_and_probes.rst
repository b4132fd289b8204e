Netlist memory test, link clock cleanup and two bench probes
============================================================

Run 29 left ``make check-bist`` failing on the final netlist, six read-back misses in ``make
handoff-check``, and a far-role SOF 125.8 us after the previous one in a probe of the bench. Runs 33 to
36 traced each of them, and run 37, the release, repeated the whole sign-off.

Memory test on the netlist (runs 33 and 34)
-------------------------------------------

The check builds the bench on the final netlist with Verilator and Liberty models of the cells, starts
from random values, and runs ``+test=bist``. On the layout of run 29 every memory passed March C-, but
the USB traffic before the test failed from 386 us::

   386579467 ERROR host: IN to key 5 answered with a malformed packet, the rules allow DATA
   406063863 ERROR before the memory test request: no data moved in 20 us
   BENCH FAIL (19 errors)

The sign-off command's gate-level runs of the same bench and netlist passed. The two builds were
swapped piece by piece, each run with seed 1, on run 29's netlist except the last row (run 33's):

.. list-table::
   :header-rows: 1

   * - Netlist and cell models
     - Result
   * - the check as committed (delay gate model with 0.3 ns)
     - FAIL, 19 errors
   * - the same with a zero-delay delay gate
     - FAIL, 16 errors
   * - the sign-off command's flattened netlist and models, with the check's build options
     - PASS
   * - the check's models, each flop's reset also applied 1 ps after time zero
     - PASS (run 34, 861 s)

The two netlists connect every instance alike, so the cause was in the models. The Liberty flop models
react to edges alone. Where a reset synchronizer starts at a random 0, its reset net never falls, and a
flop behind a clock gate that stays shut during reset keeps its random value. The FIFO pointers sit
behind such gates, so the core side read stale entries. In silicon the reset is level-sensitive. The
model generator in ``scripts/netlist.py`` now applies each flop's asynchronous controls once, 1 ps after
time zero. A trigger on a power-on signal in every flop, tried first, had not finished after 28
minutes, against about 10 for the other runs, and was stopped.

On the netlist of run 33, ``make check-bist`` passes (ten memories, ``BENCH PASS``), ``make
check-scan`` passes, ``make check-scan-bad`` fails as it must, and ``make check-bist-bad`` fails on its
swapped bank 5 enables. That bad case had never run, since a comma in its expected reason split the
make call.

Link clock leaf buffers (run 33)
--------------------------------

The ECO hangs the late link capture registers on a branch of their own. In run 29 this left two leaf
buffers with no load, and the read-back found no parasitics for their nets. The ECO now removes each
cell it empties, walking up the tree::

   link capture: 9 registers moved to 2 branch cells (sg13g2_buf_8) on _00883_
   link capture: 5 tree cells left without a load removed: clkbuf_leaf_10__00883_ clkbuf_leaf_13__00883_ clkbuf_5_6__f__00883_ clkbuf_5_9__f__00883_ clkbuf_4_4_0__00883_
   eco: slow corner, worst setup slack 0.233 ns, worst hold slack 0.244 ns
   eco: fast corner, worst setup slack 3.794 ns, worst hold slack 0.056 ns

Slack after the ECO equals run 29's at every corner.

Far-role SOF (run 35)
---------------------

Shortening the far run's throughput measurement from four microframes to three gave ``SOF 125.8 us
after the previous one`` with seeds 1 to 3. A monitor on the device engine traced it to the case of
design review R16, in which the device answers an IN with 1,024 bytes to a 512-byte endpoint:

* the IN left the idle step at microframe counter 12,429, 546 cycles before the SOF guard, and its
  token went out at 12,437
* the device sent 1,024 bytes for 1,971 core cycles (17.1 us), up to counter 85 of the next microframe
* the SOF was loaded at counter 91, 90 cycles (783 ns) late, where the other seven SOFs of the run were
  loaded at counter 1

No host can send an SOF while the device transmits, and a compliant device cannot overrun the guard.
The longest compliant transactions measured were a bulk OUT of 512 bytes with a silent device, 1,393
cycles, and a bulk IN of 512 bytes, 1,056 cycles, against the guard's 1,400. An IN answered at the end
of the 400-cycle response timeout would take about 1,404 cycles (computed, not simulated) and make the
SOF about 35 ns late, inside the 62.5 ns that USB allows. In the committed bench the oversized packet
ends 50 cycles before the microframe boundary. The RTL is not changed. The die does not disable the port
on babble at the end of a microframe, as a hub's port would, since the specification asks for no
babble detection.

The response timeout of 400 core cycles (3.48 us), counted at the UTMI port, is longer than the 736 to
816 bit times (1.5 to 1.7 us) within which a high-speed host's timeout expires on the bus. Part of the
difference is the PHY's delay. This was found by reading the RTL, and is listed, not changed.

RTL runs from random start values (run 36)
------------------------------------------

The sign-off command runs the RTL bench from fixed start values. Built with random ones, the far run
fails with seed 1 from 349 us (``PID0 from the chip outside a transaction``) and passes with seeds 2
and 3. The UTMI FIFOs' write pointers started at random, unequal binary and Gray values, since the
write side's reset synchronizer started at 0 and the pointer gate stays shut until the side runs. This
is the same time-zero effect as above, not a fault of the silicon. A change that keeps each pointer
gate open until its side runs cured seed 1 and left the sign-off's fixed-value runs byte-identical, but
it was not made, since the RTL is frozen and the netlist checks now model the reset as the silicon
does. With random values, an ``assert final`` in the endpoint table (the state SRAM is selected only
when clocked) also fails at time zero with seeds 3, 4, 8 and 9, before any reset is applied. Both are
listed in the README.
